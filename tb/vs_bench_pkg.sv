package vs_bench_pkg;

  import vs_asm_pkg::*;

  // RANDOM NUMBERS
  // A bench-owned xorshift generator keeps every run repeatable from its seed alone, whatever
  // the simulator does to $urandom. Draws are made one statement at a time, because simulators
  // evaluate function arguments and concatenations in different orders.
  class vs_rng;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] bits64();
      logic [63:0] value;

      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction

    function logic [127:0] bits128();
      logic [127:0] value;

      value[127:64] = bits64();
      value[63:0] = bits64();
      return value;
    endfunction

    // A normal float of random sign and fraction with a biased exponent in [low, high]
    function logic [31:0] float_in(int low, int high);
      logic [31:0] value;

      value[31] = next() % 2 == 1;
      value[30:23] = 8'(range(low, high));
      value[22:0] = 23'(next());
      return value;
    endfunction
  endclass

  // FLOAT PATTERNS
  function automatic logic [31:0] f32(real value);
    logic [63:0] d;
    int exponent;
    logic [23:0] kept;
    logic [28:0] rest;

    d = $realtobits(value);
    if (d[62:52] == 11'h7FF)
      return d[51:0] != 0 ? 32'h7FC0_0000 : {d[63], 31'h7F80_0000};
    exponent = int'(d[62:52]) - 1023;
    if (d[62:52] == 11'h000 || exponent < -126)
      return {d[63], 31'b0};
    kept = {1'b0, d[51:29]};
    rest = d[28:0];
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && kept[0]))
      kept = kept + 24'd1;
    if (kept[23]) begin
      kept = 24'd0;
      exponent++;
    end
    if (exponent > 127)
      return {d[63], 31'h7F80_0000};
    return {d[63], 8'(exponent + 127), kept[22:0]};
  endfunction

  function automatic logic [127:0] vec(real x, real y, real z, real w);
    return {f32(w), f32(z), f32(y), f32(x)};
  endfunction

  function automatic logic [127:0] splat4(logic [31:0] x);
    return {x, x, x, x};
  endfunction

  // value * 2^scale, exact for |value| < 2^24
  function automatic logic [31:0] f32_scaled(longint value, int scale);
    bit sign;
    longint magnitude;
    int msb;
    int exponent;

    if (value == 0)
      return 32'h0;
    sign = value < 0;
    magnitude = sign ? -value : value;
    msb = 0;
    for (int i = 0; i < 63; i++)
      if (magnitude[i])
        msb = i;
    exponent = msb + scale;
    if (exponent > 127)
      return {sign, 31'h7F80_0000};
    if (exponent < -126)
      return {sign, 31'b0};
    if (msb > 23)
      magnitude = magnitude >> (msb - 23);
    else
      magnitude = magnitude << (23 - msb);
    return {sign, 8'(exponent + 127), magnitude[22:0]};
  endfunction

  localparam logic [31:0] SPECIALS[24] = '{
    32'h0000_0000, 32'h8000_0000, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001,
    32'hFFC1_2345, 32'h0000_0001, 32'h807F_FFFF, 32'h0040_0000, 32'h7F7F_FFFF, 32'hFF7F_FFFF,
    32'h0080_0000, 32'h8080_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h3F00_0000, 32'hBF00_0000,
    32'h4000_0000, 32'h3FC0_0000, 32'hBFC0_0000, 32'h4B00_0000, 32'h3F7F_FFFF, 32'hCB7F_FFFF};

  // Mix of classes: mostly moderate normals, some specials, wide exponents, integers and raw bits.
  function automatic logic [31:0] random_float(vs_rng rng, int special_percent = 15);
    int pick;
    int whole;

    pick = rng.range(0, 99);
    if (pick < special_percent)
      return SPECIALS[rng.range(0, 23)];
    if (pick < special_percent + 10)
      return rng.next();
    if (pick < special_percent + 20)
      return rng.float_in(1, 254);
    if (pick < special_percent + 30) begin
      whole = rng.range(-1000, 1000);
      return f32_scaled(longint'(whole), rng.range(-2, 0));
    end
    return rng.float_in(112, 142);
  endfunction

  function automatic logic [127:0] random_vec(vs_rng rng, int special_percent = 15);
    logic [127:0] value;

    for (int k = 0; k < 4; k++)
      value[32*k +: 32] = random_float(rng, special_percent);
    return value;
  endfunction

  // RANDOM ARITHMETIC
  function automatic logic [11:0] random_src(vs_rng rng, bit constant_only = 1'b0);
    logic [1:0] sel;
    logic [7:0] swz;
    bit neg;
    bit absolute;
    int pick;

    pick = rng.range(0, 99);
    if (constant_only)
      sel = SEL_C;
    else if (pick < 40)
      sel = SEL_A;
    else if (pick < 70)
      sel = SEL_B;
    else if (pick < 96)
      sel = SEL_C;
    else
      sel = SEL_ZERO;
    swz = rng.chance(50) ? XYZW : 8'(rng.next());
    neg = rng.chance(20);
    absolute = rng.chance(15);
    return src(sel, swz, neg, absolute);
  endfunction

  function automatic logic [3:0] random_wmask(vs_rng rng);
    logic [3:0] wmask;

    if (rng.chance(70))
      return ALL;
    wmask = 4'(rng.next());
    return wmask == 4'd0 ? 4'b0101 : wmask;
  endfunction

  // One instruction from MOV to LG2 writing a register in [dst_low, dst_high] and reading any
  // register up to read_high.
  function automatic logic [127:0] random_alu(vs_rng rng, int dst_low, int dst_high,
                                              int read_high, int const_low, int const_high,
                                              bit allow_setp = 1'b1);
    logic [5:0] op;
    bit setp;
    logic [4:0] dst;
    logic [3:0] wmask;
    logic [4:0] ra;
    logic [4:0] rb;
    logic [7:0] cidx;
    logic [11:0] sources[3];
    logic [1:0] comp;

    op = ALU_OPS[rng.range(0, 17)];
    setp = allow_setp && op >= OP_SLT && op <= OP_SNE && rng.chance(50);
    dst = 5'(rng.range(dst_low, dst_high));
    wmask = random_wmask(rng);
    ra = 5'(rng.range(0, read_high));
    rb = 5'(rng.range(0, read_high));
    cidx = 8'(rng.range(const_low, const_high));
    foreach (sources[i])
      sources[i] = random_src(rng);
    comp = 2'(rng.range(0, 3));
    return alu(op, dst, wmask, ra, rb, cidx, sources[0], sources[1], sources[2], setp, comp);
  endfunction

  // RANDOM CONTROL FLOW
  // Statements read r0-r23 and write r8-r23, with r0-r3 from the attribute stream, and count
  // passes in r24-r29. Constants c0-c15 hold k + 0.5 and c16 holds 1.0.
  class vs_control_gen;
    vs_rng rng;
    vs_program prog;
    int budget;
    int counters;                  // counter registers r24-r29, one component per block
    int const_high;

    function new(vs_rng rng, vs_program prog, int budget, int const_high);
      this.rng = rng;
      this.prog = prog;
      this.budget = budget;
      this.const_high = const_high;
      counters = 0;
    endfunction

    // A compare with setp, on the attribute data or on any register
    function void compare();
      logic [5:0] op;
      int pick;
      logic [4:0] dst;
      logic [3:0] wmask;
      logic [4:0] ra;
      logic [4:0] rb;
      logic [7:0] cidx;
      logic [11:0] a;
      logic [11:0] b;
      logic [1:0] comp;

      pick = rng.range(0, 9);
      op = pick < 4 ? OP_SLT : pick < 8 ? OP_SGE : pick < 9 ? OP_SEQ : OP_SNE;
      dst = 5'(rng.range(8, 23));
      wmask = random_wmask(rng);
      if (rng.chance(60)) begin
        ra = 5'(rng.range(0, 3));
        rb = 5'd0;
        cidx = 8'(rng.range(0, 15));
        a = src(SEL_A, 8'(rng.next()));
        b = src(SEL_C);
      end else begin
        ra = 5'(rng.range(0, 23));
        rb = 5'(rng.range(0, 23));
        cidx = 8'(rng.range(0, const_high));
        a = random_src(rng);
        b = random_src(rng);
      end
      comp = 2'(rng.range(0, 3));
      prog.add(alu(op, dst, wmask, ra, rb, cidx, a, b, src(SEL_ZERO), 1'b1, comp));
      budget--;
    endfunction

    function void mark();
      prog.count_pass(24 + counters % 6, (counters / 6) % 4, 16);
      counters++;
      budget--;
    endfunction

    function void statement();
      int pick;

      pick = rng.range(0, 99);
      if (budget <= 0 || pick < 30) begin
        prog.add(random_alu(rng, 8, 23, 23, 0, const_high));
        budget--;
      end else if (pick < 40) begin
        mark();
      end else if (pick < 50) begin
        compare();
      end else if (pick < 70 && prog.if_depth() < 8) begin
        if (rng.chance(80))
          compare();
        prog.if_begin();
        budget--;
        block(rng.range(0, 3));
        if (rng.chance(60)) begin
          prog.else_begin();
          budget--;
          block(rng.range(0, 3));
        end
        prog.if_end();
        budget--;
      end else if (pick < 82 && prog.loop_depth() < 4) begin
        prog.loop_begin(rng.chance(15) ? 0 : rng.range(1, 3));
        budget--;
        block(rng.range(1, 3));
        prog.loop_end();
        budget--;
      end else if (prog.loop_depth() > 0) begin
        if (rng.chance(80))
          compare();
        prog.break_here();
        budget--;
      end else begin
        mark();
      end
    endfunction

    function void block(int n);
      repeat (n)
        statement();
    endfunction
  endclass

endpackage
