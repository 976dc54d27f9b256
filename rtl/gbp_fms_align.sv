// Shifts the addend significand against the product in the 74-bit window.
module gbp_fms_align (
  input  logic [7:0]  exponent_a,
  input  logic [7:0]  exponent_b,
  input  logic [7:0]  exponent_c,
  input  logic [22:0] fraction_c,
  input  logic        product_zero,
  input  logic        addend_zero,
  input  logic        subtract,
  output logic [23:0] significand_term,
  output logic [73:0] shifted,
  output logic        addend_frame,
  output logic        far,
  output logic        sticky,
  output logic [9:0]  product_exponent
);

  logic [9:0]        distance_sum;
  logic [9:0]        distance_carry;
  logic [9:0]        offset_sum;
  logic [9:0]        offset_carry;
  logic [9:0]        distance_minus_one;
  logic [9:0]        bound_sum;
  logic [9:0]        bound_carry;
  logic [9:0]        beyond;
  logic [9:0]        beyond_plus_one;
  logic signed [9:0] distance;
  logic [23:0]       significand_c;
  logic [23:0]       significand_hidden;
  logic [23:0]       reversed_c;
  logic [73:0]       unshifted;
  logic [4:0]        trailing_zeros;
  logic              trailing_none;
  logic [9:0]        lost_sum;
  logic [9:0]        lost_carry;
  logic [9:0]        lost_offset_sum;
  logic [9:0]        lost_offset_carry;
  logic [9:0]        lost;
  logic [9:0]        lost_plus_one;

  // DISTANCE
  // The product occupies window bits 47 to 0 and the addend starts at bits 73
  // to 50. distance is how far the addend moves right from there.
  // The sum ea + eb + ~ec + 924, plus one, is ea + eb - ec - 100 in ten bits.
  gbp_fms_csa #(
    .WIDTH(10)
  ) u_csa_exponents (
    .x    ({2'b00, exponent_a}),
    .y    ({2'b00, exponent_b}),
    .z    ({2'b11, ~exponent_c}),
    .sum  (distance_sum),
    .carry(distance_carry)
  );

  gbp_fms_csa #(
    .WIDTH(10)
  ) u_csa_offset (
    .x    (distance_sum),
    .y    (distance_carry),
    .z    (10'd924),
    .sum  (offset_sum),
    .carry(offset_carry)
  );

  gbp_fms_prefix_adder #(
    .WIDTH(10)
  ) u_adder (
    .x           (offset_sum),
    .y           (offset_carry),
    .sum         (distance_minus_one),
    .sum_plus_one(distance)
  );

  // A larger addend stays at the top of the window, and the product below it
  // can then only round, so the window takes the addend's exponent.
  assign addend_frame = product_zero | (distance < 0 && !addend_zero);

  // FAR BOUND
  // far is distance > 97, taken from the sign of ea + eb + ~ec + 827, which
  // is ea + eb - ec - 198. It is formed beside the distance and not after it.
  gbp_fms_csa #(
    .WIDTH(10)
  ) u_csa_bound (
    .x    (distance_sum),
    .y    (distance_carry),
    .z    (10'd827),
    .sum  (bound_sum),
    .carry(bound_carry)
  );

  gbp_fms_prefix_adder #(
    .WIDTH(10)
  ) u_bound (
    .x           (bound_sum),
    .y           (bound_carry),
    .sum         (beyond),
    .sum_plus_one(beyond_plus_one)
  );

  assign far = ~beyond[9];

  // SHIFT
  // A subtraction takes the one's complement of the addend. It is formed
  // before the shift, off the path of the distance, so ones are shifted in.
  // The shifter takes only the low distance bits, which settle first. The
  // frame and far clamps are applied in the next stage.
  assign significand_hidden = {1'b1, fraction_c};
  assign significand_c = {~addend_zero, fraction_c & {23{~addend_zero}}};
  assign significand_term = significand_c ^ {24{subtract}};
  assign unshifted = {significand_term, {50{subtract}}};
  assign shifted = 74'($signed({subtract, unshifted}) >>> distance[6:0]);

  // STICKY
  // Bits leave the window once the distance passes 50 plus the trailing
  // zeros of the addend. The test is the sign of ea + eb + ~ec + ~tz + 875,
  // which is ea + eb - ec - tz - 151, formed beside the distance. The hidden
  // one bounds the count, and a zero addend is masked at the end.
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      reversed_c[bit_index] = significand_hidden[23 - bit_index];
    end
  end

  gbp_fms_lzc #(
    .WIDTH(24)
  ) u_trailing (
    .value(reversed_c),
    .count(trailing_zeros),
    .zero (trailing_none)
  );

  gbp_fms_csa #(
    .WIDTH(10)
  ) u_csa_lost (
    .x    (distance_sum),
    .y    (distance_carry),
    .z    ({5'b11111, ~trailing_zeros}),
    .sum  (lost_sum),
    .carry(lost_carry)
  );

  gbp_fms_csa #(
    .WIDTH(10)
  ) u_csa_lost_offset (
    .x    (lost_sum),
    .y    (lost_carry),
    .z    (10'd875),
    .sum  (lost_offset_sum),
    .carry(lost_offset_carry)
  );

  gbp_fms_prefix_adder #(
    .WIDTH(10)
  ) u_lost (
    .x           (lost_offset_sum),
    .y           (lost_offset_carry),
    .sum         (lost),
    .sum_plus_one(lost_plus_one)
  );

  assign sticky = ~addend_zero & ~addend_frame & ~lost[9];

  // EXPONENT OF WINDOW BIT 73 IN THE PRODUCT FRAME
  assign product_exponent = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd100;

endmodule
