01: first placement of the full netlist
=======================================

The complete RTL (LANES = 4) was synthesized at 7.5 ns and placed on the plan's estimated core of
2706 x 2081 um, with every flop swapped for its scan twin and the clocks ideal.

Synthesis gave 57,570 cells, 9,650 of them flops, against about 100,000 planned. LANES = 4 is the
largest accepted size, so it stays; the difference is that the plan's estimate of 1.8 mm² of cells
was high. Utilization after placement was 50%, well under the 62% target, which showed that the
outline had to come from the measured area.

The only failing endpoints are the register-file reads into their capture flops:

.. code-block:: text

   u_regfile.g_component[0].u_copy_a.u_macro/A_DOUT[16]   6.943 ns after A_CLK
   -> u_regfile.g_component[0].capture_a[16]/D           7.105 arrival, 6.955 required
   slack -0.150 (VIOLATED)

The macro's own access time is 6.94 ns at the slow corner, and the repair step added two inverter
pairs on the way (0.16 ns). Both confirm the plan's budget: this path closes only with the SRAM clock
about 0.3 ns early, which the clock-tree stage provides, and the inverter pairs should not appear
once it does. The ring input path, the longest combinational path into the node, had 4.3 ns to spare.

=========================  ================
Figure                     Value
=========================  ================
Cells after synthesis      57,570
Flops                      9,650
WNS / TNS (ideal clocks)   -0.150 / -3.43 ns
Utilization                50%
Placement wall time        37 s on 8 threads
=========================  ================
