// Operand registers and bypass selection in front of one arithmetic cell.
module gbp_tile_operand import gbp_pkg::*; #(
  parameter  int PORTS = 3,
  parameter  bit FETCH = 1'b1,
  localparam int SLOT_BITS = $clog2(TILE_INTERVAL),
  localparam int SOURCES = CELLS_PER_ROW + 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SLOT_BITS-1:0] next_slot,
  output logic [SLOT_BITS-1:0] slot,
  input  logic [PORTS-1:0][31:0] fetch_value,
  input  logic [PORTS-1:0] fetch_load,
  input  logic [PORTS-1:0][SOURCES-1:0] next_select,
  input  logic [1:0] next_issue,
  input  logic [1:0] next_valid,
  input  logic [CELLS_PER_ROW-1:0][31:0] fms_result,
  input  logic [31:0] rcp_result,
  output logic [PORTS-1:0][31:0] operand,
  output logic issue
);

  logic [PORTS-1:0][31:0] held;
  logic [PORTS-1:0][SOURCES-1:0] select;
  logic [31:0] negated_reciprocal;

  // ROW CONTROL
  // Each cell has its own copy of the slot and of the decoded selects, kept
  // through synthesis, so that the selects reach the multiplexers early.
  (* keep *)
  always_ff @(posedge clk) begin
    slot <= next_slot;
    select <= next_select;
    issue <= rst_n && (next_issue[0] && next_valid[0] || next_issue[1] && next_valid[1]);
  end

  // OPERAND REGISTERS
  // The boundary cell takes its pivot only from the bypass and has none.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    if (FETCH) begin : g_held
      gbp_tile_word u_held (
        .clk,
        .rst_n,
        .scan_en,
        .load (fetch_load[p]),
        .next (fetch_value[p]),
        .value(held[p])
      );
    end else begin : g_bypass
      assign held[p] = '0;
    end
  end

  // BYPASS SELECTION
  // The reciprocal only ever enters a product, so it arrives with its sign
  // inverted.
  assign negated_reciprocal = {~rcp_result[31], rcp_result[30:0]};

  // The selects are one-hot, or all low when the cell is idle.
  for (genvar p = 0; p < PORTS; p++) begin : g_select
    always_comb begin
      operand[p] = '0;
      if (select[p][0]) begin
        operand[p] = operand[p] | held[p];
      end
      for (int k = 0; k < CELLS_PER_ROW; k++) begin
        if (select[p][k+1]) begin
          operand[p] = operand[p] | fms_result[k];
        end
      end
      if (select[p][SOURCES-1]) begin
        operand[p] = operand[p] | negated_reciprocal;
      end
    end
  end

endmodule
