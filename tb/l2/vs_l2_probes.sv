module vs_l2_sram_probe (
  input logic       A_CLK,
  input logic       A_MEN,
  input logic [8:0] A_ADDR,
  input logic       B_CLK,
  input logic       B_MEN,
  input logic       B_WEN,
  input logic [8:0] B_ADDR
);

  int id;

  initial id = vs_l2_pkg::add_sram($sformatf("%m"));

  always @(posedge A_CLK)
    if (A_MEN === 1'b1)
      vs_l2_pkg::sram_access(id, 1'b0, A_ADDR);

  always @(posedge B_CLK)
    if (B_MEN === 1'b1 && B_WEN === 1'b1)
      vs_l2_pkg::sram_access(id, 1'b1, B_ADDR);

endmodule

module vs_l2_gate_probe (
  input logic GCLK
);

  bit watched;

  initial watched = vs_l2_pkg::add_gate($sformatf("%m"));

  always @(posedge GCLK)
    if (watched)
      vs_l2_pkg::advance_pulses++;

endmodule

module vs_l2_store_probe #(
  parameter bit INSTR = 1'b1
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN
);

  always @(posedge A_CLK)
    if (A_MEN === 1'b1 && A_REN === 1'b1)
      vs_l2_pkg::store_read(INSTR);

endmodule

// BINDINGS
// The kit's cells keep their instances in the flattened RTL of the mutant runs, as the enable
// probes rely on. Port A of each register-file macro is its read port and port B its write port.
bind RM_IHPSG13_2P_512x32_c2_bm_bist vs_l2_sram_probe u_l2_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_ADDR(A_ADDR),
  .B_CLK(B_CLK),
  .B_MEN(B_MEN),
  .B_WEN(B_WEN),
  .B_ADDR(B_ADDR)
);
bind sg13g2_slgcp_1 vs_l2_gate_probe u_l2_probe (.GCLK(GCLK));
bind RM_IHPSG13_1P_512x64_c2_bm_bist vs_l2_store_probe #(.INSTR(1'b1)) u_l2_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_REN(A_REN)
);
bind RM_IHPSG13_1P_256x64_c2_bm_bist vs_l2_store_probe #(.INSTR(1'b0)) u_l2_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_REN(A_REN)
);
