// FP32 adder of the dot-product tree, two register stages and a rounding stage after them.
module vs_fp_add
  import vs_pkg::*;
(
  input  logic        clk,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        operand_valid,  // x and y hold a slot
  input  logic        align_valid,    // the first registers hold a slot
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum             // from the second registers through the rounding logic
);

  logic advance;

  assign advance = ~stall;

  // OPERAND FIELDS
  logic        x_zero;
  logic        x_nan;
  logic        x_inf;
  logic        y_zero;
  logic        y_nan;
  logic        y_inf;
  logic [23:0] x_significand;
  logic [23:0] y_significand;

  assign x_zero = ~|x[30:23];
  assign x_nan = (&x[30:23]) & (|x[22:0]);
  assign x_inf = (&x[30:23]) & ~|x[22:0];
  assign y_zero = ~|y[30:23];
  assign y_nan = (&y[30:23]) & (|y[22:0]);
  assign y_inf = (&y[30:23]) & ~|y[22:0];
  assign x_significand = x_zero ? 24'd0 : {1'b1, x[22:0]};
  assign y_significand = y_zero ? 24'd0 : {1'b1, y[22:0]};

  // ALIGNMENT
  // Operands are ordered by exponent alone. With equal exponents the difference can come out
  // negative, and the next stage then takes the reverse difference.
  logic [8:0]  difference_xy;
  logic [8:0]  difference_yx;
  logic        swap;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [7:0]  big_exponent;
  logic        big_sign;
  logic        small_sign;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [25:0] small_wide;   // significand, guard and round places
  logic [25:0] aligned;
  logic        sticky;
  logic        special_nan;
  logic        special_inf;
  logic        infinity_sign;

  assign difference_xy = {1'b0, x[30:23]} - {1'b0, y[30:23]};
  assign difference_yx = {1'b0, y[30:23]} - {1'b0, x[30:23]};
  assign swap = difference_xy[8];
  assign big_significand = swap ? y_significand : x_significand;
  assign small_significand = swap ? x_significand : y_significand;
  assign big_exponent = swap ? y[30:23] : x[30:23];
  assign big_sign = swap ? y[31] : x[31];
  assign small_sign = swap ? x[31] : y[31];
  assign distance = swap ? difference_yx[7:0] : difference_xy[7:0];
  assign shift = (|distance[7:5]) ? 5'd31 : distance[4:0];
  assign small_wide = {small_significand, 2'b00};
  assign aligned = small_wide >> shift;
  assign sticky = |(small_wide & ~({26{1'b1}} << shift));
  assign special_nan = x_nan | y_nan | (x_inf & y_inf & (x[31] ^ y[31]));
  assign special_inf = x_inf | y_inf;
  assign infinity_sign = x_inf ? x[31] : y[31];

  // FIRST REGISTERS
  logic        gclk_align;
  logic [23:0] align_big_significand;
  logic [25:0] align_aligned;
  logic        align_sticky;
  logic [7:0]  align_big_exponent;
  logic        align_big_sign;
  logic        align_small_sign;
  logic        align_zero_sign;
  logic        align_special_nan;
  logic        align_special_inf;
  logic        align_infinity_sign;

  vs_clock_gate u_gate_align (
    .clk(clk),
    .enable(advance & operand_valid),
    .test_enable(scan_en),
    .gclk(gclk_align)
  );

  always_ff @(posedge gclk_align) begin
    align_big_significand <= big_significand;
    align_aligned <= aligned;
    align_sticky <= sticky;
    align_big_exponent <= big_exponent;
    align_big_sign <= big_sign;
    align_small_sign <= small_sign;
    align_zero_sign <= x[31] & y[31];
    align_special_nan <= special_nan;
    align_special_inf <= special_inf;
    align_infinity_sign <= infinity_sign;
  end

  // ADDITION
  // The sticky bit sits below the round place, so a lost fraction keeps the difference odd there.
  logic        subtract;
  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] forward;
  logic [27:0] backward;
  logic        negative;
  logic [27:0] magnitude;
  logic [4:0]  lead_zeros;
  logic        magnitude_zero;

  assign subtract = align_big_sign ^ align_small_sign;
  assign big_extended = {1'b0, align_big_significand, 3'b000};
  assign small_extended = {1'b0, align_aligned, align_sticky};
  assign forward = big_extended + (small_extended ^ {28{subtract}}) + {27'd0, subtract};
  assign backward = small_extended - big_extended;
  assign negative = subtract & forward[27];
  assign magnitude = negative ? backward : forward;

  vs_lzc #(
    .LEVELS(5)
  ) u_lzc (
    .value({magnitude, 4'd0}),
    .count(lead_zeros),
    .zero(magnitude_zero)
  );

  // SECOND REGISTERS
  logic        gclk_sum;
  logic [27:0] sum_magnitude;
  logic [4:0]  sum_lead_zeros;
  logic        sum_magnitude_zero;
  logic [7:0]  sum_big_exponent;
  logic        sum_sign;
  logic        sum_zero_sign;
  logic        sum_special_nan;
  logic        sum_special_inf;
  logic        sum_infinity_sign;

  vs_clock_gate u_gate_sum (
    .clk(clk),
    .enable(advance & align_valid),
    .test_enable(scan_en),
    .gclk(gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    sum_magnitude <= magnitude;
    sum_lead_zeros <= lead_zeros;
    sum_magnitude_zero <= magnitude_zero;
    sum_big_exponent <= align_big_exponent;
    sum_sign <= negative ? align_small_sign : align_big_sign;
    sum_zero_sign <= align_zero_sign;
    sum_special_nan <= align_special_nan;
    sum_special_inf <= align_special_inf;
    sum_infinity_sign <= align_infinity_sign;
  end

  // NORMALIZATION AND ROUNDING
  // A sum that lost three or more leading places came from exponents at most one apart, so it is
  // exact. Only shifts of up to two places go through the rounding logic, which keeps the long
  // shifter off the rounding path.
  logic        long_shift;
  logic [27:0] short_normalized;
  logic [27:0] long_normalized;
  logic [9:0]  exponent;
  logic [31:0] rounded;
  logic [31:0] exact;

  assign long_shift = (|sum_lead_zeros[4:2]) | (&sum_lead_zeros[1:0]);

  always_comb begin
    case (sum_lead_zeros[1:0])
      2'd0: short_normalized = sum_magnitude;
      2'd1: short_normalized = {sum_magnitude[26:0], 1'b0};
      default: short_normalized = {sum_magnitude[25:0], 2'b00};
    endcase
  end

  assign long_normalized = sum_magnitude << sum_lead_zeros;
  assign exponent = {2'd0, sum_big_exponent} + 10'd1 - {5'd0, sum_lead_zeros};

  vs_fp_round u_round (
    .sign(sum_sign),
    .exponent(exponent),
    .significand(short_normalized[27:4]),
    .guard(short_normalized[3]),
    .sticky(|short_normalized[2:0]),
    .result(rounded)
  );

  assign exact = (exponent[9] | ~|exponent[8:0]) ? {sum_sign, 31'd0} : {sum_sign, exponent[7:0], long_normalized[26:4]};

  always_comb begin
    if (sum_special_nan) begin
      sum = FP_NAN;
    end else if (sum_special_inf) begin
      sum = {sum_infinity_sign, 8'hFF, 23'd0};
    end else if (sum_magnitude_zero) begin
      sum = {sum_zero_sign, 31'd0};
    end else if (long_shift) begin
      sum = exact;
    end else begin
      sum = rounded;
    end
  end

endmodule
