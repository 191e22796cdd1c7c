17: static drop of vshader_l2
=============================

Run 16 gave the derivative a static drop of 0.133% (1.59 mV), twice that of ``vshader`` (0.066%,
0.79 mV) at two thirds of its power (51.9 against 76.1 mW). We rebuilt the derivative from commit
4833e36 with ``make l2``, which gave the routed netlist c700e19a and a final DEF equal to that of
run 16, and ``make l2-power-sources`` found the feed points equal to signoff/vshader_l2_power.toml.
Power and drop then ran alone::

    signoff run signoff/vshader_l2.toml --only power,ir --out build/signoff/l2-ir -j 6
    PASS  power        4 of 4 items passed, 109 s
    PASS  ir           2 of 2 items passed, 236 s
            note: static, with ideal supplies: VDD at the 300 points of power.sources; VSS at the 310 points of power.sources
    drop/VDD  0.095583 % (at most 3), 1.15 mV at clock_sram_10_launch (1249.4, 1443.51)
    drop/VSS  0.13283 % (at most 3), 1.59 mV at clkbuf_leaf_2__00826_ (1201.4, 1439.88)

Both voltage files came out equal, byte for byte, to those of run 16.

Where the drop sits
-------------------

We drew the drop map of each rail from the solver's voltage files of both designs. The mean drop of
the derivative is lower than that of ``vshader`` (0.154 and 0.153 mV on VDD and VSS, against 0.172
and 0.171 mV). Its worst is one spot about 150 um wide, in rows 377 to 379 (y 1436 to 1448 um) of
the sequencer between the constant stores. Along the VSS rail at y = 1440.18 um the drop climbs from
0.47 mV at x = 1100 um to 1.59 mV at x = 1200 um, and is back at 0.88 mV by x = 1320 um.

Those rows hold the launch branches of all four store SRAMs (``clock_sram_9`` to ``clock_sram_12``,
four launch and nine delay buffers within 72 um) beside the tap buffer ``clock_tap_5`` and three
``sg13g2_buf_16`` buffers of the tree. The worst spot of ``vshader`` is of the same kind, the branch
of ``clock_sram_4`` beside a ``buf_16`` leaf buffer at (1401, 197) um, but there the store branches
stand at three places from x = 1112 to 1376 um.

Cause
-----

Each Metal1 rail reaches the TopMetal1 straps of its net through a via stack every 75.6 um. With the
kit's resistances (via1 to via4 of seven cuts at 20 ohm, TopVia1 of three cuts at 4 ohm) a stack has
12.8 ohm. At the worst VSS stack (x = 1249.68 um) 106 uA drops 1.36 mV, the TopMetal1 strap above it
stands 0.14 mV off the feed rows at y = 1350 and 1530 um, and the rail adds about 0.1 mV to the worst
pin. The feed points, TopMetal1 and Metal5 thus take under a tenth of the figure, and the worst drop
follows the largest stack current with the same ratio in both designs:

===================================  ==============  ==============  ==============  ==============
Figure                               vshader VDD     vshader VSS     vshader_l2 VDD  vshader_l2 VSS
===================================  ==============  ==============  ==============  ==============
Worst drop (mV)                      0.792           0.785           1.147           1.594
Largest stack current (uA)           49.4            56.1            76.7            106.2
Worst drop over that current (ohm)   16.0            14.0            15.0            15.0
Rail current, stack to stack (uA)    135             136             193             244
Stacks above 50 uA                   0               2               8               6
Mean stack current (uA)              9.4             9.5             8.4             8.1
===================================  ==============  ==============  ==============  ==============

The rail current counts the cells of both rows on the worst stack's rail, from the stack before it
to the stack after it, as their power over 1.2 V. On the derivative's VSS rail these are 29 cells,
of which the launch buffers of SRAMs 12, 10, 9 and 11 (44, 34, 29 and 27 uW) and two tree buffers
(37 and 17 uW) give two thirds. All of the derivative's stacks above 50 uA stand by SRAM launch
branches and tap buffers, ten of them in rows 377 to 379.

The grid has no fault. flow/l2/settings.tcl sets no grid variable, so the derivative has the straps,
pitches, offsets and stacks of ``vshader``:

- every rail shape of both nets has stacks, at most 75.6 um apart, and no rail end reaches further
  than 73.9 um past its last stack (the west end of the sequencer's VSS rails, as in ``vshader``);
- every SRAM has as many Metal4 to Metal5 vias on its supply pins as in ``vshader`` (440 a net on
  each register-file SRAM, 408 on each constant store, 612 on VDD and 680 on VSS of each instruction
  store);
- the 610 feed points give one per 6,760 um² of core, against one per 7,110 um² in ``vshader``;
- the solver finds every shape of both nets connected.

On average the derivative draws less current per area than ``vshader``. Its cells take 41.1 mW
without the SRAMs on a core of 4.121 mm² (10.0 mW/mm²), against 55.6 mW on 4.553 mm² (12.2 mW/mm²).
Its clock power fell less than the whole (11.2 mW against 13.1 mW, 86%, where the whole fell to
68%), and its largest currents come from where the tree puts its buffers.

The doubling is that of the current at one cluster of clock buffers, so we changed nothing. The
figure stays at 1.59 mV, under a twentieth of the 36 mV that 3% allows.

===============================  ==================  ==================
Static drop, vshader_l2          Run 16              Run 17
===============================  ==================  ==================
VDD                              0.096% (1.15 mV)    0.096% (1.15 mV)
VSS                              0.133% (1.59 mV)    0.133% (1.59 mV)
Workload power, typical          51.9 mW             51.9 mW
===============================  ==================  ==================

Not checked
-----------

- Timing, DRC and LVS were not run again, since the grid and the database did not change.
- Sign-off judges the static drop only. The dynamic drop of the clock cluster, where the tree's
  buffers switch together, was not analysed.
- The clock stage places each launch buffer at the driver of the net where its branch leaves the
  tree, so the four store branches share one spot. Spreading them, or a second stack between two
  straps, would lower the peak, but the limit does not call for it, and the clock stage is that of
  the releases.
- The second worst VDD spot (1.12 mV at (700.8, 612.4) um) is a ``buf_16`` leaf buffer at the west
  end of a rail beside copy A, 60 um from the first VDD stack. ``vshader`` has the same rail ends.

The database of run 18, rebuilt with the ring fix of review G1, took the store SRAMs' launch branches
from three points of the tree and measured 0.060% on VDD and 0.064% (0.77 mV) on VSS, as ``vshader``
does, with the grid unchanged.

