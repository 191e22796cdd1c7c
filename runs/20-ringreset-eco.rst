20: release 1.3, ring requests during a core reset as a functional ECO
======================================================================

Releases 1.0 to 1.2 decide in the core, when it serves a ring request, whether a core reset took
it, so a request that waits in the crossing through a core reset is performed once the core leaves
reset (doc/design_review.rst, G1). Release 1.3 gives ``vshader`` the node of ``vshader_l2``: a
two-flop view of the core reset on ``ring_clk``, refusal in the request's slot while the view holds,
and a mark on each request FIFO entry, which the core answers with an error without performing it.
The RTL change is eco/ringreset/rtl.patch, the derivative's l2/ring.patch, applied after the 1.1 and
1.2 patches to a copy under build/ringreset/src. The bench change is eco/ringreset/tb.patch
(``jointreset`` and ``corereset`` on ``vshader``) and eco/ringreset/unit.patch (the ring unit test).
The layout change is flow/ringreset.tcl and flow/ringreset_shift.tcl on the routed 1.2 database,
which the flow rebuilds exactly (routed netlist 28f2d8dd).

The patch
---------

The cone copy of release 1.1 (scripts/eco_patch.py) found 470 endpoints changed and 720 gates in
their cones, because the new ``live`` term reaches every response word, the stores' enables and the
sequencer's run control. Copying those cones would have left the old ones driving nothing, and 1.3
may not remove a cell of 1.2. So the new logic enters 1.2's own gates at five pins instead, and
scripts/ringreset_patch.py writes it:

=================================  ===========================  ========================================
Pin of 1.2                         Took                         Term
=================================  ===========================  ========================================
``_053846_/B``, ``_053850_/A1``    inverted full flag AND view  node refusal, push and free slot
``_060334_/C``, ``_069572_/B1``    live                         handler's accepted term
``_059639_/B``                     inverse of live              CTRL write, which read the inverted reset
=================================  ===========================  ========================================

The ten flops and the input cones of the marks and of the view come from the synthesized netlist of
the patched RTL. The script checks that each pin is still where the core reset or the full flag
reaches, and that under three pattern sets every endpoint that the pins reach equals the new
netlist.

A first version searched by simulation for the smallest set of the reset's loads and found two,
``_060334_/C`` and ``_069572_/B1``. The equivalence check refuted it::

    Found difference for PO: u_sequencer.u_prefetch.u_instr_store.u_low.u_macro.A_REN
    failing: u_sequencer.error_valid ... leaves u_ring.request_void[2] 1,
      u_ring.u_request_wr.g_entry[0].entry_data[45:32] 0x1000 (CTRL), [54] 0 (write)

A marked CTRL write was still performed: the CTRL decode takes the inverted reset through an
inverter, and its twelve address bits were never all met by random patterns, even biased ones.
With ``_059639_/B`` on the inverse of live the check passed (``EQUIV final: PASS``). The script now
names the five pins of the checksummed 1.2 netlist rather than searching for them.

Layout
------

The functional stage places the new cells at the centre of the pins they connect and legalizes them
into free sites with every cell of 1.2 locked. A new flop takes its clock from the nearest leaf
buffer of the ``ring_clk`` tree with room, its ``scan_en`` from the flop it goes ahead of in the
``ring_clk`` chain, and every other new pin the nearest leaf of its net's tree. Repair then sizes and
buffers the nets that reach a new cell, routing is incremental, and the stage checks that no cell of
1.2 moved, changed or went. The shift stage times the ECO's cells under the shift constraints and
repairs them the same way. Hold is repaired on the global routes and checked on the extracted wires
in both modes. The block's worst functional hold stayed at 1.2's +0.116 ns in the flow, the paths
through the new cells had +0.173 ns in shift, and no second round was needed. The spares of 1.1 and 1.2 stand beside the sequencer, the datapath and the
stream FIFOs, far from the ring node, so none serves this logic and none is used.

=====  ====================================================  =====  ===========  ==============
Build  Change                                                Cells  Flow setup,  Through the new
                                                             added  hold (ns)    cells in shift
=====  ====================================================  =====  ===========  ==============
1      repair over the whole design                          147    +0.178,      +0.140 before,
                                                                    +0.116       +0.723 after
2      repair on the ECO's nets alone                        79     +0.178,      +0.059, +0.102
                                                                    +0.116
3      live with a last AND gate, leaves through inverter    86     -0.012,      +0.563, +0.583
       pairs                                                        +0.116
4      ``scan_en`` from the chain follower                   68     +0.178,      +0.577, +0.603
                                                                    +0.116
=====  ====================================================  =====  ===========  ==============

Build 1 put about 30 buffers all over the die. Its repair fixed fanout on nets of 1.2 far from the
ring, and the new flops' ``scan_en`` came from the root of its tree, a 1.7 mm branch up from the
south pins. While it was made, the setup repair of the shift stage moved a neighbour of a cell that
it sized by one site, although the neighbour was dont_touch, and the shift stage's own check of
1.2's cells caught it. Cells of 1.2 are now locked through every repair, and from build 2 on repair
works only on nets that reach a new cell.

Build 2 left the test-mode reset path short in shift. In test mode the reset pin reaches the core
through the synchronizers' bypass, and from there the handler, the run bit and the stall register,
under the reset's 7.5 ns maximum delay. Synthesis built live as a three-input NAND with an inverter
after it, 0.65 ns on that path::

    3.063 ^ rebuffer10496/X (sg13g2_buf_1)      core reset, north end of its tree
    3.578 v ring_eco_cell_41/Y (sg13g2_nand3_1)
    3.715 ^ ring_eco_live/Y (sg13g2_inv_2)
    7.072 ^ u_stall.stall_register$_DFF_PP0_/D     0.102 slack

Build 3 chooses the head entry's mark with two four-way muxes and a two-way mux, and the reset
enters at a last AND gate (0.21 ns). Leaves through inverter pairs kept ``scan_en`` local, but the
leaf it chose was deep in that tree, and the flow, which leaves ``scan_en`` free, timed its
crossing into the ``ring_clk`` flops at -0.012 ns. That path exists in no sign-off mode, but the flow
check fails on it. Build 4 takes ``scan_en`` from the chain follower's pin, which is the kept one.

The new cells stand beside the ring node and the request FIFO, below the ring pins
(runs/20-ringreset-cells.png, from ``make runs/20-ringreset-cells.png``: flops red, gates orange,
the three ``ring_clk`` leaf buffers that clock the flops green, 1.2's cells grey).

.. image:: 20-ringreset-cells.png
   :width: 240
   :alt: new cells of release 1.3 beside the ring node

Sign-off
--------

``signoff run signoff/vshader_ringreset.toml --record`` on commit 42d08e4 gave **SIGNOFF PASS**, 30
checks passed, in 15 minutes (runs/reports/20-ringreset-signoff.txt). The routed netlist is
63b59bbd. ``frozen`` passed against the 1.2 DEF with ports, pins, pin order, outline, placement and
clock tree kept, the ten new ``ring_clk`` sinks excepted.

==============================  =================  =================  ======================
Figure                          1.2, run 13        1.3, run 20        Target
==============================  =================  =================  ======================
Setup, functional, slow         +0.177 ns          +0.177 ns          at least 1.2's
Hold, fast                      +0.115 ns          +0.115 ns          at least 1.2's
Setup, shift, slow              +0.656 ns          +0.619 ns          1.2's, or the loss
                                                                      explained
Insertion, skew (clock report)  2.331, 0.478 ns    2.331, 0.479 ns    within 5 ps of 1.2's
Workload power                  74.807 mW          74.841 mW          at most 1% over 1.2's
Idle power (idle-power)         7.714 mW           7.745 mW           at most 1% over 1.2's
Static IR drop                  0.064%             0.064%             3% per rail
Cells added, removed, resized,  0, 0, 0, 0, 21      60, 0, 0, 0, 113   no cell of 1.2 moved or
moved; nets rerouted                               nets               removed
Coverage, lines and branches    not recorded here  99.5, 99.1%        90%
Mutants, all and control        not recorded here  30/30, 20/20       26 and 14
==============================  =================  =================  ======================

The shift setup lost 37 ps on the test-mode path of the reset pin, through the new AND gate of live
into the handler's accepted term, the run bit and the stall register::

    rst_n to u_stall.stall_register$_DFF_PP0_/D    0.61899 slack, shift, slow

In 1.2 that path took the reset straight into ``_060334_``. The gate is sized at two and has the
reset as its late input, the cheapest form of the term. The next shift paths stand at +0.850 ns.

The own checks pass on the 1.3 database: flow check (setup +0.178, hold +0.116 ns, router clean),
floorplan, equivalence (``EQUIV final: PASS``), clock report, scan flush through all seventeen chains
with the ring chain at 552 flops, the four-state reset check, the net report (stall net 227
endpoints, +1.09 and +0.46 ns; broadcast 1,536 endpoints, +2.75 and +0.13 ns, no exception), the
grid's feed points, and the hand-off views written and read back alone. The stall run is bit-exact
on the RTL and the routed netlist at 0.7676, 0.3220 and 0.6823, the rates of 1.2. ``make
ringreset-bench`` passes both cases with both seeds, and ``make ringreset-unit`` the unit tests of
the copy.

Beside 1.2 under the locked bench (``make ringreset-compare``), 11 runs are equal on every output at
every edge, 281,633 ``clk`` and 109,874 ``ring_clk`` edges. The ``resets`` run is left out of that
list, because it sends ring requests during core resets and the two differ there by design. Its
first difference is a request that 1.3 refuses in its slot where 1.2 takes it::

    COMPARE FAIL ring_out_data at 31856.25 ns, clk edge 4248:
      reference 81a8100200000000, dut c1ab100100000000

Not done
--------

No case runs the view's edges with wire delays, and no case sends requests into a core reset and
then pulses the ring reset (doc/design_review.rst, J2 and J4). J1, the reset-domain crossing at the
ring units, stays open in every release.
