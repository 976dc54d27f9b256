// Message tile: a row of multiply-subtract cells and a reciprocal boundary cell on a modulo schedule.
module gbp_tile import gbp_pkg::*; (
  input  logic clk_core,
  input  logic rst_n,
  output logic op_ready,
  input  logic op_valid,
  input  logic op_dir,
  input  logic [511:0] op_data,
  output logic res_valid,
  output logic [287:0] res_data,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOT_BITS = $clog2(TILE_INTERVAL);
  localparam int SOURCES = CELLS_PER_ROW + 2;

  logic tile_rst_n;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] next_slot;
  logic beat_load;
  logic beat_clk;
  logic direction;
  logic [1:0] current_valid;
  logic [1:0] next_valid;
  logic [15:0][31:0] beat_value;

  logic [CELLS_PER_ROW-1:0][SLOT_BITS-1:0] fms_slot;
  logic [CELLS_PER_ROW-1:0][2:0][31:0] fms_fetch_value;
  logic [CELLS_PER_ROW-1:0][2:0] fms_fetch_load;
  logic [CELLS_PER_ROW-1:0][2:0][SOURCES-1:0] fms_next_select;
  logic [CELLS_PER_ROW-1:0][1:0] fms_next_issue;
  logic [CELLS_PER_ROW-1:0][2:0][31:0] fms_operand;
  logic [CELLS_PER_ROW-1:0] fms_issue;
  logic [CELLS_PER_ROW-1:0][31:0] fms_result;

  logic [SLOT_BITS-1:0] rcp_slot;
  logic [SOURCES-1:0] rcp_next_select;
  logic [1:0] rcp_next_issue;
  logic [31:0] rcp_operand;
  logic rcp_issue;
  logic [31:0] rcp_result;

  logic [8:0][31:0] result_next;
  logic [8:0] result_load;
  logic [8:0][31:0] result_value;
  logic result_valid_next;

  // CONTROL
  gbp_tile_control u_control (
    .clk(clk_core),
    .rst_n,
    .tile_rst_n,
    .op_valid,
    .op_dir,
    .op_ready,
    .slot,
    .next_slot,
    .beat_load,
    .direction,
    .current_valid,
    .next_valid,
    .result_valid_next,
    .res_valid
  );

  // OPERAND PORT REGISTER
  gbp_clock_gate u_beat_gate (
    .clk(clk_core),
    .rst_n(tile_rst_n),
    .enable(beat_load),
    .scan_en,
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_value <= op_data;
  end

  // SCHEDULE, WORKING STORAGE AND OPERAND FETCH
  gbp_tile_schedule u_schedule (
    .clk(clk_core),
    .rst_n(tile_rst_n),
    .scan_en,
    .slot,
    .fms_slot,
    .rcp_slot,
    .direction,
    .current_valid,
    .beat_value,
    .fms_result,
    .rcp_result,
    .fms_fetch_value,
    .fms_fetch_load,
    .fms_next_select,
    .fms_next_issue,
    .rcp_next_select,
    .rcp_next_issue,
    .result_next,
    .result_load,
    .result_valid_next
  );

  // MULTIPLY-SUBTRACT CELLS
  for (genvar c = 0; c < CELLS_PER_ROW; c++) begin : g_cell
    gbp_tile_operand #(
      .PORTS(3)
    ) u_operand (
      .clk(clk_core),
      .rst_n(tile_rst_n),
      .scan_en,
      .next_slot,
      .slot(fms_slot[c]),
      .fetch_value(fms_fetch_value[c]),
      .fetch_load(fms_fetch_load[c]),
      .next_select(fms_next_select[c]),
      .next_issue(fms_next_issue[c]),
      .next_valid,
      .fms_result,
      .rcp_result,
      .operand(fms_operand[c]),
      .issue(fms_issue[c])
    );

    gbp_fms u_fms (
      .clk(clk_core),
      .rst_n(tile_rst_n),
      .scan_en,
      .in_valid(fms_issue[c]),
      .a(fms_operand[c][0]),
      .b(fms_operand[c][1]),
      .c(fms_operand[c][2]),
      .out_valid(),
      .y(fms_result[c])
    );
  end

  // BOUNDARY CELL
  gbp_tile_operand #(
    .PORTS(1),
    .FETCH(1'b0)
  ) u_recip_operand (
    .clk(clk_core),
    .rst_n(tile_rst_n),
    .scan_en,
    .next_slot,
    .slot(rcp_slot),
    .fetch_value('0),
    .fetch_load('0),
    .next_select(rcp_next_select),
    .next_issue(rcp_next_issue),
    .next_valid,
    .fms_result,
    .rcp_result,
    .operand(rcp_operand),
    .issue(rcp_issue)
  );

  gbp_recip u_recip (
    .clk(clk_core),
    .rst_n(tile_rst_n),
    .scan_en,
    .in_valid(rcp_issue),
    .x(rcp_operand),
    .out_valid(),
    .y(rcp_result)
  );

  // RESULT PORT REGISTER
  for (genvar i = 0; i < 9; i++) begin : g_result
    gbp_tile_word u_result (
      .clk(clk_core),
      .rst_n(tile_rst_n),
      .scan_en,
      .load(result_load[i]),
      .next(result_next[i]),
      .value(result_value[i])
    );
  end

  assign res_data = result_value;

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
