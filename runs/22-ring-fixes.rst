22: releases 1.4 and 2.1, the ring units and the wait as new runs of the flow
===============================================================================

Four faults of the RTL and one of the flow checks were found in ``vshader`` 1.3 and ``vshader_l2``
2.0 (doc/design_review.rst, K1 to K4 and J1):

- a request served right after a store read overtook the read's response (K1);
- store reads in every ring slot, or every second slot, during the wait for the first attribute
  word held the batch off for as long as they went on (K2);
- the ring handler and the node took their decisions in the cycle of a served request from resets
  that are asserted between clock edges, so a reset falling just before an edge could write the
  ring's data at the fetch address or leave the crossing inconsistent (J1);
- each half of the crossing took its clear from the OR of the two raw pins, so a runt overlap could
  clear one half alone (K3);
- the derivative's flow check read the router's report of the route before its hold repair (K4).

The fixes change the reset of every core register and both ring units, far beyond the few pins at
which the ECO of 1.3 entered 1.2's gates, so both blocks were built again by their flows from the
sources. The patches of 1.1 to 1.3 were folded into rtl/ and tb/ first (592d256), so that the
sources are the 1.3 design; the ECO stages stay in eco/ and run at tag v1.3. Each flow takes about
three minutes to the routed database here, and the outline, pins, floorplan and grid scripts are
those of 1.0 and 2.0.

Tests first
-----------

The ring bench's new cases ``order`` and ``waitreads`` (ad251de) failed on 1.3 and 2.0 with both
seeds::

    ERROR order, write behind a read of 0005: the instruction-store write of 0006 (tag 92) was
          answered at ring edge +15, before the instruction-store read of 0005 (tag 91) queued
          ahead of it, answered at +16
    ERROR waitreads, instruction-store reads in every slot: first varying word 2166 clk cycles
          after the CTRL write, expected at most 35 (32 without reads, plus 3)

The reset-path check (21434ba) failed on the synthesized netlist of the 1.3 RTL as folded at 592d256,
whose reset synchronizers already had the derivative's kit mux, with 371 findings:
339 paths from the core reset through the handler's decisions into the stores' enables and
addresses, the response FIFO and the crossing pointers, 24 from the ring reset through the node's
push into the request FIFO's pointer and clock gates, and 8 through the OR of both pins into the
crossing synchronizers' clears::

    D rst_n -> u_ring.u_core_crossing_reset.released$_DFF_PP0_/RESET_B (sg13g2_dfrbpq_1) through
      _057173_ (sg13g2_nor2_1) > _057174_ (sg13g2_inv_1)
    FAIL 371 reset paths into logic

The derivative's flow check, given a copy of the derivative's routed build folder with one marker
in ``11_route_drc.rpt``, failed as it must::

    FAIL router-drc     1 markers
    FLOW CHECK FAILED: 1 checks

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 6 10 42 42

   * - Build
     - Commit
     - Change
     - Result
   * - 1
     - (working tree)
     - response order, wait rule, resets at clock edges, node push and release, crossing register
     - the scan stitch stopped: ``synchronizer stage u_core_reset.stage does not feed a single
       second stage``, because the new synchronizer's first stage fed its own input
   * - 2
     - e58ddd2
     - the synchronizer's catcher is ignored while its output holds the reset, so the first stage
       feeds only the second
     - flow check passed (setup +0.108, hold +0.108 ns); sign-off ``crossings`` failed on the
       logic between catcher and first stage, which takes the synchronizer's own output
   * - 3
     - 944face
     - that output named as the gate of the reset crossing
     - ``crossings`` 9 of 9; the stand-alone check of the shift-mode hand-off constraints found
       ``u_ring.u_node.live_sample/D`` unconstrained, since in test mode it took the ring reset pin
   * - 4
     - da41662, 9ac8604
     - the node's sample takes a constant in test mode; the crossing assertions are off while
       their inputs are unknown
     - hand-off checks passed; the four-state stall run's RTL views had failed the assertions at
       the first clk edges after power-up, before the crossing register has cleared the pointers,
       and now passed bit-exact; sign-off ``coverage`` and ``mutants`` failed in the enable bench
       (a register-file SRAM enabled in the two edges before the core takes its reset)
   * - 5
     - 28c0144
     - the enable bench starts the reset rules at the third edge that the bench flags
     - ``coverage`` failed in the main bench's ``resets`` case: both pins fall, the core leaves
       reset two cycles later, and served a CTRL write that was waiting in the crossing before the
       ring side's view had marked it or the crossing register had cleared it
   * - 6
     - a3d6dc6
     - after a core reset the handler serves an unmarked request only once the view has ended and
       16 cycles have passed, and a marked one once the view has held four cycles
     - ``coverage`` failed again: in the simulator's coverage build every kit-mux reset bypass that
       reads a pin went low when ``test_mode`` rose, with the pins high, and the core sat in reset
       for 100 ns
   * - 7
     - 60f9e1a
     - the new synchronizer's bypass written as RTL, and logic given its register as a second
       output (``core_live``, ``ring_live``)
     - **SIGNOFF PASS** for both levels; with the bypass as RTL alone, ``crossings`` had found the
       pins in the handler's logic (496 pins on ``vshader``, 77 on the derivative), since
       synthesis merged the bypass into it. CI then failed on the derivative's flow check, setup
       -0.007 ns on a lane's half-product path, where sign-off read +0.080 ns
   * - 8
     - cbfc32e
     - the derivative's route hook repairs setup on the extracted wires to a 0.05 ns margin before
       its hold repair
     - flow check setup +0.072 ns; **SIGNOFF PASS** for the derivative

Build 7 is release 1.4 and build 8 release 2.1. Their sign-off runs, with ``--record``
(runs/signoff.csv), read:

===========================  ======================  ======================
Figure                       ``vshader`` 1.4         ``vshader_l2`` 2.1
===========================  ======================  ======================
Setup, slow                  +0.165 ns               +0.144 ns
Hold, fast                   +0.089 ns               +0.094 ns
Workload power               76.99 mW                51.29 mW
Synthesized cells            57,988                  40,993
Cell area                    1.220 mm²               0.925 mm²
Mutants, main bench alone    86.7% and 90.0%         90.0% and 90.0%
Reset-path findings          0                       0
Crossings                    10 of 10                10 of 10
===========================  ======================  ======================

1.3 read setup +0.177 ns, hold +0.115 ns and 74.84 mW on the ECO's database, which kept 1.0's
placement; 1.4 is a new placement of a design with 442 more synthesized cells. On both levels the
worst setup path is the 512-word read of a register-file SRAM into its capture register, as in 1.0.
Before build 8 the derivative's was a path from an operand register into a lane's half-product
register, at +0.080 ns by sign-off and -0.007 ns by the flow check. Shift setup rose to +2.254 ns on
``vshader`` (1.3: +0.619) and +2.325 ns on the derivative (2.0: +0.191). 1.3's worst shift path ran
from the reset pin through the handler's logic in test mode, and the handler now takes the
synchronizer's register instead. ``vshader``'s worst shift path now ends at the stall register, and
the derivative's is the release of a handler register that the crossing reset clears, from the ring
reset pin in test mode. Every other check passed in both runs, among them
DRC, LVS, antennas, static IR drop, equivalence of the routed netlist with the synthesized one, and
the RTL check.

What is not checked
-------------------

The reset-path check follows paths from a reset through logic, not through a register: the crossing
pointers, cleared at once by the crossing register's synchronizer, feed the handler's decisions, and
the design keeps the handler from serving while that clear can come, rather than the check proving
it. No case runs the view's edges with wire delays (J2), and no case pulses the ring reset inside a
core reset with requests waiting (J4). The crossing clears only while ``ring_clk`` runs, and a core
reset that no ``ring_clk`` edge samples is not seen on the ring side; the interface says so. The ring
unit test no longer requires a request to be served in the first cycle after a core reset, because
the core now waits for the view after it.
