// Adds the aligned addend to the carry-save product and returns the magnitude.
module gbp_fms_sum (
  input  logic [3:0][48:0] product_rows,
  input  logic [23:0]      significand_term,
  input  logic [73:0]      shifted,
  input  logic             addend_frame,
  input  logic             far,
  input  logic             subtract,
  input  logic             increment,
  input  logic             product_sign,
  input  logic             addend_sign,
  output logic [73:0]      magnitude,
  output logic             sign
);

  logic [48:0] partial_sum;
  logic [48:0] partial_carry;
  logic [48:0] product_sum;
  logic [48:0] product_carry;
  logic        overflow;
  logic [74:0] addend_term;
  logic [74:0] merged_sum;
  logic [74:0] merged_carry;
  logic [74:0] total;
  logic [74:0] total_plus_one;

  // PRODUCT
  gbp_fms_csa u_csa_rows (
    .x    (product_rows[0]),
    .y    (product_rows[1]),
    .z    (product_rows[2]),
    .sum  (partial_sum),
    .carry(partial_carry)
  );

  gbp_fms_csa u_csa_product (
    .x    (partial_sum),
    .y    (partial_carry),
    .z    (product_rows[3]),
    .sum  (product_sum),
    .carry(product_carry)
  );

  // The two product rows add to the product modulo 2^49, and the product
  // itself is below 2^48. So the carry out of bit 48 is known from bit 48 of
  // both rows, and it is taken back by a row of ones above bit 48.
  assign overflow = product_sum[48] | product_carry[48];

  // ADDEND WINDOW
  // The clamps of the alignment are applied here, in parallel with the two
  // carry-save levels of the product. A larger addend stays at the top of the
  // window, and a far one leaves only its sign fill.
  always_comb begin
    if (addend_frame) begin
      addend_term = {subtract, significand_term, {50{subtract}}};
    end else if (far) begin
      addend_term = {75{subtract}};
    end else begin
      addend_term = {subtract, shifted};
    end
  end

  // ADDEND
  gbp_fms_csa #(
    .WIDTH(75)
  ) u_csa_addend (
    .x    ({{26{overflow}}, product_sum}),
    .y    ({26'd0, product_carry}),
    .z    (addend_term),
    .sum  (merged_sum),
    .carry(merged_carry)
  );

  gbp_fms_prefix_adder #(
    .WIDTH(75)
  ) u_adder (
    .x           (merged_sum),
    .y           (merged_carry),
    .sum         (total),
    .sum_plus_one(total_plus_one)
  );

  // MAGNITUDE AND SIGN
  // A subtraction needs the +1 of the two's complement unless addend bits
  // fell below the window, which makes the difference one less and leaves
  // the sticky bit to hold the fraction. A negative difference is the
  // complement of the sum without the +1.
  always_comb begin
    if (increment && total_plus_one[74]) begin
      magnitude = ~total[73:0];
      sign = addend_sign;
    end else if (increment) begin
      magnitude = total_plus_one[73:0];
      sign = product_sign;
    end else begin
      magnitude = total[73:0];
      sign = product_sign;
    end
  end

endmodule
