// Holds both resets from power-up and checks that no control output of the netlist is unknown after.
`timescale 1ns/1ps
module vs_reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         attr_valid = 1'b0;
  logic [127:0] attr_data = '0;
  logic         attr_ready;
  logic         vary_valid;
  logic [127:0] vary_data;
  logic         vary_ready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  vshader dut (.*);

  // CLOCKS
  always #3.75 clk = ~clk;
  always #10 ring_clk = ~ring_clk;

  // Checked at every falling edge of the core clock once both resets are released.
  int unknown [string];
  int samples = 0;

  task automatic sample(string name, logic [16:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $display("%s is unknown at %.1f ns", name, $realtime);
        unknown[name] = 0;
      end
      unknown[name]++;
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      sample("attr_ready", 17'(attr_ready));
      sample("vary_valid", 17'(vary_valid));
      sample("ring_out_valid", 17'(ring_out_valid));
      sample("scan_out", scan_out);
      samples++;
    end
    $display("%0d samples of 4 control outputs over %0d core cycles after reset", 4 * samples, CHECK_CYCLES);
    $display("%0d passed, %0d failed", unknown.num() == 0 ? 1 : 0, unknown.num() == 0 ? 0 : 1);
    if (unknown.num() != 0) begin
      $error("%0d control outputs unknown after reset", unknown.num());
    end
    $finish;
  end

endmodule
