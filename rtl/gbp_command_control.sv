// Slot frame, store clearing, tile reset release and command phases of the core.
module gbp_command_control
  import gbp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // FRAME
  output logic [2:0]           phase,
  output logic [2:0]           frame_slot,
  output logic [NUM_TILES-1:0] tile_reset_n,

  // STORE CLEARING
  output logic                 clear_active,
  output logic [7:0]           clear_row,
  output logic                 init_done,

  // COMMANDS
  input  logic                 start_write,
  input  logic                 dump_write,
  input  logic                 record_busy,
  input  logic                 sweep_done,
  input  logic                 dump_done,
  output logic                 sweep_begin,
  output logic                 dump_begin,
  output logic                 sweep_busy,
  output logic                 dump_busy,
  output logic                 command_busy,
  output logic                 command_busy_next
);

  // SLOT FRAME
  logic first_frame_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      frame_slot <= '0;
      first_frame_done <= 1'b0;
    end else begin
      if (phase == 3'(SLOT_CYCLES - 1)) begin
        phase <= '0;
        frame_slot <= frame_slot + 3'd1;
        if (frame_slot == 3'(NUM_TILES - 1)) begin
          first_frame_done <= 1'b1;
        end
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  // TILE RESET RELEASE
  // Tile k leaves reset at phase RELEASE_PHASE of slot k. The feeder adds one
  // register, so the tile first samples rst_n high two cycles later and
  // raises op_ready at phase 4 of slot k. That is where beat 0 of every
  // message for tile k arrives, after the band, mouth and feeder registers.
  localparam int RELEASE_PHASE = OPERAND_MOUTH_STAGES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_reset_n <= '0;
    end else begin
      for (int k = 0; k < NUM_TILES; k++) begin
        if (first_frame_done && frame_slot == 3'(k) && phase == 3'(RELEASE_PHASE)) begin
          tile_reset_n[k] <= 1'b1;
        end
      end
    end
  end

  // STORE CLEARING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row <= '0;
      init_done <= 1'b0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF) begin
        clear_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // COMMAND PHASES
  logic start_pending;
  logic dump_pending;
  logic sweep_active;
  logic dump_active;
  logic start_accept;
  logic dump_accept;
  logic start_pending_next;
  logic dump_pending_next;
  logic sweep_active_next;
  logic dump_active_next;

  assign start_accept = start_write && !start_pending && !sweep_active;
  assign dump_accept = dump_write && !dump_pending && !dump_active;

  // Sweeps go ahead of a waiting dump, so the dump holds their result.
  assign sweep_begin = start_pending && !record_busy && !sweep_active && !dump_active;
  assign dump_begin = dump_pending && !start_pending && !record_busy && !sweep_active && !dump_active;

  assign start_pending_next = (start_pending && !sweep_begin) || start_accept;
  assign dump_pending_next = (dump_pending && !dump_begin) || dump_accept;
  assign sweep_active_next = (sweep_active && !sweep_done) || sweep_begin;
  assign dump_active_next = (dump_active && !dump_done) || dump_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      dump_pending <= 1'b0;
      sweep_active <= 1'b0;
      dump_active <= 1'b0;
    end else begin
      start_pending <= start_pending_next;
      dump_pending <= dump_pending_next;
      sweep_active <= sweep_active_next;
      dump_active <= dump_active_next;
    end
  end

  assign sweep_busy = start_pending || sweep_active;
  assign dump_busy = dump_pending || dump_active;
  assign command_busy = sweep_busy || dump_busy;
  assign command_busy_next = start_pending_next || dump_pending_next || sweep_active_next || dump_active_next;

endmodule
