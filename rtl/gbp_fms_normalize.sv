// Shifts the magnitude left until its leading one reaches bit 73.
module gbp_fms_normalize (
  input  logic [73:0] magnitude,
  input  logic [9:0]  exponent,
  output logic [73:0] normalized,
  output logic [9:0]  normalized_exponent,
  output logic        zero
);

  logic [6:0] leading_zeros;

  gbp_fms_lzc #(
    .WIDTH(74)
  ) u_lzc (
    .value(magnitude),
    .count(leading_zeros),
    .zero (zero)
  );

  assign normalized = magnitude << leading_zeros;
  assign normalized_exponent = exponent - {3'd0, leading_zeros};

endmodule
