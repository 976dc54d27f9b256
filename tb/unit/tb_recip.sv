// Unit testbench of the pivot reciprocal against model vectors.
module tb_recip;

  localparam int MAX_CASES = 1 << 24;
  localparam int LATENCY = gbp_pkg::RCP_STAGES;
  localparam int MIXED_CASES = 50000;
  localparam logic [63:0] END_MARKER = '1;
  localparam time PERIOD = 1000;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] x;
  logic        out_valid;
  logic [31:0] y;

  logic [63:0] vectors [MAX_CASES];
  int          case_count;
  int          checked;
  int          failures;
  int          pending_case [$];
  time         pending_time [$];
  time         first_result;
  time         last_result;
  string       vector_file;

  gbp_recip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .x         (x),
    .out_valid (out_valid),
    .y         (y)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // RESULT CHECK
  // Inputs change and outputs are sampled at the falling edge, away from the
  // gated clocks, because the simulator orders a process resumed at the
  // rising edge before the clock gates.
  always @(negedge clk) begin
    if (out_valid) begin
      if (pending_case.size() == 0) begin
        failures++;
        $display("FAIL at %0t: out_valid with no operation in flight", $time);
      end else begin
        int index;
        time issue_time;
        logic [31:0] expected;
        index = pending_case.pop_front();
        issue_time = pending_time.pop_front();
        expected = vectors[index][31:0];
        if ($time - issue_time != LATENCY * PERIOD) begin
          failures++;
          $display("FAIL case %0d: result after %0t", index, $time - issue_time);
        end
        if (y !== expected) begin
          failures++;
          if (failures <= 20) begin
            $display("FAIL case %0d: x=%08x y=%08x expected %08x", index, vectors[index][63:32], y, expected);
          end
        end
        if (checked == 0) begin
          first_result = $time;
        end
        last_result = $time;
        checked++;
      end
    end
  end

  task automatic issue(input int index);
    in_valid = 1'b1;
    x = vectors[index][63:32];
    pending_case.push_back(index);
    pending_time.push_back($time);
  endtask

  task automatic idle();
    in_valid = 1'b0;
    x = $urandom();
  endtask

  // STIMULUS
  initial begin
    int next;
    int streamed;
    int mixed;
    int reset_at;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/recip_vectors.hex";
    end
    for (int i = 0; i < MAX_CASES; i++) begin
      vectors[i] = END_MARKER;
    end
    $readmemh(vector_file, vectors);
    case_count = 0;
    while (case_count < MAX_CASES && vectors[case_count] !== END_MARKER) begin
      case_count++;
    end
    if (case_count == 0 || case_count == MAX_CASES) begin
      $display("FAIL tb_recip: no readable vectors in %s", vector_file);
      $finish;
    end

    checked = 0;
    failures = 0;
    rst_n = 1'b0;
    idle();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every case back to back, one operand each cycle
    for (next = 0; next < case_count; next++) begin
      @(negedge clk);
      issue(next);
    end
    @(negedge clk);
    idle();
    repeat (LATENCY + 2) @(negedge clk);
    streamed = checked;
    if (streamed != case_count || last_result - first_result != (case_count - 1) * PERIOD) begin
      failures++;
      $display("FAIL tb_recip: %0d results over %0t for %0d back-to-back cases", streamed,
               last_result - first_result + PERIOD, case_count);
    end

    // The first cases again with random bubbles. One reset in mid-stream
    // drops the operations in flight, which are sent again afterwards.
    mixed = case_count < MIXED_CASES ? case_count : MIXED_CASES;
    next = 0;
    reset_at = mixed / 2;
    while (next < mixed) begin
      @(negedge clk);
      if (next == reset_at && pending_case.size() > 0) begin
        idle();
        rst_n = 1'b0;
        @(negedge clk);
        next = pending_case[0];
        pending_case.delete();
        pending_time.delete();
        reset_at = -1;
        rst_n = 1'b1;
      end else if ($urandom_range(3) == 0) begin
        idle();
      end else begin
        issue(next);
        next++;
      end
    end
    @(negedge clk);
    idle();
    repeat (LATENCY + 2) @(negedge clk);

    if (pending_case.size() != 0) begin
      failures++;
      $display("FAIL tb_recip: %0d results missing", pending_case.size());
    end
    if (failures == 0 && checked == streamed + mixed) begin
      $display("PASS tb_recip: %0d cases back to back and %0d with bubbles and a reset match the model, latency %0d",
               streamed, checked - streamed, LATENCY);
    end else begin
      $display("FAIL tb_recip: %0d failures, %0d back to back and %0d mixed of %0d cases checked", failures,
               streamed, checked - streamed, case_count);
    end
    $finish;
  end

endmodule
