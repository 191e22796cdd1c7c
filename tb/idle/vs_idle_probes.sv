module vs_idle_gate_probe (
  input logic GCLK
);

  int index;

  initial index = vs_idle_pkg::add_gate($sformatf("%m"));

  always @(posedge GCLK)
    if (vs_idle_pkg::counting)
      vs_idle_pkg::gate_pulses[index]++;

endmodule

module vs_idle_sram_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic B_CLK,
  input logic B_MEN
);

  int index;

  initial index = vs_idle_pkg::add_sram($sformatf("%m"));

  always @(posedge A_CLK)
    if (vs_idle_pkg::counting && A_MEN !== 1'b0)
      vs_idle_pkg::sram_accesses[index]++;

  always @(posedge B_CLK)
    if (vs_idle_pkg::counting && B_MEN !== 1'b0)
      vs_idle_pkg::sram_accesses[index]++;

endmodule

bind sg13g2_slgcp_1 vs_idle_gate_probe u_idle_probe (.GCLK(GCLK));
bind RM_IHPSG13_2P_512x32_c2_bm_bist vs_idle_sram_probe u_idle_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .B_CLK(B_CLK),
  .B_MEN(B_MEN)
);
bind RM_IHPSG13_1P_512x64_c2_bm_bist vs_idle_sram_probe u_idle_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .B_CLK(1'b0),
  .B_MEN(1'b0)
);
bind RM_IHPSG13_1P_256x64_c2_bm_bist vs_idle_sram_probe u_idle_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .B_CLK(1'b0),
  .B_MEN(1'b0)
);
