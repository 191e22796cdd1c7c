25: releases 1.5 and 2.2
========================

Commit efc4474, tagged ``v1.5`` and ``v2.2``, was cloned into an empty folder and ``make -j3
release`` ran there with a build folder of its own and an empty HOME. It rebuilt both levels from
the committed files, ran the project's own checks on both, the whole sign-off of both
configurations with ``--release``, and the idle comparison. The run ended with exit 0 after 45
minutes (runs/reports/25-release.txt)::

    SIGNOFF PASS vshader: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vshader_l2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The routed netlists equal those of run 24, built in the working tree:

======================  ========  ==========================================
Level                   sha256    Same as
======================  ========  ==========================================
1.5, ``vshader``        a5ee9aa4  run 24
2.2, ``vshader_l2``     ccfbbf16  run 24
======================  ========  ==========================================

``record`` passed in both configurations against the figures recorded in run 24. The own checks
passed on both databases: flow, floorplan, equivalence, clock report, scan flush through all
seventeen chains, reset check, ring bench (``shortread`` and ``ringpulse`` included), reset paths,
stall run, net report, feed points and the stand-alone hand-off views.

================================  ======================  ======================
Own check                         ``vshader`` 1.5         ``vshader_l2`` 2.2
================================  ======================  ======================
Insertion, register mean, skew    2.492, 2.351, 0.571 ns  2.292, 2.174, 0.527 ns
Utilization                       64.0%                   63.6%
Stall net, endpoints, setup/hold  229, +0.883, +0.243 ns  207, +1.268, +0.143 ns
Broadcast, endpoints, setup/hold  1,536, +2.966, +0.134   1,344, +1.541, +0.137
Stall run, netlist and RTL        0.7668, 0.3227, 0.6853  0.4600, 0.2174, 0.3984
Idle power, gates open at idle    9.5 mW, none of 129     8.1 mW, none of 107
Workload in the idle run          77.9 mW, sign-off 77.7  51.8 mW, sign-off 51.7
Hand-off views, setup and hold    +0.159, +0.120 ns       +0.086, +0.114 ns
================================  ======================  ======================

The stall net's worst setup endpoint is a register, +0.883 ns against 1.4's +1.478, and the
broadcast nets' setup fell from +2.315 to +1.541 ns on the derivative; both are met with no
exception, and their paths were not compared further. Idle power rose from 8.8 to 9.5 mW on
``vshader`` and from 7.8 to 8.1 mW on the derivative with no gate open at idle, as the workload's
rose by 0.7 and 0.4 mW. With ``--release`` only the main bench counts for mutants: 27 of 30 and 18
of 20 on ``vshader``, 28 of 30 and 18 of 20 on the derivative (run 24), against the bars of 85% and
70%.

CI passed on a clean clone of 956233d in 12 minutes, and on one of 3e70a31, which adds these
records, in 11 minutes.
