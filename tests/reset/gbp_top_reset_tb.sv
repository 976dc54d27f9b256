// Four-state reset of the top from unknown registers and closed clock gates.
`timescale 1ns / 1ps
module gbp_top_reset_tb;

  import gbp_pkg::*;
  import reset_check_pkg::*;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 0.37;   // keeps the two clocks' edges apart

  logic                   clk_core = 1'b0;
  logic                   clk_reg = 1'b0;
  logic                   rst_core_n;
  logic                   rst_reg_n;
  logic                   fac_valid;
  logic                   fac_ready;
  logic [STREAM_BITS-1:0] fac_data;
  logic                   bel_valid;
  logic                   bel_ready;
  logic [STREAM_BITS-1:0] bel_data;
  logic                   bel_last;
  logic                   reg_req;
  logic                   reg_we;
  logic [7:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  gbp_top dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .fac_valid (fac_valid),
    .fac_ready (fac_ready),
    .fac_data  (fac_data),
    .bel_valid (bel_valid),
    .bel_ready (bel_ready),
    .bel_data  (bel_data),
    .bel_last  (bel_last),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 4;
  string names [OUTPUTS] = '{"fac_ready", "bel_valid", "bel_last", "reg_ack"};
  logic  [OUTPUTS-1:0] unknown;
  logic  [OUTPUTS-1:0] watched = '0;   // set when the output's own reset ends
  real   last_unknown_ns [OUTPUTS];
  real   first_failure_ns [OUTPUTS];

  assign unknown[0] = $isunknown(fac_ready);
  assign unknown[1] = $isunknown(bel_valid);
  assign unknown[2] = $isunknown(bel_last);
  assign unknown[3] = $isunknown(reg_ack);

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      last_unknown_ns[i] = -1.0;
      first_failure_ns[i] = -1.0;
    end
  end

  task automatic sample(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      if (unknown[i]) begin
        last_unknown_ns[i] = $realtime;
        if (watched[i] && first_failure_ns[i] < 0.0) begin
          first_failure_ns[i] = $realtime;
        end
      end
    end
  endtask

  // Each output is sampled between the edges of its own clock.
  always @(negedge clk_core) sample(0, 2);
  always @(negedge clk_reg) sample(3, 3);

  // TRAFFIC
  int  errors = 0;
  int  belief_beats = 0;
  bit  dump_ended = 0;

  always @(posedge clk_core) begin
    if (checking && bel_valid === 1'b1 && bel_ready === 1'b1) begin
      belief_beats++;
      if (bel_last === 1'b1) begin
        dump_ended = 1'b1;
      end
    end
  end

  task automatic record_error(input string text);
    $display("ERROR %s at %0.3f ns", text, $realtime);
    errors++;
  endtask

  // One four-phase access. A missing acknowledge ends the wait after 400
  // register cycles.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge clk_reg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1) record_error($sformatf("no acknowledge for address %h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(negedge clk_reg);
      waited++;
    end
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  // Factor record with poses 0 and 1, whose values stay unknown
  task automatic send_factor(input int factor);
    int waited;
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk_core);
      fac_valid = 1'b1;
      fac_data = 'x;
      fac_data[31:0] = {8'd0, 1'b1, 6'd1, 6'd0, 7'(factor), 2'(beat), 2'd0};
      @(posedge clk_core);
      waited = 0;
      while (fac_ready !== 1'b1 && waited < 4000) begin
        @(posedge clk_core);
        waited++;
      end
      if (fac_ready !== 1'b1) record_error("factor beat not taken");
    end
    @(negedge clk_core);
    fac_valid = 1'b0;
    fac_data = 'x;
  endtask

  task automatic wait_status_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      repeat (10) @(posedge clk_reg);
      register_access(1'b0, 8'h0C, 'x, status);
      polls++;
    end while (status[3:1] !== 3'b000 && polls < 40);
    if (status[3:1] !== 3'b000) record_error($sformatf("STATUS stays %b", status));
  endtask

  // REPORT
  int          core_reset_cycles;
  int          reg_reset_cycles;
  int          check_cycles;
  real         core_release_ns;
  real         reg_release_ns;
  logic [31:0] read_data;
  logic [31:0] records;
  logic [31:0] sweeps_done;

  task automatic report_and_finish();
    $display("rst_core_n held %0d cycles to %0.3f ns, rst_reg_n held %0d cycles to %0.3f ns",
             core_reset_cycles, core_release_ns, reg_reset_cycles, reg_release_ns);
    $display("idle for %0d core cycles after both releases, then a record, a sweep and a dump", check_cycles);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_failure_ns[i] >= 0.0) begin
        record_error($sformatf("%s unknown at %0.3f ns, after its reset", names[i], first_failure_ns[i]));
      end else if (last_unknown_ns[i] >= 0.0) begin
        $display("%s last unknown at %0.3f ns", names[i], last_unknown_ns[i]);
      end else begin
        $display("%s never unknown", names[i]);
      end
    end
    $display("RECORDS %0d, SWEEPS_DONE %0d", records, sweeps_done);
    if (records !== 32'd1 || sweeps_done !== 32'd1) begin
      record_error("the record or the sweep did not complete");
    end
    if (dump_ended) begin
      $display("%0d belief beats, the last with bel_last", belief_beats);
    end else begin
      $display("%0d belief beats, none with bel_last", belief_beats);
    end
    if (belief_beats != 2 * NUM_POSES || !dump_ended) begin
      record_error($sformatf("expected a dump of %0d beats ending with bel_last", 2 * NUM_POSES));
    end
    $display("%0d clock-gate captures of an unknown enable after the resets", unknown_enables);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  endtask

  // A hung handshake ends the run.
  initial begin
    #(100_000 * CORE_PERIOD_NS);
    record_error("watchdog: the run did not finish");
    report_and_finish();
  end

  // RESETS, INITIALISATION AND TRAFFIC
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles) || core_reset_cycles < 1
        || !$value$plusargs("reg_reset_cycles=%d", reg_reset_cycles) || reg_reset_cycles < 1) begin
      $display("RESET FAIL: no +core_reset_cycles or +reg_reset_cycles given");
      $finish;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 400;
    end

    // Idle inputs with unknown data. The bus master keeps reg_req low in reset.
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fac_valid = 1'b0;
    fac_data = 'x;
    bel_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // Each reset is released a quarter period after its last sampling edge,
    // so that exactly its minimum number of rising edges see it low.
    core_release_ns = (core_reset_cycles - 0.25) * CORE_PERIOD_NS;
    reg_release_ns = REG_PHASE_NS + (reg_reset_cycles - 0.25) * REG_PERIOD_NS;
    fork
      begin
        #(core_release_ns);
        rst_core_n = 1'b1;
        watched[2:0] = '1;
      end
      begin
        #(reg_release_ns);
        rst_reg_n = 1'b1;
        watched[3] = 1'b1;
      end
    join
    checking = 1'b1;

    repeat (check_cycles) @(posedge clk_core);

    // A record, a sweep and a dump. Gated registers that the resets missed
    // show up once the scheduler and the stores run.
    send_factor(0);
    wait_status_idle();
    register_access(1'b1, 8'h04, 32'h1, read_data);
    wait_status_idle();
    register_access(1'b1, 8'h04, 32'h2, read_data);
    wait_status_idle();
    register_access(1'b0, 8'h18, 'x, records);
    register_access(1'b0, 8'h14, 'x, sweeps_done);
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    report_and_finish();
  end

endmodule
