// Round to nearest even, then overflow to infinity and flush to zero.
module vs_fp_round (
  input  logic              sign,
  input  logic signed [9:0] exponent,     // biased exponent of the leading one, unbounded
  input  logic [23:0]       significand,  // leading one in bit 23
  input  logic              guard,
  input  logic              sticky,
  output logic [31:0]       result
);

  logic        round_up;
  logic [24:0] rounded;
  logic        carry;
  logic signed [9:0] exponent_up;
  logic [7:0]  exponent_final;
  logic        overflow;
  logic        underflow;

  // ROUNDING
  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};
  assign carry = rounded[24];

  // EXPONENT LIMITS
  // Both outcomes of the carry are compared ahead of it, so the carry only selects.
  assign exponent_up = exponent + 10'sd1;
  assign exponent_final = carry ? exponent_up[7:0] : exponent[7:0];
  assign overflow = carry ? (exponent >= 10'sd254) : (exponent >= 10'sd255);
  assign underflow = carry ? (exponent <= -10'sd1) : (exponent <= 10'sd0);

  // RESULT
  // A carry leaves the fraction bits zero, so they need no select.
  always_comb begin
    if (overflow) begin
      result = {sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, exponent_final, rounded[22:0]};
    end
  end

endmodule
