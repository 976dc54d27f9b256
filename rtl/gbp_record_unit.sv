// Factor stream framing and the application of factor, prior and pose records.
module gbp_record_unit
  import gbp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // FACTOR STREAM
  input  logic                     fac_valid,
  output logic                     fac_ready,
  input  logic [STREAM_BITS-1:0]   fac_data,

  // PHASES
  input  logic                     init_done,
  input  logic                     command_busy,
  input  logic                     command_busy_next,
  output logic                     record_busy,
  output logic                     record_applied,

  // FACTOR VALID BITS
  output logic [NUM_FACTORS-1:0]   factor_valid,

  // FACTOR STORE
  output logic                     factor_enable,
  output logic                     factor_write,
  output logic [7:0]               factor_row,
  output logic [ROW_BITS-1:0]      factor_data,
  input  logic [ROW_BITS-1:0]      factor_read_data,

  // MESSAGE STORE
  output logic                     message_enable,
  output logic                     message_write,
  output logic [7:0]               message_row,

  // BELIEF STORE
  output logic                     belief_write,
  output logic [5:0]               belief_row,
  output logic [GAUSSIAN_BITS-1:0] belief_data,

  // BELIEF FOLDS
  output logic                     fold_request,
  output logic [5:0]               fold_pose,
  output logic                     fold_negate,
  input  logic                     fold_done,
  output logic                     load_values,
  output logic [GAUSSIAN_BITS-1:0] record_values
);

  localparam logic [1:0] KIND_FACTOR = 2'd0;
  localparam logic [1:0] KIND_PRIOR = 2'd1;
  localparam logic [1:0] KIND_POSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam int SLOT_BITS = 7 * VALUE_BITS;
  localparam int LAST_SLOT_BITS = 6 * VALUE_BITS;
  localparam int HEADER_LSB = 352;

  localparam logic [4:0] IDLE = 5'd0;
  localparam logic [4:0] FACTOR_HEADER = 5'd1;
  localparam logic [4:0] FACTOR_HEADER_WAIT = 5'd2;
  localparam logic [4:0] FACTOR_HEADER_DATA = 5'd3;
  localparam logic [4:0] FOLD_FIRST = 5'd4;
  localparam logic [4:0] FOLD_FIRST_WAIT = 5'd5;
  localparam logic [4:0] FOLD_SECOND = 5'd6;
  localparam logic [4:0] FOLD_SECOND_WAIT = 5'd7;
  localparam logic [4:0] CLEAR_FIRST = 5'd8;
  localparam logic [4:0] CLEAR_SECOND = 5'd9;
  localparam logic [4:0] ROW_FIRST = 5'd10;
  localparam logic [4:0] ROW_SECOND = 5'd11;
  localparam logic [4:0] PRIOR_FOLD = 5'd12;
  localparam logic [4:0] PRIOR_WAIT = 5'd13;
  localparam logic [4:0] POSE_SCAN = 5'd14;
  localparam logic [4:0] POSE_DRAIN = 5'd15;
  localparam logic [4:0] POSE_WRITE = 5'd16;
  localparam logic [4:0] FINISH = 5'd17;

  logic [4:0] state;
  logic [4:0] state_next;

  // FRAMING
  // Beats are framed on the tag as they are accepted, so fac_ready can fall in
  // the cycle after the last beat of a record.
  logic       accept;
  logic [1:0] tag_kind;
  logic [1:0] tag_beat;
  logic       open;
  logic [1:0] open_kind;
  logic [1:0] next_beat;
  logic       extend;
  logic       closing;
  logic       starting;
  logic       open_next;
  logic       apply_start;
  logic       apply_pending;

  assign accept = fac_valid && fac_ready;
  assign tag_kind = fac_data[1:0];
  assign tag_beat = fac_data[3:2];

  assign extend = open && tag_kind == open_kind && tag_beat == next_beat;
  assign closing = extend && tag_beat == ((open_kind == KIND_FACTOR) ? 2'd3 : 2'd1);

  // A beat 0 that meets a waiting command is dropped: no record starts then.
  assign starting = !extend && tag_beat == 2'd0 && tag_kind != KIND_RESERVED && !command_busy;

  assign apply_start = accept && closing;

  always_comb begin
    open_next = open;
    if (accept) begin
      open_next = extend ? !closing : starting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_kind <= KIND_FACTOR;
      next_beat <= '0;
    end else begin
      open <= open_next;
      if (accept) begin
        if (extend) begin
          next_beat <= next_beat + 2'd1;
        end else if (starting) begin
          open_kind <= tag_kind;
          next_beat <= 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fac_ready <= 1'b0;
    end else begin
      fac_ready <= init_done && !apply_start && !apply_pending && (state == IDLE || state == FINISH)
                && (open_next || !command_busy_next);
    end
  end

  // A closed record is applied from the second cycle after its last beat,
  // once the slots hold that beat (see STREAM PIN REGISTERS).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
    end else begin
      apply_pending <= apply_start;
    end
  end

  assign record_busy = open || apply_pending || state != IDLE;

  // STREAM PIN REGISTERS
  // Every cycle's beat is registered once before the slots and fields load
  // from it, so that no path runs from a stream input across the die into a
  // clock gate, whose clock runs ahead of its registers' by the depth of its
  // subtree. These registers load every cycle and need no enable, so they
  // can stand next to the pins. The framing above stays on the port, so
  // fac_ready still falls in the cycle after a record's last beat, and the
  // record is applied one cycle later than it was framed.
  logic                        beat_valid;
  logic [23:2]                 beat_tag;
  logic [STREAM_BITS-1:32]     beat_values;
  logic [1:0]                  beat_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag <= fac_data[23:2];
    beat_values <= fac_data[STREAM_BITS-1:32];
  end

  assign beat_number = beat_tag[3:2];

  // RECORD BUFFER
  logic [SLOT_BITS-1:0]      slot0;
  logic [SLOT_BITS-1:0]      slot1;
  logic [SLOT_BITS-1:0]      slot2;
  logic [LAST_SLOT_BITS-1:0] slot3;
  logic [6:0]                record_factor;
  logic [5:0]                record_pose_a;
  logic [5:0]                record_pose_b;
  logic                      record_valid;
  logic [3:0]                slot_load;
  logic [3:0]                slot_clk;
  logic                      field_clk;

  // Slot j takes every accepted beat numbered j, and the fields every
  // accepted beat 0, whether or not the beat extends or starts a record, a
  // cycle after the beat from the pin registers. A beat that does neither is
  // dropped or abandons the open record, so nothing loaded from it is ever
  // applied, and a record's later beats load the slots that it reads before
  // it is applied. The clock gates' enables come from the pin registers
  // through two gates and no framing logic: taken from the port through the
  // framing logic they missed setup by 390 ps after the clock tree, and
  // taken from the port alone by 205 ps.
  for (genvar j = 0; j < 4; j++) begin : g_slot_gate
    assign slot_load[j] = beat_valid && beat_number == 2'(j);

    gbp_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (1'b1),
      .enable   (slot_load[j]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk[j])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    slot0 <= beat_values[32 +: SLOT_BITS];
  end

  always_ff @(posedge slot_clk[1]) begin
    slot1 <= beat_values[32 +: SLOT_BITS];
  end

  always_ff @(posedge slot_clk[2]) begin
    slot2 <= beat_values[32 +: SLOT_BITS];
  end

  always_ff @(posedge slot_clk[3]) begin
    slot3 <= beat_values[32 +: LAST_SLOT_BITS];
  end

  // Fields of beat 0
  gbp_clock_gate u_field_gate (
    .clk      (clk),
    .rst_n    (1'b1),
    .enable   (beat_valid && beat_number == 2'd0),
    .scan_en  (scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    record_factor <= beat_tag[10:4];
    record_pose_a <= beat_tag[16:11];
    record_pose_b <= beat_tag[22:17];
    record_valid <= beat_tag[23];
  end

  // STORE IMAGES
  logic                new_valid;
  logic [ROW_BITS-1:0] first_row;
  logic [ROW_BITS-1:0] second_row;

  assign new_valid = record_valid && record_pose_a != record_pose_b;
  assign first_row = {slot2[63:0], slot1, slot0};
  assign second_row = {128'd0, 19'd0, new_valid, record_pose_b, record_pose_a, slot3, slot2[SLOT_BITS-1:64]};
  assign factor_data = factor_row[0] ? second_row : first_row;
  assign record_values = {slot1[63:0], slot0};
  assign belief_data = record_values;

  // OLD POSES OF THE REPLACED FACTOR
  logic [5:0] old_pose_a;
  logic [5:0] old_pose_b;

  always_ff @(posedge clk) begin
    if (state == FACTOR_HEADER_DATA) begin
      old_pose_a <= factor_read_data[HEADER_LSB +: 6];
      old_pose_b <= factor_read_data[HEADER_LSB + 6 +: 6];
    end
  end

  // POSE SCAN
  logic [6:0] scan_index;
  logic       scan_access;
  logic [6:0] scan_access_index;
  logic       scan_data;
  logic [6:0] scan_data_index;
  logic       scan_first_match;
  logic       scan_second_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_access <= 1'b0;
      scan_data <= 1'b0;
    end else begin
      scan_access <= state == POSE_SCAN && factor_valid[scan_index];
      scan_data <= scan_access;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == IDLE) begin
      scan_index <= '0;
    end else if (state == POSE_SCAN) begin
      scan_index <= scan_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    scan_access_index <= scan_index;
    scan_data_index <= scan_access_index;
  end

  assign scan_first_match = scan_data && factor_read_data[HEADER_LSB +: 6] == record_pose_a;
  assign scan_second_match = scan_data && factor_read_data[HEADER_LSB + 6 +: 6] == record_pose_a;

  // APPLICATION SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (apply_pending) begin
          case (open_kind)
            KIND_FACTOR: state_next = factor_valid[record_factor] ? FACTOR_HEADER : CLEAR_FIRST;
            KIND_PRIOR:  state_next = PRIOR_FOLD;
            KIND_POSE:   state_next = POSE_SCAN;
            default:     state_next = IDLE;
          endcase
        end
      end
      FACTOR_HEADER:      state_next = FACTOR_HEADER_WAIT;
      FACTOR_HEADER_WAIT: state_next = FACTOR_HEADER_DATA;
      FACTOR_HEADER_DATA: state_next = FOLD_FIRST;
      FOLD_FIRST:         state_next = FOLD_FIRST_WAIT;
      FOLD_FIRST_WAIT:    state_next = fold_done ? FOLD_SECOND : FOLD_FIRST_WAIT;
      FOLD_SECOND:        state_next = FOLD_SECOND_WAIT;
      FOLD_SECOND_WAIT:   state_next = fold_done ? CLEAR_FIRST : FOLD_SECOND_WAIT;
      CLEAR_FIRST:        state_next = CLEAR_SECOND;
      CLEAR_SECOND:       state_next = ROW_FIRST;
      ROW_FIRST:          state_next = ROW_SECOND;
      ROW_SECOND:         state_next = FINISH;
      PRIOR_FOLD:         state_next = PRIOR_WAIT;
      PRIOR_WAIT:         state_next = fold_done ? FINISH : PRIOR_WAIT;
      POSE_SCAN:          state_next = (scan_index == 7'(NUM_FACTORS - 1)) ? POSE_DRAIN : POSE_SCAN;
      POSE_DRAIN:         state_next = (scan_access || scan_data) ? POSE_DRAIN : POSE_WRITE;
      POSE_WRITE:         state_next = FINISH;
      FINISH:             state_next = IDLE;
      default:            state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The final store write is under way in FINISH.
  assign record_applied = state == FINISH;

  // FACTOR VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_valid <= '0;
    end else if (state == ROW_SECOND) begin
      factor_valid[record_factor] <= new_valid;
    end
  end

  // FOLD REQUESTS
  // The collector reads the belief in the next cycle, together with the
  // message read below, and the sequencer captures that message on its bus.
  assign fold_request = state == FOLD_FIRST || state == FOLD_SECOND || state == PRIOR_FOLD;
  assign fold_negate = state != PRIOR_FOLD;
  assign load_values = state == PRIOR_FOLD;

  always_comb begin
    case (state)
      FOLD_FIRST:  fold_pose = old_pose_a;
      FOLD_SECOND: fold_pose = old_pose_b;
      default:     fold_pose = record_pose_a;
    endcase
  end

  // STORE REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_enable <= 1'b0;
      factor_write <= 1'b0;
      message_enable <= 1'b0;
      message_write <= 1'b0;
      belief_write <= 1'b0;
    end else begin
      factor_enable <= state == FACTOR_HEADER || state == ROW_FIRST || state == ROW_SECOND
                    || (state == POSE_SCAN && factor_valid[scan_index]);
      factor_write <= state == ROW_FIRST || state == ROW_SECOND;
      message_enable <= state == FOLD_FIRST || state == FOLD_SECOND || state == CLEAR_FIRST
                     || state == CLEAR_SECOND || scan_first_match || scan_second_match;
      message_write <= state == CLEAR_FIRST || state == CLEAR_SECOND || scan_first_match || scan_second_match;
      belief_write <= state == POSE_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      FACTOR_HEADER: factor_row <= {record_factor, 1'b1};
      ROW_FIRST:     factor_row <= {record_factor, 1'b0};
      ROW_SECOND:    factor_row <= {record_factor, 1'b1};
      default:       factor_row <= {scan_index, 1'b1};
    endcase

    case (state)
      FOLD_FIRST:   message_row <= {record_factor, 1'b0};
      CLEAR_FIRST:  message_row <= {record_factor, 1'b0};
      FOLD_SECOND:  message_row <= {record_factor, 1'b1};
      CLEAR_SECOND: message_row <= {record_factor, 1'b1};
      default:      message_row <= {scan_data_index, scan_second_match};
    endcase

    belief_row <= record_pose_a;
  end

endmodule
