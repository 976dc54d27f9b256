// Result collector: new messages to the message store, changes folded into the beliefs.
module gbp_result_collector
  import gbp_pkg::*;
#(
  localparam int HISTORY = INFLIGHT_SLOTS - 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          check_enable,
  input  logic                          scan_en,
  input  logic [2:0]                    phase,

  // ISSUE HISTORY
  input  logic                          sweep_running,
  input  logic [HISTORY-1:0]            history_valid,
  input  logic [HISTORY-1:0][7:0]       history_row,
  input  logic [HISTORY-1:0][5:0]       history_destination,

  // RESULT BUSES FROM THE CHANNEL MOUTHS
  input  logic [3:0]                    mouth_valid,
  input  logic [3:0][GAUSSIAN_BITS-1:0] mouth_data,

  // MESSAGE STORE
  output logic                          message_write,
  output logic [7:0]                    message_row,
  output logic [GAUSSIAN_BITS-1:0]      message_data,

  // BELIEF STORE
  output logic                          belief_enable,
  output logic                          belief_write,
  output logic [5:0]                    belief_row,
  output logic [GAUSSIAN_BITS-1:0]      belief_data,
  input  logic [GAUSSIAN_BITS-1:0]      belief_read_data,

  // RECORD FOLDS
  input  logic                          fold_request,
  input  logic [5:0]                    fold_pose,
  input  logic                          fold_negate,
  input  logic [GAUSSIAN_BITS-1:0]      addend,
  output logic                          fold_done,
  output logic                          idle,

  // SOURCE READS, for the hazard check
  input  logic                          source_read,
  input  logic [5:0]                    source_pose
);

  // RESULT TIMING
  // Offsets count from the first cycle of the issue slot. The sequencer reads
  // the source belief at offset SLOT_CYCLES, and the new message reaches the
  // band's result register 3 + ROUND_TRIP cycles later, the round trip being
  // the tile latency and the mouth stages on both buses. Where that lands on
  // a message-read phase, or puts the destination read on the source-read
  // phase, one more result register shifts every result access by a cycle.
  // Where the belief write would meet the source read, it waits one cycle and
  // is taken from the fold register.
  localparam int ROUND_TRIP = OPERAND_MOUTH_STAGES + TILE_LATENCY + RESULT_MOUTH_STAGES;
  localparam int LATENCY_PHASE = ROUND_TRIP % SLOT_CYCLES;
  localparam int RESULT_EXTRA = (LATENCY_PHASE == 1 || LATENCY_PHASE == 4) ? 1 : 0;
  localparam int RESULT_DELAY = ROUND_TRIP + RESULT_EXTRA;
  localparam int LATE_WRITE = (RESULT_DELAY % SLOT_CYCLES == 2) ? 1 : 0;

  localparam int MESSAGE_OFFSET = SLOT_CYCLES + 3 + RESULT_DELAY;
  localparam int TRIGGER_OFFSET = MESSAGE_OFFSET - 2;
  localparam int TRIGGER_PHASE = TRIGGER_OFFSET % SLOT_CYCLES;
  localparam int TRIGGER_INDEX = TRIGGER_OFFSET / SLOT_CYCLES - 1;

  // Stages count from the destination read.
  localparam int BEAT_STAGE = 2;
  localparam int OUT_STAGE = BEAT_STAGE + FMS_STAGES;
  localparam int WRITE_STAGE = OUT_STAGE + 2 + LATE_WRITE;
  localparam int LAST_STAGE = WRITE_STAGE + 1;

  // A message is pending from its source read to its last belief write.
  localparam int WRITE_OFFSET = MESSAGE_OFFSET - 1 + WRITE_STAGE;
  localparam int PENDING_INDEX = (WRITE_OFFSET - SLOT_CYCLES) / SLOT_CYCLES;
  localparam int CHECKED_INDEX = (PENDING_INDEX < HISTORY) ? PENDING_INDEX : HISTORY - 1;

  localparam int BEAT_BITS = 3 * VALUE_BITS;

  // BAND RESULT REGISTER
  logic                     band_valid;
  logic [GAUSSIAN_BITS-1:0] band_data;
  logic                     result_valid;
  logic [GAUSSIAN_BITS-1:0] result_data;
  logic                     result_clk;

  // Each mouth clears its bus between beats.
  assign band_data = mouth_data[0] | mouth_data[1] | mouth_data[2] | mouth_data[3];

  assign band_valid = mouth_valid != 4'd0;

  gbp_clock_gate u_result_gate (
    .clk      (clk),
    .rst_n    (1'b1),
    .enable   (band_valid),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= band_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= band_valid;
    end
  end

  logic                     final_valid;
  logic [GAUSSIAN_BITS-1:0] final_data;

  if (RESULT_EXTRA != 0) begin : g_extra
    logic extra_clk;

    gbp_clock_gate u_extra_gate (
      .clk      (clk),
      .rst_n    (1'b1),
      .enable   (result_valid),
      .scan_en  (scan_en),
      .gated_clk(extra_clk)
    );

    always_ff @(posedge extra_clk) begin
      final_data <= result_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        final_valid <= 1'b0;
      end else begin
        final_valid <= result_valid;
      end
    end
  end else begin : g_direct
    assign final_valid = result_valid;
    assign final_data = result_data;
  end

  // FOLD PIPELINE CONTROL
  logic                  sweep_trigger;
  logic                  sweep_forward;
  logic [LAST_STAGE:0]   stage_valid;
  logic [LAST_STAGE:0]   stage_sweep;
  logic [LAST_STAGE:0]   stage_forward;
  logic [LAST_STAGE:0]   stage_negate;
  logic [5:0]            stage_pose [LAST_STAGE+1];
  logic [7:0]            stage_row [2];

  assign sweep_trigger = sweep_running && phase == 3'(TRIGGER_PHASE) && history_valid[TRIGGER_INDEX];

  // The update issued one slot earlier writes its row after this read, so a
  // destination shared with it takes that update's sums instead of the row.
  assign sweep_forward = history_valid[TRIGGER_INDEX + 1]
                      && history_destination[TRIGGER_INDEX + 1] == history_destination[TRIGGER_INDEX];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_sweep <= '0;
      stage_forward <= '0;
      stage_negate <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:0], sweep_trigger || fold_request};
      stage_sweep <= {stage_sweep[LAST_STAGE-1:0], sweep_trigger};
      stage_forward <= {stage_forward[LAST_STAGE-1:0], sweep_trigger && sweep_forward};
      stage_negate <= {stage_negate[LAST_STAGE-1:0], !sweep_trigger && fold_negate};
    end
  end

  always_ff @(posedge clk) begin
    stage_pose[0] <= sweep_trigger ? history_destination[TRIGGER_INDEX] : fold_pose;
    for (int k = 1; k <= LAST_STAGE; k++) begin
      stage_pose[k] <= stage_pose[k-1];
    end
    stage_row[0] <= history_row[TRIGGER_INDEX];
    stage_row[1] <= stage_row[0];
  end

  assign idle = stage_valid == '0;
  assign fold_done = stage_valid[LAST_STAGE] && !stage_sweep[LAST_STAGE];

  // NEW MESSAGE
  assign message_write = stage_valid[1] && stage_sweep[1];
  assign message_row = stage_row[1];
  assign message_data = final_data;

  // BELIEF ROW OF THE DESTINATION
  logic [GAUSSIAN_BITS-1:0] belief;
  logic                     belief_clk;

  gbp_clock_gate u_belief_gate (
    .clk      (clk),
    .rst_n    (1'b1),
    .enable   (stage_valid[1]),
    .scan_en  (scan_en),
    .gated_clk(belief_clk)
  );

  always_ff @(posedge belief_clk) begin
    belief <= belief_read_data;
  end

  // ADDER OPERANDS, three values a beat
  // The operand selects are registered one stage ahead, from the stage bits
  // that move into the beat stages at the next edge, because decoding them in
  // the beat's own cycle left too little of it for the adder's first stage.
  // The latest beat stage that holds a valid update wins.
  logic [GAUSSIAN_BITS-1:0] fold_sum;
  logic [BEAT_BITS-1:0]     operand_a;
  logic [BEAT_BITS-1:0]     operand_c;
  logic                     operand_valid;
  logic [2:0]               select_final;   // a from the new message
  logic [2:0]               select_addend;  // a from the record's addend
  logic [2:0]               select_forward; // c from the fold register
  logic [2:0]               select_belief;  // c from the belief row

  logic [2:0]               beat_next;      // beat stage b valid at the next edge, and no later one

  logic [2:0]               beat_active;    // the same for the present cycle, for the checks

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      beat_next[b] = stage_valid[BEAT_STAGE + b - 1];
      beat_active[b] = stage_valid[BEAT_STAGE + b];
      for (int later = b + 1; later < 3; later++) begin
        beat_next[b] = beat_next[b] && !stage_valid[BEAT_STAGE + later - 1];
        beat_active[b] = beat_active[b] && !stage_valid[BEAT_STAGE + later];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_final <= '0;
      select_addend <= '0;
      select_forward <= '0;
      select_belief <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        select_final[b] <= beat_next[b] && stage_sweep[BEAT_STAGE + b - 1];
        select_addend[b] <= beat_next[b] && !stage_sweep[BEAT_STAGE + b - 1];
        select_forward[b] <= beat_next[b] && stage_forward[BEAT_STAGE + b - 1];
        select_belief[b] <= beat_next[b] && !stage_forward[BEAT_STAGE + b - 1];
      end
    end
  end

  always_comb begin
    operand_a = '0;
    operand_c = '0;
    for (int b = 0; b < 3; b++) begin
      operand_a |= {BEAT_BITS{select_final[b]}} & final_data[BEAT_BITS*b +: BEAT_BITS];
      operand_a |= {BEAT_BITS{select_addend[b]}}
                 & (addend[BEAT_BITS*b +: BEAT_BITS]
                    ^ {3{stage_negate[BEAT_STAGE + b], {(VALUE_BITS - 1){1'b0}}}});
      operand_c |= {BEAT_BITS{select_forward[b]}} & fold_sum[BEAT_BITS*b +: BEAT_BITS];
      operand_c |= {BEAT_BITS{select_belief[b]}} & belief[BEAT_BITS*b +: BEAT_BITS];
    end
  end

  assign operand_valid = stage_valid[BEAT_STAGE] || stage_valid[BEAT_STAGE + 1] || stage_valid[BEAT_STAGE + 2];

  // THREE-WIDE ADDER, c + a as FMS(a, -1, c)
  logic [BEAT_BITS-1:0] sum;
  logic [2:0]           sum_valid;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    gbp_fms u_fms (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_valid (operand_valid),
      .a        (operand_a[VALUE_BITS*lane +: VALUE_BITS]),
      .b        (FP_MINUS_ONE),
      .c        (operand_c[VALUE_BITS*lane +: VALUE_BITS]),
      .out_valid(sum_valid[lane]),
      .y        (sum[VALUE_BITS*lane +: VALUE_BITS])
    );
  end

  // FOLD REGISTER, also the forwarding source
  for (genvar b = 0; b < 3; b++) begin : g_sum_beat
    logic                 sum_clk;
    logic [BEAT_BITS-1:0] beat_sum;

    gbp_clock_gate u_sum_gate (
      .clk      (clk),
      .rst_n    (1'b1),
      .enable   (stage_valid[OUT_STAGE + b]),
      .scan_en  (scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      beat_sum <= sum;
    end

    assign fold_sum[BEAT_BITS*b +: BEAT_BITS] = beat_sum;
  end

  // BELIEF ACCESSES: destination read in stage 0, write in WRITE_STAGE
  assign belief_enable = stage_valid[0] || stage_valid[WRITE_STAGE];
  assign belief_write = stage_valid[WRITE_STAGE];
  assign belief_row = stage_valid[WRITE_STAGE] ? stage_pose[WRITE_STAGE] : stage_pose[0];

  if (LATE_WRITE != 0) begin : g_late_write
    assign belief_data = fold_sum;
  end else begin : g_direct_write
    assign belief_data = {sum, fold_sum[2*BEAT_BITS-1:0]};
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (TRIGGER_INDEX + 1 < HISTORY && PENDING_INDEX < INFLIGHT_SLOTS)
        else $error("collector: pipeline longer than INFLIGHT_SLOTS covers");

      // Tile results arrive exactly where the issue history expects them.
      assert (final_valid == ((stage_valid[1] && stage_sweep[1]) || (stage_valid[2] && stage_sweep[2])))
        else $error("collector: tile result out of step with the issue history");

      assert (!(stage_valid[0] && stage_valid[WRITE_STAGE]))
        else $error("collector: belief read and write in one cycle");

      assert (sum_valid == {3{stage_valid[OUT_STAGE +: 3] != 3'd0}})
        else $error("collector: adder output out of step with the fold stages");

      // The registered selects follow the beat stages they were decoded for.
      for (int b = 0; b < 3; b++) begin
        assert (select_final[b] == (beat_active[b] && stage_sweep[BEAT_STAGE + b])
                && select_addend[b] == (beat_active[b] && !stage_sweep[BEAT_STAGE + b])
                && select_forward[b] == (beat_active[b] && stage_forward[BEAT_STAGE + b])
                && select_belief[b] == (beat_active[b] && !stage_forward[BEAT_STAGE + b]))
          else $error("collector: operand select of beat stage %0d out of step", b);
      end

      // A destination read meets a pending write to its row only when it
      // forwards from the update one slot ahead.
      if (stage_valid[0]) begin
        for (int k = 1; k < WRITE_STAGE; k++) begin
          if (stage_valid[k] && stage_pose[k] == stage_pose[0]) begin
            assert (k == SLOT_CYCLES && stage_forward[0])
              else $error("collector: belief %0d read with a fold pending and no forwarding", stage_pose[0]);
          end
        end
      end

      // A source read never meets a pending fold, since it has no forwarding.
      if (source_read) begin
        for (int i = 1; i <= CHECKED_INDEX; i++) begin
          assert (!(history_valid[i] && history_destination[i] == source_pose))
            else $error("collector: source belief %0d read with a fold pending", source_pose);
        end
      end
    end
  end

endmodule
