// Dot-product tree: (p0 + p1) + (p2 + p3), each sum rounded and flushed as an ADD.
module vs_dot_tree (
  input  logic        clk,
  input  logic        stall,
  input  logic        busy,    // a slot is in flight
  input  logic        scan_en,
  input  logic        valid,   // DP3 or DP4 products at edge I+9
  input  logic        dp3,
  input  logic [31:0] p0,
  input  logic [31:0] p1,
  input  logic [31:0] p2,
  input  logic [31:0] p3,
  output logic [31:0] sum      // after the edge I+14 registers, for the result register
);

  logic advance;

  assign advance = ~stall;

  // SLOT VALID PIPE
  logic gclk_control;
  logic e10_valid;
  logic e11_valid;
  logic e12_valid;
  logic e13_valid;

  vs_clock_gate u_gate_control (
    .clk(clk),
    .enable(advance & busy),
    .test_enable(scan_en),
    .gclk(gclk_control)
  );

  always_ff @(posedge gclk_control) begin
    e10_valid <= valid;
    e11_valid <= e10_valid;
    e12_valid <= e11_valid;
    e13_valid <= e12_valid;
  end

  // FIRST LEVEL
  // DP3 adds -0 for the fourth product, which keeps the sign of (p0 + p1) + p2 when every sum is zero.
  logic [31:0] fourth;
  logic [31:0] sum_01;
  logic [31:0] sum_23;

  assign fourth = dp3 ? 32'h8000_0000 : p3;

  vs_fp_add u_add_01 (
    .clk(clk),
    .stall(stall),
    .scan_en(scan_en),
    .operand_valid(valid),
    .align_valid(e10_valid),
    .x(p0),
    .y(p1),
    .sum(sum_01)
  );

  vs_fp_add u_add_23 (
    .clk(clk),
    .stall(stall),
    .scan_en(scan_en),
    .operand_valid(valid),
    .align_valid(e10_valid),
    .x(p2),
    .y(fourth),
    .sum(sum_23)
  );

  // EDGE I+12
  logic        gclk_pair;
  logic [31:0] e12_sum_01;
  logic [31:0] e12_sum_23;

  vs_clock_gate u_gate_pair (
    .clk(clk),
    .enable(advance & e11_valid),
    .test_enable(scan_en),
    .gclk(gclk_pair)
  );

  always_ff @(posedge gclk_pair) begin
    e12_sum_01 <= sum_01;
    e12_sum_23 <= sum_23;
  end

  // SECOND LEVEL
  vs_fp_add u_add_final (
    .clk(clk),
    .stall(stall),
    .scan_en(scan_en),
    .operand_valid(e12_valid),
    .align_valid(e13_valid),
    .x(e12_sum_01),
    .y(e12_sum_23),
    .sum(sum)
  );

endmodule
