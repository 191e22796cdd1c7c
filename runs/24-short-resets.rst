24: short reset pulses, releases 1.5 and 2.2
============================================

Two faults of 1.4 and 2.1 need a reset pulse of one or two cycles of its clock, which the interface
allows since those releases (doc/design_review.rst, L1 and L2):

- a store read served at the ``clk`` edge at which a one-cycle core reset begins was answered
  normally with another word, because the read waits on the crossing reset while its word select and
  capture in the prefetch take the core reset, and the answer looked at the reset only in its own
  cycle;
- a ``ring_rst_n`` pulse over one ring edge, with a core reset inside it, let the crossing register
  clear the crossing at the edge at which the node's register stage, released one edge earlier by
  its own synchronizer, loaded a response, and the node then released an entry of the emptied
  response FIFO and sent old responses again.

Both fixes are new RTL in the ring units (b189d40), so both blocks were built again by their flows
from the sources, with the outline, pins, floorplan and grid scripts of 1.4 and 2.1.

Tests first
-----------

The ring bench's new cases ``shortread`` and ``ringpulse`` (9f1f1c4) failed on 1.4 and 2.1 with
both seeds, in tb/ringreset and in tb/l2::

    ERROR shortread, constant-store read first, rst_n low 2.6 ns from 25.1 ns after the first read
          was taken: constant-store read of 0912 answered with 00000000, the store holds aaf00912
    ERROR shortread, constant-store read first: the first read answered with a word that its
          address does not hold at 10 of 120 pulse starts, from 25.1 to 29.6 ns
    ERROR ringpulse, rst_n low 5 ns from 3.0 ns after R1, R0 at clock phase 0, requests from R4:
          read of 098a taken at ring edge R0 answered with 6df17c0e, the store holds 380655a1
    %Error: vs_async_fifo_rd.sv:59: Assertion failed in
          vs_ringreset_tb.dut.u_ring.u_response_rd.advance_when_empty

With the design's assertions off, as on a netlist, ``ringpulse`` reported the repeated response
(``tag=0f addr=08b4 ... sent at ring edge R7, a second time after R-5``) in 132 of its 675 steps.
After the fix both cases pass with both seeds in both benches, with every other case of both benches
and the unit ring test::

    shortread, constant-store read first: 120 pulse starts, first read 55 responses, 0 wrong,
      65 errors, second read 35 responses, 0 wrong, 85 errors
    ringpulse: 675 steps, 31723 requests, 28728 served, 526 answered with an error, 1884 dropped by
      both resets, 585 dropped at the ring reset

Fix
---

Each store read in flight keeps a flag beside ``pending`` (``intact``), set when the read is served
and cleared by any cycle in which the core is in reset before its answer; a read without it is
answered with an error. In the node, a copy of ``sent`` (``sent_entry``) and the release flag
``delivered`` take the ring half's crossing reset, and a response counts as loaded only while both
copies of ``sent`` show it, so a clear at the edge at which the stage loads a response drops the
entry with the others, and the response leaves once. The fix adds three flops.

The other places where a decision reads state under one reset copy and acts under another were
traced through the RTL, not proven:

================================================  ==============================================
Decision                                          Why it holds
================================================  ==============================================
node push of a taken request into the request     the push at edge k+1 comes from a request taken
FIFO (``taken``, ``live_sample``)                 at edge k, which needs the view to show the
                                                  core running before k, while a clear at k
                                                  needs the same view to show it in reset; a
                                                  request pushed at the clear's own edge waits
                                                  in the crossing and is dropped with it
refusal in the node from ``request_used``         decided and sent at one edge
marks from the view (``request_void``)            set and cleared at one edge, on the crossing
                                                  reset like the FIFO they mark
serving a marked request (``marked_ok`` on the    a mark needs the view, which follows a core
core reset, ``view_low`` on the crossing reset)   reset that clears ``marked_ok``
store and register writes, register reads,        decided and performed at the edge that pushes
CTRL, START_PC and the refetch                    the response
``attr_ready`` and ``vary_valid`` against the     the ports leave reset no later than the core,
core's registers                                  and at their first edge load from registers
                                                  that are still in reset
================================================  ==============================================

Builds
------

Both flows ran once from the mended RTL at eight threads, as in every run since 22, and the flow
check passed on both routed databases (setup +0.153 and +0.085 ns, hold +0.112 and +0.114 ns). Sign-off
with ``--record`` on the working tree at 956233d gave SIGNOFF PASS for both configurations, with the
new cases among the extra benches (runs/reports/24-signoff.txt). CI passed on a clean clone of 956233d
in 12 minutes.

=============================  ======================  ======================  ======================  ======================
Figure                         ``vshader`` 1.4         ``vshader`` 1.5         ``vshader_l2`` 2.1      ``vshader_l2`` 2.2
=============================  ======================  ======================  ======================  ======================
Routed netlist (sha256)        54b7c25e                a5ee9aa4                c57a95e0                ccfbbf16
Setup, slow (shift), ns        +0.165 (+2.254)         +0.154 (+2.141)         +0.144 (+2.325)         +0.191 (+1.617)
Hold, fast and slow, ns        +0.089, +0.294          +0.118, +0.327          +0.094, +0.251          +0.116, +0.353
Static IR drop, worst rail     0.058%                  0.199% (VSS, 2.39 mV)   0.087%                  0.096% (VSS, 1.16 mV)
Workload power                 77.0 mW                 77.7 mW                 51.3 mW                 51.7 mW
Cells, synthesized, placed     57,988, 74,295          57,935, 74,178          40,993, 54,387          41,259, 54,615
Utilization                    64.0%                   64.0%                   63.5%                   63.6%
Mutants, main bench alone      26/30, 18/20            27/30, 18/20            27/30, 18/20            28/30, 18/20
=============================  ======================  ======================  ======================  ======================

The worst setup paths are those of the releases before: on ``vshader`` a register-file read
(``u_regfile.g_component[1].u_copy_a.u_macro/A_DOUT[28]`` to its capture flop), on the derivative a
lane's product stage. Synthesis of a netlist with three more flops came out 53 cells smaller on
``vshader`` and 266 larger on the derivative, and placement follows from it, so the differences
cannot be laid on the fix alone.

``vshader``'s worst VSS drop moved to a NAND2 at (1753, 344) um, 5 um left of a register-file SRAM
of the east column, 2.39 mV against the limit of 36 mV, where 1.4's worst point read 0.70 mV. The
cause was not traced.

Not run
-------

No case runs either fault with wire delays, and ``ringpulse`` keeps the core clock running (J4 has
it stopped). The table of traced decisions above is a reading of the RTL, checked by no tool. The
idle power and the own checks of the new databases come from the release run (run 25).
