// Message store: four 256x128 macros, message row e holds one directed message.
module gbp_message_store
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
  input  logic [7:0]               sequencer_row,

  // NEW MESSAGES
  input  logic                     collector_write,
  input  logic [7:0]               collector_row,
  input  logic [GAUSSIAN_BITS-1:0] collector_data,

  // RECORDS (reads for the fold-out, writes of +0)
  input  logic                     record_enable,
  input  logic                     record_write,
  input  logic [7:0]               record_row,

  output logic [ROW_BITS-1:0]      read_data
);

  localparam int BANKS = 4;
  localparam int BANK_BITS = ROW_BITS / BANKS;

  logic                enable;
  logic                write;
  logic [7:0]          row;
  logic [ROW_BITS-1:0] write_data;

  assign enable = clear_active || sequencer_read || collector_write || record_enable;
  assign write = clear_active || collector_write || (record_enable && record_write);
  assign row = ({8{clear_active}} & clear_row)
             | ({8{sequencer_read}} & sequencer_row)
             | ({8{collector_write}} & collector_row)
             | ({8{record_enable}} & record_row);
  // Clearing and record writes store +0. The new-message enable does not
  // steer the data, to keep its fan-out small.
  assign write_data = {{(ROW_BITS - GAUSSIAN_BITS){1'b0}}, {GAUSSIAN_BITS{!(clear_active || record_enable)}} & collector_data};

  // BANKS
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    gbp_sram_256x128 u_sram (
      .clk   (clk),
      .enable(enable),
      .write (write),
      .addr  (row),
      .wdata (write_data[BANK_BITS*k +: BANK_BITS]),
      .rdata (read_data[BANK_BITS*k +: BANK_BITS])
    );
  end

  // CHECKS
  logic [3:0] requests;

  assign requests = {clear_active, sequencer_read, collector_write, record_enable};

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert ((requests & (requests - 4'd1)) == 4'd0)
        else $error("message store: two accesses in one cycle");
    end
  end

endmodule
