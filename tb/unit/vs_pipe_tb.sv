// Unit testbench for the control pipe, register file, operand stage, stream FIFOs and stall.
`timescale 1ns/1ps
module vs_pipe_tb;
  import vs_pkg::*;

  localparam int INSTRUCTIONS = 400;
  localparam int WORDS = 16 * INSTRUCTIONS;
  localparam int DEPTH = 8;

  typedef struct {
    bit           valid;
    int           instr;
    int           vertex;
    bit           active;
    logic [5:0]   op;
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] c;
    logic [3:0]   write;
    logic [8:0]   addr;
    bit           pred;
    bit           pred_value;
  } slot_t;

  typedef struct {
    bit valid;
    int instr;
    int vertex;
  } sched_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS
  instr_t       program_instr [INSTRUCTIONS];
  logic [127:0] program_const [INSTRUCTIONS];
  logic [15:0]  program_mask [INSTRUCTIONS];
  sched_t       schedule [$];
  logic [127:0] attr_words [WORDS];
  logic [127:0] vary_expected [$];
  logic [127:0] regs [16][32];
  logic [4:0]   used_regs [4] = '{5'd0, 5'd7, 5'd19, 5'd31};

  int  seed = 1;
  bit  flow = 1'b0;   // streams always on, no bubbles: no stall may follow the first issue
  int  position = 0;
  int  attr_sent = 0;
  int  attr_taken = 0;
  int  vary_seen = 0;
  int  in_slots = 0;
  int  errors = 0;
  int  cycles = 0;
  int  stall_cycles = 0;
  bit  started = 1'b0;
  bit  vary_taken = 1'b0;   // a word left the varying FIFO at the last edge

  // DUT SIGNALS
  logic           stall;
  logic           attr_credit;
  logic           issue_valid;
  logic [3:0]     issue_vertex;
  logic           issue_active;
  instr_t         issue_instr;
  logic [127:0]   issue_const;
  logic           next_valid;
  logic           next_is_in;
  logic           next_is_out;
  logic           attr_valid;
  logic [127:0]   attr_data;
  logic           attr_ready;
  logic           vary_valid;
  logic [127:0]   vary_data;
  logic           vary_ready;
  logic           read_a;
  logic           read_b;
  logic [3:0]     read_vertex;
  logic [4:0]     read_ra;
  logic [4:0]     read_rb;
  logic [3:0]     stream_in;
  logic [3:0]     stream_out;
  logic           constant_load;
  logic           slot_valid;
  logic [5:0]     slot_op;
  logic [1:0]     slot_comp;
  operand_t       slot_src0;
  operand_t       slot_src1;
  operand_t       slot_src2;
  logic           pred_we;
  logic [3:0]     pred_vertex;
  logic           pred_value;
  logic [8:0]     write_addr;
  logic [3:0]     write_en;
  logic [127:0]   data_a;
  logic [127:0]   data_b;
  logic [127:0]   result;
  logic [127:0]   attr_head;
  logic           attr_pop;
  logic           vary_push;
  logic [127:0]   vary_word;
  logic [5:0]     op;
  logic [1:0]     comp;
  logic [127:0]   operand_a;
  logic [127:0]   operand_b;
  logic [127:0]   operand_c;
  logic           attr_write;
  logic [3:0]     attr_count;
  logic [3:0]     vary_count;
  logic           pipe_busy;

  vs_writeback u_writeback (
    .clk(clk), .rst_n(rst_n), .stall(stall), .scan_en(scan_en),
    .issue_valid(issue_valid), .issue_vertex(issue_vertex), .issue_active(issue_active),
    .issue_instr(issue_instr), .read_vertex(read_vertex), .read_ra(read_ra), .read_rb(read_rb),
    .read_a(read_a), .read_b(read_b), .stream_in(stream_in), .stream_out(stream_out),
    .constant_load(constant_load), .operand_valid(slot_valid), .operand_op(slot_op),
    .operand_comp(slot_comp), .operand_src0(slot_src0), .operand_src1(slot_src1),
    .operand_src2(slot_src2), .pred_we(pred_we), .pred_vertex(pred_vertex),
    .write_addr(write_addr), .write_en(write_en), .busy(pipe_busy)
  );

  vs_regfile u_regfile (
    .clk(clk), .rst_n(rst_n), .stall(stall), .busy(pipe_busy), .scan_en(scan_en),
    .read_vertex(read_vertex),
    .read_ra(read_ra), .read_rb(read_rb), .read_a(read_a), .read_b(read_b), .data_a(data_a),
    .data_b(data_b), .write_addr(write_addr), .write_en(write_en), .write_data(result)
  );

  vs_operand u_operand (
    .clk(clk), .stall(stall), .busy(pipe_busy), .scan_en(scan_en), .constant_load(constant_load),
    .issue_const(issue_const), .slot_valid(slot_valid), .slot_op(slot_op), .slot_comp(slot_comp),
    .slot_src0(slot_src0), .slot_src1(slot_src1), .slot_src2(slot_src2), .data_a(data_a),
    .data_b(data_b), .attr_word(attr_head), .attr_pop(attr_pop), .vary_push(vary_push),
    .vary_word(vary_word), .op(op), .comp(comp), .a(operand_a), .b(operand_b), .c(operand_c)
  );

  vs_attr_fifo u_attr_fifo (
    .clk(clk), .rst_n(rst_n), .port_rst_n(rst_n), .scan_en(scan_en), .attr_valid(attr_valid), .attr_data(attr_data),
    .attr_ready(attr_ready), .pop(attr_pop), .head(attr_head), .write(attr_write),
    .count(attr_count)
  );

  vs_vary_fifo u_vary_fifo (
    .clk(clk), .rst_n(rst_n), .port_rst_n(rst_n), .scan_en(scan_en), .push(vary_push), .push_data(vary_word),
    .count(vary_count), .vary_valid(vary_valid), .vary_data(vary_data), .vary_ready(vary_ready)
  );

  vs_stall u_stall (
    .clk(clk), .rst_n(rst_n), .issue_valid(issue_valid), .issue_op(issue_instr.op),
    .next_valid(next_valid), .next_is_in(next_is_in), .next_is_out(next_is_out),
    .stream_in(stream_in), .stream_out(stream_out), .attr_count(attr_count),
    .attr_write(attr_write), .vary_count(vary_count), .attr_credit(attr_credit), .stall(stall)
  );

  // DATAPATH MODEL
  // Result = operand a after RESULT_LATENCY advancing edges, predicate = bit 0 of a.x after
  // PRED_LATENCY, both on the free clock with the stall as enable.
  logic [127:0] result_pipe [RESULT_LATENCY];
  logic         pred_pipe [PRED_LATENCY];

  always @(posedge clk) begin
    if (!stall) begin
      result_pipe[0] <= operand_a;
      pred_pipe[0] <= operand_a[0];
      for (int i = 1; i < RESULT_LATENCY; i++) begin
        result_pipe[i] <= result_pipe[i-1];
      end
      for (int i = 1; i < PRED_LATENCY; i++) begin
        pred_pipe[i] <= pred_pipe[i-1];
      end
    end
  end

  assign result = result_pipe[RESULT_LATENCY-1];
  assign pred_value = pred_pipe[PRED_LATENCY-1];

  // REFERENCE
  function automatic logic [127:0] shape(operand_t field, logic [127:0] ra, logic [127:0] rb,
                                         logic [127:0] k);
    logic [127:0] source;
    logic [127:0] shaped;
    case (field.sel)
      SEL_RA: source = ra;
      SEL_RB: source = rb;
      SEL_CONST: source = k;
      default: source = '0;
    endcase
    for (int i = 0; i < 4; i++) begin
      logic [31:0] word;
      word = source[32 * field.swizzle[2*i +: 2] +: 32];
      if (field.abs) word[31] = 1'b0;
      if (field.neg) word[31] = ~word[31];
      shaped[32*i +: 32] = word;
    end
    return shaped;
  endfunction

  function automatic operand_t random_operand();
    operand_t field;
    field.sel = 2'($urandom_range(0, 3));
    field.swizzle = 8'($urandom);
    field.neg = 1'($urandom);
    field.abs = 1'($urandom);
    return field;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic instr_t make_instr(int index);
    instr_t instr;
    int choice;
    instr = '0;
    if (index < 4) begin
      instr.op = OP_IN;
      instr.dst = used_regs[index];
      instr.wmask = 4'hF;
      return instr;
    end
    choice = $urandom_range(0, 99);
    if (choice < 20) begin
      instr.op = OP_IN;
    end else if (choice < 40) begin
      instr.op = OP_OUT;
    end else if (choice < 55) begin
      instr.op = OP_MOV;
    end else if (choice < 65) begin
      instr.op = OP_MAD;
    end else if (choice < 75) begin
      instr.op = OP_SLT;
    end else if (choice < 85) begin
      instr.op = OP_ADD;
    end else begin
      instr.op = OP_NOP;
    end
    instr.dst = used_regs[$urandom_range(0, 3)];
    instr.wmask = 4'($urandom);
    instr.setp = 1'($urandom);
    instr.comp = 2'($urandom);
    instr.ra = used_regs[$urandom_range(0, 3)];
    instr.rb = used_regs[$urandom_range(0, 3)];
    instr.cidx = 8'($urandom);
    instr.src0 = random_operand();
    instr.src1 = random_operand();
    instr.src2 = random_operand();
    return instr;
  endfunction

  function automatic bit writes(logic [5:0] code);
    return code inside {OP_MOV, OP_MAD, OP_SLT, OP_ADD, OP_IN};
  endfunction

  // Executes one slot on the reference registers as the sequencer issues it
  function automatic slot_t execute(sched_t entry);
    slot_t slot;
    instr_t instr;
    logic [127:0] ra;
    logic [127:0] rb;
    slot = '{default: '0};
    slot.valid = entry.valid;
    if (!entry.valid) begin
      return slot;
    end
    instr = program_instr[entry.instr];
    slot.instr = entry.instr;
    slot.vertex = entry.vertex;
    slot.active = program_mask[entry.instr][entry.vertex];
    slot.op = instr.op;
    ra = regs[entry.vertex][instr.ra];
    rb = regs[entry.vertex][instr.rb];
    if (instr.op == OP_IN) begin
      slot.a = attr_words[in_slots];
      in_slots++;
    end else begin
      slot.a = shape(instr.src0, ra, rb, program_const[entry.instr]);
    end
    slot.b = shape(instr.src1, ra, rb, program_const[entry.instr]);
    slot.c = shape(instr.src2, ra, rb, program_const[entry.instr]);
    if (instr.op == OP_OUT) begin
      vary_expected.push_back(slot.a);
    end
    slot.addr = {4'(entry.vertex), instr.dst};
    slot.write = (writes(instr.op) && slot.active) ? instr.wmask : 4'd0;
    slot.pred = (instr.op == OP_SLT) && instr.setp && slot.active;
    slot.pred_value = slot.a[0];
    for (int k = 0; k < 4; k++) begin
      if (slot.write[k]) begin
        regs[entry.vertex][instr.dst][32*k +: 32] = slot.a[32*k +: 32];
      end
    end
    return slot;
  endfunction

  // SEQUENCER MODEL
  // Offers the schedule in order, holds while stalled, and never leaves a gap inside an instruction.
  function automatic sched_t entry_at(int index);
    sched_t none;
    none = '{default: 0};
    if (index < schedule.size()) begin
      return schedule[index];
    end
    return none;
  endfunction

  task automatic drive_issue();
    sched_t now;
    sched_t after;
    now = entry_at(position);
    after = entry_at(position + 1);
    issue_valid = now.valid;
    issue_vertex = 4'(now.vertex);
    issue_instr = program_instr[now.instr];
    issue_active = program_mask[now.instr][now.vertex];
    issue_const = program_const[now.instr];
    next_valid = after.valid;
    next_is_in = after.valid && (program_instr[after.instr].op == OP_IN);
    next_is_out = after.valid && (program_instr[after.instr].op == OP_OUT);
  endtask

  // CHECKS
  slot_t shadow [16];

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $error("cycle %0d: %s", cycles, what);
      end
    end
  endtask

  task automatic check_state();
    slot_t slot;
    int claimed_in;
    int claimed_out;
    int free;
    sched_t offered;
    logic [5:0] offered_op;
    slot = shadow[4];
    if (slot.valid) begin
      check(op == ((slot.op == OP_IN) ? OP_MOV : slot.op), $sformatf("operand op %h", op));
      if (slot.op != OP_NOP) begin
        check(operand_a == slot.a, $sformatf("operand a %h, expected %h (instr %0d vertex %0d)",
                                             operand_a, slot.a, slot.instr, slot.vertex));
      end
      if (slot.op inside {OP_MAD, OP_SLT, OP_ADD}) begin
        check(operand_b == slot.b, $sformatf("operand b %h, expected %h", operand_b, slot.b));
      end
      if (slot.op == OP_MAD) begin
        check(operand_c == slot.c, $sformatf("operand c %h, expected %h", operand_c, slot.c));
      end
    end
    slot = shadow[15];
    check(write_en == slot.write, $sformatf("write enables %b, expected %b", write_en, slot.write));
    if (slot.write != 4'd0) begin
      check(write_addr == slot.addr, $sformatf("write address %h, expected %h", write_addr, slot.addr));
      check(result == slot.a, "datapath model result misaligned");
    end
    slot = shadow[14];
    check(pred_we == (slot.pred && !stall), "predicate write enable");
    if (pred_we) begin
      check(pred_vertex == 4'(slot.vertex), "predicate vertex");
      check(pred_value == slot.pred_value, "predicate value");
    end
    // Stall exactly when the offered slot finds no unclaimed word, or no entry left after the
    // OUTs in flight; the varying side may lag by the word the stream took at the last edge.
    claimed_in = 0;
    claimed_out = 0;
    for (int s = 0; s < 4; s++) begin
      claimed_in += int'(shadow[s].valid && shadow[s].op == OP_IN);
      claimed_out += int'(shadow[s].valid && shadow[s].op == OP_OUT);
    end
    offered = entry_at(position);
    offered_op = offered.valid ? program_instr[offered.instr].op : OP_NOP;
    if (offered_op == OP_IN) begin
      check(stall == (int'(attr_count) <= claimed_in),
            $sformatf("stall %b with %0d words and %0d claims", stall, attr_count, claimed_in));
    end else if (offered_op == OP_OUT) begin
      free = DEPTH - int'(vary_count) - claimed_out;
      check(stall ? (free == 0 || (free == 1 && vary_taken)) : (free > 0),
            $sformatf("stall %b with %0d free entries", stall, free));
    end else begin
      check(!stall, "stall without an IN or OUT offered");
    end
    check(attr_count <= 4'(DEPTH), "attribute FIFO over its depth");
    check(vary_count <= 4'(DEPTH), "varying FIFO over its depth");
    check(!(attr_pop && attr_count == 0), "attribute pop from an empty FIFO");
  endtask

  // MAIN LOOP
  initial begin
    int gap;
    int limit;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flow=%d", flow));
    void'($urandom(seed));

    for (int i = 0; i < WORDS; i++) begin
      attr_words[i] = random_word();
    end
    // The stall sees a slot one cycle ahead, so the schedule opens with a bubble
    schedule.push_back('{valid: 1'b0, instr: 0, vertex: 0});
    for (int i = 0; i < INSTRUCTIONS; i++) begin
      program_instr[i] = make_instr(i);
      program_const[i] = random_word();
      if (i < 4 || program_instr[i].op inside {OP_IN, OP_OUT}) begin
        program_mask[i] = 16'hFFFF;
      end else begin
        program_mask[i] = 16'($urandom);
      end
      gap = (flow || $urandom_range(0, 3) != 0) ? 0 : $urandom_range(1, 5);
      for (int g = 0; g < gap; g++) begin
        schedule.push_back('{valid: 1'b0, instr: 0, vertex: 0});
      end
      for (int v = 0; v < 16; v++) begin
        schedule.push_back('{valid: 1'b1, instr: i, vertex: v});
      end
    end
    for (int v = 0; v < 16; v++) begin
      for (int r = 0; r < 32; r++) begin
        regs[v][r] = 'x;
      end
    end
    for (int s = 0; s < 16; s++) begin
      shadow[s] = '{default: '0};
    end

    attr_valid = 1'b0;
    attr_data = '0;
    vary_ready = 1'b0;
    drive_issue();
    issue_valid = 1'b0;
    next_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    limit = 40 * schedule.size() + 1000;
    while (position < schedule.size() + 20 || vary_seen < vary_expected.size()) begin
      @(negedge clk);
      cycles++;
      check_state();

      // Inputs for the coming edge
      drive_issue();
      if (flow) begin
        attr_valid = attr_sent < WORDS;
        vary_ready = 1'b1;
      end else begin
        attr_valid = attr_sent < WORDS && $urandom_range(0, 2) != 0;
        vary_ready = $urandom_range(0, 2) != 0;
      end
      attr_data = attr_valid ? attr_words[attr_sent] : random_word();
      #1;

      // Events at the coming edge
      if (started && issue_valid && issue_instr.op inside {OP_IN, OP_OUT} && stall) begin
        stall_cycles++;
      end
      if (attr_valid && attr_ready) begin
        attr_sent++;
      end
      if (attr_pop) begin
        check(shadow[3].valid && shadow[3].op == OP_IN, "pop without an IN in stage 3");
        check(attr_head == attr_words[attr_taken], $sformatf("attribute word %0d out of order", attr_taken));
        attr_taken++;
      end
      if (vary_push) begin
        check(shadow[3].valid && shadow[3].op == OP_OUT, "push without an OUT in stage 3");
        check(vary_word == shadow[3].a, "pushed word differs from operand a");
      end
      vary_taken = vary_count != 0 && (!vary_valid || vary_ready);
      if (vary_valid && vary_ready) begin
        check(vary_seen < vary_expected.size(), "varying word without an OUT");
        if (vary_seen < vary_expected.size()) begin
          check(vary_data == vary_expected[vary_seen], $sformatf("varying word %0d: %h, expected %h",
                                                               vary_seen, vary_data, vary_expected[vary_seen]));
        end
        vary_seen++;
      end
      if (!stall) begin
        for (int s = 15; s > 0; s--) begin
          shadow[s] = shadow[s-1];
        end
        shadow[0] = execute(entry_at(position));
        if (shadow[0].valid) begin
          started = 1'b1;
        end
        position++;
      end
      if (cycles > limit) begin
        check(1'b0, "no progress: the pipe stalls for good");
        break;
      end
    end

    check(attr_taken == in_slots, $sformatf("%0d attribute words taken for %0d IN slots", attr_taken, in_slots));
    check(vary_seen == vary_expected.size(), "varying words missing");
    if (flow) begin
      check(stall_cycles == 0, $sformatf("%0d stalled cycles with both streams open", stall_cycles));
    end

    $display("seed %0d flow %0d: %0d cycles, %0d slots, %0d IN words, %0d OUT words, %0d stalled",
             seed, flow, cycles, position, attr_taken, vary_seen, stall_cycles);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
