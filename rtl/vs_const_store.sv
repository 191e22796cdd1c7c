// Constant store: components x and y of every constant in one 256 x 64 SRAM, z and w in the other.
module vs_const_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   en,      // bit 0 x and y, bit 1 z and w
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  input  logic [63:0]  wmask,
  output logic [127:0] rdata
);

  vs_sram_1p_256x64 u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (en[0]),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .wmask   (wmask),
    .rdata   (rdata[63:0])
  );

  vs_sram_1p_256x64 u_high (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (en[1]),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .wmask   (wmask),
    .rdata   (rdata[127:64])
  );

endmodule
