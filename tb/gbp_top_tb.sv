`timescale 1ns/1ps

module gbp_top_tb;

  import gbp_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_SWEEPS = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_SWEEP_CYCLES = 8'h10;
  localparam logic [7:0] ADDRESS_SWEEPS_DONE = 8'h14;
  localparam logic [7:0] ADDRESS_RECORDS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h4742_5031;

  // RESET AND TIMING RULES
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 8;
  localparam int INIT_CYCLES = 300;
  localparam int SYNC_STAGES = 3;
  localparam int ACK_LIMIT = 200;             // register cycles, longer than a core reset and its clearing
  localparam int CROSSING_CYCLES = 20;        // core cycles, four register cycles for a request or acknowledge to cross
  localparam int START_TO_FIRST_ISSUE = 132;  // core cycles at SCHED_WINDOW 20 (interface document, Latencies)
  localparam int LAST_ISSUE_TO_END = 85;      // core cycles at INFLIGHT_SLOTS 15 (interface document, Latencies)
  localparam int ERROR_LIMIT = 20;

  // SCENARIO FILES
  localparam int MAX_EVENTS = 2048;
  localparam int MAX_DUMP_BEATS = 2048;
  localparam int DUMP_BEATS = 2 * NUM_POSES;
  localparam int ZERO_DUMP = 100000;          // a dump of a cleared belief store, built here
  localparam int BUILT_DUMP = 100001;         // a dump of the beliefs in built_belief
  localparam int OP_END = 0;
  localparam int OP_BEAT = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_READ = 3;
  localparam int OP_WAIT = 4;
  localparam int OP_RESET = 5;

  // CLOCKS AND DEVICE
  real period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  string test_name;
  int unsigned seed;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic fac_valid = 1'b0;
  logic fac_ready;
  logic [STREAM_BITS-1:0] fac_data = '0;
  logic bel_valid;
  logic bel_ready = 1'b0;
  logic [STREAM_BITS-1:0] bel_data;
  logic bel_last;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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

  // SHARED STATE
  longint core_cycle = 0;
  longint reg_cycle = 0;
  longint watchdog_cycles = 0;
  int     errors = 0;
  bit     checks_on = 0;

  bit     stopped = 0;

  task automatic fail(input string text);
    if (stopped) return;
    errors++;
    $display("ERROR [core cycle %0d, %0t] %s", core_cycle, $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (stopped) return;
    stopped = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string hex32(input logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The register clock keeps its own phase, so that the crossings see the
  // core edges at an offset that +reg_phase_ns can move.
  initial begin
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 5.0;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns)) reg_phase_ns = 0.37;
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
  end

  always @(posedge clk_core) begin
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run did not finish within %0d core cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Inputs change a quarter period after the edge of their clock and
  // outputs are read at three quarters, so neither races the device.
  task automatic core_point();
    @(posedge clk_core);
    #(period_ns * 0.25);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) core_point();
  endtask

  task automatic reg_point();
    @(posedge clk_reg);
    #(reg_period_ns * 0.2);
  endtask

  // Wait for the given point of the first cycle numbered target or later.
  task automatic at_core_cycle(input longint target, input real fraction);
    do begin
      @(posedge clk_core);
      #(period_ns * fraction);
    end while (core_cycle < target);
  endtask

  task automatic at_reg_cycle(input longint target, input real fraction);
    do begin
      @(posedge clk_reg);
      #(reg_period_ns * fraction);
    end while (reg_cycle < target);
  endtask

  // FACTOR STREAM DRIVER
  logic [STREAM_BITS-1:0] beat_queue [$];
  int     beat_delay [$];
  int     head_delay = -1;
  bit     offering = 0;
  int     stream_gap_percent = 0;
  longint beats_accepted = 0;
  longint last_beat_cycle = -1;
  longint offer_cycle = -1;

  task automatic push_beat(input logic [STREAM_BITS-1:0] data, input int delay = 0);
    beat_queue.push_back(data);
    beat_delay.push_back(delay);
  endtask

  task automatic stream_flush();
    beat_queue.delete();
    beat_delay.delete();
    head_delay = -1;
    offering = 0;
    fac_valid = 1'b0;
  endtask

  always @(posedge clk_core) begin
    #(period_ns * 0.25);
    if (!offering && beat_queue.size() != 0) begin
      if (head_delay < 0) head_delay = beat_delay[0];
      if (head_delay > 0) begin
        head_delay--;
      end else if (stream_gap_percent == 0 || $urandom_range(0, 99) >= stream_gap_percent) begin
        offering = 1;
        offer_cycle = core_cycle;
      end
    end
    fac_valid = offering;
    if (offering) begin
      fac_data = beat_queue[0];
    end else begin
      for (int w = 0; w < STREAM_BITS / 32; w++) fac_data[32*w +: 32] = $urandom;
    end
  end

  task automatic wait_stream_empty(input int limit = 100000);
    int waited = 0;
    while (beat_queue.size() != 0) begin
      core_point();
      waited++;
      if (waited > limit) begin
        fail($sformatf("factor stream stalled: %0d beats not taken after %0d cycles", beat_queue.size(), limit));
        stream_flush();
      end
    end
  endtask

  // BELIEF STREAM SINK
  logic [STREAM_BITS-1:0] dump_mem [0:MAX_DUMP_BEATS-1];
  logic [31:0] built_belief [NUM_POSES][9];
  int     sink_ready_percent = 100;
  int     sink_dump = -1;                   // dump being received, -1 when none is expected
  int     sink_beat = 0;
  int     dumps_received = 0;
  int     dumps_cut = 0;
  int     cut_beats = 0;
  bit     dump_window = 0;                  // from the dump command's acknowledge to its last beat
  bit     bel_hold = 0;
  logic [STREAM_BITS-1:0] bel_held_data;
  logic   bel_held_last;

  always @(posedge clk_core) begin
    #(period_ns * 0.25);
    bel_ready = (sink_ready_percent >= 100) ? 1'b1 : ($urandom_range(0, 99) < sink_ready_percent);
  end

  function automatic logic [STREAM_BITS-1:0] expected_beat(input int dump, input int beat);
    if (dump == ZERO_DUMP) begin
      return STREAM_BITS'((beat / 2) | ((beat % 2) << 6));
    end
    if (dump == BUILT_DUMP) begin
      logic [STREAM_BITS-1:0] data = STREAM_BITS'((beat / 2) | ((beat % 2) << 6));
      for (int i = 0; i < 7 && 7 * (beat % 2) + i < 9; i++) begin
        data[32*i+32 +: 32] = built_belief[beat / 2][7 * (beat % 2) + i];
      end
      return data;
    end
    return dump_mem[DUMP_BEATS * dump + beat];
  endfunction

  task automatic arm_dump(input int dump);
    if (sink_dump >= 0) begin
      fail($sformatf("internal: dump %0d armed while dump %0d is open", dump, sink_dump));
    end
    sink_dump = dump;
    sink_beat = 0;
  endtask

  task automatic sink_take();
    logic [STREAM_BITS-1:0] expected;
    if (sink_dump < 0) begin
      fail($sformatf("belief beat with no dump requested (tag %08h)", bel_data[31:0]));
      return;
    end
    expected = expected_beat(sink_dump, sink_beat);
    if (bel_data !== expected) begin
      if (bel_data[31:0] !== expected[31:0]) begin
        fail($sformatf("dump beat %0d: tag %08h, expected %08h", sink_beat, bel_data[31:0], expected[31:0]));
      end
      for (int i = 0; i < 7; i++) begin
        if (bel_data[32*i+32 +: 32] !== expected[32*i+32 +: 32]) begin
          fail($sformatf("dump beat %0d (pose %0d, beat %0d) value %0d: got %08h, expected %08h", sink_beat,
                         sink_beat / 2, sink_beat % 2, i, bel_data[32*i+32 +: 32], expected[32*i+32 +: 32]));
        end
      end
    end
    if (bel_last !== (sink_beat == DUMP_BEATS - 1)) begin
      fail($sformatf("bel_last is %b on dump beat %0d", bel_last, sink_beat));
    end
    sink_beat++;
    if (sink_beat == DUMP_BEATS) begin
      sink_dump = -1;
      dump_window = 0;
      dumps_received++;
    end
  endtask

  task automatic wait_dump_done(input int limit = 50000);
    int waited = 0;
    while (sink_dump >= 0) begin
      core_point();
      waited++;
      if (waited > limit) begin
        fail($sformatf("dump incomplete: %0d of %0d beats after %0d cycles", sink_beat, DUMP_BEATS, limit));
        sink_dump = -1;
        dump_window = 0;
      end
    end
  endtask

  // CORE RESET
  longint core_quiet_from = -1;   // outputs show the reset from this cycle
  longint core_quiet_to = -1;
  longint core_release_cycle = -1;
  longint first_ready_cycle = -1; // first fac_ready after the release, once the stores are cleared

  // Asserted at a drive point of clk_core and held for exactly length cycles.
  task automatic core_reset(input int length = CORE_RESET_CYCLES);
    @(posedge clk_core);
    #(period_ns * 0.3);
    core_reset_now(length);
  endtask

  task automatic core_reset_now(input int length);
    rst_core_n = 1'b0;
    stream_flush();
    core_quiet_from = core_cycle + SYNC_STAGES + 1;
    core_quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (length) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    first_ready_cycle = -1;
    core_quiet_to = core_cycle + SYNC_STAGES + 1;
  endtask

  // CORE MONITOR
  always @(posedge clk_core) begin
    #(period_ns * 0.75);
    core_monitor();
  end

  task automatic core_monitor();
    bit quiet = checks_on && core_cycle >= core_quiet_from && core_cycle <= core_quiet_to;

    if (core_release_cycle >= 0 && first_ready_cycle < 0 && core_cycle > core_release_cycle && fac_ready === 1'b1) begin
      first_ready_cycle = core_cycle;
    end

    if (quiet) begin
      if (fac_ready !== 1'b0) fail("fac_ready high during a core reset");
      if (bel_valid !== 1'b0) fail("bel_valid high during a core reset");
      if (sink_dump >= 0) begin
        dumps_cut++;
        cut_beats = sink_beat;
        $display("dump cut by the core reset after %0d beats", sink_beat);
        sink_dump = -1;
      end
      dump_window = 0;
      bel_hold = 0;
      return;
    end

    // factor stream
    if (fac_valid === 1'b1 && fac_ready === 1'b1 && offering) begin
      if (dump_window && fac_data[3:2] == 2'd0 && fac_data[1:0] != 2'd3) begin
        fail("a record started while a dump was running");
      end
      void'(beat_queue.pop_front());
      void'(beat_delay.pop_front());
      offering = 0;
      head_delay = -1;
      beats_accepted++;
      last_beat_cycle = core_cycle;
    end

    // belief stream
    if (checks_on) begin
      if (bel_hold && bel_valid === 1'b1 && (bel_data !== bel_held_data || bel_last !== bel_held_last)) begin
        fail("bel_data or bel_last changed while bel_valid was high and bel_ready low");
      end
      bel_hold = (bel_valid === 1'b1 && bel_ready !== 1'b1);
      bel_held_data = bel_data;
      bel_held_last = bel_last;
      if (bel_valid === 1'b1 && bel_ready === 1'b1) begin
        sink_take();
      end
    end
  endtask

  // REGISTER PORT RESET
  bit     last_read_known = 0;                 // reg_rdata of the last read, until a register-port reset
  logic [31:0] last_read_data;
  longint reg_quiet_from = -1;
  longint reg_quiet_to = -1;
  longint reg_release_cycle = -1;
  logic [7:0]  cut_address = ADDRESS_CTRL;      // fields the master drives while the port is in reset
  logic [31:0] cut_data = 32'h3;

  task automatic reg_reset(input int length = REG_RESET_CYCLES);
    @(posedge clk_reg);
    #(reg_period_ns * 0.3);
    reg_reset_now(length);
  endtask

  task automatic reg_reset_now(input int length);
    rst_reg_n = 1'b0;
    last_read_known = 0;
    reg_quiet_from = reg_cycle + SYNC_STAGES + 1;
    reg_quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (length) @(posedge clk_reg);
    #(reg_period_ns * 0.3);
    rst_reg_n = 1'b1;
    reg_release_cycle = reg_cycle;
    reg_quiet_to = reg_cycle + SYNC_STAGES + 1;
  endtask

  // REGISTER MASTER
  bit     master_active = 0;
  bit     access_abandoned = 0;
  bit     access_write = 0;
  longint request_core_cycle = -1;
  longint request_reg_cycle = -1;
  longint ack_core_cycle = -1;
  longint ack_fall_core_cycle = -1;
  longint ack_fall_reg_cycle = -1;
  int     change_fields_after = -1;            // register cycles after the request at which the master changes its fields
  longint reads_done = 0;
  longint writes_checked = 0;

  // Four-phase access. The master lowers reg_req as soon as it sees
  // rst_reg_n low, and drives the cut fields while the port is in reset.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    access_abandoned = 0;
    read_data = 'x;
    reg_point();
    while (reg_ack !== 1'b0 || rst_reg_n !== 1'b1) begin
      reg_point();
      waited++;
      if (waited > ACK_LIMIT) begin
        fail("reg_ack stays high before a new request");
        return;
      end
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    access_write = write;
    master_active = 1;
    request_core_cycle = core_cycle;
    request_reg_cycle = reg_cycle;
    ack_core_cycle = -1;
    waited = 0;
    forever begin
      reg_point();
      waited++;
      if (rst_reg_n !== 1'b1) begin
        reg_req = 1'b0;
        reg_we = 1'b1;
        reg_addr = cut_address;
        reg_wdata = cut_data;
        access_abandoned = 1;
        master_active = 0;
        last_read_known = 0;
        return;
      end
      if (waited == change_fields_after) begin
        reg_we = ~write;
        reg_addr = address ^ 8'h0C;
        reg_wdata = ~data;
      end
      if (reg_ack === 1'b1) break;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack within %0d register cycles (%s of %02h)", ACK_LIMIT, write ? "write" : "read", address));
        reg_req = 1'b0;
        master_active = 0;
        access_abandoned = 1;
        last_read_known = 0;
        return;
      end
    end
    read_data = reg_rdata;
    ack_core_cycle = core_cycle;
    check_clearing();
    if (!write) begin
      last_read_data = reg_rdata;
      last_read_known = 1;
    end else if (last_read_known) begin
      writes_checked++;
      if (reg_rdata !== last_read_data) begin
        fail($sformatf("reg_rdata %08h during a write of %02h, expected %08h from the last read", reg_rdata,
                       address, last_read_data));
      end
    end
    reg_req = 1'b0;
    reg_we = $urandom_range(0, 1);
    reg_addr = $urandom;
    reg_wdata = $urandom;
    waited = 0;
    forever begin
      reg_point();
      waited++;
      if (reg_ack !== 1'b1 || rst_reg_n !== 1'b1) break;
      if (waited > ACK_LIMIT) begin
        fail("reg_ack did not fall after reg_req was lowered");
        break;
      end
    end
    ack_fall_core_cycle = core_cycle;
    ack_fall_reg_cycle = reg_cycle;
    master_active = 0;
    if (!write) reads_done++;
  endtask

  // A request that waited on a core reset completes once the stores are
  // cleared, when fac_ready rises too, so its acknowledge may trail the first
  // fac_ready only by the time it takes to cross.
  task automatic check_clearing();
    bit waited = ack_core_cycle - request_core_cycle > 2 * CROSSING_CYCLES;
    bit during_clearing = request_core_cycle <= core_release_cycle + SYNC_STAGES + INIT_CYCLES;
    if (!checks_on || !waited || !during_clearing || ack_core_cycle <= core_release_cycle) return;
    if (first_ready_cycle >= 0 && first_ready_cycle < ack_core_cycle - CROSSING_CYCLES) begin
      fail($sformatf("fac_ready rose in core cycle %0d, but a register access that waited on the core reset released in %0d was acknowledged only in %0d",
                     first_ready_cycle, core_release_cycle, ack_core_cycle));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (!access_abandoned && data !== expected) begin
      fail($sformatf("%s: read %02h gave %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // REGISTER PORT MONITOR
  logic   ack_previous = 1'b0;
  logic [31:0] rdata_held;

  always @(posedge clk_reg) begin
    #(reg_period_ns * 0.1);
    reg_monitor();
  end

  task automatic reg_monitor();
    bit quiet = checks_on && reg_cycle >= reg_quiet_from && reg_cycle <= reg_quiet_to;
    bit near_reset = reg_cycle >= reg_quiet_from - SYNC_STAGES - 1 && reg_cycle <= reg_quiet_to + 1;
    if (!checks_on) begin
      ack_previous = reg_ack;
      return;
    end
    if (quiet && reg_ack !== 1'b0) begin
      fail("reg_ack high during a register-port reset");
    end
    // An acknowledge may still rise while an asserted reset passes the
    // port's synchroniser, but never later for the abandoned request.
    if (reg_ack === 1'b1 && ack_previous !== 1'b1) begin
      if (!master_active && !(reg_cycle >= reg_quiet_from - SYNC_STAGES - 1 && reg_cycle < reg_quiet_from)) begin
        fail($sformatf("reg_ack rose with no request (register cycle %0d, last reset from %0d to %0d)", reg_cycle,
                       reg_quiet_from - SYNC_STAGES - 1, reg_quiet_to - SYNC_STAGES - 1));
      end
      rdata_held = reg_rdata;
    end else if (reg_ack === 1'b1 && reg_rdata !== rdata_held) begin
      fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_held, reg_rdata));
    end
    if (reg_ack !== 1'b1 && ack_previous === 1'b1 && reg_req === 1'b1 && !near_reset) begin
      fail("reg_ack fell while reg_req was still high");
    end
    ack_previous = reg_ack;
  endtask

  // STATUS AND COMMANDS
  task automatic wait_init(input string what);
    logic [31:0] status;
    reg_read(ADDRESS_STATUS, status);
    if (access_abandoned) return;
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: STATUS %08h read before INIT_DONE; no access may complete while the stores clear", what, status));
    end
  endtask

  longint idle_seen_cycle = -1;

  task automatic wait_idle(input longint limit = 60000);
    logic [31:0] status;
    longint start = core_cycle;
    forever begin
      reg_read(ADDRESS_STATUS, status);
      if (status[0] !== 1'b1) fail($sformatf("STATUS %08h without INIT_DONE", status));
      if (status[3:1] == 3'b000) break;
      if (core_cycle - start > limit) begin
        fail($sformatf("commands still busy after %0d core cycles (STATUS %08h)", limit, status));
        break;
      end
    end
    idle_seen_cycle = ack_core_cycle;
  endtask

  // SCENARIO PLAYER
  logic [259:0] event_mem [0:MAX_EVENTS-1];
  string  scenario;
  int     event_count = 0;
  int     dump_count = 0;
  int     dump_next = 0;
  bit     overlap = 0;
  int     hold_min = 0;
  int     hold_max = 0;
  logic [31:0] sweeps_written = 1;
  longint start_ack_cycle = -1;
  bit     sweep_measure = 0;
  longint sweep_phase_cycles = -1;
  longint status_read_cycles = 0;
  bit     print_sweep_figure = 0;
  bit     sweep_check_on = 0;

  function automatic int op_of(input int i);
    return (i < event_count) ? int'(event_mem[i][259:256]) : OP_END;
  endfunction

  task automatic load_scenario(input string name);
    int beats_in_file = 0;
    scenario = name;
    for (int i = 0; i < MAX_EVENTS; i++) event_mem[i] = '0;
    for (int i = 0; i < MAX_DUMP_BEATS; i++) dump_mem[i] = '1;
    $readmemh($sformatf("tests/cases/top_%s_events.hex", name), event_mem);
    $readmemh($sformatf("tests/cases/top_%s_dump.hex", name), dump_mem);
    event_count = 0;
    while (event_count < MAX_EVENTS && event_mem[event_count][259:256] != OP_END) begin
      event_count++;
    end
    while (beats_in_file < MAX_DUMP_BEATS && dump_mem[beats_in_file] !== '1) begin
      beats_in_file++;
    end
    if (event_count == 0 || event_count == MAX_EVENTS || beats_in_file % DUMP_BEATS != 0) begin
      fail($sformatf("scenario %s not read: %0d events, %0d dump beats", name, event_count, beats_in_file));
      finish_run();
    end
    dump_count = beats_in_file / DUMP_BEATS;
    dump_next = 0;
  endtask

  // Wait until the beat 0 of the last record in the queue has been taken.
  task automatic wait_record_started();
    int size = beat_queue.size();
    int last_start = -1;
    for (int i = 0; i < size; i++) begin
      if (beat_queue[i][3:2] == 2'd0 && beat_queue[i][1:0] != 2'd3) last_start = i;
    end
    while (beat_queue.size() > size - last_start - 1) begin
      core_point();
    end
  endtask

  task automatic play_write(input logic [7:0] address, input logic [31:0] data);
    if (overlap) begin
      wait_record_started();
    end else begin
      wait_stream_empty();
    end
    if (address == ADDRESS_CTRL && data[1] && sink_dump < 0) begin
      if (dump_next >= dump_count) begin
        fail($sformatf("scenario %s asks for more dumps than its dump file holds", scenario));
      end else begin
        arm_dump(dump_next);
        dump_next++;
      end
    end
    reg_write(address, data);
    if (address == ADDRESS_CTRL && data[1]) dump_window = sink_dump >= 0;
    if (address == ADDRESS_SWEEPS) sweeps_written = data;
    if (address == ADDRESS_CTRL && data[0]) begin
      start_ack_cycle = ack_core_cycle;
      sweep_measure = 1;
    end
  endtask

  task automatic play_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    wait_stream_empty();
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("scenario %s: register %02h read %08h, the model gives %08h", scenario, address, data, expected));
    end
    if (address == ADDRESS_SWEEP_CYCLES && print_sweep_figure && sweeps_written > 1) begin
      $display("FIGURE sweep_cycles %0d", data);
      if (sweep_check_on) check_sweep_time(data, expected, sweeps_written);
    end
  endtask

  // The counter covers first issue to first issue. The whole command also
  // holds the idle slots that the model's schedule leaves after the last
  // sweep's first issue, the time from the start to its first issue and from
  // its last issue to its end, and up to two status polls. The model's issue
  // span ends one slot after the last issue, where the Latencies table of the
  // interface document counts from the issue, so that slot is taken off.
  logic [31:0] issue_mem [0:8191];
  longint issue_span_cycles = -1;
  int     issue_sweeps = 0;

  task automatic load_issue_trace(input string name);
    int count = 0;
    int last_slot = -1;
    for (int i = 0; i < 8192; i++) issue_mem[i] = '1;
    $readmemh($sformatf("tests/cases/top_%s_issue.hex", name), issue_mem);
    while (count < 8192 && issue_mem[count] !== '1) begin
      if (int'(issue_mem[count][31:16]) > last_slot) last_slot = int'(issue_mem[count][31:16]);
      if (int'(issue_mem[count][15:8]) + 1 > issue_sweeps) issue_sweeps = int'(issue_mem[count][15:8]) + 1;
      count++;
    end
    if (count == 0) begin
      fail($sformatf("issue trace of %s not read", name));
    end
    issue_span_cycles = longint'(last_slot + 1) * SLOT_CYCLES;
    $display("model issue trace: %0d messages of %0d sweeps in %0d slots", count, issue_sweeps, last_slot + 1);
  endtask

  task automatic check_sweep_time(input logic [31:0] counter, input logic [31:0] model_counter,
                                  input logic [31:0] sweeps);
    longint claimed = longint'(counter) * sweeps;
    longint tail = issue_span_cycles - longint'(model_counter) * issue_sweeps;
    longint slack = sweep_phase_cycles - claimed;
    longint upper = tail - SLOT_CYCLES + START_TO_FIRST_ISSUE + LAST_ISSUE_TO_END + 2 * status_read_cycles;
    longint lower = tail - 2 * status_read_cycles;
    $display("sweep phase: %0d core cycles for %0d sweeps (%0d a sweep), SWEEP_CYCLES %0d, model issue span %0d, status read %0d",
             sweep_phase_cycles, sweeps, sweep_phase_cycles / sweeps, counter, issue_span_cycles, status_read_cycles);
    if (SCHED_WINDOW != 20 || INFLIGHT_SLOTS != 15) begin
      fail($sformatf("the start latencies are given for SCHED_WINDOW 20 and INFLIGHT_SLOTS 15, not %0d and %0d",
                     SCHED_WINDOW, INFLIGHT_SLOTS));
    end
    if (issue_span_cycles < 0 || issue_sweeps != sweeps || slack > upper || slack < lower) begin
      fail($sformatf("the run took %0d cycles for %0d sweeps, against SWEEP_CYCLES %0d (allowed %0d to %0d more)",
                     sweep_phase_cycles, sweeps, counter, lower, upper));
    end
  endtask

  task automatic play_wait(input int i);
    if (overlap && op_of(i + 1) == OP_BEAT) return;
    wait_stream_empty();
    wait_idle();
    if (sweep_measure) begin
      sweep_phase_cycles = idle_seen_cycle - start_ack_cycle;
      sweep_measure = 0;
    end
    wait_dump_done(200);
  endtask

  task automatic play_reset();
    wait_stream_empty();
    wait_dump_done(20000);
    core_reset();
    wait_init("after a core reset");
  endtask

  task automatic play(input int first, input int last);
    for (int i = first; i <= last && i < event_count; i++) begin
      logic [259:0] entry = event_mem[i];
      int op = int'(entry[259:256]);
      case (op)
        OP_BEAT: begin
          int delay = 0;
          if (overlap && op_of(i + 1) == OP_WRITE && entry[3:2] != 2'd0) delay = $urandom_range(hold_min, hold_max);
          push_beat(entry[STREAM_BITS-1:0], delay);
        end
        OP_WRITE: play_write(entry[39:32], entry[31:0]);
        OP_READ:  play_read(entry[39:32], entry[31:0]);
        OP_WAIT:  play_wait(i);
        OP_RESET: play_reset();
        default:  fail($sformatf("scenario %s: unknown event %0d at %0d", scenario, op, i));
      endcase
    end
  endtask

  task automatic finish_scenario();
    wait_stream_empty();
    wait_dump_done(20000);
    if (dump_next != dump_count) begin
      fail($sformatf("scenario %s: %0d of %0d dumps requested", scenario, dump_next, dump_count));
    end
  endtask

  task automatic play_scenario(input string name);
    int dumps_before;
    load_scenario(name);
    dumps_before = dumps_received;
    play(0, event_count - 1);
    finish_scenario();
    $display("scenario %s: %0d events, %0d dumps checked", name, event_count, dumps_received - dumps_before);
  endtask

  function automatic int find_event(input int op, input logic [7:0] address, input logic [31:0] mask, input int from);
    for (int i = from; i < event_count; i++) begin
      if (int'(event_mem[i][259:256]) == op && (op != OP_WRITE || (event_mem[i][39:32] == address &&
          (event_mem[i][31:0] & mask) != 0))) begin
        return i;
      end
    end
    return -1;
  endfunction

  // DIRECTED SUMS
  // The belief adder computes c + a as FMS(a, -1, c), so its product is a
  // times one and sits at bits 46 to 23 of the 74-bit window. A sum's leading
  // one can therefore only fall from bit 22 up to bit 73. The sums below put
  // it at each of those bits, mostly with nothing below it, so that every
  // node of the normalizer's leading-zero tree that a sum can reach decides
  // at least one result in every lane.
  localparam int DIRECTED_SUMS = 61;
  localparam int DIRECTED_POSES = (DIRECTED_SUMS + 2) / 3;

  function automatic void directed_operands(input int index, output logic [31:0] belief, output logic [31:0] prior);
    int shift;
    belief = FP_ONE;
    prior = 32'h0;
    if (index < 23) begin
      // (1 + 2^-j) - 1 cancels to the single bit 46 - j
      belief = FP_ONE | (32'd1 << (22 - index));
      prior = FP_MINUS_ONE;
    end else if (index == 23) begin
      // (2 - 2^-23) - 2 leaves bit 22 alone
      belief = 32'h3FFF_FFFF;
      prior = 32'hC000_0000;
    end else if (index == 24) begin
      // 2 - 1 leaves bit 46 alone
      belief = 32'h4000_0000;
      prior = FP_MINUS_ONE;
    end else if (index < 49) begin
      // (2 - 2^-t) + 2^-t carries into the single bit 47 + t
      shift = index - 25;
      belief = FP_ONE | 32'((1 << 23) - (1 << (23 - shift)));
      prior = {1'b0, 8'(127 - shift), 23'd0};
    end else if (index < 59) begin
      // 1 + 2^-j and 1 - 2^-j for j = 24 to 28, rounded, up to the top bit
      shift = 24 + (index - 49) / 2;
      prior = {1'((index - 49) % 2), 8'(127 - shift), 23'd0};
    end else if (index < DIRECTED_SUMS) begin
      // a zero prior value still passes the product tree with a hidden one
      prior = (index == 59) ? 32'h0 : FP_MINUS_ZERO;
    end else begin
      belief = 32'h0;
    end
  endfunction

  // The lanes take the same sums at other signs and scales.
  function automatic logic [31:0] lane_scaled(input logic [31:0] value, input int lane);
    logic [31:0] scaled = value ^ {lane[0], 31'd0};
    if (value[30:23] != 8'd0) scaled[30:23] = value[30:23] + 8'(2 * lane) - 8'd2;
    return scaled;
  endfunction

  // Correctly rounded c + a for finite values, with the specification's
  // zero rules. Zero and subnormal inputs read as zeros.
  function automatic logic [31:0] rounded_sum(input logic [31:0] c, input logic [31:0] a);
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [89:0] larger_value;
    logic [89:0] smaller_value;
    logic [89:0] magnitude;
    logic [24:0] significand;
    logic        sign;
    logic        round_bit;
    logic        sticky;
    int          distance;
    int          lead;
    int          shift;
    int          exponent;

    if (c[30:23] == 8'd0 && a[30:23] == 8'd0) return {c[31] & a[31], 31'd0};
    if (a[30:23] == 8'd0) return c;
    if (c[30:23] == 8'd0) return a;

    // align both on the larger exponent, 62 bits above the sticky bit
    larger = (c[30:23] >= a[30:23]) ? c : a;
    smaller = (c[30:23] >= a[30:23]) ? a : c;
    distance = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_value = 90'({1'b1, larger[22:0]}) << 62;
    smaller_value = (distance <= 62) ? 90'({1'b1, smaller[22:0]}) << (62 - distance) : 90'd1;
    if (larger[31] == smaller[31]) begin
      magnitude = larger_value + smaller_value;
      sign = larger[31];
    end else if (larger_value >= smaller_value) begin
      magnitude = larger_value - smaller_value;
      sign = larger[31];
    end else begin
      magnitude = smaller_value - larger_value;
      sign = smaller[31];
    end
    if (magnitude == '0) return 32'h0000_0000;

    // round to nearest even on 24 bits
    lead = 0;
    for (int k = 0; k < 90; k++) if (magnitude[k]) lead = k;
    shift = lead - 23;
    exponent = int'(larger[30:23]) + lead - 85;
    if (shift <= 0) begin
      significand = 25'(magnitude << -shift);
      round_bit = 1'b0;
      sticky = 1'b0;
    end else begin
      significand = 25'(magnitude >> shift);
      round_bit = magnitude[shift-1];
      sticky = (magnitude & ((90'd1 << (shift - 1)) - 90'd1)) != '0;
    end
    if (round_bit && (sticky || significand[0])) significand = significand + 25'd1;
    if (significand[24]) begin
      significand = significand >> 1;
      exponent++;
    end
    if (exponent <= 0) return {sign, 31'd0};
    if (exponent >= 255) return {sign, 8'hFF, 23'd0};
    return {sign, 8'(exponent), significand[22:0]};
  endfunction

  task automatic push_record(input logic [1:0] kind, input int pose, input logic [31:0] values [9]);
    for (int beat = 0; beat < 2; beat++) begin
      logic [STREAM_BITS-1:0] data = '0;
      data[1:0] = kind;
      data[3:2] = 2'(beat);
      data[16:11] = 6'(pose);
      for (int i = 0; i < 7 && 7 * beat + i < 9; i++) data[32*i+32 +: 32] = values[7 * beat + i];
      push_beat(data);
    end
  endtask

  // A pose record sets each belief and a prior record adds to it. The first
  // poses take the belief as c and the prior as a, and the next ones the same
  // sums with the two exchanged, so the addend also sits below the product.
  task automatic test_directed_sums();
    logic [31:0] belief_values [9];
    logic [31:0] prior_values [9];
    logic [31:0] belief;
    logic [31:0] prior;
    for (int p = 0; p < NUM_POSES; p++) begin
      for (int i = 0; i < 9; i++) built_belief[p][i] = 32'h0;
    end
    for (int p = 0; p < 2 * DIRECTED_POSES; p++) begin
      for (int i = 0; i < 9; i++) begin
        directed_operands(3 * (p % DIRECTED_POSES) + i / 3, belief, prior);
        belief = lane_scaled(belief, i % 3);
        prior = lane_scaled(prior, i % 3);
        belief_values[i] = (p < DIRECTED_POSES) ? belief : prior;
        prior_values[i] = (p < DIRECTED_POSES) ? prior : belief;
        built_belief[p][i] = rounded_sum(belief_values[i], prior_values[i]);
      end
      push_record(2'd2, p, belief_values);
      push_record(2'd1, p, prior_values);
    end
    wait_stream_empty();
    wait_idle();
    reg_expect(ADDRESS_RECORDS, 32'(4 * DIRECTED_POSES), "RECORDS after the directed sums");
    arm_dump(BUILT_DUMP);
    reg_write(ADDRESS_CTRL, 32'h2);
    wait_idle();
    wait_dump_done(20000);
    $display("directed sums: %0d sums in each adder lane, dump checked", 6 * DIRECTED_POSES);
  endtask

  // START-UP
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(period_ns * 0.3);
        core_quiet_from = SYNC_STAGES + 1;
        rst_core_n = 1'b1;
        core_release_cycle = core_cycle;
        first_ready_cycle = -1;
        core_quiet_to = core_cycle + SYNC_STAGES + 1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #(reg_period_ns * 0.3);
        rst_reg_n = 1'b1;
        reg_release_cycle = reg_cycle;
        reg_quiet_from = SYNC_STAGES + 1;
        reg_quiet_to = reg_cycle + SYNC_STAGES + 1;
      end
    join
    checks_on = 1;
    wait_init("after power-up");
  endtask

  // The core reset alone from the start state, then the register-port reset
  // alone while the stores clear. The register side runs from its start state
  // until its own reset, so its checks begin with that reset.
  task automatic power_up_in_turn();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(period_ns * 0.3);
    core_quiet_from = SYNC_STAGES + 1;
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    first_ready_cycle = -1;
    core_quiet_to = core_cycle + SYNC_STAGES + 1;
    @(posedge clk_reg);
    #(reg_period_ns * 0.3);
    checks_on = 1;
    reg_reset_now(REG_RESET_CYCLES);
    $display("core reset released in core cycle %0d, register-port reset released in core cycle %0d", core_release_cycle,
             core_cycle);
    wait_init("after the core reset and then the register-port reset");
  endtask

  task automatic reset_all();
    wait_stream_empty();
    wait_dump_done(20000);
    core_reset();
    wait_init("after a core reset");
  endtask

  task automatic measure_status_read();
    logic [31:0] data;
    longint first = core_cycle;
    reg_read(ADDRESS_STATUS, data);
    status_read_cycles = ack_fall_core_cycle - first;
  endtask

  // TESTS
  task automatic test_workload(input string name);
    print_sweep_figure = 1;
    sweep_check_on = !overlap;
    if (sweep_check_on) load_issue_trace(name);
    measure_status_read();
    play_scenario(name);
    if (sweep_check_on && sweep_phase_cycles <= 0) fail("no sweep time was measured");
  endtask

  task automatic test_scenarios();
    string names [7] = '{"prior", "chain", "nan_clear", "framing", "phases", "blocking", "factor_table"};
    overlap = 1;
    hold_min = 10;
    hold_max = 60;
    stream_gap_percent = 20;
    sink_ready_percent = 40;
    foreach (names[n]) begin
      play_scenario(names[n]);
      reset_all();
    end
    test_directed_sums();
  endtask

  // Eight copies of each case in consecutive slots, one on every tile.
  task automatic test_tiles();
    overlap = 1;
    hold_min = 0;
    hold_max = 10;
    stream_gap_percent = 5;
    sink_ready_percent = 80;
    play_scenario("special");
    reset_all();
    play_scenario("rounding");
  endtask

  // Start written as a record's beat 0 arrives, with beat 0 offered k core
  // cycles after reg_req rises. A beat taken when offered goes ahead of the
  // start; one held back by fac_ready waits for the sweeps.
  task automatic test_race();
    int write_index;
    int beat0_index;
    int records_before = 0;
    int ahead = 0;
    int behind = 0;
    load_scenario("phases");
    write_index = find_event(OP_WRITE, ADDRESS_CTRL, 32'h1, 0);
    beat0_index = write_index - 1;
    if (write_index < 1 || op_of(beat0_index) != OP_BEAT || op_of(write_index + 1) != OP_BEAT) begin
      fail("scenario phases has no start written inside a record");
      return;
    end
    for (int i = 0; i < beat0_index; i++) begin
      if (op_of(i) == OP_BEAT && event_mem[i][3:2] == 2'd0 && event_mem[i][1:0] != 2'd3) records_before++;
    end
    for (int k = 0; k <= 14; k++) begin
      longint offered;
      longint taken;
      load_scenario("phases");
      play(0, beat0_index - 1);
      wait_stream_empty();
      wait_idle();
      fork
        reg_write(ADDRESS_CTRL, event_mem[write_index][31:0]);
        begin
          wait (master_active);
          at_core_cycle(request_core_cycle + k, 0.1);
          offered = core_cycle;
          push_beat(event_mem[beat0_index][STREAM_BITS-1:0]);
          wait_stream_empty();
        end
      join
      taken = last_beat_cycle;
      push_beat(event_mem[write_index + 1][STREAM_BITS-1:0]);
      start_ack_cycle = ack_core_cycle;
      sweep_measure = 1;
      if (taken == offered) begin
        $display("race offset %0d: beat 0 taken when offered in cycle %0d, record first", k, offered);
        ahead++;
        play(write_index + 2, event_count - 1);
        finish_scenario();
      end else begin
        $display("race offset %0d: beat 0 offered in cycle %0d, taken in %0d, start first", k, offered, taken);
        behind++;
        wait_stream_empty();
        wait_idle();
        reg_expect(ADDRESS_RECORDS, records_before + 1, "record held back by a start");
      end
      reset_all();
    end
    $display("race: %0d offsets with the record first, %0d with the start first", ahead, behind);
    if (ahead == 0 || behind == 0) begin
      fail($sformatf("the offsets did not reach the moment the start is accepted (%0d ahead, %0d behind)", ahead, behind));
    end
  endtask

  task automatic test_core_cuts();
    int start_index;
    int dump_index;
    overlap = 1;
    hold_min = 0;
    hold_max = 20;
    stream_gap_percent = 10;

    // mid-record: cut after one to three beats of a factor record
    for (int beats = 1; beats <= 3; beats++) begin
      load_scenario("chain");
      for (int i = 0; i < beats; i++) push_beat(event_mem[i][STREAM_BITS-1:0]);
      wait_stream_empty();
      core_cycles($urandom_range(0, 3));
      core_reset();
      wait_init("after a cut record");
    end
    play_scenario("chain");
    reset_all();

    // mid-sweep
    load_scenario("chain");
    start_index = find_event(OP_WRITE, ADDRESS_CTRL, 32'h1, 0);
    play(0, start_index);
    core_cycles($urandom_range(20, 150));
    core_reset();
    wait_init("after a cut sweep");
    play_scenario("chain");
    reset_all();

    // mid-dump under backpressure, then first-cycle beats after the release
    sink_ready_percent = 50;
    load_scenario("prior");
    dump_index = find_event(OP_WRITE, ADDRESS_CTRL, 32'h2, 0);
    play(0, dump_index);
    begin
      int target = $urandom_range(8, DUMP_BEATS - 8);
      while (sink_dump >= 0 && sink_beat < target) core_point();
    end
    core_reset();
    if (dumps_cut == 0) fail("the dump was not cut by the core reset");
    load_scenario("prior");
    play(0, event_count - 1);
    finish_scenario();
    reset_all();
    play_scenario("nan_clear");
  endtask

  // Core reset asserted in every core cycle of a read handshake.
  task automatic test_core_reset_read();
    logic [31:0] data;
    longint span;
    reg_read(ADDRESS_ID, data);
    span = ack_fall_core_cycle - request_core_cycle;
    $display("read handshake: %0d core cycles", span);
    for (int k = 0; k <= span + 2; k++) begin
      logic [31:0] value = 32'h0000_0100 + k;
      longint asserted;
      reg_write(ADDRESS_SWEEPS, value);
      fork
        reg_read(ADDRESS_SWEEPS, data);
        begin
          wait (master_active);
          at_core_cycle(request_core_cycle + k, 0.3);
          asserted = core_cycle;
          core_reset_now(CORE_RESET_CYCLES);
        end
      join
      if (data !== value && data !== 32'h1) begin
        fail($sformatf("read of SWEEPS cut by a core reset at offset %0d gave %08h, expected %08h or 1", k, data, value));
      end else if (ack_core_cycle >= 0 && ack_core_cycle < asserted && data !== value) begin
        fail($sformatf("read acknowledged before the core reset gave %08h, expected %08h", data, value));
      end
      wait_init("first access after a core reset");
      reg_expect(ADDRESS_SWEEPS, 32'h1, "SWEEPS after a core reset");
      reg_expect(ADDRESS_ID, ID_VALUE, "ID after a core reset");
    end

    // first cycle after release: a status read and the prior scenario's beats
    overlap = 1;
    load_scenario("prior");
    core_reset();
    play(0, find_event(OP_WRITE, ADDRESS_CTRL, 32'h2, 0) - 1);
    wait_init("read raised in the first register cycle after a core reset");
    play(find_event(OP_WRITE, ADDRESS_CTRL, 32'h2, 0), event_count - 1);
    finish_scenario();
  endtask

  // Register-port reset asserted in every register cycle of a write.
  task automatic test_reg_reset_write();
    logic [31:0] data;
    logic [31:0] done_before;
    logic [31:0] done_after;
    logic [31:0] previous = 32'h1;
    longint span;
    int dump_index;

    reg_write(ADDRESS_SWEEPS, 32'h0000_0042);
    previous = 32'h0000_0042;
    span = ack_fall_reg_cycle - request_reg_cycle;
    $display("write handshake: %0d register cycles", span);

    // SWEEPS write, with the master moving to CTRL = 3 in reset
    cut_address = ADDRESS_CTRL;
    cut_data = 32'h3;
    for (int k = 0; k <= span + 1; k++) begin
      logic [31:0] value = 32'h0000_0200 + k;
      fork
        reg_write(ADDRESS_SWEEPS, value);
        begin
          wait (master_active);
          at_reg_cycle(request_reg_cycle + k, 0.3);
          reg_reset_now(REG_RESET_CYCLES);
        end
      join
      reg_read(ADDRESS_SWEEPS, data);
      if (access_abandoned) fail("read raised in the first cycle after a register-port reset was lost");
      if (data !== value && data !== previous) begin
        fail($sformatf("SWEEPS write cut at register cycle %0d left %08h, expected %08h or %08h", k, data, value, previous));
      end
      previous = data;
      reg_expect(ADDRESS_STATUS, 32'h1, "STATUS after a cut write");
    end

    // start written with no valid factor: SWEEPS_DONE grows by SWEEPS at most once
    reg_write(ADDRESS_SWEEPS, 32'h3);
    cut_address = ADDRESS_SWEEPS;
    cut_data = 32'h7777;
    for (int k = 0; k <= span + 1; k++) begin
      reg_read(ADDRESS_SWEEPS_DONE, done_before);
      fork
        reg_write(ADDRESS_CTRL, 32'h1);
        begin
          wait (master_active);
          at_reg_cycle(request_reg_cycle + k, 0.3);
          reg_reset_now(REG_RESET_CYCLES);
        end
      join
      wait_idle();
      reg_read(ADDRESS_SWEEPS_DONE, done_after);
      if (done_after - done_before != 0 && done_after - done_before != 3) begin
        fail($sformatf("start cut at register cycle %0d: SWEEPS_DONE grew by %0d, expected 0 or 3", k, done_after - done_before));
      end
      reg_expect(ADDRESS_SWEEPS, 32'h3, "SWEEPS after a cut start");
    end

    // a register-port reset leaves a dump in progress alone
    reset_all();
    sink_ready_percent = 30;
    load_scenario("prior");
    dump_index = find_event(OP_WRITE, ADDRESS_CTRL, 32'h2, 0);
    play(0, dump_index);
    core_cycles($urandom_range(10, 60));
    reg_reset();
    play(dump_index + 1, event_count - 1);
    finish_scenario();
  endtask

  // Both resets at their minimum length, from a random start and in every
  // core cycle of a read handshake.
  task automatic test_reset_min();
    logic [31:0] data;
    longint span;
    int cut;
    int delay;

    // cleared state after power-up
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_expect(ADDRESS_SWEEPS, 32'h1, "SWEEPS reset value");
    reg_expect(ADDRESS_STATUS, 32'h1, "STATUS after reset");
    reg_expect(ADDRESS_SWEEP_CYCLES, 32'h0, "SWEEP_CYCLES reset value");
    reg_expect(ADDRESS_SWEEPS_DONE, 32'h0, "SWEEPS_DONE reset value");
    reg_expect(ADDRESS_RECORDS, 32'h0, "RECORDS reset value");
    arm_dump(ZERO_DUMP);
    reg_write(ADDRESS_CTRL, 32'h2);
    wait_idle();
    wait_dump_done(2000);
    play_scenario("prior");

    // core reset alone in mid-traffic, from a cleared state so that the
    // scenario's own dump holds
    reset_all();
    load_scenario("prior");
    cut = $urandom_range(2, 8);
    delay = $urandom_range(0, 40);
    $display("core reset %0d cycles after event %0d of scenario prior", delay, cut);
    play(0, cut);
    core_cycles(delay);
    core_reset();
    wait_init("after a core reset alone");
    play_scenario("prior");

    // register-port reset alone during a read
    fork
      reg_read(ADDRESS_RECORDS, data);
      begin
        wait (master_active);
        repeat ($urandom_range(0, 6)) @(posedge clk_reg);
        #(reg_period_ns * 0.3);
        reg_reset_now(REG_RESET_CYCLES);
      end
    join
    reg_expect(ADDRESS_RECORDS, 32'd3, "RECORDS after a register-port reset");

    // both together in every core cycle of a read
    reg_read(ADDRESS_ID, data);
    span = ack_fall_core_cycle - request_core_cycle;
    for (int k = 0; k <= span; k++) begin
      reg_write(ADDRESS_SWEEPS, 32'h0000_0300 + k);
      fork
        reg_read(ADDRESS_SWEEPS, data);
        begin
          wait (master_active);
          at_core_cycle(request_core_cycle + k, 0.3);
          fork
            core_reset_now(CORE_RESET_CYCLES);
            reg_reset_now(REG_RESET_CYCLES);
          join
        end
      join
      if (!access_abandoned) begin
        if (data !== 32'h0000_0300 + k && data !== 32'h1) begin
          fail($sformatf("read cut by both resets at offset %0d gave %08h", k, data));
        end
      end
      wait_init("first access after both resets");
      reg_expect(ADDRESS_SWEEPS, 32'h1, "SWEEPS after both resets");
    end
    play_scenario("prior");
  endtask

  task automatic expect_reset_values(input string when);
    reg_expect(ADDRESS_ID, ID_VALUE, {"ID ", when});
    reg_expect(ADDRESS_CTRL, 32'h0, {"CTRL ", when});
    reg_expect(ADDRESS_SWEEPS, 32'h1, {"SWEEPS ", when});
    reg_expect(ADDRESS_STATUS, 32'h1, {"STATUS ", when});
    reg_expect(ADDRESS_SWEEP_CYCLES, 32'h0, {"SWEEP_CYCLES ", when});
    reg_expect(ADDRESS_SWEEPS_DONE, 32'h0, {"SWEEPS_DONE ", when});
    reg_expect(ADDRESS_RECORDS, 32'h0, {"RECORDS ", when});
    arm_dump(ZERO_DUMP);
    reg_write(ADDRESS_CTRL, 32'h2);
    wait_idle();
    wait_dump_done(2000);
  endtask

  // Register-port reset alone in mid-traffic and in every register cycle of
  // a read, core reset in every core cycle of a write, and an access in the
  // first cycle after each.
  task automatic test_reset_ports();
    logic [31:0] data;
    longint span;
    longint asserted;
    longint write_request;
    longint write_ack;
    longint released;
    longint first_offer;
    int start_index;
    int cleared = 0;
    int written = 0;
    int abandoned = 0;
    int completed = 0;

    expect_reset_values("after both resets in turn");

    // register-port reset during a factor record
    load_scenario("chain");
    push_beat(event_mem[0][STREAM_BITS-1:0]);
    push_beat(event_mem[1][STREAM_BITS-1:0]);
    wait_stream_empty();
    fork
      reg_reset();
      begin
        wait (rst_reg_n === 1'b0);
        core_cycles(2 * SYNC_STAGES);
        push_beat(event_mem[2][STREAM_BITS-1:0]);
        wait_stream_empty();
        if (rst_reg_n !== 1'b0 || last_beat_cycle != offer_cycle) begin
          fail($sformatf("beat 2 of a record offered in cycle %0d during a register-port reset was taken in %0d",
                         offer_cycle, last_beat_cycle));
        end
        wait (rst_reg_n === 1'b1);
        released = core_cycle;
        push_beat(event_mem[3][STREAM_BITS-1:0]);
        wait_stream_empty();
        if (offer_cycle != released + 1 || last_beat_cycle != offer_cycle) begin
          fail($sformatf("beat 3 offered in cycle %0d, the first after a register-port reset, was taken in %0d",
                         offer_cycle, last_beat_cycle));
        end
      end
    join
    reg_read(ADDRESS_STATUS, data);
    if (access_abandoned || data[0] !== 1'b1 || data[3:2] !== 2'b00) begin
      fail($sformatf("STATUS %08h read in the first register cycle after a register-port reset", data));
    end
    play(4, event_count - 1);
    finish_scenario();
    $display("register-port reset during a factor record: beats taken during it and in the first cycle after it");
    reset_all();

    // register-port reset during a sweep
    load_scenario("chain");
    start_index = find_event(OP_WRITE, ADDRESS_CTRL, 32'h1, 0);
    play(0, start_index);
    core_cycles($urandom_range(10, 120));
    $display("register-port reset %0d core cycles after the start was acknowledged", core_cycle - ack_core_cycle);
    if (fac_ready !== 1'b0) fail("the sweeps had ended before the register-port reset");
    reg_reset();
    play(start_index + 1, event_count - 1);
    finish_scenario();

    // register-port reset in every register cycle of a read
    reg_read(ADDRESS_ID, data);
    span = ack_fall_reg_cycle - request_reg_cycle;
    $display("read handshake: %0d register cycles", span);
    cut_address = ADDRESS_SWEEPS;
    cut_data = 32'h7777;
    for (int k = 0; k <= span + 1; k++) begin
      logic [31:0] value = 32'h0000_0400 + k;
      reg_write(ADDRESS_SWEEPS, value);
      fork
        reg_read(ADDRESS_SWEEPS, data);
        begin
          wait (master_active);
          at_reg_cycle(request_reg_cycle + k, 0.3);
          reg_reset_now(REG_RESET_CYCLES);
        end
      join
      if (access_abandoned) begin
        abandoned++;
      end else begin
        completed++;
        if (data !== value) fail($sformatf("read of SWEEPS completed before a register-port reset gave %08h, expected %08h",
                                           data, value));
      end
      reg_read(ADDRESS_SWEEPS, data);
      if (access_abandoned) fail("read raised in the first cycle after a register-port reset was lost");
      if (data !== value) fail($sformatf("SWEEPS %08h after a register-port reset at register cycle %0d of a read, expected %08h",
                                         data, k, value));
      reg_expect(ADDRESS_STATUS, 32'h1, "STATUS after a register-port reset during a read");
    end
    if (abandoned == 0 || completed == 0) begin
      fail($sformatf("the offsets did not span the read (%0d abandoned, %0d completed)", abandoned, completed));
    end

    // core reset in every core cycle of a write
    reg_write(ADDRESS_SWEEPS, 32'h0000_0042);
    span = ack_fall_core_cycle - request_core_cycle;
    $display("write handshake: %0d core cycles", span);
    for (int k = 0; k <= span + 2; k++) begin
      logic [31:0] value = 32'h0000_0500 + k;
      fork
        reg_write(ADDRESS_SWEEPS, value);
        begin
          wait (master_active);
          at_core_cycle(request_core_cycle + k, 0.3);
          asserted = core_cycle;
          core_reset_now(CORE_RESET_CYCLES);
        end
      join
      write_request = request_core_cycle;
      write_ack = ack_core_cycle;
      wait_init("first access after a core reset during a write");
      reg_read(ADDRESS_SWEEPS, data);
      if (write_ack < asserted) begin
        // performed before the reset, which then sets SWEEPS back
        if (data !== 32'h1) fail($sformatf("write acknowledged before a core reset left SWEEPS %08h, expected 1", data));
      end else if (write_ack - write_request > 2 * CROSSING_CYCLES) begin
        // held until the stores were cleared
        if (data !== value) fail($sformatf("write that waited on a core reset left SWEEPS %08h, expected %08h", data, value));
      end else if (data !== value && data !== 32'h1) begin
        fail($sformatf("write cut by a core reset at offset %0d left SWEEPS %08h, expected %08h or 1", k, data, value));
      end
      if (data === 32'h1) cleared++;
      if (data === value) written++;
    end
    $display("core reset during a write: %0d writes cleared by the reset, %0d performed after it", cleared, written);
    if (cleared == 0 || written == 0) begin
      fail("the offsets did not reach the cycle in which the core performs the write");
    end

    // first cycle after a core reset: a record's beat and a status read
    load_scenario("prior");
    core_reset();
    play(0, find_event(OP_WRITE, ADDRESS_CTRL, 32'h2, 0) - 1);
    fork
      wait_init("read raised in the first register cycle after a core reset");
      begin
        wait (offering);
        first_offer = offer_cycle;
      end
    join
    wait_stream_empty();
    if (first_offer != core_release_cycle + 1) fail($sformatf("first beat offered in core cycle %0d", first_offer));
    if (first_ready_cycle < 0 || first_ready_cycle > core_release_cycle + SYNC_STAGES + INIT_CYCLES + 1) begin
      fail($sformatf("fac_ready first rose in core cycle %0d, more than %0d cycles after the core reset's release in %0d",
                     first_ready_cycle, SYNC_STAGES + INIT_CYCLES + 1, core_release_cycle));
    end
    $display("first beat after a core reset: offered in core cycle %0d, fac_ready from %0d", first_offer, first_ready_cycle);
    play(find_event(OP_WRITE, ADDRESS_CTRL, 32'h2, 0), event_count - 1);
    finish_scenario();
  endtask

  task automatic test_registers();
    logic [31:0] data;

    // reset values and read-only registers
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_expect(ADDRESS_CTRL, 32'h0, "CTRL reads as 0");
    reg_expect(ADDRESS_SWEEPS, 32'h1, "SWEEPS reset value");
    reg_expect(ADDRESS_STATUS, 32'h1, "STATUS when idle");
    reg_expect(ADDRESS_SWEEP_CYCLES, 32'h0, "SWEEP_CYCLES reset value");
    reg_expect(ADDRESS_SWEEPS_DONE, 32'h0, "SWEEPS_DONE reset value");
    reg_expect(ADDRESS_RECORDS, 32'h0, "RECORDS reset value");
    reg_write(ADDRESS_ID, 32'h1234_5678);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDRESS_SWEEP_CYCLES, 32'hFFFF);
    reg_write(ADDRESS_SWEEPS_DONE, 32'hFFFF);
    reg_write(ADDRESS_RECORDS, 32'hFFFF);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDRESS_STATUS, 32'h1, "STATUS after a write");
    reg_expect(ADDRESS_SWEEP_CYCLES, 32'h0, "SWEEP_CYCLES after a write");
    reg_expect(ADDRESS_SWEEPS_DONE, 32'h0, "SWEEPS_DONE after a write");
    reg_expect(ADDRESS_RECORDS, 32'h0, "RECORDS after a write");

    // SWEEPS read and write, byte offsets ignored
    reg_write(ADDRESS_SWEEPS, 32'h0000_A5C3);
    reg_expect(ADDRESS_SWEEPS, 32'h0000_A5C3, "SWEEPS");
    reg_expect(ADDRESS_SWEEPS | 8'h3, 32'h0000_A5C3, "SWEEPS at byte offset 3");
    reg_write(ADDRESS_SWEEPS | 8'h1, 32'h0000_5A3C);
    reg_expect(ADDRESS_SWEEPS, 32'h0000_5A3C, "SWEEPS written at byte offset 1");
    reg_expect(ADDRESS_ID | 8'h2, ID_VALUE, "ID at byte offset 2");

    // unmapped addresses
    for (int address = 8'h1C; address <= 8'hFC; address += 4) begin
      reg_write(8'(address), 32'hFFFF_FFFF);
      reg_expect(8'(address), 32'h0, $sformatf("unmapped address %02h", address));
    end
    reg_expect(ADDRESS_SWEEPS, 32'h0000_5A3C, "SWEEPS after unmapped writes");
    reg_expect(ADDRESS_STATUS, 32'h1, "STATUS after unmapped writes");
    if (dumps_received != 0) fail("an unmapped write started a dump");

    // fields changed by the master after the request is captured
    change_fields_after = 1;
    reg_write(ADDRESS_SWEEPS, 32'h0000_0007);
    reg_expect(ADDRESS_SWEEPS, 32'h0000_0007, "SWEEPS written with fields changed after the request");
    reg_expect(ADDRESS_ID, ID_VALUE, "ID read with fields changed after the request");
    change_fields_after = -1;
    reg_expect(ADDRESS_SWEEPS, 32'h0000_0007, "SWEEPS after a read with changed fields");

    // RECORD_BUSY while a factor record is open, and a dump written then
    // waits for it. A new factor leaves the cleared beliefs at +0.
    load_scenario("chain");
    push_beat(event_mem[0][STREAM_BITS-1:0]);
    wait_stream_empty();
    reg_read(ADDRESS_STATUS, data);
    if (data !== 32'h3) fail($sformatf("STATUS %08h with a record open, expected 00000003", data));
    arm_dump(ZERO_DUMP);
    reg_write(ADDRESS_CTRL, 32'h2);
    core_cycles(100);
    reg_read(ADDRESS_STATUS, data);
    if (data !== 32'hB) fail($sformatf("STATUS %08h with a dump waiting for a record, expected 0000000b", data));
    if (sink_beat != 0) fail("a dump ran while a record was open");
    for (int i = 1; i < 4; i++) push_beat(event_mem[i][STREAM_BITS-1:0]);
    wait_stream_empty();
    wait_idle();
    wait_dump_done(2000);
    reg_expect(ADDRESS_RECORDS, 32'h1, "RECORDS after one record");
    reset_all();

    // DUMP_BUSY with the sink stalled, and no record taken meanwhile
    sink_ready_percent = 0;
    arm_dump(ZERO_DUMP);
    reg_write(ADDRESS_CTRL, 32'h2);
    dump_window = 1;
    push_beat(event_mem[0][STREAM_BITS-1:0]);
    core_cycles(100);
    reg_read(ADDRESS_STATUS, data);
    if (data !== 32'h9) fail($sformatf("STATUS %08h with a dump stalled, expected 00000009", data));
    if (beat_queue.size() != 1) fail("a factor beat was taken while a dump was running");
    reg_write(ADDRESS_CTRL, 32'h2);
    sink_ready_percent = 100;
    wait_dump_done(2000);
    wait_stream_empty();
    for (int i = 1; i < 4; i++) push_beat(event_mem[i][STREAM_BITS-1:0]);
    wait_stream_empty();
    wait_idle();
    reg_expect(ADDRESS_RECORDS, 32'h1, "RECORDS after a record held back by a dump");
    if (dumps_received != 2) fail($sformatf("%0d dumps for two dump writes while busy, expected 1", dumps_received - 1));
    reset_all();

    // SWEEP_BUSY during the chain scenario's first start
    begin
      int start_index;
      load_scenario("chain");
      start_index = find_event(OP_WRITE, ADDRESS_CTRL, 32'h1, 0);
      play(0, start_index);
      reg_read(ADDRESS_STATUS, data);
      if (data !== 32'h5) fail($sformatf("STATUS %08h during sweeps, expected 00000005", data));
      reg_write(ADDRESS_CTRL, 32'h1);
      play(start_index + 1, event_count - 1);
      finish_scenario();
    end
  endtask

  // FIELD-CHANGING MASTER
  // The master may change reg_we, reg_addr and reg_wdata once the port has
  // seen reg_req. A read turns into a write of CTRL with START and DUMP set,
  // and a write into a read, so that an access performed with the changed
  // fields shows at the ports.
  task automatic drive_other_fields(input bit write);
    reg_we = ~write;
    if (write) begin
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;
    end else begin
      reg_addr = ADDRESS_CTRL | 8'($urandom_range(0, 3));
      reg_wdata = $urandom | 32'h3;
    end
  endtask

  // Raises reg_req at once, changes the fields after every edge from the
  // first that sees it, lowers reg_req in the cycle after reg_ack rises and
  // returns in the cycle after reg_ack falls, so the next request can follow
  // without a gap.
  task automatic reg_access_moving(input bit write, input logic [7:0] address, input logic [31:0] data,
                                   output logic [31:0] read_data);
    int waited = 0;
    access_abandoned = 0;
    read_data = 'x;
    if (reg_ack !== 1'b0 || rst_reg_n !== 1'b1) begin
      fail("reg_ack high or the register port in reset when a request is raised");
      return;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    access_write = write;
    master_active = 1;
    request_core_cycle = core_cycle;
    request_reg_cycle = reg_cycle;
    ack_core_cycle = -1;

    forever begin
      reg_point();
      waited++;
      if (reg_ack === 1'b1) break;
      drive_other_fields(write);
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack within %0d register cycles (%s of %02h)", ACK_LIMIT, write ? "write" : "read", address));
        reg_req = 1'b0;
        master_active = 0;
        access_abandoned = 1;
        last_read_known = 0;
        return;
      end
    end

    read_data = reg_rdata;
    ack_core_cycle = core_cycle;
    if (!write) begin
      last_read_data = reg_rdata;
      last_read_known = 1;
    end else if (last_read_known) begin
      writes_checked++;
      if (reg_rdata !== last_read_data) begin
        fail($sformatf("reg_rdata %08h during a write of %02h, expected %08h from the last read", reg_rdata,
                       address, last_read_data));
      end
    end
    reg_req = 1'b0;
    drive_other_fields(write);

    waited = 0;
    do begin
      reg_point();
      waited++;
      if (waited > ACK_LIMIT) begin
        fail("reg_ack did not fall after reg_req was lowered");
        break;
      end
    end while (reg_ack === 1'b1);
    ack_fall_core_cycle = core_cycle;
    ack_fall_reg_cycle = reg_cycle;
    master_active = 0;
    if (!write) reads_done++;
  endtask

  logic [31:0] sweeps_done_seen = 0;

  // The sink holds bel_ready low in this test, so a dump that nobody asked
  // for stays on bel_valid and in STATUS. It is then taken and checked as a
  // cleared store, so that the next case starts idle.
  task automatic check_nothing_started(input string when);
    logic [31:0] status;
    logic [31:0] done;
    reg_read(ADDRESS_STATUS, status);
    if (status !== 32'h1 || bel_valid !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h and bel_valid %b with no command written, expected 00000001 and 0", when, status,
                     bel_valid));
    end
    reg_read(ADDRESS_SWEEPS_DONE, done);
    if (done !== sweeps_done_seen) begin
      fail($sformatf("%s: SWEEPS_DONE went from %08h to %08h with no start written", when, sweeps_done_seen, done));
      sweeps_done_seen = done;
    end
    reg_expect(ADDRESS_RECORDS, 32'h0, {"RECORDS ", when});
    if (status[3] === 1'b1 || bel_valid === 1'b1) begin
      arm_dump(ZERO_DUMP);
      sink_ready_percent = 100;
      wait_dump_done(2000);
      sink_ready_percent = 0;
    end
  endtask

  // Fields changed after the first edge that sees reg_req, on requests raised
  // in the first and second register cycle after a register-port reset, on
  // one raised well after it, and on a run of back-to-back requests.
  task automatic test_reg_port_fields();
    int offsets [3] = '{1, 2, 12};
    logic [31:0] data;
    logic [31:0] sweeps;
    int requests = 0;

    sink_ready_percent = 0;
    reg_write(ADDRESS_SWEEPS, 32'h3);

    // first cycles after a register-port reset
    foreach (offsets[i]) begin
      string when;

      reg_reset();
      at_reg_cycle(reg_release_cycle + offsets[i], 0.2);
      reg_access_moving(1'b0, ADDRESS_ID, 32'h0, data);
      when = $sformatf("read of ID raised in register cycle %0d after a register-port reset", offsets[i]);
      if (data !== ID_VALUE) fail($sformatf("%s gave %08h, expected %08h", when, data, ID_VALUE));
      check_nothing_started({"after a ", when});
      reg_expect(ADDRESS_SWEEPS, 32'h3, {"SWEEPS after a ", when});

      reg_reset();
      at_reg_cycle(reg_release_cycle + offsets[i], 0.2);
      reg_access_moving(1'b1, ADDRESS_SWEEPS, 32'h9, data);
      when = $sformatf("write of 9 to SWEEPS raised in register cycle %0d after a register-port reset", offsets[i]);
      reg_expect(ADDRESS_SWEEPS, 32'h9, {"SWEEPS after a ", when});
      check_nothing_started({"after a ", when});
      reg_write(ADDRESS_SWEEPS, 32'h3);
    end

    // back to back, each request raised in the cycle after reg_ack falls
    reg_access_moving(1'b1, ADDRESS_SWEEPS, 32'd100, data);
    reg_access_moving(1'b0, ADDRESS_SWEEPS, 32'h0, data);
    if (data !== 32'd100) fail($sformatf("back-to-back read of SWEEPS gave %08h, expected 00000064", data));
    reg_access_moving(1'b0, ADDRESS_ID, 32'h0, data);
    if (data !== ID_VALUE) fail($sformatf("back-to-back read of ID gave %08h, expected %08h", data, ID_VALUE));
    reg_access_moving(1'b1, ADDRESS_SWEEPS, 32'd101, data);
    reg_expect(ADDRESS_SWEEPS, 32'd101, "SWEEPS after a back-to-back write");
    check_nothing_started("after back-to-back requests");

    // longer random run, back to back
    sweeps = 32'd101;
    for (int i = 0; i < 24; i++) begin
      case ($urandom_range(0, 3))
        0: begin
          reg_access_moving(1'b0, ADDRESS_ID, 32'h0, data);
          if (data !== ID_VALUE) fail($sformatf("back-to-back request %0d: ID read as %08h", i, data));
        end
        1: begin
          reg_access_moving(1'b0, ADDRESS_SWEEPS, 32'h0, data);
          if (data !== sweeps) fail($sformatf("back-to-back request %0d: SWEEPS read as %08h, expected %08h", i, data, sweeps));
        end
        2: begin
          reg_access_moving(1'b0, ADDRESS_STATUS, 32'h0, data);
          if (data !== 32'h1) fail($sformatf("back-to-back request %0d: STATUS read as %08h, expected 00000001", i, data));
        end
        default: begin
          sweeps = $urandom_range(2, 16'hFFFF);
          reg_access_moving(1'b1, ADDRESS_SWEEPS, sweeps, data);
        end
      endcase
      requests++;
    end
    reg_expect(ADDRESS_SWEEPS, sweeps, "SWEEPS after a back-to-back run");
    check_nothing_started("after a back-to-back run");
    $display("%0d back-to-back requests with fields changed after the first edge of each", requests + 4);
    sink_ready_percent = 100;
  endtask

  // MAIN
  initial begin
    int simulator_error_limit;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("top bench: test %s, seed %0d", test_name, seed);

    // A failed assertion in the RTL stops Verilator before the pass line,
    // and the bench can't count it. A raised error limit lets the run go on
    // past such failures, so the run is failed here.
    if ($value$plusargs("verilator+error+limit+%d", simulator_error_limit) && simulator_error_limit > 1) begin
      fail($sformatf("simulator error limit raised to %0d, so failed RTL assertions can't stop the run",
                     simulator_error_limit));
    end

    case (test_name)
      "workload", "hub20": watchdog_cycles = 40000;
      "tiles":             watchdog_cycles = 250000;
      default:             watchdog_cycles = 60000;
    endcase

    if (test_name == "reset_ports") begin
      power_up_in_turn();
    end else begin
      power_up();
    end

    case (test_name)
      "workload":        test_workload("workload");
      "hub20": begin
        overlap = 1;
        hold_min = 10;
        hold_max = 40;
        stream_gap_percent = 10;
        sink_ready_percent = 60;
        test_workload("hub20");
      end
      "scenarios":       test_scenarios();
      "tiles":           test_tiles();
      "race":            test_race();
      "core_cuts":       test_core_cuts();
      "core_reset_read": test_core_reset_read();
      "reg_reset_write": test_reg_reset_write();
      "reset_min":       test_reset_min();
      "reset_ports":     test_reset_ports();
      "registers":       test_registers();
      "reg_port_fields": test_reg_port_fields();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    wait_stream_empty();
    wait_dump_done(20000);
    core_cycles(50);
    if (sink_dump >= 0) fail("a dump was left incomplete");
    $display("%0d beats sent, %0d dumps checked, %0d dumps cut, %0d register reads, %0d writes with read data checked, %0d core cycles",
             beats_accepted, dumps_received, dumps_cut, reads_done, writes_checked, core_cycle);
    finish_run();
  end

endmodule
