07: first whole sign-off
========================

The RTL of commit 6b661bf went through the whole flow in build/flow, with the scan outputs gated by
``scan_en`` at stitching, and the routed database went through the whole sign-off command in both
modes at all three corners. The flow took about 5 minutes on six threads (placement 40 s, clock tree
50 s, routing 35 s, GDS 40 s).

The first sign-off run failed three groups, all in the testbench, and passed the other 26::

    FAIL  bench        15 of 16 items passed
            fail run/test=resets: BENCH FAIL, after: 310111.37 ns ERROR response matches no
            request in flight: kind=2 node=1 tag=a2 addr=1002 data=00000000
    FAIL  gatesim      12 of 24 items passed
            fail synth/test=isa: fails from seed2, ones: BENCH FAIL, after: 171.37 ns ERROR
            response matches no request in flight: kind=2 node=1 tag=c5 addr=3a06

From an all-ones or random start the ring sent thirteen responses that nobody had asked for. The
crossing FIFOs clear only while both reset pins are low, through an OR of the two pins. Verilator
evaluated that OR once, at time zero, because the bench drove the pins only through its virtual
interface, so the crossing kept its power-up pointers. The RTL was right; the bench now copies both
reset pins at each of their edges (commit 11e957a), and its new joint-reset check in ``resets`` is
what showed the fault on the zero start too.

The second run, on the same database with that bench, passed every group:

.. code-block:: text

   PASS  bench        16 of 16     PASS  slack        39 of 39     PASS  drc          3 of 3
   PASS  gatesim      24 of 24     PASS  clocks       16 of 16     PASS  lvs          12 of 12
   PASS  coverage     3 of 3       PASS  electrical   19 of 19     PASS  ir           2 of 2
   PASS  mutants      2 of 2       PASS  routing      6 of 6       PASS  power        4 of 4
   PASS  equiv        6 of 6       PASS  rtl          7 of 7       PASS  crossings    6 of 6

=================================  ==================
Figure                             Value
=================================  ==================
Setup slack, func, slow            +0.119 ns
Setup slack, shift, slow           +0.180 ns
Hold slack, func, fast / slow      +0.065 / +0.254 ns
Clock latency (mean), slow         2.22 ns
Clock skew at port registers       0.27 ns
Utilization                        63.7%
Static IR drop                     0.065% (0.78 mV)
Power, workload, typical           78.3 mW
Router and DRC markers             0 and 0
Cells after synthesis / placed     57,330 / 73,179
Wire length                        4.71 m
=================================  ==================

Not run: the kit's extra DRC rules (``decks.extra_rules = false``, as at a release over 10,000
cells) and the density rules. The ``rtl`` check proved 32,614 of 32,905 compare points and left 291
multiplier points in the lanes to 20,000 random cycles.

``make signoff`` from a clean clone of commit fef4dae, with an empty HOME, rebuilt the flow and ran
the own checks and the whole sign-off again in 27 minutes: SIGNOFF PASS, with every figure within
the record's 2% of runs/signoff.csv. The lock check was not applicable there, because that clone
had no locked limits beside it; in the project's own checkout it passes.
