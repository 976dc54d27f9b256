// Top of the solver: stores, scheduling, feeders, belief folds and the eight tiles.
module gbp_top
  import gbp_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,

  // FACTOR STREAM
  input  logic                   fac_valid,
  output logic                   fac_ready,
  input  logic [STREAM_BITS-1:0] fac_data,

  // BELIEF STREAM
  output logic                   bel_valid,
  input  logic                   bel_ready,
  output logic [STREAM_BITS-1:0] bel_data,
  output logic                   bel_last,

  // REGISTER PORT
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int HISTORY = INFLIGHT_SLOTS - 1;

  // RESET SYNCHRONISERS
  logic core_rst_n;
  logic reg_rst_n;
  logic port_rst_n;

  gbp_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  gbp_reset_sync u_reg_reset_sync (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_n),
    .scan_mode(scan_mode),
    .rst_out_n(reg_rst_n)
  );

  // Register-port reset into the core clock, for the core side of the handshake
  gbp_reset_sync u_port_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_reg_n),
    .scan_mode(scan_mode),
    .rst_out_n(port_rst_n)
  );

  // Assertions wait for the core reset pin as well, because from a random
  // start state the synchroniser output can read high for its first cycles.
  logic check_enable;

  assign check_enable = core_rst_n && rst_core_n;

  // TOP SCAN CHAINS, stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // NETS
  logic [2:0]                   phase;
  logic [2:0]                   frame_slot;
  logic [NUM_TILES-1:0]         tile_reset_n;
  logic                         clear_active;
  logic [7:0]                   clear_row;
  logic                         init_done;

  logic                         access;
  logic                         access_write;
  logic [7:0]                   access_address;
  logic [31:0]                  access_data;
  logic [31:0]                  register_read_data;
  logic                         start_write;
  logic                         dump_write;
  logic [15:0]                  sweeps;

  logic                         record_busy;
  logic                         record_applied;
  logic                         sweep_begin;
  logic                         dump_begin;
  logic                         sweep_busy;
  logic                         dump_busy;
  logic                         command_busy;
  logic                         command_busy_next;
  logic                         sweep_done;
  logic                         dump_done;
  logic [15:0]                  sweep_count;
  logic [15:0]                  sweep_cycles;
  logic                         first_issue;

  logic [NUM_FACTORS-1:0]       factor_valid;
  logic [ROW_BITS-1:0]          factor_read_data;
  logic [ROW_BITS-1:0]          message_read_data;
  logic [ROW_BITS-1:0]          belief_read_data;

  logic                         record_factor_enable;
  logic                         record_factor_write;
  logic [7:0]                   record_factor_row;
  logic [ROW_BITS-1:0]          record_factor_data;
  logic                         record_message_enable;
  logic                         record_message_write;
  logic [7:0]                   record_message_row;
  logic                         record_belief_write;
  logic [5:0]                   record_belief_row;
  logic [GAUSSIAN_BITS-1:0]     record_belief_data;
  logic                         fold_request;
  logic [5:0]                   fold_pose;
  logic                         fold_negate;
  logic                         fold_done;
  logic                         load_values;
  logic [GAUSSIAN_BITS-1:0]     record_values;

  logic                         sweep_running;
  logic                         header_read;
  logic [7:0]                   header_row;
  logic                         issue_valid;
  logic [7:0]                   issue_row;
  logic [5:0]                   issue_source;
  logic [HISTORY-1:0]           history_valid;
  logic [HISTORY-1:0][7:0]      history_row;
  logic [HISTORY-1:0][5:0]      history_destination;
  logic                         collector_idle;

  logic                         sequencer_belief_read;
  logic [5:0]                   sequencer_belief_row;
  logic                         sequencer_message_read;
  logic [7:0]                   sequencer_message_row;
  logic                         sequencer_factor_read;
  logic [7:0]                   sequencer_factor_row;
  logic [ROW_BITS-1:0]          bus_data;
  logic                         bus_beat;
  logic                         bus_start;
  logic [2:0]                   bus_tile;
  logic                         bus_dir;

  logic                         collector_message_write;
  logic [7:0]                   collector_message_row;
  logic [GAUSSIAN_BITS-1:0]     collector_message_data;
  logic                         collector_belief_enable;
  logic                         collector_belief_write;
  logic [5:0]                   collector_belief_row;
  logic [GAUSSIAN_BITS-1:0]     collector_belief_data;

  logic                         dump_belief_read;
  logic [5:0]                   dump_belief_row;

  logic [3:0][ROW_BITS-1:0]     mouth_operand_data;
  logic [3:0]                   mouth_operand_beat;
  logic [3:0]                   mouth_operand_start;
  logic [3:0]                   mouth_operand_second;
  logic [3:0]                   mouth_operand_dir;
  logic [3:0]                   feeder_valid;
  logic [3:0][GAUSSIAN_BITS-1:0] feeder_data;
  logic [3:0]                   mouth_valid;
  logic [3:0][GAUSSIAN_BITS-1:0] mouth_data;
  logic [3:0][ROW_BITS-1:0]     feeder_op_data;
  logic [3:0]                   feeder_op_dir;

  logic [NUM_TILES-1:0]         tile_rst_n;
  logic [NUM_TILES-1:0]         op_ready;
  logic [NUM_TILES-1:0]         op_valid;
  logic [NUM_TILES-1:0]         op_dir;
  logic [NUM_TILES-1:0][ROW_BITS-1:0] op_data;
  logic [NUM_TILES-1:0]         res_valid;
  logic [NUM_TILES-1:0][GAUSSIAN_BITS-1:0] res_data;

  // REGISTER PORT
  gbp_reg_port u_reg_port (
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_core      (clk_core),
    .port_rst_n    (port_rst_n),
    .core_ready    (init_done),
    .access        (access),
    .access_write  (access_write),
    .access_address(access_address),
    .access_data   (access_data),
    .read_data     (register_read_data)
  );

  gbp_core_regs u_core_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .access        (access),
    .access_write  (access_write),
    .access_address(access_address),
    .access_data   (access_data),
    .read_data     (register_read_data),
    .start_write   (start_write),
    .dump_write    (dump_write),
    .sweeps        (sweeps),
    .init_done     (init_done),
    .record_busy   (record_busy),
    .sweep_busy    (sweep_busy),
    .dump_busy     (dump_busy),
    .sweep_cycles  (sweep_cycles),
    .sweep_done    (sweep_done),
    .sweep_count   (sweep_count),
    .record_applied(record_applied)
  );

  // COMMAND CONTROL
  gbp_command_control u_command_control (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .phase            (phase),
    .frame_slot       (frame_slot),
    .tile_reset_n     (tile_reset_n),
    .clear_active     (clear_active),
    .clear_row        (clear_row),
    .init_done        (init_done),
    .start_write      (start_write),
    .dump_write       (dump_write),
    .record_busy      (record_busy),
    .sweep_done       (sweep_done),
    .dump_done        (dump_done),
    .sweep_begin      (sweep_begin),
    .dump_begin       (dump_begin),
    .sweep_busy       (sweep_busy),
    .dump_busy        (dump_busy),
    .command_busy     (command_busy),
    .command_busy_next(command_busy_next)
  );

  // STORES
  gbp_factor_store u_factor_store (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .check_enable  (check_enable),
    .clear_active  (clear_active),
    .clear_row     (clear_row),
    .sequencer_read(sequencer_factor_read),
    .sequencer_row (sequencer_factor_row),
    .header_read   (header_read),
    .header_row    (header_row),
    .record_enable (record_factor_enable),
    .record_write  (record_factor_write),
    .record_row    (record_factor_row),
    .record_data   (record_factor_data),
    .read_data     (factor_read_data)
  );

  gbp_message_store u_message_store (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .check_enable   (check_enable),
    .clear_active   (clear_active),
    .clear_row      (clear_row),
    .sequencer_read (sequencer_message_read),
    .sequencer_row  (sequencer_message_row),
    .collector_write(collector_message_write),
    .collector_row  (collector_message_row),
    .collector_data (collector_message_data),
    .record_enable  (record_message_enable),
    .record_write   (record_message_write),
    .record_row     (record_message_row),
    .read_data      (message_read_data)
  );

  gbp_belief_store u_belief_store (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .check_enable    (check_enable),
    .clear_active    (clear_active),
    .clear_row       (clear_row),
    .sequencer_read  (sequencer_belief_read),
    .sequencer_row   (sequencer_belief_row),
    .collector_enable(collector_belief_enable),
    .collector_write (collector_belief_write),
    .collector_row   (collector_belief_row),
    .collector_data  (collector_belief_data),
    .record_write    (record_belief_write),
    .record_row      (record_belief_row),
    .record_data     (record_belief_data),
    .dump_read       (dump_belief_read),
    .dump_row        (dump_belief_row),
    .read_data       (belief_read_data)
  );

  // FACTOR STREAM RECORDS
  gbp_record_unit u_record_unit (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fac_valid        (fac_valid),
    .fac_ready        (fac_ready),
    .fac_data         (fac_data),
    .init_done        (init_done),
    .command_busy     (command_busy),
    .command_busy_next(command_busy_next),
    .record_busy      (record_busy),
    .record_applied   (record_applied),
    .factor_valid     (factor_valid),
    .factor_enable    (record_factor_enable),
    .factor_write     (record_factor_write),
    .factor_row       (record_factor_row),
    .factor_data      (record_factor_data),
    .factor_read_data (factor_read_data),
    .message_enable   (record_message_enable),
    .message_write    (record_message_write),
    .message_row      (record_message_row),
    .belief_write     (record_belief_write),
    .belief_row       (record_belief_row),
    .belief_data      (record_belief_data),
    .fold_request     (fold_request),
    .fold_pose        (fold_pose),
    .fold_negate      (fold_negate),
    .fold_done        (fold_done),
    .load_values      (load_values),
    .record_values    (record_values)
  );

  // SWEEPS
  gbp_scheduler u_scheduler (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .check_enable       (check_enable),
    .scan_en            (scan_en),
    .phase              (phase),
    .sweep_begin        (sweep_begin),
    .sweeps             (sweeps),
    .factor_valid       (factor_valid),
    .sweep_running      (sweep_running),
    .sweep_done         (sweep_done),
    .sweep_count        (sweep_count),
    .first_issue        (first_issue),
    .header_read        (header_read),
    .header_row         (header_row),
    .factor_read_data   (factor_read_data),
    .issue_valid        (issue_valid),
    .issue_row          (issue_row),
    .issue_source       (issue_source),
    .history_valid      (history_valid),
    .history_row        (history_row),
    .history_destination(history_destination),
    .collector_idle     (collector_idle)
  );

  gbp_perf_counter u_perf_counter (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .clear       (sweep_begin),
    .first_issue (first_issue),
    .sweep_cycles(sweep_cycles)
  );

  gbp_operand_sequencer u_operand_sequencer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .frame_slot         (frame_slot),
    .issue_valid        (issue_valid),
    .issue_row          (issue_row),
    .issue_source       (issue_source),
    .belief_read        (sequencer_belief_read),
    .belief_row         (sequencer_belief_row),
    .message_read       (sequencer_message_read),
    .message_row        (sequencer_message_row),
    .factor_read        (sequencer_factor_read),
    .factor_row         (sequencer_factor_row),
    .belief_read_data   (belief_read_data),
    .message_read_data  (message_read_data),
    .factor_read_data   (factor_read_data),
    .record_message_read(record_message_enable && !record_message_write),
    .load_values        (load_values),
    .record_values      (record_values),
    .bus_data           (bus_data),
    .bus_beat           (bus_beat),
    .bus_start          (bus_start),
    .bus_tile           (bus_tile),
    .bus_dir            (bus_dir)
  );

  // CHANNEL MOUTHS
  // One per feeder group, numbered as the groups, each placed inside the band
  // where its channel half opens onto it.
  gbp_channel_mouth #(
    .FIRST_TILE (0),
    .SECOND_TILE(2)
  ) u_mouth0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .check_enable  (check_enable),
    .scan_en       (scan_en),
    .bus_data      (bus_data),
    .bus_beat      (bus_beat),
    .bus_start     (bus_start),
    .bus_tile      (bus_tile),
    .bus_dir       (bus_dir),
    .operand_data  (mouth_operand_data[0]),
    .operand_beat  (mouth_operand_beat[0]),
    .operand_start (mouth_operand_start[0]),
    .operand_second(mouth_operand_second[0]),
    .operand_dir   (mouth_operand_dir[0]),
    .group_valid   (feeder_valid[0]),
    .group_data    (feeder_data[0]),
    .result_valid  (mouth_valid[0]),
    .result_data   (mouth_data[0])
  );

  gbp_channel_mouth #(
    .FIRST_TILE (1),
    .SECOND_TILE(3)
  ) u_mouth1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .check_enable  (check_enable),
    .scan_en       (scan_en),
    .bus_data      (bus_data),
    .bus_beat      (bus_beat),
    .bus_start     (bus_start),
    .bus_tile      (bus_tile),
    .bus_dir       (bus_dir),
    .operand_data  (mouth_operand_data[1]),
    .operand_beat  (mouth_operand_beat[1]),
    .operand_start (mouth_operand_start[1]),
    .operand_second(mouth_operand_second[1]),
    .operand_dir   (mouth_operand_dir[1]),
    .group_valid   (feeder_valid[1]),
    .group_data    (feeder_data[1]),
    .result_valid  (mouth_valid[1]),
    .result_data   (mouth_data[1])
  );

  gbp_channel_mouth #(
    .FIRST_TILE (4),
    .SECOND_TILE(6)
  ) u_mouth2 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .check_enable  (check_enable),
    .scan_en       (scan_en),
    .bus_data      (bus_data),
    .bus_beat      (bus_beat),
    .bus_start     (bus_start),
    .bus_tile      (bus_tile),
    .bus_dir       (bus_dir),
    .operand_data  (mouth_operand_data[2]),
    .operand_beat  (mouth_operand_beat[2]),
    .operand_start (mouth_operand_start[2]),
    .operand_second(mouth_operand_second[2]),
    .operand_dir   (mouth_operand_dir[2]),
    .group_valid   (feeder_valid[2]),
    .group_data    (feeder_data[2]),
    .result_valid  (mouth_valid[2]),
    .result_data   (mouth_data[2])
  );

  gbp_channel_mouth #(
    .FIRST_TILE (5),
    .SECOND_TILE(7)
  ) u_mouth3 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .check_enable  (check_enable),
    .scan_en       (scan_en),
    .bus_data      (bus_data),
    .bus_beat      (bus_beat),
    .bus_start     (bus_start),
    .bus_tile      (bus_tile),
    .bus_dir       (bus_dir),
    .operand_data  (mouth_operand_data[3]),
    .operand_beat  (mouth_operand_beat[3]),
    .operand_start (mouth_operand_start[3]),
    .operand_second(mouth_operand_second[3]),
    .operand_dir   (mouth_operand_dir[3]),
    .group_valid   (feeder_valid[3]),
    .group_data    (feeder_data[3]),
    .result_valid  (mouth_valid[3]),
    .result_data   (mouth_data[3])
  );

  // FEEDERS AND TILES
  gbp_feeder u_feeder0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .check_enable   (check_enable),
    .scan_en        (scan_en),
    .bus_data       (mouth_operand_data[0]),
    .bus_beat       (mouth_operand_beat[0]),
    .bus_start      (mouth_operand_start[0]),
    .bus_second     (mouth_operand_second[0]),
    .bus_dir        (mouth_operand_dir[0]),
    .tile_reset_in_n({tile_reset_n[2], tile_reset_n[0]}),
    .tile_rst_n     ({tile_rst_n[2], tile_rst_n[0]}),
    .op_ready       ({op_ready[2], op_ready[0]}),
    .op_valid       ({op_valid[2], op_valid[0]}),
    .op_dir         (feeder_op_dir[0]),
    .op_data        (feeder_op_data[0]),
    .res_valid      ({res_valid[2], res_valid[0]}),
    .res_data       ({res_data[2], res_data[0]}),
    .result_valid   (feeder_valid[0]),
    .result_data    (feeder_data[0])
  );

  assign op_data[0] = feeder_op_data[0];
  assign op_data[2] = feeder_op_data[0];
  assign op_dir[0] = feeder_op_dir[0];
  assign op_dir[2] = feeder_op_dir[0];

  gbp_feeder u_feeder1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .check_enable   (check_enable),
    .scan_en        (scan_en),
    .bus_data       (mouth_operand_data[1]),
    .bus_beat       (mouth_operand_beat[1]),
    .bus_start      (mouth_operand_start[1]),
    .bus_second     (mouth_operand_second[1]),
    .bus_dir        (mouth_operand_dir[1]),
    .tile_reset_in_n({tile_reset_n[3], tile_reset_n[1]}),
    .tile_rst_n     ({tile_rst_n[3], tile_rst_n[1]}),
    .op_ready       ({op_ready[3], op_ready[1]}),
    .op_valid       ({op_valid[3], op_valid[1]}),
    .op_dir         (feeder_op_dir[1]),
    .op_data        (feeder_op_data[1]),
    .res_valid      ({res_valid[3], res_valid[1]}),
    .res_data       ({res_data[3], res_data[1]}),
    .result_valid   (feeder_valid[1]),
    .result_data    (feeder_data[1])
  );

  assign op_data[1] = feeder_op_data[1];
  assign op_data[3] = feeder_op_data[1];
  assign op_dir[1] = feeder_op_dir[1];
  assign op_dir[3] = feeder_op_dir[1];

  gbp_feeder u_feeder2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .check_enable   (check_enable),
    .scan_en        (scan_en),
    .bus_data       (mouth_operand_data[2]),
    .bus_beat       (mouth_operand_beat[2]),
    .bus_start      (mouth_operand_start[2]),
    .bus_second     (mouth_operand_second[2]),
    .bus_dir        (mouth_operand_dir[2]),
    .tile_reset_in_n({tile_reset_n[6], tile_reset_n[4]}),
    .tile_rst_n     ({tile_rst_n[6], tile_rst_n[4]}),
    .op_ready       ({op_ready[6], op_ready[4]}),
    .op_valid       ({op_valid[6], op_valid[4]}),
    .op_dir         (feeder_op_dir[2]),
    .op_data        (feeder_op_data[2]),
    .res_valid      ({res_valid[6], res_valid[4]}),
    .res_data       ({res_data[6], res_data[4]}),
    .result_valid   (feeder_valid[2]),
    .result_data    (feeder_data[2])
  );

  assign op_data[4] = feeder_op_data[2];
  assign op_data[6] = feeder_op_data[2];
  assign op_dir[4] = feeder_op_dir[2];
  assign op_dir[6] = feeder_op_dir[2];

  gbp_feeder u_feeder3 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .check_enable   (check_enable),
    .scan_en        (scan_en),
    .bus_data       (mouth_operand_data[3]),
    .bus_beat       (mouth_operand_beat[3]),
    .bus_start      (mouth_operand_start[3]),
    .bus_second     (mouth_operand_second[3]),
    .bus_dir        (mouth_operand_dir[3]),
    .tile_reset_in_n({tile_reset_n[7], tile_reset_n[5]}),
    .tile_rst_n     ({tile_rst_n[7], tile_rst_n[5]}),
    .op_ready       ({op_ready[7], op_ready[5]}),
    .op_valid       ({op_valid[7], op_valid[5]}),
    .op_dir         (feeder_op_dir[3]),
    .op_data        (feeder_op_data[3]),
    .res_valid      ({res_valid[7], res_valid[5]}),
    .res_data       ({res_data[7], res_data[5]}),
    .result_valid   (feeder_valid[3]),
    .result_data    (feeder_data[3])
  );

  assign op_data[5] = feeder_op_data[3];
  assign op_data[7] = feeder_op_data[3];
  assign op_dir[5] = feeder_op_dir[3];
  assign op_dir[7] = feeder_op_dir[3];

  gbp_tile u_tile0 (
    .clk_core (clk_core),
    .rst_n    (tile_rst_n[0]),
    .op_ready (op_ready[0]),
    .op_valid (op_valid[0]),
    .op_dir   (op_dir[0]),
    .op_data  (op_data[0]),
    .res_valid(res_valid[0]),
    .res_data (res_data[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TOP_SCAN_CHAINS + 0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TOP_SCAN_CHAINS + 0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  gbp_tile u_tile1 (
    .clk_core (clk_core),
    .rst_n    (tile_rst_n[1]),
    .op_ready (op_ready[1]),
    .op_valid (op_valid[1]),
    .op_dir   (op_dir[1]),
    .op_data  (op_data[1]),
    .res_valid(res_valid[1]),
    .res_data (res_data[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TOP_SCAN_CHAINS + 1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TOP_SCAN_CHAINS + 1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  gbp_tile u_tile2 (
    .clk_core (clk_core),
    .rst_n    (tile_rst_n[2]),
    .op_ready (op_ready[2]),
    .op_valid (op_valid[2]),
    .op_dir   (op_dir[2]),
    .op_data  (op_data[2]),
    .res_valid(res_valid[2]),
    .res_data (res_data[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TOP_SCAN_CHAINS + 2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TOP_SCAN_CHAINS + 2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  gbp_tile u_tile3 (
    .clk_core (clk_core),
    .rst_n    (tile_rst_n[3]),
    .op_ready (op_ready[3]),
    .op_valid (op_valid[3]),
    .op_dir   (op_dir[3]),
    .op_data  (op_data[3]),
    .res_valid(res_valid[3]),
    .res_data (res_data[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TOP_SCAN_CHAINS + 3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TOP_SCAN_CHAINS + 3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  gbp_tile u_tile4 (
    .clk_core (clk_core),
    .rst_n    (tile_rst_n[4]),
    .op_ready (op_ready[4]),
    .op_valid (op_valid[4]),
    .op_dir   (op_dir[4]),
    .op_data  (op_data[4]),
    .res_valid(res_valid[4]),
    .res_data (res_data[4]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TOP_SCAN_CHAINS + 4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TOP_SCAN_CHAINS + 4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  gbp_tile u_tile5 (
    .clk_core (clk_core),
    .rst_n    (tile_rst_n[5]),
    .op_ready (op_ready[5]),
    .op_valid (op_valid[5]),
    .op_dir   (op_dir[5]),
    .op_data  (op_data[5]),
    .res_valid(res_valid[5]),
    .res_data (res_data[5]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TOP_SCAN_CHAINS + 5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TOP_SCAN_CHAINS + 5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  gbp_tile u_tile6 (
    .clk_core (clk_core),
    .rst_n    (tile_rst_n[6]),
    .op_ready (op_ready[6]),
    .op_valid (op_valid[6]),
    .op_dir   (op_dir[6]),
    .op_data  (op_data[6]),
    .res_valid(res_valid[6]),
    .res_data (res_data[6]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TOP_SCAN_CHAINS + 6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TOP_SCAN_CHAINS + 6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  gbp_tile u_tile7 (
    .clk_core (clk_core),
    .rst_n    (tile_rst_n[7]),
    .op_ready (op_ready[7]),
    .op_valid (op_valid[7]),
    .op_dir   (op_dir[7]),
    .op_data  (op_data[7]),
    .res_valid(res_valid[7]),
    .res_data (res_data[7]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TOP_SCAN_CHAINS + 7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TOP_SCAN_CHAINS + 7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // RESULTS AND BELIEF FOLDS
  gbp_result_collector u_result_collector (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .check_enable       (check_enable),
    .scan_en            (scan_en),
    .phase              (phase),
    .sweep_running      (sweep_running),
    .history_valid      (history_valid),
    .history_row        (history_row),
    .history_destination(history_destination),
    .mouth_valid        (mouth_valid),
    .mouth_data         (mouth_data),
    .message_write      (collector_message_write),
    .message_row        (collector_message_row),
    .message_data       (collector_message_data),
    .belief_enable      (collector_belief_enable),
    .belief_write       (collector_belief_write),
    .belief_row         (collector_belief_row),
    .belief_data        (collector_belief_data),
    .belief_read_data   (belief_read_data[GAUSSIAN_BITS-1:0]),
    .fold_request       (fold_request),
    .fold_pose          (fold_pose),
    .fold_negate        (fold_negate),
    .addend             (bus_data[GAUSSIAN_BITS-1:0]),
    .fold_done          (fold_done),
    .idle               (collector_idle),
    .source_read        (sequencer_belief_read),
    .source_pose        (sequencer_belief_row)
  );

  // BELIEF STREAM
  gbp_dump_unit u_dump_unit (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dump_begin      (dump_begin),
    .dump_done       (dump_done),
    .belief_read     (dump_belief_read),
    .belief_row      (dump_belief_row),
    .belief_read_data(belief_read_data[GAUSSIAN_BITS-1:0]),
    .bel_valid       (bel_valid),
    .bel_ready       (bel_ready),
    .bel_data        (bel_data),
    .bel_last        (bel_last)
  );

endmodule
