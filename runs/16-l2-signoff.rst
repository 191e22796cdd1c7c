16: first whole sign-off of vshader_l2
======================================

Run 15 stopped short of a passing sign-off only because the derivative had no bench. The benches
then landed: the locked bench, the enable bench of 1.1 and the restart bench of 1.2, adapted by
l2/tb.patch, and the directed cases of tb/l2/ as a third extra bench. We rebuilt the derivative from
commit 04f4659 (RTL as of d2c1afd, the database of run 15 rebuilt exactly), ran ``make l2-checks``
and then one whole sign-off with ``--record``::

    signoff run signoff/vshader_l2.toml --record --out build/signoff/vshader_l2 -j 8
    SIGNOFF PASS vshader_l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 14 minutes. ``record`` wrote the 18 main figures of vshader_l2 into runs/signoff.csv
for later runs to be held to. runs/reports/16-l2-signoff.txt keeps the verdicts of each check, the
project's own checks and the stall run.

=====================================  ==============================================
Figure                                 Run 16
=====================================  ==============================================
Setup slack, func, slow                +0.207 ns (typical +2.320, fast +2.859)
Setup slack, shift, slow               +0.475 ns
Hold slack, fast / typical / slow      +0.112 / +0.221 / +0.328 ns
Clock latency, skew (sign-off)         2.075 ns, 0.315 ns; port registers 0.125 ns
Insertion, skew (``clock-report``)     2.316 ns, 0.557 ns over all sinks
Workload power, typical                51.9 mW (vshader 1.0: 76.1 mW)
Static IR drop                         0.133% (1.59 mV), 180 um TopMetal2 pairs
Cells                                  40,913 after synthesis, 54,264 placed
Utilization                            63.4% routed, core 2314.56 x 1780.38 um
DRC, LVS, router, antennas             0, clean, 0, 0 (extra rules and density not run)
Bench                                  16 of 16 items, RTL and netlist; 0.5000 vertex
                                       instructions per cycle
Coverage                               99.49% lines, 99.38% branches
Mutants                                30 of 30, control 20 of 20
=====================================  ==============================================

The project's own checks all passed on the same database: flow check, floorplan check (62.1% at
placement, 63.4% routed, 1.3000:1, 430 ports on their edges, macros 10.81 um apart at the closest),
equivalence, clock report, scan flush of the seventeen chains, reset check, net report (stall
register 207 endpoints, +1.676 ns setup and +0.142 ns hold; constant broadcast 1,344 endpoints,
+2.513 and +0.142 ns, with no exception applying), hand-off check, feed points and the unit tests.
The stall run was bit-exact on the RTL and the routed netlist for all three seeds, at 0.4598,
0.2181 and 0.3980 vertex instructions per cycle, and took 12.7 minutes on four jobs.

The static drop is twice that of ``vshader`` (0.066%) at two thirds of its power, with 610 feed
points against 640. We have not traced the difference, and the figure is under a twentieth of the 3%
limit.

Nothing failed and no check was skipped, beyond what sign-off notes for every block of this size:
the kit's extra DRC rules and density were not run, and 171 of the ``rtl`` check's compare points
rest on random cycles, all in the lane multipliers. The frozen RTL placed 2.558 mm² of cells and
SRAM after repair on the core of run 15, 62.1%, so the outline stands, and the derivative's RTL is
declared frozen at d2c1afd.

Rebuild from a clean clone
--------------------------

``make -j3 signoff`` on a clean clone of commit 7d0091a, beside the locked limits and with an empty
HOME, rebuilt every level and ended with exit 0 in 97 minutes (runs/reports/16-make-signoff.txt).
The routed netlists came out as 498cc26e (1.0), 451e2648 (1.1), 28f2d8dd (1.2) and c700e19a
(vshader_l2), the derivative's equal to that of this run. All four configurations gave SIGNOFF PASS
with ``record`` passing, 20 of 20 figures each, so the derivative's figures above were rebuilt within
2%. The project's own checks of all four passed, the idle power of 1.1 and 1.2 compared as before
(7.7 mW against 45.6 mW for 1.0), and 1.1 and 1.2 were equal on every output of the twelve locked
runs.

CI (``.ci/run``, empty HOME) passed on clean clones of 7d0091a in 22 minutes and of 84039f9, which adds
the directed cases ``lookahead`` and ``jointreset``, in 24 minutes, with the derivative's flow and
bench beside those of the releases.
