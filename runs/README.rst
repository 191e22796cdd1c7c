Runs
====

One row per layout run, newest last. Setup slack is at the slow corner (1.08 V, 125 C) with 5% OCV
and 225 ps of uncertainty; before the clock tree the clocks are ideal. Hold is at the fast corner.
Area is the standard-cell area without the SRAMs (1.692 mm²). Each run that decided something has a
record beside this file. From run 08 on, WNS and hold are sign-off's timing of the routed database.
Runs 03 to 06 were made while the back-end scripts were still being written; their commit is the one
the rest of the flow came from, and the scripts as they ended landed with the stitching, clock-tree
and routing stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm²)
     - Util.
     - Record
   * - 01
     - 8b4580b
     - detailed placement
     - 57,570 synth.
     - -0.150
     - -3.43
     - --
     - --
     - --
     - 1.131
     - 50%
     - `01-first-placement.rst <01-first-placement.rst>`_
   * - 02
     - 1c022a3
     - detailed placement
     - 57,570 synth.
     - -0.135
     - -1.83
     - --
     - --
     - --
     - 1.127
     - 61.9%
     - `02-measured-outline.rst <02-measured-outline.rst>`_
   * - 03
     - d255934
     - routed (scratch)
     - 73,375
     - +0.120
     - 0
     - +0.083
     - 0
     - 0
     - 1.204
     - 51%
     - `03-scan-and-clock-tree.rst <03-scan-and-clock-tree.rst>`_
   * - 04
     - d255934
     - global route (scratch)
     - --
     - +0.082
     - 0
     - -0.014
     - 832 to 0
     - --
     - --
     - 51%
     - `04-routing-layers.rst <04-routing-layers.rst>`_
   * - 05
     - 8316fdc
     - routed, GDS
     - 73,142
     - +0.202
     - 0
     - +0.114
     - 0
     - 0
     - 1.205
     - 63.6%
     - `05-first-route.rst <05-first-route.rst>`_
   * - 06
     - 8316fdc
     - routed, GDS
     - 73,471
     - +0.120
     - 0
     - +0.088
     - 0
     - 0
     - 1.209
     - 63.7%
     - `06-sram-outputs.rst <06-sram-outputs.rst>`_
   * - 07
     - 11e957a
     - sign-off
     - 73,179
     - +0.119
     - 0
     - +0.065
     - 0
     - 0
     - 1.206
     - 63.7%
     - `07-first-signoff.rst <07-first-signoff.rst>`_
   * - 08
     - 4593bec
     - routed (scratch)
     - --
     - +0.109
     - 0
     - +0.085
     - 282 to 0
     - 0
     - --
     - --
     - `08-fetch-channels.rst <08-fetch-channels.rst>`_
   * - 09
     - 46af2be
     - sign-off
     - 72,977
     - +0.177
     - 0
     - +0.093
     - 0
     - 0
     - 1.199
     - 63.5%
     - `09-closure.rst <09-closure.rst>`_
   * - 10
     - 5e4f7c6
     - release sign-off
     - 72,977
     - +0.177
     - 0
     - +0.093
     - 0
     - 0
     - 1.199
     - 63.5%
     - `10-release.rst <10-release.rst>`_
   * - 11
     - ebeb06c
     - ECO sign-off (1.1)
     - 73,323
     - +0.177
     - 0
     - +0.115
     - 0
     - 0
     - 1.202
     - 63.6%
     - `11-idle-eco.rst <11-idle-eco.rst>`_
   * - 12
     - ee5a721
     - release sign-off (1.0 and 1.1)
     - 73,323
     - +0.177
     - 0
     - +0.115
     - 0
     - 0
     - 1.202
     - 63.6%
     - `12-release.rst <12-release.rst>`_
   * - 13
     - 51dd6d0
     - ECO sign-off (1.2)
     - 73,323
     - +0.177
     - 0
     - +0.115
     - 0
     - 0
     - 1.202
     - 63.6%
     - `13-restart-eco.rst <13-restart-eco.rst>`_
   * - 14
     - 5043646
     - release sign-off (1.0, 1.1 and 1.2)
     - 73,323
     - +0.177
     - 0
     - +0.115
     - 0
     - 0
     - 1.202
     - 63.6%
     - `14-release.rst <14-release.rst>`_
   * - 15
     - ba07059
     - vshader_l2 (RTL b2aeaf3), detailed placement on the estimated core
     - 41,037 synth.
     - -0.075
     - -0.075
     - --
     - --
     - --
     - 0.869
     - 65.2%
     - `15-l2-first-pass.rst <15-l2-first-pass.rst>`_
   * - 15
     - 4cff398
     - vshader_l2 (RTL b2aeaf3), sign-off, bench not adapted
     - 54,312
     - +0.147
     - 0
     - +0.112
     - 4 to 0
     - 0
     - 0.925
     - 63.5%
     - `15-l2-first-pass.rst <15-l2-first-pass.rst>`_
   * - 15
     - 4cff398
     - vshader_l2 (RTL d2c1afd), sign-off, bench not adapted
     - 54,264
     - +0.207
     - 0
     - +0.112
     - 0
     - 0
     - 0.921
     - 63.4%
     - `15-l2-first-pass.rst <15-l2-first-pass.rst>`_
   * - 16
     - 04f4659
     - vshader_l2 (RTL d2c1afd), SIGNOFF PASS with its benches
     - 54,264
     - +0.207
     - 0
     - +0.112
     - 0
     - 0
     - 0.921
     - 63.4%
     - `16-l2-signoff.rst <16-l2-signoff.rst>`_
   * - 17
     - 4833e36
     - vshader_l2 (RTL d2c1afd), power and drop on the rebuilt database of run 16
     - 54,264
     - --
     - --
     - --
     - --
     - --
     - 0.921
     - 63.4%
     - `17-l2-ir-drop.rst <17-l2-ir-drop.rst>`_
   * - 18
     - b350dc0
     - vshader_l2 with the G1 fix (l2/ring.patch), SIGNOFF PASS with the die-area goal
     - 54,200
     - +0.210
     - 0
     - +0.124
     - 0
     - 0
     - 0.920
     - 63.4%
     - `18-l2-closure.rst <18-l2-closure.rst>`_
   * - 19
     - ce5f823
     - release 2.0: make release from a clean clone, all four configurations SIGNOFF PASS with
       --release
     - 54,200
     - +0.210
     - 0
     - +0.124
     - 0
     - 0
     - 0.920
     - 63.4%
     - `19-release.rst <19-release.rst>`_
   * - 20
     - 42d08e4
     - release 1.3: functional ECO on the routed 1.2 database, ring requests refused during a core
       reset; SIGNOFF PASS, shift +0.619
     - 73,383
     - +0.177
     - 0
     - +0.115
     - 0
     - 0
     - 1.203
     - 63.6%
     - `20-ringreset-eco.rst <20-ringreset-eco.rst>`_
   * - 21
     - 7dae805
     - release 1.3: make release from a clean clone, all five configurations SIGNOFF PASS with
       --release
     - 73,383
     - +0.177
     - 0
     - +0.115
     - 0
     - 0
     - 1.203
     - 63.6%
     - `21-release.rst <21-release.rst>`_
   * - 22
     - 60f9e1a, cbfc32e
     - releases 1.4 and 2.1: new runs of both flows with the ring units' fixes (response order, reads
       in the wait, resets at clock edges, crossing register); SIGNOFF PASS on both, shift +2.254
     - 74,295
     - +0.165
     - 0
     - +0.089
     - 0
     - 0
     - 1.220
     - 64.0%
     - `22-ring-fixes.rst <22-ring-fixes.rst>`_
   * - 23
     - 554023a
     - releases 1.4 and 2.1: make release from a clean clone, both configurations SIGNOFF PASS
       with --release
     - 74,295
     - +0.165
     - 0
     - +0.089
     - 0
     - 0
     - 1.220
     - 64.0%
     - `23-release.rst <23-release.rst>`_
   * - 24
     - 956233d
     - releases 1.5 and 2.2: new runs of both flows with the short-pulse fixes (store read flag,
       node's loaded-response copy on the crossing reset); SIGNOFF PASS on both, shift +2.141
     - 74,178
     - +0.154
     - 0
     - +0.118
     - 0
     - 0
     - 1.221
     - 64.0%
     - `24-short-resets.rst <24-short-resets.rst>`_
   * - 25
     - efc4474
     - releases 1.5 and 2.2: make release from a clean clone, both configurations SIGNOFF PASS
       with --release
     - 74,178
     - +0.154
     - 0
     - +0.118
     - 0
     - 0
     - 1.221
     - 64.0%
     - `25-release.rst <25-release.rst>`_
