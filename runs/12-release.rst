12: release 1.1
===============

Commit ee5a721, tagged ``v1.1``, was cloned into an empty folder beside the locked limits, with a
build folder of its own and an empty HOME, and ``make -j3 release`` ran there. It built release 1.0
from synthesis to GDS and then the ECO of release 1.1 on that database, ran the project's own checks
on both (the ECO's through ``make eco-checks``, with its unit tests from the patched copy), the stall
runs and the hand-off views of both with their stand-alone checks, the whole sign-off command with
``--release`` for each configuration, and the idle power of both. It took 64 minutes on the machine's
15 cores.

The flow rebuilt the database of run 09 exactly (routed netlist 498cc26e), and the ECO rebuilt the
database of run 11 exactly (routed netlist 451e2648), so both ``record`` checks passed all 20
figures.

.. code-block:: text

   SIGNOFF PASS vshader: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 8 changes
           note: clock_tree: frozen.except allows 5 changes
   PASS  record       20 of 20 items passed
   SIGNOFF PASS vshader_idle: 31 passed; not applicable: rebuilt, levels, faults
   IDLE v1.0: idle 45.6 mW, workload 76.3 mW (sign-off 76.1 mW), 82.0 gates per idle cycle
   IDLE v1.1: idle 7.7 mW, workload 75.0 mW (sign-off 74.8 mW), 0.0 gates per idle cycle
   PASS idle compare: v1.1 idles 37.9 mW below v1.0

A release leaves out the enable bench, so in both configurations the main bench alone catches 28 of
30 and 19 of 20 mutants, above the bars of 26 and 14. DRC ran without the kit's extra rules, as the
command does at a release of over 10,000 cells, and without the density rules.

=====================================  ==========================  ==========================
Check                                  1.0                         1.1
=====================================  ==========================  ==========================
Sign-off setup, hold at fast           +0.177, +0.093 ns           +0.177, +0.115 ns
Flow check                             +0.141 / +0.094 ns          +0.178 / +0.116 ns
Clock report                           2.33 ns, 0.48 ns skew       2.33 ns, 0.48 ns skew
Scan flush                             17 chains, 9,694 flops      17 chains, 9,699 flops
Reset check, equivalence               pass                        pass, against the patched
                                                                   RTL
Stall run                              6 runs, bit-exact           6 runs, bit-exact
Hand-off check (alone against flow)    +2 ps, +0 ps                +6 ps, +0 ps
Changed clock-gate enables             --                          +0.672 setup, +0.729 hold
Idle power                             45.6 mW                     7.7 mW
=====================================  ==========================  ==========================

CI (``.ci/run``) on a second clean clone of the same commit, with an empty HOME, passed in 18
minutes, with the ECO built and checked.

The sign-off lines of both runs are in runs/reports/12-release.txt.

Contents
--------

Release 1.1 adds eco/ (the RTL patch, the bench patch and the make rules), the ECO script
flow/eco.tcl with scripts/eco_patch.py, the ECO's sign-off configuration, the idle bench and the
power measurement. ``make eco-checks`` writes its hand-off folder into build/eco/handoff/, in the
form of 1.0's (doc/integration.rst, Release 1.1).

The release closes these items:

- the idle gates of 1.0's open list, with the specification's table of the gates at idle;
- the enable bench of that table, which fails on the 1.0 RTL and passes on the ECO;
- the ECO itself, with its ``frozen`` check against the 1.0 layout;
- functional timing at least that of 1.0;
- idle and workload power of both releases.
