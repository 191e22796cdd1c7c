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
                               moved across the other clock, first access after each reset,
                               core reset pulses between two edges in test mode
``runctl``                     run, starve, clear run, reload, restart; writes during the wait
                               for the first attribute word
``workload``                   sustained program with branches and loops, both streams open:
                               ``FIGURE vertex_instr_per_cycle``
``stalls`` (two seeds)         random starvation and back-pressure, long gaps, back-to-back
                               OUTs, bit-exact: ``FIGURE stall_vertex_instr_per_cycle``
``random``                     seeded random programs
=============================  ===========================================================

All twelve runs pass on the RTL in 3.4 to 3.9 s of simulation in the sign-off command's bench
check. The workload issues 1.0 vertex instructions per cycle; the stall run sustains 0.745 with
random starvation and back-pressure and 0.20 with long gaps, with every word bit-exact.

Enable checks
-------------

The clock gates and SRAM enables are specified like ports (specification, "Clock gates and SRAM
enables"), and a second bench checks them. It is the same testbench with tb/vs_enable_probes.sv
added and ``+enables`` given. The probes are bound to the kit's cells, ``sg13g2_slgcp_1`` and the
three SRAM macros, and count each gate's openings and each SRAM's enabled edges. After every core
edge the bench checks these counts against the gate table, and its failures name the group:

- the 55 pipeline gates open all together or none, and the sequencer's control gate opens with them;
- during a core reset and the 16 advancing edges after it the pipeline and control gates are open,
  and the fetch and stream FIFO gates closed; after the flush the pipeline stays closed until a batch
  starts;
- while idle no gate opens but the free-running ones and a fall-through capture at the edge after a
  ring read of its store;
- the batch gate opens exactly when the current-instruction gate does;
- no datapath stage gate opens while the pipeline is closed, nor before edge I+5 of a batch that
  starts from a drained pipe;
- while a slot seen at the register-file read or in lane stage ``e5`` is short of edge I+16, an edge
  with the pipeline closed is a stalled edge;
- at a stalled edge no gate opens but the FIFO entries and the ring's, and no SRAM is enabled;
- in the datapath a stage's gate opens exactly when the stage before opened at the previous
  advancing edge, the four lanes open the same gates at the same edges, and so do the two
  first-level adders of the dot tree;
- no SRAM is enabled during a core reset, and neither register-file copy is read or written from a
  core reset, or from 20 cycles after a stop, until the run bit is set again.

The bench also fails when the probes are missing, because it expects 129 gates and 12 SRAMs. Built
without tb/vs_enable_probes.sv and run with ``+enables``, it stopped with "0 SRAMs bound, 12
expected". Sign-off runs it with ``control``, ``resets``, ``stalls`` (seed 1), ``runctl``, ``ring``
and ``errors``.

The ``resets`` run of both benches ends, in test mode, with three core reset pulses that fall
between two clock edges while every slot reads copy B. A read request without a reset shows only
in that case.

We chose this form after trying the others:

- Bound to our own modules (``vs_writeback``, ``vs_lane``), the checks see nothing in the mutant
  runs. The sign-off command simulates the mutants in the RTL as Yosys flattens it, with one module
  for the whole core, and there only the kit's cells keep instances of their own.
- Bound to the kit's cells from the main bench, the checks caught all three mutants, but the
  sign-off command's design check refuses a bench that binds into the design (``bench/inside``).
- As an ``[[extra_bench]]`` the binds are accepted, and the bench counts for coverage and mutants.
  It does not count at a release, and it is not part of the bench and gate-level checks.
- A ``[[fault]]`` entry for each mutant would have planted its change in a copy of the RTL. It does
  not fit either. The bench check leaves the extra bench out, so it passes on the planted change,
  and coverage and mutants end in an error, not in a failing item, when a run of the extra bench
  fails. We tried the dot tree's change with both.

The design and the mutant draw are unchanged. The gate netlists keep the SRAM macros but flatten the
clock-gate cells, and the gate-level runs use the main bench alone, so the enable checks do not run
on the netlists. With the changed main bench all twelve runs pass on the synthesized and the final
netlist of the main line's routed design (24 of 24).

Enable checks of release 1.1
----------------------------

The checks of the idle gates were written for release 1.1 as a patch of the bench (eco/tb.patch,
which runs at tag v1.3), and tb/ now holds them. Built on the 1.0 RTL the patched bench failed in
every run, naming the pipeline gates (55 opened while idle), the sequencer control gate, the batch
gate and the datapath stages (26 of 33 opened while idle); on the 1.1 RTL all runs passed
(runs/reports/11-enable-bench.txt). Of twelve mutants planted in the 1.1 RTL, nine were caught in all
five runs tried, a constant gate that ignores the stall in two, a drain of 17 edges in one
(``resets``), and a drain counter on the free clock in none. The error test was added because only a
batch that ends on an error shows the drain's length: a drain cut to 12 edges passed every other
locked test.

The monitor sees only the probes and the two flags of the locked environment, so some rules are
checked loosely. It cannot tell a stalled edge from an idle one unless it has seen a slot in flight,
it bounds the drain only from below, it cannot see when the run bit reaches the core (so the control
gate's opening at the CTRL write and the wait's single target fetch are not checked), and it leaves
one edge of the flush after a reset unchecked. The lane, datapath and scalar unit benches tie
``busy`` high. A bench of directed cases and a second checker of the table, written for the review of
the change, stand in tests/cases/idle_gates/ (doc/design_review.rst, Review of release 1.1).

Comparison of releases
----------------------

Release 1.2 changes only what the sequencer does after an error, and in a run without an error every
output of 1.2 must equal that of 1.1 on every cycle. ``make release-compare``, which runs at tag
v1.3, checks this on the RTL with the locked environment. The top, tb/compare/vs_compare_tb.sv, is
a copy of the locked one with a second shader, ``reference``, on the same inputs beside ``dut``:

- scripts/prefix_modules.py gives every module of the first copy (1.1) the prefix ``reference_``,
  in declarations and instantiations. The packages are shared and must be equal in both copies, and
  the kit's cells keep their names.
- The bench drives and checks ``dut`` (1.2) as usual.
- At every rising edge of ``clk`` and ``ring_clk`` the six output ports of the two are compared. The
  first difference stops the run, naming the port, the time and both values.

scripts/release_compare.py builds the top with Verilator as sign-off builds the main bench and runs
the bench's twelve runs. A run passes only with BENCH PASS and COMPARE PASS, and a build error, a
time-out (300 s a run) or a missing verdict fails it. ``COMPARE_FIRST``, ``COMPARE_SECOND`` and
``COMPARE_RUNS`` take another pair or other runs. ``COMPARE_MODELS`` names the kit's models for
Verilator, by default those of the bench folder of the 1.2 sign-off run that CI makes.

All twelve runs pass, with 346,295 core and 130,122 ring edges compared in 35 s
(runs/reports/13-release-compare.txt), and 1.0 against 1.1 passes too. In the ``errors`` run 1.2 stays
in HALT 15 edges longer than 1.1 after each of its 21 errors, but the bench sets the run bit again 149
edges or more after an error, so no output differs. Note that none of the twelve runs reaches the
window in which the releases are meant to differ.

It was seen to fail on two scratch copies of 1.1 (``COMPARE_PATCH``). With
tests/cases/release_compare/attr_ready_early.patch, which lowers the reference's ``attr_ready`` one
FIFO entry early, every run stopped at bring-up with "COMPARE FAIL attr_ready at 13451.37 ns,
ring_clk edge 673: reference 0, dut 1". With package_differs.patch, a comment added to ``vs_pkg``,
the renaming refused to share the package.

Restart checks of release 1.2
-----------------------------

Sign-off runs a restart bench (tb/vs_restart_*.sv) as an extra bench, written for release 1.2 from
the specification's section "Restart after an error". It
has its own copy of the locked top and drives the locked environment and model. Each trial runs a
batch that sets the predicates of vertices 10 to 15 by a compare and then fails on an illegal opcode,
and serves a CTRL write that sets the run bit at one edge from E+1 to E+20 after the error. The next
program opens with an IF on those predicates. There are three sets of trials, and each must cover
every offset or the bench fails:

- plain, with no stall;
- stalls, with the failed batch's OUTs held on a full varying FIFO and the restarted batch starved of
  attribute words;
- wait, with the error found in the first instruction of a batch.

A write served at E+1 must lose to the error (CTRL reads 0, STATUS keeps the error, no batch). A later
one must start the next batch after the drain, with the varying words that the model gives for a
fresh batch. The shader must never stay in HALT with the run bit set, and STATUS reads are checked
outside E and E+1. The bench finds the edges without naming anything inside the design: a probe bound
to the kit's clock-gate cell sees the sequencer's batch gate open at the error, and its control gate
open at a CTRL write served while the core is idle, which calibrates the ring-to-core latency of a
request for each phase of ``ring_clk`` (3 core edges at every phase in the bench).

On 1.1 it failed with seeds 1 and 2, naming the offsets: stale predicates at E+3 to E+8, starts
before the drain at E+9 to E+11, and HALT kept with the run bit set at E+2. On 1.2 with HALT ending
also on a clear run bit it failed at E+3 to E+11. On 1.2 it passed (runs/reports/13-restart-bench.txt).
A run takes about 0.4 s.

The review's cases in tests/cases/restart_review/ and ``halt_restart`` of tests/cases/idle_gates/
(``SOURCES=build/restart/src`` at tag v1.3) peek inside the RTL, so they stay out of sign-off. Their results are
in doc/design_review.rst.

Ring bench
----------

The ring bench (tb/ringreset/, top ``vs_ringreset_tb``) holds the ring's rules of the interface to
the pins, with its own copy of the locked top. It records the ring edge at which the node took each
request and the edge at which its answer left, so a refusal in the request's own slot is told apart
from an error sent later, and it reads scratch words back so that no write answered with an error
may have changed anything. ``make ring-bench`` builds it on design.json and runs its six cases with
seeds 1 and 2, and ``make l2-bench`` runs the same cases in the derivative's directed bench. The
seeds change only the data, so both give the same edges, except in ``ringpulse``, where they also
choose the slots that carry requests away from the ring reset. Sign-off runs every case as an extra
bench of ``vshader`` and among the derivative's directed runs.

=================  ================================================================================
Case               Content
=================  ================================================================================
``jointreset``     both resets with the core clock stopped and running, in both orders of release:
                   every request from the node's first flit on refused in its own slot, none
                   performed, and the emptied crossing taking exactly eight of twelve requests
                   with the core clock stopped again
``corereset``      the core reset alone in six rounds, four with the core clock stopped, with the
                   reset falling before, among and after the requests: requests taken from the
                   third ring edge after the fall refused in their own slot, waiting ones answered
                   with an error in request order (or served, with the clock running, when the
                   core reaches them before it takes its reset), a held response leaving as normal
``order``          each kind of request (store writes, START_PC read and write, STATUS, CTRL and
                   BATCHES reads, unmapped and read-only accesses, a second store read) queued
                   behind a store read, with the core clock stopped and running, and seven behind
                   one with the FIFO full: every response in request order, with its kind and data
``waitreads``      the batch start after the CTRL write that sets the run bit, with reads of either
                   store in every ring slot or every second slot (and instruction-store reads in
                   every third) for 800 slots, against the start without reads plus three cycles,
                   and every read's data
``shortread``      an instruction-store and a constant-store read in consecutive slots while the
                   shader waits for its first attribute word, and an ``rst_n`` pulse of 2.6 ns
                   starting at each 0.5 ns step over the 60 ns from the first read's ring edge:
                   every read answered once, with the word at its address or with an error, and
                   the core reset by every pulse
``ringpulse``      store reads and writes in most ring slots, ``ring_rst_n`` low over ring edge R1
                   alone (from 1 ns after R0 to 2 ns before R2), and an ``rst_n`` pulse of 5, 15 or
                   30 ns starting at 2.5 ns steps from 19.5 ns before R1 to 40.5 ns after it, at
                   each of the three phases of ``ring_clk`` against ``clk`` and with R4 and R5
                   carrying requests or left free: no response sent twice or without a request,
                   every request taken after R6 answered in order, every read's data, and no write
                   answered with an error performed
=================  ================================================================================

Each reset ends with an access in its first cycle: the first attribute word at the fourth ``clk``
edge, and in ``jointreset`` the node's first request at the third ``ring_clk`` edge. Requests that the
node takes up to the second ring edge after the core leaves reset must be refused, and those from
the third edge on served.

In ``waitreads`` the CTRL write goes out at the same phase of the two clocks' common period of 60 ns
in every run, so without reads the start repeats to the cycle. The margin of three cycles covers two
cycles lost to the store ports, because the prefetch reads in slots 1 and 3 and the reads come at
most every 8/3 cycles, and one cycle for the start decision.

``order`` and ``waitreads`` fail on ``vshader`` 1.3 and ``vshader_l2`` 2.0 with both seeds: a write
queued behind a read of 0x0005 is answered one ring edge before it (tag 92 at ring edge +15, tag 91
at +16), and with reads in every slot the first varying word comes 2,166 cycles after the CTRL write
instead of 32. Both pass on 1.4 and 2.1. The runs of ``jointreset`` and ``corereset`` at tag v1.3
(``make ringreset-bench``) failed on the 1.2 RTL with both seeds and passed on 1.3
(runs/reports/20-ringreset-bench.txt). On scratch copies of 1.3 they failed as follows.

=========================================  ==============  ==============
Fault                                      ``jointreset``  ``corereset``
=========================================  ==============  ==============
node does not refuse during a core reset   fails           fails
core ignores the mark                      passes          fails
view ends one ``ring_clk`` edge late       fails           fails
ring reset clears the view                 fails           passes
``attr_ready`` rises one edge late         fails           fails
=========================================  ==============  ==============

``jointreset`` cannot see an ignored mark, because both resets empty the request FIFO. The bench
runs at the exact edges of a simulation without delays (doc/design_review.rst, J2), and only
``ringpulse`` pulses the ring reset inside a core reset with requests waiting, always with the core
clock running (J4 has it stopped). The requirements' cases of each reset alone, in mid-traffic, and
an access in the first cycle after each reset are the locked bench's ``resets`` run and the ring
unit test.

Both resets may empty the crossing in ``ringpulse``, which drops the requests and responses waiting
in it. The crossing cannot clear once the ring pin has been high for more than three ring cycles, so
a request taken up to R6 may go unanswered. The bench counts such a request as dropped when a
response to a later request overtakes it, or when nothing answers it, and any other missing or
reordered answer fails. Reads take constants c0 to c127 and scratch words that no request of the
case writes, so every answered read has a known word. In ``shortread`` every store word holds its
own address in bits 13:0, so a word read from another address shows. A failed design assertion
stops the simulator before ``BENCH PASS``, so the run fails.

``shortread`` and ``ringpulse`` fail on ``vshader`` 1.4 and ``vshader_l2`` 2.1 with both seeds. In
``shortread`` a read that the core serves at the ``clk`` edge at which it takes the reset of a short
pulse is answered as a normal response with a word that its address does not hold (a constant-store
read of 0x0912 answered with 0x00000000 for the pulse from 25.1 ns, and ten pulse starts in each
read position). In ``ringpulse`` the same happens to a read taken at R0 with a pulse of 5 ns from
3.0 ns after R1. With R4 free and a pulse of 5 ns from 5.5 ns after R1, the node releases a response
from the emptied response FIFO, which the design's ``advance_when_empty`` assertion reports. Both
cases pass on 1.5 and 2.2 with both seeds (a quarter to a half of the pulse starts of ``shortread``
end in a normal response, and the rest in an error).

Reset-path check
----------------

A reset that is asserted between clock edges must reach only registers that it clears, never the
logic in front of a register, an SRAM or a clock gate. Zero-delay simulation cannot show such a
fault, so ``make reset-paths`` and ``make l2-reset-paths`` check each level's synthesized netlist
(scripts/reset_paths.py) with these rules:

- The sources are the reset pins, the reset synchronizers cleared from them, and any register
  without reset that clears flops of another clock.
- ``test_mode`` and ``scan_en`` are held at 0.
- A finding of kind C is a path from a source through logic to an SRAM input, a clock-gate enable or
  the data pin of a flop that the same source does not clear. A finding of kind D is a path through
  logic to an asynchronous clear or set.
- The synchronizer stages, whose data inputs may take a reset of another domain, are named in the
  Makefile.

The check does not follow a path through a flop's data input, does not see a reset masked by other
logic, and does not cover shift mode. A missing port or file, an unknown cell, an unparsed line, an
untraced clock or a netlist without a reset source fails it. On the synthesized netlist of the 1.3
RTL, with the derivative's reset synchronizer, it failed with 371 findings: 339 from the core reset
through the ring handler's decisions into the stores' enables and addresses, the response FIFO and
the crossing pointers, 24 from the ring reset through the node's push into the request FIFO's pointer
and clock gates, and 8 through the OR of both pins into the crossing synchronizers' clears. On 1.4
and 2.1 it finds none (runs/reports/22-reset-paths.txt).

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
time-out (see Time-outs), a log line that it cannot parse, fewer than 2,000
batches, or a view left out (``STALL_VIEWS``). It was seen to fail with
``STALL_VIEWS=rtl STALL_PLUSARGS=+wrong_word=1500 make stall-run``, which flips the lowest bit of the
first word that the model expects in batch 1500. Each of the three runs reported that word as a
mismatch (batch 1500, OUT 0, vertex 0, expected and received words), and the report ended in FAIL.
A netlist path that does not exist and ``STALL_TIMEOUT=2`` failed it as well.

Coverage and mutants
--------------------

Through the sign-off command both benches together reach 99.1% of the RTL's lines and 99.1% of its
branches, the same as the main bench alone. All 30 mutants drawn over all modules and all 20 in
control logic are caught. The main bench alone catches 28 of 30 and 19 of 20, which is what counts at
a release and is above the bars of 26 and 14. Three mutants survived the main bench alone, because
each changes no output. The enable checks catch each of them, and each was the bad input on which
its check was seen to fail:

=======  ============================================  ==============================================
Mutant   Change                                        First failure in the enable bench
=======  ============================================  ==============================================
18       clock pin of lane 1's ``e7`` control gate     that gate stays closed while the other 55
         stuck at 1                                    stall-only gates open (every run)
22       ``u_datapath.u_tree.e11_valid`` stuck at 1    the tree's pair gate opens when the first
                                                       adder's sum gate stayed closed at the
                                                       advancing edge before (every run)
105      ``u_writeback.read_b_q`` without reset        copy B read in the second edge after a test
                                                       mode reset pulse, while idle (``resets``)
=======  ============================================  ==============================================

Without the enable bench these three would be survivors again. Mutants 14, 27 and 28 survived an
earlier draw and now fail the ``control``, ``ring`` and ``resets`` runs. Mutant 28 showed that
Verilator evaluated the crossing reset of 1.0, an OR of both reset pins, only once when the pins were
driven through the bench's virtual interface, so the bench now copies the reset pins at each of
their edges. This was seen with Verilator 5.046, which evaluates logic that reads only
virtual-interface signals once. A bench that drives the resets another way can hide a crossing reset
that never clears.

Idle power
----------

``make idle-power IDLE_FLOW=... IDLE_OUT=...`` (tools/idle_power.mk) measures the power of a routed
design at idle and on the workload, with what sign-off's power check uses, as its run folder shows
(build/signoff/vshader/power/ and parasitics/): OpenROAD's timer, the platform's typical Liberty of
the cells and the kit's typical Liberty of the SRAMs with their clock-to-``DOUT`` arcs made
combinational (sign-off's power/macroN.lib are those files, byte for byte less spacing), parasitics
at the typical corner (capacitance factor 1.0), the SDC's port loads and drivers with no clock, and
every pin's activity set by hand from a simulation of the routed netlist. Glitches are not counted:
a value counts once simulated time has moved on.

1. tools/idle_run.py simulates the netlist with the four-state simulator, with the kit's cell and SRAM
   models and no timing, as the stall run does, twice in parallel:

   - the idle bench, tb/idle/ with ``+test=idle``: the usual bring-up, then two batches of a
     program whose start instruction is MAD (two INs and two OUTs a batch, 32 attribute words), the
     run bit cleared, STATUS read until idle, 32 more cycles, and then 2,000 idle cycles
     (``IDLE_CYCLES``, at least 1,000) from one falling clk edge to another. From the drain on, the
     top holds ``attr_data`` and ``ring_in_data`` while their valid is low, since the bench's class
     drives random words there. Probes bound to ``sg13g2_slgcp_1`` and the SRAM macros count each
     gate's pulses and each SRAM's enabled edges within the window. The bench fails unless the window
     has exactly its cycles, no valid on any stream, no input change, no SRAM access, all 129 gates
     and 12 SRAMs probed, and STATUS still idle after it. It dumps the DUT's own nets (no level
     below) over the window, to one cycle past its end.
   - the main bench as it stands, tb/vshader_tb.sv with ``+test=workload``, dumped over the whole
     run by a second top, tb/idle/vs_dump_window.sv.

2. The router writes the DEF of the routed database and extracts the typical SPEF from it with
   scripts/idle_spef.tcl, through ``extract_as_signoff`` of flow/common.tcl. ``IDLE_SPEF`` (with
   ``IDLE_DEF``) takes a given SPEF instead, such as sign-off's parasitics/typ_1p20V_25C.spef.

3. scripts/idle_power.py compiles scripts/vcd_activity.cpp, counts each net's toggles and time high
   over each window, and runs scripts/idle_power.tcl in OpenROAD once per window. Three windows:
   the idle one; ``workload``, from 0 ns to the end of the main bench's run, which is the window of
   sign-off's power_mw (its ``workload_ns`` is the whole run, 205,721.25 ns, reset and program
   loading included); and ``workload_figures``, between the bench's FIGURE lines.

A net that stays unknown through a window (registers that are never written, such as the stack
entries, and the logic they feed) counts as constant, with a duty of one half. With
``IDLE_SIGNOFF=build/signoff/vshader/report.json`` the workload figure must agree with power_mw within
2% over a window of the same length. The run fails on a missing file, a crash, a time-out
(``IDLE_TIMEOUT``, 1,800 s a step), a log line it cannot parse, or activity on fewer than 95% of the
pins, and prints its ``IDLE POWER`` line only when all passed. It takes about four minutes and keeps
to four threads.

Release 1.0, the routed database of the main line (final.def c4ae02e5), sign-off of
build/signoff/vshader with SIGNOFF PASS:

=================  =================  ========  ========  =========  =====  ======  ==========
Window             ns                 Total     Internal  Switching  SRAMs  Flops   Pins
=================  =================  ========  ========  =========  =====  ======  ==========
idle               21,330 to 36,330   45.62 mW  37.64     7.96       0.004  29.59   100% (2.5%
                                                                                    unknown)
workload           0 to 205,721.25    76.32 mW  57.83     18.47      20.51  28.80   100% (0.6%)
workload_figures   21,331 to 205,571  82.36 mW  62.63     19.70      24.01  29.83   100% (0.6%)
=================  =================  ========  ========  =========  =====  ======  ==========

At idle 82 of the 129 gates open on every one of the 2,000 cycles (82.0 gates per idle cycle, the
same list on the RTL): the 56 of the stall-only group and the 26 datapath stage gates that follow
MAD (the four lanes' ``e5`` to ``e9``, the five held results and the result register). No SRAM is
enabled. Of the 45.6 mW, 29.6 are the flops, about 14.4 the clock tree's buffers and 0.7 the clock
gates themselves.

Sign-off gives 76.144 mW. The workload window here gives 76.321 mW (+0.23%) with the SPEF extracted
from the flow's database, and 76.098 mW (-0.06%) with sign-off's own SPEF, whose wires hold 1.8%
less capacitance (742.9 against 756.5 pF): switching differs by 1.2% with the flow's SPEF and 0.08%
with sign-off's, internal power by 0.06%. Between the FIGURE lines the same run gives 82.36 mW
(+8.2%), because it leaves out the 21.3 us of reset and program loading, which sign-off's average
keeps. The SRAM arcs matter a little: with the kit's Liberty as it stands the workload gives 76.106
mW (-0.28% against the same run with sign-off's form). The Python first written to count the VCD gave
the same counts, row for row, as scripts/vcd_activity.cpp, in eleven minutes instead of one.

Seen to fail: a SPEF that does not exist (``IDLE_SPEF=build/idle/none/vshader_typ.spef``, stopped
before any run); ``IDLE_TIMEOUT=20``, which ended the workload simulation (time-out, no BENCH PASS,
no FIGURE line); the RTL's dump given as the idle window's, whose nets are not the netlist's
("activity of 437 of 257776 pins (0.2%) annotated, below 95%"); ``+idle_cycles=500`` in the bench
(BENCH FAIL).

``make l2-idle`` measures the derivative vshader_l2 in the same way, on build/l2/flow into
build/idle/l2, with the design file of its patched copy (top ``vshader_l2``, its own main bench) and
its 107 gates. Its workload window is the whole run of that bench, 393,701.25 ns at two lanes, and
must agree with the power_mw of build/signoff/vshader_l2/report.json within the same 2%. On the run
16 database (routed netlist c700e19a) no gate opens at idle:

========  ========  ========  ======  ==========================
Window    Total     Flops     SRAMs   Sign-off
========  ========  ========  ======  ==========================
idle      7.91 mW   2.77      0.004
workload  52.01 mW  19.74     10.79   51.86 mW (+0.29%)
========  ========  ========  ======  ==========================

This is 0.20 mW above 1.2's 7.71 mW. The running flops draw the same 2.77 mW, and the clock
tree above the gates draws 0.24 mW more, in larger leaf buffers and 13 more delay buffers for about
the same insertion delay, against 0.04 mW for the 22 gates that the derivative lacks. The idle figure
thus follows the derivative's own clock tree, not its gating. On the released database of run 18
(e310a855) it idles at 7.67 mW with no gate open, and the workload reads 51.32 mW against sign-off's
51.18 mW (+0.29%). ``make idle-compare``, and with it ``make signoff`` and ``make release``, runs
``make l2-idle`` and holds the derivative to no gate open at idle (scripts/idle_compare.py
``--closed``, seen to fail on the 82 gates of 1.0), not to 1.2's idle power. ``make l2-idle`` was seen to fail on a sign-off
report with power_mw 10% high (-8.82%, disagrees) and on a missing final.odb.

Derivative vshader_l2
---------------------

The derivative is verified on the copy that make builds in build/l2/src. Its benches were written
from the specification's chapter "Derivative vshader_l2 (LANES = 2)" by someone other than the
author of its RTL, and run against the unchanged model.

The locked bench, the enable bench of 1.1 and the restart bench of 1.2 run from copies that
l2/tb.patch adapts, and only in what LANES = 2 sets. Every top instantiates ``vshader_l2``, a batch
takes two cycles for each vertex slot, the workload bound is 0.5 vertex instructions per cycle, the
enable bench expects the 107 gates of the specification's sizing table and the dot product's chain
rules, and the restart bench finds the error 32 edges after the compare. The stall run takes the
copy's own stall top (``make l2-stall-run``).

The directed bench (tb/l2/, top ``vs_l2_tb``) adds the derivative's own cases. Its probes on the
register-file SRAMs and on the read-address gate of copy A check every read-to-write distance:

=================  ================================================================================
Run                Content
=================  ================================================================================
``distance``       every register write at most 14 advancing edges after the read it depends on, by
                   component and by opcode, with every ALU opcode, DP3, DP4 and the four scalar
                   opcodes written at least 16 times and more than 50 stalled edges (review D1)
``swizzle``        MOV r1, r1.wzyx and other swizzles that read the destination
``dot``            DP3 and DP4 with signed zeros and with a final sum that overflows to infinity of
                   either sign, against hand-worked results, with stalls between the two passes at
                   every vertex
``branch``         a compare true only for vertex 15, with the predicate from each component,
                   followed at once by IF, ELSE, BREAK and ENDLOOP
``starve``         a starved last IN, and a starved IN that a branch or an empty LOOP chooses, then
                   the run bit cleared, both stores reloaded and the shader restarted (review D2)
``streams``        IN and OUT under random back-pressure, the port taking exactly the model's words
``drain``          a CTRL write that restarts the shader within the drain window after an error
``fetch``          store reads: one fetch an instruction, two with a branch target
``reads``          register-file read enables from the operands each opcode uses
``startpc``        START_PC written at 28 points across back-to-back batches
``branchstream``   IN and OUT right after a branch, under slow streams
``loopreset``      a core reset inside a loop, and batches that open with ENDLOOP, BREAK, ENDIF or ELSE
``lookahead``      an IN on an empty attribute FIFO and an OUT on a full varying FIFO, reached through
                   a top-level ENDIF, a LOOP of count 0 and a loop that ran once, each ending the
                   same number of cycles after its stream opens
ring cases         ``jointreset``, ``corereset``, ``order``, ``waitreads``, ``shortread`` and
                   ``ringpulse`` of the ring bench (above)
=================  ================================================================================

Each check was seen to fail on a scratch copy: the distance check on writes one edge late (15
edges), which the locked bench passes; the enable chain rule on a hold register that also opens for
pass 1; ``fetch`` on every instruction fetching a target (434 store reads against 226 to 234);
``reads`` on reads for operands that the opcode does not use (672 against 528); and every bench on
IN popping in pass 1 or the stall applied to pass 1. ``lookahead`` fails when the look-ahead of
either stream takes the opcode of the candidate that the branch passes over. For IN the three
lead-ins then end 140, 139 and 135 cycles after the release, against 136 for each on the design, and
for OUT the two loops end a cycle early. The ``drain`` case shows only that CTRL writes were served
between the error and the restart; the restart bench checks the edge of each. The enable checks read
an error found in the wait as a batch start, so ``loopreset`` runs without them.

``jointreset`` and ``corereset`` were written for the derivative first, and fail on the ring node of
``vshader`` 1.2: the crossing takes eight of the twelve requests of ``jointreset``, takes the
requests that arrive during the core reset, and performs the ones that the core serves after its
reset (CTRL, START_PC and store writes answered with success). On scratch copies of the 2.0 RTL,
``corereset`` fails when the core answers a marked write with an error but
performs it (CTRL reads 1 and START_PC 155 after the reset, and a store word differs). Both fail
when the node takes requests into the crossing during the reset, and when its view of the reset ends
one ring edge late, which refuses the request at the third edge. ``jointreset`` still fails, with
responses that match no request, when the core half of the crossing reset acts only at a clock
edge. The joint reset leaves no marked request in the crossing, so it passes the marked write.
Both passed with seeds 1 and 2 on the 2.0 RTL, and all four cases pass on 2.1. In the sign-off of
run 18 every directed run passed, coverage was 99.50% of lines and 99.39% of branches, and the default mutant draw
was caught in full, 30 of 30 and 20 of 20 in the control units. The third draw was not run again.

A release counts the main bench alone, and it catches 28 of 30 and 18 of 20 of that draw (93.3% and
90.0%, above the bars of 26 and 14). The mutant run with every bench (``--only mutants`` on the 2.0
sources, made beside run 20) gives those figures for the main bench and names the bench that
catches each of the four that it leaves.

======  ======================================================  ======================================
Mutant  Change                                                  Caught by
======  ======================================================  ======================================
4       ``u_writeback`` read request held at 1                  enable bench, ``+test=errors``
18      clock of a lane's ``e7`` control gate held at 1         enable bench, ``+test=errors``
103     ``u_writeback.read_b_q`` without reset                  enable bench, ``+test=resets``
109     ``u_ring.u_core_crossing_reset.released`` without       ``vs_l2_tb``, ``+test=jointreset``
        reset
======  ======================================================  ======================================

The unit tests run from the copy, with the sequencer, pipe, datapath and smoke benches adapted to
two passes by l2/unit.patch (``make l2-unit``). The sign-off configuration signoff/vshader_l2.toml
runs the locked bench's twelve runs, six enable runs, both restart runs and nineteen directed runs.

In the sign-off run of run 16 every bench run passed on the RTL and on the netlist, with 0.5000
vertex instructions per cycle in the workload (0.4168 and 0.1479 in the two stall runs). Coverage was
99.49% of lines and 99.38% of branches, and 99.2% and 99.0% by the locked bench alone. The mutant
draw was caught in full, 30 of 30 and 20 of 20 in the control units, and 93.3% and 95.0% by the
locked bench alone. Two other draws were run while the cases were written. The second had two
survivors, a final add overflowing to infinity and an instruction store read for every instruction,
which the ``dot`` and ``fetch`` cases now catch. The third left 28 of 30 and 18 of 20 caught, above
both bars, with four survivors. Two of them show at the ports and are now caught:

- ``use_target`` inverted in the OUT look-ahead of the sequencer, so that the stall for vertex 0 of
  an OUT is decided from the candidate that the branch passes over. The stall of vertex 1 then
  holds the OUT before its push, so no word is lost and only the timing moves, by a cycle. The
  branch-then-stream cases checked words and not cycles. ``lookahead`` catches it.
- the second flop of the core half of the crossing reset synchronizer
  (``u_ring.u_core_crossing_reset``) without its reset. It then falls at the first core edge after
  both pins fall, which is long before the ring half reads the core pointers, unless the core clock
  is stopped. ``jointreset`` stops it and catches the mutant.

The other two cannot be seen at any port, for these reasons.

The loop-stack depth without its reset:

1. The depth is read only by the sequencer's checks of the next instruction and by the loop base,
   which BREAK uses to cut the mask stack.
2. A core reset leaves the sequencer in IDLE, which it leaves only for the wait. The wait checks
   one candidate, the instruction at START_PC, with both stacks taken as empty, so it does not read
   the depth.
3. An error found there goes through HALT back to IDLE. Otherwise the batch starts, and the edge at
   which its first instruction becomes current also clears the depth.
4. So every read of the depth after a reset comes after that clear, and a depth kept through the
   reset is never used.

``pin_valid`` of the attribute FIFO without its reset:

1. The FIFO uses ``pin_valid`` only in ``write = pin_valid & pin_ready``, which moves a word into
   the FIFO and opens the clock gate of its entry.
2. ``pin_ready`` keeps its reset. The design's ``pin_valid`` differs from the mutant's only while
   the core reset is asserted and up to the first edge after it ends, which includes a pulse
   between two edges in test mode. ``pin_ready`` is 0 over that whole time.
3. So ``write`` is the same at every edge, and from the first edge after the reset both flops hold
   the same sampled ``attr_valid``.

With ``lookahead`` and ``jointreset`` in the directed bench, the third draw catches 29 of 30 and 19
of 20, the two above as its only survivors, and the default draw still catches 30 of 30 and 20 of
20 (``--only lock,design,bench,mutants`` on the RTL, with ``--seed 3`` and without).

Three lines stay uncovered: an error at END's target in the sequencer, which looks unreachable, a
write-back line behind a gate that closes once the drain counter reaches 16, and one line of the
scalar unit. The sustained stall run on the derivative was bit-exact over the three seeds on the RTL
and the routed netlist, at 0.4598, 0.2181 and 0.3980 vertex instructions per cycle (runs/16-l2-signoff.rst).

Unit tests and own checks
-------------------------

``make unit`` runs the model's self-test (186 hand-computed number cases and twelve batch
programs), the scalar unit and the arithmetic against exact references, the sequencer, the
pipeline with a model datapath, the ring with its resets, and a smoke test of the top. Each was seen
to fail on planted faults in a copy of the RTL or on a wrong expected value.

The ring unit test takes the four reset synchronizers of the top. Its joint resets hold both pins
low together long enough for the crossing to clear. It does not count the ``refetch`` pulses of the
three ``clk`` edges after both pins fall, and takes the stores as they stand after them, because a
write that the core serves before it takes its reset is performed while its response is dropped.
It prints how many requests the core serves in the first cycle after a core reset but no longer
requires any, since the core now serves an unmarked request only once the ring side's view of the
reset has ended, and a marked one once the view has held four cycles. So no unit test shows a
request served in that first cycle, and the access in it is checked only for its outcome.

The checks of the layout that the sign-off command does not make are ours. Each was seen to fail
once on a bad input. At tag v1.3, ``make eco-checks`` and ``make restart-checks`` run the same checks
on the databases, netlists and patched sources of 1.1 and 1.2, in a second make that points them at
build/eco/ or build/restart/, and the rows from ``enable-report`` down run only there:

=======================  ==========================================  ===================================
Target                   Checks                                      Seen to fail on
=======================  ==========================================  ===================================
``check-floorplan``      utilization, 1.3:1, macro spacing and       tests/cases/floorplan_bad.def with
                         orientation, keep-outs, pin edges, scan     tests/cases/settings_bad.tcl (all
                         flops, routing layers                       eight checks)
``flow-check``           legal macros, supplies, outputs without a   tests/cases/route_drc_bad.rpt as
                         load (register-file ``B_DOUT`` and, from    the router's report; the run 07
                         1.1, ``spare_*`` cells allowed), routed     database, whose ``rebuffer235``
                         nets, router markers, constraints, slack    drives nothing; the ECO's database
                         at both corners; on the derivative, the     with one spare renamed
                         report of the route after hold repair       ``unused_nand``; a copy of the
                                                                     derivative's report with one
                                                                     marker added (run 22)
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
``stall-run``            every varying word and the batch count of   ``STALL_PLUSARGS=+wrong_word=1500``,
                         2,000 batches under stalls, three seeds,    a wrong expected word in batch 1500;
                         RTL and netlist                             a missing netlist; a 2 s time-out
``idle-power``           idle and workload power with sign-off's     a missing SPEF; a 20 s time-out;
                         engine, corner and parasitics, 95% of the   the RTL's dump for the netlist's
                         pins annotated; with ``IDLE_SIGNOFF``,      (0.2% annotated)
                         power_mw within 2%
``idle-compare``         no clock gate open at idle on either level  1.0's report (82 gates open); a
                         (``--closed``), each agreeing with its      report without ``IDLE_SIGNOFF``
                         sign-off
``reset-paths``          reset paths into logic in the synthesized   the synthesized 1.3 netlist (371
                         netlist (`Reset-path check`_), and          findings)
                         ``l2-reset-paths`` on the derivative's
``enable-report``        setup and hold slack of every enable the    a patch file that reconnects no
                         ECO reconnects, none negative               enable
``eco-unit``             the unit tests from the patched copy        (the unit tests of 1.0, above)
``release-compare``      every output of 1.1 and 1.2 at every core   a 1.1 copy with ``attr_ready``
                         and ring edge, the bench's twelve runs      falling early; a package that
                                                                     differs between the copies
``restart-report``       setup and hold slack through every input    the 1.1 database, where no spare
                         of a rewired spare gate, none negative      drives a net
``restart-unit``         the unit tests from the 1.2 copy            (the unit tests of 1.0, above)
``idle-compare``         1.2's idle power not above 1.1's            1.0's report given as the later
                         (``--not-above``)                           release
=======================  ==========================================  ===================================

The flow check, the clock and net reports and the hand-off SPEF all extract the routed wires as
sign-off does (via resistance from the technology LEF, capacitance scaled 1.12 slow and 0.88 fast),
so ``handoff-check`` compares like with like.

Time-outs
---------

Every run that make starts has a wall-clock limit, so that a hung tool ends in a failure. We derive
each limit from the length of its run, with at least three times the longest time recorded for that
run, so that a slower machine still passes. On a machine slower than the one of runs 16 and 19,
``make -j3 release`` took 204 minutes, and its netlist stall runs took up to 28.4 minutes for 1.0 and
35.4 minutes for the derivative, past the stall run's former fixed limit of 25 minutes.

====================  ======================  ==========================  ==========================  ===============
Run                   Set by                  Derivation                  Longest recorded            Limit
====================  ======================  ==========================  ==========================  ===============
``stall-run``,        tools/stall_run.py      3 ms for each cycle that    28.4 min (1.0's netlist),   88 min
``l2-stall-run``,     (``STALL_TIMEOUT``)     the batches take with both  35.4 min (vshader_l2's      (vshader),
each run                                      streams open                netlist), slower machine    176 min
                                                                                                      (vshader_l2)
``idle-power``,       tools/idle_power.mk     fixed, 7.5 times the        about 4 min for the whole   30 min
``l2-idle``,          (``IDLE_TIMEOUT``)      whole measurement           measurement (Idle power)
each step
``equiv``             tools/equiv.sh          the checker's own budget,   52 s (runs/reports/         20 min, hang
                      (``EQUIV_WALL``)        fixed, 23 times             14-release.txt)             guard 25 min
``reset-check``       tools/reset_check.sh    fixed, 2,000 times          0.9 s, measured on the      30 min
                                                                          synthesized 1.0 netlist
``scan-flush``        tools/scan_flush.sh     fixed                       none                        30 min
``release-compare``,  scripts/                fixed, 58 times             26 s for both steps         25 min a step
build                 release_compare.py                                  (runs/reports/
                                                                          13-release-compare.txt)
``release-compare``,  scripts/                fixed, 210 times            1.4 s (same report)         300 s
each run              release_compare.py
                      (``--timeout``)
``unit``, scalar      tb/unit/                fixed, 39 times             7.7 s with its build,       300 s
unit run              run_vs_scalar.py                                    measured
``unit``, each        tb/unit/run_arith.py    fixed, 31 times             19 s for all builds and     600 s
arithmetic run                                                            runs, measured
sign-off, each        ``patience`` in         the command's own limit     latest end of each group    4 times the
tool                  signoff/\*.toml         of the tool, times four     of checks (below)           tool's own
====================  ======================  ==========================  ==========================  ===============

The ``release-compare`` limits apply at tag v1.3, where that comparison runs. The stall run counts
55 instructions a batch, 16 cycles each on vshader and 32 on vshader_l2, so 2,000 batches come to
1,760,000 and 3,520,000 cycles. The slowest netlist runs took 0.97 ms for each
such cycle on 1.0 and 0.60 ms on the derivative, whose netlist is smaller, so 3 ms gives 3.1 and 5.0
times their time. The RTL runs share the limit, and the report prints it. ``STALL_TIMEOUT`` still
sets another limit in seconds. The bench's watchdog (20,000 cycles a batch) counts simulated cycles,
so it does not depend on the machine.

The sign-off command gives each tool a limit of its own, and ``patience`` multiplies all of them.
The command reports when each group of checks ended, not how long a tool took, so we take the latest
end of a group in any recorded run as the bound for every tool in it. The closest pairs are:

- the synthesis runs of ``rtl`` and ``mutants`` (15 min), groups ended at 20.0 and 18.7 min
  (runs/reports/11-signoff.txt);
- netgen in ``lvs`` (20 min), ended at 24.0 min (run 06);
- the gate-level runs of ``gatesim`` (20 min), ended at 16.0 min (run 11);
- DRC (90 min, 180 on a large layout), ended at 86.8 min with the extra rules (run 06).

A patience of 3 left the synthesis runs at 2.25 and 2.4 times their bounds and netgen at 2.5, so it
is now 4, the smallest whole factor that gives each of them three times. The bench's own runs take
3.9 s for all twelve against 40 minutes each. The solver budgets of ``rtl`` and ``equiv`` (2 to 10
minutes, also multiplied) end a search, not the check.

The times marked measured were taken on a machine that ran the synthesized 1.0 netlist in the stall
bench at 0.12 ms for each simulated cycle (seed 2, 100 batches), against 0.19 ms for the routed
netlist in runs/reports/stall-run.txt and at least 0.33 ms on the slower machine. No time is
recorded or was measured for the scan flush, which needs the routed netlist, nor for the
derivative's reset check, unit tests and idle power. The review scripts in tests/cases/ have limits
of their own, and make does not run them.

The stall run's limit was seen to fire. ``STALL_TIMEOUT=20 STALL_NETLIST=build/flow/synth.v make
stall-run`` ended all six runs with "time-out, no BENCH PASS, no result line", and the report and
make failed.
