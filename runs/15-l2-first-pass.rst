15: first pass of vshader_l2
=============================

The derivative ``vshader_l2`` (LANES = 2) went through the whole flow in ``build/l2/flow``, with
the settings of ``flow/l2/settings.tcl`` read after ``flow/settings.tcl``, six threads a stage. The
sources were the 1.0 RTL with the patches of 1.1 and 1.2 and the derivative's RTL patch, first in
its version of RTL commit b2aeaf3 (41,037 cells, 7,767 registers), then in that of d2c1afd (40,925
cells, 7,703 registers). The flow scripts, stage order and constraints are those of vshader. The
SDC files are reused unchanged, since the ports, clocks and budgets are the same. The whole flow to
GDS takes about 90 s.

First placement
---------------

The first core came from the estimate, 2260 x 1740 um. Placement of the b2aeaf3 netlist gave
2.561 mm² of cells and SRAM, 65.2% of that core. At 62% and 1.3:1 the placed area gives
2317 x 1782.5 um. We took 471 rows (1780.38 um) and 4822 sites (2314.56 um), which is 1.3000:1.

With ideal clocks, scan flops, clock gates, 5% OCV and 225 ps of uncertainty, the stitched
placement on that outline missed by 76 ps on three endpoints, all register-file reads, which wait
for the early SRAM clock of the tree as in vshader::

    u_regfile.g_component[3].u_copy_a.u_macro/A_DOUT[27]   6.943 ns access
    u_regfile.g_component[3].capture_a[27]$_DFF_P_/D       -0.076 slack (VIOLATED)

The worst logic paths were the dot product's final add and the lane multiplier, both met:

=======================================  ==========================================  ======  ========  ======
Start                                    End                                         Levels  Arrival   Slack
=======================================  ==========================================  ======  ========  ======
``u_datapath.u_tree.first_sum[27]``      ``u_tree.u_add_final.sum_lead_zeros[1]``    39      6.708 ns  +0.180
``u_operand.g_component[0].b_k[14]``     ``g_lane[0].u_lane.e5_product_high[34]``    33      6.651 ns  +0.190
=======================================  ==========================================  ======  ========  ======

Levels count the gates between the two flops, and the arrival includes clock-to-output.

Channel mouths
--------------

The first route on the measured outline ended with no router marker, but its first global route
ran 397 tracks over the adjusted capacity, 351 of them still there before detailed routing, and 173
within 100 um of one spot::

    [INFO GRT-9010] 238 gcell edges exceed the adjusted capacity by 397 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (676.8, 230.4) (705.6, 259.2) um: 125% of what detailed routing can fill

That is the mouth of copy A's x/y channel, where it opens into the centre. With half the lanes the
centre is 944 um wide against 1,062 in vshader, and the placer packs the operand logic against the
column edges, right where the capture registers' wires leave the channel. We judged each change
with the flow up to routing:

=======================================  ===========  =============  ========  ======
Change                                   First route  Before detail  Stitched  Routed
=======================================  ===========  =============  ========  ======
none                                     397          351            -0.042    +0.104
register channels 100 um                 755          617            --        +0.065
register channels 120 um                 909          957            --        +0.088
placement density 0.50                   271          236            -0.060    +0.085
placement density 0.45                   394          259            -0.060    +0.062
mouths 60 um deep, 20 um wider, 30%      1            0              -0.458    +0.092
mouths 100 um, 30 um, 20%                1            4              -0.076    +0.121
mouths 100 um, 30 um, 20%, density 0.50  5            7              -0.062    +0.088
mouths 100 um, 60 um, 25%                2            4              -0.076    +0.128
mouths 100 um, 230 um, 35%               1            1              -0.225    -0.177
mouths 120 um, 40 um, 15%                2            3              -0.075    +0.130
mouths 150 um, 20 um, 30%                0            1              -0.368    +0.104
mouths 150 um, 30 um, 25%                1            1              -0.077    +0.064
mouths 160 um, 20 um, 30%                2            2              -0.161    +0.090
mouths 140 um, 20 um, 30%                4            0              -0.076    +0.112
=======================================  ===========  =============  ========  ======

Overflow is in tracks over the adjusted capacity, setup in ns at the slow corner. A mouth is given
by its depth into the centre, how far it reaches above and below the channel, and the density it
allows. Wider channels only drew more logic into them. A partial placement blockage in front of
each channel mouth (``mouth_depth``, ``mouth_margin`` and ``mouth_density`` in the settings, read
by ``flow/macros.tcl`` only where a design sets them) took the overflow down to a few tracks, which
wander between trials. The rest lay beside copy A's y row, a track or two on Metal2 and Metal4. We
kept 140 um, 20 um and 30%, the one trial that kept the placement's slack and reached detailed
routing with no overflow at all. Releases 1.0 to 1.2 set no mouths, and their 2_macros database came
out bit-identical.

Two traps of the shared scan stage showed up only here. Repair had sized a synchronizer's second
stage to sdfrbpq_2, which the check for a single second stage took for a foreign flop, and one pair
stood over 60 um apart, so a hop buffer came between the two stages. The stage now asks only for a
scan flop at D, and never buffers the hop that leaves a first stage. The 1.0 flow still rebuilds
``final.v`` to 498cc26e.

Newer RTL
---------

The RTL of d2c1afd drops 64 flops and a clock gate. On the same floorplan every global route came
out with no overflow, and the tightest area moved to the top of the datapath, (1296, 1037) um at
109%. The stitched placement now reads -0.497 ns, but only from ``scan_en``: the flow leaves the port
free so that it gets a buffer tree and hold repair, and its 3.0 ns input budget then meets 4.3 ns of
tree up to the prefetch registers under the instruction stores::

    scan_en (in)                                            3.022
    input10870/X (sg13g2_buf_1)                             3.696
    u_sequencer.u_prefetch.target_instr[116]$_DFF_P_/SCE    7.289   -0.497 slack (VIOLATED)

That path exists in no mode of sign-off: the functional constraints hold ``scan_en`` low, and shift
runs at 40 ns. Without it the worst placed slack is -0.060 ns (TNS -0.359 ns, eight register-file
reads). The worst logic paths at placement:

======================================  ==========================================  ======  ========  ======
Start                                   End                                         Levels  Arrival   Slack
======================================  ==========================================  ======  ========  ======
``u_scalar.reduce_func[0]``             ``u_scalar.lookup_c0[19]``                  17      6.589 ns  +0.160
``u_operand.g_component[1].b_k[16]``    ``g_lane[1].u_lane.e5_product_high[35]``    33      6.615 ns  +0.290
``u_datapath.u_tree.pair_sum[23]``      ``u_tree.u_add_final.sum_lead_zeros[0]``    34      6.561 ns  +0.348
======================================  ==========================================  ======  ========  ======

No logic path needs an RTL change. The scalar table lookup is now the tightest, with few levels and
long wires.

Routed
------

====================================  =================  =================  =================
Figure                                b2aeaf3 placed     b2aeaf3 routed     d2c1afd routed
====================================  =================  =================  =================
Core (um)                             2314.56 x 1780.38  2314.56 x 1780.38  2314.56 x 1780.38
Utilization                           62.2%              63.5%              63.4%
Setup WNS, slow (ns)                  -0.076 ideal       +0.112             +0.140
Setup TNS, slow (ns)                  -0.163             0                  0
Hold, slow / fast (ns)                --                 +0.339 / +0.114    +0.332 / +0.105
Overflow (tracks)                     --                 4 first, 0 last    0
Router DRC markers                    --                 0                  0
Cells, fill excluded                  50,150             54,314             54,264
Cell area (mm²)                       0.870              0.925              0.921
Insertion, all sinks (ns)             --                 2.291              2.316
Skew, all sinks (ns)                  --                 0.538              0.557
====================================  =================  =================  =================

These are the flow's own figures. On d2c1afd seven taps serve the core clock. The register
arrivals spread by 0.330 ns around a mean of 2.185 ns, and the SRAM clocks lead that mean by 0.243
to 0.427 ns. The detailed router went from 592 violations to none in eight iterations.
``make l2-checks`` passed all of its checks on both databases: flow check, floorplan check with the
derivative's settings and limits, equivalence of the routed database (37 s), clock report, scan
flush of all 17 chains, reset check, net report and the hand-off check of the derivative's own
views. On d2c1afd the net report gives the stall register 207 endpoints, worst +1.676 ns setup and
+0.142 ns hold, and the constant broadcast 1,344 endpoints, +2.513 and +0.142 ns. ``make l2-ci``
passed too, with the early sign-off run on the placed DEF.

Sign-off
--------

One whole run, ``signoff run signoff/vshader_l2.toml --out build/signoff/vshader_l2 -j 6``, on
each database, 19 and 17 minutes. Both ended in SIGNOFF FAIL with 22 checks passing, slack, clocks,
electrical, equiv, rtl, crossings, routing, drc and lvs among them:

=====================================  ==============  ==============
Sign-off figure                        b2aeaf3         d2c1afd
=====================================  ==============  ==============
Setup slack, func, slow (ns)           +0.147          +0.207
Setup slack, shift, slow (ns)          +0.598          +0.475
Hold slack, func, fast / slow (ns)     +0.112 / 0.343  +0.112 / 0.328
Clock latency / skew (ns)              2.042 / 0.243   2.075 / 0.315
Clock skew at port registers (ns)      0.131           0.125
Placed cells                           54,312          54,264
DRC, LVS                               0, clean        0, clean
=====================================  ==============  ==============

Every bench run failed, on the RTL and on the netlists, since the locked bench is not yet adapted
to the derivative. On b2aeaf3 each run waited in vain for the varying stream::

    fail run/test=isa: BENCH FAIL, after: 763631.25 ns ERROR init: 16 varying words missing after 100000 cycles

On d2c1afd, whose patch renames the top, the bench no longer builds::

    error run: the bench does not build: %Error-MODMISSING: tb/vshader_tb.sv:40:3: Cannot find file containing module: 'vshader'

So bench and gatesim fail, and mutants, coverage, power and ir could not run, because each needs a
passing bench or the workload's activity. Static IR drop and power of the derivative are therefore
not measured. goals fails for want of the bench's figure, and record for want of a row in
runs/signoff.csv, which waits for a passing run.
