// One radix-4 step of the reciprocal recurrence with the next digit chosen ahead.
module gbp_recip_step (
  input  logic [22:0] fraction,              // divisor 0.1f
  input  logic [4:0][3:0][7:0] bias,     // by candidate digit, then limit
  input  logic [24:0] partial_sum,
  input  logic [24:0] partial_carry,
  input  logic [4:0]  digit,                 // one-hot: +2, +1, 0, -1, -2
  input  logic [25:0] quotient,
  input  logic [25:0] quotient_less,         // quotient minus one unit
  output logic [24:0] next_sum,
  output logic [24:0] next_carry,
  output logic [4:0]  next_digit,
  output logic [25:0] next_quotient,
  output logic [25:0] next_quotient_less
);

  // DIVISOR MULTIPLES
  // A positive digit subtracts its multiple as the inverted multiple plus a
  // carry into bit 0, which the shifted carry word leaves free.
  logic [24:0] divisor;
  logic [24:0] double;
  logic [24:0] multiple [5];

  assign divisor = {2'b01, fraction};
  assign double = {1'b1, fraction, 1'b0};

  assign multiple[4] = ~double;
  assign multiple[3] = ~divisor;
  assign multiple[2] = 25'd0;
  assign multiple[1] = divisor;
  assign multiple[0] = double;

  // REMAINDER UPDATE
  logic [24:0] shifted_sum;
  logic [24:0] shifted_carry;
  logic [24:0] chosen;
  logic [24:0] majority;
  logic        digit_plus;

  assign shifted_sum = {partial_sum[22:0], 2'b00};
  assign shifted_carry = {partial_carry[22:0], 2'b00};
  assign digit_plus = digit[4] | digit[3];

  always_comb begin
    chosen = 25'd0;
    for (int c = 0; c < 5; c++) begin
      chosen = chosen | ({25{digit[c]}} & multiple[c]);
    end
  end

  assign next_sum = shifted_sum ^ shifted_carry ^ chosen;
  assign majority = (shifted_sum & shifted_carry) | (shifted_sum & chosen) | (shifted_carry & chosen);
  assign next_carry = {majority[23:0], digit_plus};

  // NEXT DIGIT
  // The next digit is selected for all five values of this step's digit in
  // parallel, from the window of the remainder that each would give, and
  // this digit then picks one. The update stays off the digit loop.
  logic [4:0] candidate [5];

  for (genvar c = 0; c < 5; c++) begin : g_candidate
    gbp_recip_select u_select (
      .sum_window   (shifted_sum[24:17]),
      .carry_window (shifted_carry[24:17]),
      .bias         (bias[c]),
      .digit        (candidate[c])
    );
  end

  always_comb begin
    next_digit = 5'd0;
    for (int c = 0; c < 5; c++) begin
      next_digit = next_digit | ({5{digit[c]}} & candidate[c]);
    end
  end

  // ON-THE-FLY CONVERSION
  // Both forms gain the digit's two bits, taken modulo 4, so a negative digit
  // continues from the quotient minus one unit and never borrows.
  logic digit_minus;

  assign digit_minus = digit[1] | digit[0];

  assign next_quotient[25:2] = digit_minus ? quotient_less[23:0] : quotient[23:0];
  assign next_quotient[1] = digit[4] | digit[1] | digit[0];
  assign next_quotient[0] = digit[3] | digit[1];

  assign next_quotient_less[25:2] = digit_plus ? quotient[23:0] : quotient_less[23:0];
  assign next_quotient_less[1] = digit[2] | digit[1];
  assign next_quotient_less[0] = digit[4] | digit[2] | digit[0];

endmodule
