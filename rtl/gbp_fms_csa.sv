// Carry-save adder that reduces three vectors to a sum and a carry.
module gbp_fms_csa #(
  parameter int WIDTH = 49
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = x ^ y ^ z;
  assign majority = (x & y) | (x & z) | (y & z);
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
