Design review
=============

The plan was reviewed against the requirements before any design work, and a second set of cases
was worked through it later. Each finding below has its failing case, the change we made, and the
test or run that covers it. A run named here is a run of the top-level testbench (``+test=NAME``)
or a layout run recorded in runs/. The status column says whether that test or run has passed on the
current design; "passes" means it was run on the committed RTL or the routed database of run 09.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``vary_ready`` into a register lets the output register reload only every second cycle, so
       back-to-back OUTs at the end of a batch stall it for at least 14 cycles.
     - serious
     - ``vary_ready`` drives the FIFO read and the output register load through one mux level.
     - ``workload`` (rate 1.0 with OUT r2; OUT r1), ``stalls`` (no lost or repeated word)
     - passes
   * - R2
     - A compare's vertex-15 predicate was written at the edge at which the following IF registers
       its choice, so a compare true only for vertex 15 was missed.
     - serious
     - The predicate is written from the I+14 stage at edge I+15; the choice is registered at I+16.
     - ``control`` (vertex-15-only compare before IF, ELSE, BREAK and ENDLOOP)
     - passes
   * - R3
     - BREAK acted on stale predicates of vertices inactive in an ELSE and removed them from the
       loop.
     - serious
     - Predicates are written only for active vertices, and BREAK acts on mask AND predicates.
     - ``control`` (the review's program)
     - passes
   * - R4
     - BREAK could not tell which mask-stack entries belong to its loop.
     - serious
     - Each loop-stack entry records the mask-stack depth; BREAK clears entries at or above it.
     - ``control`` (the review's program; nesting 8 IF and 4 LOOP with BREAK at each level; BREAK
       under five to eight open IFs)
     - passes
   * - R5
     - IN or OUT in skipped code changed the number of stream words of a batch.
     - serious
     - IN and OUT with either stack open are error 5.
     - ``errors`` (IN and OUT inside IF and inside LOOP)
     - passes
   * - R6
     - A starved shader could not be stopped, so the stores could not be reloaded without a reset.
     - serious
     - A batch starts only once its first attribute word is there; the wait counts as idle; a
       cleared run bit stops it; STATUS and BATCHES report it.
     - ``runctl`` (run, starve, clear run, reload, restart)
     - passes
   * - R7
     - A reset dropped accepted ring requests, and a flit just after a ring reset was lost.
     - serious
     - The crossing clears only when both resets are low; every accepted request is answered; the
       node takes its first flit at the third ``ring_clk`` edge after ``ring_rst_n`` rises.
     - ``resets`` (each reset alone, and both together, in mid-traffic)
     - passes
   * - R8
     - The datapath did not fit between the register-file columns with the stores in the centre.
     - serious
     - Stores moved to the north corners; the datapath takes the whole centre.
     - global route without overflow and detailed route without markers (runs 04 to 07)
     - passes
   * - R9
     - Abutting SRAMs break Metal1, Metal2 and NWell spacing.
     - serious
     - At least 5 um between any two macros, held by the floorplan check.
     - floorplan check (closest pair 10.8 um; seen to fail on tests/cases/floorplan_bad.def),
       DRC of the GDS of run 07
     - passes
   * - R10
     - The clock trunk had no straight path to the north sinks.
     - serious
     - Clear centre; hand-placed trunk of large buffers up the datapath.
     - ``make clock-report``: insertion 2.34 ns, skew 0.50 ns (run 07)
     - passes
   * - R11
     - The SRAM timing table left out the capture flop's setup and understated the address hold.
     - minor
     - SRAM clocks 0.3 ns early; hold delay cells on the SRAM inputs (specification, SRAM interface
       timing).
     - sign-off slack of run 07, hold met at both corners
     - passes
   * - R12
     - DP3 with p3 = +0 turns -0 results into +0.
     - minor
     - p3 = -0.
     - ``numbers`` (DP3 of (-1,-1,-1) and (0,0,0) is -0)
     - passes
   * - R13
     - Qualifying the attribute FIFO's stream-side push by the pipeline deadlocks a stalled IN.
     - minor
     - Only the core-side pop and push follow the pipeline; the stream side runs on the free clock.
     - ``stalls``
     - passes
   * - R14
     - A reset of one domain could reset half of a crossing mid-cycle.
     - minor
     - Each half takes the crossing reset through its own synchronizer, and the crossing clears
       only when both resets are low.
     - ``resets`` (reset edge moved across the other clock's period)
     - passes
   * - R15
     - At LANES = 2, DP4 took 15 cycles.
     - minor
     - The tree takes the second pair a cycle later. In the derivative ``vshader_l2`` the dot product
       is written in pass 0's slot (D1 below).
     - ``distance`` in tb/l2, on the derivative
     - passes
   * - R16
     - Copies of the stall register would be merged by synthesis.
     - minor
     - One stall register.
     - ``make net-report``: one stall register reaching 228 endpoints, worst slack 1.37 ns
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - IF p; BREAK; ENDIF inside a loop, p set for vertices 0-7: BREAK empties the mask and, with
       ENDLOOP as its target, ends the loop for 8-15 too.
     - serious
     - BREAK's target is the ELSE or ENDIF of the innermost IF open inside the loop, else ENDLOOP;
       ENDIF has a target taken when it pops an empty mask.
     - ``control`` (the specification's example)
     - passes
   * - S2
     - A core reset of two core cycles cleared the core half of the ring crossing but not the ring
       half, so three old requests were performed again.
     - serious
     - The crossing pointers clear only when both resets are low together.
     - ``resets``
     - passes
   * - S3
     - A store write accepted during the wait for the first attribute word left the prefetched old
       instruction to run.
     - serious
     - Such a write (or a START_PC write) discards the prefetch, which is fetched again before the
       batch starts.
     - ``runctl``
     - passes
   * - S4
     - The ring has no back-pressure, and a request that met a full node had no outcome.
     - serious
     - Request and response FIFOs of eight entries; a request that finds the request FIFO full is
       refused at once with an error in its own slot, so every request is answered.
     - ``ring`` (back-to-back requests), ring unit test (full FIFO)
     - passes

Closure review
--------------

Once the routed design of run 07 had passed sign-off, we read it again for the points that a chip
team would rely on: the limits, tests that only look at outputs, cells that serve nothing, routing
margin where a metal-only change would land, and the timing margins.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The limits held twice the first size estimate (200,000 cells) and no outline.
     - minor
     - The cell limit is twice the measured 57,330 (115,000), and the die area is held to at most
       4.65 mm², the outline frozen with the RTL.
     - sign-off ``size`` and ``goals``
     - passes
   * - C2
     - A stall-only gate whose clock pin is stuck, a dot-tree valid bit stuck at 1, and a register
       read request that a core reset pulse between two clock edges leaves set, so that copy B is
       read while idle: none changes an output, and each survived as a mutant (18, 22, 105).
     - minor
     - No design change. The specification gives when each clock gate may open and each SRAM may be
       enabled, and a second bench checks this at the kit's gate and SRAM cells. The ``resets`` run
       adds core reset pulses in test mode.
     - enable bench (``control``, ``resets``, ``stalls``), mutants 18, 22 and 105
     - passes
   * - C3
     - The routed netlist held ``rebuffer235``, a buffer whose output drove nothing.
     - minor
     - Scan stitching removes the tie and every buffer or inverter in front of it once the last
       scan-out buffer leaves the tie net.
     - ``make flow-check`` (loads), which failed on the run 07 database
     - passes
   * - C4
     - Global route with the usual layer adjustments overflowed by 137 tracks at the east mouth of the
       fetch channels, where both stores' pins left, and closed only with Metal3 and Metal5 at 0.05
       and 0.0.
     - serious
     - The constant stores face down into the stream band, so each mouth carries one store's pins;
       routing keeps 0.50, 0.30, 0.15 and 0.10 on Metal2 to Metal5.
     - run 08 (global route with no overflow), router and DRC markers at sign-off
     - passes
   * - C5
     - The slow setup of the register-file reads moved with each clock tree, by up to 60 ps, because
       a delay buffer steps an SRAM clock by 0.13 ns; fast hold at the SRAM inputs was 62 to 65 ps.
     - minor
     - Each SRAM branch's buffers are sized to land just ahead of its aim, and hold repair aims 0.1
       ns further out at the SRAM inputs.
     - run 09 (sign-off slack), ``make clock-report`` (insertion and skew)
     - passes

Review of release 1.1
---------------------

The ECO of release 1.1 (specification, "Clock gates and SRAM enables") was reviewed by a reader
who had no part in it, with the specification, the RTL patch, the ECO scripts and the locked bench.
The review ran the 1.0 and patched RTL side by side on every locked test and on directed cases of its
own, compared every output on every cycle, and checked the table with a second checker bound to the
patched RTL (tests/cases/idle_gates/). It looked at idle entry and exit, stalls at the batch edges,
ring loads while idle, resets and scan. No case gave a wrong output on the patched RTL that 1.0 does
not give, and no gate opened or closed against the table. These were found:

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - After an error the sequencer leaves HALT two edges later, while 16 slots of the failed batch
       are still in the pipe. A CTRL write that sets the run bit 3 to 9 edges after the error starts
       the next batch, and the old compare's predicate writes for vertices 10 to 15 land after the
       batch start cleared them: an IF then takes stale predicates. 1.0 behaves the same.
     - major (1.0 and 1.1)
     - None in 1.1, which must not change an output, so the host waits 16 core cycles after the
       error there (doc/integration.rst). Fixed in 1.2, a metal-only ECO on 1.1: HALT lasts until
       the pipe has drained, using the busy signal of 1.1, and a run bit set meanwhile starts a
       fresh batch after the drain.
     - ``halt_restart`` in tests/cases/idle_gates/, which fails on 1.1 and passes on 1.2, and the
       restart bench of the 1.2 sign-off (a CTRL write at every edge from E+1 to E+20, with and
       without stalls and in the wait), which fails on 1.1 (runs/reports/13-restart-bench.txt)
     - fixed in 1.2
   * - E2
     - A CTRL write that sets the run bit exactly two edges after an error is accepted, but HALT leaves
       only with the run bit clear, so the shader stays in HALT with the run bit set. 1.0 behaves the
       same.
     - major (1.0 and 1.1)
     - None in 1.1, as E1, so the host clears the run bit and sets it again there. Fixed in 1.2:
       HALT no longer waits for the run bit to read clear.
     - ``halt_restart`` (a write two edges after the error), and the restart bench of the 1.2
       sign-off, which finds the shader in HALT with the run bit set at E+2 on 1.1
     - fixed in 1.2
   * - E3
     - The ECO's sign-off first ran the 1.0 enable bench, so the 1.1 table was checked nowhere and the
       1.0 checks failed on the patched RTL.
     - major
     - eco/tb.patch gives the ECO's copy of the enable bench the 1.1 table.
     - enable bench of the ECO, failing on 1.0 and passing on 1.1 (runs/reports/11-enable-bench.txt)
     - passes
   * - E4
     - The drain's length after a batch is seen by almost nothing: every batch that ends on END drains
       END's own empty slots. With the drain cut to 12 edges the locked bench passed; with no drain
       at all only ``errors`` failed.
     - minor
     - The ECO's enable bench also runs ``errors``, and the review's ``halt_idle`` case catches all
       three drain mutants tried.
     - enable bench ``errors``; tests/cases/idle_gates/
     - passes
   * - E5
     - The first ECO took an SRAM enable's stall term, which is ``stall | scan_en``, as the stall of the
       new clock-gate enables: equal only with ``scan_en`` low. In shift mode the enables of 56 gates
       were held low and four scan outputs were unconstrained.
     - major
     - scripts/eco_patch.py compares nets with ``scan_en`` free.
     - sign-off ``constrained``, which failed on the first ECO database (runs/11-idle-eco.rst)
     - passes
   * - E6
     - scripts/eco_patch.py decides what changed, and which routed net it may reuse, by simulation
       over 4,096 random values. A change seen under one 12-bit condition only goes unseen, and its
       random values depended on Python's string hashing, so two runs could differ.
     - minor
     - The values now follow from each boundary's name and a fixed seed. Equivalence of the routed
       ECO netlist with the patched RTL is proved by the equivalence check and by sign-off's
       ``equiv``, which the ECO cannot pass without; a decision by proof in the script itself is
       not done.
     - tests/cases/eco_patch/ (two netlist pairs that show the miss), ``make eco-checks``
       (equivalence), sign-off ``equiv``
     - open (mitigated)
   * - E7
     - The ECO put all five drain registers into one chain (577 flops against 572), and its insertion
       ignored the rule that a synchronizer's first stage feeds only its second stage. A clock attach
       without a free leaf fell back to the gate's output net without a word.
     - minor
     - Each new register goes to a different chain, never behind a first stage, and a clock net
       without a free leaf stops the ECO.
     - ``make eco-checks`` (scan flush through all 17 chains), sign-off ``crossings``
     - passes
   * - E8
     - The specification said the ECO changes nothing but enables and the opcode register, and that
       the control gate opens at the first edge after the run bit is set; it opens at the edge that
       serves the CTRL write. After an error the wait starts with slots in the pipe, so the datapath
       is not closed in every wait.
     - minor
     - The specification's section and table say so.
     - review of doc/specification.rst
     - passes

Review of release 1.2
---------------------

Release 1.2 (specification, "Restart after an error") was reviewed by a reader who
had no part in it, with the specification, eco/restart/rtl.patch and the patched copy. We ran the 1.1
and 1.2 copies side by side on directed cases (tests/cases/restart_review/) that place a CTRL write,
a store access, a stall, a core reset or a ring reset at every edge around an error: mid-batch, at END
with a bad target, and in the wait with the pipe drained or still draining. On 1.2 every HALT ended at
the first advancing edge with the pipe drained (E+17 after a mid-batch error or END, E+1 in a drained
wait), no batch started with a predicate of the failed batch, every write at E+2 or later started the
next batch after the drain, the next batch ran the store contents accepted during HALT, and the 1.1
gate-table checker found nothing. The locked tests gave equal outputs on every edge on both copies,
and the reset check of the 1.2 netlist of synthesis passed. These were found:

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - A STATUS read served at edge E+1 of an error returns idle with error code 0 and PC 0: HALT
       already counts as idle, but the error registers are written at that edge. A host that polls
       STATUS until idle takes the failed batch for a clean stop. The specification's "idle from
       edge E, the error from E+1" is one edge early in the sense its next item gives a served edge
       (a read served at E reads busy), so a bench written from it fails at E and E+1. 1.0 and 1.1
       behave the same.
     - major (1.0 to 1.2)
     - Return the idle bit of STATUS as ``idle & ~error_valid``, so that the first read that shows
       idle also shows the error, and give the edges in the specification as served edges. This is
       one gate in the ring handler's read path, so it is a metal-only change only if a spare gate
       can reach it. Without it, the host reads STATUS once more after it first reads idle.
     - ``status_edges`` in tests/cases/restart_review/, which fails on 1.1 and on 1.2 before the
       fix. Fixed in 1.2 as proposed, with a sixth spare gate (a NOR2 of the RUN decode and the
       error register) on the STATUS read path, and the specification now gives served edges
       (busy up to E+1, idle with the error from E+2). The case checks that rule, and passes on 1.2
     - fixed in 1.2
   * - F2
     - The interface document still says that a CTRL write with the run bit set clears the error and
       starts an idle shader. A write served at E or E+1 of an error does neither, although STATUS
       reads idle from E+1 (``restart_mid`` at 7.7 ns: write at E+1, CTRL reads 0, error 6 kept). Its
       table of meeting requests has no row for a CTRL write against an error, nor for CTRL, START_PC
       and store accesses during HALT, and the integration notes still require the host to wait 16
       cycles after an error "in both releases".
     - minor
     - Add the rows: a CTRL write served at E or E+1 is lost to the error; one served later is kept
       and the batch starts after the drain; store accesses during HALT are accepted. The integration
       notes keep the wait for 1.0 and 1.1 only.
     - ``restart_mid``, ``wait_drained``, ``halt_ring``; review of doc/interface.rst and
       doc/integration.rst. Both documents now carry the rows and the rule for 1.2
     - fixed in 1.2

Derivative vshader_l2
---------------------

The plan's section on the derivative at LANES = 2 was reviewed against the requirements before its
specification was written, by one reader working ordinary operation, limits and budgets in turn. In
this section and the next, "passes" means on the derivative's RTL (l2/rtl.patch as of commit
d2c1afd) and its routed database of run 16, where the tests named ran in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - DP4 r2.x, r0, c4 for vertex v: pass 0 reads r0.x and r0.y at edge I+2, pass 1 reads r0.z and
       r0.w at I+3, and the sum written in pass 1's slot at I+17 comes 15 edges after the first read,
       against the limit of 14. A scalar operation whose component came from pass 0's read did the
       same.
     - serious
     - The dot product is written for all its components in pass 0's slot, 14 edges after pass 0's
       read, so its pass-1 half takes one stage fewer than a lane result (one first-level adder used
       by both passes, a final adder of two stages). The scalar unit takes its operand from pass 1's
       read and writes in pass 1's slot.
     - ``distance`` in tb/l2 (probes on every register-file SRAM hold each read-to-write distance
       at 14 advancing edges at most, with DP3, DP4, the four scalar opcodes and MAD), the pipe unit
       test of the derivative (write slots by pass), and the stage count at the first synthesis
       (specification, "Derivative sizing")
     - passes
   * - D2
     - The last IN of the last batch pops vertex 15's word in pass 0 and empties the FIFO. With the
       stream rule applied to every pass, pass 1 stalls for good, the batch never reaches END, and
       store accesses are refused from then on. In steady flow pass 1 pops the next batch's first
       word instead, and an OUT pushes each word twice.
     - serious
     - The stream stall, the pop and the push belong to pass 0. Pass 1 of IN and OUT never stalls
       on a stream and moves no word.
     - ``starve`` in tb/l2 (a starved last IN, the run bit cleared, both stores reloaded and the
       shader restarted, against the model), ``streams`` (IN and OUT under random back-pressure,
       no word lost or repeated), the locked ``stalls`` runs and the stall run on the derivative
     - passes
   * - D3
     - Folding the idle gates of 1.1 and the restart of 1.2 into the shared RTL changes the frozen
       1.0 sources, so make no longer rebuilds the released 1.0 database and the patches of 1.1 and
       1.2 no longer apply.
     - major
     - The derivative is built from a copy of the 1.0 sources with the patches of 1.1, 1.2 and
       l2/ applied. The flow scripts that the derivative shares take its settings from
       flow/l2/settings.tcl, and leave the 1.0 stages bit-identical.
     - ``make signoff`` rebuilds the routed netlists of 1.0, 1.1 and 1.2 to their checksums; after
       the shared scripts took the derivative's hooks, the 1.0 flow rebuilt 498cc26e and the ECOs
       451e2648 and 28f2d8dd (run 15)
     - passes
   * - D4
     - The plan said that the chip's wiring does not change, but the smaller outline moves every pin
       along its edge.
     - minor
     - The same ports on the same edges, at new positions, which the integration notes give.
     - the floorplan check on the derivative (430 ports on their edges, run 16), doc/integration.rst
       "Derivative vshader_l2"
     - passes

Review of the derivative's specification
----------------------------------------

The chapter "Derivative vshader_l2 (LANES = 2)" of the specification was then reviewed by a reader
who had no part in it, with the requirements, the plan and the rest of the specification, and
without the RTL. The reader worked the write port cycle by cycle, the read-to-write distance of every
opcode, MOV r1, r1.wzyx, DP3 and DP4 with signed zeros and stalls between the passes, a compare true
only for vertex 15 before IF, ELSE, BREAK and ENDLOOP, a starved last IN, the drain and the HALT
edges of 1.2, and the prefetch, and found no hazard in them. These were found:

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The chapter gave no gate counts, and the inherited chain rule opens the p0+p1 hold register
       and the final adder for both passes of DP4 where one pass needs each.
     - major
     - A table of the stages that each pass needs, the chain rules of the dot product, and the
       count of each gate group (107 in all).
     - the enable bench of the derivative (l2/tb.patch), on every locked run it takes
     - fixed, passes
   * - S2
     - The inherited SRAM enable rule writes in pass 1 of DP4, pass 0 of RCP and pass 0 of MOV
       r1.zw, where the chapter's write slots write nothing.
     - major
     - Write enables by component and pass, and the operands that each opcode reads.
     - the enable bench, ``distance``, the pipe unit test
     - fixed, passes
   * - S3
     - The chapter did not replace the floorplan, so the outline of ``vshader`` held, at 54%
       utilization for the derivative's content.
     - major
     - The derivative's own floorplan and outline (specification, "Derivative floorplan").
     - the floorplan check on the derivative
     - fixed, passes
   * - S4
     - The final adder's merged stage (alignment and addition in one cycle) had no budget and no
       check.
     - major
     - Timed like every path with no exception, and its slack at synthesis and placement recorded.
     - the first synthesis (specification, "Derivative sizing") and run 15
     - fixed, met
   * - S5
     - "HALT ends at E+1 for an error found in the wait" is wrong when the wait follows END at once
       and END's slots are still in flight: HALT ends at E+17.
     - minor
     - HALT ends at the first advancing edge with the pipe not busy, with the three cases given.
     - ``drain`` in tb/l2 and the restart bench of the derivative
     - fixed, passes
   * - S6
     - IN's pass 1 path was not stated, so a w of 0x7F800001 could be written unchanged.
     - minor
     - Pass 1 sends the held z and w through the lanes as MOV.
     - ``isa`` and ``random`` on the derivative
     - fixed, passes
   * - S7
     - Latencies were given in cycles, which a stall lengthens.
     - minor
     - Latencies and the write slot are counted in advancing edges.
     - ``distance``
     - fixed, passes
   * - S8
     - Row R15 of this table still said that LANES = 2 is not built, and the derivative's rows were
       missing.
     - minor
     - This section and row R15 updated.
     - this table
     - fixed

Derivative vshader_l2 after its first whole sign-off
----------------------------------------------------

The specification, the interface and the run records of the derivative's first pass were read again
once run 16 had passed sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - Both resets asserted, the core clock stopped and ``ring_rst_n`` released first: the crossing
       takes eight of twelve requests, and those that the core reaches after its reset ends are
       performed normally, though the interface answers a request that waits for the core or
       arrives during a core reset with an error. A core reset alone with the clock stopped does the
       same to requests already in the crossing. The directed case accepted either outcome.
     - serious
     - In ``vshader_l2`` the ring side follows the core's synchronized reset through a synchronizer
       of its own, refuses every request that arrives while it sees the core in reset, and marks
       every request still in the request FIFO, which the core answers with an error without
       performing it (l2/ring.patch, doc/interface.rst "Ring requests during a core reset").
       Releases 1.0 to 1.2 keep their node, with a host rule in doc/integration.rst.
     - ``jointreset`` and ``corereset`` in tb/l2, which fail on the 1.2 node; the derivative's ring
       unit test, which fails on a copy whose core ignores the mark; sign-off's crossing check with
       the new synchronizer listed
     - fixed in ``vshader_l2`` (run 18) and in ``vshader`` from release 1.3 (run 20), where the same
       cases run on ``vshader`` and fail on 1.2; open in 1.0 to 1.2, with the host rule

Release 2.0, rebuilt from a clean clone
---------------------------------------

Release 2.0 was built again from a clean clone on a machine slower than the one that recorded it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - The derivative's netlist stall runs took 24.4 minutes and then reached the stall run's fixed
       25-minute time-out, and make stopped before any sign-off. With the limit raised every check
       passed and every figure matched.
     - serious
     - Each time-out that make sets is derived from the length of its run, with at least three times
       the longest recorded time (doc/verification.rst, Time-outs).
     - the stall run seen to fail at a 20 s limit; the release run of 1.3
     - fixed (run 21)
   * - H2
     - With ``--release`` the main bench alone counts, and it catches 28 of 30 and 18 of 20 of the
       derivative's mutants. The documents gave only the 30 of 30 and 20 of 20 of the run with the
       extra benches.
     - minor
     - Both figures are stated, with the benches that catch the four survivors
       (doc/verification.rst, Derivative vshader_l2).
     - a mutant run of the derivative with every bench (``--only mutants``), and run 21
     - fixed

Release 1.3
-----------

Before the ECO stage was written, the specification's sections on the ring node of 1.3 and of the
derivative and the interface were read by a reader who had no part in the change, working reset
edges against requests in flight with both clocks stopped and running, test mode and scan shift.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - J1
     - The shader idle, a store read at the head of the request FIFO and served in the cycle that
       ends at ``clk`` edge T, and ``rst_n`` falling 0.3 ns before T. The core's synchronized reset
       falls at once, so the handler's accepted term, the response push and the read-pending bit,
       which feed registers on the crossing reset, change inside their setup window. The response
       pointer can take a partial update, and the read can be answered twice or never. The same
       holds for ``ring_rst_n`` falling just before a ``ring_clk`` edge with a request on
       ``ring_in``. Every release up to 1.3 and 2.0 has this reset-domain crossing.
     - serious
     - The core and the ring node's crossing logic take resets that change only at their clock's
       edges (``vs_reset_clocked``), and only ``attr_ready``, ``vary_valid``, the node's register
       stage and the ring side's view of the core reset take the reset asserted at once. The node
       pushes a request one edge after taking it, if a sample of the ring reset shows it released,
       and releases a response one edge after passing it on. After a core reset the handler serves
       an unmarked request only once the ring side's view of the reset has ended, so the marks and
       the crossing's clear are complete before it reads the FIFO (specification, "Resets and modes"
       and "Ring node").
     - the reset-path check (``make reset-paths``, ``l2-reset-paths``): 371 findings on the 1.3
       netlist, 339 from the core reset through the handler's decisions into the stores' enables and
       addresses, the response FIFO and the crossing pointers, 24 from the ring reset through the
       node's push, and 8 through the OR of both pins into the crossing synchronizers' clears; none
       on 1.4. The ring bench's cases and the unit ring test cover the new timing. Simulation
       without delays cannot show the fault itself.
     - fixed in 1.4 and 2.1
   * - J2
     - ``rst_n`` falls 1 ns before a ``ring_clk`` edge, and the core's synchronized reset reaches the
       view 2.5 ns later, so the view starts at the fourth edge and a request at the third is pushed
       and marked, where the interface said it is refused. The end of the view moves the same way.
     - minor
     - The interface gives each end of the view as one of two edges and states that a request at
       that edge is refused, marked or served normally.
     - ``jointreset`` and ``corereset`` hold the exact edges of a simulation without delays; no case
       runs with wire delays
     - fixed in the interface
   * - J3
     - A request taken at the first or second ``ring_clk`` edge after ``rst_n`` falls enters the
       request FIFO, which the interface called accepted, while the core is in reset.
     - minor
     - A request counts as accepted only if it enters unmarked. One that is marked counts as refused
       and is answered with an error in request order.
     - ``corereset``, in which every request taken after ``rst_n`` falls is refused in its slot or
       answered with an error, and none is performed
     - fixed
   * - J4
     - The core clock stopped in a core reset with a marked request waiting and a response queued,
       then ``ring_rst_n`` pulsed low. Both resets are low at once, so both FIFOs clear and the
       request is never answered, against the 1.3 table.
     - minor
     - The interface states that both resets together, a ring reset inside a core reset included,
       drop what waits in either FIFO, and qualifies "answered exactly once" accordingly.
     - none: no case sends requests into a core reset and then pulses the ring reset
     - fixed in the interface, untested
   * - J5
     - In ``test_mode``, with ``scan_en`` low and the core in reset, the node takes requests as 1.2
       does.
     - minor
     - The interface states that the ring carries no defined transfer in ``test_mode``.
     - none needed: a statement of use
     - fixed
   * - J6
     - A request refused because the node sees the core in reset is answered ahead of earlier
       requests, which the Ring section allowed only for a full FIFO.
     - minor
     - The Ring section's exception covers every refusal in the request's own slot.
     - none: a statement in the Ring section
     - fixed
   * - J7
     - ``rst_n`` low for 15 ns: the core leaves reset before the view starts, and the marks are set
       while the running core reads them.
     - minor
     - The interface states that a shorter pulse, or one with ``ring_clk`` stopped, leaves the
       waiting requests and the crossing undefined.
     - none needed: outside the interface's rule of four ``ring_clk`` cycles
     - fixed
   * - J8
     - The integration notes give the host rule and a ring chain of 542 flops for every release of
       ``vshader``, and say nothing of 1.3.
     - minor
     - The integration notes give 1.3's reset rule and its chain of 552 flops, and keep the host
       rule for 1.0 to 1.2.
     - the scan flush of 1.3 through all seventeen chains, the ring chain at 552 flops
     - fixed

Releases 1.4 and 2.1
--------------------

The faults below were found in releases 1.3 and 2.0, and each failing case was run on them. The
fixes are new RTL, so 1.4 and 2.1 are new runs of the flow from the sources. J1 above is fixed in the
same releases.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - K1
     - A write queued behind a store read of 0x0005: the write is answered at once when it is
       served, the read two cycles later when its data arrive, so the write's response (tag 92,
       ring edge +15) leaves before the read's (tag 91, +16), against the interface's request order.
     - serious
     - A request that is answered at once is served only when every store read before it has been
       answered (``reads_waiting`` in the ring handler).
     - ``order`` in the ring bench (tb/ringreset) and in tb/l2: fails on 1.3 and 2.0, passes on 1.4
       and 2.1
     - fixed
   * - K2
     - Store reads in every ring slot, or every second slot, during the wait for the first attribute
       word: each access restarts the fetch, and the first varying word comes 2,166 cycles after the
       CTRL write instead of 32.
     - serious
     - A store read in the wait repeats only the fetch step that it blocked, and only a store or
       START_PC write fetches again (specification, "Run control").
     - ``waitreads``: the start within three cycles of the start without reads; fails on 1.3 and 2.0,
       passes on 1.4 and 2.1
     - fixed
   * - K3
     - Each half of the crossing takes its clear from the OR of the two raw pins through its own
       synchronizer, so a runt overlap of both resets can clear one half and not the other, and the
       pointers then disagree.
     - serious
     - One ``ring_clk`` register (``u_ring.crossing_request_n``) decides that both resets are
       asserted and clears the ring half directly and the core half through a synchronizer, so every
       pulse clears both halves or neither (interface, "Both resets together").
     - the reset-path check (its kind D findings); the joint resets of the main bench's ``resets``
       run, of the unit ring test and of ``jointreset``
     - fixed
   * - K4
     - The derivative's flow check read the router's report of the route before the hold repair,
       so markers left by the second route would pass.
     - minor
     - flow/l2/hold.tcl deletes the first route's 11_route_drc.rpt and writes the markers of its own
       route there, so the flow check reads the route that is handed off.
     - ``make l2-ci`` and ``l2-checks`` (``flow-check``); a check run on a copy of the report with one
       marker added (run 22)
     - fixed


Releases 1.5 and 2.2
--------------------

The faults below were found in releases 1.4 and 2.1 by simulation, and each failing case was run on
them. Both need a reset pulse of one or two cycles of its clock, which the interface allows, and both
are fixed in new RTL, so 1.5 and 2.2 are new runs of the flow from the sources.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - A constant-store read of 0x0818 reaches the core while it waits for the first attribute word,
       and ``rst_n`` pulses low for 2.6 ns between two ``clk`` edges. The core serves the read at
       the edge at which it takes its one-cycle reset, which clears the read's word select and skips
       its capture, and the read is answered normally with 0x4CFD54E8, a word never written there.
     - serious
     - Each store read in flight keeps a flag, cleared by any cycle of core reset before its answer,
       and a read without it is answered with an error (``intact`` in the ring handler). Run 24's
       record lists the other decisions that span two reset copies and why each holds.
     - ``shortread`` in the ring bench and in tb/l2: a 2.6 ns pulse swept in 0.5 ns steps across the
       edges around the serving edge, for reads of both stores
     - fixed
   * - L2
     - ``ring_rst_n`` low across one ring edge with a core reset inside it: the crossing register
       clears the crossing at the edge at which the node's register stage, already out of reset,
       loads a response, and the node then releases an entry of the emptied response FIFO and sends
       responses that it had already sent (tag 65, address 0x080D).
     - serious
     - A copy of the node's ``sent`` flag and its release flag ``delivered`` take the crossing reset,
       and a response counts as loaded only while both copies show it.
     - ``ringpulse`` in the ring bench and in tb/l2: an ``rst_n`` pulse swept across a ring reset
       pulse that spans one ring edge, with responses waiting and being sent
     - fixed
   * - L3
     - The interface said that the core serves no ring request until 16 cycles after a core reset,
       that requests waiting through a pulse that no ring edge samples are served normally, and that
       requests in every ring slot never fill the request FIFO. In reset the core answers each
       request that reaches it with an error, marked requests get their error once the view has held
       for four cycles, and the FIFO fills while the core waits after a reset. The integration notes
       gave the derivative two reset rules, and the release of a short pulse was one edge off.
     - minor
     - The interface, the specification and the integration notes state what the RTL does.
     - none: statements in the documents
     - fixed
