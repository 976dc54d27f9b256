// Channel mouth: one register stage on a feeder group's operand and result buses, inside the band.
module gbp_channel_mouth
  import gbp_pkg::*;
#(
  parameter int FIRST_TILE = 0,
  parameter int SECOND_TILE = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     check_enable,
  input  logic                     scan_en,

  // OPERAND BUS FROM THE BAND
  input  logic [ROW_BITS-1:0]      bus_data,
  input  logic                     bus_beat,
  input  logic                     bus_start,
  input  logic [2:0]               bus_tile,
  input  logic                     bus_dir,

  // OPERAND BUS TO THE FEEDER GROUP
  output logic [ROW_BITS-1:0]      operand_data,
  output logic                     operand_beat,
  output logic                     operand_start,
  output logic                     operand_second,
  output logic                     operand_dir,

  // RESULT BUS FROM THE FEEDER GROUP
  input  logic                     group_valid,
  input  logic [GAUSSIAN_BITS-1:0] group_data,

  // RESULT BUS TO THE COLLECTOR
  output logic                     result_valid,
  output logic [GAUSSIAN_BITS-1:0] result_data
);

  // LOCAL RESET
  // The core reset is registered here, beside the result gate, because a
  // clock gate's clock runs ahead of its registers' and its enable must not
  // come from a register across the die.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // OPERANDS
  // Only this group's beats are taken and flagged, so the feeder needs no
  // more than the choice between its two tiles.
  logic group_addressed;
  logic operand_clk;

  assign group_addressed = bus_tile == 3'(FIRST_TILE) || bus_tile == 3'(SECOND_TILE);

  gbp_clock_gate u_operand_gate (
    .clk      (clk),
    .rst_n    (1'b1),
    .enable   (bus_beat && group_addressed),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_data <= bus_data;
    operand_second <= bus_tile == 3'(SECOND_TILE);
    operand_dir <= bus_dir;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      operand_beat <= 1'b0;
      operand_start <= 1'b0;
    end else begin
      operand_beat <= bus_beat && group_addressed;
      operand_start <= bus_start && group_addressed;
    end
  end

  // RESULTS
  // The feeder group's bus is zero whenever its valid bit is low, so the
  // register loads once more after a beat, and throughout reset, to hold
  // zero between beats. The collector then merges the four mouths with a
  // plain OR.
  logic result_clk;

  gbp_clock_gate u_result_gate (
    .clk      (clk),
    .rst_n    (local_rst_n),
    .enable   (group_valid || result_valid),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= group_data;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= group_valid;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (OPERAND_MOUTH_STAGES == 1 && RESULT_MOUTH_STAGES == 1)
        else $error("mouth: the package's mouth stages differ from this module's one register");
      assert (group_valid || group_data == '0)
        else $error("mouth: feeder result bus not cleared between beats");
      assert (result_valid || result_data == '0)
        else $error("mouth: result bus not cleared between beats");
    end
  end

endmodule
