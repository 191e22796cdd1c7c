Integration notes
=================

vshader is a flat hard macro of 2453.28 x 1893.78 um on IHP SG13G2. The core is 2433.12 x 1871.10 um,
10 um inside the die on each side. It uses Metal1 to Metal5 for signals, Metal5 and TopMetal1 for its
supply grid, and leaves TopMetal2 to the chip. The figures here come from the routed database of run
09 (runs/), which is release 1.0.

Pins
----

==============================  =====  ========  ==================================================
Ports                           Edge   Layer     Placement
==============================  =====  ========  ==================================================
``attr_*``                      west   Metal3    in the band between the register file and stores
``vary_*``                      east   Metal3    in the band between the register file and stores
``ring_in_*``, ``ring_out_*``   north  Metal2    between the two store stacks
clocks, resets, ``scan_*``,     south  Metal2    around the centre, 10 um apart, ``clk`` at the
``test_mode``                                    centre
==============================  =====  ========  ==================================================

The streams sit on the edges that face vertex fetch (west) and primitive assembly (east), so those
blocks should abut or route straight across. The ring enters at the north edge and leaves from the
pins beside it.

Supplies
--------

``VDD`` and ``VSS`` are block pins on TopMetal1: vertical straps 3 um wide, 32 for each net, VSS at
x = 40.08 um and VDD at x = 77.88 um, then every 75.6 um. Metal5 straps join them to the Metal1 rails
and cross every SRAM to reach its Metal4 supply pins. The SRAM array supply ``VDDARRAY!`` is joined
to ``VDD``.

The figures assume that the chip's TopMetal2 grid crosses these straps with a VDD and a VSS strap
every 180 um. Sign-off feeds the block at those crossings (signoff/vshader_power.toml, written by
scripts/power_sources.py), so the static drop it reports is the block's own share. The 3% limit
covers both levels, because their drops add, so the chip grid keeps to 3% less the block's figure.

=====================  ===========  ==================  ===================
TopMetal2 pair pitch   Feed points  Drop, per rail      Run
=====================  ===========  ==================  ===================
180 um                 320          0.066% (0.79 mV)    sign-off, run 09
360 um                 160          0.075% (0.90 mV)    ``make ir-pitch``
=====================  ===========  ==================  ===================

Both are sign-off's static analysis at the workload's power of 76.1 mW. A pitch twice as wide adds
about 0.01 points, so the block leaves nearly all of the 3% to the chip at either pitch.

Fill and density
----------------

The block holds filler cells in every free site of its rows but no metal fill on any layer. Metal
fill over the block is the chip's, and is added when the chip fills the die, on Metal1 to Metal5 and
TopMetal1 inside our outline as well as on TopMetal2. The abstract obstructs every layer up to
TopMetal1 over the whole die, so a fill step that honours obstructions leaves the block empty, and
the chip must fill inside the outline with our GDS merged, at the kit's spacing from our wires.

Fill adds capacitance that our extraction and sign-off do not contain. It slows the data paths,
which takes from the setup margin at the slow corner (+0.177 ns), and it slows clock wires too, so
hold can move either way where fill lands beside the clock tree. We ran neither the kit's density rules nor its extra DRC rules
on the block, so the density of each layer inside the outline is known only once the chip has
filled it and run them.

Clocks and timing
-----------------

``clk`` enters at the south centre and climbs a trunk up the middle of the die. At the slow corner the
registers' mean clock arrival is about 2.2 ns and the insertion delay over all sinks at most 2.33 ns,
under the 3.0 ns cap. Skew over all sinks is 0.48 ns, of which the SRAMs' early clock is most. The
neighbours that exchange data with our port registers balance their own trees to that mean arrival,
because our port budgets count from it.

====================  ===========================  ============================================
Interface             Budget outside the block     Note
====================  ===========================  ============================================
attribute stream      3.0 ns in, 3.0 ns out        ``attr_ready`` is a register
varying stream        3.4 ns in, 3.4 ns out        ``vary_ready`` reaches logic in its own cycle
ring                  9.0 ns in, 9.0 ns out        on ``ring_clk``
scan, shift mode      10 ns in and out             both clocks at 40 ns
====================  ===========================  ============================================

``clk`` and ``ring_clk`` are asynchronous to each other. The block synchronizes both resets itself;
``rst_n`` and ``ring_rst_n`` may be driven from any domain. Either clock may stop outside a reset, on
the terms that the interface document gives under "Ring".

Hand-off views
--------------

The chip takes vshader as a hard macro with the views below. ``make handoff`` rebuilds them from the
routed database into build/handoff/, and ``make handoff-check`` reads them back. Each corner's
Liberty and SPEF come from a session that loads that corner alone, and the slow session also writes
the abstract and the netlist. The three sessions take about half a minute together, and the two
constraint files and the net report about 25 seconds more.

===========  ===================================  ================================================
View         File                                 Content
===========  ===================================  ================================================
abstract     vshader.lef                          2453.28 x 1893.78 um, 430 signal pins on the die
                                                  edges, ``VDD`` and ``VSS`` on TopMetal1, Metal1
                                                  to TopMetal1 obstructed over the whole die
timing       vshader_slow_1p08V_125C.lib,         one cell, ``vshader``, in library
             vshader_typ_1p20V_25C.lib,           ``vshader_CORNER``, functional mode
             vshader_fast_1p32V_m40C.lib
netlist      vshader.v                            the routed netlist with its scan chains, without
                                                  fill cells
parasitics   vshader_CORNER.spef                  one extraction of the routed wires for each
                                                  corner, with couplings
constraints  vshader.sdc, vshader_shift.sdc       functional and shift mode, each in plain SDC
                                                  that a timer reads alone with the netlist
layout       vshader.gds                          the merged GDS of the routed block
report       net_report.txt                       endpoints of the stall and constant-broadcast
                                                  nets, with slow setup and fast hold slack
===========  ===================================  ================================================

The abstract leaves only TopMetal2 to the chip, and its pins carry their antenna areas. Each clock
pin of the timing models also gives the shortest and longest delay of the block's own tree. A few of
their figures, with a sharp edge at the pins:

====================  ================  ==================  ================  ==============
Corner                clk to            ``attr_data[0]``    clk tree delay    least period
                      ``vary_data[0]``  setup, hold         of the block      of clk
                      (20 fF)
====================  ================  ==================  ================  ==============
slow_1p08V_125C       3.03 ns           -1.12, 1.48 ns      1.79 to 2.24 ns   7.36 ns
typ_1p20V_25C         1.88 ns           -0.72, 0.95 ns      1.14 to 1.45 ns   4.65 ns
fast_1p32V_m40C       1.25 ns           -0.51, 0.65 ns      0.78 to 1.00 ns   3.11 ns
====================  ================  ==================  ================  ==============

Setup and hold count from the block's ``clk`` pin. The large hold times are the internal clock
latency less the input path. They are met when the chip's tree clocks the neighbours' registers at
the mean arrival given under Clocks and timing, as the port budgets assume.

Constraints
~~~~~~~~~~~

The hand-off SDC files are written by flow/handoff_sdc.tcl from the project's constraints of each
mode and the routed database, with the SPEF of every corner loaded. They hold SDC commands alone:
the common file is written into each, every exception keeps the comment that gives its reason, the
clocks are propagated, and no file, procedure or variable is needed before them.

Each port budget counts from the mean clock arrival at the block's flip-flops, as in the project's
own constraints. The hand-off names a reference register for each clock (``-reference_pin``), the
one nearest that mean at all three corners, so the timer adds that register's own latency at the
corner it times. A comment above the budgets gives the mean and the reference register's arrival at
each corner. Each arrival is midway between the early and late latency, and SRAMs and clock gates
are left out.

==========  =========  =======================================  ====================  ===========
Clock       Flops      Mean arrival, slow / typical / fast      Reference, all        Off the
                                                                corners               mean
==========  =========  =======================================  ====================  ===========
clk         9172       2.222 / 1.414 / 0.964 ns                 2.221 / 1.413 /       at most
                                                                0.965 ns              1 ps
ring_clk    542        1.202 / 0.782 / 0.540 ns                 1.201 / 0.783 /       at most
                                                                0.539 ns              1 ps
==========  =========  =======================================  ====================  ===========

The reference registers are cells of the routed netlist, so these files time the block flat, with
vshader.v and its SPEF. With the Liberty models alone, the chip uses the budgets of the interface
table above and the models' clock tree delays.

Stall and broadcast nets
~~~~~~~~~~~~~~~~~~~~~~~~

net_report.txt is written by ``make net-report`` from the routed database with the flow's
extraction. It lists every endpoint class that the registered stall (``u_stall.stall_register``) and
the constant broadcast (``u_operand.constant*``) reach, with its count, worst setup slack at the slow
corner and worst hold slack at the fast one. The report times the same endpoints once with the
exceptions of the constraints held back and once with them, and fails unless every endpoint keeps its
slack. Its line that no exception applies is written only then.

Caveats
~~~~~~~

- Write one corner per session. On run 07, a fast model written beside the slow corner kept the
  right delays but took the slow minimum period (7.38 ns in place of 3.12 ns). ``make
  handoff-check`` fails unless every arc checked and the minimum period fall from slow to typical to
  fast.
- The models are written without the ports' driving cell, from constraints/vshader_views.sdc, because
  some model writers count the cell on the clock pin into every arc. Ours gave the same slow model
  with and without it. The chip's own drivers count on its side.
- Setup and hold checks in the models carry the 5% derate of the constraints. Clock-to-output arcs and
  clock tree delays do not, so the chip's derate applies to them as to any cell.
- The models describe the functional mode. ``scan_en``, ``test_mode`` and ``scan_out`` have no arcs.
  Shift timing at the chip uses the 10 ns budgets of the interface, or flat timing with the netlist.
- The crossing bounds between ``clk`` and ``ring_clk`` name a clock as their end point and are left
  out of the models. That can only make a model tighter than the block.
- The kit's extraction rules are nominal only. The SPEF files carry the capacitance scale that
  sign-off uses in their unit line (1.12 slow, 1.0 typical, 0.88 fast), and are otherwise identical.
  Via resistance comes from the technology LEF (20 ohms on Via1 to Via4), because the routed
  database holds the 2 ohms of the platform's wire estimates.
- The SRAMs have no view at -40 C, so the fast corner uses their -55 C view.
- The flow's own timing after routing extracts in the same way, so the hand-off netlist, SPEF and
  SDC, timed alone in OpenSTA, give the flow's figures (slow setup +0.143 against +0.141 ns, fast hold
  +0.094 against +0.094 ns), and ``make handoff-check`` allows 10 ps. Sign-off's own extraction reads
  less on some datapath wires and gives +0.177 ns setup, so these files are slightly pessimistic.
- A reference register of the constraints is chosen again at each rebuild, so its name can change
  with the layout.
- The port B read outputs of the register-file SRAMs (256 pins) are left open, and the SPEF has no
  parasitics for them.

Test
----

Scan has seventeen chains: ``scan_in[15:0]`` to ``scan_out[15:0]`` on ``clk`` (572 flops each in
release 1.0, and 573 in five chains of release 1.1) and ``scan_in[16]`` to ``scan_out[16]`` on
``ring_clk`` (542, and 552 in release 1.3); release 1.4 stitches its chains anew. ``scan_en`` high
shifts, opens
every clock gate and holds every SRAM enable off. ``scan_out`` is low while ``scan_en`` is low.
``test_mode`` high takes both resets straight from their pins. The chain order is written by the flow
to build/flow/scan_chains.txt.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed database of release 1.0 that closes the clock gates
while the shader is idle (specification, "Clock gates and SRAM enables"). It keeps the outline, the
pins and their order, the place of every cell it does not remove and the clock tree, as sign-off's
``frozen`` check confirms against the 1.0 DEF, so the chip takes it in place of 1.0 without a change
to its floorplan, grid or pin plan. The ECO added 354 cells (the counter, 30 gates of the new enables,
40 spare gates with their four tie cells, and buffers of the repair), removed 8, resized or moved none,
and rerouted 734 nets.

At tag v1.3, ``make eco-checks`` writes the hand-off views of 1.1 into build/eco/handoff/, in the
same form as 1.0's, and checks them alone as for 1.0. The stall run and the net report are rebuilt
on the ECO's netlist there too. Release 1.0 leaves 56 gates open on every idle edge, and after a
batch that ends on an arithmetic instruction about 26 datapath gates too.

Four groups of ten spare gates (two NAND2, two NOR2, two inverters, AOI21, OAI21, MUX2 and a buffer),
with their inputs tied low by a tie cell of their own, sit beside the sequencer's control gate, the
datapath's result control gate and the first entry of each stream FIFO. Their names start with
``spare_``, so that a metal-only fix can find them.

With releases 1.0 and 1.1 the host must wait 16 core cycles after an error before it sets the run bit
again, and must clear the run bit first if it set it within two cycles of the error. Otherwise the
next batch can start with predicates of the failed one, or the shader can stay halted with the run
bit set (doc/design_review.rst, E1 and E2).

Release 1.2
-----------

Release 1.2 is a metal-only ECO on the routed database of release 1.1 that keeps the sequencer in
HALT until the failed batch has drained (specification, "Restart after an error").
Six of the sequencer's spare gates of 1.1 take the new logic, and only wires change: sign-off's
``frozen`` check confirms against the 1.1 DEF that every cell, fill cell and clock-tree cell stands as
it was, with the ports, pins, pin order and outline, so the chip takes 1.2 in place of 1.1 with new
masks for the routing layers alone. The cells added, removed, resized and moved are 0, and the nets
rerouted are given in runs/13-restart-eco.rst.

At tag v1.3, ``make restart-checks`` writes the hand-off views of 1.2 into build/restart/handoff/,
and the stall run and the net report are rebuilt on its netlist there too.

With 1.2 the host rule after an error goes. The host may set the run bit at any time after it has
seen the error. The sequencer leaves HALT once the pipe has drained, 17 core cycles after the error
when no stall intervenes, and the next batch then starts by the usual rule. One case is left: a CTRL write that reaches the core in the cycle at which
the error clears the run bit loses to the error, as in every release, so a host that writes CTRL
without reading STATUS first should read CTRL back and write it again when it reads 0.

Four spare gates are left beside the sequencer (a NAND2, an inverter, the OAI21 and the buffer), and
the other three groups of ten are untouched.

STATUS now reads busy in the cycle that reports an error, so the first read that shows idle after an
error also shows its code and PC. In 1.0 and 1.1 one read can show idle with the code of the last
error before it, or none, so a host of those releases that polls STATUS until idle reads it once more.

Release 1.3
-----------

Release 1.3 is a functional ECO on the routed database of release 1.2 that gives ``vshader`` the
ring node of ``vshader_l2`` (interface, "Ring requests during a core reset").
The node follows the core reset on ``ring_clk``, refuses requests while it sees the core in reset,
and marks those waiting in the request FIFO, which the core answers with an error and does not
perform. It keeps the outline, the pins and their order, the place of every cell of 1.2 and the
core clock tree, as sign-off's ``frozen`` check confirms against the 1.2 DEF, so the chip takes 1.3
in place of 1.2 with no change to its floorplan, grid or pin plan. The ECO adds ten ``ring_clk``
flops and their gates in free sites beside the ring node, clocked from leaf buffers of the
``ring_clk`` tree, and moves, resizes or removes no cell. Sign-off counts 60 cells added and 113
nets rerouted (runs/20-ringreset-eco.rst).

The core clock's figures are those of 1.2 within a picosecond (``make clock-report``: mean register
arrival 2.213 ns, insertion 2.331 ns, skew 0.479 ns against 0.478), so the neighbours keep their
balance. The ``ring_clk`` chain
grows from 542 to 552 flops, the ten new flops standing in it with the view's first stage directly
ahead of its second. At tag v1.3, ``make ringreset-checks`` writes the hand-off views of 1.3 into
build/ringreset/handoff/, in the same form as 1.2's, with the stall run and the net report, and
checks them alone.

Releases 1.4 and 2.1
--------------------

Release 1.4 of ``vshader`` and release 2.1 of ``vshader_l2`` are new runs of their flows from the
sources, not ECOs. The floorplan, pin and grid scripts are those of 1.0 and 2.0, but the cells and
the clock tree are placed anew, so the chip takes every view again and balances the neighbours to
the clock arrival of the new hand-off. Their run records give the figures. They carry no spare
gates, because those of 1.1 to 1.3 came from the ECO stage of 1.1. At the ports they differ
from the releases before them as follows (design review K1 to K3 and J1):

- A request behind a store read is answered after the read. In 1.0 to 1.3 and 2.0 a request served
  right behind a store read can be answered one ``ring_clk`` edge before it.
- In 1.0 to 1.3 and 2.0 every store access during the wait for the first attribute word, reads
  included, makes the sequencer fetch the first instruction again, so reads in every ring slot can
  hold the batch off (2,166 cycles instead of 32 in the ring bench).
- The core and the ring crossing take their resets at clock edges, so a reset may be asserted at any
  moment. The core goes on for up to two ``clk`` edges after ``rst_n`` falls, and a request that it
  serves then is performed and answered normally. In 1.0 to 1.3 and 2.0 a reset asserted within a
  setup window of an edge that serves or takes a ring request can leave that request's answer or
  the crossing's pointers undefined.
- The crossing clears in both halves or in neither, by the rule of the interface's "Both resets
  together". In 1.0 to 1.3 and 2.0 each half takes the OR of the two pins, so a short overlap of the
  two resets can clear one half alone.
- A request gives its FIFO entry back one ``ring_clk`` cycle later than before, at the fourth or
  fifth edge after the node takes it, which still lets requests come in every ring slot without
  filling the request FIFO.

Releases 1.5 and 2.2
--------------------

Release 1.5 of ``vshader`` and release 2.2 of ``vshader_l2`` are again new runs of their flows from
the sources, with the floorplan, pin and grid scripts of 1.4 and 2.1, so the chip takes every view
again and balances the neighbours to the new clock arrival, which runs 24 and 25 give. At the ports
they differ from 1.4 and 2.1 as follows (design review L1 and L2):

- A store read that the core serves in the edges before it takes its reset, and whose data come
  after it, is answered with an error. In 1.4 and 2.1 a reset of one ``clk`` cycle at the edge that
  serves the read lets it be answered normally with another word.
- Every response is sent once. In 1.4 and 2.1 a ``ring_rst_n`` pulse during which at most one
  ``ring_clk`` edge came, together with a core reset, can clear the crossing at the edge at which
  the node loads a response, after which the node sends responses that it had already sent.

Ring requests and a core reset
------------------------------

In releases 1.0 to 1.2 the core decides whether a ring request is refused when it serves it. A request
that the core serves while its clock runs in reset is refused, but one still in the crossing when the
core leaves reset is served normally, and with the core clock stopped through the reset every request
that waits or arrives is (doc/design_review.rst, G1). So a host of these releases must have every
request to the node answered before it asserts ``rst_n``, and must send the node no request from then
until the core has left reset, which is the second ``clk`` edge after ``rst_n`` rises, with ``clk``
running. From release 1.3, and in ``vshader_l2``, the node refuses such requests on the ring side,
whether or not the core clock runs (interface, "Ring requests during a core reset"). In 1.3 and 2.0
this needs ``rst_n`` low for at least four ``ring_clk`` cycles with ``ring_clk`` running, and from
1.4 and 2.1 only ``ring_clk`` running. The host rule does not apply to them. In every release the ring carries no defined transfer in ``test_mode``.

Derivative vshader_l2
---------------------

``vshader_l2`` is the shader at LANES = 2 (specification, "Derivative vshader_l2 (LANES = 2)"). The
chip takes it in place of ``vshader`` when half the vertex rate is enough, and the program, the ring
map, the stream protocol and every port stay as they are. A batch takes 32 core cycles for each
instruction, so with the streams open the block runs 0.5 vertex instructions per cycle, and vertex
fetch and primitive assembly see a word every second cycle at most in steady flow. Release 2.0
carries the function of ``vshader`` 1.2 with the ring node of 1.3, and release 2.1 that of 1.4.

It is a flat hard macro of 2334.72 x 1803.06 um (4.210 mm²), with the core 2314.56 x 1780.38 um, 10
um inside the die on each side. The layers, the supply straps' width and pitch, and the clock and
port budgets are those of ``vshader``. The figures below come from the routed database of release
2.0 (run 18). Its pins and straps stand where run 15 put them.

=================================  =====  ========  ================================================
Ports                              Edge   Layer     Position, um from the die's lower left corner
=================================  =====  ========  ================================================
``attr_data``, ``attr_ready``,     west   Metal3    y = 1087.38 to 1354.50 for the data at a 2.1 um
``attr_valid``                                      pitch, then ``attr_ready`` at 1356.6 and
                                                    ``attr_valid`` at 1358.7
``vary_*``                         east   Metal3    the same y positions as the attribute pins
``ring_in_*``, ``ring_out_*``      north  Metal2    x = 817.44 to 1517.28 at a 5.42 um pitch,
                                                    ``ring_in_data`` first and ``ring_out_valid``
                                                    last
``scan_in``, resets, clocks,       south  Metal2    x = 967.2 to 1357.0 at a 10 um pitch, ``clk``
``scan_en``, ``test_mode``,                         at 1167.36
``scan_out``
=================================  =====  ========  ================================================

Every pin keeps its edge and layer, but all move along their edges, so the chip's routes to the block
are drawn again for the derivative.

``VDD`` and ``VSS`` are TopMetal1 straps 3 um wide, VSS at x = 40.08 um and VDD at x = 77.88 um, then
every 75.6 um, 31 VSS and 30 VDD straps. Sign-off feeds them where a TopMetal2 pair every 180 um would
cross them (signoff/vshader_l2_power.toml, written by scripts/power_sources.py).

The clock enters at the south centre as in ``vshader``. At the slow corner the registers' mean clock
arrival is 2.07 ns, the insertion delay over all sinks at most 2.18 ns, and the skew over all sinks
0.53 ns, the SRAM clocks leading the mean by 0.24 to 0.42 ns (``make clock-report`` on run 18). The
neighbours balance their trees to that mean arrival, as for ``vshader``. The clock arrival differs
from that of ``vshader`` 1.2 (2.21 ns), so a chip that swaps one for the other balances its
neighbours again.

Scan has the seventeen chains of ``vshader``, 447 or 448 flops on each ``clk`` chain and 552 on the
``ring_clk`` chain in release 2.0 (ten more than before the fix of G1). ``make l2-checks`` writes the hand-off views
into build/l2/handoff/ under the name ``vshader_l2`` (LEF, Liberty and SPEF for each corner, netlist,
GDS, the two constraint files, the net report and the stall run) and checks them alone, as for
``vshader``.

The host rule for ring requests around a core reset (above) does not apply to ``vshader_l2``, whose
node refuses them itself under the conditions given there for each release.
