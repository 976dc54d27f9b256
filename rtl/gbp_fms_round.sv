// Rounds the normalized sum to nearest even and packs the result.
module gbp_fms_round
  import gbp_pkg::*;
(
  input  logic [73:0] normalized,
  input  logic        sticky_below,
  input  logic [9:0]  exponent,
  input  logic        sign,
  input  logic        sum_zero,
  input  logic        special,
  input  logic        special_nan,
  input  logic        special_zero,
  input  logic        special_sign,
  output logic [31:0] result
);

  logic [23:0]       significand;
  logic              sticky;
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] final_exponent;
  logic              tiny;
  logic              huge;

  // ROUND TO NEAREST EVEN
  assign significand = normalized[73:50];
  assign sticky = (normalized[48:0] != '0) | sticky_below;
  assign round_up = normalized[49] & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};

  // EXPONENT RANGE
  // A carry out of the significand leaves its fraction bits at zero, so only
  // the exponent moves. Tininess is judged on the rounded value.
  assign final_exponent = $signed(exponent) + $signed({9'd0, rounded[24]});
  assign tiny = final_exponent <= 0;
  assign huge = final_exponent >= 10'sd255;

  // RESULT
  // An exact cancellation of non-zero terms gives +0.
  always_comb begin
    if (special && special_nan) begin
      result = FP_CANONICAL_NAN;
    end else if (special && special_zero) begin
      result = {special_sign, 31'd0};
    end else if (special) begin
      result = {special_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = '0;
    end else if (tiny) begin
      result = {sign, 31'd0};
    end else if (huge) begin
      result = {sign, 8'hFF, 23'd0};
    end else begin
      result = {sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
