// Clock-gated 32-bit register of the tile's working storage.
module gbp_tile_word (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic [31:0] next,
  output logic [31:0] value
);

  logic gated_clk;

  gbp_clock_gate u_gate (
    .clk,
    .rst_n,
    .enable(load),
    .scan_en,
    .gated_clk
  );

  // Kept so that synthesis never merges two words that happen to hold the
  // same value, such as the copies of a pivot in front of each cell.
  (* keep *)
  always_ff @(posedge gated_clk) begin
    value <= next;
  end

endmodule
