// Unit testbench of one vector lane against reference vectors, with random stall cycles.
`timescale 1ns/1ps
module vs_lane_tb;

  localparam int LATENCY = 5;
  localparam int DEPTH = 1 << 17;

  // VECTOR LAYOUT: op, a, b, c, result, flags (bit 0 compare, bit 1 check compare, bit 2 check result)
  logic [143:0] vectors [DEPTH];

  logic        clk = 1'b0;
  logic        stall = 1'b1;
  logic        scan_en = 1'b0;
  logic [5:0]  op = '0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic [31:0] result;
  logic        compare_true;

  always #5 clk = ~clk;

  vs_lane dut (
    .clk(clk),
    .stall(stall),
    .busy(1'b1),
    .scan_en(scan_en),
    .op(op),
    .a(a),
    .b(b),
    .c(c),
    .result(result),
    .compare_true(compare_true)
  );

  // RANDOM STALLS
  int unsigned random_state;
  int unsigned stall_percent;
  int unsigned burst;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic choose_stall();
    if (burst > 0) begin
      burst--;
      return 1'b1;
    end
    if (stall_percent != 0 && next_random() % 100 < 2) begin
      burst = next_random() % 24;
      return 1'b1;
    end
    return (next_random() % 100) < stall_percent;
  endfunction

  // CHECKS
  int count;
  int passed = 0;
  int failed = 0;
  int advances = 0;
  int stalls = 0;
  logic [31:0] last_result;
  logic        last_compare;

  task automatic report(input int slot, input string what, input logic [31:0] seen, input logic [31:0] expected);
    failed++;
    if (failed <= 20) begin
      $display("MISMATCH vector %0d op %02h a %08h b %08h c %08h: %s %08h, expected %08h",
               slot, vectors[slot][143:136], vectors[slot][135:104], vectors[slot][103:72],
               vectors[slot][71:40], what, seen, expected);
    end
  endtask

  task automatic check_slot(input int slot);
    logic [7:0] flags;
    bit good;

    flags = vectors[slot][7:0];
    good = 1'b1;
    if (flags[2] && result !== vectors[slot][39:8]) begin
      report(slot, "result", result, vectors[slot][39:8]);
      good = 1'b0;
    end
    if (flags[1] && compare_true !== flags[0]) begin
      report(slot, "compare", {31'd0, compare_true}, {31'd0, flags[0]});
      good = 1'b0;
    end
    if (good) begin
      passed++;
    end
  endtask

  initial begin
    string file;
    int seed;

    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", count) || count < 1 || count > DEPTH) begin
      $fatal(1, "no valid +count=N");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    burst = 0;
    $readmemh(file, vectors, 0, count - 1);

    repeat (3) @(posedge clk);
    forever begin
      @(posedge clk);
      #1;
      if (!stall) begin
        int slot;

        advances++;
        slot = advances - 1 - LATENCY;
        if (slot >= 0 && slot < count) begin
          check_slot(slot);
        end
        if (advances <= count) begin
          op = vectors[advances-1][141:136];
          a = vectors[advances-1][135:104];
          b = vectors[advances-1][103:72];
          c = vectors[advances-1][71:40];
        end else begin
          op = '0;
        end
        if (slot >= count - 1) begin
          break;
        end
      end else begin
        stalls++;
        if (advances > LATENCY && (result !== last_result || compare_true !== last_compare)) begin
          failed++;
          $display("MISMATCH output changed during a stall after advancing edge %0d", advances);
        end
      end
      last_result = result;
      last_compare = compare_true;
      stall = choose_stall();
    end

    $display("vs_lane: %0d vectors, %0d advancing edges, %0d stalled cycles", count, advances, stalls);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "vs_lane mismatches");
    end
    $finish;
  end

endmodule
