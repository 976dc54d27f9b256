// Radix-4 quotient digit selection for one candidate of the previous digit.
module gbp_recip_select (
  input  logic [7:0] sum_window,             // shifted remainder words, bits 24 to 17
  input  logic [7:0] carry_window,
  input  logic [3:0][7:0] bias,          // candidate multiple less twice each limit
  output logic [4:0] digit                   // one-hot: +2, +1, 0, -1, -2
);

  // COMPARISONS
  // Each test is the sign of the candidate's truncated remainder less one
  // limit, formed as one carry-save sum and a carry tree into bit 7. The
  // eight-bit window can wrap only far from the limit that decides, so the
  // test against the zero limit picks which pair of tests is read.
  logic [3:0] at_least;                      // limit 2, 1, 0, -1 reached

  for (genvar k = 0; k < 4; k++) begin : g_test
    logic [7:0] sum_bit;
    logic [7:0] carry_bit;
    logic [6:1] generate_bit;
    logic [6:1] propagate_bit;
    logic       generate_21;
    logic       generate_43;
    logic       propagate_43;
    logic       generate_65;
    logic       propagate_65;
    logic       generate_41;
    logic       generate_61;

    assign sum_bit = sum_window ^ carry_window ^ bias[k];
    assign carry_bit = {(sum_window[6:0] & carry_window[6:0])
                      | (sum_window[6:0] & bias[k][6:0])
                      | (carry_window[6:0] & bias[k][6:0]), 1'b0};

    assign generate_bit = sum_bit[6:1] & carry_bit[6:1];
    assign propagate_bit = sum_bit[6:1] | carry_bit[6:1];

    assign generate_21 = generate_bit[2] | (propagate_bit[2] & generate_bit[1]);
    assign generate_43 = generate_bit[4] | (propagate_bit[4] & generate_bit[3]);
    assign propagate_43 = propagate_bit[4] & propagate_bit[3];
    assign generate_65 = generate_bit[6] | (propagate_bit[6] & generate_bit[5]);
    assign propagate_65 = propagate_bit[6] & propagate_bit[5];
    assign generate_41 = generate_43 | (propagate_43 & generate_21);
    assign generate_61 = generate_65 | (propagate_65 & generate_41);

    assign at_least[k] = ~(sum_bit[7] ^ carry_bit[7] ^ generate_61);
  end

  // DIGIT
  assign digit[4] = at_least[2] & at_least[0];
  assign digit[3] = at_least[2] & at_least[1] & ~at_least[0];
  assign digit[2] = at_least[2] & ~at_least[1];
  assign digit[1] = ~at_least[2] & at_least[3];
  assign digit[0] = ~at_least[2] & ~at_least[3];

endmodule
