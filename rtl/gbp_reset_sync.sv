// Three-flop reset synchroniser for assertion and release, bypassed in test.
module gbp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_in_n};
  end

  // Test mode hands the pin straight to the logic.
  assign rst_out_n = scan_mode ? rst_in_n : stage[2];

endmodule
