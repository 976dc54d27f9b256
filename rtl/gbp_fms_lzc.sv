// Leading-zero count by a binary tree of valid flags.
module gbp_fms_lzc #(
  parameter int WIDTH = 74,
  parameter int COUNT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count,
  output logic                  zero
);

  localparam int PADDED = 1 << COUNT_BITS;

  wire [COUNT_BITS:0][PADDED-1:0]                 found;
  wire [COUNT_BITS:0][PADDED-1:0][COUNT_BITS-1:0] partial_count;

  assign found[0] = {value, {(PADDED-WIDTH){1'b0}}};
  assign partial_count[0] = '0;

  // Each node covers 2^level bits and counts the zeros above its first one.
  for (genvar level = 0; level < COUNT_BITS; level++) begin : tree
    for (genvar node = 0; node < PADDED; node++) begin : nodes
      if (node < (PADDED >> (level + 1))) begin : used
        assign found[level+1][node] = found[level][2*node+1] | found[level][2*node];
        assign partial_count[level+1][node] = found[level][2*node+1]
                                            ? partial_count[level][2*node+1]
                                            : partial_count[level][2*node] | (COUNT_BITS'(1) << level);
      end else begin : unused
        assign found[level+1][node] = 1'b0;
        assign partial_count[level+1][node] = '0;
      end
    end
  end

  assign count = partial_count[COUNT_BITS][0];
  assign zero = ~found[COUNT_BITS][0];

endmodule
