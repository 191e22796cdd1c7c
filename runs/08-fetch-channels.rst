08: fetch channels
==================

Run 07 routed only with Metal3 and Metal5 adjusted to 0.05 and 0.0, and its final global route still
rated the east fetch-channel mouth the tightest area of the die (109% of what detailed routing can
fill, at x = 1642 to 1670 um, y = 1598 to 1627 um). The run 07 database, timed again against the new
limits (cells 115,000, die area at most 4.65 mm²), gave SIGNOFF PASS with the same figures, so the
channels were the main weakness left in the layout.

We judged each change on the clock-tree database with a global route alone, first with the usual
adjustments for this kit (0.65, 0.50, 0.15 and 0.15 on Metal2 to Metal5). Run 07's congestion report
put 71 of the overflowing edges at the east mouth, horizontal, and none at the west one. The nets on
them were the high halves of both stores (``sram_output_*``) and the prefetch registers
(``fall_word``, ``target_instr``, ``cur_instr``) that the placer packs just outside the mouth. With
the instruction store facing down and the constant store facing up, both stores' 400 pins leave by
that one mouth.

Three changes were tried, each within the frozen outline:

- a: the constant store turned to R0, so its pins face down into the stream band and only the
  instruction store's pins use the channel;
- b: a, and the channel widened from 100 to 140 um, which moves the constant store down;
- c: a, and a soft placement blockage over both channels, to keep logic out of them.

============  ==========  ===============  ======================  ========================
Floorplan     Overflow    At the mouths    Elsewhere               Flow setup after routing
============  ==========  ===============  ======================  ========================
run 07        282         137 (71 edges)   register-file           +0.105 ns
                                           channels 111
a             227         3 (3 edges)      register-file           +0.097 ns
                                           channels 185
b             623         0                register-file 433,      +0.030 ns
                                           band 113, north 63
c             708         12 (3 edges)     north centre 476        +0.038 ns
============  ==========  ===============  ======================  ========================

Overflow is in tracks at the usual adjustments, on the clock-tree database. The setup column is the
flow's own figure after routing, with nominal extraction. c already had the clock-tree change of run
09, with which a gave +0.161 ns. b and c push the logic that sat near the mouth into the sequencer's
area and lose setup there, so we kept a. With a, the layer adjustments of
``flow/route.tcl`` go back towards the usual ones:

==========================  =========================  ==========================================
Adjustments (Metal2 to 5)   Overflow, run 07 / a       Tightest area in the final global route
==========================  =========================  ==========================================
0.30, 0.05, 0.15, 0.00      0 / 0                      run 07: east mouth, 109%
0.50, 0.30, 0.15, 0.10      0 / 0                      a: top of the datapath (1368, 1051), 110%
0.50, 0.15, 0.15, 0.05      0 / 3                      not routed
==========================  =========================  ==========================================

With a and 0.50, 0.30, 0.15, 0.10 the global route has no overflow anywhere, and the detailed router
finished with no marker. The tightest area is now at the top of the datapath, not at a mouth. We
took no rating of the mouths themselves, since the router only names its tightest area. The usual
adjustments still overflow the register-file channels by one or two tracks an edge, where x and y
(and z and w) face each other with their pins. That channel width (80 um) was not changed here.

The new floorplan moved the clock tree too, and the slow-corner setup of the register-file reads fell
from +0.119 to +0.109 ns at sign-off timing. Run 09 takes that up.
