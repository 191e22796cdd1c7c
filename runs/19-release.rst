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

Contents
--------

Release 2.0 adds the derivative ``vshader_l2``: l2/ (the RTL patches, among them l2/ring.patch for
the ring node, the bench and unit-test patches, the file list and the make rules), tb/l2/ with its
directed cases, flow/l2/ (its settings and the hold repair on extracted wires) and its sign-off
configuration. ``make l2-checks`` writes its hand-off folder into build/l2/handoff/: GDS, LEF,
Liberty and SPEF for three corners, the scan-inserted netlist, stand-alone SDC for both modes, the
net report and the stall run. doc/integration.rst, "Derivative vshader_l2", says how the chip takes
it in place of ``vshader``.

The derivative's first pass and sign-off (runs 15 and 16) closed these items:

- its specification chapter, with the cycle table, write slots and gate table at LANES = 2;
- the review's D1 to D4, and the review of that chapter (S1 to S8);
- the RTL patch, the adapted benches and the directed cases with the read-to-write check;
- the floorplan, flow and sign-off configuration, and the first whole sign-off, passing;
- the RTL freeze and the outline;
- CI and ``make signoff`` covering the derivative.

Release 2.0 then closed these:

- the derivative's outline, as a goal of its locked limits;
- G1, ring requests during a core reset, fixed in the derivative, with ``jointreset`` and
  ``corereset`` failing on the 1.2 node and passing on the fix, and the host rule for 1.0 to 1.2 in
  the integration notes;
- the derivative's static drop, traced to one cluster of clock buffers and not to the grid (run 17),
  and 0.064% on the released database;
- its idle and workload power, measured and held to no open gate at idle;
- its closure, with functional setup and hold above run 16's (run 18);
- its hand-off views, read back alone;
- ``make release`` over all four configurations.
