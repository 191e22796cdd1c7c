06: buffers at the store outputs
================================

Run 05 failed sign-off's electrical group on the read data of the constant store. With a 15% margin
on capacitance at both repairs one pin was still over::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
    u_sequencer.u_prefetch.u_const_store.u_high.u_macro/A_DOUT[15] 67.06 fF (at most 64)

The read data of both stores runs up to 1 mm along the fetch channel to the prefetch registers in the
centre. Placement had buffered these nets near the pins, but setup repair at the clock tree moved the
buffers along the late paths, hundreds of microns away:

=====================================  ==========  ===================  ======================
``u_const_store.u_low`` pin at x (um)  First load  Distance, as placed  Distance, after repair
=====================================  ==========  ===================  ======================
``A_DOUT[1]`` at 32                    a buffer    137 um               505 um
``A_DOUT[49]`` at 627                  a buffer    15 um                478 um
=====================================  ==========  ===================  ======================

``flow/cts.tcl`` now puts a ``sg13g2_buf_4`` beside every SRAM output whose farthest load is over
100 um away (82 of them, all on the stores). The short nets from the SRAM outputs are held, with the
cells on them, capture registers aside. A first version held only the new buffers, and repair then
moved ``A_DOUT[46]``'s buffer 328 um away. Buffering every store output instead cost 0.05 ns of
setup on the instruction-store reads and was dropped. Legalization still places the buffer of
``A_DOUT[1]`` 283 um from its pin, because the west end of the fetch channel is full.

The clock tree now takes 51 s and routing 35 s on six threads, and the merge 40 s.

=============================  ============  ============
Figure                         Run 05        Run 06
=============================  ============  ============
Setup WNS, flow (ns)           +0.202        +0.120
Hold, flow, fast (ns)          +0.114        +0.088
SRAM outputs over 64 fF        2             0
Cells (without fill)           73,142        73,471
Cell area (mm²)                1.205         1.209
Insertion, all sinks (ns)      2.136         2.127
Skew, all sinks (ns)           0.500         0.499
=============================  ============  ============

Sign-off with ``--only slack,clocks,electrical,placement,routing,antenna,grid`` passed all seven
groups on the last version (``SIGNOFF PARTIAL``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.12604 hold_slack_ns=0.071415

Its own clock figures are a mean latency of 2.006 ns, a skew of 0.243 ns and a clock slew of 66 ps
at the typical corner. The worst hold is at the fast corner on register-file address and data pins,
where the SRAM clock leads by less than at the slow corner.

DRC and LVS
-----------

Sign-off's decks ran on the GDS of the first version, which differs from the last only in where a
few buffers stand. Both passed with the kit's main and extra rules, the SRAMs as black boxes::

    PASS  lvs          12 of 12 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 5206 s
            note: density was not checked

The extra rules took most of the 87 minutes of DRC, on one core each.
