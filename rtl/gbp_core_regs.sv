// Configuration, command and status registers of the core.
module gbp_core_regs
  import gbp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,

  // COMMANDS
  output logic        start_write,
  output logic        dump_write,
  output logic [15:0] sweeps,

  // STATUS
  input  logic        init_done,
  input  logic        record_busy,
  input  logic        sweep_busy,
  input  logic        dump_busy,
  input  logic [15:0] sweep_cycles,
  input  logic        sweep_done,
  input  logic [15:0] sweep_count,
  input  logic        record_applied
);

  localparam logic [31:0] BLOCK_ID = 32'h4742_5031;

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_SWEEPS = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_SWEEP_CYCLES = 6'h04;
  localparam logic [5:0] WORD_SWEEPS_DONE = 6'h05;
  localparam logic [5:0] WORD_RECORDS = 6'h06;

  logic [5:0]  word;
  logic        write_ctrl;
  logic [15:0] sweeps_done;
  logic [15:0] records;

  assign word = access_address[7:2];
  assign write_ctrl = access && access_write && word == WORD_CTRL;

  // COMMAND WRITES
  assign start_write = write_ctrl && access_data[0];
  assign dump_write = write_ctrl && access_data[1];

  // COUNTERS AND SWEEP COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeps <= 16'd1;
      sweeps_done <= '0;
      records <= '0;
    end else begin
      if (access && access_write && word == WORD_SWEEPS) begin
        sweeps <= access_data[15:0];
      end
      if (sweep_done) begin
        sweeps_done <= sweeps_done + sweep_count;
      end
      if (record_applied) begin
        records <= records + 16'd1;
      end
    end
  end

  // READ MUX
  always_comb begin
    case (word)
      WORD_ID:           read_data = BLOCK_ID;
      WORD_SWEEPS:       read_data = {16'd0, sweeps};
      WORD_STATUS:       read_data = {28'd0, dump_busy, sweep_busy, record_busy, init_done};
      WORD_SWEEP_CYCLES: read_data = {16'd0, sweep_cycles};
      WORD_SWEEPS_DONE:  read_data = {16'd0, sweeps_done};
      WORD_RECORDS:      read_data = {16'd0, records};
      default:           read_data = '0;
    endcase
  end

endmodule
