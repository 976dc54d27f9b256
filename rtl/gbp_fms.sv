// Fused multiply-subtract cell, y = round(c - a*b), in four pipeline stages.
module gbp_fms (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] y
);

  // STAGE 1: PRODUCT TREE, ADDEND SHIFT, CLASSES
  logic [12:0][48:0] partial;
  logic [3:0][48:0]  product_rows;
  logic              product_sign;
  logic              product_zero;
  logic              addend_zero;
  logic              special;
  logic              special_nan;
  logic              special_zero;
  logic              special_sign;
  logic              subtract;
  logic [23:0]       significand_term;
  logic [73:0]       shifted;
  logic              addend_frame;
  logic              far;
  logic              addend_sticky;
  logic [9:0]        product_exponent;
  logic              clock_s1;

  logic              fms_s1_valid;
  logic [3:0][48:0]  fms_s1_product_rows;
  logic [23:0]       fms_s1_significand_term;
  logic [73:0]       fms_s1_shifted;
  logic              fms_s1_addend_frame;
  logic              fms_s1_far;
  logic              fms_s1_subtract;
  logic              fms_s1_sticky;
  logic [9:0]        fms_s1_product_exponent;
  logic [7:0]        fms_s1_addend_exponent;
  logic              fms_s1_increment;
  logic              fms_s1_product_sign;
  logic              fms_s1_addend_sign;
  logic              fms_s1_special;
  logic              fms_s1_special_nan;
  logic              fms_s1_special_zero;
  logic              fms_s1_special_sign;

  // Zero and subnormal operands go through the tree with a hidden one. The
  // window then takes the addend's exponent, and the product, which is below
  // 2^48, stays under a quarter ulp of c and can't change its rounding. Two
  // zero terms and every infinite or NaN case are replaced in stage 4.
  gbp_fms_booth u_booth (
    .multiplicand({1'b1, a[22:0]}),
    .multiplier  ({1'b1, b[22:0]}),
    .partial     (partial)
  );

  gbp_fms_compress u_compress (
    .partial(partial),
    .reduced(product_rows)
  );

  gbp_fms_special u_special (
    .a           (a),
    .b           (b),
    .c           (c),
    .product_sign(product_sign),
    .product_zero(product_zero),
    .addend_zero (addend_zero),
    .special     (special),
    .special_nan (special_nan),
    .special_zero(special_zero),
    .special_sign(special_sign)
  );

  assign subtract = product_sign ^ c[31];

  gbp_fms_align u_align (
    .exponent_a      (a[30:23]),
    .exponent_b      (b[30:23]),
    .exponent_c      (c[30:23]),
    .fraction_c      (c[22:0]),
    .product_zero    (product_zero),
    .addend_zero     (addend_zero),
    .subtract        (subtract),
    .significand_term(significand_term),
    .shifted         (shifted),
    .addend_frame    (addend_frame),
    .far             (far),
    .sticky          (addend_sticky),
    .product_exponent(product_exponent)
  );

  gbp_clock_gate u_gate_s1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(clock_s1)
  );

  always_ff @(posedge clock_s1) begin
    fms_s1_product_rows <= product_rows;
    fms_s1_significand_term <= significand_term;
    fms_s1_shifted <= shifted;
    fms_s1_addend_frame <= addend_frame;
    fms_s1_far <= far;
    fms_s1_subtract <= subtract;
    fms_s1_sticky <= addend_sticky;
    fms_s1_product_exponent <= product_exponent;
    fms_s1_addend_exponent <= c[30:23];
    fms_s1_increment <= subtract & ~addend_sticky;
    fms_s1_product_sign <= product_sign;
    fms_s1_addend_sign <= c[31];
    fms_s1_special <= special;
    fms_s1_special_nan <= special_nan;
    fms_s1_special_zero <= special_zero;
    fms_s1_special_sign <= special_sign;
  end

  // STAGE 2: ADDITION
  logic [73:0] magnitude;
  logic        magnitude_sign;
  logic [9:0]  window_exponent;
  logic        clock_s2;

  logic        fms_s2_valid;
  logic [73:0] fms_s2_magnitude;
  logic        fms_s2_sign;
  logic        fms_s2_sticky;
  logic [9:0]  fms_s2_exponent;
  logic        fms_s2_special;
  logic        fms_s2_special_nan;
  logic        fms_s2_special_zero;
  logic        fms_s2_special_sign;

  gbp_fms_sum u_sum (
    .product_rows    (fms_s1_product_rows),
    .significand_term(fms_s1_significand_term),
    .shifted         (fms_s1_shifted),
    .addend_frame    (fms_s1_addend_frame),
    .far             (fms_s1_far),
    .subtract        (fms_s1_subtract),
    .increment       (fms_s1_increment),
    .product_sign    (fms_s1_product_sign),
    .addend_sign     (fms_s1_addend_sign),
    .magnitude       (magnitude),
    .sign            (magnitude_sign)
  );

  // The window takes the addend's exponent when the addend stays at the top.
  assign window_exponent = fms_s1_addend_frame ? {2'b00, fms_s1_addend_exponent} : fms_s1_product_exponent;

  gbp_clock_gate u_gate_s2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (fms_s1_valid),
    .scan_en  (scan_en),
    .gated_clk(clock_s2)
  );

  always_ff @(posedge clock_s2) begin
    fms_s2_magnitude <= magnitude;
    fms_s2_sign <= magnitude_sign;
    fms_s2_sticky <= fms_s1_sticky;
    fms_s2_exponent <= window_exponent;
    fms_s2_special <= fms_s1_special;
    fms_s2_special_nan <= fms_s1_special_nan;
    fms_s2_special_zero <= fms_s1_special_zero;
    fms_s2_special_sign <= fms_s1_special_sign;
  end

  // STAGE 3: NORMALIZATION
  logic [73:0] normalized;
  logic [9:0]  normalized_exponent;
  logic        sum_zero;
  logic        clock_s3;

  logic        fms_s3_valid;
  logic [73:0] fms_s3_normalized;
  logic [9:0]  fms_s3_exponent;
  logic        fms_s3_sign;
  logic        fms_s3_sticky;
  logic        fms_s3_zero;
  logic        fms_s3_special;
  logic        fms_s3_special_nan;
  logic        fms_s3_special_zero;
  logic        fms_s3_special_sign;

  gbp_fms_normalize u_normalize (
    .magnitude          (fms_s2_magnitude),
    .exponent           (fms_s2_exponent),
    .normalized         (normalized),
    .normalized_exponent(normalized_exponent),
    .zero               (sum_zero)
  );

  gbp_clock_gate u_gate_s3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (fms_s2_valid),
    .scan_en  (scan_en),
    .gated_clk(clock_s3)
  );

  always_ff @(posedge clock_s3) begin
    fms_s3_normalized <= normalized;
    fms_s3_exponent <= normalized_exponent;
    fms_s3_sign <= fms_s2_sign;
    fms_s3_sticky <= fms_s2_sticky;
    fms_s3_zero <= sum_zero;
    fms_s3_special <= fms_s2_special;
    fms_s3_special_nan <= fms_s2_special_nan;
    fms_s3_special_zero <= fms_s2_special_zero;
    fms_s3_special_sign <= fms_s2_special_sign;
  end

  // STAGE 4: ROUNDING
  logic [31:0] result;
  logic        clock_s4;

  logic        fms_s4_valid;
  logic [31:0] fms_s4_result;

  gbp_fms_round u_round (
    .normalized  (fms_s3_normalized),
    .sticky_below(fms_s3_sticky),
    .exponent    (fms_s3_exponent),
    .sign        (fms_s3_sign),
    .sum_zero    (fms_s3_zero),
    .special     (fms_s3_special),
    .special_nan (fms_s3_special_nan),
    .special_zero(fms_s3_special_zero),
    .special_sign(fms_s3_special_sign),
    .result      (result)
  );

  gbp_clock_gate u_gate_s4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (fms_s3_valid),
    .scan_en  (scan_en),
    .gated_clk(clock_s4)
  );

  always_ff @(posedge clock_s4) begin
    fms_s4_result <= result;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fms_s1_valid <= 1'b0;
      fms_s2_valid <= 1'b0;
      fms_s3_valid <= 1'b0;
      fms_s4_valid <= 1'b0;
    end else begin
      fms_s1_valid <= in_valid;
      fms_s2_valid <= fms_s1_valid;
      fms_s3_valid <= fms_s2_valid;
      fms_s4_valid <= fms_s3_valid;
    end
  end

  assign out_valid = fms_s4_valid;
  assign y = fms_s4_result;

endmodule
