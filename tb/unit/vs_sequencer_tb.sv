// Unit testbench for the sequencer, with a predicate stub in place of the pipeline.
`timescale 1ns/1ps
module vs_sequencer_tb;
  import vs_pkg::*;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic           rst_n;
  logic           stall;
  logic           attr_credit;
  logic           pred_we;
  logic [3:0]     pred_vertex;
  logic           pred_value;
  logic           issue_valid;
  logic [3:0]     issue_vertex;
  logic           issue_active;
  instr_t         issue_instr;
  logic [127:0]   issue_const;
  logic           next_valid;
  logic           next_is_in;
  logic           next_is_out;
  logic           run;
  logic [8:0]     start_pc;
  logic           refetch;
  logic           store_req;
  logic           store_we;
  logic [13:0]    store_addr;
  logic [31:0]    store_wdata;
  logic [31:0]    store_rdata;
  logic           idle;
  logic           error_valid;
  logic [3:0]     error_code;
  logic [8:0]     error_pc;
  logic           batch_done;
  logic           busy;

  vs_sequencer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .stall        (stall),
    .busy         (busy),
    .attr_credit  (attr_credit),
    .pred_we      (pred_we),
    .pred_vertex  (pred_vertex),
    .pred_value   (pred_value),
    .issue_valid  (issue_valid),
    .issue_vertex (issue_vertex),
    .issue_active (issue_active),
    .issue_instr  (issue_instr),
    .issue_const  (issue_const),
    .next_valid   (next_valid),
    .next_is_in   (next_is_in),
    .next_is_out  (next_is_out),
    .run          (run),
    .start_pc     (start_pc),
    .refetch      (refetch),
    .store_req    (store_req),
    .store_we     (store_we),
    .store_addr   (store_addr),
    .store_wdata  (store_wdata),
    .store_rdata  (store_rdata),
    .idle         (idle),
    .error_valid  (error_valid),
    .error_code   (error_code),
    .error_pc     (error_pc),
    .batch_done   (batch_done)
  );

  // BOOKKEEPING
  int errors = 0;
  int checks = 0;
  int unsigned seed = 1;
  int unsigned random_state = 1;
  string test_name = "";

  function automatic void fail(string what);
    errors++;
    $display("ERROR at %0t in %s: %s", $time, test_name, what);
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok)
      fail(what);
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // PROGRAM IMAGE
  // Every instruction reads constant cidx = PC mod 256, keeps PC bit 8 in comp[0] and carries a
  // pattern in its ignored bits, so the PC, issue_instr and issue_const follow from every slot.
  logic [127:0] program_word [512];
  bit           program_set [512];

  function automatic logic [127:0] constant_value(int k);
    return {32'hC000_0003 + 32'(k << 4), 32'hC000_0002 + 32'(k << 4), 32'hC000_0001 + 32'(k << 4),
            32'hC000_0000 + 32'(k << 4)};
  endfunction

  function automatic void put(int pc, logic [5:0] op, int target = 0, int count = 0, bit setp = 1'b0);
    logic [127:0] word;
    word = '0;
    word[127:122] = op;
    word[121:117] = 5'(pc);
    word[116:113] = 4'hF;
    word[112] = setp;
    word[110] = pc[8];
    word[99:92] = 8'(pc);
    word[55:47] = 9'(target);
    word[46:39] = 8'(count);
    word[38:0] = {7'h55, 32'(pc) ^ 32'hA5A5_0000};
    program_word[pc] = word;
    program_set[pc] = 1'b1;
  endfunction

  function automatic void clear_program();
    for (int pc = 0; pc < 512; pc++)
      program_set[pc] = 1'b0;
  endfunction

  function automatic int issue_pc();
    return {issue_instr.comp[0], issue_instr.cidx};
  endfunction

  function automatic bit is_compare(logic [5:0] op);
    return op == OP_SLT || op == OP_SGE || op == OP_SEQ || op == OP_SNE;
  endfunction

  // COMPARE RESULTS
  // Result of each compare per vertex, by PC and by the number of times that PC issued before.
  logic [15:0] result_table [int];
  int          issued_count [int];

  function automatic void result(int pc, int occurrence, logic [15:0] value);
    result_table[pc * 64 + occurrence] = value;
  endfunction

  function automatic logic [15:0] result_of(int pc, int occurrence);
    if (result_table.exists(pc * 64 + occurrence))
      return result_table[pc * 64 + occurrence];
    if (result_table.exists(pc * 64))
      return result_table[pc * 64];
    return 16'h0000;
  endfunction

  // STORE PORT
  // Driven between clock edges, as the ring handler drives it, and only while the shader is idle.
  task automatic store_write(int addr, logic [31:0] data);
    @(negedge clk);
    check(idle, "store write while not idle");
    store_req = 1'b1;
    store_we = 1'b1;
    store_addr = 14'(addr);
    store_wdata = data;
    refetch = 1'b1;
    @(negedge clk);
    store_req = 1'b0;
    store_we = 1'b0;
    refetch = 1'b0;
  endtask

  task automatic store_read(int addr, output logic [31:0] data);
    @(negedge clk);
    check(idle, "store read while not idle");
    store_req = 1'b1;
    store_we = 1'b0;
    store_addr = 14'(addr);
    @(negedge clk);
    store_req = 1'b0;
    @(negedge clk);
    data = store_rdata;
  endtask

  task automatic start_pc_write(int pc);
    @(negedge clk);
    refetch = 1'b1;
    @(posedge clk);
    start_pc <= 9'(pc);
    @(negedge clk);
    refetch = 1'b0;
  endtask

  task automatic load_instruction(int pc);
    for (int w = 0; w < 4; w++)
      store_write(pc * 4 + w, program_word[pc][32 * w +: 32]);
    for (int k = 0; k < 4; k++)
      store_write(12'h800 + (pc % 256) * 4 + k, constant_value(pc % 256)[32 * k +: 32]);
  endtask

  task automatic rewrite(int pc, int words = 4);
    for (int w = 0; w < words; w++)
      store_write(pc * 4 + w, program_word[pc][32 * w +: 32]);
  endtask

  task automatic load_program();
    for (int pc = 0; pc < 512; pc++)
      if (program_set[pc])
        load_instruction(pc);
  endtask

  // STALL
  // A stall only follows a cycle that offered or announced a slot, as the stall register does.
  int stall_percent = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else if (stall) begin
      stall <= (random_next() % 100) < 50;
    end else begin
      stall <= next_valid && ((random_next() % 100) < stall_percent);
    end
  end

  // PIPE BUSY
  // As the specification gives it (release 1.1): busy while a slot issues or fewer than 16
  // advancing edges have passed since the last one, and for the first 16 after a reset.
  logic [4:0] drain;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 5'd0;
    end else if (!stall) begin
      if (issue_valid)
        drain <= 5'd0;
      else if (!drain[4])
        drain <= drain + 5'd1;
    end
  end

  assign busy = issue_valid | ~drain[4];

  // PREDICATE STUB
  // A compare slot with setp writes its predicate 15 advancing edges after issue (edge I+15),
  // and only for an active vertex. The issue monitor below feeds it.
  localparam int PRED_STAGES = 15;

  logic [PRED_STAGES:1] stub_we;
  logic [3:0]           stub_vertex [PRED_STAGES:1];
  logic [PRED_STAGES:1] stub_value;

  assign pred_we = stub_we[PRED_STAGES] & ~stall;
  assign pred_vertex = stub_vertex[PRED_STAGES];
  assign pred_value = stub_value[PRED_STAGES];

  // RING HANDLER MODEL
  int batches = 0;
  int error_pulses = 0;
  logic [3:0] last_code;
  logic [8:0] last_pc;

  always @(posedge clk) begin
    if (rst_n && error_valid) begin
      run <= 1'b0;
      error_pulses <= error_pulses + 1;
      last_code <= error_code;
      last_pc <= error_pc;
    end
    if (rst_n && batch_done)
      batches <= batches + 1;
  end

  // ISSUE MONITOR
  // Collects one (PC, active mask) step per instruction and checks every slot on the way.
  int          trace_pc [$];
  logic [15:0] trace_mask [$];
  logic [15:0] active_seen;
  int          step_pc;
  int          expect_vertex = 0;
  int          gaps = 0;               // cycles without a slot since the trace was cleared
  bit          counting_gaps = 1'b0;
  logic        last_next_valid = 1'b0;
  logic        last_next_in = 1'b0;
  logic        last_next_out = 1'b0;
  logic        last_advanced = 1'b0;
  logic        last_fell_through = 1'b0;
  int          compare_row;
  logic [15:0] row_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_we <= '0;
    end else begin
      if (last_advanced) begin
        check(issue_valid == last_next_valid, "next_valid did not announce the slot");
        if (issue_valid) begin
          check((issue_instr.op == OP_IN) == last_next_in, "next_is_in wrong");
          check((issue_instr.op == OP_OUT) == last_next_out, "next_is_out wrong");
        end
      end
      if (last_fell_through)
        check((issue_valid && issue_vertex == 4'd0) || error_valid, "idle cycle between instructions");
      check(!$isunknown({issue_valid, issue_vertex, issue_active, next_valid, next_is_in, next_is_out,
                         idle, error_valid, batch_done}), "control output unknown");
      check(idle == !issue_valid, "idle is not the complement of issue_valid");
      check(!(batch_done && !(issue_valid && issue_vertex == 4'd15 && issue_instr.op == OP_END && !stall)),
            "batch_done without END's last slot");
      if (issue_valid && !stall) begin
        check(int'(issue_vertex) == expect_vertex, $sformatf("vertex %0d offered, %0d expected",
              issue_vertex, expect_vertex));
        expect_vertex = (expect_vertex + 1) % 16;
        if (issue_vertex == 4'd0) begin
          step_pc = issue_pc();
          active_seen = '0;
          if (!issued_count.exists(step_pc))
            issued_count[step_pc] = 0;
          compare_row = issued_count[step_pc];
          issued_count[step_pc] = issued_count[step_pc] + 1;
        end
        check(program_set[step_pc], $sformatf("PC %0d issued outside the program", step_pc));
        check(issue_instr == {program_word[step_pc][127:39], 39'd0},
              $sformatf("issue_instr differs from the program at PC %0d", step_pc));
        check(issue_const == constant_value(step_pc % 256),
              $sformatf("issue_const differs at PC %0d", step_pc));
        row_value = result_of(step_pc, compare_row);
        active_seen[issue_vertex] = issue_active;
        if (issue_vertex == 4'd15) begin
          trace_pc.push_back(step_pc);
          trace_mask.push_back(active_seen);
        end
      end
      if (!stall) begin
        for (int s = PRED_STAGES; s > 1; s--) begin
          stub_we[s] <= stub_we[s - 1];
          stub_vertex[s] <= stub_vertex[s - 1];
          stub_value[s] <= stub_value[s - 1];
        end
        stub_we[1] <= issue_valid && issue_active && issue_instr.setp && is_compare(issue_instr.op);
        stub_vertex[1] <= issue_vertex;
        stub_value[1] <= row_value[issue_vertex];
      end
      if (counting_gaps && !issue_valid)
        gaps++;
      last_advanced = !stall;
      last_next_valid = next_valid;
      last_next_in = next_is_in;
      last_next_out = next_is_out;
      last_fell_through = issue_valid && !stall && issue_vertex == 4'd15 && issue_instr.op != OP_END;
    end
  end

  // TEST STEPS
  task automatic begin_test(string name);
    test_name = name;
    // An error or a cleared run bit sends the sequencer idle; wait for it
    run = 1'b0;
    repeat (3) @(negedge clk);
    while (!idle)
      @(negedge clk);
    clear_program();
    result_table.delete();
    issued_count.delete();
    trace_pc.delete();
    trace_mask.delete();
    error_pulses = 0;
    batches = 0;
    gaps = 0;
    counting_gaps = 1'b0;
    attr_credit = 1'b1;
  endtask

  task automatic start(int pc);
    @(negedge clk);
    start_pc = 9'(pc);
    run = 1'b1;
  endtask

  // Waits for the batch count or an error, clearing run after the last batch starts
  task automatic finish(int batch_count, int limit = 4000);
    int cycles;
    cycles = 0;
    while (batches < batch_count && error_pulses == 0 && cycles < limit) begin
      @(negedge clk);
      if (batches == batch_count - 1 && issue_valid)
        run = 1'b0;
      cycles++;
    end
    check(cycles < limit, "timed out");
    repeat (20) @(negedge clk);
    check(idle, "not idle at the end");
  endtask

  function automatic void expect_trace(string steps);
    int expect_pc [$];
    logic [15:0] expect_mask [$];
    int pc;
    int mask;
    string token;
    string shown;
    bit same;

    token = "";
    for (int i = 0; i <= steps.len(); i++) begin
      if (i == steps.len() || steps[i] == " ") begin
        if (token.len() > 0) begin
          void'($sscanf(token, "%d:%h", pc, mask));
          expect_pc.push_back(pc);
          expect_mask.push_back(16'(mask));
        end
        token = "";
      end else begin
        token = {token, steps.substr(i, i)};
      end
    end
    same = expect_pc.size() == trace_pc.size();
    for (int i = 0; same && i < expect_pc.size(); i++)
      same = expect_pc[i] == trace_pc[i] && expect_mask[i] == trace_mask[i];
    checks++;
    if (!same) begin
      shown = "";
      for (int i = 0; i < trace_pc.size(); i++)
        shown = {shown, $sformatf(" %0d:%04h", trace_pc[i], trace_mask[i])};
      fail($sformatf("trace%s, expected %s", shown, steps));
    end
  endfunction

  function automatic void expect_error(logic [3:0] code, int pc);
    check(error_pulses == 1, $sformatf("%0d error pulses, one expected", error_pulses));
    check(last_code == code && int'(last_pc) == pc,
          $sformatf("error %0d at PC %0d, expected %0d at %0d", last_code, last_pc, code, pc));
  endfunction

  function automatic void expect_no_error();
    check(error_pulses == 0, $sformatf("unexpected error %0d at PC %0d", last_code, last_pc));
  endfunction

  // CONTROL-FLOW PROGRAMS
  task automatic test_nested_if();
    begin_test("nested IF/ELSE/ENDIF");
    put(0, OP_SLT, 0, 0, 1'b1);
    put(1, OP_IF, 8);
    put(2, OP_SLT, 0, 0, 1'b1);
    put(3, OP_IF, 5);
    put(4, OP_MOV);
    put(5, OP_ELSE, 7);
    put(6, OP_MOV);
    put(7, OP_ENDIF, 8);
    put(8, OP_ELSE, 10);
    put(9, OP_MOV);
    put(10, OP_ENDIF, 11);
    put(11, OP_END);
    result(0, 0, 16'h00FF);
    result(2, 0, 16'h0F0F);
    load_program();
    start(0);
    finish(1);
    expect_no_error();
    expect_trace("0:ffff 1:ffff 2:00ff 3:00ff 4:000f 5:000f 6:00f0 7:00f0 8:00ff 9:ff00 10:ff00 11:ffff");
  endtask

  task automatic test_skips();
    begin_test("jumps that leave no vertex active");
    put(0, OP_SLT, 0, 0, 1'b1);
    put(1, OP_IF, 3);
    put(2, OP_MOV);
    put(3, OP_ELSE, 5);
    put(4, OP_SLT, 0, 0, 1'b1);
    put(5, OP_ENDIF, 6);
    put(6, OP_IF, 8);
    put(7, OP_MOV);
    put(8, OP_ELSE, 10);
    put(9, OP_MOV);
    put(10, OP_ENDIF, 11);
    put(11, OP_END);
    result(0, 0, 16'h0000);
    result(4, 0, 16'hFFFF);
    load_program();
    start(0);
    finish(1);
    expect_no_error();
    expect_trace("0:ffff 1:ffff 3:0000 4:ffff 5:ffff 6:ffff 7:ffff 8:ffff 10:0000 11:ffff");
  endtask

  task automatic test_last_vertex();
    begin_test("compare true only for vertex 15, then IF and BREAK at once");
    put(0, OP_SLT, 0, 0, 1'b1);
    put(1, OP_IF, 3);
    put(2, OP_MOV);
    put(3, OP_ENDIF, 4);
    put(4, OP_LOOP, 8, 3);
    put(5, OP_SLT, 0, 0, 1'b1);
    put(6, OP_BREAK, 7);
    put(7, OP_ENDLOOP);
    put(8, OP_END);
    result(0, 0, 16'h8000);
    result(5, 0, 16'h8000);
    result(5, 1, 16'h4000);
    result(5, 2, 16'h0000);
    load_program();
    start(0);
    finish(1);
    expect_no_error();
    expect_trace({"0:ffff 1:ffff 2:8000 3:8000 4:ffff 5:ffff 6:ffff 7:7fff 5:7fff 6:7fff 7:3fff ",
                  "5:3fff 6:3fff 7:3fff 8:ffff"});
  endtask

  task automatic test_break_example();
    begin_test("BREAK inside IF inside LOOP");
    put(0, OP_SLT, 0, 0, 1'b1);
    put(1, OP_LOOP, 7, 4);
    put(2, OP_IF, 4);
    put(3, OP_BREAK, 4);
    put(4, OP_ENDIF, 6);
    put(5, OP_MOV);
    put(6, OP_ENDLOOP);
    put(7, OP_END);
    result(0, 0, 16'h00FF);
    load_program();
    start(0);
    finish(1);
    expect_no_error();
    expect_trace({"0:ffff 1:ffff 2:ffff 3:00ff 4:0000 5:ff00 6:ff00 ",
                  "2:ff00 4:0000 5:ff00 6:ff00 2:ff00 4:0000 5:ff00 6:ff00 ",
                  "2:ff00 4:0000 5:ff00 6:ff00 7:ffff"});
  endtask

  task automatic test_else_predicates();
    begin_test("BREAK in ELSE with stale predicates");
    put(0, OP_LOOP, 9, 2);
    put(1, OP_SLT, 0, 0, 1'b1);
    put(2, OP_IF, 4);
    put(3, OP_MOV);
    put(4, OP_ELSE, 7);
    put(5, OP_SGE, 0, 0, 1'b1);
    put(6, OP_BREAK, 7);
    put(7, OP_ENDIF, 8);
    put(8, OP_ENDLOOP);
    put(9, OP_END);
    result(1, 0, 16'h00FF);
    result(5, 0, 16'h0000);
    load_program();
    start(0);
    finish(1);
    expect_no_error();
    expect_trace({"0:ffff 1:ffff 2:ffff 3:00ff 4:00ff 5:ff00 6:ff00 7:ff00 8:ffff ",
                  "1:ffff 2:ffff 3:00ff 4:00ff 5:ff00 6:ff00 7:ff00 8:ffff 9:ffff"});
  endtask

  task automatic test_break_depth();
    begin_test("BREAK clears only the entries of its loop");
    put(0, OP_SLT, 0, 0, 1'b1);
    put(1, OP_IF, 10);
    put(2, OP_LOOP, 10, 2);
    put(3, OP_SLT, 0, 0, 1'b1);
    put(4, OP_IF, 7);
    put(5, OP_SLT, 0, 0, 1'b1);
    put(6, OP_BREAK, 7);
    put(7, OP_ENDIF, 9);
    put(8, OP_MOV);
    put(9, OP_ENDLOOP);
    put(10, OP_ENDIF, 11);
    put(11, OP_END);
    result(0, 0, 16'h00FF);
    result(3, 0, 16'h000F);
    result(3, 1, 16'h00F0);
    result(5, 0, 16'h0003);
    result(5, 1, 16'h0010);
    load_program();
    start(0);
    finish(1);
    expect_no_error();
    expect_trace({"0:ffff 1:ffff 2:00ff 3:00ff 4:00ff 5:000f 6:000f 7:000c 8:00fc 9:00fc ",
                  "3:00fc 4:00fc 5:00f0 6:00f0 7:00e0 8:00ec 9:00ec 10:00ff 11:ffff"});
  endtask

  task automatic test_empty_loops();
    begin_test("zero-count loop, empty-mask loop, loop left by BREAK");
    put(0, OP_LOOP, 3, 0);
    put(1, OP_MOV);
    put(2, OP_ENDLOOP);
    put(3, OP_LOOP, 7, 2);
    put(4, OP_SLT, 0, 0, 1'b1);
    put(5, OP_BREAK, 6);
    put(6, OP_ENDLOOP);
    put(7, OP_SLT, 0, 0, 1'b1);
    put(8, OP_IF, 9);
    put(9, OP_LOOP, 12, 5);
    put(10, OP_MOV);
    put(11, OP_ENDLOOP);
    put(12, OP_ENDIF, 13);
    put(13, OP_END);
    result(4, 0, 16'hFFFF);
    result(7, 0, 16'h0000);
    load_program();
    start(0);
    finish(1);
    expect_no_error();
    expect_trace("0:ffff 3:ffff 4:ffff 5:ffff 6:0000 7:ffff 8:ffff 9:0000 12:0000 13:ffff");
  endtask

  task automatic test_full_nesting();
    begin_test("eight IF and four LOOP deep, BREAK at each loop");
    put(0, OP_SLT, 0, 0, 1'b1);
    put(1, OP_IF, 32);
    put(2, OP_LOOP, 32, 1);
    put(3, OP_IF, 30);
    put(4, OP_LOOP, 28, 1);
    put(5, OP_IF, 26);
    put(6, OP_LOOP, 24, 1);
    put(7, OP_IF, 22);
    put(8, OP_LOOP, 20, 1);
    put(9, OP_IF, 18);
    put(10, OP_IF, 17);
    put(11, OP_IF, 16);
    put(12, OP_IF, 15);
    put(13, OP_SLT, 0, 0, 1'b1);
    put(14, OP_BREAK, 15);
    put(15, OP_ENDIF, 16);
    put(16, OP_ENDIF, 17);
    put(17, OP_ENDIF, 18);
    put(18, OP_ENDIF, 19);
    put(19, OP_ENDLOOP);
    put(20, OP_SLT, 0, 0, 1'b1);
    put(21, OP_BREAK, 22);
    put(22, OP_ENDIF, 23);
    put(23, OP_ENDLOOP);
    put(24, OP_SLT, 0, 0, 1'b1);
    put(25, OP_BREAK, 26);
    put(26, OP_ENDIF, 27);
    put(27, OP_ENDLOOP);
    put(28, OP_SLT, 0, 0, 1'b1);
    put(29, OP_BREAK, 30);
    put(30, OP_ENDIF, 31);
    put(31, OP_ENDLOOP);
    put(32, OP_ENDIF, 33);
    put(33, OP_END);
    result(0, 0, 16'hFFFF);
    result(13, 0, 16'h0001);
    result(20, 0, 16'h0002);
    result(24, 0, 16'h0004);
    result(28, 0, 16'h0008);
    load_program();
    start(0);
    finish(1);
    expect_no_error();
    expect_trace({"0:ffff 1:ffff 2:ffff 3:ffff 4:ffff 5:ffff 6:ffff 7:ffff 8:ffff 9:ffff ",
                  "10:ffff 11:ffff 12:ffff 13:ffff 14:ffff 15:fffe 16:fffe 17:fffe 18:fffe ",
                  "19:fffe 20:ffff 21:ffff 22:fffd 23:fffd 24:ffff 25:ffff 26:fffb 27:fffb ",
                  "28:ffff 29:ffff 30:fff7 31:fff7 32:ffff 33:ffff"});
  endtask

  task automatic test_streams();
    begin_test("IN and OUT announced by next_is_in and next_is_out");
    put(0, OP_IN);
    put(1, OP_IN);
    put(2, OP_OUT);
    put(3, OP_MOV);
    put(4, OP_OUT);
    put(5, OP_END);
    load_program();
    start(0);
    finish(1);
    expect_no_error();
    expect_trace("0:ffff 1:ffff 2:ffff 3:ffff 4:ffff 5:ffff");
  endtask

  // ERRORS
  task automatic test_error(string name, logic [3:0] code, int pc, string steps, int first = 0);
    load_program();
    start(first);
    finish(1);
    expect_trace(steps);
    expect_error(code, pc);
    check(batches == 0, "batch_done after an error");
  endtask

  task automatic test_errors();
    begin_test("error 1, IF with the mask stack full");
    for (int pc = 0; pc < 9; pc++)
      put(pc, OP_IF, pc + 1);
    put(9, OP_END);
    test_error("", ERR_MASK_OVERFLOW, 8, "0:ffff 1:0000 2:0000 3:0000 4:0000 5:0000 6:0000 7:0000");

    begin_test("error 2, ELSE as the first instruction");
    put(4, OP_ELSE, 5);
    put(5, OP_END);
    test_error("", ERR_MASK_UNDERFLOW, 4, "", 4);

    begin_test("error 2, ENDIF inside a loop without its IF");
    put(0, OP_SLT, 0, 0, 1'b1);
    put(1, OP_IF, 4);
    put(2, OP_LOOP, 5, 1);
    put(3, OP_ENDIF, 4);
    put(4, OP_END);
    result(0, 0, 16'hFFFF);
    test_error("", ERR_MASK_UNDERFLOW, 3, "0:ffff 1:ffff 2:ffff");

    begin_test("error 3, LOOP with the loop stack full");
    for (int pc = 0; pc < 4; pc++)
      put(pc, OP_LOOP, 9, 1);
    put(4, OP_LOOP, 5, 0);
    put(5, OP_LOOP, 9, 1);
    put(6, OP_END);
    test_error("", ERR_LOOP_OVERFLOW, 5, "0:ffff 1:ffff 2:ffff 3:ffff 4:ffff");

    begin_test("no error 3 for LOOPs at full depth that push nothing");
    for (int pc = 0; pc < 4; pc++)
      put(pc, OP_LOOP, 17, 1);
    put(4, OP_LOOP, 5, 0);
    put(5, OP_IF, 7);
    put(6, OP_MOV);
    put(7, OP_LOOP, 8, 1);
    put(8, OP_ENDIF, 9);
    put(9, OP_IF, 10);
    put(10, OP_MOV);
    put(11, OP_LOOP, 12, 1);
    put(12, OP_ENDIF, 13);
    for (int pc = 13; pc < 17; pc++)
      put(pc, OP_ENDLOOP);
    put(17, OP_END);
    load_program();
    start(0);
    finish(1);
    expect_no_error();
    expect_trace({"0:ffff 1:ffff 2:ffff 3:ffff 4:ffff 5:ffff 7:0000 8:0000 9:ffff 10:0000 11:0000 ",
                  "12:0000 13:ffff 14:ffff 15:ffff 16:ffff 17:ffff"});

    begin_test("error 4, BREAK outside loops");
    put(0, OP_BREAK, 1);
    put(1, OP_END);
    test_error("", ERR_LOOP_UNDERFLOW, 0, "");

    begin_test("error 4, ENDLOOP with an IF open inside its loop");
    put(0, OP_SLT, 0, 0, 1'b1);
    put(1, OP_LOOP, 4, 1);
    put(2, OP_IF, 3);
    put(3, OP_ENDLOOP);
    put(4, OP_END);
    result(0, 0, 16'hFFFF);
    test_error("", ERR_LOOP_UNDERFLOW, 3, "0:ffff 1:ffff 2:ffff");

    begin_test("error 4, ENDLOOP outside loops");
    put(0, OP_MOV);
    put(1, OP_ENDLOOP);
    test_error("", ERR_LOOP_UNDERFLOW, 1, "0:ffff");

    begin_test("error 5, IN inside IF");
    put(0, OP_SLT, 0, 0, 1'b1);
    put(1, OP_IF, 3);
    put(2, OP_IN);
    put(3, OP_ENDIF, 4);
    put(4, OP_END);
    result(0, 0, 16'hFFFF);
    test_error("", ERR_STREAM_IN_BLOCK, 2, "0:ffff 1:ffff");

    begin_test("error 5, OUT inside LOOP");
    put(0, OP_LOOP, 3, 1);
    put(1, OP_OUT);
    put(2, OP_ENDLOOP);
    put(3, OP_END);
    test_error("", ERR_STREAM_IN_BLOCK, 1, "0:ffff");

    begin_test("error 6, illegal opcode");
    put(0, OP_MOV);
    put(1, OP_NOP);
    put(2, 6'h0F);
    put(3, OP_END);
    test_error("", ERR_ILLEGAL_OPCODE, 2, "0:ffff 1:ffff");

    begin_test("error 7, PC past 511");
    put(510, OP_MOV);
    put(511, OP_ADD);
    test_error("", ERR_PC_OVERFLOW, 511, "510:ffff 511:ffff", 510);

    begin_test("error 8, END inside IF");
    put(0, OP_IF, 1);
    put(1, OP_END);
    test_error("", ERR_END_IN_BLOCK, 1, "0:ffff");
  endtask

  // RUN CONTROL
  task automatic test_back_to_back();
    begin_test("END with run set starts the next batch at once");
    put(0, OP_IF, 2);
    put(1, OP_MOV);
    put(2, OP_ENDIF, 3);
    put(3, OP_SLT, 0, 0, 1'b1);
    put(4, OP_END);
    result(3, 0, 16'hFFFF);
    load_program();
    start(0);
    while (!issue_valid)
      @(negedge clk);
    counting_gaps = 1'b1;
    finish(3);
    counting_gaps = 1'b0;
    expect_no_error();
    check(batches == 3, $sformatf("%0d batches, 3 expected", batches));
    check(gaps == 20, $sformatf("%0d cycles without a slot, 20 expected (all after the last END)", gaps));
    expect_trace({"0:ffff 2:0000 3:ffff 4:ffff 0:ffff 2:0000 3:ffff 4:ffff ",
                  "0:ffff 2:0000 3:ffff 4:ffff"});
  endtask

  task automatic test_end_without_run();
    begin_test("END with run clear goes idle");
    put(0, OP_MOV);
    put(1, OP_END);
    load_program();
    start(0);
    finish(1);
    repeat (40) @(negedge clk);
    expect_no_error();
    check(batches == 1, "one batch expected");
    expect_trace("0:ffff 1:ffff");
  endtask

  task automatic test_wait();
    int cycles;
    begin_test("wait for the first attribute word, store and START_PC writes during it");
    put(0, OP_IF, 2);
    put(1, OP_MOV);
    put(2, OP_ENDIF, 3);
    put(3, OP_END);
    put(8, OP_MOV);
    put(9, OP_END);
    load_program();

    // Starved: nothing issues, and the shader counts as idle
    attr_credit = 1'b0;
    start(0);
    repeat (30) @(negedge clk);
    check(idle && !issue_valid, "issued without an attribute word");

    // Clearing run ends the wait
    run = 1'b0;
    repeat (3) @(negedge clk);
    attr_credit = 1'b1;
    repeat (30) @(negedge clk);
    check(trace_pc.size() == 0, "issued after run was cleared");

    // New code written during the wait runs
    attr_credit = 1'b0;
    run = 1'b1;
    repeat (30) @(negedge clk);
    put(0, OP_NOP);
    put(2, OP_NOP);
    rewrite(0);
    rewrite(2);
    attr_credit = 1'b1;
    finish(1);
    expect_no_error();
    expect_trace("0:ffff 1:ffff 2:ffff 3:ffff");

    // A START_PC write during the wait moves the start
    trace_pc.delete();
    trace_mask.delete();
    batches = 0;
    attr_credit = 1'b0;
    start(0);
    repeat (30) @(negedge clk);
    start_pc_write(8);
    repeat (2) @(negedge clk);
    attr_credit = 1'b1;
    finish(1);
    expect_no_error();
    expect_trace("8:ffff 9:ffff");

    // A write in the very cycle the word arrives still delays the start
    trace_pc.delete();
    trace_mask.delete();
    batches = 0;
    attr_credit = 1'b0;
    start(0);
    repeat (30) @(negedge clk);
    put(0, OP_MOV);
    rewrite(0, 3);
    @(negedge clk);
    attr_credit = 1'b1;
    store_addr = 14'd3;
    store_wdata = program_word[0][127:96];
    store_req = 1'b1;
    store_we = 1'b1;
    refetch = 1'b1;
    @(negedge clk);
    store_req = 1'b0;
    store_we = 1'b0;
    refetch = 1'b0;
    cycles = 0;
    while (!issue_valid) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles >= 4, $sformatf("batch started %0d cycles after a store write", cycles));
    finish(1);
    expect_no_error();
    expect_trace("0:ffff 1:ffff 2:ffff 3:ffff");
  endtask

  task automatic test_end_wait();
    begin_test("END without an attribute word waits, then starts");
    put(0, OP_MOV);
    put(1, OP_END);
    load_program();
    start(0);
    while (batches == 0) begin
      @(negedge clk);
      if (issue_valid && issue_pc() == 1)
        attr_credit = 1'b0;
    end
    repeat (25) @(negedge clk);
    check(idle && trace_pc.size() == 2, "second batch started without an attribute word");
    attr_credit = 1'b1;
    finish(2);
    expect_no_error();
    expect_trace("0:ffff 1:ffff 0:ffff 1:ffff");
  endtask

  task automatic test_start_pc_during_end();
    begin_test("START_PC written during END's slots");
    put(0, OP_MOV);
    put(1, OP_END);
    put(6, OP_NOP);
    put(7, OP_END);
    load_program();
    start(0);
    while (!(issue_valid && issue_pc() == 1 && issue_vertex == 4'd6))
      @(negedge clk);
    start_pc_write(6);
    finish(2);
    expect_no_error();
    expect_trace("0:ffff 1:ffff 6:ffff 7:ffff");
  endtask

  task automatic test_start_pc_error();
    begin_test("error 4 found at END for the next batch");
    put(0, OP_MOV);
    put(1, OP_MOV);
    put(2, OP_END);
    put(5, OP_BREAK, 6);
    put(6, OP_END);
    load_program();
    start(0);
    while (!(issue_valid && issue_pc() == 0 && issue_vertex == 4'd3))
      @(negedge clk);
    start_pc_write(5);
    finish(2);
    expect_trace("0:ffff 1:ffff 2:ffff");
    expect_error(ERR_LOOP_UNDERFLOW, 5);
    check(batches == 1, "END's batch_done missing");
  endtask

  task automatic test_store_read();
    logic [31:0] word;
    begin_test("store read-back");
    put(3, OP_MAD);
    put(200, OP_DP4);
    put(511, OP_END);
    load_program();
    for (int w = 0; w < 4; w++) begin
      store_read(3 * 4 + w, word);
      check(word == program_word[3][32 * w +: 32], $sformatf("instruction 3 word %0d read %h", w, word));
      store_read(511 * 4 + w, word);
      check(word == program_word[511][32 * w +: 32], $sformatf("instruction 511 word %0d read %h", w, word));
      store_read(12'h800 + 200 * 4 + w, word);
      check(word == constant_value(200)[32 * w +: 32], $sformatf("constant 200 word %0d read %h", w, word));
    end
    // Writing one word leaves its neighbours alone
    store_write(12'h800 + 200 * 4 + 1, 32'h1234_5678);
    store_read(12'h800 + 200 * 4 + 0, word);
    check(word == constant_value(200)[31:0], "constant x changed by a write of y");
    store_read(12'h800 + 200 * 4 + 1, word);
    check(word == 32'h1234_5678, "constant y not written");
    store_read(12'h800 + 200 * 4 + 2, word);
    check(word == constant_value(200)[95:64], "constant z changed by a write of y");
  endtask

  // SEQUENCE
  task automatic run_all();
    test_nested_if();
    test_skips();
    test_last_vertex();
    test_break_example();
    test_else_predicates();
    test_break_depth();
    test_empty_loops();
    test_full_nesting();
    test_streams();
    test_errors();
    test_back_to_back();
    test_end_without_run();
    test_wait();
    test_end_wait();
    test_start_pc_during_end();
    test_start_pc_error();
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 32'h2545_F491 + 1;
    rst_n = 1'b0;
    run = 1'b0;
    attr_credit = 1'b0;
    start_pc = '0;
    refetch = 1'b0;
    store_req = 1'b0;
    store_we = 1'b0;
    store_addr = '0;
    store_wdata = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check(idle && !issue_valid && !error_valid && !batch_done && !next_valid, "outputs after reset");

    test_store_read();
    stall_percent = 0;
    run_all();
    stall_percent = 30;
    run_all();

    $display("seed %0d: %0d checks, %0d errors", seed, checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "sequencer testbench failed");
    end
  end

  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed");
    $fatal(1, "sequencer testbench timed out");
  end

endmodule
