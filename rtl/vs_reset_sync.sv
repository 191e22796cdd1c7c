// Reset synchronizer: asserted at once, released at the second clock edge.
module vs_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Scan needs the reset controllable from the pin. The bypass is a kit mux so that synthesis
  // cannot add a consensus term, which would let the pin reach the logic that the reset gates in
  // functional mode.
  sg13g2_mux2_1 u_bypass (
    .A0(released),
    .A1(rst_pin_n),
    .S(test_mode),
    .X(rst_n)
  );

endmodule
