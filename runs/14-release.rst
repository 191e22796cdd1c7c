14: release 1.2
===============

Commit 5043646, tagged ``v1.2``, was cloned into an empty folder beside the locked limits, with a
build folder of its own and an empty HOME, and ``make -j3 release`` ran there. It built release 1.0
from synthesis to GDS, the ECO of release 1.1 on that database and the metal-only ECO of release 1.2
on the 1.1 database, ran the project's own checks on all three (with the unit tests from each
patched copy and the spare-path report of 1.2), the stall runs and hand-off views of all three with
their stand-alone checks, the whole sign-off command with ``--release`` for each configuration, the
idle power of the three releases and the comparison of 1.1 with 1.2. It took 71 minutes on the
machine's 15 cores.

The flow rebuilt the databases of runs 09, 11 and 13 exactly (routed netlists 498cc26e, 451e2648 and
28f2d8dd), so every ``record`` check passed all 20 figures.

.. code-block:: text

   SIGNOFF PASS vshader: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS vshader_idle: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS vshader_restart: 31 passed; not applicable: rebuilt, levels, faults
   PASS idle compare: v1.2 idles at 7.70 mW, not above v1.1's 7.70 mW
   RELEASE COMPARE PASS (12 of 12 runs)

A release leaves out the extra benches, so in each configuration the main bench alone catches 28 of
30 and 19 of 20 mutants, above the bars of 26 and 14, and the restart bench of 1.2 counts only
outside a release (run 13). DRC ran without the kit's extra rules, as the command does at a release of
over 10,000 cells, and without the density rules.

=====================================  ====================  ====================  ====================
Check                                  1.0                   1.1                   1.2
=====================================  ====================  ====================  ====================
Sign-off setup, hold at fast           +0.177, +0.093 ns     +0.177, +0.115 ns     +0.177, +0.115 ns
Sign-off shift setup                   +0.888 ns             +0.658 ns             +0.656 ns
Frozen (added, removed, resized,       --                    354, 8, 0, 0; 734     0, 0, 0, 0; 21
moved; nets rerouted)
Workload power                         76.1 mW               74.8 mW               74.8 mW
Idle power                             45.6 mW               7.7 mW                7.7 mW
Stall run                              6 runs, bit-exact     6 runs, bit-exact     6 runs, bit-exact
Hand-off check, scan flush, reset      pass                  pass                  pass
check, equivalence
=====================================  ====================  ====================  ====================

CI (``.ci/run``) on a clean clone of the record commit f172675, with an empty HOME, passed in 22
minutes, with both ECOs built and checked, the 1.2 bench groups with the restart bench, and the
comparison of 1.1 with 1.2. An earlier CI run on b685580, with the same sources as 5043646, passed in
23 minutes and rebuilt the same three routed netlists.

The restart bench cannot judge 1.0: it calibrates the ring's latency on the sequencer's control gate
while idle, which in 1.0 opens at every idle edge, so it stops at its calibration there. The failure of
``halt_restart`` on 1.0 is the one recorded in the review of 1.1; on 1.1 both fail, and on 1.2 both
pass.

The sign-off lines of the three runs are in runs/reports/14-release.txt.

Contents
--------

Release 1.2 adds eco/restart/ (the RTL patch, the restart bench as a bench patch and the make
rules), the ECO script flow/restart.tcl with its spare-path report, the 1.2 sign-off configuration
and the comparison of releases. ``make restart-checks`` writes its hand-off folder into
build/restart/handoff/ (doc/integration.rst, Release 1.2).

The release closes these items:

- E1 and E2, the restart after an error. The host rule of 1.0 and 1.1 goes, except for a CTRL write
  in the very cycle of the error.
- F1, STATUS reading idle without the error for one cycle.
- F2, the interface's rows for requests that meet an error or HALT.
- The specification of the restart, and the restart bench, which fails on 1.1 and passes on 1.2 in
  the 1.2 sign-off.
- Every output of 1.1 and 1.2 equal on every edge of the locked bench's runs.
- The metal-only ECO with ``frozen`` base layers, and functional timing equal to 1.1's.
- The stall-run report naming its paths relative to the project.
