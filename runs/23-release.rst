23: releases 1.4 and 2.1
========================

Commit 554023a, tagged ``v1.4`` and ``v2.1``, was cloned into an empty folder and ``make -j3
release`` ran there with a build folder of its own and an empty HOME. It rebuilt both levels from
the committed files, the flow of ``vshader`` and that of ``vshader_l2``, ran the project's own checks
on both, the whole sign-off of both configurations with ``--release``, and the idle comparison. The
run ended with exit 0 after 44 minutes (runs/reports/23-release.txt)::

    SIGNOFF PASS vshader: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vshader_l2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The routed netlists equal those of run 22, built in the working tree:

======================  ========  ==========================================
Level                   sha256    Same as
======================  ========  ==========================================
1.4, ``vshader``        54b7c25e  run 22, build 7
2.1, ``vshader_l2``     c57a95e0  run 22, build 8
======================  ========  ==========================================

``record`` passed in both configurations against the figures recorded in run 22. The own checks
passed on both databases: flow, floorplan, equivalence, clock report, scan flush, reset check, ring
bench, reset paths, stall run, net report, feed points and the stand-alone hand-off views.

================================  ======================  ======================
Own check                         ``vshader`` 1.4         ``vshader_l2`` 2.1
================================  ======================  ======================
Insertion, register mean, skew    2.484, 2.344, 0.568 ns  2.163, 2.049, 0.567 ns
Utilization                       64.0%                   63.5%
Stall net, endpoints, setup/hold  229, +1.478, +0.341 ns  207, +1.140, +0.240 ns
Broadcast, endpoints, setup/hold  1,536, +2.591, +0.145   1,344, +2.315, +0.150
Stall run, netlist and RTL        0.7668, 0.3227, 0.6853  0.4600, 0.2174, 0.3984
Idle power, gates open at idle    8.8 mW, none of 129     7.8 mW, none of 107
Workload in the idle run          77.2 mW, sign-off 77.0  51.4 mW, sign-off 51.3
================================  ======================  ======================

The flow check read setup +0.069 ns on ``vshader`` and +0.072 ns on the derivative, and the hand-off
views the same, below sign-off's +0.165 and +0.144 ns: the flow's extraction and timer take about
0.07 to 0.1 ns more from the register-file reads than sign-off does. With ``--release`` only the
main bench counts for mutants. It catches 26 of 30 and 18 of 20 of ``vshader``'s draw and 27 of 30
and 18 of 20 of the derivative's, against the bars of 85% and 70%. The restart, ring and enable
benches catch ``vshader``'s six others, and the enable bench and the derivative's directed ring cases
its five. The netlist stall runs took at most 8.7 minutes for ``vshader`` and 12.5
for the derivative, against their limits of 88 and 176 minutes.

CI passed on a clean clone of cbfc32e in 13 minutes, with the derivative's flow check at +0.072 ns.
Its run on f65a19e had failed on that check, at -0.007 ns (run 22, build 8).
