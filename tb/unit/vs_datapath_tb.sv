// Unit testbench of the vector datapath against reference vectors, with random stall cycles.
`timescale 1ns/1ps
module vs_datapath_tb;

  localparam int LATENCY = vs_pkg::RESULT_LATENCY;
  localparam int PRED_LATENCY = vs_pkg::PRED_LATENCY;
  localparam int DEPTH = 1 << 15;

  // VECTOR LAYOUT: op, comp, a, b, c, result, flags (bit 0 pred, bit 1 check pred, bit 2 check result)
  logic [535:0] vectors [DEPTH];

  logic        clk = 1'b0;
  logic        stall = 1'b1;
  logic        scan_en = 1'b0;
  logic [5:0]   op = '0;
  logic [1:0]   comp = '0;
  logic [127:0] a = '0;
  logic [127:0] b = '0;
  logic [127:0] c = '0;
  logic [127:0] result;
  logic         pred;

  always #5 clk = ~clk;

  vs_datapath dut (
    .clk(clk),
    .stall(stall),
    .busy(1'b1),
    .scan_en(scan_en),
    .op(op),
    .comp(comp),
    .a(a),
    .b(b),
    .c(c),
    .result(result),
    .pred(pred)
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
  logic [127:0] last_result;
  logic         last_pred;
  bit           slot_good [DEPTH];

  task automatic report(input int slot, input string what, input logic [127:0] seen, input logic [127:0] expected);
    failed++;
    slot_good[slot] = 1'b0;
    if (failed <= 20) begin
      $display("MISMATCH vector %0d op %02h comp %0d a %032h b %032h c %032h: %s %032h, expected %032h",
               slot, vectors[slot][535:528], vectors[slot][521:520], vectors[slot][519:392],
               vectors[slot][391:264], vectors[slot][263:136], what, seen, expected);
    end
  endtask

  task automatic check_result(input int slot);
    if (vectors[slot][2] && result !== vectors[slot][135:8]) begin
      report(slot, "result", result, vectors[slot][135:8]);
    end
  endtask

  task automatic check_pred(input int slot);
    if (vectors[slot][1] && pred !== vectors[slot][0]) begin
      report(slot, "pred", {127'd0, pred}, {127'd0, vectors[slot][0]});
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
    for (int slot = 0; slot < count; slot++) begin
      slot_good[slot] = 1'b1;
    end

    repeat (3) @(posedge clk);
    forever begin
      @(posedge clk);
      #1;
      if (!stall) begin
        int slot;

        advances++;
        slot = advances - 1 - PRED_LATENCY;
        if (slot >= 0 && slot < count) begin
          check_pred(slot);
        end
        slot = advances - 1 - LATENCY;
        if (slot >= 0 && slot < count) begin
          check_result(slot);
          if (slot_good[slot]) begin
            passed++;
          end
        end
        if (advances <= count) begin
          op = vectors[advances-1][533:528];
          comp = vectors[advances-1][521:520];
          a = vectors[advances-1][519:392];
          b = vectors[advances-1][391:264];
          c = vectors[advances-1][263:136];
        end else begin
          op = '0;
        end
        if (slot >= count - 1) begin
          break;
        end
      end else begin
        stalls++;
        if (advances > LATENCY && (result !== last_result || pred !== last_pred)) begin
          failed++;
          $display("MISMATCH output changed during a stall after advancing edge %0d", advances);
        end
      end
      last_result = result;
      last_pred = pred;
      stall = choose_stall();
    end

    $display("vs_datapath: %0d vectors, %0d advancing edges, %0d stalled cycles", count, advances, stalls);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "vs_datapath mismatches");
    end
    $finish;
  end

endmodule
