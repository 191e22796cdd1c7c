05: first route to GDS on the measured outline
==============================================

Run 02's placement (2433 x 1871 um core, 9,746 flops) went through scan stitching, the clock tree,
routing and the GDS merge in ``build/flow`` with the scripts of runs 03 and 04, six threads each. The
whole back end takes under two minutes: stitching 3 s, clock tree 41 s, routing 31 s and the merge
30 s. Global route ended without overflow, and the detailed route in nine iterations::

    [INFO DRT-0199]   Number of violations = 797.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    ROUTER DRC 0 markers
    ANTENNAS 0 nets

===============================  ============  ==============  ==============
Figure                           Stitched      Clock tree      Routed
===============================  ============  ==============  ==============
Setup WNS, slow (ns)             -0.487 ideal  +0.172          +0.194
Setup TNS, slow (ns)             -4.00         0               0
Hold, slow / fast (ns)           --            +0.194/+0.100   +0.299/+0.108
Global-route overflow            --            --              0
Router DRC markers               --            --              0
Cells (without fill)             68,574        69,818          73,142
Cell area (mm²)                  1.141         1.180           1.205
Insertion, all sinks (ns)        --            --              2.136
Skew, all sinks (ns)             --            --              0.500
===============================  ============  ==============  ==============

Six taps serve the core clock, and two rounds of tap balance and three of group balance left the
group means between 2.04 and 2.18 ns at placement. The SRAM clocks lead the mean register by 0.23 to
0.39 ns, each about 0.3 ns ahead of its own capture registers. Hold repair added 2,797 cells at
routing, against a margin of 0.15 ns, because extraction took about 0.05 ns from what the global routes
showed (a margin of 0.10 ns left +0.049 ns at the fast corner). Of the 946 SRAM address, data and mask
pins that logic drives, 107 take a hold or delay cell directly, fewer than the plan's 1,100, because
the early SRAM clock adds 0.3 ns to their hold.

Ten of the seventeen chains end on a register that another chain gave up, since their own regions
hold only datapath registers without a reset. That lengthens the scan wiring from 179 to 208 mm, and
scan_out is then known after a functional reset.

Sign-off
--------

A partial sign-off on the first database (``--only slack,clocks,electrical,placement,routing,antenna,grid``)
passed every group but electrical::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
            u_sequencer.u_prefetch.u_const_store.u_high.u_macro/A_DOUT[18] 70.52 fF (at most 64)
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.14924 hold_slack_ns=0.08186 clock_skew_ns=0.242 clock_slew_ps=66.2

Our own report had read that pin at 60 fF. Repair now keeps 15% of each capacitance limit and 10% of
each slew limit in hand, at the clock tree and at global route.

Checks
------

Each of the project's own checks passed on this database, and each was seen to fail on a bad input:

===============================  ==========================================  =====================================
Check                            Pass                                        Seen to fail on
===============================  ==========================================  =====================================
``make clock-report``            insertion 2.136, skew 0.500 ns              limits of 2.0 and 0.4 ns; a missing
                                                                             database
``make scan-flush``              17 passed, 0 failed (9,746 flops, 4 fills)  two flops swapped in the chain file
                                                                             (chain 0, 2 flop mismatches)
``make reset-check``             1 passed, 0 failed (synthesized netlist)    ``vary_valid``'s reset cut in a copy
                                                                             of the netlist
===============================  ==========================================  =====================================

::

    $ SKEW_LIMIT=0.40 INSERTION_LIMIT=2.0 make -f Makefile -f flow/backend.mk clock-report
    FAIL insertion delay 2.124 ns over 2.000 ns
    FAIL skew 0.506 ns over 0.400 ns
    make: *** [flow/backend.mk:29: clock-report] Error 1

    chain 0 flop 9 holds 0, expected 1
    chain 0 flop 298 holds 1, expected 0
    16 passed, 1 failed

    vary_valid is unknown at 165.0 ns
    0 passed, 1 failed

The reset check also failed on the routed netlist before the chain ends moved, with ``scan_out``
unknown after reset. A single swap of two flops in the chain file escaped one fill with a chance of
one in two, so the flush now fills and checks every chain four times.

Not yet run: DRC and LVS of the GDS, power and IR drop, and the functional checks of sign-off.
