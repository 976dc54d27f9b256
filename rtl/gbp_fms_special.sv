// Classifies the operands and decides the results that bypass the datapath.
module gbp_fms_special (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        product_sign,
  output logic        product_zero,
  output logic        addend_zero,
  output logic        special,
  output logic        special_nan,
  output logic        special_zero,
  output logic        special_sign
);

  logic a_zero;
  logic b_zero;
  logic a_top;
  logic b_top;
  logic c_top;
  logic a_nan;
  logic b_nan;
  logic c_nan;
  logic product_infinite;
  logic addend_infinite;

  // CLASSES
  // A zero exponent is a zero or a subnormal, and both read as zero.
  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign addend_zero = c[30:23] == 8'h00;
  assign a_top = a[30:23] == 8'hFF;
  assign b_top = b[30:23] == 8'hFF;
  assign c_top = c[30:23] == 8'hFF;
  assign a_nan = a_top & (a[22:0] != '0);
  assign b_nan = b_top & (b[22:0] != '0);
  assign c_nan = c_top & (c[22:0] != '0);

  assign product_sign = ~(a[31] ^ b[31]);
  assign product_zero = a_zero | b_zero;
  assign product_infinite = (a_top | b_top) & ~a_nan & ~b_nan;
  assign addend_infinite = c_top & ~c_nan;

  // BYPASS RESULTS
  assign special_nan = a_nan | b_nan | c_nan
                     | (product_infinite & product_zero)
                     | (product_infinite & addend_infinite & (product_sign ^ c[31]));
  assign special_zero = product_zero & addend_zero;
  assign special = special_nan | product_infinite | addend_infinite | special_zero;

  // A sum of two zeros is negative only when both are negative zeros.
  always_comb begin
    if (product_infinite) begin
      special_sign = product_sign;
    end else if (addend_infinite) begin
      special_sign = c[31];
    end else begin
      special_sign = product_sign & c[31];
    end
  end

endmodule
