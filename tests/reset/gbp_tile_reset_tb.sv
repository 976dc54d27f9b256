// Four-state reset of the tile from unknown registers and closed clock gates.
`timescale 1ns / 1ps
module gbp_tile_reset_tb;

  import gbp_pkg::*;
  import reset_check_pkg::*;

  localparam real PERIOD_NS = 1.0;

  logic                        clk_core = 1'b0;
  logic                        rst_n;
  logic                        op_ready;
  logic                        op_valid;
  logic                        op_dir;
  logic [511:0]                op_data;
  logic                        res_valid;
  logic [287:0]                res_data;
  logic                        scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  gbp_tile dut (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .op_ready (op_ready),
    .op_valid (op_valid),
    .op_dir   (op_dir),
    .op_data  (op_data),
    .res_valid(res_valid),
    .res_data (res_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 2;
  string names [OUTPUTS] = '{"op_ready", "res_valid"};
  logic  [OUTPUTS-1:0] unknown;
  real   last_unknown_ns [OUTPUTS];
  real   first_failure_ns [OUTPUTS];

  assign unknown[0] = $isunknown(op_ready);
  assign unknown[1] = $isunknown(res_valid);

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      last_unknown_ns[i] = -1.0;
      first_failure_ns[i] = -1.0;
    end
  end

  always @(negedge clk_core) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i]) begin
        last_unknown_ns[i] = $realtime;
        if (checking && first_failure_ns[i] < 0.0) begin
          first_failure_ns[i] = $realtime;
        end
      end
    end
  end

  // RESULT BEATS
  // The second message's operands are known, so its two result beats must be
  // known too, although idle frames with an unknown op_dir follow it.
  int result_beats = 0;
  int unknown_result_beats = 0;

  always @(posedge clk_core) begin
    if (checking && res_valid === 1'b1) begin
      result_beats++;
      if (result_beats > 2 && $isunknown(res_data)) begin
        unknown_result_beats++;
      end
    end
  end

  // REPORT
  int  reset_cycles;
  int  check_cycles;
  real release_ns;
  int  errors = 0;
  int  waited;

  task automatic report_and_finish();
    $display("rst_n held %0d cycles, released at %0.3f ns, idle for %0d cycles, then 2 messages",
             reset_cycles, release_ns, check_cycles);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_failure_ns[i] >= 0.0) begin
        $display("ERROR %s unknown at %0.3f ns, after the reset", names[i], first_failure_ns[i]);
        errors++;
      end else if (last_unknown_ns[i] >= 0.0) begin
        $display("%s last unknown at %0.3f ns", names[i], last_unknown_ns[i]);
      end else begin
        $display("%s never unknown", names[i]);
      end
    end
    $display("%0d result beats for 2 messages", result_beats);
    if (result_beats != 4) begin
      $display("ERROR expected 4 result beats");
      errors++;
    end
    if (unknown_result_beats != 0) begin
      $display("ERROR %0d result beats of the message with known operands hold unknown bits",
               unknown_result_beats);
      errors++;
    end
    $display("%0d clock-gate captures of an unknown enable after the reset", unknown_enables);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  endtask

  // RESET, IDLE FRAMES AND TWO MESSAGES
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || reset_cycles < 1) begin
      $display("RESET FAIL: no +reset_cycles given");
      $finish;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 4 * TILE_INTERVAL;
    end

    // Idle inputs with unknown data
    rst_n = 1'b0;
    op_valid = 1'b0;
    op_dir = 1'bx;
    op_data = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    // The reset is released a quarter period after its last sampling edge,
    // so that exactly reset_cycles rising edges see it low.
    release_ns = (reset_cycles - 0.25) * PERIOD_NS;
    #(release_ns);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (check_cycles) @(posedge clk_core);

    // Two messages, one in each direction, the first with unknown operands
    // and the second with known ones. Gated registers that the reset missed
    // show up once the schedule runs.
    for (int message = 0; message < 2; message++) begin
      waited = 0;
      @(negedge clk_core);
      while (op_ready !== 1'b1 && waited < 2 * TILE_INTERVAL) begin
        @(negedge clk_core);
        waited++;
      end
      if (op_ready !== 1'b1) begin
        $display("ERROR op_ready not seen high within %0d cycles", 2 * TILE_INTERVAL);
        errors++;
        report_and_finish();
      end
      op_valid = 1'b1;
      op_dir = message[0];
      for (int beat = 0; beat < 5; beat++) begin
        if (message == 1) begin
          for (int i = 0; i < 16; i++) begin
            op_data[32*i +: 32] = 32'h3F80_0000 + (32'(16 * beat + i) << 16);
          end
        end
        @(negedge clk_core);
        op_valid = 1'b0;
        op_dir = 1'bx;
      end
      op_data = 'x;
    end
    repeat (3 * TILE_INTERVAL) @(posedge clk_core);
    @(negedge clk_core);
    report_and_finish();
  end

endmodule
