// Shared sizes and constants of the solver.
package gbp_pkg;

  // TILE
  localparam int CELLS_PER_ROW = 2;
  localparam int FMS_STAGES = 4;
  localparam int RCP_STAGES = 5;
  localparam int TILE_INTERVAL = 48;
  localparam int TILE_LATENCY = 63;
  localparam int TILE_SCAN_CHAINS = 16;

  // TOP
  localparam int NUM_TILES = 8;
  localparam int SLOT_CYCLES = 6;
  localparam int SCHED_WINDOW = 20;
  localparam int INFLIGHT_SLOTS = 15;
  localparam int OPERAND_MOUTH_STAGES = 1;  // band operand register to feeder
  localparam int RESULT_MOUTH_STAGES = 1;   // feeder result register to collector
  localparam int NUM_POSES = 64;
  localparam int NUM_FACTORS = 128;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + NUM_TILES * TILE_SCAN_CHAINS;

  // WIDTHS
  localparam int VALUE_BITS = 32;
  localparam int ROW_BITS = 512;
  localparam int GAUSSIAN_BITS = 9 * VALUE_BITS;
  localparam int STREAM_BITS = 256;

  // FP32 CONSTANTS
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] FP_MINUS_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_CANONICAL_NAN = 32'h7FC0_0000;

endpackage
