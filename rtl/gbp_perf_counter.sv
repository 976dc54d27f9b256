// Sweep time: the largest interval between the first issues of consecutive sweeps.
module gbp_perf_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        first_issue,
  output logic [15:0] sweep_cycles
);

  logic        seen;
  logic [15:0] interval;

  // The interval counter restarts at 1 in the cycle after a first issue, so
  // it holds the cycle distance when the next first issue arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
      interval <= '0;
      sweep_cycles <= '0;
    end else if (clear) begin
      seen <= 1'b0;
      interval <= '0;
      sweep_cycles <= '0;
    end else begin
      if (first_issue) begin
        seen <= 1'b1;
        interval <= 16'd1;
        if (seen && interval > sweep_cycles) begin
          sweep_cycles <= interval;
        end
      end else if (seen && interval != 16'hFFFF) begin
        interval <= interval + 16'd1;
      end
    end
  end

endmodule
