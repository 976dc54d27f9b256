// Fully pipelined reciprocal of the tile's pivot by radix-4 digit recurrence.
module gbp_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] x,
  output logic        out_valid,
  output logic [31:0] y
);

  // DIGIT SCHEDULE
  // Thirteen digits give the significand and one bit below it. The last
  // stage runs one listed step, then the thirteenth, then the rounding.
  localparam int STEPS_S1 = 2;
  localparam int STEPS_S2 = 3;
  localparam int STEPS_S3 = 3;
  localparam int STEPS_S4 = 3;
  localparam int STEPS_S5 = 1;

  // UNPACK
  logic        in_sign;
  logic [7:0]  in_exponent;
  logic [22:0] in_fraction;
  logic        exponent_zero;
  logic        exponent_full;
  logic        fraction_zero;
  logic        underflow;                     // quotient below 2^-126

  assign in_sign = x[31];
  assign in_exponent = x[30:23];
  assign in_fraction = x[22:0];
  assign exponent_zero = in_exponent == 8'd0;
  assign exponent_full = in_exponent == 8'hFF;
  assign fraction_zero = in_fraction == 23'd0;
  assign underflow = in_exponent >= 8'd253;

  // SPECIAL RESULTS
  // Every result other than a rounded quotient is settled here, and only its
  // sign, exponent and quiet bit travel down the pipeline.
  logic       head_sign;
  logic [7:0] head_exponent;
  logic       head_divide;
  logic       head_quiet;

  always_comb begin
    head_sign = in_sign;
    head_divide = 1'b0;
    head_quiet = 1'b0;
    if (exponent_full && !fraction_zero) begin
      head_sign = 1'b0;
      head_exponent = 8'hFF;
      head_quiet = 1'b1;
    end else if (exponent_full) begin
      head_exponent = 8'd0;
    end else if (exponent_zero) begin
      head_exponent = 8'hFF;
    end else if (fraction_zero) begin
      head_exponent = 8'd254 - in_exponent;
    end else if (underflow) begin
      head_exponent = 8'd0;
    end else begin
      head_exponent = 8'd253 - in_exponent;
      head_divide = 1'b1;
    end
  end

  // FIRST DIGIT AND BIASES
  // The remainder starts at 1/4, so the first digit is 2 for a divisor below
  // 3/4 and 1 above. The selection biases depend on the divisor alone and
  // are registered with it, because every stage needs them in its first
  // selection.
  logic [4:0] first_digit;
  logic [4:0][3:0][7:0] head_bias;

  assign first_digit = {~in_fraction[22], in_fraction[22], 3'b000};

  gbp_recip_bias u_bias (
    .fraction (in_fraction),
    .bias     (head_bias)
  );

  // STAGE 1
  logic [24:0] s1_sum;
  logic [24:0] s1_carry;
  logic [4:0]  s1_digit;
  logic [25:0] s1_quotient;
  logic [25:0] s1_less;

  gbp_recip_digits #(.COUNT(STEPS_S1)) u_digits_s1 (
    .fraction           (in_fraction),
    .bias               (head_bias),
    .partial_sum        (25'h040_0000),
    .partial_carry      (25'd0),
    .digit              (first_digit),
    .quotient           (26'd0),
    .quotient_less      (26'd0),
    .next_sum           (s1_sum),
    .next_carry         (s1_carry),
    .next_digit         (s1_digit),
    .next_quotient      (s1_quotient),
    .next_quotient_less (s1_less)
  );

  logic        rcp_s1_valid;
  logic        rcp_s1_sign;
  logic [7:0]  rcp_s1_exponent;
  logic        rcp_s1_divide;
  logic        rcp_s1_quiet;
  logic [22:0] rcp_s1_fraction;
  logic [4:0][3:0][7:0] rcp_s1_bias;
  logic [24:0] rcp_s1_sum;
  logic [24:0] rcp_s1_carry;
  logic [4:0]  rcp_s1_digit;
  logic [25:0] rcp_s1_quotient;
  logic [25:0] rcp_s1_less;
  logic        clk_s1;

  gbp_clock_gate u_gate_s1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_s1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcp_s1_valid <= 1'b0;
    end else begin
      rcp_s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_s1) begin
    rcp_s1_sign <= head_sign;
    rcp_s1_exponent <= head_exponent;
    rcp_s1_divide <= head_divide;
    rcp_s1_quiet <= head_quiet;
    rcp_s1_fraction <= in_fraction;
    rcp_s1_bias <= head_bias;
    rcp_s1_sum <= s1_sum;
    rcp_s1_carry <= s1_carry;
    rcp_s1_digit <= s1_digit;
    rcp_s1_quotient <= s1_quotient;
    rcp_s1_less <= s1_less;
  end

  // STAGE 2
  logic [24:0] s2_sum;
  logic [24:0] s2_carry;
  logic [4:0]  s2_digit;
  logic [25:0] s2_quotient;
  logic [25:0] s2_less;

  gbp_recip_digits #(.COUNT(STEPS_S2)) u_digits_s2 (
    .fraction           (rcp_s1_fraction),
    .bias               (rcp_s1_bias),
    .partial_sum        (rcp_s1_sum),
    .partial_carry      (rcp_s1_carry),
    .digit              (rcp_s1_digit),
    .quotient           (rcp_s1_quotient),
    .quotient_less      (rcp_s1_less),
    .next_sum           (s2_sum),
    .next_carry         (s2_carry),
    .next_digit         (s2_digit),
    .next_quotient      (s2_quotient),
    .next_quotient_less (s2_less)
  );

  logic        rcp_s2_valid;
  logic        rcp_s2_sign;
  logic [7:0]  rcp_s2_exponent;
  logic        rcp_s2_divide;
  logic        rcp_s2_quiet;
  logic [22:0] rcp_s2_fraction;
  logic [4:0][3:0][7:0] rcp_s2_bias;
  logic [24:0] rcp_s2_sum;
  logic [24:0] rcp_s2_carry;
  logic [4:0]  rcp_s2_digit;
  logic [25:0] rcp_s2_quotient;
  logic [25:0] rcp_s2_less;
  logic        clk_s2;

  gbp_clock_gate u_gate_s2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (rcp_s1_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_s2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcp_s2_valid <= 1'b0;
    end else begin
      rcp_s2_valid <= rcp_s1_valid;
    end
  end

  always_ff @(posedge clk_s2) begin
    rcp_s2_sign <= rcp_s1_sign;
    rcp_s2_exponent <= rcp_s1_exponent;
    rcp_s2_divide <= rcp_s1_divide;
    rcp_s2_quiet <= rcp_s1_quiet;
    rcp_s2_fraction <= rcp_s1_fraction;
    rcp_s2_bias <= rcp_s1_bias;
    rcp_s2_sum <= s2_sum;
    rcp_s2_carry <= s2_carry;
    rcp_s2_digit <= s2_digit;
    rcp_s2_quotient <= s2_quotient;
    rcp_s2_less <= s2_less;
  end

  // STAGE 3
  logic [24:0] s3_sum;
  logic [24:0] s3_carry;
  logic [4:0]  s3_digit;
  logic [25:0] s3_quotient;
  logic [25:0] s3_less;

  gbp_recip_digits #(.COUNT(STEPS_S3)) u_digits_s3 (
    .fraction           (rcp_s2_fraction),
    .bias               (rcp_s2_bias),
    .partial_sum        (rcp_s2_sum),
    .partial_carry      (rcp_s2_carry),
    .digit              (rcp_s2_digit),
    .quotient           (rcp_s2_quotient),
    .quotient_less      (rcp_s2_less),
    .next_sum           (s3_sum),
    .next_carry         (s3_carry),
    .next_digit         (s3_digit),
    .next_quotient      (s3_quotient),
    .next_quotient_less (s3_less)
  );

  logic        rcp_s3_valid;
  logic        rcp_s3_sign;
  logic [7:0]  rcp_s3_exponent;
  logic        rcp_s3_divide;
  logic        rcp_s3_quiet;
  logic [22:0] rcp_s3_fraction;
  logic [4:0][3:0][7:0] rcp_s3_bias;
  logic [24:0] rcp_s3_sum;
  logic [24:0] rcp_s3_carry;
  logic [4:0]  rcp_s3_digit;
  logic [25:0] rcp_s3_quotient;
  logic [25:0] rcp_s3_less;
  logic        clk_s3;

  gbp_clock_gate u_gate_s3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (rcp_s2_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_s3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcp_s3_valid <= 1'b0;
    end else begin
      rcp_s3_valid <= rcp_s2_valid;
    end
  end

  always_ff @(posedge clk_s3) begin
    rcp_s3_sign <= rcp_s2_sign;
    rcp_s3_exponent <= rcp_s2_exponent;
    rcp_s3_divide <= rcp_s2_divide;
    rcp_s3_quiet <= rcp_s2_quiet;
    rcp_s3_fraction <= rcp_s2_fraction;
    rcp_s3_bias <= rcp_s2_bias;
    rcp_s3_sum <= s3_sum;
    rcp_s3_carry <= s3_carry;
    rcp_s3_digit <= s3_digit;
    rcp_s3_quotient <= s3_quotient;
    rcp_s3_less <= s3_less;
  end

  // STAGE 4
  logic [24:0] s4_sum;
  logic [24:0] s4_carry;
  logic [4:0]  s4_digit;
  logic [25:0] s4_quotient;
  logic [25:0] s4_less;

  gbp_recip_digits #(.COUNT(STEPS_S4)) u_digits_s4 (
    .fraction           (rcp_s3_fraction),
    .bias               (rcp_s3_bias),
    .partial_sum        (rcp_s3_sum),
    .partial_carry      (rcp_s3_carry),
    .digit              (rcp_s3_digit),
    .quotient           (rcp_s3_quotient),
    .quotient_less      (rcp_s3_less),
    .next_sum           (s4_sum),
    .next_carry         (s4_carry),
    .next_digit         (s4_digit),
    .next_quotient      (s4_quotient),
    .next_quotient_less (s4_less)
  );

  logic        rcp_s4_valid;
  logic        rcp_s4_sign;
  logic [7:0]  rcp_s4_exponent;
  logic        rcp_s4_divide;
  logic        rcp_s4_quiet;
  logic [22:0] rcp_s4_fraction;
  logic [4:0][3:0][7:0] rcp_s4_bias;
  logic [24:0] rcp_s4_sum;
  logic [24:0] rcp_s4_carry;
  logic [4:0]  rcp_s4_digit;
  logic [25:0] rcp_s4_quotient;
  logic [25:0] rcp_s4_less;
  logic        clk_s4;

  gbp_clock_gate u_gate_s4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (rcp_s3_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_s4)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcp_s4_valid <= 1'b0;
    end else begin
      rcp_s4_valid <= rcp_s3_valid;
    end
  end

  always_ff @(posedge clk_s4) begin
    rcp_s4_sign <= rcp_s3_sign;
    rcp_s4_exponent <= rcp_s3_exponent;
    rcp_s4_divide <= rcp_s3_divide;
    rcp_s4_quiet <= rcp_s3_quiet;
    rcp_s4_fraction <= rcp_s3_fraction;
    rcp_s4_bias <= rcp_s3_bias;
    rcp_s4_sum <= s4_sum;
    rcp_s4_carry <= s4_carry;
    rcp_s4_digit <= s4_digit;
    rcp_s4_quotient <= s4_quotient;
    rcp_s4_less <= s4_less;
  end

  // STAGE 5
  logic [24:0] s5_sum;
  logic [24:0] s5_carry;
  logic [4:0]  s5_digit;
  logic [25:0] s5_quotient;
  logic [25:0] s5_less;
  logic [24:0] s5_last_sum;
  logic [24:0] s5_last_carry;
  logic [31:0] s5_result;

  gbp_recip_digits #(.COUNT(STEPS_S5)) u_digits_s5 (
    .fraction           (rcp_s4_fraction),
    .bias               (rcp_s4_bias),
    .partial_sum        (rcp_s4_sum),
    .partial_carry      (rcp_s4_carry),
    .digit              (rcp_s4_digit),
    .quotient           (rcp_s4_quotient),
    .quotient_less      (rcp_s4_less),
    .next_sum           (s5_sum),
    .next_carry         (s5_carry),
    .next_digit         (s5_digit),
    .next_quotient      (s5_quotient),
    .next_quotient_less (s5_less)
  );

  // The last step's own next digit and quotient are not needed.
  gbp_recip_step u_last_step (
    .fraction           (rcp_s4_fraction),
    .bias               (rcp_s4_bias),
    .partial_sum        (s5_sum),
    .partial_carry      (s5_carry),
    .digit              (s5_digit),
    .quotient           (s5_quotient),
    .quotient_less      (s5_less),
    .next_sum           (s5_last_sum),
    .next_carry         (s5_last_carry),
    .next_digit         (),
    .next_quotient      (),
    .next_quotient_less ()
  );

  gbp_recip_round u_round (
    .partial_sum   (s5_last_sum),
    .partial_carry (s5_last_carry),
    .digit         (s5_digit),
    .quotient      (s5_quotient[21:0]),
    .quotient_less (s5_less[21:0]),
    .sign          (rcp_s4_sign),
    .exponent      (rcp_s4_exponent),
    .divide        (rcp_s4_divide),
    .quiet         (rcp_s4_quiet),
    .result        (s5_result)
  );

  logic        rcp_s5_valid;
  logic [31:0] rcp_s5_result;
  logic        clk_s5;

  gbp_clock_gate u_gate_s5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (rcp_s4_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_s5)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcp_s5_valid <= 1'b0;
    end else begin
      rcp_s5_valid <= rcp_s4_valid;
    end
  end

  always_ff @(posedge clk_s5) begin
    rcp_s5_result <= s5_result;
  end

  // OUTPUTS
  assign out_valid = rcp_s5_valid;
  assign y = rcp_s5_result;

endmodule
