// One FP32 component lane: fused multiply-add, MIN/MAX, compares and FLR.
module vs_lane
  import vs_pkg::*;
(
  input  logic        clk,
  input  logic        stall,
  input  logic        busy,       // a slot is in flight
  input  logic        scan_en,
  input  logic [5:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result,        // edge I+9
  output logic        compare_true   // edge I+9
);

  localparam logic [1:0] ADDEND_ZERO = 2'd0;
  localparam logic [1:0] ADDEND_B = 2'd1;
  localparam logic [1:0] ADDEND_C = 2'd2;
  localparam logic [1:0] ADDEND_FLOOR = 2'd3;

  logic advance;

  assign advance = ~stall;

  // OPERATION DECODE
  logic       fused;
  logic       early;
  logic       multiply_b;
  logic [1:0] addend_select;

  always_comb begin
    fused = 1'b0;
    early = 1'b0;
    multiply_b = 1'b1;
    addend_select = ADDEND_ZERO;
    case (op)
      OP_MOV: begin
        fused = 1'b1;
        multiply_b = 1'b0;
      end
      OP_MUL, OP_DP3, OP_DP4: begin
        fused = 1'b1;
      end
      OP_ADD: begin
        fused = 1'b1;
        multiply_b = 1'b0;
        addend_select = ADDEND_B;
      end
      OP_MAD: begin
        fused = 1'b1;
        addend_select = ADDEND_C;
      end
      OP_FRC: begin
        fused = 1'b1;
        multiply_b = 1'b0;
        addend_select = ADDEND_FLOOR;
      end
      OP_MIN, OP_MAX, OP_SLT, OP_SGE, OP_SEQ, OP_SNE, OP_FLR: begin
        early = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // OPERAND FIELDS
  logic a_zero;
  logic a_nan;
  logic a_inf;
  logic b_zero;
  logic b_nan;
  logic b_inf;

  assign a_zero = ~|a[30:23];
  assign a_nan = (&a[30:23]) & (|a[22:0]);
  assign a_inf = (&a[30:23]) & ~|a[22:0];
  assign b_zero = ~|b[30:23];
  assign b_nan = (&b[30:23]) & (|b[22:0]);
  assign b_inf = (&b[30:23]) & ~|b[22:0];

  // FLOOR
  logic [7:0]  floor_offset;
  logic [22:0] fraction_mask;   // fraction bits below the units place
  logic        fraction_lost;
  logic [24:0] floor_up;        // magnitude moved up to the next integer
  logic [31:0] floor_value;

  assign floor_offset = a[30:23] - 8'd127;
  assign fraction_mask = 23'h7F_FFFF >> floor_offset[4:0];
  assign fraction_lost = |(a[22:0] & fraction_mask);
  assign floor_up = {2'b01, a[22:0] | fraction_mask} + 25'd1;

  always_comb begin
    if (a_nan) begin
      floor_value = FP_NAN;
    end else if (a_zero) begin
      floor_value = {a[31], 31'd0};
    end else if (a[30:23] < 8'd127) begin
      floor_value = a[31] ? 32'hBF80_0000 : 32'd0;
    end else if (a[30:23] >= 8'd150) begin
      floor_value = a;
    end else if (a[31] & fraction_lost) begin
      floor_value = {1'b1, a[30:23] + {7'd0, floor_up[24]}, floor_up[22:0]};
    end else begin
      floor_value = {a[31:23], a[22:0] & ~fraction_mask};
    end
  end

  // MIN, MAX AND COMPARES
  logic [31:0] a_flushed;
  logic [31:0] b_flushed;
  logic        magnitude_less;
  logic        magnitude_equal;
  logic        order_less;      // sign-magnitude order, -0 below +0
  logic        both_zero;
  logic        unordered;
  logic        less;
  logic        equal;
  logic        compare_next;
  logic [31:0] early_value;

  assign a_flushed = a_zero ? {a[31], 31'd0} : a;
  assign b_flushed = b_zero ? {b[31], 31'd0} : b;
  assign magnitude_less = a_flushed[30:0] < b_flushed[30:0];
  assign magnitude_equal = a_flushed[30:0] == b_flushed[30:0];
  assign order_less = (a[31] & ~b[31])
                    | (~a[31] & ~b[31] & magnitude_less)
                    | (a[31] & b[31] & ~magnitude_less & ~magnitude_equal);
  assign both_zero = a_zero & b_zero;
  assign unordered = a_nan | b_nan;
  assign less = order_less & ~both_zero;
  assign equal = (magnitude_equal & (a[31] == b[31])) | both_zero;

  always_comb begin
    case (op)
      OP_SLT: compare_next = ~unordered & less;
      OP_SGE: compare_next = ~unordered & ~less;
      OP_SEQ: compare_next = ~unordered & equal;
      default: compare_next = unordered | ~equal;
    endcase
  end

  always_comb begin
    case (op)
      OP_MIN: early_value = unordered ? FP_NAN : (order_less ? a_flushed : b_flushed);
      OP_MAX: early_value = unordered ? FP_NAN : (order_less ? b_flushed : a_flushed);
      OP_FLR: early_value = floor_value;
      default: early_value = compare_next ? FP_ONE : 32'd0;
    endcase
  end

  // PRODUCT AND ADDEND
  // The significand product is split in two halves of the multiplier, summed in the next stage.
  // The multipliers always take b, and the product by 1.0 is selected after them to keep the
  // operation decode off the multiplier path.
  logic [23:0] multiplicand;
  logic [23:0] multiplier;
  logic [7:0]  multiplier_exponent;
  logic [35:0] product_low;
  logic [35:0] product_high;
  logic [9:0]  product_exponent;   // Ea + Eb - 100
  logic        product_zero;
  logic        product_inf;
  logic        product_nan;
  logic        product_sign;
  logic [31:0] addend;

  assign multiplicand = {1'b1, a[22:0]};
  assign multiplier = {1'b1, b[22:0]};
  assign multiplier_exponent = multiply_b ? b[30:23] : 8'd127;
  assign product_low = multiply_b ? multiplicand * multiplier[11:0] : 36'd0;
  assign product_high = multiply_b ? multiplicand * multiplier[23:12] : {1'b0, multiplicand, 11'd0};
  assign product_exponent = {2'd0, a[30:23]} + {2'd0, multiplier_exponent} - 10'd100;
  assign product_zero = a_zero | (multiply_b & b_zero);
  assign product_inf = a_inf | (multiply_b & b_inf);
  assign product_nan = a_nan | (multiply_b & (b_nan | (a_inf & b_zero) | (b_inf & a_zero)));
  assign product_sign = a[31] ^ (multiply_b & b[31]);

  always_comb begin
    case (addend_select)
      ADDEND_B: addend = b;
      ADDEND_C: addend = c;
      ADDEND_FLOOR: addend = {~floor_value[31], floor_value[30:0]};
      default: addend = 32'h8000_0000;
    endcase
  end

  // EDGE I+5
  logic        gclk_e5_control;
  logic        gclk_e5;
  logic        e5_valid;
  logic        e5_early;
  logic [35:0] e5_product_low;
  logic [35:0] e5_product_high;
  logic [9:0]  e5_product_exponent;
  logic        e5_product_zero;
  logic        e5_product_inf;
  logic        e5_product_nan;
  logic        e5_product_sign;
  logic [31:0] e5_addend;
  logic [31:0] e5_early_value;
  logic        e5_compare;

  vs_clock_gate u_gate_e5_control (
    .clk(clk),
    .enable(advance & busy),
    .test_enable(scan_en),
    .gclk(gclk_e5_control)
  );

  vs_clock_gate u_gate_e5 (
    .clk(clk),
    .enable(advance & (fused | early)),
    .test_enable(scan_en),
    .gclk(gclk_e5)
  );

  always_ff @(posedge gclk_e5_control) begin
    e5_valid <= fused | early;
  end

  always_ff @(posedge gclk_e5) begin
    e5_early <= early;
    e5_product_low <= product_low;
    e5_product_high <= product_high;
    e5_product_exponent <= product_exponent;
    e5_product_zero <= product_zero;
    e5_product_inf <= product_inf;
    e5_product_nan <= product_nan;
    e5_product_sign <= product_sign;
    e5_addend <= addend;
    e5_early_value <= early_value;
    e5_compare <= compare_next;
  end

  // ADDEND ALIGNMENT
  // The addend sits 50 bits above the product's LSB before it is shifted right. Where it is larger
  // still, the shift stays at 0 and the product, then below a quarter of the addend's unit in the
  // last place, changes no rounded result.
  logic        addend_zero;
  logic        addend_nan;
  logic        addend_inf;
  logic [23:0] addend_significand;
  logic [47:0] product;
  logic [9:0]  shift_raw;
  logic        addend_reference;
  logic [6:0]  shift;
  logic [73:0] addend_wide;
  logic [73:0] aligned;
  logic        addend_sticky;
  logic [9:0]  exponent_base;
  logic        addend_above;
  logic        addend_near;
  logic        subtract;
  logic        special_nan;
  logic        special_inf;
  logic        infinity_sign;

  assign addend_zero = ~|e5_addend[30:23];
  assign addend_nan = (&e5_addend[30:23]) & (|e5_addend[22:0]);
  assign addend_inf = (&e5_addend[30:23]) & ~|e5_addend[22:0];
  assign addend_significand = addend_zero ? 24'd0 : {1'b1, e5_addend[22:0]};
  assign product = e5_product_zero ? 48'd0 : ({e5_product_high, 12'd0} + {12'd0, e5_product_low});
  assign shift_raw = e5_product_exponent - {2'd0, e5_addend[30:23]};
  assign addend_reference = ~addend_zero & (e5_product_zero | shift_raw[9]);

  always_comb begin
    if (addend_reference | shift_raw[9]) begin
      shift = 7'd0;
    end else if (|shift_raw[8:7]) begin
      shift = 7'd127;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  assign addend_wide = {addend_significand, 50'd0};
  assign aligned = addend_wide >> shift;
  assign addend_sticky = |(addend_wide & ~({74{1'b1}} << shift));
  assign exponent_base = addend_reference ? {2'd0, e5_addend[30:23]} : e5_product_exponent;
  assign addend_above = ~addend_zero & (shift < 7'd26);
  assign addend_near = (shift == 7'd26) | (shift == 7'd27);
  assign subtract = e5_product_sign ^ e5_addend[31];
  assign special_nan = e5_product_nan | addend_nan | (e5_product_inf & addend_inf & subtract);
  assign special_inf = e5_product_inf | addend_inf;
  assign infinity_sign = e5_product_inf ? e5_product_sign : e5_addend[31];

  // EDGE I+6
  logic        gclk_e6_control;
  logic        gclk_e6;
  logic        e6_valid;
  logic        e6_early;
  logic [47:0] e6_product;
  logic [73:0] e6_aligned;
  logic        e6_addend_sticky;
  logic        e6_subtract;
  logic        e6_product_sign;
  logic        e6_addend_sign;
  logic [9:0]  e6_exponent_base;
  logic        e6_addend_above;
  logic        e6_addend_near;
  logic        e6_special_nan;
  logic        e6_special_inf;
  logic        e6_infinity_sign;
  logic [31:0] e6_early_value;
  logic        e6_compare;

  vs_clock_gate u_gate_e6_control (
    .clk(clk),
    .enable(advance & busy),
    .test_enable(scan_en),
    .gclk(gclk_e6_control)
  );

  vs_clock_gate u_gate_e6 (
    .clk(clk),
    .enable(advance & e5_valid),
    .test_enable(scan_en),
    .gclk(gclk_e6)
  );

  always_ff @(posedge gclk_e6_control) begin
    e6_valid <= e5_valid;
  end

  always_ff @(posedge gclk_e6) begin
    e6_early <= e5_early;
    e6_product <= product;
    e6_aligned <= aligned;
    e6_addend_sticky <= addend_sticky;
    e6_subtract <= subtract;
    e6_product_sign <= e5_product_sign;
    e6_addend_sign <= e5_addend[31];
    e6_exponent_base <= exponent_base;
    e6_addend_above <= addend_above;
    e6_addend_near <= addend_near;
    e6_special_nan <= special_nan;
    e6_special_inf <= special_inf;
    e6_infinity_sign <= infinity_sign;
    e6_early_value <= e5_early_value;
    e6_compare <= e5_compare;
  end

  // ADDITION
  // The sticky bit lies one place below the window, so a lost addend fraction keeps the sum odd
  // there and can never look like a tie. The sign of a difference is known from the shift, except
  // for shifts of 26 and 27, where the addend lies within bits 47:23 and the top 25 bits decide.
  logic [75:0] product_extended;
  logic [75:0] addend_extended;
  logic [75:0] forward;
  logic [75:0] backward;
  logic        negative;
  logic [74:0] magnitude;
  logic        sum_sign;
  logic        zero_sign;

  assign product_extended = {27'd0, e6_product, 1'b0};
  assign addend_extended = {1'b0, e6_aligned, e6_addend_sticky};
  assign forward = product_extended + (addend_extended ^ {76{e6_subtract}}) + {75'd0, e6_subtract};
  assign backward = addend_extended - product_extended;
  assign negative = e6_subtract & (e6_addend_above | (e6_addend_near & (e6_aligned[47:23] > e6_product[47:23])));
  assign magnitude = negative ? backward[74:0] : forward[74:0];
  assign sum_sign = negative ? e6_addend_sign : e6_product_sign;
  assign zero_sign = e6_product_sign & e6_addend_sign;

  // EDGE I+7
  logic        gclk_e7_control;
  logic        gclk_e7;
  logic        e7_valid;
  logic        e7_early;
  logic [74:0] e7_magnitude;
  logic        e7_sum_sign;
  logic        e7_zero_sign;
  logic [9:0]  e7_exponent_base;
  logic        e7_special_nan;
  logic        e7_special_inf;
  logic        e7_infinity_sign;
  logic [31:0] e7_early_value;
  logic        e7_compare;

  vs_clock_gate u_gate_e7_control (
    .clk(clk),
    .enable(advance & busy),
    .test_enable(scan_en),
    .gclk(gclk_e7_control)
  );

  vs_clock_gate u_gate_e7 (
    .clk(clk),
    .enable(advance & e6_valid),
    .test_enable(scan_en),
    .gclk(gclk_e7)
  );

  always_ff @(posedge gclk_e7_control) begin
    e7_valid <= e6_valid;
  end

  always_ff @(posedge gclk_e7) begin
    e7_early <= e6_early;
    e7_magnitude <= magnitude;
    e7_sum_sign <= sum_sign;
    e7_zero_sign <= zero_sign;
    e7_exponent_base <= e6_exponent_base;
    e7_special_nan <= e6_special_nan;
    e7_special_inf <= e6_special_inf;
    e7_infinity_sign <= e6_infinity_sign;
    e7_early_value <= e6_early_value;
    e7_compare <= e6_compare;
  end

  // NORMALIZATION
  logic [6:0]  lead_zeros;
  logic        magnitude_zero;
  logic [74:0] normalized;
  logic [9:0]  exponent;

  vs_lzc #(
    .LEVELS(7)
  ) u_lzc (
    .value({e7_magnitude, 53'd0}),
    .count(lead_zeros),
    .zero(magnitude_zero)
  );

  assign normalized = e7_magnitude << lead_zeros;
  assign exponent = e7_exponent_base - {3'd0, lead_zeros};

  // EDGE I+8
  logic        gclk_e8_control;
  logic        gclk_e8;
  logic        e8_valid;
  logic        e8_early;
  logic [74:0] e8_normalized;
  logic [9:0]  e8_exponent;
  logic        e8_magnitude_zero;
  logic        e8_sum_sign;
  logic        e8_zero_sign;
  logic        e8_special_nan;
  logic        e8_special_inf;
  logic        e8_infinity_sign;
  logic [31:0] e8_early_value;
  logic        e8_compare;

  vs_clock_gate u_gate_e8_control (
    .clk(clk),
    .enable(advance & busy),
    .test_enable(scan_en),
    .gclk(gclk_e8_control)
  );

  vs_clock_gate u_gate_e8 (
    .clk(clk),
    .enable(advance & e7_valid),
    .test_enable(scan_en),
    .gclk(gclk_e8)
  );

  always_ff @(posedge gclk_e8_control) begin
    e8_valid <= e7_valid;
  end

  always_ff @(posedge gclk_e8) begin
    e8_early <= e7_early;
    e8_normalized <= normalized;
    e8_exponent <= exponent;
    e8_magnitude_zero <= magnitude_zero;
    e8_sum_sign <= e7_sum_sign;
    e8_zero_sign <= e7_zero_sign;
    e8_special_nan <= e7_special_nan;
    e8_special_inf <= e7_special_inf;
    e8_infinity_sign <= e7_infinity_sign;
    e8_early_value <= e7_early_value;
    e8_compare <= e7_compare;
  end

  // ROUNDING AND SPECIAL VALUES
  logic [31:0] rounded;
  logic [31:0] result_next;

  vs_fp_round u_round (
    .sign(e8_sum_sign),
    .exponent(e8_exponent),
    .significand(e8_normalized[74:51]),
    .guard(e8_normalized[50]),
    .sticky(|e8_normalized[49:0]),
    .result(rounded)
  );

  always_comb begin
    if (e8_early) begin
      result_next = e8_early_value;
    end else if (e8_special_nan) begin
      result_next = FP_NAN;
    end else if (e8_special_inf) begin
      result_next = {e8_infinity_sign, 8'hFF, 23'd0};
    end else if (e8_magnitude_zero) begin
      result_next = {e8_zero_sign, 31'd0};
    end else begin
      result_next = rounded;
    end
  end

  // EDGE I+9
  logic gclk_e9;

  vs_clock_gate u_gate_e9 (
    .clk(clk),
    .enable(advance & e8_valid),
    .test_enable(scan_en),
    .gclk(gclk_e9)
  );

  always_ff @(posedge gclk_e9) begin
    result <= result_next;
    compare_true <= e8_compare;
  end

endmodule
