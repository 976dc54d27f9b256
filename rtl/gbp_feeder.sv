// Feeder group: operand and result registers for the two tiles facing it across a channel.
module gbp_feeder
  import gbp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_enable,
  input  logic                          scan_en,

  // OPERAND BUS FROM THE CHANNEL MOUTH, this group's beats only
  input  logic [ROW_BITS-1:0]           bus_data,
  input  logic                          bus_beat,
  input  logic                          bus_start,
  input  logic                          bus_second,   // beat for the second tile
  input  logic                          bus_dir,

  // TILE RESETS FROM THE BAND
  input  logic [1:0]                    tile_reset_in_n,

  // TILE PORTS, first tile in bit 0
  output logic [1:0]                    tile_rst_n,
  input  logic [1:0]                    op_ready,
  output logic [1:0]                    op_valid,
  output logic                          op_dir,
  output logic [ROW_BITS-1:0]           op_data,
  input  logic [1:0]                    res_valid,
  input  logic [1:0][GAUSSIAN_BITS-1:0] res_data,

  // RESULT BUS TO THE CHANNEL MOUTH
  output logic                          result_valid,
  output logic [GAUSSIAN_BITS-1:0]      result_data
);

  // LOCAL RESET
  // The core reset is registered once in the feeder group, so that the
  // group's clock gate and registers take it from a register beside them
  // rather than from the synchroniser across the die: into the result gate,
  // whose clock runs ahead of its registers', that path missed setup by
  // 203 ps after the clock tree. The group leaves reset a cycle after the
  // band, while the stores are still being cleared.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // TILE RESETS
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      tile_rst_n <= '0;
    end else begin
      tile_rst_n <= tile_reset_in_n;
    end
  end

  // OPERANDS
  logic operand_clk;

  gbp_clock_gate u_operand_gate (
    .clk      (clk),
    .rst_n    (local_rst_n),
    .enable   (bus_beat),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  // The tiles take op_dir in every frame, also without op_valid, and it
  // steers their working-storage word gates, so it must be known from reset.
  always_ff @(posedge operand_clk) begin
    op_data <= bus_data;
    if (!local_rst_n) begin
      op_dir <= 1'b0;
    end else begin
      op_dir <= bus_dir;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= {bus_start && bus_second, bus_start && !bus_second};
    end
  end

  // RESULTS
  // Slots are 6 cycles apart, so at most one tile of the pair has a result
  // beat in any cycle. The register loads once more after a beat, and
  // throughout reset, so that it holds zero whenever result_valid is low.
  // The mouth and the collector then pass and merge the buses without
  // fanning the valid bits out over the 288 bits.
  logic                     result_clk;
  logic [GAUSSIAN_BITS-1:0] merged;

  assign merged = ({GAUSSIAN_BITS{res_valid[0]}} & res_data[0])
                | ({GAUSSIAN_BITS{res_valid[1]}} & res_data[1]);

  gbp_clock_gate u_result_gate (
    .clk      (clk),
    .rst_n    (local_rst_n),
    .enable   (res_valid != 2'b00 || result_valid),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid != 2'b00;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int k = 0; k < 2; k++) begin
        assert (!op_valid[k] || op_ready[k])
          else $error("feeder: operand beat 0 outside the tile's ready cycle");
      end
      assert (res_valid != 2'b11)
        else $error("feeder: both tiles return results in one cycle");
      assert (result_valid || result_data == '0)
        else $error("feeder: result bus not cleared between beats");
    end
  end

endmodule
