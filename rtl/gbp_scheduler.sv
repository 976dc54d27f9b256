// Sweep controller and scheduler: edge sequence, lookahead window and in-flight tables.
module gbp_scheduler
  import gbp_pkg::*;
#(
  localparam int HISTORY = INFLIGHT_SLOTS - 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         check_enable,
  input  logic                         scan_en,
  input  logic [2:0]                   phase,

  // COMMAND
  input  logic                         sweep_begin,
  input  logic [15:0]                  sweeps,
  input  logic [NUM_FACTORS-1:0]       factor_valid,
  output logic                         sweep_running,
  output logic                         sweep_done,
  output logic [15:0]                  sweep_count,
  output logic                         first_issue,

  // HEADER READS
  output logic                         header_read,
  output logic [7:0]                   header_row,
  input  logic [ROW_BITS-1:0]          factor_read_data,

  // ISSUE
  output logic                         issue_valid,
  output logic [7:0]                   issue_row,
  output logic [5:0]                   issue_source,

  // ISSUE HISTORY, newest first
  output logic [HISTORY-1:0]           history_valid,
  output logic [HISTORY-1:0][7:0]      history_row,
  output logic [HISTORY-1:0][5:0]      history_destination,
  input  logic                         collector_idle
);

  localparam int WINDOW = SCHED_WINDOW;
  localparam int GROUPS = 4;
  localparam int LANES = WINDOW / GROUPS;
  localparam int INDEX_BITS = $clog2(WINDOW);
  localparam int HEADER_LSB = 352;

  typedef struct packed {
    logic [7:0] row;
    logic [5:0] source;
    logic [5:0] destination;
    logic [4:0] copy;
  } edge_t;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  localparam logic [1:0] LOOK_EMPTY = 2'd0;
  localparam logic [1:0] LOOK_READ = 2'd1;
  localparam logic [1:0] LOOK_DATA = 2'd2;
  localparam logic [1:0] LOOK_FULL = 2'd3;

  // Lowest set bit of a factor vector, as {found, index}
  function automatic logic [7:0] lowest_factor(input logic [NUM_FACTORS-1:0] bits);
    logic [15:0] group_any;
    logic [2:0]  group_index [16];
    logic [3:0]  group;
    group_any = '0;
    group = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_index[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g + i]) begin
          group_index[g] = 3'(i);
        end
      end
    end
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {|group_any, group, group_index[group]};
  endfunction

  logic [1:0]        state;
  logic [1:0]        look_state;
  logic              commit;
  logic              header_slot;
  edge_t             window [WINDOW];
  logic [4:0]        count;
  logic [WINDOW-1:0] eligible;
  logic              append;

  assign sweep_running = state == RUN;
  assign commit = state == RUN && phase == 3'(SLOT_CYCLES - 1);

  // A header read is requested outside phases 1 and 2, so that it reaches the
  // factor store outside phases 2 and 3, where the sequencer reads it.
  assign header_slot = phase != 3'd1 && phase != 3'd2;

  // EDGE SEQUENCE
  // The factors of the current half that are still to come are kept as a
  // mask. The next edge is found from registered state into a candidate
  // register, and a step waits one cycle after every change so that the
  // candidate is never stale.
  logic [NUM_FACTORS-1:0] remaining;
  logic                   sequence_half;
  logic [15:0]            sequence_copy;
  logic                   sequence_done;
  logic [7:0]             masked_first;
  logic [7:0]             all_first;
  logic                   next_found;
  logic                   next_wrap;
  logic [6:0]             next_factor;
  logic                   next_half;
  logic [15:0]            next_copy;
  logic                   candidate_fresh;
  logic                   candidate_found;
  logic                   candidate_wrap;
  logic [6:0]             candidate_factor;
  logic                   candidate_half;
  logic [15:0]            candidate_copy;
  logic [NUM_FACTORS-1:0] candidate_bit;
  logic                   step;

  assign masked_first = lowest_factor(factor_valid & remaining);
  assign all_first = lowest_factor(factor_valid);

  always_comb begin
    next_wrap = !masked_first[7];
    if (masked_first[7]) begin
      next_found = 1'b1;
      next_factor = masked_first[6:0];
      next_half = sequence_half;
      next_copy = sequence_copy;
    end else begin
      next_factor = all_first[6:0];
      next_half = !sequence_half;
      next_copy = sequence_half ? sequence_copy + 16'd1 : sequence_copy;
      next_found = all_first[7] && next_copy != sweep_count;
    end
  end

  always_ff @(posedge clk) begin
    candidate_found <= next_found;
    candidate_wrap <= next_wrap;
    candidate_factor <= next_factor;
    candidate_half <= next_half;
    candidate_copy <= next_copy;
  end

  assign step = (state == FILL || state == RUN) && look_state == LOOK_EMPTY && !sequence_done
             && header_slot && candidate_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_done <= 1'b1;
      candidate_fresh <= 1'b0;
    end else begin
      candidate_fresh <= !(sweep_begin || step);
      if (sweep_begin) begin
        sequence_done <= sweeps == 16'd0 || factor_valid == '0;
      end else if (step && !candidate_found) begin
        sequence_done <= 1'b1;
      end
    end
  end

  for (genvar f = 0; f < NUM_FACTORS; f++) begin : g_candidate_bit
    assign candidate_bit[f] = candidate_factor == 7'(f);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      remaining <= '0;
      sequence_half <= 1'b0;
      sequence_copy <= '0;
    end else if (sweep_begin) begin
      sweep_count <= sweeps;
      remaining <= '1;
      sequence_half <= 1'b0;
      sequence_copy <= '0;
    end else if (step && candidate_found) begin
      remaining <= (candidate_wrap ? factor_valid : factor_valid & remaining) & ~candidate_bit;
      sequence_half <= candidate_half;
      sequence_copy <= candidate_copy;
    end
  end

  // LOOKAHEAD EDGE
  // The next edge of the sequence does not depend on the selection, so it is
  // fetched with its header during the slot and appended at the slot's end.
  edge_t look_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_state <= LOOK_EMPTY;
      header_read <= 1'b0;
    end else begin
      header_read <= step && candidate_found;
      if (sweep_begin) begin
        look_state <= LOOK_EMPTY;
      end else begin
        case (look_state)
          LOOK_EMPTY: look_state <= (step && candidate_found) ? LOOK_READ : LOOK_EMPTY;
          LOOK_READ:  look_state <= LOOK_DATA;
          LOOK_DATA:  look_state <= LOOK_FULL;
          default:    look_state <= append ? LOOK_EMPTY : LOOK_FULL;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      header_row <= {candidate_factor, 1'b1};
      look_edge.row <= {candidate_factor, candidate_half};
      look_edge.copy <= candidate_copy[4:0];
    end
    if (look_state == LOOK_DATA) begin
      // Row 2f goes to the first pose, row 2f+1 to the second.
      if (look_edge.row[0]) begin
        look_edge.source <= factor_read_data[HEADER_LSB +: 6];
        look_edge.destination <= factor_read_data[HEADER_LSB + 6 +: 6];
      end else begin
        look_edge.source <= factor_read_data[HEADER_LSB + 6 +: 6];
        look_edge.destination <= factor_read_data[HEADER_LSB +: 6];
      end
    end
  end

  // IN-FLIGHT TABLES
  logic [4:0]             destination_count [NUM_POSES];
  logic [NUM_POSES-1:0]   pose_busy;
  logic [NUM_FACTORS-1:0] factor_busy;

  // ELIGIBILITY, one group of the window per cycle in phases 0 to 3
  // The group select is decoded a cycle ahead into a one-hot register, since
  // it steers the lane multiplexers of the whole window.
  logic [GROUPS-1:0] group_select;
  logic [WINDOW-1:0] occupied;
  logic [5:0]        lane_source [LANES];
  logic [6:0]        lane_factor [LANES];
  logic [LANES-1:0]  lane_occupied;
  logic [LANES-1:0]  lane_eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_select <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_select[g] <= phase == ((g == 0) ? 3'(SLOT_CYCLES - 1) : 3'(g - 1));
      end
    end
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_occupied
    assign occupied[i] = 5'(i) < count;
  end

  always_comb begin
    edge_t lane;
    for (int j = 0; j < LANES; j++) begin
      lane = window[j];
      lane_occupied[j] = group_select[0] && occupied[j];
      for (int g = 1; g < GROUPS; g++) begin
        if (group_select[g]) begin
          lane = window[g*LANES + j];
          lane_occupied[j] = occupied[g*LANES + j];
        end
      end
      lane_source[j] = lane.source;
      lane_factor[j] = lane.row[7:1];
      lane_eligible[j] = lane_occupied[j] && !pose_busy[lane_source[j]] && !factor_busy[lane_factor[j]];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (group_select[g]) begin
        eligible[g*LANES +: LANES] <= lane_eligible;
      end
    end
  end

  // SELECTION in phase 4
  logic                  selected_valid;
  logic [INDEX_BITS-1:0] selected_index;
  edge_t                 selected_edge;

  always_comb begin
    selected_index = '0;
    for (int i = WINDOW - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        selected_index = INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else if (state == RUN && phase == 3'd4) begin
      selected_valid <= |eligible;
    end else if (commit) begin
      selected_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd4) begin
      selected_edge <= window[selected_index];
    end
  end

  assign issue_valid = commit && selected_valid;
  assign issue_row = selected_edge.row;
  assign issue_source = selected_edge.source;

  // WINDOW UPDATE
  edge_t window_next [WINDOW];
  logic [4:0] count_next;
  logic       window_enable;
  logic       window_clk;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      window_next[i] = window[i];
    end
    count_next = count;
    append = 1'b0;
    if (issue_valid) begin
      for (int i = 0; i < WINDOW - 1; i++) begin
        if (INDEX_BITS'(i) >= selected_index) begin
          window_next[i] = window[i + 1];
        end
      end
      count_next = count - 5'd1;
    end
    if ((state == FILL || commit) && look_state == LOOK_FULL && count_next < 5'(WINDOW)) begin
      append = 1'b1;
      for (int i = 0; i < WINDOW; i++) begin
        if (count_next == 5'(i)) begin
          window_next[i] = look_edge;
        end
      end
      count_next = count_next + 5'd1;
    end
  end

  assign window_enable = issue_valid || append;

  gbp_clock_gate u_window_gate (
    .clk      (clk),
    .rst_n    (1'b1),
    .enable   (window_enable),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      window[i] <= window_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (sweep_begin) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // TABLE AND HISTORY UPDATE at the end of every slot
  // The release takes the message issued INFLIGHT_SLOTS slots before the next
  // slot, which is the oldest history entry.
  logic       table_clk;
  logic       release_valid;
  logic [5:0] release_destination;
  logic [6:0] release_factor;

  assign release_valid = history_valid[HISTORY-1];
  assign release_destination = history_destination[HISTORY-1];
  assign release_factor = history_row[HISTORY-1][7:1];

  function automatic logic [4:0] count_next_of(input int p);
    case ({issue_valid && selected_edge.destination == 6'(p), release_valid && release_destination == 6'(p)})
      2'b10:   return destination_count[p] + 5'd1;
      2'b01:   return destination_count[p] - 5'd1;
      default: return destination_count[p];
    endcase
  endfunction

  gbp_clock_gate u_table_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (sweep_begin || commit),
    .scan_en  (scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n || sweep_begin) begin
      for (int p = 0; p < NUM_POSES; p++) begin
        destination_count[p] <= '0;
      end
      pose_busy <= '0;
      factor_busy <= '0;
      history_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_POSES; p++) begin
        destination_count[p] <= count_next_of(p);
        pose_busy[p] <= count_next_of(p) != 5'd0;
      end
      for (int f = 0; f < NUM_FACTORS; f++) begin
        if (issue_valid && selected_edge.row[7:1] == 7'(f)) begin
          factor_busy[f] <= 1'b1;
        end else if (release_valid && release_factor == 7'(f)) begin
          factor_busy[f] <= 1'b0;
        end
      end
      history_valid <= {history_valid[HISTORY-2:0], issue_valid};
    end
  end

  always_ff @(posedge table_clk) begin
    history_row <= {history_row[HISTORY-2:0], selected_edge.row};
    history_destination <= {history_destination[HISTORY-2:0], selected_edge.destination};
  end

  // SWEEP BOUNDARIES
  // Copies of the sweep are told apart by a 5-bit tag. A copy has at least two
  // edges, so the window's edges belong to at most eleven copies.
  logic [4:0] started_tag;

  assign first_issue = issue_valid && selected_edge.copy == started_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_begin) begin
      started_tag <= '0;
    end else if (first_issue) begin
      started_tag <= started_tag + 5'd1;
    end
  end

  // CONTROL
  logic finished;

  assign finished = sequence_done && look_state == LOOK_EMPTY && count == 5'd0
                 && history_valid == '0 && collector_idle;
  assign sweep_done = state == RUN && finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (sweep_begin) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (phase == 3'(SLOT_CYCLES - 1)
              && (count == 5'(WINDOW) || (sequence_done && look_state == LOOK_EMPTY))) begin
            state <= RUN;
          end
        end
        default: begin
          if (finished) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (WINDOW % GROUPS == 0 && WINDOW < 32)
        else $error("scheduler: SCHED_WINDOW not a multiple of the groups or beyond the 5-bit count");
    end
    if (check_enable && commit && selected_valid && !sequence_done) begin
      assert (look_state == LOOK_FULL)
        else $error("scheduler: lookahead edge not ready at the end of a slot");
    end
  end

endmodule
