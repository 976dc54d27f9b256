// Radix-4 Booth partial products of two 24-bit significands.
module gbp_fms_booth (
  input  logic [23:0]       multiplicand,
  input  logic [23:0]       multiplier,
  output logic [12:0][48:0] partial
);

  logic [26:0]       digit_bits;
  logic [25:0]       multiple;
  logic [12:0]       one;
  logic [12:0]       two;
  logic [12:0]       negative;
  logic [12:0][25:0] signed_multiple;

  assign digit_bits = {2'b00, multiplier, 1'b0};
  assign multiple = {1'b0, multiplicand, 1'b0};

  // DIGIT ENCODING
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      one[i] = digit_bits[2*i+1] ^ digit_bits[2*i];
      two[i] = (digit_bits[2*i+2] & ~digit_bits[2*i+1] & ~digit_bits[2*i])
             | (~digit_bits[2*i+2] & digit_bits[2*i+1] & digit_bits[2*i]);
      negative[i] = digit_bits[2*i+2] & ~(digit_bits[2*i+1] & digit_bits[2*i]);
    end
  end

  // The multiplicand is inverted by the top bit of each digit while the digit
  // is still being decoded, so only an AND-OR remains after the decode. The
  // digit -0 selects nothing, so it needs no separate case here.
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      signed_multiple[i] = multiple ^ {26{digit_bits[2*i+2]}};
    end
  end

  // ROW SELECTION
  // Each row is one's-complemented when its digit is negative, and the missing
  // +1 goes into the empty low column of the next row. The sign extension is
  // folded into constant ones, which sum to 2^49 and vanish modulo 2^49. The
  // top digit is never negative because the multiplier is unsigned.
  for (genvar i = 0; i < 13; i++) begin : rows
    logic [48:0] row;

    always_comb begin
      row = '0;
      for (int j = 0; j < 25; j++) begin
        row[2*i+j] = (one[i] & signed_multiple[i][j+1]) | (two[i] & signed_multiple[i][j]);
      end

      if (i == 0) begin
        row[25] = negative[0];
        row[26] = negative[0];
        row[27] = ~negative[0];
      end else if (i < 12) begin
        row[2*i+25] = ~negative[i];
        row[2*i+26] = 1'b1;
      end

      if (i > 0) begin
        row[2*i-2] = negative[i-1];
      end
    end

    assign partial[i] = row;
  end

endmodule
