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

  // Scan needs the reset controllable from the pin
  assign rst_n = test_mode ? rst_pin_n : released;

endmodule
