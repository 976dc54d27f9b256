// Belief store: two 64x256 macros, pose p in row p.
module gbp_belief_store
  import gbp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     check_enable,

  // CLEARING
  input  logic                     clear_active,
  input  logic [7:0]               clear_row,

  // OPERAND READS
  input  logic                     sequencer_read,
  input  logic [5:0]               sequencer_row,

  // FOLDS
  input  logic                     collector_enable,
  input  logic                     collector_write,
  input  logic [5:0]               collector_row,
  input  logic [GAUSSIAN_BITS-1:0] collector_data,

  // POSE RECORDS
  input  logic                     record_write,
  input  logic [5:0]               record_row,
  input  logic [GAUSSIAN_BITS-1:0] record_data,

  // DUMP
  input  logic                     dump_read,
  input  logic [5:0]               dump_row,

  output logic [ROW_BITS-1:0]      read_data
);

  localparam int BANKS = 2;
  localparam int BANK_BITS = ROW_BITS / BANKS;

  logic                     clear;
  logic                     enable;
  logic                     write;
  logic [5:0]               row;
  logic [GAUSSIAN_BITS-1:0] belief;
  logic [ROW_BITS-1:0]      write_data;

  // The clearing counter runs over 256 rows, of which the first 64 are here.
  assign clear = clear_active && clear_row[7:6] == 2'd0;

  assign enable = clear || sequencer_read || collector_enable || record_write || dump_read;
  assign write = clear || (collector_enable && collector_write) || record_write;
  assign row = ({6{clear}} & clear_row[5:0])
             | ({6{sequencer_read}} & sequencer_row)
             | ({6{collector_enable}} & collector_row)
             | ({6{record_write}} & record_row)
             | ({6{dump_read}} & dump_row);
  // The data path is steered by the rare requesters only, so the enable of
  // the frequent fold write does not fan out over the whole row.
  assign belief = record_write ? record_data : collector_data;
  assign write_data = {{(ROW_BITS - GAUSSIAN_BITS){1'b0}}, {GAUSSIAN_BITS{!clear}} & belief};

  // BANKS
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    gbp_sram_64x256 u_sram (
      .clk   (clk),
      .enable(enable),
      .write (write),
      .addr  (row),
      .wdata (write_data[BANK_BITS*k +: BANK_BITS]),
      .rdata (read_data[BANK_BITS*k +: BANK_BITS])
    );
  end

  // CHECKS
  logic [4:0] requests;

  assign requests = {clear, sequencer_read, collector_enable, record_write, dump_read};

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert ((requests & (requests - 5'd1)) == 5'd0)
        else $error("belief store: two accesses in one cycle");
    end
  end

endmodule
