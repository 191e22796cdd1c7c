// Scalar unit: RCP, RSQ, EX2 and LG2 of one component by table and quadratic.
module vs_scalar (
  input  logic        clk,
  input  logic        stall,
  input  logic        busy,     // a slot is in flight
  input  logic        scan_en,
  input  logic [1:0]  func,     // op[1:0]: 0 RCP, 1 RSQ, 2 EX2, 3 LG2
  input  logic [31:0] x,
  output logic [31:0] y
);

  localparam logic [1:0] FUNC_RCP = 2'd0;
  localparam logic [1:0] FUNC_RSQ = 2'd1;
  localparam logic [1:0] FUNC_EX2 = 2'd2;
  localparam logic [1:0] FUNC_LG2 = 2'd3;

  typedef enum logic [2:0] {
    KIND_EVALUATE,
    KIND_POWER,
    KIND_ZERO,
    KIND_INFINITE,
    KIND_NAN
  } kind_e;

  // CLOCK GATES
  logic reduce_clk;
  logic lookup_clk;
  logic multiply_clk;
  logic sum_clk;
  logic result_clk;

  vs_clock_gate u_reduce_gate (
    .clk(clk),
    .enable(!stall & busy),
    .test_enable(scan_en),
    .gclk(reduce_clk)
  );

  vs_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(!stall & busy),
    .test_enable(scan_en),
    .gclk(lookup_clk)
  );

  vs_clock_gate u_multiply_gate (
    .clk(clk),
    .enable(!stall & busy),
    .test_enable(scan_en),
    .gclk(multiply_clk)
  );

  vs_clock_gate u_sum_gate (
    .clk(clk),
    .enable(!stall & busy),
    .test_enable(scan_en),
    .gclk(sum_clk)
  );

  vs_clock_gate u_result_gate (
    .clk(clk),
    .enable(!stall & busy),
    .test_enable(scan_en),
    .gclk(result_clk)
  );

  // INPUT FIELDS
  logic        sign;
  logic [7:0]  biased;
  logic [22:0] mantissa;
  logic        zero;
  logic        all_ones;
  logic        nan;
  logic        infinite;
  logic        mantissa_zero;
  logic signed [8:0] exponent;

  assign sign = x[31];
  assign biased = x[30:23];
  assign mantissa = x[22:0];
  assign zero = biased == 8'd0;
  assign all_ones = biased == 8'd255;
  assign mantissa_zero = mantissa == 23'd0;
  assign nan = all_ones && !mantissa_zero;
  assign infinite = all_ones && mantissa_zero;
  assign exponent = $signed({1'b0, biased}) - 9'sd127;

  // EX2 FIXED POINT
  // The significand stands at bit 6 and shifts right by 133 - biased, which gives |floor(x * 2^23)|.
  // Shifts of 32 or more leave only the sticky bit. Exponents above 6 wrap the shift, but those
  // inputs are special cases.
  logic [23:0] significand;
  logic [29:0] wide;
  logic [7:0]  shift;
  logic        beyond;
  logic [29:0] magnitude;
  logic [29:0] lost;
  logic        sticky;
  logic [30:0] scaled;

  assign significand = zero ? 24'd0 : {1'b1, mantissa};
  assign wide = {significand, 6'd0};
  assign shift = 8'd133 - biased;
  assign beyond = biased < 8'd102;
  assign magnitude = beyond ? 30'd0 : wide >> shift[4:0];
  assign lost = beyond ? {30{1'b1}} : ~({30{1'b1}} << shift[4:0]);
  assign sticky = |(wide & lost);
  assign scaled = sign ? ~{1'b0, magnitude} + {30'd0, !sticky} : {1'b0, magnitude};

  // SEGMENT AND OFFSET
  logic [6:0]  index;
  logic [15:0] offset;
  logic signed [8:0] scale;

  always_comb begin
    index = mantissa[22:16];
    offset = mantissa[15:0];
    scale = exponent;
    if (func == FUNC_RSQ) begin
      index = {!biased[0], mantissa[22:17]};
      offset = mantissa[16:1];
    end else if (func == FUNC_EX2) begin
      index = scaled[22:16];
      offset = scaled[15:0];
      scale = {scaled[30], scaled[30:23]};
    end
  end

  // SPECIAL CASES
  kind_e kind;
  logic  result_sign;

  always_comb begin
    kind = KIND_EVALUATE;
    result_sign = 1'b0;
    case (func)
      FUNC_RCP: begin
        result_sign = sign && !nan;
        if (nan) begin
          kind = KIND_NAN;
        end else if (zero) begin
          kind = KIND_INFINITE;
        end else if (infinite) begin
          kind = KIND_ZERO;
        end else if (mantissa_zero && biased == 8'd254) begin
          kind = KIND_ZERO;
        end else if (mantissa_zero) begin
          kind = KIND_POWER;
        end else if (biased > 8'd252) begin
          kind = KIND_ZERO;
        end
      end
      FUNC_RSQ: begin
        if (nan) begin
          kind = KIND_NAN;
        end else if (zero) begin
          kind = KIND_INFINITE;
          result_sign = sign;
        end else if (sign) begin
          kind = KIND_NAN;
        end else if (infinite) begin
          kind = KIND_ZERO;
        end else if (mantissa_zero && biased[0]) begin
          kind = KIND_POWER;
        end
      end
      FUNC_EX2: begin
        if (nan) begin
          kind = KIND_NAN;
        end else if (!sign && biased > 8'd133) begin
          kind = KIND_INFINITE;
        end else if (sign && (biased > 8'd133 || (biased == 8'd133 && mantissa > 23'h7C0000))) begin
          kind = KIND_ZERO;
        end
      end
      default: begin
        if (nan) begin
          kind = KIND_NAN;
        end else if (zero) begin
          kind = KIND_INFINITE;
          result_sign = 1'b1;
        end else if (sign) begin
          kind = KIND_NAN;
        end else if (infinite) begin
          kind = KIND_INFINITE;
        end
      end
    endcase
  end

  // REDUCE REGISTERS (EDGE I+5)
  logic [1:0]  reduce_func;
  logic [6:0]  reduce_index;
  logic [15:0] reduce_offset;
  logic signed [8:0] reduce_scale;     // e, or n for EX2
  kind_e       reduce_kind;
  logic        reduce_sign;
  logic        reduce_power;

  always_ff @(posedge reduce_clk) begin
    reduce_func <= func;
    reduce_index <= index;
    reduce_offset <= offset;
    reduce_scale <= scale;
    reduce_kind <= kind;
    reduce_sign <= result_sign;
    reduce_power <= mantissa_zero;
  end

  // RESULT EXPONENT
  logic              logarithm;
  logic [7:0]        exponent_term;
  logic [7:0]        exponent_base;
  logic [7:0]        field;
  logic              evaluated_sign;
  logic [6:0]        log_scale;

  assign logarithm = reduce_func == FUNC_LG2 && reduce_kind == KIND_EVALUATE;
  assign evaluated_sign = logarithm ? reduce_scale[8] : reduce_sign;
  assign log_scale = reduce_scale[8] ? 7'(-reduce_scale) : reduce_scale[6:0];

  always_comb begin
    exponent_base = 8'd126;
    case (reduce_func)
      FUNC_RCP: exponent_term = 8'(-reduce_scale);
      FUNC_RSQ: exponent_term = 8'(-(reduce_scale >>> 1));
      default: exponent_term = reduce_scale[7:0];
    endcase
    if (reduce_kind == KIND_POWER || reduce_func == FUNC_EX2) begin
      exponent_base = 8'd127;
    end
    case (reduce_kind)
      KIND_ZERO: field = 8'd0;
      KIND_INFINITE: field = 8'd255;
      KIND_NAN: field = 8'd255;
      default: field = exponent_base + exponent_term;
    endcase
  end

  // TABLE AND OFFSET SQUARE
  logic [31:0] offset_square;

  assign offset_square = reduce_offset * reduce_offset;

  // LOOKUP REGISTERS (EDGE I+6)
  logic [26:0]        lookup_c0;
  logic signed [23:0] lookup_c1;
  logic signed [15:0] lookup_c2;
  logic [15:0]        lookup_offset;
  logic [15:0]        lookup_square;
  logic               lookup_logarithm;
  logic [6:0]         lookup_scale;
  logic               lookup_fixed;
  logic               lookup_quiet;
  logic [7:0]         lookup_field;
  logic               lookup_sign;

  // The logarithm of a power of two is exactly e, so its table terms are dropped.
  logic exact_logarithm;

  assign exact_logarithm = logarithm && reduce_power;

  always_ff @(posedge lookup_clk) begin
    lookup_c0 <= exact_logarithm ? 27'd0 : vs_scalar_table_pkg::c0(reduce_func, reduce_index);
    lookup_c1 <= exact_logarithm ? 24'sd0 : vs_scalar_table_pkg::c1(reduce_func, reduce_index);
    lookup_c2 <= exact_logarithm ? 16'sd0 : vs_scalar_table_pkg::c2(reduce_func, reduce_index);
    lookup_offset <= reduce_offset;
    lookup_square <= offset_square[31:16];
    lookup_logarithm <= logarithm;
    lookup_scale <= log_scale;
    lookup_fixed <= reduce_kind != KIND_EVALUATE;
    lookup_quiet <= reduce_kind == KIND_NAN;
    lookup_field <= field;
    lookup_sign <= evaluated_sign;
  end

  // PRODUCTS
  logic signed [40:0] linear_product;
  logic signed [31:0] quadratic_product;

  assign linear_product = lookup_c1 * $signed({1'b0, lookup_offset});
  assign quadratic_product = lookup_c2 * $signed({1'b0, lookup_square});

  // MULTIPLY REGISTERS (EDGE I+7)
  logic [26:0]        multiply_c0;
  logic signed [23:0] multiply_linear;
  logic signed [15:0] multiply_quadratic;
  logic               multiply_logarithm;
  logic [6:0]         multiply_scale;
  logic               multiply_fixed;
  logic               multiply_quiet;
  logic [7:0]         multiply_field;
  logic               multiply_sign;

  always_ff @(posedge multiply_clk) begin
    multiply_c0 <= lookup_c0;
    multiply_linear <= linear_product[39:16];
    multiply_quadratic <= quadratic_product[31:16];
    multiply_logarithm <= lookup_logarithm;
    multiply_scale <= lookup_scale;
    multiply_fixed <= lookup_fixed;
    multiply_quiet <= lookup_quiet;
    multiply_field <= lookup_field;
    multiply_sign <= lookup_sign;
  end

  // SUM
  // One carry chain gives y + 8 for the fraction, or |e * 2^27 + y| for LG2. The table generator
  // checks that y stays in [0, 2^27) for every LG2 input, so the logarithm takes the sign of e, and a
  // negative e adds the complement of y.
  logic               invert;
  logic signed [35:0] term_c0;
  logic signed [35:0] term_linear;
  logic signed [35:0] term_quadratic;
  logic signed [35:0] term_constant;
  logic signed [35:0] total;
  logic [22:0]        quotient;
  logic [34:0]        value;

  assign invert = multiply_logarithm && multiply_sign;
  assign term_c0 = {9'd0, multiply_c0} ^ {36{invert}};
  assign term_linear = 36'(multiply_linear) ^ {36{invert}};
  assign term_quadratic = 36'(multiply_quadratic) ^ {36{invert}};
  assign term_constant = multiply_logarithm ? {2'd0, multiply_scale, 25'd0, invert, invert} : 36'sd8;
  assign total = term_c0 + term_linear + term_quadratic + term_constant;

  always_comb begin
    if (total < 0) begin
      quotient = 23'd0;
    end else if (total[35:27] != 9'd0) begin
      quotient = {23{1'b1}};
    end else begin
      quotient = total[26:4];
    end
  end

  assign value = multiply_logarithm ? total[34:0] : {12'd0, quotient};

  // SUM REGISTERS (EDGE I+8)
  logic [34:0] sum_value;
  logic        sum_logarithm;
  logic        sum_fixed;
  logic        sum_quiet;
  logic [7:0]  sum_field;
  logic        sum_sign;

  always_ff @(posedge sum_clk) begin
    sum_value <= value;
    sum_logarithm <= multiply_logarithm;
    sum_fixed <= multiply_fixed;
    sum_quiet <= multiply_quiet;
    sum_field <= multiply_field;
    sum_sign <= multiply_sign;
  end

  // LOGARITHM NORMALIZATION
  logic [5:0]  leading;
  logic [34:0] normalized;
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  log_field;
  logic [31:0] log_result;

  always_comb begin
    leading = 6'd34;
    for (int bit_index = 0; bit_index < 35; bit_index++) begin
      if (sum_value[bit_index]) begin
        leading = 6'(34 - bit_index);
      end
    end
  end

  assign normalized = sum_value << leading;
  assign round_up = normalized[10] && (normalized[11] || |normalized[9:0]);
  assign rounded = {1'b0, normalized[34:11]} + {24'd0, round_up};
  assign log_field = 8'd134 - {2'd0, leading} + {7'd0, rounded[24]};
  assign log_result = sum_value == 35'd0 ? 32'd0 : {sum_sign, log_field, rounded[22:0]};

  // RESULT REGISTER (EDGE I+9)
  logic [31:0] result;

  always_comb begin
    if (sum_logarithm) begin
      result = log_result;
    end else if (sum_fixed) begin
      result = {sum_sign, sum_field, sum_quiet, 22'd0};
    end else begin
      result = {sum_sign, sum_field, sum_value[22:0]};
    end
  end

  always_ff @(posedge result_clk) begin
    y <= result;
  end

endmodule
