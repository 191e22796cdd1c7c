package vs_l2_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import vs_asm_pkg::*;
  import vs_bench_pkg::*;
  import vs_env_pkg::*;
  import vs_model_pkg::vs_writes_result;

  // PROBE REGISTRY
  // Filled by the probes on the kit's register-file macros and on the clock-gate cell of the
  // copy-A read address registers, which opens at every advancing edge while a slot is in flight.
  string       sram_paths[$];
  string       unparsed[$];
  int          advance_gates = 0;
  int unsigned advance_pulses = 0;

  // reads of the instruction and constant stores, both halves together
  longint      instr_reads = 0;
  longint      const_reads = 0;

  // register-file accesses by macro: copy * 4 + component
  longint      file_reads[8];
  longint      file_writes[8];

  // accesses since the last falling clk edge
  bit          access_write[$];
  int          access_sram[$];
  logic [8:0]  access_addr[$];

  function automatic bit has_text(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // copy * 4 + component, or -1 for a path that names neither
  function automatic int add_sram(string path);
    int component;

    component = -1;
    for (int k = 0; k < 4; k++)
      if (has_text(path, $sformatf("g_component[%0d]", k)))
        component = k;
    if (component < 0 || !(has_text(path, "u_copy_a") || has_text(path, "u_copy_b"))) begin
      unparsed.push_back(path);
      return -1;
    end
    sram_paths.push_back(path);
    return (has_text(path, "u_copy_b") ? 4 : 0) + component;
  endfunction

  function automatic bit add_gate(string path);
    if (!has_text(path, "u_regfile.u_gate_addr_a."))
      return 1'b0;
    advance_gates++;
    return 1'b1;
  endfunction

  function automatic void sram_access(int id, bit write, logic [8:0] addr);
    if (id < 0)
      return;
    access_write.push_back(write);
    access_sram.push_back(id);
    access_addr.push_back(addr);
    if (write)
      file_writes[id]++;
    else
      file_reads[id]++;
  endfunction

  function automatic void store_read(bit instr);
    if (instr)
      instr_reads++;
    else
      const_reads++;
  endfunction

  // READ-TO-WRITE DISTANCE
  // Every register write of vertex v is paired with the reads of vertex v in the 31 advancing
  // edges before it, which are those of the same instruction: the same vertex of the previous
  // instruction reads 32 edges earlier. Pass 0 reads at edge I+2 and pass 1 at I+3; x and y of a
  // lane result are written at I+16, z and w at I+17, a dot product at I+16 and a scalar result at
  // I+17. So a write of x or y is at most 14 advancing edges after the first read, a write of z or
  // w at most 14 after the last, a dot product at most 14 after the first, and a scalar result
  // at most 14 after its single read. Where the destination register names one opcode in the
  // programs that the bench has announced, the opcode's own rule applies; elsewhere the rule of
  // the component.
  localparam int LIMIT  = 14;
  localparam int WINDOW = 31;

  localparam int KIND_LANE   = 0;
  localparam int KIND_DOT    = 1;
  localparam int KIND_SCALAR = 2;

  function automatic int kind_of(logic [5:0] op);
    if (op == OP_DP3 || op == OP_DP4)
      return KIND_DOT;
    if (op >= OP_RCP && op <= OP_LG2)
      return KIND_SCALAR;
    return KIND_LANE;
  endfunction

  class vs_distance_monitor;
    string       problems[$];
    int          shown;
    longint      edges;              // advancing edges since the last core reset
    int unsigned seen_pulses;
    longint      reads[16][$];       // advancing edge of each read, by vertex
    int          op_of[int];         // destination register: opcode, or -1 for several
    longint      judged;
    longint      unread;             // writes with no read in their instruction
    longint      stalled;            // edges without advance, with an access at most 16 back
    longint      last_access;
    int          checked_op[int];
    int          worst_op[int];
    bit          started;

    function new();
      last_access = -100;
    endfunction

    function void note(string message);
      if (shown < 10)
        problems.push_back({"read-to-write distance: ", message});
      shown++;
    endfunction

    // The opcode of every instruction that writes a register, by destination
    function void announce(vs_program p);
      op_of.delete();
      foreach (p.code[i]) begin
        logic [5:0] op;
        int dst;

        op = p.code[i][127:122];
        dst = int'(p.code[i][121:117]);
        if (!vs_writes_result(op) || op == OP_IN || p.code[i][116:113] == 4'd0)
          continue;
        if (op_of.exists(dst) && op_of[dst] != int'(op))
          op_of[dst] = -1;
        else
          op_of[dst] = int'(op);
      end
    endfunction

    function void judge(int component, logic [8:0] addr);
      int vertex;
      int reg_number;
      longint first;
      longint last;
      longint distance;
      int op;
      int kind;
      string what;

      vertex = int'(addr[8:5]);
      reg_number = int'(addr[4:0]);
      first = -1;
      last = -1;
      foreach (reads[vertex][i])
        if (reads[vertex][i] < edges && edges - reads[vertex][i] <= WINDOW) begin
          if (first < 0)
            first = reads[vertex][i];
          last = reads[vertex][i];
        end
      if (first < 0) begin
        unread++;
        return;
      end
      op = op_of.exists(reg_number) ? op_of[reg_number] : -1;
      kind = op >= 0 ? kind_of(6'(op)) : KIND_LANE;
      if (kind == KIND_DOT || (kind == KIND_LANE && component < 2))
        distance = edges - first;
      else
        distance = edges - last;
      what = op >= 0 ? $sformatf("opcode %02h", op) : "an instruction";
      if (kind == KIND_SCALAR && first != last)
        note($sformatf("%s writing r%0d of vertex %0d read the register file in both passes (edges %0d and %0d), where pass 0 of a scalar operation reads nothing",
                       what, reg_number, vertex, first, last));
      if (distance > LIMIT)
        note($sformatf("%s writes component %0d of r%0d for vertex %0d %0d advancing edges after the read it depends on (reads %0d and %0d edges back), more than %0d",
                       what, component, reg_number, vertex, distance, edges - first, edges - last,
                       LIMIT));
      judged++;
      if (op >= 0) begin
        if (!checked_op.exists(op)) begin
          checked_op[op] = 0;
          worst_op[op] = 0;
        end
        checked_op[op]++;
        if (distance > worst_op[op])
          worst_op[op] = int'(distance);
      end
    endfunction

    // Called at every falling clk edge for the rising edge before it.
    function void core_edge(bit quiet);
      bit advanced;

      advanced = advance_pulses != seen_pulses;
      seen_pulses = advance_pulses;
      if (!started) begin
        started = 1'b1;
        if (advance_gates != 1)
          note($sformatf("%0d clock gates of the copy-A read addresses bound, one expected",
                         advance_gates));
        if (sram_paths.size() != 8 || unparsed.size() > 0)
          note($sformatf("%0d register-file macros bound, 8 expected%s", sram_paths.size(),
                         unparsed.size() > 0 ? {", not placed: ", unparsed[0]} : ""));
      end
      if (quiet) begin
        foreach (reads[v])
          reads[v].delete();
        access_write.delete();
        access_sram.delete();
        access_addr.delete();
        last_access = -100;
        return;
      end
      if (advanced)
        edges++;
      else if (edges - last_access <= 16)
        stalled++;

      // writes first: a read at this edge belongs to another vertex or a later instruction
      foreach (access_write[i])
        if (access_write[i]) begin
          judge(access_sram[i] % 4, access_addr[i]);
          last_access = edges;
        end
      foreach (access_write[i])
        if (!access_write[i]) begin
          int vertex;

          vertex = int'(access_addr[i][8:5]);
          if (reads[vertex].size() == 0 || reads[vertex][$] != edges)
            reads[vertex].push_back(edges);
          last_access = edges;
        end
      access_write.delete();
      access_sram.delete();
      access_addr.delete();
      foreach (reads[v])
        while (reads[v].size() > 0 && edges - reads[v][0] > WINDOW)
          void'(reads[v].pop_front());
    endfunction

    function string summary();
      string text;

      text = $sformatf("%0d register writes judged, %0d with no read, %0d stalled edges with a slot in flight",
                       judged, unread, stalled);
      foreach (checked_op[op])
        text = {text, $sformatf("; %02h: %0d writes, at most %0d", op, checked_op[op],
                                worst_op[op])};
      return text;
    endfunction
  endclass

  // DIRECTED CASES OF THE DERIVATIVE
  class vs_l2_env extends vs_env;

    vs_distance_monitor distance = new();

    function new(virtual vs_bench_if vif);
      super.new(vif);
    endfunction

    function void distance_edge();
      if (!checks_on)
        return;
      distance.core_edge(core_quiet);
      while (distance.problems.size() > 0)
        fail(distance.problems.pop_front());
    endfunction

    // Loads a program and tells the distance check its opcodes.
    task load_watched(vs_program p);
      load_program(p);
      distance.announce(p);
    endtask

    virtual task run_other_test(string name);
      case (name)
        "distance": test_distance();
        "swizzle":  test_swizzle();
        "dot":      test_dot();
        "branch":   test_branch();
        "starve":   test_starve();
        "streams":  test_streams();
        "drain":    test_drain();
        "fetch":    test_fetch();
        "reads":    test_reads();
        "startpc":  test_startpc();
        "branchstream": test_branch_stream();
        "loopreset": test_loop_reset();
        "lookahead": test_lookahead();
        "jointreset": test_joint_reset();
        "corereset": test_core_reset();
        "order":     test_order();
        "waitreads": test_wait_reads();
        "shortread": test_short_read();
        "ringpulse": test_ring_pulse();
        default:    fail($sformatf("unknown test '%s'", name));
      endcase
      $display("distance check: %s", distance.summary());
    endtask

    // READ-TO-WRITE DISTANCE
    // Straight-line programs in which every instruction writes a register of its own, so that
    // the check knows the opcode of every write. Every opcode from MOV to LG2 appears in each
    // program, DP3, DP4, RCP and MAD at least twice, with random sources, swizzles and masks,
    // under random stalls.
    function vs_program distance_program(int index);
      vs_program p;
      logic [5:0] ops[$];

      p = new($sformatf("distance %0d", index), 0);
      p.in_(0);
      p.in_(1);
      foreach (ALU_OPS[i])
        ops.push_back(ALU_OPS[i]);
      foreach (ALU_OPS[i])
        if (i % 3 == index % 3 || ALU_OPS[i] == OP_DP3 || ALU_OPS[i] == OP_DP4
            || ALU_OPS[i] == OP_RCP || ALU_OPS[i] == OP_MAD)
          ops.push_back(ALU_OPS[i]);
      for (int i = ops.size() - 1; i > 0; i--) begin
        int j;
        logic [5:0] swap;

        j = rng.range(0, i);
        swap = ops[i];
        ops[i] = ops[j];
        ops[j] = swap;
      end
      while (ops.size() > 29)
        void'(ops.pop_back());
      foreach (ops[i]) begin
        int dst;
        logic [127:0] word;

        dst = 2 + i;
        word = alu(ops[i], 5'(dst), random_wmask(rng), 5'(rng.range(0, dst - 1)),
                   5'(rng.range(0, dst - 1)), 8'(rng.range(21, 127)), random_src(rng),
                   random_src(rng), random_src(rng), 1'b0, 2'(rng.range(0, 3)));
        // the scalar and dot-product rules need a register source
        if (kind_of(ops[i]) != KIND_LANE && word[91:90] >= SEL_C)
          word[91:90] = 2'(rng.range(0, 1));
        p.add(word);
        if (rng.chance(25))
          p.out_reg(rng.range(0, dst));
      end
      p.out_reg(30);
      p.finish();
      return p;
    endfunction

    task test_distance();
      logic [5:0] needed[$];

      bring_up();
      attr_special_percent = 10;
      attr_on_percent = 70;
      attr_gap_percent = 2;
      attr_gap_max = 40;
      vary_on_percent = 60;
      vary_gap_percent = 2;
      vary_gap_max = 40;
      for (int k = 0; k < 6; k++) begin
        vs_program p;

        p = distance_program(k);
        load_watched(p);
        run_program(p, 3);
      end
      foreach (ALU_OPS[i])
        if (!distance.checked_op.exists(int'(ALU_OPS[i])) || distance.checked_op[int'(ALU_OPS[i])] < 16)
          fail($sformatf("distance check: opcode %02h was judged on %0d writes, 16 at least wanted",
                         ALU_OPS[i], distance.checked_op.exists(int'(ALU_OPS[i]))
                                     ? distance.checked_op[int'(ALU_OPS[i])] : 0));
      if (distance.stalled < 50)
        fail($sformatf("distance check: only %0d stalled edges with a slot in flight",
                       distance.stalled));
    endtask

    // SWIZZLES THAT READ THE DESTINATION
    // Each instruction reads the register that it writes, through either copy and with a swizzle
    // that takes pass 1's components from pass 0's and the other way round. Pass 1 must read the
    // old value, so a write of pass 0 that came first would change z and w.
    task test_swizzle();
      vs_program p;

      bring_up();
      attr_special_percent = 5;
      p = new("swizzle", 0);
      for (int r = 1; r <= 4; r++)
        p.in_(r);
      for (int r = 5; r <= 12; r++)
        p.mov_reg(r, (r - 1) % 4 + 1);
      p.add(alu(OP_MOV, 5'd1, ALL, 5'd1, 5'd0, 8'd0, src(SEL_A, swizzle(3, 2, 1, 0))));
      p.add(alu(OP_MOV, 5'd2, ALL, 5'd0, 5'd2, 8'd0, src(SEL_B, swizzle(2, 3, 0, 1))));
      p.add(alu(OP_MAD, 5'd3, ALL, 5'd3, 5'd3, 8'd17, src(SEL_A, swizzle(1, 0, 3, 2)),
                src(SEL_B, swizzle(2, 3, 0, 1), 1'b1), src(SEL_C)));
      p.add(alu(OP_ADD, 5'd4, 4'b1100, 5'd4, 5'd4, 8'd0, src(SEL_A, swizzle(0, 1, 0, 1)),
                src(SEL_B, swizzle(2, 2, 3, 3))));
      p.add(alu(OP_DP4, 5'd5, ALL, 5'd5, 5'd5, 8'd0, src(SEL_A, swizzle(3, 2, 1, 0)),
                src(SEL_B)));
      p.add(alu(OP_DP3, 5'd6, 4'b0110, 5'd6, 5'd0, 8'd18, src(SEL_A, swizzle(3, 3, 2, 0)),
                src(SEL_C)));
      p.add(alu(OP_RCP, 5'd7, ALL, 5'd7, 5'd0, 8'd0, src(SEL_A, swizzle(3, 2, 1, 0)),
                src(SEL_ZERO), src(SEL_ZERO), 1'b0, 2'd0));
      p.add(alu(OP_RSQ, 5'd8, 4'b0011, 5'd0, 5'd8, 8'd0, src(SEL_B, XYZW, 1'b0, 1'b1),
                src(SEL_ZERO), src(SEL_ZERO), 1'b0, 2'd3));
      p.add(alu(OP_MIN, 5'd9, 4'b0001, 5'd9, 5'd9, 8'd0, src(SEL_A, splat(3)), src(SEL_B, splat(2))));
      p.add(alu(OP_FRC, 5'd10, ALL, 5'd10, 5'd0, 8'd0, src(SEL_A, swizzle(2, 3, 0, 1), 1'b1)));
      p.add(alu(OP_MOV, 5'd11, 4'b1010, 5'd11, 5'd0, 8'd0, src(SEL_A, swizzle(0, 0, 2, 2))));
      p.add(alu(OP_SLT, 5'd12, ALL, 5'd12, 5'd12, 8'd0, src(SEL_A, swizzle(1, 0, 3, 2)),
                src(SEL_B), src(SEL_ZERO), 1'b1, 2'd2));
      // back to back on one register, each reading what the last one wrote
      p.add(alu(OP_MOV, 5'd13, ALL, 5'd1, 5'd0, 8'd0, src(SEL_A, swizzle(3, 2, 1, 0))));
      p.add(alu(OP_MOV, 5'd13, ALL, 5'd13, 5'd0, 8'd0, src(SEL_A, swizzle(1, 0, 3, 2))));
      p.add(alu(OP_MAD, 5'd13, ALL, 5'd13, 5'd13, 8'd16, src(SEL_B, swizzle(2, 3, 0, 1)),
                src(SEL_C), src(SEL_A, swizzle(3, 3, 0, 0))));
      p.add(alu(OP_DP4, 5'd13, 4'b1001, 5'd13, 5'd13, 8'd0, src(SEL_A), src(SEL_B, splat(3))));
      p.add(alu(OP_EX2, 5'd13, 4'b0110, 5'd13, 5'd0, 8'd0, src(SEL_A, swizzle(3, 2, 1, 0)),
                src(SEL_ZERO), src(SEL_ZERO), 1'b0, 2'd0));
      p.if_begin();
      p.add(alu(OP_MOV, 5'd14, ALL, 5'd13, 5'd0, 8'd0, src(SEL_A, swizzle(3, 2, 1, 0))));
      p.else_begin();
      p.add(alu(OP_MOV, 5'd14, ALL, 5'd12, 5'd0, 8'd0, src(SEL_A, swizzle(2, 3, 0, 1))));
      p.if_end();
      for (int r = 1; r <= 14; r++)
        p.out_reg(r);
      p.finish();
      load_program(p);
      run_program(p, 4);
    endtask

    // DOT PRODUCTS
    // Signed zeros through both halves of DP3 and DP4, against results worked out from the
    // number rules, then the same products with stalls that fall between the two passes.
    function vs_program dot_program();
      vs_program p;

      p = new("dot products", 0);
      p.in_(1);
      p.in_(2);
      p.add(alu(OP_DP4, 5'd3, ALL, 5'd1, 5'd2, 8'd0, src(SEL_A), src(SEL_B)));
      p.in_(5);
      p.add(alu(OP_DP3, 5'd4, ALL, 5'd1, 5'd2, 8'd0, src(SEL_A), src(SEL_B)));
      p.out_reg(3);
      p.add(alu(OP_DP4, 5'd6, ALL, 5'd2, 5'd1, 8'd0, src(SEL_A, swizzle(3, 2, 1, 0)),
                src(SEL_B, swizzle(3, 2, 1, 0), 1'b1)));
      p.out_reg(4);
      p.add(alu(OP_DP3, 5'd7, ALL, 5'd5, 5'd1, 8'd0, src(SEL_A), src(SEL_B, XYZW, 1'b1)));
      p.out_reg(6);
      p.out_reg(7);
      p.finish();
      return p;
    endfunction

    // a, b and the DP4 and DP3 of them by the number rules
    logic [127:0] dot_a[$];
    logic [127:0] dot_b[$];
    logic [31:0]  dot4[$];
    logic [31:0]  dot3[$];

    function void dot_case(logic [127:0] a, logic [127:0] b, logic [31:0] d4, logic [31:0] d3);
      dot_a.push_back(a);
      dot_b.push_back(b);
      dot4.push_back(d4);
      dot3.push_back(d3);
    endfunction

    function void dot_cases();
      localparam logic [31:0] PZ = 32'h0000_0000;
      localparam logic [31:0] NZ = 32'h8000_0000;

      // every product -0: -0 from both passes
      dot_case(vec(-1.0, -1.0, -1.0, -1.0), '0, NZ, NZ);
      dot_case({NZ, NZ, NZ, NZ}, vec(1.0, 2.0, 3.0, 4.0), NZ, NZ);
      // pass 0 gives -0 and pass 1 +0, or the other way round: +0
      dot_case(vec(-0.0, 0.0, -0.0, 5.0), vec(1.0, -1.0, 1.0, 0.0), PZ, NZ);
      dot_case(vec(1.0, -1.0, 0.0, -1.0), vec(0.0, 0.0, -1.0, 0.0), PZ, PZ);
      dot_case(vec(-1.0, 1.0, 1.0, 1.0), vec(0.0, -0.0, 0.0, 0.0), PZ, PZ);
      // an exact cancellation in one pass is +0, which a -0 of the other pass keeps
      dot_case(vec(2.0, -2.0, -1.0, 1.0), vec(3.0, 3.0, 0.0, 0.0), PZ, PZ);
      dot_case(vec(-1.0, -1.0, 2.0, -2.0), vec(0.0, 0.0, 3.0, 3.0), PZ, 32'h40C0_0000);
      // denormal products flush to zero of their own sign
      dot_case({32'h0080_0000, 32'h8080_0000, 32'h8000_0001, 32'h0000_0001},
               vec(-1.0, 1.0, 0.5, 0.5), PZ, NZ);
      // each half is rounded on its own, so 2^30 + 1 loses the 1 before the final add
      dot_case(vec(1073741824.0, 1.0, -1073741824.0, 0.0), vec(1.0, 1.0, 1.0, 1.0), PZ, PZ);
      dot_case(vec(1.0, 1073741824.0, 1.0, -1073741824.0), vec(1.0, 1.0, 1.0, 1.0), PZ,
               32'h4E80_0000);
      // the final add overflows to infinity of its sign
      dot_case(vec(3.0e38, 0.0, 3.0e38, 0.0), vec(1.0, 1.0, 1.0, 1.0), 32'h7F80_0000,
               32'h7F80_0000);
      dot_case(vec(-3.0e38, 1.0, -3.0e38, 5.0), vec(1.0, 0.0, 1.0, 0.0), 32'hFF80_0000,
               32'hFF80_0000);
    endfunction

    task test_dot();
      vs_program p;
      int code;
      int unsigned err_pc;
      int first;

      bring_up();
      attr_special_percent = 30;
      p = dot_program();
      load_watched(p);

      // signed zeros: one case per vertex, the rest random
      dot_cases();
      for (int b = 0; b < 2; b++) begin
        for (int operand = 0; operand < 3; operand++)
          for (int v = 0; v < 16; v++) begin
            int n;

            n = b * 16 + v;
            if (operand < 2 && n < dot_a.size())
              attr_pool.push_back(operand == 0 ? dot_a[n] : dot_b[n]);
            else
              attr_pool.push_back(random_vec(rng, 30));
          end
      end
      first = batch_number;
      model_batches(p, p.base, 2, code, err_pc);
      foreach (dot_a[n]) begin
        bit found;

        // OUT r3 is the first OUT and OUT r4 the second
        found = 1'b0;
        foreach (exp_q[j])
          if (exp_q[j].batch == first + n / 16 && exp_q[j].index == n % 16) begin
            found = 1'b1;
            if (exp_q[j].word[31:0] !== dot4[n])
              fail($sformatf("model: DP4 of dot case %0d gives %08h, the number rules give %08h",
                             n, exp_q[j].word[31:0], dot4[n]));
          end else if (exp_q[j].batch == first + n / 16 && exp_q[j].index == 16 + n % 16) begin
            if (exp_q[j].word[31:0] !== dot3[n])
              fail($sformatf("model: DP3 of dot case %0d gives %08h, the number rules give %08h",
                             n, exp_q[j].word[31:0], dot3[n]));
          end
        if (!found)
          fail($sformatf("bench: no model word for dot case %0d", n));
      end
      start(p.base);
      wait_outputs(20000, p.name);
      stop(p.name);
      check_batches(p.name);

      // Stalls between the passes: IN r5 and the OUTs stall at every vertex in turn while the
      // dot products before them are in flight.
      for (int v = 0; v < 16; v++) begin
        logic [127:0] held[$];
        int stalled_before;

        stalled_before = int'(distance.stalled);
        model_batches(p, p.base, 1, code, err_pc);
        for (int i = 0; i < 16 - v; i++)
          held.push_front(attr_send_q.pop_back());
        vary_on_percent = 100;
        start(p.base);
        wait_cycles(200 + v);
        vary_on_percent = 0;
        while (held.size() > 0)
          attr_send_q.push_back(held.pop_front());
        wait_cycles(40 + 3 * v);
        vary_on_percent = 100;
        wait_outputs(20000, p.name);
        stop(p.name);
        if (int'(distance.stalled) - stalled_before < 20)
          fail($sformatf("dot products: starving IN r5 at vertex %0d stalled only %0d edges", v,
                         int'(distance.stalled) - stalled_before));
      end

      // random starvation and back-pressure
      attr_on_percent = 50;
      attr_gap_percent = 3;
      attr_gap_max = 30;
      vary_on_percent = 40;
      vary_gap_percent = 3;
      vary_gap_max = 30;
      run_program(p, 12);
      check_batches(p.name);
    endtask

    // A COMPARE TRUE ONLY FOR VERTEX 15
    // The locked bench's program for this, and the same with the predicate taken from each
    // component, since x and y come from pass 0's result held one cycle and z and w from pass 1.
    // Every batch must take exactly two cycles per vertex slot, with no idle cycle at a branch.
    function vs_program branch_program(int base);
      vs_program p;

      p = control_start("last vertex by component", base);
      p.add(alu(OP_MOV, 5'd5, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A, splat(0))));
      for (int comp = 0; comp < 4; comp++) begin
        p.set_not_less(5, 14, comp);
        p.if_begin();
        mark(p);
        p.else_begin();
        mark(p);
        p.if_end();

        p.set_less(5, 14, comp);
        p.if_begin();
        p.set_not_less(5, 13, comp);
        p.if_begin();
        mark(p);
        p.else_begin();
        mark(p);
        p.if_end();
        p.else_begin();
        mark(p);
        p.if_end();

        p.loop_begin(3);
        mark(p);
        p.set_not_less(5, 14, comp);
        p.break_here();
        mark(p);
        p.set_not_less(5, 14, comp);
        p.loop_end();
        mark(p);

        p.loop_begin(2);
        p.set_less(5, 14, comp);
        p.break_here();
        mark(p);
        p.set_not_less(5, 14, comp);
        p.loop_end();
        mark(p);
      end
      control_finish(p);
      return p;
    endfunction

    task test_branch();
      vs_program programs[$];

      bring_up();
      attr_vertex_words = 1'b1;
      attr_special_percent = 3;
      programs.push_back(control_last_vertex(0));
      programs.push_back(branch_program(programs[$].pc()));
      foreach (programs[i])
        load_program(programs[i]);
      foreach (programs[i])
        run_control(programs[i], 3);
    endtask

    // A STARVED LAST IN
    // The last IN of the last batch waits for its words, the batch must still reach END, and the
    // shader then waits for the first word of the next batch, idle for store access. The run bit
    // is cleared, both stores are loaded again, and the shader restarts on the new program.
    function vs_program starve_program(string name, int variant);
      vs_program p;

      p = new(name, 0);
      p.in_(0);
      p.add(alu(OP_MAD, 5'd4, ALL, 5'd0, 5'd0, 8'(21 + variant), src(SEL_A), src(SEL_C),
                src(SEL_A, swizzle(3, 2, 1, 0))));
      p.add(alu(OP_DP4, 5'd6, 4'b0101, 5'd4, 5'd0, 8'(30 + variant), src(SEL_A), src(SEL_C)));
      p.in_(1, variant == 0 ? ALL : 4'b1101);
      p.add(alu(OP_RCP, 5'd5, ALL, 5'd1, 5'd0, 8'd0, src(SEL_A), src(SEL_ZERO), src(SEL_ZERO),
                1'b0, 2'(variant + 1)));
      p.out_reg(4);
      p.out_reg(1);
      p.out_reg(5);
      p.out_reg(6);
      p.finish();
      return p;
    endfunction

    task test_starve();
      vs_program p;
      vs_program q;
      int code;
      int unsigned err_pc;
      logic [31:0] data;
      logic [1:0] kind;

      bring_up();
      attr_special_percent = 3;
      p = starve_program("starved last IN", 0);
      load_watched(p);

      for (int round = 0; round < 3; round++) begin
        logic [127:0] held[$];
        int keep;

        // the last IN's word for vertex 15, 8 or 0 and those after it come late
        keep = round == 0 ? 1 : round == 1 ? 8 : 16;
        model_batches(p, p.base, 2, code, err_pc);
        for (int i = 0; i < keep; i++)
          held.push_front(attr_send_q.pop_back());
        start(p.base);
        wait_cycles(600);
        if (attr_send_q.size() != 0)
          fail($sformatf("starved last IN: %0d words not taken before the starve",
                         attr_send_q.size()));
        read_reg(ADDR_STATUS, data);
        if (data !== 32'h0)
          fail($sformatf("starved last IN: STATUS %08h while the last IN waits, expected 00000000",
                         data));
        while (held.size() > 0)
          attr_send_q.push_back(held.pop_front());
        wait_outputs(5000, p.name);

        // waiting for the next batch's first word: idle for store access
        wait_cycles(100);
        expect_reg(ADDR_STATUS, 32'h1, "starved last IN: STATUS while waiting");
        expect_reg(ADDR_CTRL, 32'h1, "starved last IN: CTRL while waiting");
        check_batches(p.name);
        ring_write(14'(SCRATCH_INSTR), 32'(round), EXPECT_OK, kind);
        read_reg(14'(SCRATCH_INSTR), data);
        if (data !== 32'(round))
          fail($sformatf("starved last IN: store word reads %08h while waiting, expected %08h",
                         data, round));
        stop(p.name);
        check_status(0, 0, p.name);
        if (attr_taken != model_attr_words())
          fail($sformatf("starved last IN: %0d attribute words taken at the port, the model used %0d",
                         attr_taken, model_attr_words()));
      end

      // an IN chosen by a LOOP that jumps over its body, with no word for it yet
      begin
        vs_program r;
        logic [127:0] held[$];

        r = new("starved IN after a branch", 0);
        r.mov_const(5, 16);
        r.in_(0);
        r.loop_begin(0);
        r.add(alu(OP_ADD, 5'd5, ALL, 5'd5, 5'd0, 8'd16, src(SEL_A), src(SEL_C)));
        r.loop_end();
        r.in_(1);
        r.out_reg(0);
        r.out_reg(1);
        r.out_reg(5);
        r.finish();
        load_watched(r);
        model_batches(r, r.base, 1, code, err_pc);
        for (int i = 0; i < 16; i++)
          held.push_front(attr_send_q.pop_back());
        start(r.base);
        wait_cycles(400);
        while (held.size() > 0)
          attr_send_q.push_back(held.pop_front());
        wait_outputs(5000, r.name);
        stop(r.name);
        check_batches(r.name);
      end

      // both stores loaded again, then a restart on the new program
      load_constants();
      q = starve_program("after the reload", 1);
      q.code[2][121:117] = 5'd7;
      load_watched(q);
      run_program(q, 3);
      check_batches(q.name);
    endtask

    // words that the model has taken from the attribute stream since the last reset
    function longint model_attr_words();
      return attr_generated - longint'(model_attr_q.size());
    endfunction

    // STREAMS UNDER BACK-PRESSURE
    // INs and OUTs back to back under random starvation and back-pressure. Every word that the
    // model sends must arrive once and in order, and the port must take exactly the words that
    // the model used.
    function vs_program streams_program();
      vs_program p;

      p = new("streams", 0);
      for (int r = 0; r < 4; r++)
        p.in_(r);
      p.out_reg(3);
      p.out_reg(0);
      p.add(alu(OP_ADD, 5'd5, ALL, 5'd0, 5'd1, 8'd0, src(SEL_A), src(SEL_B)));
      p.out_reg(1);
      p.out_reg(2);
      p.in_(4);
      p.out_reg(4, swizzle(3, 2, 1, 0));
      p.out_reg(5);
      p.in_(6, 4'b0011);
      p.in_(7);
      p.out_reg(7);
      p.out_reg(6, XYZW, 1'b1);
      p.finish();
      return p;
    endfunction

    task test_streams();
      vs_program p;
      int batches;

      bring_up();
      attr_special_percent = 5;
      p = streams_program();
      load_watched(p);
      batches = 0;
      for (int round = 0; round < 4; round++) begin
        attr_on_percent = rng.range(20, 90);
        attr_gap_percent = rng.range(0, 4);
        attr_gap_max = rng.range(1, 60);
        vary_on_percent = rng.range(10, 90);
        vary_gap_percent = rng.range(0, 4);
        vary_gap_max = rng.range(1, 60);
        $display("streams round %0d: attr %0d%% on, gaps to %0d; vary %0d%% ready, gaps to %0d",
                 round, attr_on_percent, attr_gap_max, vary_on_percent, vary_gap_max);
        run_program(p, 6);
        batches += 6;
      end
      if (attr_taken != model_attr_words())
        fail($sformatf("streams: %0d attribute words taken at the port, the model used %0d",
                       attr_taken, model_attr_words()));
    endtask

    // STORE READS
    // Each instruction fetches its fall-through in one slot, with its constant, and only those
    // with a branch target (IF, ELSE, ENDIF, LOOP, BREAK, ENDLOOP and END, whose target is the
    // start PC) fetch it in another. Both halves of each store are read together, and the run
    // starts with one fetch of the start PC.
    function vs_program fetch_program(bit branches);
      vs_program p;

      p = new(branches ? "fetch branches" : "fetch straight", branches ? 100 : 0);
      p.in_(0);
      if (branches) begin
        for (int i = 0; i < 6; i++) begin
          p.set_less(0, 7 + i);
          p.if_begin();
          p.else_begin();
          p.if_end();
        end
      end else begin
        for (int i = 0; i < 24; i++)
          p.add(alu(OP_ADD, 5'(1 + i % 8), ALL, 5'(i % 8), 5'd0, 8'(21 + i), src(SEL_A),
                    src(SEL_C)));
      end
      p.out_reg(3);
      p.finish();
      return p;
    endfunction

    task test_fetch();
      attr_vertex_words = 1'b1;
      bring_up();
      for (int kind = 0; kind < 2; kind++) begin
        vs_program p;
        int branches;
        int batches;
        longint instr_before;
        longint const_before;
        longint low;
        longint high;

        p = fetch_program(kind == 1);
        load_program(p);
        branches = 0;
        foreach (p.code[i])
          if ((p.code[i][127:122] >= OP_IF && p.code[i][127:122] <= OP_ENDLOOP)
              || p.code[i][127:122] == OP_END)
            branches++;
        batches = 4;
        instr_before = instr_reads;
        const_before = const_reads;
        run_program(p, batches);
        // two halves a fetch, and one fetch again for each wait for a first word
        low = 2 * (batches * (p.size() + branches) + 1);
        high = low + 2 * batches;
        $display("%s: %0d instruction and %0d constant store reads in %0d batches of %0d instructions, %0d with a target",
                 p.name, instr_reads - instr_before, const_reads - const_before, batches,
                 p.size(), branches);
        if (instr_reads - instr_before < low || instr_reads - instr_before > high)
          fail($sformatf("%s: %0d instruction store reads, %0d to %0d expected", p.name,
                         instr_reads - instr_before, low, high));
        if (const_reads - const_before < low || const_reads - const_before > high)
          fail($sformatf("%s: %0d constant store reads, %0d to %0d expected", p.name,
                         const_reads - const_before, low, high));
      end
    endtask

    // REGISTER-FILE ENABLES
    // A pass reads a copy when an operand that the opcode uses selects its register, all four
    // macros of the copy at once; pass 0 of a scalar opcode and pass 1 of OUT read nothing. A
    // component's macros are written once for each vertex of an instruction whose write mask has
    // it. Operands that an opcode does not use name registers here, which must not be read.
    function int operands_used(logic [5:0] op);
      if (op == OP_MAD)
        return 3;
      if (op == OP_MUL || op == OP_ADD || op == OP_DP3 || op == OP_DP4 || op == OP_MIN
          || op == OP_MAX || (op >= OP_SLT && op <= OP_SNE))
        return 2;
      if (op == OP_MOV || op == OP_FRC || op == OP_FLR || (op >= OP_RCP && op <= OP_LG2)
          || op == OP_OUT)
        return 1;
      return 0;
    endfunction

    function int reading_passes(logic [5:0] op);
      if ((op >= OP_RCP && op <= OP_LG2) || op == OP_OUT)
        return 1;
      return 2;
    endfunction

    function vs_program reads_program();
      vs_program p;

      p = new("register-file enables", 0);
      p.in_(1);
      p.in_(2, 4'b0110);
      p.add(alu(OP_MOV, 5'd3, ALL, 5'd1, 5'd2, 8'd0, src(SEL_A), src(SEL_B), src(SEL_B)));
      p.add(alu(OP_MOV, 5'd4, 4'b1000, 5'd1, 5'd2, 8'd17, src(SEL_C), src(SEL_A), src(SEL_B)));
      p.add(alu(OP_MUL, 5'd5, 4'b0011, 5'd1, 5'd2, 8'd0, src(SEL_B), src(SEL_B), src(SEL_A)));
      p.add(alu(OP_ADD, 5'd6, ALL, 5'd3, 5'd4, 8'd18, src(SEL_A), src(SEL_C), src(SEL_B)));
      p.add(alu(OP_MAD, 5'd7, 4'b0100, 5'd1, 5'd2, 8'd19, src(SEL_C), src(SEL_ZERO), src(SEL_B)));
      p.add(alu(OP_DP4, 5'd8, 4'b1001, 5'd5, 5'd6, 8'd0, src(SEL_A), src(SEL_B), src(SEL_A)));
      p.add(alu(OP_DP3, 5'd9, ALL, 5'd5, 5'd6, 8'd20, src(SEL_C), src(SEL_C), src(SEL_B)));
      p.add(alu(OP_RCP, 5'd10, ALL, 5'd1, 5'd2, 8'd0, src(SEL_A), src(SEL_B), src(SEL_B), 1'b0,
                2'd2));
      p.add(alu(OP_LG2, 5'd11, 4'b0010, 5'd1, 5'd2, 8'd0, src(SEL_B, XYZW, 1'b0, 1'b1), src(SEL_A),
                src(SEL_A), 1'b0, 2'd1));
      p.add(alu(OP_SGE, 5'd12, ALL, 5'd7, 5'd8, 8'd0, src(SEL_B), src(SEL_ZERO), src(SEL_A),
                1'b1, 2'd3));
      p.add(alu(OP_FLR, 5'd13, ALL, 5'd9, 5'd1, 8'd0, src(SEL_ZERO), src(SEL_A), src(SEL_B)));
      p.add(control(OP_NOP));
      p.add(alu(OP_NOP, 5'd14, ALL, 5'd1, 5'd2, 8'd0, src(SEL_A), src(SEL_B), src(SEL_A)));
      p.add(alu(OP_OUT, 5'd15, ALL, 5'd3, 5'd4, 8'd0, src(SEL_B), src(SEL_A), src(SEL_A)));
      p.add(alu(OP_OUT, 5'd15, ALL, 5'd10, 5'd11, 8'd0, src(SEL_A, swizzle(3, 2, 1, 0))));
      p.add(alu(OP_IN, 5'd16, 4'b1001, 5'd1, 5'd2, 8'd0, src(SEL_A), src(SEL_B), src(SEL_B)));
      p.add(alu(OP_MIN, 5'd17, ALL, 5'd12, 5'd13, 8'd0, src(SEL_A), src(SEL_A), src(SEL_B)));
      p.out_reg(17);
      p.finish();
      return p;
    endfunction

    task test_reads();
      vs_program p;
      int batches;
      longint expect_reads[2];
      longint expect_writes[4];
      longint reads_before[8];
      longint writes_before[8];

      bring_up();
      p = reads_program();
      load_program(p);
      batches = 3;
      expect_reads = '{0, 0};
      expect_writes = '{0, 0, 0, 0};
      foreach (p.code[i]) begin
        logic [5:0] op;
        bit uses[2];

        op = p.code[i][127:122];
        uses = '{1'b0, 1'b0};
        for (int k = 0; k < operands_used(op); k++) begin
          logic [1:0] sel;

          sel = p.code[i][91 - 12 * k -: 2];
          if (sel == SEL_A || sel == SEL_B)
            uses[sel] = 1'b1;
        end
        for (int copy = 0; copy < 2; copy++)
          if (uses[copy])
            expect_reads[copy] += 16 * reading_passes(op);
        if (vs_model_pkg::vs_writes_result(op))
          for (int k = 0; k < 4; k++)
            if (p.code[i][113 + k])
              expect_writes[k] += 16;
      end
      reads_before = file_reads;
      writes_before = file_writes;
      run_program(p, batches);
      for (int m = 0; m < 8; m++) begin
        longint reads;
        longint writes;

        reads = file_reads[m] - reads_before[m];
        writes = file_writes[m] - writes_before[m];
        if (reads != batches * expect_reads[m / 4])
          fail($sformatf("register file copy %s component %0d: %0d reads in %0d batches, %0d expected",
                         m < 4 ? "A" : "B", m % 4, reads, batches, batches * expect_reads[m / 4]));
        if (writes != batches * expect_writes[m % 4])
          fail($sformatf("register file copy %s component %0d: %0d writes in %0d batches, %0d expected",
                         m < 4 ? "A" : "B", m % 4, writes, batches, batches * expect_writes[m % 4]));
      end
      $display("register-file enables: %0d reads of copy A, %0d of copy B and %0d writes of x a batch",
               expect_reads[0], expect_reads[1], expect_writes[0]);
    endtask

    // STREAMS RIGHT AFTER A BRANCH
    // The stall for pass 0 of an IN or OUT is registered a cycle ahead, from the instruction
    // that the branch chooses. Each IN and OUT here is chosen by a LOOP that jumps over its body,
    // an ENDLOOP that leaves its loop, or an ENDIF, and follows another IN or OUT that leaves the
    // attribute FIFO empty or the varying FIFO full.
    function vs_program branch_stream_program();
      vs_program p;

      p = new("streams after branches", 0);
      p.in_(0);
      p.out_reg(0);
      p.loop_begin(0);
      p.add(alu(OP_ADD, 5'd5, ALL, 5'd5, 5'd0, 8'd16, src(SEL_A), src(SEL_C)));
      p.loop_end();
      p.out_reg(0, swizzle(3, 2, 1, 0));
      p.loop_begin(2);
      p.add(alu(OP_ADD, 5'd6, ALL, 5'd0, 5'd0, 8'd16, src(SEL_A), src(SEL_C)));
      p.loop_end();
      p.out_reg(6);
      p.in_(1);
      p.loop_begin(0);
      p.add(alu(OP_ADD, 5'd7, ALL, 5'd7, 5'd0, 8'd16, src(SEL_A), src(SEL_C)));
      p.loop_end();
      p.in_(2);
      p.loop_begin(1);
      p.add(alu(OP_ADD, 5'd8, ALL, 5'd1, 5'd0, 8'd16, src(SEL_A), src(SEL_C)));
      p.loop_end();
      p.in_(3);
      p.set_less(0, 7);
      p.if_begin();
      p.add(alu(OP_MOV, 5'd9, ALL, 5'd2, 5'd0, 8'd0, src(SEL_A)));
      p.if_end();
      p.out_reg(1);
      p.set_less(0, 20);
      p.if_begin();
      p.add(alu(OP_MOV, 5'd9, ALL, 5'd3, 5'd0, 8'd0, src(SEL_A)));
      p.if_end();
      p.in_(4);
      p.out_reg(2);
      p.out_reg(3);
      p.out_reg(4);
      p.out_reg(8);
      p.out_reg(9);
      p.finish();
      return p;
    endfunction

    task test_branch_stream();
      vs_program p;
      int attr_on[4] = '{100, 3, 3, 15};
      int vary_on[4] = '{3, 100, 3, 60};

      bring_up();
      attr_vertex_words = 1'b1;
      attr_special_percent = 3;
      p = branch_stream_program();
      load_program(p);
      // A slow stream leaves the FIFO as the last IN or OUT left it through the branch.
      foreach (attr_on[round]) begin
        attr_on_percent = attr_on[round];
        vary_on_percent = vary_on[round];
        run_program(p, 6);
      end
    endtask

    // A CORE RESET INSIDE A LOOP
    // A core reset in the middle of a loop and of an IF stops the sequencer, and the next batch
    // starts with both stacks empty, so an ENDLOOP, BREAK, ELSE or ENDIF at its start is an error.
    task test_loop_reset();
      vs_program p;
      vs_program q;
      int code;
      int unsigned err_pc;

      bring_up();
      attr_vertex_words = 1'b1;
      p = control_start("reset inside a loop", 0);
      p.set_less(0, 15);
      p.if_begin();
      p.loop_begin(200);
      p.set_less(0, 15);
      p.if_begin();
      p.loop_begin(200);
      mark(p);
      p.loop_end();
      p.if_end();
      p.loop_end();
      p.if_end();
      control_finish(p);
      load_program(p);
      for (int round = 0; round < 4; round++) begin
        logic [5:0] first_op;
        int expected;

        model_batches(p, p.base, 1, code, err_pc);
        start(p.base);
        wait_cycles(400 + 50 * round);
        at_phase(1'b0, 0.4 * period_ns);
        vif.rst_n = 1'b0;
        forget_core_state();
        wait_cycles(4);
        vif.rst_n = 1'b1;
        wait_cycles(8);
        drain_for_reset();
        after_core_reset("after a reset inside a loop");

        // the first batch after the reset
        first_op = round == 0 ? OP_ENDLOOP : round == 1 ? OP_BREAK : round == 2 ? OP_ENDIF : OP_ELSE;
        expected = first_op == OP_ENDIF || first_op == OP_ELSE ? 2 : 4;
        q = new($sformatf("opcode %02h first after the reset", first_op), 300);
        q.add(control(first_op, 301));
        q.in_(0);
        q.finish();
        run_error(q, expected);
        init_registers();
      end
    endtask

    // STREAMS CHOSEN BY A BRANCH
    // The stall for pass 0 of vertex 0 is registered a cycle ahead from the instruction that the
    // branch chooses, not from the one it passes over. An IN on an empty attribute FIFO, or an
    // OUT on a full varying FIFO, after an IF that jumps to its ENDIF, after a LOOP of count 0
    // and after a loop that ran once waits in the same way in each case, so the batch must end
    // the same number of cycles after the stream is opened again. The ENDIF lies outside every
    // loop, so its target is the instruction after it, and both of its candidates are the IN or
    // OUT.
    function vs_program lookahead_program(bit out, int variant);
      vs_program p;
      string stream;

      if (out)
        stream = "OUT";
      else
        stream = "IN";
      p = new($sformatf("starved %s, lead-in %0d", stream, variant), 100 * variant + (out ? 300 : 0));
      p.in_(0);
      if (out)
        p.out_reg(0);
      if (variant == 0)
        p.if_begin();
      else
        p.loop_begin(variant - 1);
      p.add(alu(OP_ADD, 5'd5, ALL, 5'd0, 5'd0, 8'd16, src(SEL_A), src(SEL_C)));
      if (variant == 0)
        p.if_end();
      else
        p.loop_end();
      if (out) begin
        p.out_reg(0, swizzle(3, 2, 1, 0));
      end else begin
        p.in_(1);
        p.out_reg(1);
        p.out_reg(0);
      end
      p.out_reg(5);
      p.finish();
      return p;
    endfunction

    // Runs one batch with the stream held: for IN the attribute words of the last IN, for OUT
    // the varying port once it has taken the given number of words. Returns the cycles from the
    // release to the last varying word.
    task run_held(vs_program p, bit out, int taken, output longint latency);
      logic [127:0] held[$];
      longint released;
      longint first;
      int code;
      int unsigned err_pc;

      model_batches(p, p.base, 1, code, err_pc);
      if (!out)
        for (int i = 0; i < 16; i++)
          held.push_front(attr_send_q.pop_back());
      first = vary_taken;
      start(p.base);
      if (out) begin
        while (vary_taken < first + taken)
          @(posedge vif.clk);
        vary_on_percent = 0;
      end
      wait_cycles(400);
      if (attr_send_q.size() != 0)
        fail($sformatf("%s: %0d attribute words not taken before the release", p.name,
                       attr_send_q.size()));
      released = cycle;
      vary_on_percent = 100;
      while (held.size() > 0)
        attr_send_q.push_back(held.pop_front());
      wait_outputs(5000, p.name);
      latency = cycle - released;
      stop(p.name);
      check_batches(p.name);
    endtask

    task test_lookahead();
      vs_program programs[2][3];
      longint latency[3];

      bring_up();
      attr_vertex_words = 1'b1;
      for (int out = 0; out < 2; out++)
        for (int variant = 0; variant < 3; variant++) begin
          programs[out][variant] = lookahead_program(out, variant);
          load_watched(programs[out][variant]);
        end

      // The varying port closes after 7 or 8 words, once the first OUT has pushed its last word,
      // which leaves the FIFO full or with one free entry at the branch.
      for (int round = 0; round < 3; round++) begin
        bit out;

        out = round > 0;
        for (int variant = 0; variant < 3; variant++) begin
          run_held(programs[out][variant], out, round + 6, latency[variant]);
          $display("%s: last varying word %0d cycles after the release",
                   programs[out][variant].name, latency[variant]);
        end
        for (int variant = 1; variant < 3; variant++)
          if (latency[variant] != latency[0])
            fail($sformatf("%s: last varying word %0d cycles after the release, %0d after the ENDIF",
                           programs[out][variant].name, latency[variant], latency[0]));
      end
    endtask

    // RING SLOTS
    // Ring edges are counted from time zero. While watching, each request gets the edge at which
    // the node took it and the edge at which its response was seen at ring_out, one edge after the
    // node loaded it, so a refusal in the request's own slot is seen one edge after the request.
    // Both edges also get the number of clk edges before them.
    int ring_count = 0;
    bit watching = 1'b0;
    int taken_edge[int];
    int answer_edge[int];
    longint taken_cycle[int];
    longint answer_cycle[int];
    longint edge_cycle = 0;      // clk edges before the last ring edge

    // Called at every ring_clk edge before the ring agent, with the flit that the node samples.
    function void ring_watch(logic ring_in_valid);
      ring_count++;
      if (watching) begin
        foreach (taken_edge[id])
          if (!answer_edge.exists(id) && done.exists(id)) begin
            answer_edge[id] = ring_count - 1;
            answer_cycle[id] = edge_cycle;
          end
        if (ring_in_valid === 1'b1 && in_is_request) begin
          taken_edge[in_req.id] = ring_count;
          taken_cycle[in_req.id] = cycle;
        end
      end
      edge_cycle = cycle;
    endfunction

    function void watch_start();
      taken_edge.delete();
      answer_edge.delete();
      taken_cycle.delete();
      answer_cycle.delete();
      watching = 1'b1;
    endfunction

    function bit refused_at_once(int id);
      return taken_edge.exists(id) && answer_edge.exists(id) && done_kind.exists(id)
             && answer_edge[id] == taken_edge[id] + 1 && done_kind[id] == KIND_ERROR;
    endfunction

    task wait_answered(string what, int ids[$]);
      int waited;

      waited = 0;
      foreach (ids[i])
        while (!answer_edge.exists(ids[i])) begin
          @(posedge vif.ring_clk);
          waited++;
          if (waited == 400) begin
            fail($sformatf("%s: request %0d not answered after %0d ring cycles", what, i, waited));
            return;
          end
        end
    endtask

    function string answer_text(int id);
      string answer;

      if (!taken_edge.exists(id))
        return "never taken";
      if (!answer_edge.exists(id) || !done_kind.exists(id))
        return "not answered";
      answer = done_kind[id] == KIND_ERROR ? "an error" : "a response";
      return $sformatf("answered with %s at edge +%0d", answer, answer_edge[id] - taken_edge[id]);
    endfunction

    // Every request in ids must be refused in its own slot. Reports the first few and a count.
    function void expect_refused(string what, int ids[$], int from_edge, string since);
      int wrong;

      wrong = 0;
      foreach (ids[i])
        if (!refused_at_once(ids[i])) begin
          if (wrong < 3)
            fail($sformatf("%s: request %0d taken at ring edge %0d after %s, %s, expected an error in its own slot",
                           what, i, taken_edge.exists(ids[i]) ? taken_edge[ids[i]] - from_edge : -1,
                           since, answer_text(ids[i])));
          wrong++;
        end
      if (wrong > 0)
        fail($sformatf("%s: %0d of %0d requests not refused in their own slot", what, wrong,
                       ids.size()));
    endfunction

    // SCRATCH WORDS
    // Store words that the reset cases write. Each holds a known value first, so that a write that
    // was answered with an error but performed shows when the word is read back.
    int scratch_next = 0;
    logic [13:0] touched[$];

    task prime_scratch();
      for (int a = 0; a < 256; a++) begin
        send(KIND_WRITE, 14'(SCRATCH_INSTR + a), rng.next(), EXPECT_OK);
        send(KIND_WRITE, 14'(SCRATCH_CONST + a), rng.next(), EXPECT_OK);
      end
      ring_sync();
    endtask

    function logic [13:0] scratch(bit constant);
      logic [13:0] addr;

      addr = 14'((constant ? SCRATCH_CONST : SCRATCH_INSTR) + scratch_next % 256);
      scratch_next++;
      touched.push_back(addr);
      return addr;
    endfunction

    task read_back();
      foreach (touched[i])
        send(KIND_READ, touched[i], 32'h0, EXPECT_OK, CHECK_SHADOW);
      ring_sync();
      touched.delete();
    endtask

    // A request of each kind that a host may send during a core reset, in turn: writes of START_PC,
    // CTRL with the run bit and a word of each store while idle, and reads.
    function int post_mixed(int i, int outcome);
      case (i % 8)
        0: return post(KIND_WRITE, ADDR_START_PC, 32'(60 + i), outcome);
        1: return post(KIND_READ, ADDR_STATUS, 32'h0, outcome);
        2: return post(KIND_WRITE, scratch(1'b0), rng.next(), outcome);
        3: return post(KIND_WRITE, ADDR_CTRL, 32'h1, outcome);
        4: return post(KIND_WRITE, scratch(1'b1), rng.next(), outcome);
        5: return post(KIND_READ, ADDR_BATCHES, 32'h0, outcome);
        6: return post(KIND_READ, 14'(SCRATCH_INSTR + scratch_next % 256), 32'h0, outcome);
        default: return post(KIND_WRITE, scratch(1'b0), rng.next(), outcome);
      endcase
    endfunction

    // THE END OF A CORE RESET
    // A request goes out in every ring slot while the core leaves reset. A stopped core clock
    // starts before rst_n rises, or after it with pin_first. The core leaves reset at the second
    // clk edge after both, and the node's view of the reset ends at the second ring_clk edge after
    // that, so the node must refuse every request that it takes up to that edge and serve those
    // from the third on.
    task end_core_reset(string what, bit stopped, bit pin_first, real phase);
      int stream[$];
      bit is_read[$];
      int left;
      int first_slot;
      int last_slot;
      int refused;

      for (int i = 0; i < 20; i++) begin
        is_read.push_back(i % 2 == 0);
        if (i % 2 == 0)
          stream.push_back(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_EITHER, CHECK_STATUS));
        else
          stream.push_back(post(KIND_WRITE, scratch(i % 4 == 3), rng.next(), EXPECT_EITHER));
      end
      repeat (4)
        @(posedge vif.ring_clk);
      if (stopped && pin_first) begin
        at_phase(1'b1, phase * ring_period_ns);
        vif.rst_n = 1'b1;
        repeat (2)
          @(posedge vif.ring_clk);
        vif.clock_hold = 1'b0;
      end else begin
        if (stopped) begin
          vif.clock_hold = 1'b0;
          wait_cycles(12);
        end
        at_phase(1'b0, phase * period_ns);
        vif.rst_n = 1'b1;
      end
      repeat (2)
        @(posedge vif.clk);
      left = ring_count;
      ring_sync();

      first_slot = 1000;
      last_slot = -1000;
      refused = 0;
      foreach (stream[i]) begin
        int id;
        int slot;

        id = stream[i];
        if (!taken_edge.exists(id) || !done_kind.exists(id)) begin
          fail($sformatf("%s: request %0d of the release stream %s", what, i, answer_text(id)));
          continue;
        end
        slot = taken_edge[id] - left;
        first_slot = slot < first_slot ? slot : first_slot;
        last_slot = slot > last_slot ? slot : last_slot;
        if (slot <= 2) begin
          if (!refused_at_once(id))
            fail($sformatf("%s: %s taken at ring edge %0d after the core left reset, %s, expected an error in its own slot",
                           what, is_read[i] ? "STATUS read" : "store write", slot, answer_text(id)));
          refused++;
        end else if (done_kind[id] != KIND_OK) begin
          fail($sformatf("%s: %s taken at ring edge %0d after the core left reset, %s, expected to be served",
                         what, is_read[i] ? "STATUS read" : "store write", slot, answer_text(id)));
        end else if (is_read[i] && done_data[id] !== 32'h1) begin
          fail($sformatf("%s: STATUS read taken at ring edge %0d after the core left reset reads %08h, expected 00000001",
                         what, slot, done_data[id]));
        end
      end
      if (first_slot > 0 || last_slot < 4)
        fail($sformatf("bench: %s: the release stream covers ring edges %0d to %0d after the core left reset, not 0 to 4",
                       what, first_slot, last_slot));
      $display("%s: %0d requests refused up to the second ring edge after the core left reset, served from edge 3 to %0d",
               what, refused, last_slot);
    endtask

    // BOTH RESETS WITH THE CORE CLOCK STOPPED
    // Both resets are asserted and the ring reset released while the core clock is stopped. The
    // crossing pointers stand at a request count that is not a multiple of eight beforehand. The
    // core is in reset, so the node must refuse every request at once in its own slot, from the
    // third ring edge after its reset on, and take none into the crossing. Once the core leaves
    // reset none of their writes may show, and the crossing must be empty: with the core clock
    // stopped again it takes exactly eight of twelve requests.
    task test_joint_reset();
      vs_program p;
      longint cleared;

      bring_up();
      p = lookahead_program(1'b0, 1);
      load_program(p);
      prime_scratch();
      cleared = 0;
      for (int round = 0; round < 3; round++) begin
        string what;
        int place;
        int refused;
        int released;
        int ids[$];
        logic [31:0] data;

        what = $sformatf("joint reset %0d", round);
        place = 3 + 2 * round;
        while ((responses - refusals - cleared) % 8 != place)
          read_reg(ADDR_STATUS, data);
        ring_sync();
        cleared = responses - refusals;
        vif.clock_hold = 1'b1;
        repeat (3)
          @(posedge vif.ring_clk);
        at_phase(1'b1, 3.1 + 5.0 * round);
        vif.rst_n = 1'b0;
        vif.ring_rst_n = 1'b0;
        forget_core_state();
        void'(forget_ring_requests());
        repeat (2)
          @(posedge vif.ring_clk);
        watch_start();

        // the first request at the node's first flit, or a few edges later
        if (round == 0)
          for (int i = 0; i < 12; i++)
            ids.push_back(post_mixed(i, EXPECT_ERROR));
        #(4.3);
        vif.ring_rst_n = 1'b1;
        released = ring_count;
        if (round != 0) begin
          repeat (round + 2)
            @(posedge vif.ring_clk);
          for (int i = 0; i < 12; i++)
            ids.push_back(post_mixed(i, EXPECT_ERROR));
        end
        repeat (30)
          @(posedge vif.ring_clk);
        if (foreground_pending != 0)
          fail($sformatf("%s: %0d requests not answered with the core clock stopped", what,
                         foreground_pending));
        expect_refused(what, ids, released, "the ring reset");
        refused = 0;
        foreach (ids[i])
          refused += refused_at_once(ids[i]);
        $display("%s: first request taken at ring edge %0d after the ring reset, %0d of 12 refused in their own slot",
                 what, taken_edge.exists(ids[0]) ? taken_edge[ids[0]] - released : -1, refused);

        end_core_reset(what, 1'b1, round == 1, 0.15 + 0.3 * round);
        watching = 1'b0;
        after_core_reset(what);
        read_back();

        refused = refusals;
        vif.clock_hold = 1'b1;
        repeat (3)
          @(posedge vif.ring_clk);
        for (int i = 0; i < 12; i++)
          if (i % 3 == 1)
            void'(post(KIND_WRITE, scratch(1'b0), rng.next(), EXPECT_EITHER));
          else
            void'(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_EITHER, CHECK_STATUS));
        repeat (30)
          @(posedge vif.ring_clk);
        refused = refusals - refused;
        vif.clock_hold = 1'b0;
        ring_sync();
        if (refused != 4)
          fail($sformatf("%s: after the reset the request FIFO took %0d of 12 requests with the core clock stopped, expected 8",
                         what, 12 - refused));
        read_back();
        init_registers();
        run_program(p, 1);
      end
    endtask

    // A CORE RESET ALONE
    // Responses are held in the response FIFO by foreign flits in every free slot. Requests then
    // wait in the crossing, with the core clock stopped or running, and rst_n falls with ring_clk
    // running. Requests that arrive from the third ring edge after the fall must be refused in
    // their own slot, and those that waited, or came at the first two edges, answered with an
    // error in request order once the core serves them. With the clock stopped none can be
    // served before it runs again. The held responses must leave as normal during the reset. No
    // write answered with an error may show afterwards.
    task core_reset_round(string what, bit stopped, bit pin_first, bit late, real fall_phase,
                          real release_phase);
      int queued[$];
      int waiting[$];
      int arriving[$];
      int fall;
      int after_fall;
      int refused;
      logic [13:0] word;

      watch_start();
      ring_other_percent = 100;
      word = scratch(1'b0);
      queued.push_back(post(KIND_WRITE, word, 32'hA5A5_0000 + 32'(scratch_next), EXPECT_OK));
      queued.push_back(post(KIND_READ, word, 32'h0, EXPECT_OK, CHECK_SHADOW));
      queued.push_back(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK, CHECK_STATUS));
      queued.push_back(post(KIND_WRITE, ADDR_START_PC, 32'h0AB, EXPECT_OK));
      queued.push_back(post(KIND_READ, ADDR_START_PC, 32'h0, EXPECT_OK));
      queued.push_back(post(KIND_READ, scratch(1'b1), 32'h0, EXPECT_OK, CHECK_SHADOW));
      queued.push_back(post(KIND_READ, ADDR_BATCHES, 32'h0, EXPECT_OK));
      repeat (40)
        @(posedge vif.ring_clk);

      // requests waiting in the crossing, then the reset
      if (stopped) begin
        vif.clock_hold = 1'b1;
        repeat (3)
          @(posedge vif.ring_clk);
      end
      waiting.push_back(post(KIND_WRITE, ADDR_CTRL, 32'h1, stopped ? EXPECT_ERROR : EXPECT_EITHER));
      waiting.push_back(post(KIND_WRITE, ADDR_START_PC, 32'h155, stopped ? EXPECT_ERROR : EXPECT_EITHER));
      waiting.push_back(post(KIND_WRITE, scratch(1'b0), rng.next(), stopped ? EXPECT_ERROR : EXPECT_EITHER));
      while (ring_send_q.size() > 0)
        @(posedge vif.ring_clk);
      #(1.0);
      if (!late)
        for (int i = 0; i < 8; i++)
          arriving.push_back(post_mixed(i, EXPECT_ERROR));
      at_phase(1'b1, fall_phase * ring_period_ns);
      vif.rst_n = 1'b0;
      fall = ring_count;
      forget_core_state();
      if (late) begin
        repeat (2)
          @(posedge vif.ring_clk);
        for (int i = 0; i < 8; i++)
          arriving.push_back(post_mixed(i, EXPECT_ERROR));
      end
      // the bench records the last refusal three edges after the last request leaves the queue
      while (ring_send_q.size() > 0)
        @(posedge vif.ring_clk);
      repeat (4)
        @(posedge vif.ring_clk);
      ring_other_percent = 0;

      // the held responses leave while the core is in reset
      wait_answered(what, queued);
      after_fall = 0;
      foreach (queued[i])
        if (answer_edge.exists(queued[i]) && answer_edge[queued[i]] > fall)
          after_fall++;
      if (done_data.exists(queued[4]) && done_data[queued[4]] !== 32'h0AB)
        fail($sformatf("%s: START_PC reads %08h before the reset, expected 000000AB", what,
                       done_data[queued[4]]));
      if (after_fall == 0)
        fail($sformatf("bench: %s: no held response left after rst_n fell", what));
      if (ring_count - fall < 4)
        fail($sformatf("bench: %s: rst_n low for only %0d ring edges", what, ring_count - fall));

      foreach (waiting[i])
        if (!taken_edge.exists(waiting[i]) || taken_edge[waiting[i]] > fall)
          fail($sformatf("bench: %s: waiting request %0d taken after rst_n fell", what, i));
      if (stopped)
        foreach (waiting[i])
          if (done.exists(waiting[i]))
            fail($sformatf("%s: waiting request %0d %s while the core clock was stopped",
                           what, i, answer_text(waiting[i])));
      foreach (arriving[i]) begin
        int at;

        at = taken_edge.exists(arriving[i]) ? taken_edge[arriving[i]] - fall : -1;
        if (at < 1)
          fail($sformatf("bench: %s: request %0d taken at ring edge %0d after the fall", what, i, at));
        else if (at >= 3 && !refused_at_once(arriving[i]))
          fail($sformatf("%s: request %0d taken at ring edge %0d after rst_n fell, %s, expected an error in its own slot",
                         what, i, at, answer_text(arriving[i])));
      end
      refused = 0;
      foreach (arriving[i])
        refused += refused_at_once(arriving[i]);
      $display("%s: %0d held responses left after the fall, requests arriving from ring edge %0d after it, %0d of 8 refused in their own slot",
               what, after_fall, taken_edge.exists(arriving[0]) ? taken_edge[arriving[0]] - fall : -1,
               refused);

      end_core_reset(what, stopped, pin_first, release_phase);
      watching = 1'b0;
      after_core_reset(what);
      read_back();
    endtask

    task test_core_reset();
      vs_program p;

      bring_up();
      p = lookahead_program(1'b0, 1);
      load_program(p);
      prime_scratch();
      core_reset_round("core reset, clock stopped, started in reset", 1'b1, 1'b0, 1'b0, 0.12, 0.4);
      core_reset_round("core reset, clock stopped, started after rst_n", 1'b1, 1'b1, 1'b1, 0.55, 0.3);
      core_reset_round("core reset, clock stopped, late arrivals", 1'b1, 1'b0, 1'b1, 0.81, 0.75);
      core_reset_round("core reset, clock stopped, started after rst_n at another phase", 1'b1,
                       1'b1, 1'b0, 0.33, 0.9);
      core_reset_round("core reset, clock running", 1'b0, 1'b0, 1'b0, 0.27, 0.2);
      core_reset_round("core reset, clock running, late arrivals", 1'b0, 1'b0, 1'b1, 0.68, 0.65);
      init_registers();
      run_program(p, 1);
    endtask

    // START_PC WRITTEN WHILE BATCHES RUN
    // Batches run back to back while START_PC is written to another program, at a point that
    // moves across the batch from trial to trial, so that it also falls after END has fetched
    // its target. Each batch must be wholly one program or the other, the old one until the
    // switch and the new one from the batch after the one that the write was served in, or the
    // one after that.
    localparam int SWITCH_BASE = 200;

    function vs_program switch_program(int base, bit second);
      vs_program p;

      p = new(second ? "START_PC new" : "START_PC old", base);
      p.in_(0);
      if (second)
        p.out_reg(0, swizzle(3, 2, 1, 0), 1'b1);
      else
        p.out_reg(0);
      for (int i = 0; i < 3; i++)
        p.add(control(OP_NOP));
      p.finish();
      return p;
    endfunction

    task test_startpc();
      vs_program first;
      vs_program second;
      longint counter;
      int switched_late;

      bring_up();
      first = switch_program(0, 1'b0);
      second = switch_program(SWITCH_BASE, 1'b1);
      load_program(first);
      load_program(second);
      counter = 0;
      switched_late = 0;
      for (int offset = 0; offset < 192; offset += 7) begin
        logic [127:0] sent[$];
        int seen_at_write;
        int old_batches;
        bit wrong;
        logic [1:0] kind;

        write_reg(ADDR_START_PC, 32'h0);
        for (int i = 0; i < 16 * 6; i++) begin
          logic [127:0] word;

          word = {f32(real'(counter + 3)), f32(real'(counter + 2)), f32(real'(counter + 1)),
                  f32(real'(counter))};
          counter++;
          sent.push_back(word);
          attr_send_q.push_back(word);
        end
        idle_from = -1;
        write_reg(ADDR_CTRL, 32'h1);
        while (got_q.size() < 17)
          @(posedge vif.clk);
        wait_cycles(offset);
        ring_write(ADDR_START_PC, 32'(SWITCH_BASE), EXPECT_OK, kind);
        seen_at_write = (got_q.size() + 15) / 16;
        for (int i = 0; i < 20000 && got_q.size() < 16 * 6; i++)
          @(posedge vif.clk);
        write_reg(ADDR_CTRL, 32'h0);
        wait_idle("START_PC written while batches run");
        if (got_q.size() != 16 * 6) begin
          fail($sformatf("START_PC trial %0d: %0d varying words, 96 expected", offset,
                         got_q.size()));
          got_q.delete();
          got_cycle_q.delete();
          continue;
        end

        // batch by batch: the old program's words, then the new one's
        old_batches = 0;
        wrong = 1'b0;
        for (int b = 0; b < 6; b++) begin
          bit is_old;
          bit is_new;

          is_old = 1'b1;
          is_new = 1'b1;
          for (int v = 0; v < 16; v++) begin
            logic [127:0] word;
            logic [127:0] got;

            word = sent[16 * b + v];
            got = got_q[16 * b + v];
            is_old &= got === word;
            is_new &= got === {~word[31], word[30:0], ~word[63], word[62:32], ~word[95], word[94:64],
                               ~word[127], word[126:96]};
          end
          if (is_old && old_batches == b)
            old_batches++;
          else if (!is_new)
            wrong = 1'b1;
        end
        got_q.delete();
        got_cycle_q.delete();
        batches_since_reset += 6;
        if (wrong || old_batches < seen_at_write || old_batches > seen_at_write + 1
            || old_batches == 6)
          fail($sformatf("START_PC trial %0d: %0d batches of the old program, the write served with %0d batches begun%s",
                         offset, old_batches, seen_at_write,
                         wrong ? ", and a batch that is neither program" : ""));
        if (old_batches == seen_at_write + 1)
          switched_late++;
      end
      check_batches("START_PC written while batches run");
      $display("START_PC written while batches run: %0d of %0d trials switched a batch later",
               switched_late, (192 + 6) / 7);
    endtask

    // AN ERROR AND A RESTART IN THE DRAIN WINDOW
    // The failed batch writes a dot product and a scalar result and sets the predicates of
    // vertices 10 to 15 from component w, which pass 1 computes, just before an illegal opcode.
    // STATUS reads and CTRL writes setting the run bit go out back to back from before the error
    // until after the restart, so that some are served while the pipe drains. The restart must
    // wait for the drain and run as a fresh batch, with every predicate clear.
    localparam int FAIL_BASE  = 100;
    localparam int FRESH_BASE = 200;

    task test_drain();
      vs_program failing;
      vs_program fresh;
      int code;
      int unsigned err_pc;
      int ids[$];
      bit is_ctrl[$];
      int in_window;
      int errors_shown;
      bit halted;
      bit restarted;
      logic [31:0] error_status;

      bring_up();
      attr_vertex_words = 1'b1;
      attr_special_percent = 0;

      failing = new("drain failing", FAIL_BASE);
      failing.in_(0);
      failing.mov_const(2, 20);
      failing.add(alu(OP_MOV, 5'd6, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A, splat(0))));
      failing.out_reg(2);
      failing.add(alu(OP_DP4, 5'd3, ALL, 5'd0, 5'd0, 8'd22, src(SEL_A), src(SEL_C)));
      failing.add(alu(OP_RCP, 5'd4, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A), src(SEL_ZERO),
                      src(SEL_ZERO), 1'b0, 2'd1));
      failing.set_not_less(6, 9, 3);
      failing.add(alu(6'h3E, 5'd5, ALL, 5'd0, 5'd0, 8'd0, src(SEL_A)));

      fresh = new("drain fresh", FRESH_BASE);
      fresh.if_begin();
      fresh.mov_const(2, 16);
      fresh.if_end();
      fresh.in_(7);
      fresh.out_reg(2);
      fresh.out_reg(7);
      fresh.finish();
      load_program(failing);
      load_program(fresh);
      error_status = {7'b0, 9'(FAIL_BASE + 7), 8'b0, 4'd6, 4'b0001};
      errors_shown = 0;

      for (int round = 0; round < 3; round++) begin
        int unsigned ignored_pc;

        model_batches(failing, FAIL_BASE, 1, code, err_pc);
        if (code != 6 || err_pc != FAIL_BASE + 7)
          fail($sformatf("bench: the failing program gives error %0d at %0d in the model", code,
                         err_pc));
        model_batches(fresh, FRESH_BASE, 1, code, ignored_pc);
        start(FAIL_BASE);
        write_reg(ADDR_START_PC, 32'(FRESH_BASE));
        wait_cycles(30 + 7 * round);

        // requests back to back across the error, the drain and the restart
        ids.delete();
        is_ctrl.delete();
        for (int i = 0; i < 90; i++) begin
          ids.push_back(post(KIND_READ, ADDR_STATUS, 32'h0, EXPECT_OK));
          is_ctrl.push_back(1'b0);
          if (i % 2 == round % 2) begin
            ids.push_back(post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK));
            is_ctrl.push_back(1'b1);
          end
        end
        // STATUS reads busy while the failed batch runs, idle from edge E+2 (with the error
        // until a CTRL write clears it), and busy again once the restarted batch runs.
        in_window = 0;
        halted = 1'b0;
        restarted = 1'b0;
        foreach (ids[i]) begin
          logic [1:0] kind;
          logic [31:0] data;

          ring_wait(ids[i], kind, data);
          if (is_ctrl[i]) begin
            if (halted && !restarted)
              in_window++;
          end else if (!halted) begin
            if (data === error_status) begin
              errors_shown++;
              halted = 1'b1;
            end else if (data === 32'h1) begin
              halted = 1'b1;
            end else if (data !== 32'h0) begin
              fail($sformatf("drain round %0d: STATUS %08h before the error", round, data));
            end
          end else if (!restarted) begin
            if (data === 32'h0)
              restarted = 1'b1;
            else if (data === error_status)
              errors_shown++;
            else if (data !== 32'h1)
              fail($sformatf("drain round %0d: STATUS %08h after the error", round, data));
          end else if (data !== 32'h0 && data !== 32'h1) begin
            fail($sformatf("drain round %0d: STATUS %08h after the restart", round, data));
          end
        end
        if (!halted || !restarted || in_window == 0)
          fail($sformatf("drain round %0d: halt %0sseen, restart %0sseen, %0d CTRL writes served between them",
                         round, halted ? "" : "not ", restarted ? "" : "not ", in_window));
        else
          $display("drain round %0d: %0d CTRL writes served between the error and the restart",
                   round, in_window);
        wait_outputs(4000, fresh.name);
        stop(fresh.name);
        check_batches(fresh.name);
      end
      if (errors_shown == 0)
        fail("drain: no STATUS read showed the error");
    endtask
    // RESPONSE ORDER
    // Each request of a round, with the response that the interface gives it.
    typedef struct {
      int id;
      logic [7:0] tag;
      string name;
      logic [1:0] kind;
      logic [31:0] data;
    } answer_t;

    localparam int ORDER_KINDS = 12;

    answer_t round_q[$];
    logic [31:0] start_pc_now;
    int order_word = 0;

    function string kind_text(logic [1:0] kind);
      return kind == KIND_OK ? "a response" : kind == KIND_ERROR ? "an error" : "no answer";
    endfunction

    function answer_t queue(string name, logic [1:0] kind, logic [13:0] addr, logic [31:0] data,
                            logic [1:0] answer_kind, logic [31:0] answer_data);
      answer_t a;
      int check;

      check = kind == KIND_READ && is_store(addr) ? CHECK_SHADOW : CHECK_NONE;
      a.id = post(kind, addr, data, answer_kind == KIND_OK ? EXPECT_OK : EXPECT_ERROR, check);
      a.tag = ring_send_q[$].tag;
      a.name = name;
      a.kind = answer_kind;
      a.data = answer_data;
      return a;
    endfunction

    // Reads take the upper half of the scratch words and writes the lower, so that no read of a
    // round meets a write of it.
    function answer_t queue_store_read(bit constant, string name);
      logic [13:0] addr;

      addr = 14'((constant ? SCRATCH_CONST : SCRATCH_INSTR) + 128 + rng.range(0, 127));
      if (!shadow.exists(int'(addr)))
        fail($sformatf("bench: store word %04h has no known value", addr));
      return queue($sformatf("%s of %04h", name, addr), KIND_READ, addr, 32'h0, KIND_OK,
                   shadow[int'(addr)]);
    endfunction

    function answer_t queue_store_write(bit constant);
      logic [13:0] addr;
      string store;

      addr = 14'((constant ? SCRATCH_CONST : SCRATCH_INSTR) + order_word % 128);
      order_word++;
      touched.push_back(addr);
      store = "instruction";
      if (constant)
        store = "constant";
      return queue($sformatf("%s-store write of %04h", store, addr), KIND_WRITE, addr, rng.next(),
                   KIND_OK, 32'h0);
    endfunction

    function answer_t queue_kind(int k);
      logic [31:0] value;
      logic [13:0] addr;

      value = rng.next();
      addr = rng.chance(50) ? 14'(rng.range('h0C00, 'h0FFF)) : 14'(rng.range('h1004, 'h3FFF));
      case (k)
        0: return queue_store_write(1'b0);
        1: return queue_store_write(1'b1);
        2: return queue("START_PC read", KIND_READ, ADDR_START_PC, 32'h0, KIND_OK, start_pc_now);
        3: begin
          start_pc_now = value & 32'h1FF;
          return queue($sformatf("START_PC write of %08h", value), KIND_WRITE, ADDR_START_PC, value,
                       KIND_OK, 32'h0);
        end
        4: return queue("STATUS read", KIND_READ, ADDR_STATUS, 32'h0, KIND_OK, 32'h1);
        5: return queue("CTRL read", KIND_READ, ADDR_CTRL, 32'h0, KIND_OK, 32'h0);
        6: return queue($sformatf("read of unmapped %04h", addr), KIND_READ, addr, 32'h0,
                        KIND_ERROR, 32'h0);
        7: return queue($sformatf("write of unmapped %04h", addr), KIND_WRITE, addr, value,
                        KIND_ERROR, 32'h0);
        8: return queue_store_read(rng.chance(50), "second store read");
        9: return queue("BATCHES read", KIND_READ, ADDR_BATCHES, 32'h0, KIND_OK,
                        32'(batches_since_reset));
        10: return queue("STATUS write", KIND_WRITE, ADDR_STATUS, value, KIND_ERROR, 32'h0);
        default: return queue("CTRL write of 0", KIND_WRITE, ADDR_CTRL, 32'h0, KIND_OK, 32'h0);
      endcase
    endfunction

    // Stops the core clock, low, with the ring idle. The caller then queues the round.
    task order_hold(bit stopped);
      ring_sync();
      round_q.delete();
      if (stopped) begin
        vif.clock_hold = 1'b1;
        repeat (3)
          @(posedge vif.ring_clk);
      end
      watch_start();
    endtask

    // Restarts the core clock and checks that the round went out in consecutive slots, waited
    // while the clock was stopped, and was answered in request order with the interface's kinds
    // and data.
    task order_check(string what, bit stopped);
      int first;
      int late;

      while (ring_send_q.size() > 0)
        @(posedge vif.ring_clk);
      if (stopped) begin
        repeat (8)
          @(posedge vif.ring_clk);
        foreach (round_q[i])
          if (done.exists(round_q[i].id))
            fail($sformatf("%s: %s (tag %02h) %s while the core clock was stopped, expected it to wait in the request FIFO",
                           what, round_q[i].name, round_q[i].tag, answer_text(round_q[i].id)));
        at_phase(1'b1, 3.3);
        vif.clock_hold = 1'b0;
      end
      ring_sync();
      @(posedge vif.ring_clk);
      watching = 1'b0;

      first = taken_edge.exists(round_q[0].id) ? taken_edge[round_q[0].id] : -1;
      foreach (round_q[i])
        if (!taken_edge.exists(round_q[i].id) || taken_edge[round_q[i].id] != first + i)
          fail($sformatf("bench: %s: request %0d not taken in slot %0d of the round", what, i, i));

      late = 0;
      foreach (round_q[i]) begin
        answer_t a;

        a = round_q[i];
        if (!answer_edge.exists(a.id) || !done_kind.exists(a.id)) begin
          fail($sformatf("%s: %s (tag %02h) %s", what, a.name, a.tag, answer_text(a.id)));
          continue;
        end
        if (i > 0 && answer_edge.exists(round_q[i - 1].id)
            && answer_edge[a.id] < answer_edge[round_q[i - 1].id]) begin
          fail($sformatf("%s: the %s (tag %02h) was answered at ring edge +%0d, before the %s (tag %02h) queued ahead of it, answered at +%0d",
                         what, a.name, a.tag, answer_edge[a.id] - first, round_q[i - 1].name,
                         round_q[i - 1].tag, answer_edge[round_q[i - 1].id] - first));
          late++;
        end
        if (done_kind[a.id] != a.kind || done_data[a.id] !== a.data)
          fail($sformatf("%s: the %s (tag %02h) got %s with data %08h, expected %s with %08h",
                         what, a.name, a.tag, kind_text(done_kind[a.id]), done_data[a.id],
                         kind_text(a.kind), a.kind == KIND_OK ? a.data : 32'h0));
      end
      if (late == 0)
        $display("%s: %0d responses in request order, from ring edge +%0d to +%0d", what,
                 round_q.size(), answer_edge[round_q[0].id] - first,
                 answer_edge[round_q[round_q.size() - 1].id] - first);
    endtask

    task test_order();
      string front[2];
      string article[2];
      int kinds[$];

      bring_up();
      prime_scratch();
      start_pc_now = 32'h0AB;
      write_reg(ADDR_START_PC, start_pc_now);
      write_reg(14'h0005, 32'h5A5A_0005);

      // an instruction-store read of 0005 and a write of 004D to 0006 behind it
      order_hold(1'b1);
      round_q.push_back(queue("instruction-store read of 0005", KIND_READ, 14'h0005, 32'h0,
                              KIND_OK, 32'h5A5A_0005));
      round_q.push_back(queue("instruction-store write of 0006", KIND_WRITE, 14'h0006, 32'h4D,
                              KIND_OK, 32'h0));
      order_check("order, write behind a read of 0005", 1'b1);

      // each kind behind a read of either store with the core clock stopped, then running
      front = '{"instruction-store read", "constant-store read"};
      article = '{"an", "a"};
      for (int round = 0; round < 3; round++)
        for (int k = 0; k < ORDER_KINDS; k++) begin
          bit stopped;
          bit constant;
          string clock;

          stopped = round < 2;
          constant = 1'((k + round) % 2);
          clock = "stopped";
          if (!stopped)
            clock = "running";
          order_hold(stopped);
          round_q.push_back(queue_store_read(constant, front[constant]));
          round_q.push_back(queue_kind(k));
          order_check($sformatf("order, %s behind %s %s, clock %s", round_q[1].name,
                                article[constant], front[constant], clock), stopped);
        end

      // seven behind one, a full request FIFO
      kinds = '{0, 3, 2, 5, 6, 1, 8};
      order_hold(1'b1);
      round_q.push_back(queue_store_read(1'b0, front[0]));
      foreach (kinds[i])
        round_q.push_back(queue_kind(kinds[i]));
      order_check("order, seven requests behind an instruction-store read", 1'b1);
      kinds = '{2, 4, 7, 9, 10, 11, 8};
      order_hold(1'b1);
      round_q.push_back(queue_store_read(1'b1, front[1]));
      foreach (kinds[i])
        round_q.push_back(queue_kind(kinds[i]));
      order_check("order, seven requests behind a constant-store read", 1'b1);

      // every accepted write happened
      expect_reg(14'h0006, 32'h4D, "order: instruction-store word 0006");
      expect_reg(ADDR_START_PC, start_pc_now, "order: START_PC after the rounds");
      read_back();
      init_registers();
    endtask

    // STORE READS IN THE WAIT
    // The CTRL write that sets the run bit goes out at the same phase of the clocks' common 60 ns
    // period in every run, so without reads the start repeats to the cycle. A ring read can take a
    // single-port store in a cycle that the prefetch wants. The prefetch uses four cycles and the
    // reads come at most every 8/3 cycles, so two cycles may be lost there and one where the
    // start is decided.
    localparam int WAIT_MARGIN = 3;
    localparam int WAIT_READ_SLOTS = 800;     // 2133 clk cycles
    localparam int WAIT_IN_CYCLES = 16 * SLOT_CYCLES;   // IN of 16 vertices before the first OUT

    function vs_program wait_program();
      vs_program p;

      p = new("store reads in the wait", 200);
      p.in_(1);
      p.out_reg(1);
      p.finish();
      return p;
    endfunction

    // The instruction reads cycle through the program's own words, the constant reads through
    // every loaded constant from c0, which the first instruction broadcasts.
    function logic [13:0] wait_read_address(vs_program p, bit constant, int n);
      if (constant)
        return 14'('h800 + n % 512);
      return 14'(p.base * 4 + n % (4 * p.size()));
    endfunction

    // Runs one batch of p with its first attribute word already in the FIFO, reading a store in
    // every spacing-th slot from the one after the CTRL write, and gives the clk cycles from that
    // write's ring edge to the first varying word. A read answered well before the batch starts,
    // or taken after it has ended, must be served.
    task wait_start(vs_program p, string what, int store, int spacing, output longint latency);
      int code;
      int unsigned err_pc;
      int first;
      int ctrl;
      int reads[$];
      logic [127:0] held[$];
      longint start_word;
      longint last_word;
      int served;
      int wrong;

      latency = -1;
      ring_sync();
      wait_cycles(20);
      first = batch_number;
      model_batches(p, p.base, 1, code, err_pc);
      if (attr_send_q.size() != 16)
        fail($sformatf("bench: %s: %0d attribute words queued, expected 16", what,
                       attr_send_q.size()));
      while (attr_send_q.size() > 1)
        held.push_front(attr_send_q.pop_back());
      while (attr_send_q.size() > 0)
        @(posedge vif.clk);
      wait_cycles(10);
      write_reg(ADDR_START_PC, 32'(p.base));

      watch_start();
      do
        @(negedge vif.ring_clk);
      while (ring_count % 3 != 0);
      idle_from = -1;
      ctrl = post(KIND_WRITE, ADDR_CTRL, 32'h1, EXPECT_OK);
      foreach (held[i])
        attr_send_q.push_back(held[i]);
      last_word = -1;
      fork
        begin
          wait_outputs(20000, what);
          last_word = cycle;
        end
        for (int slot = 0; slot < WAIT_READ_SLOTS; slot++) begin
          @(negedge vif.ring_clk);
          if (store > 0 && slot % spacing == 0) begin
            logic [13:0] addr;

            if (foreground_pending >= 64) begin
              fail($sformatf("%s: %0d reads not answered", what, foreground_pending));
              break;
            end
            addr = wait_read_address(p, store == 2, reads.size());
            if (!shadow.exists(int'(addr)))
              fail($sformatf("bench: store word %04h has no known value", addr));
            reads.push_back(post(KIND_READ, addr, 32'h0, EXPECT_EITHER, CHECK_SHADOW));
          end
        end
      join
      ring_sync();
      @(posedge vif.ring_clk);
      watching = 1'b0;
      if (!mark_cycle.exists(first) || !taken_cycle.exists(ctrl) || last_word < 0) begin
        fail($sformatf("bench: %s: no start measured", what));
        return;
      end
      start_word = mark_cycle[first];
      latency = start_word - taken_cycle[ctrl];

      foreach (reads[i])
        if (!taken_edge.exists(reads[i]) || taken_edge[reads[i]] != taken_edge[ctrl] + 1 + i * spacing) begin
          fail($sformatf("bench: %s: read %0d not taken in slot %0d after the CTRL write", what, i,
                         1 + i * spacing));
          break;
        end

      // Once IN has issued for 16 vertices OUT issues, and its first word reaches the port
      // at least five edges later.
      served = 0;
      wrong = 0;
      foreach (reads[i]) begin
        int id;

        id = reads[i];
        if (!done_kind.exists(id) || !answer_cycle.exists(id)) begin
          fail($sformatf("%s: read %0d not answered", what, i));
          continue;
        end
        if (done_kind[id] == KIND_OK)
          served++;
        else if (answer_cycle[id] < start_word - WAIT_IN_CYCLES - 8 || taken_cycle[id] > last_word + 24) begin
          if (wrong < 3)
            fail($sformatf("%s: read %0d taken at clk cycle %0d answered with an error at %0d, while the shader waited (first varying word at %0d, last at %0d)",
                           what, i, taken_cycle[id], answer_cycle[id], start_word, last_word));
          wrong++;
        end
      end
      if (wrong > 0)
        fail($sformatf("%s: %0d reads in the wait answered with an error", what, wrong));
      $display("%s: first varying word %0d clk cycles after the CTRL write was taken, %0d of %0d reads served, %0d refused while the batch ran",
               what, latency, served, reads.size(), reads.size() - served);
      stop(p.name);
      check_batches(p.name);
    endtask

    task test_wait_reads();
      vs_program p;
      string stores[3];
      longint quiet;
      longint latency;

      bring_up();
      p = wait_program();
      load_program(p);
      stores = '{"", "instruction-store", "constant-store"};

      wait_start(p, "waitreads, no reads", 0, 1, quiet);
      if (quiet < 0 || quiet > 400) begin
        fail($sformatf("bench: waitreads: the batch started %0d clk cycles after the run bit without reads",
                       quiet));
        return;
      end
      for (int store = 1; store <= 2; store++)
        for (int spacing = 1; spacing <= 2; spacing++) begin
          string what;

          what = $sformatf("waitreads, %s reads in every slot", stores[store]);
          if (spacing == 2)
            what = $sformatf("waitreads, %s reads in every second slot", stores[store]);
          wait_start(p, what, store, spacing, latency);
          if (latency > quiet + WAIT_MARGIN)
            fail($sformatf("%s: first varying word %0d clk cycles after the CTRL write, expected at most %0d (%0d without reads, plus %0d)",
                           what, latency, quiet + WAIT_MARGIN, quiet, WAIT_MARGIN));
        end
      wait_start(p, "waitreads, instruction-store reads in every third slot", 1, 3, latency);
      if (latency > quiet + WAIT_MARGIN)
        fail($sformatf("waitreads, instruction-store reads in every third slot: first varying word %0d clk cycles after the CTRL write, expected at most %0d (%0d without reads, plus %0d)",
                       latency, quiet + WAIT_MARGIN, quiet, WAIT_MARGIN));
      wait_start(p, "waitreads, no reads again", 0, 1, latency);
      if (latency < quiet - WAIT_MARGIN || latency > quiet + WAIT_MARGIN)
        fail($sformatf("bench: waitreads: without reads the start moved from %0d to %0d clk cycles",
                       quiet, latency));
    endtask

    // SHORT CORE RESET PULSES
    // Two store reads go out in consecutive slots while the shader waits for its first attribute
    // word, and an rst_n pulse of 2.6 ns starts at 0.5 ns steps over the 60 ns from the ring edge
    // that takes the first read. The core takes its reset at the second clk edge after the fall, so
    // the sweep crosses the edges at which the core serves each read. Every read must be answered
    // once, with the word at its address or with an error.
    localparam int SHORT_STEPS = 120;
    localparam real SHORT_STEP_NS = 0.5;
    localparam real SHORT_PULSE_NS = 2.6;
    // The pulse starts 0.1 ns after the step grid, so that neither of its edges meets a clock edge.
    localparam real SHORT_OFFSET_NS = 0.1;

    int short_normal[2];       // by read position in the step
    int short_errors[2];
    int short_wrong[2];
    real short_wrong_from[2];  // pulse starts of the wrong answers
    real short_wrong_to[2];

    // Every store word outside the program carries its own address in bits 13:0, so that a word
    // read from another address shows.
    task fill_stores(vs_program p);
      for (int a = 0; a < 'h0C00; a++) begin
        logic [31:0] word;

        if (a / 4 >= p.base && a / 4 < p.base + p.size())
          continue;
        word = rng.next();
        word[13:0] = 14'(a);
        send(KIND_WRITE, 14'(a), word, EXPECT_OK);
      end
      ring_sync();
    endtask

    // Constant reads start at 0818, c6.x.
    function logic [13:0] short_address(bit constant, int step);
      if (constant)
        return 14'('h0800 + ('h018 + 5 * step) % 'h0400);
      return 14'(('h0A0 + 7 * step) % 'h0800);
    endfunction

    task short_read_step(vs_program p, bit constant_first, int step);
      string what;
      string store[2];
      real delay;
      int taken;
      int ids[$];
      logic [13:0] addrs[2];

      store = '{"instruction-store", "constant-store"};
      delay = SHORT_STEP_NS * step;
      what = $sformatf("shortread, %s read first, rst_n low %0.1f ns from %0.1f ns after the first read was taken",
                       store[constant_first], SHORT_PULSE_NS, SHORT_OFFSET_NS + delay);
      addrs[0] = short_address(constant_first, step);
      addrs[1] = short_address(!constant_first, step);

      // the shader waits with the run bit set
      start(p.base);
      repeat (6)
        @(posedge vif.ring_clk);

      // both reads at one phase of the clocks' common 60 ns period
      do
        @(negedge vif.ring_clk);
      while (ring_count % 3 != 0);
      watch_start();
      foreach (addrs[i]) begin
        if (!shadow.exists(int'(addrs[i])))
          fail($sformatf("bench: store word %04h has no known value", addrs[i]));
        ids.push_back(post(KIND_READ, addrs[i], 32'h0, EXPECT_EITHER));
      end
      repeat (2)
        @(posedge vif.ring_clk);
      #(SHORT_OFFSET_NS);
      taken = ring_count;
      #(delay);
      vif.rst_n = 1'b0;
      forget_core_state();
      #(SHORT_PULSE_NS);
      vif.rst_n = 1'b1;

      wait_answered(what, ids);
      ring_sync();
      watching = 1'b0;
      if (!taken_edge.exists(ids[0]) || taken_edge[ids[0]] != taken)
        fail($sformatf("bench: %s: first read not taken at the ring edge before the pulse", what));
      foreach (ids[i]) begin
        int id;
        logic [31:0] word;

        id = ids[i];
        word = shadow[int'(addrs[i])];
        if (!done_kind.exists(id))
          continue;
        if (done_kind[id] == KIND_ERROR) begin
          short_errors[i]++;
        end else if (done_data[id] !== word) begin
          if (short_wrong[0] + short_wrong[1] < 3)
            fail($sformatf("%s: %s read of %04h answered with %08h, the store holds %08h", what,
                           store[addrs[i] >= 14'h0800], addrs[i], done_data[id], word));
          if (short_wrong[i] == 0)
            short_wrong_from[i] = SHORT_OFFSET_NS + delay;
          short_wrong_to[i] = SHORT_OFFSET_NS + delay;
          short_wrong[i]++;
        end else begin
          short_normal[i]++;
        end
      end

      // every pulse resets the core
      repeat (10)
        @(posedge vif.ring_clk);
      after_core_reset(what);
    endtask

    task test_short_read();
      vs_program p;
      string store[2];
      string position[2];

      bring_up();
      p = wait_program();
      load_program(p);
      fill_stores(p);
      store = '{"instruction-store", "constant-store"};
      position = '{"first", "second"};
      for (int lead = 1; lead >= 0; lead--) begin
        string what;

        what = $sformatf("shortread, %s read first", store[lead]);
        short_normal = '{0, 0};
        short_errors = '{0, 0};
        short_wrong = '{0, 0};
        for (int step = 0; step < SHORT_STEPS; step++)
          short_read_step(p, lead == 1, step);
        for (int i = 0; i < 2; i++)
          if (short_wrong[i] > 0)
            fail($sformatf("%s: the %s read answered with a word that its address does not hold at %0d of %0d pulse starts, from %0.1f to %0.1f ns",
                           what, position[i], short_wrong[i], SHORT_STEPS,
                           short_wrong_from[i], short_wrong_to[i]));
        $display("%s: %0d pulse starts, first read %0d responses, %0d wrong, %0d errors, second read %0d responses, %0d wrong, %0d errors",
                 what, SHORT_STEPS, short_normal[0], short_wrong[0], short_errors[0],
                 short_normal[1], short_wrong[1], short_errors[1]);
        if (short_normal[0] + short_normal[1] == 0 || short_errors[0] + short_errors[1] == 0)
          fail($sformatf("bench: %s: the sweep did not reach both a response and an error", what));
      end
    endtask

    // A RING RESET PULSE OVER ONE EDGE
    // Store reads and writes go out in most ring slots. ring_rst_n falls 1 ns after ring edge R0
    // and rises 2 ns before R2, so that R1 alone samples it low. An rst_n pulse of 5, 15 or 30 ns
    // starts at 2.5 ns steps from 19.5 ns before R1 to 40.5 ns after it, with R0 at each phase of
    // the clocks' common period. The node takes its first flit after the ring reset at R4, and the
    // slots up to R6 carry requests, or leave R4, or R4 and R5, free, so that the node can send a
    // response at the edges at which the crossing may clear.
    // Both resets may clear the crossing, which drops the requests and responses waiting in it.
    // The crossing cannot clear once the ring pin has been high for more than three ring cycles,
    // so a request taken up to R6 may go unanswered. Every other request must be answered exactly
    // once, no response may come twice, and a read must carry the word at its address or an
    // error. Reads take c0-c127 and the upper half of the instruction scratch words, which no
    // request here writes.
    localparam int PULSE_FIRST = -11;         // rst_n falls 8 + 2.5 * m ns after R1
    localparam int PULSE_LAST = 13;
    localparam int PULSE_DROP_EDGES = 6;

    int pulse_edge = 0;          // ring edge R0 of the current step
    int pulse_quiet = 0;         // free slots from R4
    int drop_edge = -1;          // last ring edge whose requests both resets may drop, -1 off
    string pulse_name;
    bit pulse_watch = 1'b0;
    bit pulse_streaming = 1'b0;
    int pulse_ids[$];
    logic [13:0] pulse_read_addr[int];
    int pulse_dropped = 0;
    int sent_edge[int];          // by tag, the ring edge of its last response
    logic [13:0] sent_addr[int];

    function bit droppable(request_t r);
      return drop_edge >= 0 && taken_edge.exists(r.id) && taken_edge[r.id] <= drop_edge;
    endfunction

    function void drop_request(request_t r);
      if (r.kind == KIND_WRITE)
        shadow.delete(int'(r.addr));
      finish_request(r, 2'bxx, 32'hx);
      pulse_dropped++;
    endfunction

    // Called at every ring_clk edge before the ring agent, with the node's output. A response that
    // overtakes requests that both resets may have dropped drops them, so that the order check sees
    // it at the head. Every response is remembered by its tag, so that one sent a second time is
    // named as such before the agent finds no request for it.
    function void response_watch(logic ring_out_valid, logic [63:0] ring_out_data);
      logic [63:0] f;
      int tag;
      int found;

      if (!pulse_watch || !checks_on || vif.ring_rst_n !== 1'b1 || ring_reset_event || !prev_active)
        return;
      if (ring_out_valid !== 1'b1 || (prev_in_valid && !prev_in_request))
        return;
      f = ring_out_data;
      if ($isunknown(f[63:48]) || f[63:62] < KIND_OK || f[61:56] != NODE_ID)
        return;
      tag = int'(f[55:48]);
      found = -1;
      foreach (inflight[i])
        if (found < 0 && inflight[i].tag == f[55:48])
          found = i;
      if (found < 0) begin
        if (sent_addr.exists(tag) && sent_addr[tag] == f[45:32])
          fail($sformatf("%s: response %s sent at ring edge R%0d, a second time after R%0d",
                         pulse_name, flit_text(f), ring_count - 1 - pulse_edge,
                         sent_edge[tag] - pulse_edge));
        return;
      end
      if (!(f[63:62] == KIND_ERROR && prev_in_request && found == inflight.size() - 1))
        while (found > 0 && droppable(inflight[0])) begin
          drop_request(inflight[0]);
          inflight.delete(0);
          found--;
        end
      sent_edge[tag] = ring_count - 1;
      sent_addr[tag] = f[45:32];
    endfunction

    // A request posted now goes out two edges after this one, or at R4 if the ring reset holds it.
    // From R0 to R4 the free slots are chosen, elsewhere 15% of the slots are left free at random.
    function bit pulse_slot(int edge_now);
      int first;

      if (edge_now < pulse_edge || edge_now > pulse_edge + 4)
        return rng.chance(85);
      first = pulse_quiet == 0 ? pulse_edge + 1 : pulse_edge + 2 + pulse_quiet;
      return edge_now >= first;
    endfunction

    task pulse_stream();
      while (pulse_streaming) begin
        @(negedge vif.ring_clk);
        if (pulse_streaming && ring_send_q.size() == 0 && pulse_slot(ring_count)) begin
          int pick;
          int id;
          logic [13:0] addr;

          pick = rng.range(0, 99);
          if (pick < 60) begin
            addr = 14'('h0800 + rng.range(0, 511));
            id = post(KIND_READ, addr, 32'h0, EXPECT_EITHER);
            pulse_read_addr[id] = addr;
          end else if (pick < 75) begin
            addr = 14'(SCRATCH_INSTR + 128 + rng.range(0, 127));
            id = post(KIND_READ, addr, 32'h0, EXPECT_EITHER);
            pulse_read_addr[id] = addr;
          end else if (pick < 90) begin
            addr = 14'(SCRATCH_CONST + rng.range(0, 255));
            id = post(KIND_WRITE, addr, rng.next(), EXPECT_EITHER);
          end else begin
            addr = 14'(SCRATCH_INSTR + rng.range(0, 127));
            id = post(KIND_WRITE, addr, rng.next(), EXPECT_EITHER);
          end
          pulse_ids.push_back(id);
        end
      end
    endtask

    task ring_pulse_step(int phase, int quiet, real offset, real length);
      string slots[3];

      slots = '{"requests from R4", "R4 free", "R4 and R5 free"};
      pulse_name = $sformatf("ringpulse, rst_n low %0.0f ns from %0.1f ns after R1, R0 at clock phase %0d, %s",
                             length, offset, phase, slots[quiet]);
      $display("%s", pulse_name);
      watch_start();
      pulse_watch = 1'b1;
      pulse_ids.delete();
      pulse_read_addr.delete();
      pulse_edge = 1_000_000_000;
      pulse_quiet = quiet;
      pulse_streaming = 1'b1;
      fork
        pulse_stream();
        begin
          repeat (24)
            @(posedge vif.ring_clk);
          do
            @(negedge vif.ring_clk);
          while (ring_count % 3 != phase);
          pulse_edge = ring_count + 1;
          @(posedge vif.ring_clk);
          fork
            begin
              #(1.0);
              drop_edge = pulse_edge + PULSE_DROP_EDGES;
              vif.ring_rst_n = 1'b0;
              #(37.0);
              vif.ring_rst_n = 1'b1;
            end
            begin
              #(20.0 + offset);
              vif.rst_n = 1'b0;
              forget_core_state();
              #(length);
              vif.rst_n = 1'b1;
            end
          join
          repeat (30)
            @(posedge vif.ring_clk);
          pulse_streaming = 1'b0;
        end
      join

      // requests left without an answer
      repeat (30)
        @(posedge vif.ring_clk);
      while (inflight.size() > 0) begin
        request_t r;

        r = inflight.pop_front();
        if (droppable(r)) begin
          drop_request(r);
        end else begin
          fail($sformatf("%s: request to %04h (tag %02h) taken at ring edge R%0d not answered",
                         pulse_name, r.addr, r.tag,
                         taken_edge.exists(r.id) ? taken_edge[r.id] - pulse_edge : -1));
          finish_request(r, 2'bxx, 32'hx);
        end
      end
      drop_edge = -1;
      pulse_watch = 1'b0;
      ring_sync();
      watching = 1'b0;

      foreach (pulse_ids[i]) begin
        int id;
        logic [13:0] addr;

        id = pulse_ids[i];
        if (!pulse_read_addr.exists(id) || !done_kind.exists(id) || done_kind[id] !== KIND_OK)
          continue;
        addr = pulse_read_addr[id];
        if (done_data[id] !== shadow[int'(addr)])
          fail($sformatf("%s: read of %04h taken at ring edge R%0d answered with %08h, the store holds %08h",
                         pulse_name, addr, taken_edge.exists(id) ? taken_edge[id] - pulse_edge : -1,
                         done_data[id], shadow[int'(addr)]));
      end
    endtask

    task test_ring_pulse();
      int lengths[3];
      int requests;
      int served;
      int refused;
      int lost;

      bring_up();
      prime_scratch();
      lengths = '{5, 15, 30};
      requests = 0;
      served = 0;
      refused = 0;
      lost = 0;
      pulse_dropped = 0;
      foreach (lengths[l])
        for (int phase = 0; phase < 3; phase++)
          for (int quiet = 0; quiet < 3; quiet++)
            for (int m = PULSE_FIRST; m <= PULSE_LAST; m++) begin
              ring_pulse_step(phase, quiet, 8.0 + 2.5 * m, real'(lengths[l]));
              foreach (pulse_ids[i]) begin
                requests++;
                if (done_kind[pulse_ids[i]] === KIND_OK)
                  served++;
                else if (done_kind[pulse_ids[i]] === KIND_ERROR)
                  refused++;
                else
                  lost++;
              end
            end
      $display("ringpulse: %0d steps, %0d requests, %0d served, %0d answered with an error, %0d dropped by both resets, %0d dropped at the ring reset",
               3 * 3 * 3 * (PULSE_LAST - PULSE_FIRST + 1), requests, served, refused,
               pulse_dropped, lost - pulse_dropped);

      // no write answered with an error happened
      for (int a = 0; a < 256; a++) begin
        if (shadow.exists(SCRATCH_CONST + a))
          send(KIND_READ, 14'(SCRATCH_CONST + a), 32'h0, EXPECT_OK, CHECK_SHADOW);
        if (a < 128 && shadow.exists(SCRATCH_INSTR + a))
          send(KIND_READ, 14'(SCRATCH_INSTR + a), 32'h0, EXPECT_OK, CHECK_SHADOW);
      end
      ring_sync();
    endtask

  endclass

endpackage
