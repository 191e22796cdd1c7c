11: release 1.1, idle clock gating as an ECO
=============================================

Release 1.0 leaves 82 of its 129 clock gates open on every idle cycle after a batch that ends on a
MAD start instruction: the 56 stall-only gates, and 26 datapath stage gates that follow the opcode
held in the operand registers. Release 1.1 closes them with a functional ECO on the routed database
of run 09, which the flow rebuilds from the frozen 1.0 sources (routed netlist 498cc26e). The RTL
change is eco/rtl.patch: a drain counter in the write-back pipe gives a busy signal that also enables
the stall-only gates, and the operand stage takes NOP for an empty slot. eco/tb.patch gives the
ECO's copy of the enable bench the new table. Both are applied to a copy of the sources under
build/eco/src, which is synthesized on its own (57,471 cells, five registers more than 1.0).

How the ECO is made
-------------------

scripts/eco_patch.py simulates the routed 1.0 netlist and the new synthesized netlist one cycle from
the same random values at every register, clock gate, macro output and input port, and compares every
register, clock-gate and macro input. It found 78 changed endpoints: the enables of 57 clock gates,
the six opcode register inputs and the 15 pins of the new counter. Their cones are copied from the
new netlist back to registers, ports and gate outputs of the routed netlist that carry the same
values, 30 gates. flow/eco.tcl then, on the routed database:

- checks the start netlist's checksum and adds the registers (as scan flops) and the gates;
- reconnects the 78 endpoints, and sweeps the 8 cells that then drive nothing;
- takes each joined net from the leaf of its buffer tree nearest the new pin, within the fanout
  limit of 8 (for the counter's clock, a leaf of the write-back stage 0 gate's tree);
- puts each new register ahead of the nearest flop of a different core chain;
- adds four groups of ten tied-off spare gates, beside the sequencer, the datapath control and the
  two stream FIFOs;
- places the new cells at the centre of what they connect and legalizes them with every cell of the
  start locked, and puts the start's fill back by name where no new cell stands;
- repairs with every cell of the start held, on the global routes and again on extracted wires,
  routes incrementally and writes the database.

The whole ECO takes about two minutes at eight threads; synthesis of the copy takes one.

What went wrong on the way
--------------------------

The first patch compared the new netlist with 1.0's synthesized netlist, not the routed one. It
reused the net ``_005648_`` as the stall, which it is in synthesis, but repair had since rewired the
gate that drives it, and in the routed database the net is the inverse. Equivalence failed at
``u_regfile.g_component[0].u_copy_a.u_macro.A_ADDR[8]``; the patch now compares against the routed
netlist itself, and equivalence passes.

The sequencer's control gate takes the run bit as the ring handler decodes it in the same cycle, a
path of about 6 ns from the request FIFO's pointers, and its clock arrives 0.7 ns ahead of the
registers'. After the first repair the path had +0.017 ns at the flow's extraction. A second repair
on extracted wires, with the start held and a margin of 0.25 ns, buffered and sized the new gates:

.. code-block:: text

   ECO ROUND 1: worst setup slack 0.145 ns
   ECO ROUND 2: worst setup slack 0.178 ns

Sign-off then failed ``constrained`` in shift mode: scan_out 9, 10, 13 and 15 were unconstrained. The
patch had been run with ``scan_en`` held low, and had taken an SRAM enable's stall term, which is
``stall | scan_en``, as the stall. In shift mode it held the enables of 56 gates low, and the four
chains end on flops behind them. With ``scan_en`` free the patch takes a net that carries the stall
alone, and ``constrained`` passes. The review of the change (doc/design_review.rst, E5 to E7) found
the same net, and also that all five new registers had gone into one chain; they now go into five.

Results
-------

The sign-off of the ECO, signoff/vshader_idle.toml with its ``[frozen]`` table against the 1.0 DEF,
gave SIGNOFF PASS, and ``--record`` wrote its figures to runs/signoff.csv (runs/reports/11-signoff.txt).

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 8 changes
           note: clock_tree: frozen.except allows 5 changes
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   SIGNOFF PASS vshader_idle: 30 passed; not applicable: rebuilt, levels, faults, record

===========================================  ================  ================
Figure                                       1.0 (run 09)      1.1 (run 11)
===========================================  ================  ================
Setup, func, slow corner                     +0.177 ns         +0.177 ns
Setup, shift, slow corner                    +0.888 ns         +0.658 ns
Hold, fast corner                            +0.093 ns         +0.115 ns
Hold, slow corner                            +0.316 ns         +0.373 ns
Worst changed clock-gate enable              --                +0.672 setup, +0.729 hold
Insertion delay, skew (``clock-report``)     2.33, 0.48 ns     2.33, 0.48 ns
Power on the workload (sign-off)             76.1 mW           74.8 mW
Idle power, 2,000 cycles after MAD           45.6 mW           7.7 mW
Gates open per idle cycle                    82                0
Placed cells, cell area                      72,977, 1.199     73,323, 1.202
                                             mm²               mm²
Wire length                                  4.773 m           4.790 m
Static IR drop                               0.066%            0.064%
Cells added, removed, resized, moved         --                354, 8, 0, 0
Nets rerouted                                --                734
===========================================  ================  ================

The functional setup path is the same register-file read as in 1.0; the ECO cannot change it, since
its cells are held. The worst shift path now runs from ``rst_n`` through the reset multiplexer to
the stall register, a maximum-delay path of the test mode, at +0.658 ns where 1.0 had +1.289 ns on it
(1.0's worst shift path, +0.888 ns, ended in the ring's response FIFO). Two changes of the ECO lie on
it: ``_077530_``, an a21oi_1 that the ECO may not resize, drives the current-instruction gate's
enable and now the batch gate's too (59 fF, 0.70 ns), and the setup repair put three buffers
(``rebuffer23028`` to ``23030``) on a net of the start that the path shares with a functional path.
The path is timed only in shift mode, where the reset comes from its pin. Fast hold rose because the second repair also padded
paths of the start that were within 0.05 ns at the flow's extraction. Those buffers, the repair's
setup buffers at the 0.25 ns margin and the router's reroutes of neighbours make up most of the 734
rerouted nets.

``make enable-report`` times the 57 reconnected enables on the ECO's database (setup at slow, hold at
fast). The worst is the batch gate, which shares the current-instruction gate's enable:

.. code-block:: text

   ENABLES 57 clock-gate enables of the ECO, setup at slow and hold at fast (ns)
     u_sequencer.u_gate_batch.u_cell                                0.672   0.729
     u_regfile.g_component[3].u_gate_capture_a.u_cell               1.078   1.403
     u_sequencer.u_gate_control.u_cell                              1.130   0.797
   PASS enable report

``make eco-checks`` ran every check of the project on the ECO's results: flow check (+0.178 ns setup,
+0.116 ns hold, no router marker, open outputs only on the register file's port B and the spares),
floorplan check, equivalence of the routed netlist with the patched RTL, clock report, scan flush
through all 17 chains (9,699 flops), the four-state reset check, the stall run on the patched RTL and
the ECO's netlist (six runs of 2,000 batches, bit-exact, the same rates as 1.0), the net report, the
power sources and the hand-off views with their stand-alone check. All passed.

Idle power
----------

``make idle-compare`` simulated both routed netlists through the idle bench (tb/idle/: two batches
of a program whose start instruction is MAD, the run bit cleared, then 2,000 quiet cycles) and the
main bench's workload, and timed the power with sign-off's engine, typical corner and extraction
(doc/verification.rst, Idle power). Each workload figure agreed with its sign-off's power_mw within
0.3%.

.. code-block:: text

   IDLE v1.0: idle 45.6 mW, workload 76.3 mW (sign-off 76.1 mW), 82.0 gates per idle cycle
   IDLE v1.1: idle 7.7 mW, workload 75.0 mW (sign-off 74.8 mW), 0.0 gates per idle cycle
   PASS idle compare: v1.1 idles 37.9 mW below v1.0

===============  ========  ========  ==========
Idle power       1.0       1.1       Difference
===============  ========  ========  ==========
Registers        29.59 mW  2.77 mW   26.82 mW
Clock buffers    15.35 mW  4.69 mW   10.67 mW
Clock gates      0.67 mW   0.25 mW   0.42 mW
Total            45.62 mW  7.71 mW   37.91 mW
===============  ========  ========  ==========

In 1.0 the same 82 gates open on each of the 2,000 cycles: the 56 stall-only gates and the 26
datapath stage gates that follow MAD (the four lanes' ``e5`` to ``e9``, the five held results and
the result register). The ECO's enable bench, run on the 1.0 RTL, counts the same gates at idle:
55 pipeline gates, the sequencer's control gate and 26 of the 33 datapath stage gates
(runs/reports/11-enable-bench.txt). In 1.1 none opens, so the registers behind them and the tree's branches below
them stop, which is the whole difference. What is left is the free-running tree up to the 129 gates,
the registers on the free clock (stall, synchronizers, stream pins) and the ring's domain. The
workload's figure fell by 1.3 mW, which comes from the first 21 us of the run, where the bench
loads the program over the ring with the core idle: between the bench's FIGURE lines the two
releases differ by 0.04 mW (82.36 and 82.31 mW). The script's table groups cells by kind from the instance report; the clock buffers are those
of the tree's own names, so the split between buffers and gates is approximate.

The sign-off goal on the ECO's workload power (at most 76.86 mW, 1% over 1.0) passes at 74.8 mW.
``make idle-compare`` fails when the ECO's idle figure is not below 1.0's; given the two reports in
the other order it printed ``FAIL idle compare: v1.0 idles at 45.6 mW, not below v1.1's 7.7 mW``.

Not done
--------

- The functional setup margin is that of 1.0, not more: the limiting path is the register-file read,
  whose cells the ECO holds.
- scripts/eco_patch.py decides what changed by simulation, not by proof. Equivalence of the routed
  netlist with the patched RTL is proved by the equivalence check and by sign-off.
- The two 1.0 defects after an error that the review found (E1, E2) are not fixed, since the ECO may
  not change an output.
- Idle power was measured in one idle state, after a batch that ends on a MAD start instruction with
  the run bit clear. The wait with the run bit set and no batch running was not measured.
