// Unit testbench of the fused multiply-subtract cell against model vectors.
module tb_fms;

  localparam int MAX_CASES = 1 << 19;
  localparam int LATENCY = gbp_pkg::FMS_STAGES;
  localparam logic [127:0] END_MARKER = '1;
  localparam time PERIOD = 1000;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [31:0]  a;
  logic [31:0]  b;
  logic [31:0]  c;
  logic         out_valid;
  logic [31:0]  y;

  logic [127:0] vectors [MAX_CASES];
  int           case_count;
  int           issued;
  int           checked;
  int           failures;
  int           pending_case [$];
  time          pending_time [$];
  string        vector_file;

  gbp_fms dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .a        (a),
    .b        (b),
    .c        (c),
    .out_valid(out_valid),
    .y        (y)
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
            $display("FAIL case %0d: a=%08x b=%08x c=%08x y=%08x expected %08x", index,
                     vectors[index][127:96], vectors[index][95:64], vectors[index][63:32], y, expected);
          end
        end
        checked++;
      end
    end
  end

  task automatic issue(input int index);
    in_valid = 1'b1;
    a = vectors[index][127:96];
    b = vectors[index][95:64];
    c = vectors[index][63:32];
    pending_case.push_back(index);
    pending_time.push_back($time);
  endtask

  task automatic idle();
    in_valid = 1'b0;
    a = $urandom();
    b = $urandom();
    c = $urandom();
  endtask

  // STIMULUS
  initial begin
    int next;
    int reset_at;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/fms_vectors.hex";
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
      $display("FAIL tb_fms: no readable vectors in %s", vector_file);
      $finish;
    end

    issued = 0;
    checked = 0;
    failures = 0;
    rst_n = 1'b0;
    idle();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Bubbles of random length between operations, and back-to-back runs.
    // One reset in mid-stream drops the operations in flight, which are sent
    // again afterwards.
    next = 0;
    reset_at = case_count / 2;
    while (next < case_count) begin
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
      end else if ($urandom_range(7) == 0) begin
        idle();
      end else begin
        issue(next);
        next++;
        issued++;
      end
    end
    @(negedge clk);
    idle();
    repeat (LATENCY + 2) @(negedge clk);

    if (pending_case.size() != 0) begin
      failures++;
      $display("FAIL tb_fms: %0d results missing", pending_case.size());
    end
    if (failures == 0 && checked == case_count) begin
      $display("PASS tb_fms: %0d of %0d cases match the model", checked, case_count);
    end else begin
      $display("FAIL tb_fms: %0d failures, %0d of %0d cases checked", failures, checked, case_count);
    end
    $finish;
  end

endmodule
