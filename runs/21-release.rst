21: release 1.3
===============

Commit 7dae805, tagged ``v1.3``, was cloned into an empty folder with nothing beside it, and ``make
-j3 release`` ran there with a build folder of its own and an empty HOME. It rebuilt every level
from the committed files: the flow of release 1.0, the ECO of 1.1 on the routed 1.0 database, the
metal-only ECO of 1.2 on the routed 1.1 database, the ECO of 1.3 on the routed 1.2 database, and
the flow of ``vshader_l2``. It then ran the project's own checks on all five, the whole sign-off of
each configuration with ``--release``, the idle comparison, and the comparisons of 1.1 with 1.2 and
of 1.2 with 1.3. The run ended with exit 0 after 107 minutes, beside a CI run on a clone of the same
commit (runs/reports/21-release.txt)::

    SIGNOFF PASS vshader: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vshader_idle: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vshader_restart: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vshader_ringreset: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vshader_l2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The routed netlists came out as before:

======================  ========  ==========================================
Level                   sha256    Same as
======================  ========  ==========================================
1.0, ``vshader``        498cc26e  run 09 and every release run since
1.1, ECO                451e2648  run 11
1.2, ECO                28f2d8dd  run 13
1.3, ECO                63b59bbd  run 20
2.0, ``vshader_l2``     e310a855  run 18
======================  ========  ==========================================

``record`` passed 20 of 20 figures in every configuration and ``goals`` passed in each. ``frozen``
passed for the three ECOs, for 1.3 with 60 cells added, none removed, resized or moved, and 113 nets
rerouted. The sign-off command found no locked limits beside the clone and marked ``lock`` as not
applicable. The clone's limits are the committed copies of the locked ones.

The own checks passed on all five databases: flow, floorplan, equivalence, clock report, scan flush,
reset check, stall run, net report, feed points and the stand-alone hand-off views. The idle
comparison gave 45.6 mW for 1.0, 7.713 mW for 1.1, 7.714 mW for 1.2, 7.745 mW for 1.3 and 7.672 mW for
the derivative, none with a gate open at idle, each workload within 0.3% of its sign-off power. The
release's check of 1.3 against 1.2 read the summary lines, rounded to 0.1 mW, so it compared 7.7 with
7.7. It now reads the idle rows, and gives +0.40% on these reports (scripts/idle_compare.py
``--within``, seen to fail on a copy of the 1.3 report at 7.800 mW). 1.1 and 1.2 were equal on every
output at every edge of the twelve locked runs, and 1.2 and 1.3 on the eleven runs other than
``resets``, whose ring requests during core resets differ by design (run 20).

With ``--release`` only the main bench counts for mutants. It catches 28 of 30 and 19 of 20 of
``vshader``'s draw and 28 of 30 and 18 of 20 of the derivative's (doc/verification.rst names the
benches that catch the derivative's four others). The netlist stall runs took at most 10.4 minutes
for ``vshader``'s releases and 15.0 for the derivative here, against their limits of 88 and 176
minutes (doc/verification.rst, Time-outs).

CI (``.ci/run``, empty HOME) passed on a clean clone of 7dae805 in 23 minutes, with all five routed
netlists rebuilt to the checksums above, while the release run took most of the machine. On a clean
clone of 78d5e7f, which differs from the tag in documents and the idle comparison only, it passed in
19 minutes with nothing else running.

Not run: the kit's extra DRC rules and density, as at every release over 10,000 cells.

Contents
--------

Release 1.3 adds eco/ringreset/ (the RTL patch, the ring-reset bench and the unit-test patch),
eco/ringreset.mk, the ECO stages flow/ringreset.tcl, flow/ringreset_shift.tcl and
flow/ringreset_procs.tcl, scripts/ringreset_patch.py and its sign-off configuration
signoff/vshader_ringreset.toml. ``make ringreset-checks`` writes its hand-off folder into
build/ringreset/handoff/: GDS, LEF, Liberty and SPEF for three corners, the scan-inserted netlist,
stand-alone SDC for both modes, the net report and the stall run. doc/integration.rst, "Release
1.3", says how the chip takes it in place of 1.2.

It closes G1 for ``vshader`` and, from the release of 2.0 rebuilt on a slower machine, H1 (time-outs
derived from each run's length) and H2 (the derivative's release mutant figures). J1 stays open in
every release (doc/design_review.rst).
