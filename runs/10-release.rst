10: release 1.0
===============

Commit 5e4f7c6, tagged ``v1.0``, was cloned into an empty folder beside the locked limits, with a
build folder of its own and an empty HOME, and ``make release`` ran there: the flow from synthesis
to GDS, the project's own checks, the sustained stall run, the hand-off views and their stand-alone
check, and the whole sign-off command with ``--release``. It took 30 minutes on the machine's 15
cores, of which 12 were the stall run and 16 the sign-off command.

The flow rebuilt the database of run 09 exactly: the routed netlist has the same checksum
(498cc26e), and every sign-off figure equals the record, so the ``record`` check compared 20 figures
and passed them all.

.. code-block:: text

   PASS  lock         2 of 2       PASS  gatesim      24 of 24     PASS  lvs          12 of 12
   PASS  bench        16 of 16     PASS  slack        39 of 39     PASS  drc          3 of 3
   PASS  coverage     3 of 3       PASS  clocks       16 of 16     PASS  ir           2 of 2
   PASS  mutants      2 of 2       PASS  routing      6 of 6       PASS  record       20 of 20
   SIGNOFF PASS vshader: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release leaves out the enable bench, so mutants 18, 22 and 105 stand as survivors there, and the
main bench catches 28 of 30 and 19 of 20, above the bars of 26 and 14. DRC ran without the kit's
extra rules, as the command does at a release of over 10,000 cells, and without the density rules.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Flow check                             +0.141 ns setup, +0.094 ns hold, 0 markers
Floorplan check                        1.3004:1, 63.5% after routing
Clock report                           2.33 ns insertion, 0.48 ns skew
Scan flush                             17 chains, 9,694 flops, no mismatch
Reset check                            no control output unknown after reset
Equivalence                            routed netlist equal to the RTL
Net report                             227 stall and 1,536 broadcast endpoints,
                                       no exception on them
Hand-off check                         +0.143 / +0.094 ns alone against the
                                       flow's +0.141 / +0.094 ns
Stall run                              6 runs of 2,000 batches, bit-exact
=====================================  ==========================================

CI (``.ci/run``) on a second clean clone of the same commit, with an empty HOME, passed in 11
minutes.

Contents
--------

Release 1.0 holds the RTL at LANES = 4 (frozen at commit 6b661bf), its testbenches, the constraints
of both modes and the flow that rebuilds the routed block. ``make handoff stall-run`` writes its
hand-off folder into build/handoff/: GDS, LEF, Liberty and SPEF for three corners, the scan-inserted
netlist, stand-alone SDC for both modes, the stall and broadcast net report and the sustained stall
run. doc/integration.rst says how the chip takes them.
