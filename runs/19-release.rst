19: release 2.0
===============

Commit ce5f823, tagged ``v2.0``, was cloned into an empty folder with nothing beside it, so no locked
limits stood next to the clone, and ``make tools`` and ``make -j3 release`` ran there with a build
folder of its own and an empty HOME. It rebuilt every level from the committed files: the flow of
release 1.0, the ECO of 1.1 on the routed 1.0 database, the metal-only ECO of 1.2 on the routed 1.1
database, and the flow of the derivative ``vshader_l2``. It then ran the project's own checks on all
four, the whole sign-off of each configuration with ``--release``, the idle comparison and the
comparison of 1.1 with 1.2. The run ended with exit 0 after 126 minutes, beside a CI run on a clone
of e953a42 (runs/reports/19-release.txt)::

    SIGNOFF PASS vshader: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS vshader_idle: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vshader_restart: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS vshader_l2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The routed netlists came out as before:

===================  ========  ==========================================
Level                sha256    Same as
===================  ========  ==========================================
1.0, ``vshader``     498cc26e  run 09 and every release run since
1.1, ECO             451e2648  run 11
1.2, ECO             28f2d8dd  run 13
2.0, ``vshader_l2``  e310a855  run 18
===================  ========  ==========================================

``record`` passed 20 of 20 figures in every configuration, so each was rebuilt within the record's
tolerance of runs/signoff.csv, and ``goals`` passed, with the derivative's die area at 4.2096e6 um²
against its limit of 4.21e6 um². ``frozen`` passed for both ECOs. The sign-off command found no
locked limits beside the clone and marked ``lock`` as not applicable. The clone's limits are the
committed copies of the locked ones.

The derivative's figures are those of run 18: functional setup +0.210 ns, shift +0.191 ns, fast hold
+0.124 ns, static drop 0.064% and 51.2 mW. The project's own checks passed on all four databases:
flow, floorplan, equivalence, clock report, scan flush, reset check, net report and the stand-alone
hand-off views. The derivative's clock report gave insertion 2.179 ns and skew 0.532 ns, and its
stall run was bit-exact on the RTL and the routed netlist at 0.4598, 0.2181 and 0.3980 vertex
instructions per cycle. The idle comparison gave 45.6 mW for 1.0, 7.7 mW for 1.1 and 1.2, and
7.7 mW for the derivative with none of its 107 gates open, each workload within 0.3% of its
sign-off power. 1.1 and 1.2 were equal on every output at every edge of the twelve locked runs.

CI (``.ci/run``, empty HOME) passed on a clean clone of e953a42, which differs from the tag in
documents only, in 34 minutes while the release run took most of the machine.

Not run: the kit's extra DRC rules and density, as at every release over 10,000 cells.
