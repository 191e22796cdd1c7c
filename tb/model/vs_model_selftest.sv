module vs_model_selftest;

  import vs_model_pkg::*;

  localparam logic [7:0] IDENTITY = 8'b11_10_01_00;
  localparam logic [7:0] XXXX     = 8'b00_00_00_00;
  localparam logic [7:0] ZZZZ     = 8'b10_10_10_10;
  localparam logic [7:0] WZYX     = 8'b00_01_10_11;
  localparam logic [7:0] ZWZW     = 8'b11_10_11_10;

  localparam logic [1:0] SEL_A    = 2'd0;
  localparam logic [1:0] SEL_B    = 2'd1;
  localparam logic [1:0] SEL_C    = 2'd2;
  localparam logic [1:0] SEL_ZERO = 2'd3;

  // constant store: c0 8.0, c1 1.0, c2 2.0, c3 0.0, c4 100.0, c5 4.0, c6 10.0
  localparam logic [31:0] CONSTANTS[7] = '{32'h4100_0000, 32'h3F80_0000, 32'h4000_0000,
                                           32'h0000_0000, 32'h42C8_0000, 32'h4080_0000,
                                           32'h4120_0000};

  // 0.0 to 15.0
  localparam logic [31:0] SMALL[16] = '{32'h0000_0000, 32'h3F80_0000, 32'h4000_0000, 32'h4040_0000,
                                        32'h4080_0000, 32'h40A0_0000, 32'h40C0_0000, 32'h40E0_0000,
                                        32'h4100_0000, 32'h4110_0000, 32'h4120_0000, 32'h4130_0000,
                                        32'h4140_0000, 32'h4150_0000, 32'h4160_0000, 32'h4170_0000};

  int checks;
  int failures;

  function automatic void check(string what, logic [127:0] got, logic [127:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", what, got, expected);
    end
  endfunction

  function automatic void check_word(string what, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("FAIL %s: got %h, expected %h", what, got, expected);
    end
  endfunction

  function automatic void check_count(string what, int got, int expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("FAIL %s: got %0d, expected %0d", what, got, expected);
    end
  endfunction

  // ENCODING
  function automatic logic [11:0] src(logic [1:0] sel, logic [7:0] swizzle, bit neg, bit abs);
    return {sel, swizzle, neg, abs};
  endfunction

  function automatic logic [127:0] encode(logic [5:0] op, int dst, logic [3:0] wmask, bit setp,
                                          int ra, int rb, int cidx, logic [11:0] src0,
                                          logic [11:0] src1, logic [11:0] src2, int target,
                                          int count);
    logic [127:0] word;

    word = '0;
    word[127:122] = op;
    word[121:117] = 5'(dst);
    word[116:113] = wmask;
    word[112] = setp;
    word[111:110] = 2'd0;
    word[109:105] = 5'(ra);
    word[104:100] = 5'(rb);
    word[99:92] = 8'(cidx);
    word[91:80] = src0;
    word[79:68] = src1;
    word[67:56] = src2;
    word[55:47] = 9'(target);
    word[46:39] = 8'(count);
    return word;
  endfunction

  function automatic logic [127:0] control(logic [5:0] op, int target, int count);
    return encode(op, 0, 4'h0, 1'b0, 0, 0, 0, '0, '0, '0, target, count);
  endfunction

  // ra against constant cidx in component x, predicates set
  function automatic logic [127:0] compare_set(logic [5:0] op, int ra, int cidx);
    return encode(op, 1, 4'hF, 1'b1, ra, 0, cidx, src(SEL_A, IDENTITY, 0, 0),
                  src(SEL_C, IDENTITY, 0, 0), '0, 0, 0);
  endfunction

  function automatic logic [127:0] move_constant(int dst, int cidx);
    return encode(OP_MOV, dst, 4'hF, 1'b0, 0, 0, cidx, src(SEL_C, IDENTITY, 0, 0), '0, '0, 0, 0);
  endfunction

  function automatic logic [127:0] add_constant(int dst, int cidx);
    return encode(OP_ADD, dst, 4'hF, 1'b0, dst, 0, cidx, src(SEL_A, IDENTITY, 0, 0),
                  src(SEL_C, IDENTITY, 0, 0), '0, 0, 0);
  endfunction

  function automatic logic [127:0] stream_in(int dst);
    return encode(OP_IN, dst, 4'hF, 1'b0, 0, 0, 0, '0, '0, '0, 0, 0);
  endfunction

  function automatic logic [127:0] stream_out(int ra);
    return encode(OP_OUT, 0, 4'h0, 1'b0, ra, 0, 0, src(SEL_A, IDENTITY, 0, 0), '0, '0, 0, 0);
  endfunction

  // PROGRAM LOADING
  function automatic void load(vs_model model, int unsigned base, logic [127:0] listing[$]);
    foreach (listing[i])
      for (int word = 0; word < 4; word++) begin
        model.store_write(4 * (base + i) + word, listing[i][32*word +: 32]);
        check_word($sformatf("store read of instruction %0d word %0d", base + i, word),
              model.store_read(4 * (base + i) + word), listing[i][32*word +: 32]);
      end
  endfunction

  function automatic void load_constants(vs_model model);
    for (int i = 0; i < 7; i++)
      for (int component = 0; component < 4; component++)
        model.store_write('h800 + 4 * i + component, CONSTANTS[i]);
    check_word("constant read", model.store_read('h800 + 4 * 4 + 2), CONSTANTS[4]);
  endfunction

  // BATCH CHECK
  function automatic void run(string name, vs_model model, int unsigned start_pc,
                              logic [127:0] attributes[$], logic [127:0] expected_vary[$],
                              int expected_code, int unsigned expected_pc,
                              int unsigned expected_slots);
    logic [127:0] attr_q[$];
    logic [127:0] vary_q[$];
    int unsigned err_pc;
    int unsigned slots_before;
    int unsigned batches_before;
    int code;

    attr_q = attributes;
    slots_before = model.slots;
    batches_before = model.batches;
    code = model.run_batch(start_pc, attr_q, vary_q, err_pc);
    check_count({name, ": code"}, code, expected_code);
    check_count({name, ": error pc"}, err_pc, expected_pc);
    check_count({name, ": slots"}, model.slots - slots_before, expected_slots);
    check_count({name, ": batches"}, model.batches - batches_before, expected_code == 0 ? 1 : 0);
    check_count({name, ": attribute words left"}, attr_q.size(),
          expected_code == RUN_STARVED ? attributes.size() : 0);
    check_count({name, ": varying words"}, vary_q.size(), expected_vary.size());
    foreach (expected_vary[i])
      if (i < vary_q.size())
        check($sformatf("%s: varying word %0d", name, i), vary_q[i], expected_vary[i]);
  endfunction

  function automatic logic [127:0] splat(logic [31:0] value);
    return {4{value}};
  endfunction

  // NUMBER CASES
  function automatic int arity(string name);
    case (name)
      "mad": return 3;
      "mul", "add", "min", "max", "slt", "sge", "seq", "sne": return 2;
      "flr", "frc", "rcp", "rsq", "ex2", "lg2": return 1;
      "dp3", "dp4": return 8;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] evaluate(string name, logic [31:0] operand[9]);
    case (name)
      "mad": return fp_mad(operand[0], operand[1], operand[2]);
      "mul": return fp_mul(operand[0], operand[1]);
      "add": return fp_add(operand[0], operand[1]);
      "min": return fp_min(operand[0], operand[1]);
      "max": return fp_max(operand[0], operand[1]);
      "slt": return 32'(fp_slt(operand[0], operand[1]));
      "sge": return 32'(fp_sge(operand[0], operand[1]));
      "seq": return 32'(fp_seq(operand[0], operand[1]));
      "sne": return 32'(fp_sne(operand[0], operand[1]));
      "flr": return fp_flr(operand[0]);
      "frc": return fp_frc(operand[0]);
      "rcp": return fp_rcp(operand[0]);
      "rsq": return fp_rsq(operand[0]);
      "ex2": return fp_ex2(operand[0]);
      "lg2": return fp_lg2(operand[0]);
      default: begin
        logic [127:0] result;

        result = vs_execute(name == "dp3" ? OP_DP3 : OP_DP4, 2'd0,
                            {operand[3], operand[2], operand[1], operand[0]},
                            {operand[7], operand[6], operand[5], operand[4]}, '0);
        return result[31:0];
      end
    endcase
  endfunction

  // Lines are split by hand, because Verilator's $sscanf gives -1 for a line with fewer fields
  // than its format.
  function automatic void split_line(string line, ref string words[$]);
    string word;

    words = {};
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line.getc(i) == "#")
        break;
      if (line.getc(i) == " " || line.getc(i) == "\t" || line.getc(i) == "\n") begin
        if (word != "")
          words.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word != "")
      words.push_back(word);
  endfunction

  function automatic void number_cases(string path);
    int file;
    int line_number;
    int count;
    string line;
    string words[$];
    logic [31:0] operand[9];

    file = $fopen(path, "r");
    if (file == 0) begin
      failures++;
      $display("FAIL cannot open %s", path);
      return;
    end
    line_number = 0;
    count = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split_line(line, words);
      if (words.size() == 0)
        continue;
      count++;
      if (words.size() != arity(words[0]) + 2) begin
        failures++;
        $display("FAIL %s:%0d cannot be read", path, line_number);
        continue;
      end
      for (int i = 1; i < words.size(); i++)
        operand[i - 1] = 32'(words[i].atohex());
      check_word($sformatf("%s:%0d %s", path, line_number, words[0]), evaluate(words[0], operand),
                 operand[arity(words[0])]);
    end
    $fclose(file);
    $display("%0d number cases in %s", count, path);
    if (count == 0)
      failures++;
  endfunction

  // PROGRAMS
  function automatic void programs();
    vs_model model;
    logic [127:0] listing[$];
    logic [127:0] attributes[$];
    logic [127:0] expected[$];

    model = new();
    load_constants(model);
    for (int v = 0; v < 16; v++)
      for (int r = 0; r < 32; r++)
        model.regs[v][r] = '0;

    // IF and ELSE on x < 8
    listing = '{stream_in(0),
                compare_set(OP_SLT, 0, 0),
                control(OP_IF, 4, 0),
                move_constant(2, 1),
                control(OP_ELSE, 6, 0),
                move_constant(2, 2),
                control(OP_ENDIF, 7, 0),
                stream_out(2),
                control(OP_END, 0, 0)};
    load(model, 0, listing);
    attributes = {};
    expected = {};
    for (int v = 0; v < 16; v++) begin
      attributes.push_back({96'b0, SMALL[v]});
      expected.push_back(splat(v < 8 ? 32'h3F80_0000 : 32'h4000_0000));
    end
    run("if else", model, 0, attributes, expected, 0, 0, 9 * 16);

    // every predicate false: IF jumps to its ELSE
    attributes = {};
    expected = {};
    for (int v = 0; v < 16; v++) begin
      attributes.push_back({96'b0, 32'h4110_0000});
      expected.push_back(splat(32'h4000_0000));
    end
    run("if jumps to else", model, 0, attributes, expected, 0, 0, 8 * 16);
    check_word("batch count", model.store_read('h1003), 2);

    // stale predicates of inactive vertices do not break
    listing = '{stream_in(0),
                move_constant(3, 3),
                control(OP_LOOP, 11, 3),
                compare_set(OP_SLT, 0, 0),
                control(OP_IF, 5, 0),
                control(OP_ELSE, 8, 0),
                compare_set(OP_SGE, 0, 4),
                control(OP_BREAK, 8, 0),
                control(OP_ENDIF, 10, 0),
                add_constant(3, 1),
                control(OP_ENDLOOP, 0, 0),
                stream_out(3),
                control(OP_END, 0, 0)};
    load(model, 100, listing);
    attributes = {};
    expected = {};
    for (int v = 0; v < 16; v++) begin
      attributes.push_back({96'b0, SMALL[v]});
      expected.push_back(splat(32'h4040_0000));
    end
    run("break after else", model, 100, attributes, expected, 0, 0, 29 * 16);

    // BREAK clears only the entries pushed inside its loop
    listing = '{stream_in(0),
                move_constant(3, 3),
                compare_set(OP_SLT, 0, 4),
                control(OP_IF, 213, 0),
                control(OP_LOOP, 213, 2),
                compare_set(OP_SLT, 0, 0),
                control(OP_IF, 210, 0),
                compare_set(OP_SLT, 0, 5),
                control(OP_BREAK, 210, 0),
                add_constant(3, 1),
                control(OP_ENDIF, 212, 0),
                add_constant(3, 6),
                control(OP_ENDLOOP, 0, 0),
                control(OP_ENDIF, 214, 0),
                add_constant(3, 4),
                stream_out(3),
                control(OP_END, 0, 0)};
    load(model, 200, listing);
    expected = {};
    for (int v = 0; v < 16; v++)
      expected.push_back(splat(v < 4 ? 32'h42C8_0000 : v < 8 ? 32'h42F4_0000 : 32'h42F0_0000));
    run("break inside nested if", model, 200, attributes, expected, 0, 0, 25 * 16);

    // BREAK empties the mask, ENDIF restores the rest
    listing = '{stream_in(0),
                move_constant(3, 3),
                compare_set(OP_SLT, 0, 0),
                control(OP_LOOP, 309, 4),
                control(OP_IF, 306, 0),
                control(OP_BREAK, 306, 0),
                control(OP_ENDIF, 308, 0),
                add_constant(3, 1),
                control(OP_ENDLOOP, 0, 0),
                stream_out(3),
                control(OP_END, 0, 0)};
    load(model, 300, listing);
    expected = {};
    for (int v = 0; v < 16; v++)
      expected.push_back(splat(v < 8 ? 32'h0000_0000 : 32'h4080_0000));
    run("break of half", model, 300, attributes, expected, 0, 0, 23 * 16);

    // every vertex breaks, ENDIF jumps to ENDLOOP, LOOP 0 jumps past its ENDLOOP
    listing = '{stream_in(0),
                move_constant(3, 3),
                compare_set(OP_SLT, 0, 4),
                control(OP_LOOP, 409, 3),
                control(OP_IF, 406, 0),
                control(OP_BREAK, 406, 0),
                control(OP_ENDIF, 408, 0),
                add_constant(3, 1),
                control(OP_ENDLOOP, 0, 0),
                control(OP_LOOP, 412, 0),
                add_constant(3, 1),
                control(OP_ENDLOOP, 0, 0),
                stream_out(3),
                control(OP_END, 0, 0)};
    load(model, 400, listing);
    expected = {};
    for (int v = 0; v < 16; v++)
      expected.push_back(splat(32'h0000_0000));
    run("break of all", model, 400, attributes, expected, 0, 0, 11 * 16);

    // operand modifiers, write mask, stream words and three sources
    listing = '{stream_in(0),
                move_constant(4, 3),
                encode(OP_MOV, 4, 4'b0101, 1'b0, 0, 0, 0, src(SEL_A, WZYX, 0, 0), '0, '0, 0, 0),
                encode(OP_OUT, 0, 4'h0, 1'b0, 0, 0, 0, src(SEL_A, IDENTITY, 1, 0), '0, '0, 0, 0),
                encode(OP_OUT, 0, 4'h0, 1'b0, 0, 4, 0, src(SEL_B, IDENTITY, 0, 0), '0, '0, 0, 0),
                encode(OP_OUT, 0, 4'h0, 1'b0, 0, 0, 0, src(SEL_ZERO, IDENTITY, 1, 1), '0, '0, 0,
                       0),
                encode(OP_MAD, 6, 4'hF, 1'b0, 0, 4, 1, src(SEL_A, ZZZZ, 0, 0),
                       src(SEL_B, XXXX, 0, 1), src(SEL_C, IDENTITY, 0, 0), 0, 0),
                encode(OP_DP4, 7, 4'hF, 1'b0, 0, 0, 2, src(SEL_A, ZWZW, 0, 0),
                       src(SEL_C, IDENTITY, 0, 0), '0, 0, 0),
                stream_out(6),
                stream_out(7),
                control(OP_END, 0, 0)};
    load(model, 500, listing);
    attributes = {};
    expected = {};
    for (int v = 0; v < 16; v++)
      attributes.push_back({32'hC000_0000, 32'h3F80_0000, 32'h7F80_0001, 32'h0000_0001});
    for (int v = 0; v < 16; v++)
      expected.push_back({32'h4000_0000, 32'hBF80_0000, 32'hFFC0_0000, 32'h8000_0000});
    for (int v = 0; v < 16; v++)
      expected.push_back({32'h0000_0000, 32'h7FC0_0000, 32'h0000_0000, 32'hC000_0000});
    for (int v = 0; v < 16; v++)
      expected.push_back(splat(32'h8000_0000));
    for (int v = 0; v < 16; v++)
      expected.push_back(splat(32'h4040_0000));
    for (int v = 0; v < 16; v++)
      expected.push_back(splat(32'hC080_0000));
    run("operands", model, 500, attributes, expected, 0, 0, 11 * 16);
    check("register r4 of vertex 9", model.regs[9][4],
          {32'h0000_0000, 32'h7FC0_0000, 32'h0000_0000, 32'hC000_0000});

    // ERRORS
    attributes = {};
    expected = {};
    listing = {encode(OP_SLT, 1, 4'hF, 1'b1, 0, 0, 1, src(SEL_ZERO, IDENTITY, 0, 0),
                      src(SEL_C, IDENTITY, 0, 0), '0, 0, 0)};
    for (int i = 0; i < 9; i++)
      listing.push_back(control(OP_IF, 0, 0));
    load(model, 0, listing);
    run("mask stack full", model, 0, attributes, expected, ERR_MASK_FULL, 9, 9 * 16);

    load(model, 0, '{control(OP_ENDIF, 0, 0)});
    run("endif alone", model, 0, attributes, expected, ERR_NO_IF, 0, 0);

    load(model, 0, '{listing[0], control(OP_IF, 0, 0), control(OP_LOOP, 0, 1),
                     control(OP_ELSE, 0, 0)});
    run("else across a loop", model, 0, attributes, expected, ERR_NO_IF, 3, 3 * 16);

    load(model, 0, '{control(OP_LOOP, 0, 1), control(OP_LOOP, 0, 1), control(OP_LOOP, 0, 1),
                     control(OP_LOOP, 0, 1), control(OP_LOOP, 0, 1)});
    run("loop stack full", model, 0, attributes, expected, ERR_LOOP_FULL, 4, 4 * 16);

    load(model, 4, '{control(OP_LOOP, 5, 0), control(OP_END, 0, 0)});
    run("end inside a loop", model, 0, attributes, expected, ERR_END_NEST, 5, 5 * 16);

    load(model, 0, '{control(OP_BREAK, 0, 0)});
    run("break alone", model, 0, attributes, expected, ERR_NO_LOOP, 0, 0);

    load(model, 0, '{control(OP_LOOP, 0, 1), listing[0], control(OP_IF, 0, 0),
                     control(OP_ENDLOOP, 0, 0)});
    run("endloop with an if open", model, 0, attributes, expected, ERR_NO_LOOP, 3, 3 * 16);

    load(model, 0, '{listing[0], control(OP_IF, 0, 0), stream_in(0)});
    run("in inside an if", model, 0, attributes, expected, ERR_STREAM_NEST, 2, 2 * 16);

    load(model, 0, '{control(OP_LOOP, 0, 1), stream_out(0)});
    run("out inside a loop", model, 0, attributes, expected, ERR_STREAM_NEST, 1, 16);

    load(model, 0, '{encode(6'h0F, 0, 4'h0, 1'b0, 0, 0, 0, '0, '0, '0, 0, 0)});
    run("illegal opcode", model, 0, attributes, expected, ERR_ILLEGAL, 0, 0);

    load(model, 510, '{control(OP_NOP, 0, 0), control(OP_NOP, 0, 0)});
    run("past 511", model, 510, attributes, expected, ERR_PC_OVERFLOW, 511, 2 * 16);

    load(model, 0, '{stream_in(0), control(OP_END, 0, 0)});
    for (int v = 0; v < 15; v++)
      attributes.push_back('0);
    run("starved", model, 0, attributes, expected, RUN_STARVED, 0, 0);
  endfunction

  // MAIN
  initial begin
    string cases;

    checks = 0;
    failures = 0;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/model_cases.txt";
    number_cases(cases);
    programs();
    $display("%0d checks, %0d failed", checks, failures);
    if (failures != 0) begin
      $display("MODEL FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
    $display("MODEL PASS");
    $finish;
  end

endmodule
