// A chain of reciprocal recurrence steps within one pipeline stage.
module gbp_recip_digits #(
  parameter int COUNT = 1
) (
  input  logic [22:0] fraction,
  input  logic [4:0][3:0][7:0] bias,
  input  logic [24:0] partial_sum,
  input  logic [24:0] partial_carry,
  input  logic [4:0]  digit,
  input  logic [25:0] quotient,
  input  logic [25:0] quotient_less,
  output logic [24:0] next_sum,
  output logic [24:0] next_carry,
  output logic [4:0]  next_digit,
  output logic [25:0] next_quotient,
  output logic [25:0] next_quotient_less
);

  logic [24:0] sum_chain [COUNT+1];
  logic [24:0] carry_chain [COUNT+1];
  logic [4:0]  digit_chain [COUNT+1];
  logic [25:0] quotient_chain [COUNT+1];
  logic [25:0] less_chain [COUNT+1];

  assign sum_chain[0] = partial_sum;
  assign carry_chain[0] = partial_carry;
  assign digit_chain[0] = digit;
  assign quotient_chain[0] = quotient;
  assign less_chain[0] = quotient_less;

  for (genvar i = 0; i < COUNT; i++) begin : g_step
    gbp_recip_step u_step (
      .fraction           (fraction),
      .bias               (bias),
      .partial_sum        (sum_chain[i]),
      .partial_carry      (carry_chain[i]),
      .digit              (digit_chain[i]),
      .quotient           (quotient_chain[i]),
      .quotient_less      (less_chain[i]),
      .next_sum           (sum_chain[i+1]),
      .next_carry         (carry_chain[i+1]),
      .next_digit         (digit_chain[i+1]),
      .next_quotient      (quotient_chain[i+1]),
      .next_quotient_less (less_chain[i+1])
    );
  end

  assign next_sum = sum_chain[COUNT];
  assign next_carry = carry_chain[COUNT];
  assign next_digit = digit_chain[COUNT];
  assign next_quotient = quotient_chain[COUNT];
  assign next_quotient_less = less_chain[COUNT];

endmodule
