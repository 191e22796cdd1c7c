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

Sustained stall run
-------------------

``make stall-run`` keeps the shader busy for 2,000 batches of the workload program, with the four
extra back-to-back OUTs of the ``stalls`` run, while the attribute stream is starved and the varying
stream is held back at random. Each of three seeds has its own gap setting, and every seed runs on
the RTL and on the routed, scan-inserted netlist. The netlist runs in four states with the PDK's cell
and SRAM models, without timing, and with ``scan_en``, ``test_mode`` and ``scan_in`` held at 0. The
top (tb/stall/vs_stall_tb.sv) uses a subclass of the bench's class, so the program, the model and
the scoreboard are those of the sign-off runs, and ring requests go on in the background as in
``stalls``.

==========  ====================================================  ============================
Setting     Attribute stream (valid)                              Varying stream (ready)
==========  ====================================================  ============================
short       70% of cycles, and a gap of 1 to 40 cycles with 3%    60%, gaps as for attributes
            chance each cycle
long        90%, and a gap of 1 to 1,000 cycles with 1% chance    90%, gaps as for attributes
bursts      phases of 500 to 8,000 cycles, each drawn from: both  as in the phase
            streams open; the short setting; valid at 20% with
            gaps to 200 cycles; ready at 15% with gaps to 200
            cycles
==========  ====================================================  ============================

A gap of the long setting can outlast a whole batch, which takes 820 to 880 cycles with both
streams open, so both FIFOs run empty and full many times. Every varying word is compared bit-exact
with the model, and BATCHES is read back once the run stops. The rate has the definition of the
workload's ``FIGURE vertex_instr_per_cycle``, taken over the whole run: the vertex instructions
issued (the model's slots), divided by the cycles from the first varying word of the first batch to
the first word of the last batch.

The report is written to build/handoff/stall_run.txt. runs/reports/stall-run.txt keeps the one of
the routed netlist built at commit 46af2be, run from commit 9407c81, which has the same RTL:

====  =======  =======  ========  =========  ======  ===========  ===============
Seed  Setting  Batches  Words     Cycles     Rate    RTL (min)    Netlist (min)
====  =======  =======  ========  =========  ======  ===========  ===============
1     short    2,000    288,000   2,291,633  0.7676  2.2          7.8
2     long     2,000    288,000   5,095,635  0.3220  3.0          12.1
3     bursts   2,000    288,000   2,578,232  0.6823  2.3          9.4
====  =======  =======  ========  =========  ======  ===========  ===============

Every run passed, and the RTL and the netlist took the same number of cycles in each. The six runs
took 12.1 minutes on four jobs. With both streams open the rate is 1.0 (``workload``), so the
figures above measure only the cost of the stalls.

The run fails on a mismatch, a bench error, a missing input, a simulator exit other than 0, a
time-out (``STALL_TIMEOUT``, 1,500 s a run), a log line that it cannot parse, fewer than 2,000
batches, or a view left out (``STALL_VIEWS``). It was seen to fail with
``STALL_VIEWS=rtl STALL_PLUSARGS=+wrong_word=1500 make stall-run``, which flips the lowest bit of the
first word that the model expects in batch 1500. Each of the three runs reported that word as a
mismatch (batch 1500, OUT 0, vertex 0, expected and received words), and the report ended in FAIL.
A netlist path that does not exist and ``STALL_TIMEOUT=2`` failed it as well.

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
``net-report``           endpoints and slack of the stall and        a net name that matches nothing
                         broadcast nets
``equiv``                last netlist against the RTL                a netlist copy with one gate
                                                                     changed
``handoff-check``        abstract against the DEF, Liberty arcs      a broken LEF; a fast model written
                         falling from slow to fast                   beside the slow corner
``power-sources``        feed points against the committed file      a DEF without supply nets
``stall-run``            every varying word and the batch count of   ``STALL_PLUSARGS=+wrong_word=1500``,
                         2,000 batches under stalls, three seeds,    a wrong expected word in batch 1500;
                         RTL and netlist                             a missing netlist; a 2 s time-out
=======================  ==========================================  ===================================
