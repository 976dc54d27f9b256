// Rounding and packing of the reciprocal from the final remainder's sign.
module gbp_recip_round (
  input  logic [24:0] partial_sum,            // remainder after the last digit
  input  logic [24:0] partial_carry,
  input  logic [4:0]  digit,                  // last digit, one-hot: +2, +1, 0, -1, -2
  input  logic [21:0] quotient,               // quotient before the last digit, below its leading one
  input  logic [21:0] quotient_less,
  input  logic        sign,
  input  logic [7:0]  exponent,
  input  logic        divide,                 // result comes from the quotient
  input  logic        quiet,                  // quiet bit of a NaN result
  output logic [31:0] result
);

  // REMAINDER SIGN
  logic [23:0] generate_bit [6];
  logic [23:0] propagate_bit [6];
  logic        negative;

  assign generate_bit[0] = partial_sum[23:0] & partial_carry[23:0];
  assign propagate_bit[0] = partial_sum[23:0] | partial_carry[23:0];

  for (genvar level = 0; level < 5; level++) begin : g_level
    for (genvar i = 0; i < 24; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign generate_bit[level+1][i] = generate_bit[level][i]
                                        | (propagate_bit[level][i] & generate_bit[level][i - (1 << level)]);
        assign propagate_bit[level+1][i] = propagate_bit[level][i] & propagate_bit[level][i - (1 << level)];
      end else begin : g_pass
        assign generate_bit[level+1][i] = generate_bit[level][i];
        assign propagate_bit[level+1][i] = propagate_bit[level][i];
      end
    end
  end

  assign negative = partial_sum[24] ^ partial_carry[24] ^ generate_bit[5][23];

  // ROUNDING
  // The last digit would append two bits, one more than the significand
  // holds, and a negative remainder means the true quotient lies just below
  // the one formed. Every rounded case is the earlier quotient, or the one
  // below it, with one appended bit, so no incrementer is needed. The
  // remainder of a divisor other than a power of two is never zero, so the
  // sticky bit is always set and no tie can occur.
  logic        from_less;
  logic        last_bit;
  logic [22:0] fraction;

  assign from_less = digit[0] | (digit[1] & negative);
  assign last_bit = digit[4] | (digit[3] & ~negative) | from_less;
  assign fraction = {from_less ? quotient_less : quotient, last_bit};

  // PACKING
  assign result = {sign, exponent, divide ? fraction : {quiet, 22'd0}};

endmodule
