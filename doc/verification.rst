Verification
============

The top-level testbench (tb/vshader_tb.sv, with its tests in the class of tb/vs_env_pkg.sv) was
written from the specification and the interface document alone. It drives the ports, loads
programs over the ring, and compares every varying word, ring response and status value with the
reference model (model/vs_model_pkg.sv), which implements the instruction set and number formats
on integers. Each run ends in BENCH PASS or BENCH FAIL and has a watchdog.

Runs
----

=============================  ===========================================================
Run                            Content
=============================  ===========================================================
``isa``                        every opcode, swizzles, modifiers, write masks, two registers
                               and a constant in one instruction, random programs
``numbers``                    rounding, DP3 and DP4 order, denormal flush, NaN, signed
                               zeros, MIN/MAX and compares with NaN, FLR/FRC, overflow
``scalar``                     special cases, segment ends and random inputs of the four
                               scalar functions
``control``                    IF to depth 8, LOOP to depth 4 with BREAK at each level,
                               BREAK under five to eight open IFs, zero-count loops, the
                               review cases R2 to R4 and S1, exact cycle count per batch
``errors``                     codes 1 to 8, STATUS read back, recovery through CTRL
``ring``                       loads and read-back of both stores, registers, unmapped
                               addresses, refusals, back-to-back requests, foreign flits, the
                               request FIFO filled from each of its entries
``resets``                     each reset alone and both together in mid-traffic, reset edge
                               moved across the other clock, first access after each reset
``runctl``                     run, starve, clear run, reload, restart; writes during the wait
                               for the first attribute word
``workload``                   sustained program with branches and loops, both streams open:
                               ``FIGURE vertex_instr_per_cycle``
``stalls`` (two seeds)         random starvation and back-pressure, long gaps, back-to-back
                               OUTs, bit-exact: ``FIGURE stall_vertex_instr_per_cycle``
``random``                     seeded random programs
=============================  ===========================================================

All twelve runs pass on the RTL in about 8 s of Verilator time. The workload issues 1.0 vertex
instructions per cycle; the stall run sustains 0.745 with random starvation and back-pressure and
0.20 with long gaps, with every word bit-exact.

Coverage and mutants
--------------------

Through the sign-off command the runs reach 99.1% of the RTL's lines and 99.1% of its branches. Of
the mutants drawn, 28 of 30 over all modules and 19 of 20 in control logic are caught. Three
mutants survive, and each changes no output that the specification allows:

=======  ============================================  ==============================================
Mutant   Change                                        Why no output changes
=======  ============================================  ==============================================
18       clock of lane 1's ``e7`` control gate stuck   from the all-ones start that sign-off uses,
                                                       the stuck valid bit only makes later stages
                                                       load every cycle
22       ``u_datapath.u_tree.e11_valid`` stuck at 1    it only enables clock gates; every slot still
                                                       reaches each stage at the same edge
105      ``u_writeback.read_b_q`` without reset        it drives only copy B's read enable, which
                                                       loads 0 at the first clock edge of a reset;
                                                       an extra read while idle goes nowhere
=======  ============================================  ==============================================

Mutants 14, 27 and 28 survived the first draw and now fail the ``control``, ``ring`` and ``resets``
runs. Mutant 28 showed that Verilator evaluated the crossing reset, an OR of both reset pins, only
once when the pins were driven through the bench's virtual interface, so the bench now copies the
reset pins at each of their edges.

Unit tests and own checks
-------------------------

``make unit`` runs the model's self-test (186 hand-computed number cases and twelve batch
programs), the scalar unit and the arithmetic against exact references, the sequencer, the
pipeline with a model datapath, the ring with its resets, and a smoke test of the top. Each was seen
to fail on planted faults in a copy of the RTL or on a wrong expected value.

The checks of the layout that the sign-off command does not make are ours. Each was seen to fail
once on a bad input:

=======================  ==========================================  ===================================
Target                   Checks                                      Seen to fail on
=======================  ==========================================  ===================================
``check-floorplan``      utilization, 1.3:1, macro spacing and       tests/cases/floorplan_bad.def with
                         orientation, keep-outs, pin edges, scan     tests/cases/settings_bad.tcl (all
                         flops, routing layers                       eight checks)
``flow-check``           legal macros, supplies, routed nets,        tests/cases/route_drc_bad.rpt as
                         router markers, constraints, slack at       the router's report
                         both corners
``clock-report``         insertion and skew over all core sinks      limits of 2.0 and 0.4 ns; a
                                                                     missing database
``scan-flush``           a pattern through every chain in shift      two flops swapped in the chain
                         mode, four fills                            file
``reset-check``          no control output unknown after reset,      a netlist copy with the reset of
                         four states                                 ``vary_valid`` cut
``net-report``           endpoints of the stall and broadcast nets,  a net name that matches nothing;
                         setup slow and hold fast, and the same      tests/cases/net_report_exception.sdc
                         slack with every exception held back        (``NET_REPORT_SDC``), a multicycle
                                                                     path through the stall net
``equiv``                last netlist against the RTL                a netlist copy with one gate
                                                                     changed
``handoff-check``        abstract against the DEF, Liberty arcs      a broken LEF; a fast model written
                         falling from slow to fast; netlist, SPEF    beside the slow corner; the
                         and SDC of each mode alone in an empty      project's constraints/vshader.sdc,
                         folder, plain SDC read without warnings,    which sources a file, as vshader.sdc
                         slow setup and fast hold within 10 ps of    of a copy of the hand-off folder
                         the flow's                                  (``HANDOFF_CHECKED``)
``power-sources``        feed points against the committed file      a DEF without supply nets
=======================  ==========================================  ===================================

While signoff/pending lists its row, ``handoff-check`` ends OPEN on a miss of the flow's figures
alone (integration notes, Caveats). It fails when that row stands and nothing misses.
