package vs_model_pkg;

  import vs_scalar_table_pkg::*;

  // OPCODES
  localparam logic [5:0] OP_NOP     = 6'h00;
  localparam logic [5:0] OP_MOV     = 6'h01;
  localparam logic [5:0] OP_MUL     = 6'h02;
  localparam logic [5:0] OP_ADD     = 6'h03;
  localparam logic [5:0] OP_MAD     = 6'h04;
  localparam logic [5:0] OP_DP3     = 6'h05;
  localparam logic [5:0] OP_DP4     = 6'h06;
  localparam logic [5:0] OP_MIN     = 6'h07;
  localparam logic [5:0] OP_MAX     = 6'h08;
  localparam logic [5:0] OP_SLT     = 6'h09;
  localparam logic [5:0] OP_SGE     = 6'h0A;
  localparam logic [5:0] OP_SEQ     = 6'h0B;
  localparam logic [5:0] OP_SNE     = 6'h0C;
  localparam logic [5:0] OP_FRC     = 6'h0D;
  localparam logic [5:0] OP_FLR     = 6'h0E;
  localparam logic [5:0] OP_RCP     = 6'h10;
  localparam logic [5:0] OP_RSQ     = 6'h11;
  localparam logic [5:0] OP_EX2     = 6'h12;
  localparam logic [5:0] OP_LG2     = 6'h13;
  localparam logic [5:0] OP_IN      = 6'h18;
  localparam logic [5:0] OP_OUT     = 6'h19;
  localparam logic [5:0] OP_IF      = 6'h20;
  localparam logic [5:0] OP_ELSE    = 6'h21;
  localparam logic [5:0] OP_ENDIF   = 6'h22;
  localparam logic [5:0] OP_LOOP    = 6'h23;
  localparam logic [5:0] OP_BREAK   = 6'h24;
  localparam logic [5:0] OP_ENDLOOP = 6'h25;
  localparam logic [5:0] OP_END     = 6'h3F;

  // ERROR CODES
  localparam int ERR_NONE         = 0;
  localparam int ERR_MASK_FULL    = 1;
  localparam int ERR_NO_IF        = 2;
  localparam int ERR_LOOP_FULL    = 3;
  localparam int ERR_NO_LOOP      = 4;
  localparam int ERR_STREAM_NEST  = 5;
  localparam int ERR_ILLEGAL      = 6;
  localparam int ERR_PC_OVERFLOW  = 7;
  localparam int ERR_END_NEST     = 8;
  localparam int RUN_STARVED      = -1;  // IN found fewer than 16 attribute words
  localparam int RUN_STEP_LIMIT   = -2;  // step_limit instructions without END

  // STACK DEPTHS
  localparam int MASK_DEPTH = 8;
  localparam int LOOP_DEPTH = 4;

  // NUMBERS
  localparam logic [31:0] FP_QNAN     = 32'h7FC0_0000;
  localparam logic [31:0] FP_ONE      = 32'h3F80_0000;
  localparam logic [31:0] FP_NEG_ONE  = 32'hBF80_0000;
  localparam logic [31:0] FP_POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_POS_INF  = 32'h7F80_0000;
  localparam logic [31:0] FP_NEG_INF  = 32'hFF80_0000;

  // Exact sums are kept as integers in units of 2^-298, the smallest product weight. The largest
  // product is below 2^256, so every sum fits in 555 bits.
  localparam int WIDE      = 576;
  localparam int WIDE_BASE = -298;
  typedef bit [WIDE-1:0] wide_t;

  // SCALAR FUNCTION SELECT
  localparam logic [1:0] SCALAR_RCP = 2'd0;
  localparam logic [1:0] SCALAR_RSQ = 2'd1;
  localparam logic [1:0] SCALAR_EX2 = 2'd2;
  localparam logic [1:0] SCALAR_LG2 = 2'd3;

  // OPERAND CLASSES
  function automatic logic [31:0] fp_flush(logic [31:0] x);
    if (x[30:23] == 8'h00)
      return {x[31], 31'b0};
    return x;
  endfunction

  function automatic bit fp_is_nan(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 23'b0;
  endfunction

  function automatic bit fp_is_inf(logic [31:0] x);
    return x[30:0] == FP_POS_INF[30:0];
  endfunction

  function automatic bit fp_is_zero(logic [31:0] x);   // denormals included
    return x[30:23] == 8'h00;
  endfunction

  // Maps a flushed, non-NaN value to an unsigned key in numeric order, with -0 below +0.
  function automatic logic [31:0] fp_order_key(logic [31:0] x);
    return x[31] ? ~x : {1'b1, x[30:0]};
  endfunction

  // ROUNDING
  // Rounds (-1)^sign * magnitude * 2^scale to nearest even with an unbounded exponent, then gives
  // infinity at 2^128 and above and a signed zero below 2^-126.
  function automatic logic [31:0] fp_round(bit sign, wide_t magnitude, int scale);
    int msb;
    int exponent;
    int shift;
    wide_t kept;
    wide_t rest;
    wide_t half;

    msb = -1;
    for (int word = WIDE / 32 - 1; word >= 0 && msb < 0; word--)
      if (magnitude[32*word +: 32] != 32'b0)
        for (int i = 31; i >= 0 && msb < 0; i--)
          if (magnitude[32*word + i])
            msb = 32*word + i;
    if (msb < 0)
      return {sign, 31'b0};

    exponent = msb + scale;
    if (msb > 23) begin
      shift = msb - 23;
      kept = magnitude >> shift;
      rest = magnitude & ((wide_t'(1) << shift) - wide_t'(1));
      half = wide_t'(1) << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + wide_t'(1);
      if (kept[24]) begin
        kept = kept >> 1;
        exponent = exponent + 1;
      end
    end else begin
      kept = magnitude << (23 - msb);
    end

    if (exponent > 127)
      return {sign, FP_POS_INF[30:0]};
    if (exponent < -126)
      return {sign, 31'b0};
    return {sign, 8'(exponent + 127), kept[22:0]};
  endfunction

  // MULTIPLY-ADD
  function automatic logic [31:0] fp_mad(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    bit product_sign;
    bit sum_sign;
    longint unsigned significands;
    wide_t product;
    wide_t addend;
    wide_t sum;

    if ($isunknown({a, b, c}))
      return 'x;
    a = fp_flush(a);
    b = fp_flush(b);
    c = fp_flush(c);
    product_sign = a[31] ^ b[31];

    // special operands
    if (fp_is_nan(a) || fp_is_nan(b) || fp_is_nan(c))
      return FP_QNAN;
    if ((fp_is_inf(a) && fp_is_zero(b)) || (fp_is_zero(a) && fp_is_inf(b)))
      return FP_QNAN;
    if (fp_is_inf(a) || fp_is_inf(b)) begin
      if (fp_is_inf(c) && c[31] != product_sign)
        return FP_QNAN;
      return {product_sign, FP_POS_INF[30:0]};
    end
    if (fp_is_inf(c))
      return c;

    // zero product
    if (fp_is_zero(a) || fp_is_zero(b)) begin
      if (fp_is_zero(c))
        return {product_sign & c[31], 31'b0};
      return c;
    end

    // exact sum
    significands = longint'({1'b1, a[22:0]}) * longint'({1'b1, b[22:0]});
    product = wide_t'(significands) << (int'(a[30:23]) + int'(b[30:23]) - 300 - WIDE_BASE);
    if (fp_is_zero(c))
      return fp_round(product_sign, product, WIDE_BASE);
    addend = wide_t'({1'b1, c[22:0]}) << (int'(c[30:23]) - 150 - WIDE_BASE);
    if (product_sign == c[31]) begin
      sum = product + addend;
      sum_sign = product_sign;
    end else if (product >= addend) begin
      sum = product - addend;
      sum_sign = product_sign;
    end else begin
      sum = addend - product;
      sum_sign = c[31];
    end
    if (sum == wide_t'(0))
      return FP_POS_ZERO;
    return fp_round(sum_sign, sum, WIDE_BASE);
  endfunction

  function automatic logic [31:0] fp_mul(logic [31:0] a, logic [31:0] b);
    return fp_mad(a, b, FP_NEG_ZERO);
  endfunction

  function automatic logic [31:0] fp_add(logic [31:0] a, logic [31:0] b);
    return fp_mad(a, FP_ONE, b);
  endfunction

  // FLOOR AND FRACTION
  function automatic logic [31:0] fp_flr(logic [31:0] a);
    int exponent;
    int fraction_bits;
    longint unsigned whole;

    if ($isunknown(a))
      return 'x;
    a = fp_flush(a);
    if (fp_is_nan(a))
      return FP_QNAN;
    if (fp_is_inf(a) || fp_is_zero(a))
      return a;
    exponent = int'(a[30:23]) - 127;
    if (exponent >= 23)
      return a;
    if (exponent < 0)
      return a[31] ? FP_NEG_ONE : FP_POS_ZERO;

    fraction_bits = 23 - exponent;
    whole = longint'({1'b1, a[22:0]}) >> fraction_bits;
    if (a[31] && (a[22:0] & ((23'd1 << fraction_bits) - 23'd1)) != 23'b0)
      whole = whole + 1;
    return fp_round(a[31], wide_t'(whole), 0);
  endfunction

  function automatic logic [31:0] fp_frc(logic [31:0] a);
    logic [31:0] floor_value;

    floor_value = fp_flr(a);
    return fp_mad(a, FP_ONE, {~floor_value[31], floor_value[30:0]});
  endfunction

  // MINIMUM AND MAXIMUM
  function automatic logic [31:0] fp_min(logic [31:0] a, logic [31:0] b);
    if ($isunknown({a, b}))
      return 'x;
    a = fp_flush(a);
    b = fp_flush(b);
    if (fp_is_nan(a) || fp_is_nan(b))
      return FP_QNAN;
    return fp_order_key(a) <= fp_order_key(b) ? a : b;
  endfunction

  function automatic logic [31:0] fp_max(logic [31:0] a, logic [31:0] b);
    if ($isunknown({a, b}))
      return 'x;
    a = fp_flush(a);
    b = fp_flush(b);
    if (fp_is_nan(a) || fp_is_nan(b))
      return FP_QNAN;
    return fp_order_key(a) >= fp_order_key(b) ? a : b;
  endfunction

  // COMPARES
  // Both operands flushed and not NaN. Zeros of either sign are equal.
  function automatic bit fp_less(logic [31:0] a, logic [31:0] b);
    if (fp_is_zero(a) && fp_is_zero(b))
      return 1'b0;
    return fp_order_key(a) < fp_order_key(b);
  endfunction

  function automatic bit fp_equal(logic [31:0] a, logic [31:0] b);
    return a == b || (fp_is_zero(a) && fp_is_zero(b));
  endfunction

  function automatic bit fp_slt(logic [31:0] a, logic [31:0] b);
    a = fp_flush(a);
    b = fp_flush(b);
    if (fp_is_nan(a) || fp_is_nan(b))
      return 1'b0;
    return fp_less(a, b);
  endfunction

  function automatic bit fp_sge(logic [31:0] a, logic [31:0] b);
    a = fp_flush(a);
    b = fp_flush(b);
    if (fp_is_nan(a) || fp_is_nan(b))
      return 1'b0;
    return !fp_less(a, b);
  endfunction

  function automatic bit fp_seq(logic [31:0] a, logic [31:0] b);
    a = fp_flush(a);
    b = fp_flush(b);
    if (fp_is_nan(a) || fp_is_nan(b))
      return 1'b0;
    return fp_equal(a, b);
  endfunction

  function automatic bit fp_sne(logic [31:0] a, logic [31:0] b);
    a = fp_flush(a);
    b = fp_flush(b);
    if (fp_is_nan(a) || fp_is_nan(b))
      return 1'b1;
    return !fp_equal(a, b);
  endfunction

  // SCALAR EVALUATION
  // Quadratic of segment index for function func at offset d, in units of 2^-27.
  function automatic longint scalar_poly(logic [1:0] func, logic [6:0] index, logic [15:0] d);
    longint offset;
    longint square;
    longint linear;
    longint quadratic;

    offset = longint'(d);
    square = (offset * offset) >> 16;
    linear = (longint'(c1(func, index)) * offset) >>> 16;
    quadratic = (longint'(c2(func, index)) * square) >>> 16;
    return longint'(c0(func, index)) + linear + quadratic;
  endfunction

  // Result fraction q in units of 2^-23.
  function automatic logic [22:0] scalar_fraction(logic [1:0] func, logic [6:0] index,
                                                  logic [15:0] d);
    longint q;

    q = (scalar_poly(func, index, d) + 8) >>> 4;
    if (q < 0)
      q = 0;
    if (q > 64'sh7F_FFFF)
      q = 64'sh7F_FFFF;
    return 23'(q);
  endfunction

  // SCALAR FUNCTIONS
  function automatic logic [31:0] fp_rcp(logic [31:0] x);
    int exponent;

    if ($isunknown(x))
      return 'x;
    x = fp_flush(x);
    if (fp_is_nan(x))
      return FP_QNAN;
    if (fp_is_zero(x))
      return {x[31], FP_POS_INF[30:0]};
    if (fp_is_inf(x))
      return {x[31], 31'b0};

    exponent = int'(x[30:23]) - 127;
    if (x[22:0] == 23'b0) begin
      if (exponent == 127)
        return {x[31], 31'b0};
      return {x[31], 8'(127 - exponent), 23'b0};
    end
    if (exponent > 125)
      return {x[31], 31'b0};
    return {x[31], 8'(126 - exponent), scalar_fraction(SCALAR_RCP, x[22:16], x[15:0])};
  endfunction

  function automatic logic [31:0] fp_rsq(logic [31:0] x);
    int exponent;
    int odd;

    if ($isunknown(x))
      return 'x;
    x = fp_flush(x);
    if (fp_is_nan(x))
      return FP_QNAN;
    if (fp_is_zero(x))
      return {x[31], FP_POS_INF[30:0]};
    if (x[31])
      return FP_QNAN;
    if (fp_is_inf(x))
      return FP_POS_ZERO;

    exponent = int'(x[30:23]) - 127;
    odd = exponent & 1;
    if (odd == 0 && x[22:0] == 23'b0)
      return {1'b0, 8'(127 - exponent / 2), 23'b0};
    return {1'b0, 8'(126 - (exponent - odd) / 2),
            scalar_fraction(SCALAR_RSQ, {odd[0], x[22:17]}, x[16:1])};
  endfunction

  function automatic logic [31:0] fp_ex2(logic [31:0] x);
    int exponent;
    longint significand;
    longint scaled;
    longint whole;
    logic [22:0] part;

    if ($isunknown(x))
      return 'x;
    x = fp_flush(x);
    if (fp_is_nan(x))
      return FP_QNAN;
    exponent = int'(x[30:23]) - 127;

    // a >= 128 and a < -126, infinities included
    if (!x[31] && exponent >= 7)
      return FP_POS_INF;
    if (x[31] && (exponent >= 7 || (exponent == 6 && x[22:0] > 23'h7C_0000)))
      return FP_POS_ZERO;

    // X = floor(a * 2^23)
    significand = longint'({1'b1, x[22:0]});
    if (fp_is_zero(x))
      scaled = 0;
    else if (exponent >= 0)
      scaled = x[31] ? -(significand << exponent) : significand << exponent;
    else if (exponent < -30)
      scaled = x[31] ? -1 : 0;
    else if (x[31])
      scaled = -((significand + (64'sd1 << -exponent) - 1) >>> -exponent);
    else
      scaled = significand >>> -exponent;

    whole = scaled >>> 23;
    part = scaled[22:0];
    return {1'b0, 8'(whole + 127), scalar_fraction(SCALAR_EX2, part[22:16], part[15:0])};
  endfunction

  function automatic logic [31:0] fp_lg2(logic [31:0] x);
    longint value;
    longint magnitude;

    if ($isunknown(x))
      return 'x;
    x = fp_flush(x);
    if (fp_is_nan(x))
      return FP_QNAN;
    if (fp_is_zero(x))
      return FP_NEG_INF;
    if (x[31])
      return FP_QNAN;
    if (fp_is_inf(x))
      return FP_POS_INF;

    value = (longint'(x[30:23]) - 127) * (64'sd1 <<< 27);
    if (x[22:0] != 23'd0)
      value = value + scalar_poly(SCALAR_LG2, x[22:16], x[15:0]);
    if (value == 0)
      return FP_POS_ZERO;
    magnitude = value < 0 ? -value : value;
    return fp_round(value < 0, wide_t'(magnitude), -27);
  endfunction

  // OPERAND STAGE
  // Source select, swizzle, then absolute value and negate on the bit pattern.
  function automatic logic [127:0] vs_operand(logic [11:0] field, logic [127:0] reg_a,
                                              logic [127:0] reg_b, logic [127:0] constant);
    logic [127:0] source;
    logic [127:0] value;
    logic [31:0] word;
    int lane;

    case (field[11:10])
      2'd0: source = reg_a;
      2'd1: source = reg_b;
      2'd2: source = constant;
      default: source = '0;
    endcase
    for (int k = 0; k < 4; k++) begin
      lane = int'(field[2 + 2*k +: 2]);
      word = source[32*lane +: 32];
      if (field[0])
        word[31] = 1'b0;
      if (field[1])
        word[31] = ~word[31];
      value[32*k +: 32] = word;
    end
    return value;
  endfunction

  // VECTOR OPERATIONS
  function automatic logic [31:0] vs_compare(logic [5:0] op, logic [31:0] a, logic [31:0] b);
    bit result;

    if ($isunknown({a, b}))
      return 'x;
    case (op)
      OP_SLT: result = fp_slt(a, b);
      OP_SGE: result = fp_sge(a, b);
      OP_SEQ: result = fp_seq(a, b);
      default: result = fp_sne(a, b);
    endcase
    return result ? FP_ONE : FP_POS_ZERO;
  endfunction

  function automatic logic [31:0] vs_scalar(logic [5:0] op, logic [31:0] x);
    case (op)
      OP_RCP: return fp_rcp(x);
      OP_RSQ: return fp_rsq(x);
      OP_EX2: return fp_ex2(x);
      default: return fp_lg2(x);
    endcase
  endfunction

  // Result of one vertex for the opcodes from MOV to LG2.
  function automatic logic [127:0] vs_execute(logic [5:0] op, logic [1:0] comp, logic [127:0] a,
                                              logic [127:0] b, logic [127:0] c);
    logic [31:0] products[4];
    logic [31:0] single;
    logic [127:0] result;

    case (op)
      OP_DP3, OP_DP4: begin
        for (int k = 0; k < 4; k++)
          products[k] = fp_mul(a[32*k +: 32], b[32*k +: 32]);
        if (op == OP_DP3)
          products[3] = FP_NEG_ZERO;
        single = fp_add(fp_add(products[0], products[1]), fp_add(products[2], products[3]));
        return {4{single}};
      end
      OP_RCP, OP_RSQ, OP_EX2, OP_LG2: begin
        single = vs_scalar(op, a[32*comp +: 32]);
        return {4{single}};
      end
      default: ;
    endcase

    for (int k = 0; k < 4; k++) begin
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;

      x = a[32*k +: 32];
      y = b[32*k +: 32];
      z = c[32*k +: 32];
      case (op)
        OP_MOV: result[32*k +: 32] = fp_mad(x, FP_ONE, FP_NEG_ZERO);
        OP_MUL: result[32*k +: 32] = fp_mul(x, y);
        OP_ADD: result[32*k +: 32] = fp_add(x, y);
        OP_MAD: result[32*k +: 32] = fp_mad(x, y, z);
        OP_MIN: result[32*k +: 32] = fp_min(x, y);
        OP_MAX: result[32*k +: 32] = fp_max(x, y);
        OP_SLT, OP_SGE, OP_SEQ, OP_SNE: result[32*k +: 32] = vs_compare(op, x, y);
        OP_FRC: result[32*k +: 32] = fp_frc(x);
        OP_FLR: result[32*k +: 32] = fp_flr(x);
        default: result[32*k +: 32] = 'x;
      endcase
    end
    return result;
  endfunction

  function automatic bit vs_writes_result(logic [5:0] op);
    return (op >= OP_MOV && op <= OP_FLR) || (op >= OP_RCP && op <= OP_LG2) || op == OP_IN;
  endfunction

  function automatic bit vs_legal(logic [5:0] op);
    return op <= OP_FLR || (op >= OP_RCP && op <= OP_LG2) || op == OP_IN || op == OP_OUT
           || (op >= OP_IF && op <= OP_ENDLOOP) || op == OP_END;
  endfunction

  // SHADER
  class vs_model;
    logic [127:0] istore[512];
    logic [127:0] cstore[256];
    logic [127:0] regs[16][32];
    bit pred[16];
    int unsigned batches;            // completed batches
    int unsigned slots;              // issued vertex slots
    int unsigned step_limit = 1_000_000;  // instructions per batch before run_batch gives up

    function new();
      batches = 0;
      slots = 0;
    endfunction

    // STORE ACCESS
    // Ring word addresses. BATCHES reads back the batch count; other registers read as zero.
    function void store_write(int unsigned addr, logic [31:0] data);
      if (addr < 'h800)
        istore[addr[10:2]][32*addr[1:0] +: 32] = data;
      else if (addr < 'hC00)
        cstore[addr[9:2]][32*addr[1:0] +: 32] = data;
    endfunction

    function logic [31:0] store_read(int unsigned addr);
      if (addr < 'h800)
        return istore[addr[10:2]][32*addr[1:0] +: 32];
      if (addr < 'hC00)
        return cstore[addr[9:2]][32*addr[1:0] +: 32];
      if (addr == 'h1003)
        return batches;
      return 32'b0;
    endfunction

    // BATCH
    // Returns the error code, with err_pc the failing instruction (0 after a clean END). An
    // instruction that fails issues nothing and is not counted in slots. A starved IN pops nothing.
    function int run_batch(int unsigned start_pc, ref logic [127:0] attr_q[$],
                           ref logic [127:0] vary_q[$], output int unsigned err_pc);
      logic [15:0] mask;
      logic [15:0] mask_stack[MASK_DEPTH];
      int mask_depth;
      int unsigned loop_start[LOOP_DEPTH];
      int unsigned loop_count[LOOP_DEPTH];
      logic [15:0] loop_mask[LOOP_DEPTH];
      int loop_mask_depth[LOOP_DEPTH];
      int loop_depth;
      int inner_depth;
      int unsigned pc;
      int unsigned steps;

      mask = 16'hFFFF;
      mask_depth = 0;
      loop_depth = 0;
      pc = start_pc % 512;
      steps = 0;
      err_pc = 0;
      foreach (pred[v])
        pred[v] = 1'b0;

      forever begin
        logic [127:0] instr;
        logic [5:0] op;
        logic [127:0] constant;
        logic [127:0] a;
        logic [127:0] b;
        logic [127:0] c;
        logic [127:0] result;
        logic [15:0] taken;
        int error;
        bit jump;
        int unsigned jump_pc;

        instr = istore[pc];
        op = instr[127:122];
        inner_depth = loop_depth > 0 ? loop_mask_depth[loop_depth - 1] : 0;

        // errors, found before the first vertex issues
        error = ERR_NONE;
        if ($isunknown(op) || !vs_legal(op))
          error = ERR_ILLEGAL;
        else if (op == OP_IF && mask_depth == MASK_DEPTH)
          error = ERR_MASK_FULL;
        else if ((op == OP_ELSE || op == OP_ENDIF) && mask_depth == inner_depth)
          error = ERR_NO_IF;
        else if (op == OP_LOOP && loop_depth == LOOP_DEPTH && instr[46:39] != 8'd0 && mask != 16'h0)
          error = ERR_LOOP_FULL;
        else if ((op == OP_BREAK || op == OP_ENDLOOP) && loop_depth == 0)
          error = ERR_NO_LOOP;
        else if (op == OP_ENDLOOP && mask_depth != inner_depth)
          error = ERR_NO_LOOP;
        else if ((op == OP_IN || op == OP_OUT) && (mask_depth != 0 || loop_depth != 0))
          error = ERR_STREAM_NEST;
        else if (op == OP_END && (mask_depth != 0 || loop_depth != 0))
          error = ERR_END_NEST;
        if (error != ERR_NONE) begin
          err_pc = pc;
          return error;
        end
        if (op == OP_IN && attr_q.size() < 16) begin
          err_pc = pc;
          return RUN_STARVED;
        end
        if (steps == step_limit) begin
          err_pc = pc;
          return RUN_STEP_LIMIT;
        end
        steps++;
        slots += 16;

        // vertices
        constant = cstore[instr[99:92]];
        for (int v = 0; v < 16; v++) begin
          a = vs_operand(instr[91:80], regs[v][instr[109:105]], regs[v][instr[104:100]], constant);
          b = vs_operand(instr[79:68], regs[v][instr[109:105]], regs[v][instr[104:100]], constant);
          c = vs_operand(instr[67:56], regs[v][instr[109:105]], regs[v][instr[104:100]], constant);
          if (op == OP_OUT)
            vary_q.push_back(a);
          if (op == OP_IN)
            result = vs_execute(OP_MOV, 2'd0, attr_q.pop_front(), '0, '0);
          else if (vs_writes_result(op))
            result = vs_execute(op, instr[111:110], a, b, c);
          if (vs_writes_result(op) && mask[v]) begin
            for (int k = 0; k < 4; k++)
              if (instr[113 + k])
                regs[v][instr[121:117]][32*k +: 32] = result[32*k +: 32];
            if (instr[112] && op >= OP_SLT && op <= OP_SNE)
              pred[v] = result[32*instr[111:110] +: 32] == FP_ONE;
          end
        end

        // control
        jump = 1'b0;
        jump_pc = 32'(instr[55:47]);
        taken = 16'h0;
        foreach (pred[v])
          taken[v] = pred[v];
        case (op)
          OP_IF: begin
            mask_stack[mask_depth] = mask;
            mask_depth++;
            mask = mask & taken;
            jump = mask == 16'h0;
          end
          OP_ELSE: begin
            mask = mask_stack[mask_depth - 1] & ~mask;
            jump = mask == 16'h0;
          end
          OP_ENDIF: begin
            mask_depth--;
            mask = mask_stack[mask_depth];
            jump = mask == 16'h0;
          end
          OP_LOOP: begin
            if (instr[46:39] == 8'd0 || mask == 16'h0) begin
              jump = 1'b1;
            end else begin
              loop_start[loop_depth] = pc + 1;
              loop_count[loop_depth] = 32'(instr[46:39]);
              loop_mask[loop_depth] = mask;
              loop_mask_depth[loop_depth] = mask_depth;
              loop_depth++;
            end
          end
          OP_BREAK: begin
            taken = mask & taken;
            mask = mask & ~taken;
            for (int level = inner_depth; level < mask_depth; level++)
              mask_stack[level] = mask_stack[level] & ~taken;
            jump = mask == 16'h0;
          end
          OP_ENDLOOP: begin
            loop_count[loop_depth - 1]--;
            if (loop_count[loop_depth - 1] > 0 && mask != 16'h0) begin
              jump = 1'b1;
              jump_pc = loop_start[loop_depth - 1];
            end else begin
              loop_depth--;
              mask = loop_mask[loop_depth];
            end
          end
          OP_END: begin
            batches++;
            return ERR_NONE;
          end
          default: ;
        endcase

        // next instruction
        // A fall-through from 511 is reported after that instruction has issued, with its PC.
        if (jump) begin
          pc = jump_pc;
        end else if (pc == 511) begin
          err_pc = pc;
          return ERR_PC_OVERFLOW;
        end else begin
          pc++;
        end
      end
    endfunction
  endclass

endpackage
