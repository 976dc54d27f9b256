// Feeder group: operand and result registers for the two tiles facing it across a channel.
module gbp_feeder
  import gbp_pkg::*;
#(
  parameter int FIRST_TILE = 0,
  parameter int SECOND_TILE = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_enable,
  input  logic                          scan_en,

  // OPERAND BUS FROM THE BAND
  input  logic [ROW_BITS-1:0]           bus_data,
  input  logic                          bus_beat,
  input  logic                          bus_start,
  input  logic [2:0]                    bus_tile,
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

  // RESULT BUS TO THE BAND
  input  logic [GAUSSIAN_BITS-1:0]      result_chain, // group further along the channel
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
  logic [1:0] addressed;
  logic       operand_clk;

  assign addressed[0] = bus_tile == 3'(FIRST_TILE);
  assign addressed[1] = bus_tile == 3'(SECOND_TILE);

  gbp_clock_gate u_operand_gate (
    .clk      (clk),
    .rst_n    (1'b1),
    .enable   (bus_beat && addressed != 2'b00),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op_data <= bus_data;
    op_dir <= bus_dir;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      op_valid <= '0;
    end else begin
      op_valid <= {2{bus_start}} & addressed;
    end
  end

  // RESULTS
  // Slots are 6 cycles apart, so at most one tile of the pair has a result
  // beat in any cycle. The register loads once more after a beat, and
  // throughout reset, so that it holds zero whenever result_valid is low.
  // The band then merges the four feeders with a plain OR and the valid
  // bits do not fan out over the 288 bits across the floorplan.
  logic                     result_clk;
  logic [GAUSSIAN_BITS-1:0] merged;
  logic [GAUSSIAN_BITS-1:0] result_hold;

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
    result_hold <= merged;
  end

  // The group nearer the band merges the far group's results into its own
  // with a plain OR, so that each channel brings one result bus to the band
  // and not two.
  assign result_data = result_hold | result_chain;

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
      assert (result_valid || result_hold == '0)
        else $error("feeder: result bus not cleared between beats");
    end
  end

endmodule
