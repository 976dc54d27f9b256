// Frame counter, operand handshake and message validity of the tile.
module gbp_tile_control import gbp_pkg::*; #(
  localparam int SLOT_BITS = $clog2(TILE_INTERVAL)
) (
  input  logic clk,
  input  logic rst_n,
  output logic tile_rst_n,
  input  logic op_valid,
  input  logic op_dir,
  output logic op_ready,
  output logic [SLOT_BITS-1:0] slot,
  output logic [SLOT_BITS-1:0] next_slot,
  output logic beat_load,
  output logic direction,
  output logic [1:0] current_valid,
  output logic [1:0] next_valid,
  input  logic result_valid_next,
  output logic res_valid
);

  localparam int OPERAND_BEATS = 5;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(TILE_INTERVAL - 1);

  logic valid_current;
  logic valid_previous;

  // PORT REGISTERS
  // The handshake outputs also take the reset pin directly, so that both
  // fall in the first cycle of a reset.
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    op_ready <= rst_n && (!tile_rst_n || slot == LAST_SLOT);
    res_valid <= rst_n && result_valid_next;
  end

  // FRAME
  always_comb begin
    if (!tile_rst_n || slot == LAST_SLOT) begin
      next_slot = '0;
    end else begin
      next_slot = slot + 1'b1;
    end
  end

  // Kept apart from the equal copies in front of each cell, which drive only
  // their own cell.
  (* keep *)
  always_ff @(posedge clk) begin
    slot <= next_slot;
  end

  assign beat_load = slot < SLOT_BITS'(OPERAND_BEATS);

  // MESSAGES IN FLIGHT
  // A message is current from the frame that takes its beat 0 and previous
  // in the frame after it. Both flags move on at the end of slot 0, so in
  // slot 0 the message now in its second frame is still the current one.
  always_ff @(posedge clk) begin
    if (!tile_rst_n) begin
      valid_current <= 1'b0;
      valid_previous <= 1'b0;
      direction <= 1'b0;
    end else if (op_ready) begin
      valid_current <= op_valid;
      valid_previous <= valid_current;
      direction <= op_dir;
    end
  end

  assign current_valid[0] = valid_current;
  assign current_valid[1] = slot == '0 ? valid_current : valid_previous;
  assign next_valid[0] = valid_current;
  assign next_valid[1] = next_slot <= SLOT_BITS'(1) ? valid_current : valid_previous;

endmodule
