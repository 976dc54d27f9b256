`timescale 1ns/1ps

module gbp_tile_tb;

  import gbp_pkg::*;

  localparam int MAX_MESSAGES = 1024;
  localparam int HAND_CASE_SLOTS = 32;
  localparam int PIVOT_SWEEP_MESSAGES = 500;
  localparam int BEATS = 5;
  localparam int RESULT_LIMIT = 200;          // cycles from beat 0 to the change, before a result counts as lost
  localparam int QUIET_CYCLES = 120;
  localparam int ERROR_LIMIT = 20;
  localparam longint WATCHDOG_CYCLES = 60000;

  // CLOCK AND DEVICE
  real period_ns;
  string test_name;
  int unsigned seed;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic op_ready;
  logic op_valid = 1'b0;
  logic op_dir = 1'b0;
  logic [ROW_BITS-1:0] op_data = '0;
  logic res_valid;
  logic [GAUSSIAN_BITS-1:0] res_data;
  logic scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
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

  // MESSAGE TABLE
  // Entries below file_count come from the model's vectors, the rest are
  // worked out in this bench.
  logic [31:0]              count_file [0:0];
  logic                     dir_file [0:MAX_MESSAGES-1];
  logic [ROW_BITS-1:0]      op_file [0:BEATS*MAX_MESSAGES-1];
  logic [GAUSSIAN_BITS-1:0] res_file [0:2*MAX_MESSAGES-1];

  int                       file_count;
  int                       message_count;
  logic                     message_dir [0:MAX_MESSAGES-1];
  logic [ROW_BITS-1:0]      message_beat [0:MAX_MESSAGES-1][0:BEATS-1];
  logic [GAUSSIAN_BITS-1:0] message_new [0:MAX_MESSAGES-1];
  logic [GAUSSIAN_BITS-1:0] message_change [0:MAX_MESSAGES-1];
  string                    message_name [0:MAX_MESSAGES-1];

  // CHECKER STATE
  longint cycle = 0;
  bit     reset_plan [longint];
  int     dropped = 0;
  int     errors = 0;
  int     sent = 0;
  int     checked = 0;
  int     junk_mode = 0;
  int     drive_index = -1;

  typedef struct {
    int     index;
    longint accepted;
  } pending_t;

  pending_t pending [$];
  pending_t current;
  bit       expect_change = 0;
  bit       reset_seen = 0;
  logic     rst_previous = 1'b0;
  longint   next_ready = -1;
  longint   last_accept = -1;
  int       latency_min = 0;
  int       latency_max = 0;
  int       interval_min = 0;
  int       interval_max = 0;
  int       interval_count = 0;
  bit       interval_open = 0;

  bit stopped = 0;

  task automatic fail(input string text);
    if (stopped) return;
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, text);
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

  // VALUE HELPERS
  function automatic logic [31:0] value_of(input logic [GAUSSIAN_BITS-1:0] row, input int i);
    return row[32*i +: 32];
  endfunction

  function automatic int factor_position(input int i, input int j);
    int row_start = 6;
    for (int r = 0; r < i; r++) begin
      row_start += 6 - r;
    end
    return row_start + (j - i);
  endfunction

  function automatic logic [GAUSSIAN_BITS-1:0] gaussian(input logic [31:0] values [9]);
    logic [GAUSSIAN_BITS-1:0] row = '0;
    for (int i = 0; i < 9; i++) begin
      row[32*i +: 32] = values[i];
    end
    return row;
  endfunction

  // Beats as the top's stores deliver them: Gaussian rows in [287:0], factor
  // values 0 to 15 in row 0, values 16 to 26 and the header in row 1.
  task automatic add_hand_case(input string name, input logic direction, input logic [31:0] belief [9],
                               input logic [31:0] to_source [9], input logic [31:0] factor [27],
                               input logic [31:0] to_destination [9], input logic [31:0] new_message [9],
                               input logic [31:0] change [9]);
    int k = message_count;
    logic [ROW_BITS-1:0] row0 = '0;
    logic [ROW_BITS-1:0] row1 = '0;
    for (int i = 0; i < 16; i++) begin
      row0[32*i +: 32] = factor[i];
    end
    for (int i = 16; i < 27; i++) begin
      row1[32*(i-16) +: 32] = factor[i];
    end
    row1[383:352] = 32'h0000_1081;  // poses 1 and 2, valid
    message_name[k] = name;
    message_dir[k] = direction;
    message_beat[k][0] = {{(ROW_BITS-GAUSSIAN_BITS){1'b0}}, gaussian(belief)};
    message_beat[k][1] = {{(ROW_BITS-GAUSSIAN_BITS){1'b0}}, gaussian(to_source)};
    message_beat[k][2] = row0;
    message_beat[k][3] = row1;
    message_beat[k][4] = {{(ROW_BITS-GAUSSIAN_BITS){1'b0}}, gaussian(to_destination)};
    message_new[k] = gaussian(new_message);
    message_change[k] = gaussian(change);
    message_count++;
  endtask

  // HAND-WORKED CASES
  // Base system: source pivot 2 coupled by -1 to destination variable 0
  // (precision 2), information 1 on the pivot, unit diagonal elsewhere, every
  // other input +0. Eliminating gives information 0.5 and precision 1.5.
  localparam logic [31:0] P0 = 32'h0000_0000;
  localparam logic [31:0] M0 = 32'h8000_0000;
  localparam logic [31:0] HALF = 32'h3F00_0000;
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] ONE_HALF = 32'h3FC0_0000;
  localparam logic [31:0] TWO = 32'h4000_0000;
  localparam logic [31:0] TWO_HALF = 32'h4020_0000;
  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  task automatic build_hand_cases();
    logic [31:0] zero9 [9];
    logic [31:0] factor [27];
    logic [31:0] belief [9];
    logic [31:0] old [9];
    logic [31:0] expect_new [9];
    logic [31:0] expect_change [9];
    logic [31:0] all_nan [9];

    foreach (zero9[i]) zero9[i] = P0;
    foreach (all_nan[i]) all_nan[i] = QNAN;

    // product sign, source first
    foreach (factor[i]) factor[i] = P0;
    factor[0] = ONE;
    factor[factor_position(0, 0)] = TWO;
    factor[factor_position(0, 3)] = 32'hBF80_0000;
    factor[factor_position(3, 3)] = TWO;
    factor[factor_position(1, 1)] = ONE;
    factor[factor_position(2, 2)] = ONE;
    factor[factor_position(4, 4)] = ONE;
    factor[factor_position(5, 5)] = ONE;
    expect_new = '{HALF, P0, P0, ONE_HALF, P0, P0, ONE, P0, ONE};
    add_hand_case("product sign, dir 0", 1'b0, zero9, zero9, factor, zero9, expect_new, expect_new);

    // product sign, source second: the same system with the poses exchanged
    foreach (factor[i]) factor[i] = P0;
    factor[3] = ONE;
    factor[factor_position(3, 3)] = TWO;
    factor[factor_position(0, 3)] = 32'hBF80_0000;
    factor[factor_position(0, 0)] = TWO;
    factor[factor_position(1, 1)] = ONE;
    factor[factor_position(2, 2)] = ONE;
    factor[factor_position(4, 4)] = ONE;
    factor[factor_position(5, 5)] = ONE;
    add_hand_case("product sign, dir 1", 1'b1, zero9, zero9, factor, zero9, expect_new, expect_new);

    // zero pivot: the multipliers are NaN or infinite, every result NaN
    foreach (factor[i]) factor[i] = P0;
    factor[0] = ONE;
    factor[factor_position(0, 3)] = 32'hBF80_0000;
    factor[factor_position(3, 3)] = TWO;
    factor[factor_position(1, 1)] = ONE;
    factor[factor_position(2, 2)] = ONE;
    factor[factor_position(4, 4)] = ONE;
    factor[factor_position(5, 5)] = ONE;
    add_hand_case("zero pivot", 1'b0, zero9, zero9, factor, zero9, all_nan, all_nan);

    // negative pivot -2 with coupling +1: 2 - 1*1/(-2) = 2.5, information 0.5
    factor[factor_position(0, 0)] = 32'hC000_0000;
    factor[factor_position(0, 3)] = ONE;
    expect_new = '{HALF, P0, P0, TWO_HALF, P0, P0, ONE, P0, ONE};
    add_hand_case("negative pivot", 1'b0, zero9, zero9, factor, zero9, expect_new, expect_new);

    // signed zeros: -0 in L12 of the destination survives every update, and
    // the change of -0 and +0 is -0, of +0 and -0 is +0
    factor[factor_position(0, 0)] = TWO;
    factor[factor_position(0, 3)] = 32'hBF80_0000;
    factor[factor_position(4, 5)] = M0;
    old = zero9;
    old[4] = M0;
    old[8] = M0;
    expect_new = '{HALF, P0, P0, ONE_HALF, P0, P0, ONE, M0, ONE};
    expect_change = '{HALF, P0, P0, ONE_HALF, P0, P0, ONE, M0, ONE};
    add_hand_case("signed zeros", 1'b0, zero9, zero9, factor, old, expect_new, expect_change);

    // NaN with a payload in the source belief reaches only the information vector
    factor[factor_position(4, 5)] = P0;
    belief = zero9;
    belief[0] = 32'hFFC1_2345;
    expect_new = '{QNAN, QNAN, QNAN, ONE_HALF, P0, P0, ONE, P0, ONE};
    add_hand_case("NaN belief", 1'b0, belief, zero9, factor, zero9, expect_new, expect_new);

    // subnormal inputs read as zeros, and tiny changes flush to signed zeros
    belief = zero9;
    belief[3] = 32'h0000_0003;
    factor[4] = 32'h0000_0001;
    factor[5] = 32'h00C0_0000;
    old = zero9;
    old[1] = 32'h8000_0005;
    old[2] = 32'h00C0_0001;
    old[3] = 32'h807F_FFFF;
    expect_new = '{HALF, P0, 32'h00C0_0000, ONE_HALF, P0, P0, ONE, P0, ONE};
    expect_change = '{HALF, P0, M0, ONE_HALF, P0, P0, ONE, P0, ONE};
    add_hand_case("subnormals", 1'b0, belief, zero9, factor, old, expect_new, expect_change);
  endtask

  // ARITHMETIC CASES
  function automatic int joint_position(input logic direction, input int i, input int j);
    int first = direction ? (i + 3) % 6 : i;
    int second = direction ? (j + 3) % 6 : j;
    return (first <= second) ? factor_position(first, second) : factor_position(second, first);
  endfunction

  function automatic int vector_position(input logic direction, input int i);
    return direction ? (i + 3) % 6 : i;
  endfunction

  // -2^(position - 46), the rounding error of a product of two significands
  // 1 + 2^(m-23) and 1 + 2^(n-23) with m + n = position
  function automatic logic [31:0] rounding_error(input int position);
    return {1'b1, 8'(81 + position), 23'd0};
  endfunction

  // Correctly rounded 1/x of a normal x. The quotient of a significand other
  // than a power of two never ends, so rounding up on the first bit below the
  // significand is round to nearest.
  function automatic logic [31:0] reciprocal(input logic [31:0] x);
    logic [63:0] quotient;
    logic [23:0] rounded;
    int exponent;
    if (x[22:0] == 23'd0) begin
      rounded = 24'h80_0000;
      exponent = 254 - int'(x[30:23]);
    end else begin
      quotient = (64'd1 << 48) / {40'd0, 1'b1, x[22:0]};
      rounded = 24'((quotient + 64'd1) >> 1);
      exponent = 253 - int'(x[30:23]);
    end
    if (exponent <= 0) begin
      return {x[31], 31'd0};
    end
    return {x[31], 8'(exponent), rounded[22:0]};
  endfunction

  // A destination entry of +0 less r * 1, which is +0 for a flushed r
  function automatic logic [31:0] exposed(input logic [31:0] r);
    return (r[30:0] == 31'd0) ? P0 : {~r[31], r[30:0]};
  endfunction

  // Source pivots of 1 and couplings 1 + 2^(m-23) from source variable 0 to
  // the destination variables. Each destination entry and information value
  // holds the rounded product of its two terms, so every update of the first
  // pivot step cancels all but that product's exact rounding error.
  task automatic add_product_error_case(input logic direction, input int offset [3], input int eta_offset);
    logic [31:0] zero9 [9];
    logic [31:0] factor [27];
    logic [31:0] expect_new [9];
    foreach (zero9[i]) zero9[i] = P0;
    foreach (factor[i]) factor[i] = P0;
    for (int k = 0; k < 3; k++) begin
      factor[joint_position(direction, k, k)] = ONE;
    end
    factor[vector_position(direction, 0)] = ONE | (32'd1 << eta_offset);
    for (int m = 0; m < 3; m++) begin
      factor[joint_position(direction, 0, m + 3)] = ONE | (32'd1 << offset[m]);
      factor[vector_position(direction, m + 3)] = ONE + (32'd1 << offset[m]) + (32'd1 << eta_offset);
      for (int n = m; n < 3; n++) begin
        factor[joint_position(direction, m + 3, n + 3)] = ONE + (32'd1 << offset[m]) + (32'd1 << offset[n]);
      end
    end
    for (int i = 0; i < 3; i++) begin
      expect_new[i] = rounding_error(offset[i] + eta_offset);
    end
    expect_new[3] = rounding_error(2 * offset[0]);
    expect_new[4] = rounding_error(offset[0] + offset[1]);
    expect_new[5] = rounding_error(offset[0] + offset[2]);
    expect_new[6] = rounding_error(2 * offset[1]);
    expect_new[7] = rounding_error(offset[1] + offset[2]);
    expect_new[8] = rounding_error(2 * offset[2]);
    add_hand_case($sformatf("product error %0d %0d %0d %0d, dir %0d", offset[0], offset[1], offset[2], eta_offset,
                            direction), direction, zero9, zero9, factor, zero9, expect_new, expect_new);
  endtask

  // A coupling of 1 from each source pivot to its own destination variable,
  // all else +0. The three pivot steps then leave the negated reciprocals in
  // the destination's L00, L11 and L22.
  task automatic add_pivot_case(input string name, input logic direction, input logic [31:0] pivot [3]);
    logic [31:0] zero9 [9];
    logic [31:0] factor [27];
    logic [31:0] expect_new [9];
    foreach (zero9[i]) zero9[i] = P0;
    foreach (factor[i]) factor[i] = P0;
    for (int k = 0; k < 3; k++) begin
      factor[joint_position(direction, k, k)] = pivot[k];
      factor[joint_position(direction, k, k + 3)] = ONE;
    end
    foreach (expect_new[i]) expect_new[i] = P0;
    expect_new[3] = exposed(reciprocal(pivot[0]));
    expect_new[6] = exposed(reciprocal(pivot[1]));
    expect_new[8] = exposed(reciprocal(pivot[2]));
    add_hand_case(name, direction, zero9, zero9, factor, zero9, expect_new, expect_new);
  endtask

  function automatic logic [31:0] random_pivot();
    return {1'($urandom), 8'($urandom_range(1, 252)), 23'($urandom)};
  endfunction

  task automatic build_arithmetic_cases();
    add_product_error_case(1'b0, '{0, 1, 2}, 3);
    add_product_error_case(1'b1, '{0, 1, 2}, 3);
    add_product_error_case(1'b0, '{2, 3, 4}, 5);
    add_product_error_case(1'b1, '{2, 3, 4}, 5);
    add_product_error_case(1'b0, '{5, 7, 9}, 11);
    add_product_error_case(1'b1, '{5, 7, 9}, 11);

    // powers of two at both ends of the range, and pivots above 2^126, whose
    // reciprocals flush to zero
    add_pivot_case("pivot powers of two", 1'b0, '{32'h3F80_0000, 32'h0080_0000, 32'h7E80_0000});
    add_pivot_case("pivot flush", 1'b1, '{32'h7F00_0000, 32'hFE80_0001, 32'h7F7F_FFFF});

    // both sides of the boundaries between rows 0 and 1, 1 and 2, and 3 and 4
    // of the digit selection table
    add_pivot_case("pivot row ends", 1'b0, '{32'h3F8F_FFFF, 32'hBF9F_FFFF, 32'h3FBF_FFFF});
    add_pivot_case("pivot row starts", 1'b1, '{32'h3F90_0000, 32'hBFA0_0000, 32'hC0C0_0000});

    // The twelfth quotient digit of these divisors follows a digit of -2, and
    // its selection against the upper limit turns on a carry from bit 5
    // through bit 6 of the remainder estimate.
    add_pivot_case("pivot selection carry", 1'b0, '{32'h5288_010D, 32'h331C_0584, 32'h102E_000F});
    add_pivot_case("pivot selection carry", 1'b1, '{32'h61D8_00A2, 32'h1368_036F, 32'hB5AE_0085});
  endtask

  task automatic load_vectors();
    count_file[0] = 0;
    $readmemh("tests/cases/tile_count.hex", count_file);
    $readmemh("tests/cases/tile_dir.hex", dir_file);
    $readmemh("tests/cases/tile_op.hex", op_file);
    $readmemh("tests/cases/tile_res.hex", res_file);
    file_count = int'(count_file[0]);
    if (file_count <= 0 || file_count > MAX_MESSAGES - HAND_CASE_SLOTS - PIVOT_SWEEP_MESSAGES) begin
      $display("ERROR tile vectors not read (count %0d)", file_count);
      $display("BENCH FAIL");
      $finish;
    end
    for (int k = 0; k < file_count; k++) begin
      message_name[k] = $sformatf("vector %0d", k);
      message_dir[k] = dir_file[k];
      for (int b = 0; b < BEATS; b++) begin
        message_beat[k][b] = op_file[BEATS*k + b];
      end
      message_new[k] = res_file[2*k];
      message_change[k] = res_file[2*k + 1];
    end
    message_count = file_count;
    build_hand_cases();
  endtask

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // DRIVER
  // Inputs change a quarter period after the edge and are read by the
  // monitor at three quarters, so neither races the device's flops.
  task automatic drive_point();
    @(posedge clk_core);
    #(period_ns * 0.25);
  endtask

  task automatic drive_idle();
    if (junk_mode != 0) begin
      op_valid = (op_ready !== 1'b1) ? 1'($urandom_range(0, 1)) : 1'b0;
      op_dir = 1'($urandom_range(0, 1));
      for (int w = 0; w < ROW_BITS / 32; w++) begin
        op_data[32*w +: 32] = $urandom;
      end
    end else begin
      op_valid = 1'b0;
      op_dir = 1'b0;
      op_data = '0;
    end
  endtask

  task automatic wait_ready();
    forever begin
      drive_point();
      if (op_ready === 1'b1) begin
        break;
      end
      drive_idle();
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      drive_point();
      drive_idle();
    end
  endtask

  // Send message k at the next op_ready. With cut_beat >= 0, rst_n is
  // asserted at that beat for cut_length cycles.
  task automatic send(input int k, input int cut_beat = -1, input int cut_length = 1);
    wait_ready();
    if (cut_beat >= 0) begin
      plan_reset(cycle + cut_beat, cut_length);
    end
    for (int b = 0; b < BEATS; b++) begin
      if (b > 0) begin
        drive_point();
      end
      drive_index = k;
      op_valid = (b == 0) ? 1'b1 : (junk_mode != 0 ? 1'($urandom_range(0, 1)) : 1'b0);
      op_dir = (b == 0) ? message_dir[k] : (junk_mode != 0 ? 1'($urandom_range(0, 1)) : 1'b0);
      op_data = message_beat[k][b];
    end
  endtask

  task automatic frame_without_message();
    wait_ready();
    drive_idle();
    op_valid = 1'b0;
  endtask

  // RESET
  // rst_n follows a plan of cycles, driven just after the data, so that a
  // sequence can place a reset at any beat while the driver goes on.
  task automatic plan_reset(input longint first, input int length);
    for (int i = 0; i < length; i++) begin
      reset_plan[first + i] = 1'b1;
    end
  endtask

  always @(posedge clk_core) begin
    #(period_ns * 0.3);
    rst_n = reset_plan.exists(cycle) ? 1'b0 : 1'b1;
  end

  task automatic reset_for(input int length);
    plan_reset(cycle + 1, length);
    idle_cycles(length + 1);
  endtask

  task automatic reset_at(input longint target, input int length);
    plan_reset(target, length);
    while (cycle < target + length) begin
      idle_cycles(1);
    end
  endtask

  task automatic drain();
    int waited = 0;
    while ((pending.size() != 0 || expect_change) && waited < RESULT_LIMIT + 10) begin
      idle_cycles(1);
      waited++;
    end
    idle_cycles(QUIET_CYCLES);
  endtask

  // MONITOR
  task automatic compare(input string what, input logic [GAUSSIAN_BITS-1:0] got,
                         input logic [GAUSSIAN_BITS-1:0] expected, input int k);
    string source = (k < file_count) ? "model vector" : "hand-worked";
    if (got !== expected) begin
      for (int i = 0; i < 9; i++) begin
        if (value_of(got, i) !== value_of(expected, i)) begin
          fail($sformatf("%s (%s, dir %0d) %s value %0d: got %08h, expected %08h", message_name[k], source,
                         message_dir[k], what, i, value_of(got, i), value_of(expected, i)));
        end
      end
    end
  endtask

  task automatic note_latency(input int latency);
    if (latency != TILE_LATENCY) begin
      fail($sformatf("latency %0d cycles, TILE_LATENCY is %0d", latency, TILE_LATENCY));
    end
    if (checked == 0) begin
      latency_min = latency;
      latency_max = latency;
    end else if (latency != latency_min || latency != latency_max) begin
      fail($sformatf("latency %0d differs from the earlier %0d to %0d", latency, latency_min, latency_max));
    end
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
  endtask

  always @(posedge clk_core) begin
    #(period_ns * 0.75);
    monitor_cycle();
  end

  task automatic monitor_cycle();
    // op_ready: never in reset, then exactly every TILE_INTERVAL cycles from
    // the cycle after the first sampled high rst_n
    if (reset_seen) begin
      if (rst_previous === 1'b0) begin
        if (op_ready !== 1'b0) fail("op_ready high while the tile is in reset");
        if (res_valid !== 1'b0) fail("res_valid high while the tile is in reset");
        if (rst_n === 1'b1) next_ready = cycle + 1;
      end else begin
        if (op_ready !== (cycle == next_ready)) begin
          fail($sformatf("op_ready is %b, expected %b (next ready cycle %0d)", op_ready, cycle == next_ready, next_ready));
        end
        if (cycle == next_ready) next_ready += TILE_INTERVAL;
      end
    end

    // results, before this cycle's reset drops what is in flight
    if (reset_seen && rst_previous === 1'b1) begin
      if (expect_change) begin
        if (res_valid !== 1'b1) begin
          fail($sformatf("%s: change beat missing after the new message", message_name[current.index]));
        end else begin
          compare("change", res_data, message_change[current.index], current.index);
          note_latency(int'(cycle - current.accepted + 1));
          checked++;
        end
        expect_change = 0;
      end else if (res_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail("res_valid with no message in flight (stale or spurious result)");
        end else begin
          current = pending.pop_front();
          compare("new message", res_data, message_new[current.index], current.index);
          expect_change = 1;
        end
      end else if (res_valid !== 1'b0) begin
        fail("res_valid is unknown");
      end
      if (pending.size() != 0 && cycle - pending[0].accepted + 1 > RESULT_LIMIT) begin
        fail($sformatf("%s accepted in cycle %0d gave no result within %0d cycles",
                       message_name[pending[0].index], pending[0].accepted, RESULT_LIMIT));
        void'(pending.pop_front());
      end
    end

    // acceptance
    if (rst_n === 1'b1 && op_ready === 1'b1 && op_valid === 1'b1) begin
      if (drive_index < 0) begin
        fail("internal: op_valid with no message index");
      end else begin
        pending.push_back('{drive_index, cycle});
        sent++;
        if (interval_open && last_accept >= 0) begin
          if (interval_count == 0 || cycle - last_accept < interval_min) interval_min = int'(cycle - last_accept);
          if (interval_count == 0 || cycle - last_accept > interval_max) interval_max = int'(cycle - last_accept);
          interval_count++;
        end
        last_accept = cycle;
      end
    end
    if (op_ready === 1'b1 && op_valid === 1'b1) drive_index = -1;

    // a sampled low rst_n drops every message in flight
    if (rst_n === 1'b0) begin
      reset_seen = 1;
      dropped += pending.size() + int'(expect_change);
      pending.delete();
      expect_change = 0;
      interval_open = 0;
      last_accept = -1;
    end
    rst_previous = rst_n;
  endtask

  // SEQUENCES
  task automatic send_range(input int first, input int last);
    for (int k = first; k <= last; k++) begin
      send(k);
    end
  endtask

  task automatic shuffled(ref int order [$]);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j = $urandom_range(0, i);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endtask

  task automatic run_back_to_back();
    interval_open = 1;
    send_range(0, message_count - 1);
    drain();
    if (interval_count != message_count - 1) begin
      fail($sformatf("%0d intervals measured for %0d messages", interval_count, message_count));
    end
    $display("FIGURE interval_cycles %0d", interval_max);
    if (interval_min != interval_max) begin
      fail($sformatf("accepted messages %0d to %0d cycles apart at full rate", interval_min, interval_max));
    end
  endtask

  task automatic run_directed();
    // hand-worked cases alone, then among model vectors with junk between beats
    build_arithmetic_cases();
    send_range(file_count, message_count - 1);
    drain();
    junk_mode = 1;
    for (int k = file_count; k < message_count; k++) begin
      send(k);
      send($urandom_range(0, file_count - 1));
    end
    for (int k = file_count - 1; k >= 0; k--) begin
      send(k);
    end
    drain();

    // random normal pivots, back to back
    for (int n = 0; n < PIVOT_SWEEP_MESSAGES; n++) begin
      logic [31:0] pivot [3];
      foreach (pivot[k]) pivot[k] = random_pivot();
      add_pivot_case($sformatf("pivot sweep %0d", n), 1'($urandom), pivot);
      send(message_count - 1);
    end
    drain();
  endtask

  task automatic run_idle();
    int order [$];
    junk_mode = 1;
    repeat (12) frame_without_message();
    drain();
    for (int k = 0; k < message_count; k++) begin
      order.push_back(k);
    end
    shuffled(order);
    foreach (order[i]) begin
      repeat ($urandom_range(0, 2) == 0 ? $urandom_range(1, 3) : 0) frame_without_message();
      send(order[i]);
    end
    repeat (6) frame_without_message();
    drain();
  endtask

  task automatic run_reset();
    int latency;
    junk_mode = 0;

    // reset at each beat of a message, one cycle and four cycles long
    send_range(0, 2);
    for (int b = 0; b < BEATS; b++) begin
      send(3 + b, b, (b % 2 == 0) ? 1 : 4);
      send_range(10 + 2 * b, 11 + 2 * b);
    end
    drain();

    // reset with two messages deep in the pipeline
    send_range(20, 21);
    idle_cycles(30);
    reset_for(5);
    send_range(22, 25);
    drain();

    // reset in the cycle of the new-message beat: the change must not follow
    latency = latency_max;
    send(26);
    reset_at(last_accept + latency - 2, 1);
    send_range(27, 28);
    drain();

    // reset in the cycle of the change beat
    send(29);
    reset_at(last_accept + latency - 1, 2);
    send_range(30, 31);
    drain();

    // reset in the op_ready cycle itself: the offered message is not taken
    send(32, 0, 1);
    send_range(33, 34);

    // short resets at random points of a back-to-back stream
    junk_mode = 1;
    for (int i = 0; i < 6; i++) begin
      plan_reset(cycle + $urandom_range(2, 2 * TILE_INTERVAL), $urandom_range(1, 3));
      send_range(35 + 3 * i, 37 + 3 * i);
    end
    send_range(file_count, message_count - 1);
    drain();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "back_to_back";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    load_vectors();
    fork
      begin
        #(period_ns * WATCHDOG_CYCLES);
        fail("watchdog: the run did not finish");
        finish_run();
      end
    join_none
    $display("tile bench: test %s, seed %0d, %0d model vectors, %0d hand-worked cases", test_name, seed, file_count,
             message_count - file_count);

    // startup reset
    plan_reset(0, 5);
    idle_cycles(6);

    case (test_name)
      "back_to_back": run_back_to_back();
      "directed":     run_directed();
      "idle":         run_idle();
      "reset":        run_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (sent == 0) fail("no message was sent");
    if (checked + dropped != sent) begin
      fail($sformatf("%0d messages accepted, %0d checked, %0d dropped by a reset", sent, checked, dropped));
    end
    if (pending.size() != 0) fail($sformatf("%0d messages still without a result", pending.size()));
    $display("%0d messages checked, %0d dropped by a reset, latency %0d to %0d cycles", checked, dropped, latency_min, latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    finish_run();
  end

endmodule
