13: release 1.2, restart after an error as a metal-only ECO
===========================================================

Releases 1.0 and 1.1 leave HALT when the run bit reads clear, two edges after an error, while the
failed batch still has 16 slots in the pipe (doc/design_review.rst, E1 and E2). Release 1.2 keeps
the sequencer in HALT until the pipe has drained, and makes STATUS read busy in the cycle that
reports the error (F1 of the review of 1.2). The RTL change is eco/restart/rtl.patch, two lines in
``vs_sequencer`` and one in ``vs_ring_handler``, applied after the 1.1 patches to a copy under
build/restart/src. The layout change is flow/restart.tcl on the routed 1.1 database, which the flow
rebuilds exactly (routed netlist 451e2648): it rewires spare gates that 1.1 left tied off beside the
sequencer, and routes the changed nets again. No cell is added, removed, moved or resized.

How the ECO is made
-------------------

In HALT no slot issues, so the pipe's busy signal there is the inverse of the drain counter's top
bit, which an inverter of 1.1 already drives. Six spares of the sequencer's group take the logic:

=====================  ========  ===============================================  ==================
Spare                  Cell      Function                                         Farthest pin
=====================  ========  ===============================================  ==================
``spare_sequencer_0``  NAND2     HALT decode of the two state bits                state[1] Q, 137 um
``spare_sequencer_8``  MUX2      state bit 0: busy in HALT, else its next state   inverter of drain,
                                                                                  213 um
``spare_sequencer_2``  NOR2      HALT and busy, from the drain counter's top bit  drain[4] Q, 137 um
``spare_sequencer_6``  AOI21     state bit 1, inverted                            next-state gate,
                                                                                  108 um
``spare_sequencer_4``  INV       state bit 1: busy in HALT, else its next state   state[1] D, 122 um
``spare_sequencer_3``  NOR2      STATUS idle: not RUN and no error reported       STATUS read gate,
                                                                                  268 um
=====================  ========  ===============================================  ==================

The distances are between cell centres, from the ECO's log (``ECO SPARE`` lines). The script finds
every object by query from the start database (the state and drain registers by name, the run decode,
the drain inverter and the STATUS read gate by what they connect), checks the start's checksum, and
stops if any cell of the start has changed master, place or orientation, or a cell was added or
removed. 16 nets were rewired. The router reported no marker and no antenna violation.

Three ways were tried
---------------------

1. The run bit as the state logic reads it, taken through the MUX2 with busy in HALT, at its four
   loads in the sequencer (two spares). The equivalence check proved it against the patched RTL.
   But the MUX2 landed on the worst path of the block, from the ring request FIFO's read pointer
   through the CTRL decode and the run bit to the stall register, and the flow's setup fell from
   +0.178 to +0.166 ns:

   .. code-block:: text

      6.799 v _069636_/X (sg13g2_a21o_2)         run bit
      7.175 v spare_sequencer_8/X (sg13g2_mux2_1)
      8.924 v u_stall.stall_register$_DFF_PP0_/D
      0.166   slack (MET)

2. The same with the NOR2B of that path left on the old run bit. The equivalence check failed: its
   term also reaches state bit 1 in HALT ("suspect: _084936_ ... _069636_"), so the run bit must
   change at all four loads or not at all.
3. The state register's D pins themselves, through five spares, which is the version kept. The paths
   that end there had 1.54 and 1.65 ns of setup in 1.1, and keep 1.05 ns with the spares, while the
   run bit's paths are untouched. The flow's setup stays +0.178 ns.

The STATUS change came after the review of the first version (F1), as one more NOR2 on the STATUS read
path. The equivalence check proves the final netlist against the patched RTL, and fails against the
1.1 RTL, naming the rewired spares.

Figures
-------

Sign-off of vshader_restart with ``--record``, on the database of commit 51dd6d0's scripts, gave
SIGNOFF PASS (30 checks; not applicable: rebuilt, levels, faults, record):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21
   PASS  goals        3 of 3 items passed      power_mw 74.807 (at most 75.55)
   SIGNOFF PASS vshader_restart: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, run 11
     - 1.2
   * - Setup, functional, slow
     - +0.17716 ns
     - +0.17716 ns
   * - Hold, fast
     - +0.11487 ns
     - +0.11487 ns
   * - Hold, slow
     - +0.3725 ns
     - +0.3727 ns
   * - Setup, shift, slow
     - +0.6576 ns
     - +0.6555 ns
   * - Worst path through a rewired spare (own report)
     - --
     - +1.054 ns setup, +0.423 ns hold
   * - Insertion delay and skew (``make clock-report``)
     - 2.33 and 0.48 ns
     - 2.331 and 0.478 ns
   * - Workload power, typical
     - 74.806 mW
     - 74.807 mW
   * - Cells added, removed, resized, moved
     - 354, 8, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off, frozen)
     - 734
     - 21

The shift-mode setup lost 2.1 ps. Its worst path, from ``rst_n`` through the CTRL decode and the
run bit to the stall register, touches no spare and none of its nets was rerouted. The new wires run
beside some of them, and the extracted load of ``rebuffer10495``, the run bit and three others rose
by up to 0.18 fF through coupling, which adds 1.3 ps before the path's last branch. The worst path
now ends through a neighbouring branch of the same cone, 0.9 ps slower than 1.1's. The functional
setup and the fast hold are those of 1.1 to the picosecond.
The 21 rerouted nets are the 16 that the ECO rewired and 5 neighbours that the router moved
(``_015616_``, ``eco_net_1``, ``net17637``, ``net5684`` and ``scan_hop_105_net``).

What was checked
----------------

On the 1.2 copy, in the sign-off run of vshader_restart and in ``make restart-checks``:

==================================  ============================================================
Check                               Result
==================================  ============================================================
Main bench, twelve runs             pass on the RTL, and on both netlists from four starts
Enable bench of 1.1, six runs       pass (as an extra bench, in the coverage and mutant runs)
Restart bench, two seeds            pass; fails on 1.1
Unit tests (``restart-unit``)       pass
Scan flush, reset check             pass (17 chains, 9,699 flops)
Coverage, lines and branches        99.5% and 99.1%; 99.1% and 98.9% by the main bench alone
Mutants, all and control            30 of 30 and 20 of 20; 28 of 30 and 19 of 20 by the main
                                    bench alone, as in 1.0 and 1.1
Equivalence (own and sign-off)      the routed netlist equals the 1.2 RTL; against the 1.1 RTL
                                    the own check fails, naming the rewired spares
Stall run on the routed netlist     bit-exact, rates 0.768, 0.322 and 0.682 as before
Hand-off views, alone               +6 ps setup and +0 ps hold against the flow
Idle power (``idle-compare``)       7.7 mW, not above 1.1's 7.7 mW
==================================  ============================================================


- The restart bench (eco/restart/tb.patch), an extra bench of the 1.2 sign-off, serves a CTRL write at
  every edge from E+1 to E+20 after an error, with and without stalls and for an error found in the
  wait. It fails on 1.1 (stale predicates at E+3 to E+8, HALT kept with the run bit set at E+2) and on
  1.2 with the fix half undone, and passes on 1.2 (runs/reports/13-restart-bench.txt).
- ``halt_restart`` of tests/cases/idle_gates/ fails on 1.1 and passes on 1.2; the review cases of
  tests/cases/restart_review/ pass on 1.2 (doc/design_review.rst, Review of release 1.2).
- ``make release-compare``: 1.1 and 1.2 give equal outputs on every core and ring edge in all twelve
  runs of the locked bench (runs/reports/13-release-compare.txt).
- ``make restart-checks``: unit tests from the 1.2 copy, the spare-path report, and the own checks on
  the 1.2 database and netlist, as for 1.0 and 1.1.

Not checked: the spares' paths in shift mode beyond sign-off's own shift timing, and the restart bench
on the routed netlist (sign-off runs extra benches on the RTL only; its gate-level runs are the main
bench's).
