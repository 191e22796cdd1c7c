// Reset synchronizer asserted and released at clock edges.
module vs_reset_clocked (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic running      // the same reset as a register output, for logic
);

  logic caught_n;   // low while the pin is low and until the edge after it rises
  logic stage;      // metastable stage
  logic released;

  // PULSE CATCHER
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      caught_n <= 1'b0;
    end else begin
      caught_n <= 1'b1;
    end
  end

  // SYNCHRONIZER
  // A pulse between two edges, or one while the clock is stopped, still holds the domain in reset
  // for one cycle. While the domain is in reset the catcher is ignored, so that a long reset ends at
  // the second edge after the pin rises, as the asynchronous synchronizer's does. The first stage
  // feeds only the second, as the scan chains need.
  always_ff @(posedge clk) begin
    stage <= rst_pin_n & (caught_n | ~released);
    released <= stage;
  end

  // Scan needs the reset controllable from the pin. A kit mux here left the simulator's coverage
  // build with every reset bypass low after test_mode rose, so the bypass is written as RTL.
  assign rst_n = test_mode ? rst_pin_n : released;

  // Logic takes the register itself, so that synthesis cannot merge the bypass into it and let the
  // pin reach that logic in functional mode.
  assign running = released;

endmodule
