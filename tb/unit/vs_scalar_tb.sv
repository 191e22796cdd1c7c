// Unit testbench of the scalar unit against the reference vectors, with random stall cycles.
`timescale 1ns/1ps
module vs_scalar_tb;

  localparam int MAX_VECTORS = 1 << 17;
  localparam int DEPTH = 5;

  logic clk = 1'b0;
  logic stall = 1'b1;
  logic scan_en = 1'b0;
  logic [1:0] func = 2'd0;
  logic [31:0] x = 32'd0;
  logic [31:0] y;

  always #5 clk = ~clk;

  vs_scalar dut (
    .clk(clk),
    .stall(stall),
    .busy(1'b1),
    .scan_en(scan_en),
    .func(func),
    .x(x),
    .y(y)
  );

  // VECTORS
  logic [67:0] vectors [MAX_VECTORS];
  string path;
  int count;
  int stall_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count=N");
    end
    if (count < 1 || count > MAX_VECTORS) begin
      $fatal(1, "count %0d out of range", count);
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    $readmemh(path, vectors, 0, count - 1);
  end

  // STIMULUS AND CHECK
  // Inputs change at the falling edge. During a stalled cycle x carries noise, so a stage that loads
  // while stalled shows up as a wrong result.
  logic [67:0] in_flight [$];
  logic        checked [$];
  logic [67:0] vector;
  logic [31:0] held;
  logic        was_stalled;
  int next;
  int advanced;
  int errors;
  int compared;

  task automatic compare(input logic [67:0] entry);
    compared++;
    if (y !== entry[31:0]) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR: func %0d x %08h: y %08h, expected %08h", entry[67:64], entry[63:32], y, entry[31:0]);
      end
    end
  endtask

  initial begin
    next = 0;
    advanced = 0;
    errors = 0;
    compared = 0;
    held = 32'd0;
    was_stalled = 1'b1;
    repeat (3) @(negedge clk);
    while (next < count + DEPTH) begin
      @(negedge clk);
      if (!was_stalled) begin
        in_flight.push_back(vector);
        if (in_flight.size() == DEPTH) begin
          if (checked[0]) begin
            compare(in_flight[0]);
          end
          void'(in_flight.pop_front());
          void'(checked.pop_front());
        end
        held = y;
        advanced++;
      end else if (advanced > 0 && y !== held) begin
        errors++;
        $display("ERROR: y changed from %08h to %08h in a stalled cycle", held, y);
        held = y;
      end

      stall = $urandom_range(99) < stall_percent;
      was_stalled = stall;
      if (stall) begin
        x = $urandom();
        func = 2'($urandom());
      end else begin
        vector = next < count ? vectors[next] : 68'd0;
        func = vector[65:64];
        x = vector[63:32];
        checked.push_back(next < count);
        next++;
      end
    end
    if (compared != count) begin
      errors++;
      $display("ERROR: compared %0d of %0d vectors", compared, count);
    end
    if (errors != 0) begin
      $fatal(1, "vs_scalar_tb: %0d errors in %0d vectors", errors, count);
    end
    $display("vs_scalar_tb: %0d vectors passed", compared);
    $finish;
  end

endmodule
