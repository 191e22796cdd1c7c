// Stand-in for the scalar unit in unit tests: a fixed mix of x and func, five advancing edges later.
module vs_scalar (
  input  logic        clk,
  input  logic        stall,
  input  logic        busy,
  input  logic        scan_en,
  input  logic [1:0]  func,
  input  logic [31:0] x,
  output logic [31:0] y
);

  logic [31:0] stage [4];

  always_ff @(posedge clk) begin
    if ((!stall && busy) || scan_en) begin
      stage[0] <= x ^ {func, func, 28'h5A5_A5A5};
      stage[1] <= stage[0];
      stage[2] <= stage[1];
      stage[3] <= stage[2];
      y <= stage[3];
    end
  end

endmodule
