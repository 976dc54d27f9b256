// Factor store: four 256x128 macros, factor f in rows 2f and 2f+1.
module gbp_factor_store
  import gbp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                check_enable,

  // CLEARING
  input  logic                clear_active,
  input  logic [7:0]          clear_row,

  // OPERAND READS
  input  logic                sequencer_read,
  input  logic [7:0]          sequencer_row,

  // HEADER READS
  input  logic                header_read,
  input  logic [7:0]          header_row,

  // RECORDS
  input  logic                record_enable,
  input  logic                record_write,
  input  logic [7:0]          record_row,
  input  logic [ROW_BITS-1:0] record_data,

  output logic [ROW_BITS-1:0] read_data
);

  localparam int BANKS = 4;
  localparam int BANK_BITS = ROW_BITS / BANKS;

  // Every request arrives from a register, so the merge below is the only
  // logic in front of the macro pins.
  logic                enable;
  logic                write;
  logic [7:0]          row;
  logic [ROW_BITS-1:0] write_data;

  assign enable = clear_active || sequencer_read || header_read || record_enable;
  assign write = clear_active || (record_enable && record_write);
  assign row = ({8{clear_active}} & clear_row)
             | ({8{sequencer_read}} & sequencer_row)
             | ({8{header_read}} & header_row)
             | ({8{record_enable}} & record_row);
  assign write_data = {ROW_BITS{!clear_active}} & record_data;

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

  assign requests = {clear_active, sequencer_read, header_read, record_enable};

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert ((requests & (requests - 4'd1)) == 4'd0)
        else $error("factor store: two accesses in one cycle");
    end
  end

endmodule
