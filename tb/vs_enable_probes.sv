module vs_gate_probe (
  input logic GCLK
);

  int index;

  initial index = vs_enable_pkg::add_gate($sformatf("%m"));

  always @(posedge GCLK)
    vs_enable_pkg::gate_pulses[index]++;

endmodule

// Port A of the register file's macros is the read port and port B the write port.
module vs_sram_2p_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic B_CLK,
  input logic B_MEN
);

  int index;

  initial index = vs_enable_pkg::add_sram($sformatf("%m"), 1'b1);

  always @(posedge A_CLK)
    if (A_MEN) begin
      vs_enable_pkg::sram_accesses[index]++;
      vs_enable_pkg::sram_reads[index]++;
    end

  always @(posedge B_CLK)
    if (B_MEN)
      vs_enable_pkg::sram_accesses[index]++;

endmodule

module vs_sram_1p_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN
);

  int index;

  initial index = vs_enable_pkg::add_sram($sformatf("%m"), 1'b0);

  always @(posedge A_CLK)
    if (A_MEN) begin
      vs_enable_pkg::sram_accesses[index]++;
      if (A_REN)
        vs_enable_pkg::sram_reads[index]++;
    end

endmodule

// BINDINGS
// The probes attach to the kit's cells, not to our wrappers, because only the cells keep their
// instances in the flattened RTL of the mutant runs. The netlists keep the SRAMs alone.
bind sg13g2_slgcp_1 vs_gate_probe u_probe (.GCLK(GCLK));
bind RM_IHPSG13_2P_512x32_c2_bm_bist vs_sram_2p_probe u_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .B_CLK(B_CLK),
  .B_MEN(B_MEN)
);
bind RM_IHPSG13_1P_512x64_c2_bm_bist vs_sram_1p_probe u_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_REN(A_REN)
);
bind RM_IHPSG13_1P_256x64_c2_bm_bist vs_sram_1p_probe u_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_REN(A_REN)
);
