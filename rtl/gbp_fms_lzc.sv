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

  logic [COUNT_BITS:0][PADDED-1:0]                 found;
  logic [COUNT_BITS:0][PADDED-1:0][COUNT_BITS-1:0] partial_count;

  // Each node covers 2^level bits and counts the zeros above its first one.
  always_comb begin
    found = '0;
    partial_count = '0;
    found[0] = {value, {(PADDED-WIDTH){1'b0}}};
    for (int level = 0; level < COUNT_BITS; level++) begin
      for (int node = 0; node < (PADDED >> (level + 1)); node++) begin
        found[level+1][node] = found[level][2*node+1] | found[level][2*node];
        if (found[level][2*node+1]) begin
          partial_count[level+1][node] = partial_count[level][2*node+1];
        end else begin
          partial_count[level+1][node] = partial_count[level][2*node] | (COUNT_BITS'(1) << level);
        end
      end
    end
  end

  assign count = partial_count[COUNT_BITS][0];
  assign zero = ~found[COUNT_BITS][0];

endmodule
