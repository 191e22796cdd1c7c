02: core from the measured area
===============================

Run 01 placed 2.819 mm² of cells and SRAM. At 62% and 1.3:1 that gives a 2433 x 1871 um core,
which replaced the estimate in flow/settings.tcl. The macros keep their arrangement; the band between
the register file and the stores shrinks from about 660 um to about 400 um.

=========================  ===============  ===============
Figure                     Run 01           Run 02
=========================  ===============  ===============
Core (um)                  2706 x 2081      2433 x 1871
Utilization                50%              61.9%
WNS (ideal clocks)         -0.150 ns        -0.135 ns
TNS                        -3.43 ns         -1.83 ns
Floorplan check            fails (util.)    passes
=========================  ===============  ===============

The smaller core did not cost timing: the worst endpoints are still the register-file reads, which
wait for the early SRAM clock. Placement legalization moved no cell more than 192 um.
