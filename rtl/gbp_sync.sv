// Two-flop synchroniser for a level from another clock domain.
module gbp_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], d};
    end
  end

  assign q = stage[1];

endmodule
