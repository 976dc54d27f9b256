// Modulo schedule of the message tile, written by model/schedule.py.
module gbp_tile_schedule import gbp_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [5:0] slot,
  input  logic [CELLS_PER_ROW-1:0][5:0] fms_slot,
  input  logic [5:0] rcp_slot,
  input  logic direction,
  input  logic [1:0] current_valid,
  input  logic [15:0][31:0] beat_value,
  input  logic [CELLS_PER_ROW-1:0][31:0] fms_result,
  input  logic [31:0] rcp_result,
  output logic [CELLS_PER_ROW-1:0][2:0][31:0] fms_fetch_value,
  output logic [CELLS_PER_ROW-1:0][2:0] fms_fetch_load,
  output logic [CELLS_PER_ROW-1:0][2:0][CELLS_PER_ROW+1:0] fms_next_select,
  output logic [CELLS_PER_ROW-1:0][1:0] fms_next_issue,
  output logic [CELLS_PER_ROW+1:0] rcp_next_select,
  output logic [1:0] rcp_next_issue,
  output logic [8:0][31:0] result_next,
  output logic [8:0] result_load,
  output logic result_valid_next
);

  // Latency 63 cycles at TILE_INTERVAL = 48, FMS_STAGES = 4, RCP_STAGES = 5, CELLS_PER_ROW = 2
  localparam int WORDS = 58;

  logic [WORDS-1:0][31:0] word_value;
  logic [WORDS-1:0][31:0] word_next;
  logic [WORDS-1:0] word_load;

  // WORDS
  for (genvar i = 0; i < WORDS; i++) begin : g_word
    gbp_tile_word u_word (
      .clk,
      .rst_n,
      .scan_en,
      .load (word_load[i]),
      .next (word_next[i]),
      .value(word_value[i])
    );
  end

  // WORD WRITES
  assign word_load[0] = slot == 6'd5;
  assign word_next[0] = beat_value[3];

  assign word_load[1] = slot == 6'd5;
  assign word_next[1] = beat_value[5];

  assign word_load[2] = slot == 6'd5;
  assign word_next[2] = beat_value[1];

  assign word_load[3] = slot == 6'd5;
  assign word_next[3] = beat_value[2];

  assign word_load[4] = slot == 6'd5;
  assign word_next[4] = beat_value[7];

  assign word_load[5] = slot == 6'd5;
  assign word_next[5] = beat_value[4];

  assign word_load[6] = slot == 6'd5;
  assign word_next[6] = beat_value[0];

  assign word_load[7] = slot == 6'd5;
  assign word_next[7] = beat_value[6];

  assign word_load[8] = slot == 6'd1 || slot == 6'd5;
  always_comb begin
    case (slot)
      6'd5: word_next[8] = beat_value[8];
      default: word_next[8] = beat_value[7];
    endcase
  end

  assign word_load[9] = slot == 6'd1 || slot == 6'd3;
  always_comb begin
    case (slot)
      6'd3: word_next[9] = direction ? beat_value[2] : beat_value[5];
      default: word_next[9] = beat_value[5];
    endcase
  end

  always_comb begin
    case (slot)
      6'd2, 6'd3, 6'd27, 6'd38: word_load[10] = 1'b1;
      default: word_load[10] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd3: word_next[10] = direction ? beat_value[14] : beat_value[10];
      6'd27: word_next[10] = fms_result[0];
      6'd38: word_next[10] = fms_result[1];
      default: word_next[10] = beat_value[5];
    endcase
  end

  always_comb begin
    case (slot)
      6'd4: word_load[11] = !direction;
      6'd1, 6'd28, 6'd40: word_load[11] = 1'b1;
      6'd3: word_load[11] = direction;
      default: word_load[11] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd28, 6'd40: word_next[11] = fms_result[0];
      6'd3: word_next[11] = beat_value[7];
      default: word_next[11] = beat_value[6];
    endcase
  end

  always_comb begin
    case (slot)
      6'd3: word_load[12] = !direction;
      6'd26, 6'd38: word_load[12] = 1'b1;
      6'd4: word_load[12] = direction;
      default: word_load[12] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd3: word_next[12] = beat_value[11];
      6'd4: word_next[12] = beat_value[2];
      default: word_next[12] = fms_result[0];
    endcase
  end

  always_comb begin
    case (slot)
      6'd4: word_load[13] = !direction;
      6'd27, 6'd41: word_load[13] = 1'b1;
      6'd3: word_load[13] = direction;
      default: word_load[13] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd4: word_next[13] = beat_value[7];
      6'd3: word_next[13] = beat_value[8];
      default: word_next[13] = fms_result[1];
    endcase
  end

  always_comb begin
    case (slot)
      6'd1, 6'd3, 6'd31, 6'd39: word_load[14] = 1'b1;
      default: word_load[14] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd1: word_next[14] = beat_value[3];
      6'd3: word_next[14] = direction ? beat_value[1] : beat_value[4];
      default: word_next[14] = fms_result[1];
    endcase
  end

  always_comb begin
    case (slot)
      6'd4: word_load[15] = !direction;
      6'd30, 6'd40: word_load[15] = 1'b1;
      6'd3: word_load[15] = direction;
      default: word_load[15] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd3: word_next[15] = beat_value[12];
      6'd4: word_next[15] = beat_value[8];
      default: word_next[15] = fms_result[1];
    endcase
  end

  always_comb begin
    case (slot)
      6'd4: word_load[16] = !direction;
      6'd24, 6'd41: word_load[16] = 1'b1;
      6'd3: word_load[16] = direction;
      default: word_load[16] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd3: word_next[16] = beat_value[13];
      6'd4: word_next[16] = beat_value[9];
      default: word_next[16] = fms_result[0];
    endcase
  end

  always_comb begin
    case (slot)
      6'd3, 6'd4, 6'd25, 6'd35, 6'd43: word_load[17] = 1'b1;
      default: word_load[17] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd4: word_next[17] = direction ? beat_value[1] : beat_value[10];
      default: word_next[17] = fms_result[0];
    endcase
  end

  assign word_load[18] = slot == 6'd3 || slot == 6'd29 || slot == 6'd42;
  always_comb begin
    case (slot)
      6'd3: word_next[18] = direction ? beat_value[0] : beat_value[3];
      default: word_next[18] = fms_result[1];
    endcase
  end

  assign word_load[19] = slot == 6'd3 || slot == 6'd25 || slot == 6'd37;
  always_comb begin
    case (slot)
      6'd3: word_next[19] = beat_value[9];
      default: word_next[19] = fms_result[1];
    endcase
  end

  always_comb begin
    case (slot)
      6'd4: word_load[20] = !direction;
      6'd3: word_load[20] = direction;
      default: word_load[20] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd3: word_next[20] = beat_value[6];
      default: word_next[20] = beat_value[5];
    endcase
  end

  always_comb begin
    case (slot)
      6'd4: word_load[21] = !direction;
      6'd3: word_load[21] = direction;
      default: word_load[21] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd4: word_next[21] = beat_value[2];
      default: word_next[21] = beat_value[11];
    endcase
  end

  assign word_load[22] = slot == 6'd3;
  assign word_next[22] = direction ? beat_value[10] : beat_value[14];

  assign word_load[23] = slot == 6'd4 || slot == 6'd22 || slot == 6'd32;
  always_comb begin
    case (slot)
      6'd4: word_next[23] = beat_value[4];
      default: word_next[23] = fms_result[0];
    endcase
  end

  assign word_load[24] = slot == 6'd3;
  assign word_next[24] = beat_value[15];

  assign word_load[25] = slot == 6'd4;
  assign word_next[25] = direction ? beat_value[3] : beat_value[0];

  always_comb begin
    case (slot)
      6'd4, 6'd19, 6'd32, 6'd43: word_load[26] = 1'b1;
      default: word_load[26] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd4: word_next[26] = direction ? beat_value[0] : beat_value[3];
      default: word_next[26] = fms_result[1];
    endcase
  end

  assign word_load[27] = slot == 6'd3;
  assign word_next[27] = direction ? beat_value[4] : beat_value[1];

  always_comb begin
    case (slot)
      6'd3, 6'd16, 6'd19, 6'd29: word_load[28] = 1'b1;
      default: word_load[28] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd3: word_next[28] = direction ? beat_value[3] : beat_value[0];
      default: word_next[28] = fms_result[0];
    endcase
  end

  assign word_load[29] = slot == 6'd1 || slot == 6'd12 || slot == 6'd17;
  always_comb begin
    case (slot)
      6'd1: word_next[29] = beat_value[1];
      default: word_next[29] = fms_result[0];
    endcase
  end

  assign word_load[30] = slot == 6'd3;
  assign word_next[30] = direction ? beat_value[5] : beat_value[2];

  assign word_load[31] = slot == 6'd2;
  assign word_next[31] = beat_value[1];

  assign word_load[33] = slot == 6'd4;
  assign word_next[33] = direction ? beat_value[10] : beat_value[1];

  always_comb begin
    case (slot)
      6'd3: word_load[34] = !direction;
      6'd4: word_load[34] = direction;
      default: word_load[34] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd4: word_next[34] = beat_value[9];
      default: word_next[34] = beat_value[13];
    endcase
  end

  assign word_load[35] = slot == 6'd1;
  assign word_next[35] = beat_value[0];

  assign word_load[36] = slot == 6'd1;
  assign word_next[36] = beat_value[2];

  always_comb begin
    case (slot)
      6'd3: word_load[38] = !direction;
      6'd4: word_load[38] = direction;
      default: word_load[38] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd3: word_next[38] = beat_value[7];
      default: word_next[38] = beat_value[6];
    endcase
  end

  always_comb begin
    case (slot)
      6'd1, 6'd9, 6'd18, 6'd31: word_load[39] = 1'b1;
      default: word_load[39] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd1: word_next[39] = beat_value[8];
      default: word_next[39] = fms_result[0];
    endcase
  end

  always_comb begin
    case (slot)
      6'd3: word_load[40] = !direction;
      6'd4: word_load[40] = direction;
      default: word_load[40] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd4: word_next[40] = beat_value[8];
      default: word_next[40] = beat_value[12];
    endcase
  end

  assign word_load[41] = slot == 6'd2;
  assign word_next[41] = beat_value[2];

  always_comb begin
    case (slot)
      6'd2, 6'd10, 6'd14, 6'd26: word_load[42] = 1'b1;
      default: word_load[42] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd2: word_next[42] = beat_value[0];
      default: word_next[42] = fms_result[1];
    endcase
  end

  assign word_load[43] = slot == 6'd2;
  assign word_next[43] = beat_value[8];

  assign word_load[44] = slot == 6'd2 || slot == 6'd5 || slot == 6'd6;
  always_comb begin
    case (slot)
      6'd6: word_next[44] = fms_result[1];
      6'd5: word_next[44] = word_value[1];
      default: word_next[44] = beat_value[7];
    endcase
  end

  always_comb begin
    case (slot)
      6'd2, 6'd8, 6'd30, 6'd39: word_load[46] = 1'b1;
      default: word_load[46] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd8: word_next[46] = fms_result[1];
      default: word_next[46] = fms_result[0];
    endcase
  end

  assign word_load[47] = slot == 6'd1;
  assign word_next[47] = beat_value[4];

  always_comb begin
    case (slot)
      6'd3: word_load[48] = !direction;
      6'd4: word_load[48] = direction;
      default: word_load[48] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd3: word_next[48] = beat_value[8];
      default: word_next[48] = beat_value[7];
    endcase
  end

  assign word_load[49] = slot == 6'd2 || slot == 6'd7 || slot == 6'd11;
  always_comb begin
    case (slot)
      6'd2: word_next[49] = beat_value[4];
      default: word_next[49] = fms_result[0];
    endcase
  end

  always_comb begin
    case (slot)
      6'd3, 6'd9, 6'd16, 6'd28, 6'd34: word_load[52] = 1'b1;
      default: word_load[52] = 1'b0;
    endcase
  end
  assign word_next[52] = fms_result[1];

  assign word_load[53] = slot == 6'd4 || slot == 6'd8 || slot == 6'd10;
  assign word_next[53] = fms_result[0];

  always_comb begin
    case (slot)
      6'd3: word_load[54] = !direction;
      6'd4: word_load[54] = direction;
      default: word_load[54] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd3: word_next[54] = beat_value[6];
      default: word_next[54] = beat_value[5];
    endcase
  end

  assign word_load[55] = slot == 6'd5;
  assign word_next[55] = word_value[4];

  assign word_load[56] = slot == 6'd5;
  assign word_next[56] = word_value[3];

  assign word_load[57] = slot == 6'd5;
  assign word_next[57] = word_value[2];

  // PIVOT WORD WRITES, CELL 0
  assign word_load[32] = slot == 6'd21 || slot == 6'd33 || slot == 6'd47;
  assign word_next[32] = fms_result[1];

  always_comb begin
    case (slot)
      6'd20, 6'd22, 6'd34, 6'd46: word_load[50] = 1'b1;
      default: word_load[50] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd20, 6'd22: word_next[50] = fms_result[1];
      default: word_next[50] = fms_result[0];
    endcase
  end

  // PIVOT WORD WRITES, CELL 1
  always_comb begin
    case (slot)
      6'd16, 6'd20, 6'd29, 6'd33, 6'd46: word_load[37] = 1'b1;
      default: word_load[37] = 1'b0;
    endcase
  end
  always_comb begin
    case (slot)
      6'd16, 6'd29: word_next[37] = rcp_result;
      default: word_next[37] = fms_result[0];
    endcase
  end

  assign word_load[45] = slot == 6'd20 || slot == 6'd35 || slot == 6'd47;
  assign word_next[45] = fms_result[1];

  assign word_load[51] = slot == 6'd21 || slot == 6'd34;
  assign word_next[51] = fms_result[0];

  // OPERAND FETCH, CELL 0
  always_comb begin
    case (fms_slot[0])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9,
      6'd10, 6'd12, 6'd15, 6'd16, 6'd17, 6'd20, 6'd21, 6'd22, 6'd23,
      6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd33, 6'd35,
      6'd36, 6'd38, 6'd41, 6'd42, 6'd47: fms_fetch_load[0][0] = 1'b1;
      default: fms_fetch_load[0][0] = 1'b0;
    endcase
  end

  always_comb begin
    case (fms_slot[0])
      6'd0, 6'd1, 6'd25, 6'd30, 6'd36, 6'd42: fms_fetch_value[0][0] = word_value[32];
      6'd3, 6'd16, 6'd29, 6'd41: fms_fetch_value[0][0] = word_value[10];
      6'd10, 6'd12, 6'd15, 6'd28: fms_fetch_value[0][0] = word_value[42];
      6'd20, 6'd33: fms_fetch_value[0][0] = fms_result[0];
      6'd2: fms_fetch_value[0][0] = beat_value[6];
      6'd17: fms_fetch_value[0][0] = fms_result[1];
      6'd5: fms_fetch_value[0][0] = word_value[0];
      6'd9: fms_fetch_value[0][0] = word_value[43];
      6'd6: fms_fetch_value[0][0] = word_value[44];
      6'd8: fms_fetch_value[0][0] = word_value[55];
      6'd7: fms_fetch_value[0][0] = word_value[57];
      6'd4: fms_fetch_value[0][0] = word_value[5];
      default: fms_fetch_value[0][0] = word_value[50];
    endcase
  end

  always_comb begin
    case (fms_slot[0])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9,
      6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd16, 6'd17, 6'd19, 6'd20,
      6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd29, 6'd30,
      6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd38, 6'd42, 6'd45, 6'd46,
      6'd47: fms_fetch_load[0][1] = 1'b1;
      default: fms_fetch_load[0][1] = 1'b0;
    endcase
  end

  always_comb begin
    case (fms_slot[0])
      6'd0, 6'd22, 6'd23, 6'd33, 6'd34, 6'd35, 6'd36: fms_fetch_value[0][1] = word_value[19];
      6'd11, 6'd12, 6'd13, 6'd14, 6'd17: fms_fetch_value[0][1] = 32'hBF80_0000;
      6'd19, 6'd21, 6'd27, 6'd38, 6'd46: fms_fetch_value[0][1] = word_value[10];
      6'd1, 6'd25, 6'd26, 6'd45: fms_fetch_value[0][1] = word_value[12];
      6'd24, 6'd30, 6'd42, 6'd47: fms_fetch_value[0][1] = word_value[26];
      6'd20, 6'd32: fms_fetch_value[0][1] = word_value[42];
      6'd16, 6'd29: fms_fetch_value[0][1] = {~rcp_result[31], rcp_result[30:0]};
      default: fms_fetch_value[0][1] = 32'h3F80_0000;
    endcase
  end

  always_comb begin
    case (fms_slot[0])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9,
      6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17, 6'd19,
      6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28,
      6'd29, 6'd30, 6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd38, 6'd41,
      6'd42, 6'd45, 6'd46, 6'd47: fms_fetch_load[0][2] = 1'b1;
      default: fms_fetch_load[0][2] = 1'b0;
    endcase
  end

  always_comb begin
    case (fms_slot[0])
      6'd0, 6'd4, 6'd25, 6'd32, 6'd42: fms_fetch_value[0][2] = word_value[17];
      6'd1, 6'd2, 6'd27, 6'd38: fms_fetch_value[0][2] = word_value[11];
      6'd26, 6'd33, 6'd46: fms_fetch_value[0][2] = word_value[13];
      6'd24, 6'd34, 6'd47: fms_fetch_value[0][2] = word_value[18];
      6'd9, 6'd20, 6'd35: fms_fetch_value[0][2] = word_value[39];
      6'd8, 6'd36, 6'd45: fms_fetch_value[0][2] = word_value[46];
      6'd5, 6'd6: fms_fetch_value[0][2] = fms_result[0];
      6'd3, 6'd30: fms_fetch_value[0][2] = word_value[9];
      6'd23: fms_fetch_value[0][2] = word_value[20];
      6'd22: fms_fetch_value[0][2] = word_value[22];
      6'd21: fms_fetch_value[0][2] = word_value[24];
      6'd19: fms_fetch_value[0][2] = word_value[26];
      6'd17: fms_fetch_value[0][2] = word_value[27];
      6'd14: fms_fetch_value[0][2] = word_value[30];
      6'd13: fms_fetch_value[0][2] = word_value[33];
      6'd12: fms_fetch_value[0][2] = word_value[34];
      6'd10: fms_fetch_value[0][2] = word_value[35];
      6'd11: fms_fetch_value[0][2] = word_value[38];
      6'd7: fms_fetch_value[0][2] = word_value[53];
      default: fms_fetch_value[0][2] = 32'h8000_0000;
    endcase
  end

  // NEXT ISSUE, CELL 0
  always_comb begin
    case (fms_slot[0])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9,
      6'd10, 6'd12, 6'd15, 6'd16, 6'd17, 6'd20, 6'd21, 6'd22,
      6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30,
      6'd33, 6'd35, 6'd36, 6'd38, 6'd41, 6'd42, 6'd47: fms_next_select[0][0][0] = 1'b1;
      default: fms_next_select[0][0][0] = 1'b0;
    endcase
  end

  always_comb begin
    case (fms_slot[0])
      6'd13, 6'd19, 6'd32, 6'd45: fms_next_select[0][0][1] = 1'b1;
      default: fms_next_select[0][0][1] = 1'b0;
    endcase
  end

  always_comb begin
    case (fms_slot[0])
      6'd11, 6'd14, 6'd34, 6'd46: fms_next_select[0][0][2] = 1'b1;
      default: fms_next_select[0][0][2] = 1'b0;
    endcase
  end

  assign fms_next_select[0][0][3] = 1'b0;

  always_comb begin
    case (fms_slot[0])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9,
      6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd16, 6'd17, 6'd19,
      6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27,
      6'd29, 6'd30, 6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd38,
      6'd42, 6'd45, 6'd46, 6'd47: fms_next_select[0][1][0] = 1'b1;
      default: fms_next_select[0][1][0] = 1'b0;
    endcase
  end

  assign fms_next_select[0][1][1] = 1'b0;

  assign fms_next_select[0][1][2] = 1'b0;

  assign fms_next_select[0][1][3] = fms_slot[0] == 6'd15 || fms_slot[0] == 6'd28 || fms_slot[0] == 6'd41;

  always_comb begin
    case (fms_slot[0])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9,
      6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17,
      6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26,
      6'd27, 6'd28, 6'd29, 6'd30, 6'd32, 6'd33, 6'd34, 6'd35,
      6'd36, 6'd38, 6'd41, 6'd42, 6'd45, 6'd46, 6'd47: fms_next_select[0][2][0] = 1'b1;
      default: fms_next_select[0][2][0] = 1'b0;
    endcase
  end

  assign fms_next_select[0][2][1] = 1'b0;

  assign fms_next_select[0][2][2] = 1'b0;

  assign fms_next_select[0][2][3] = 1'b0;

  always_comb begin
    case (fms_slot[0])
      6'd2, 6'd3, 6'd9, 6'd10, 6'd11, 6'd12, 6'd13, 6'd14, 6'd15,
      6'd16, 6'd17, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25,
      6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd32, 6'd33, 6'd34, 6'd35,
      6'd36, 6'd38, 6'd41, 6'd42, 6'd45, 6'd46: fms_next_issue[0][0] = 1'b1;
      default: fms_next_issue[0][0] = 1'b0;
    endcase
  end

  always_comb begin
    case (fms_slot[0])
      6'd0, 6'd1, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd47: fms_next_issue[0][1] = 1'b1;
      default: fms_next_issue[0][1] = 1'b0;
    endcase
  end


  // OPERAND FETCH, CELL 1
  always_comb begin
    case (fms_slot[1])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd7, 6'd8, 6'd9, 6'd10,
      6'd11, 6'd12, 6'd16, 6'd17, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24,
      6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd33, 6'd34, 6'd35,
      6'd36, 6'd37, 6'd38, 6'd41, 6'd42, 6'd46, 6'd47: fms_fetch_load[1][0] = 1'b1;
      default: fms_fetch_load[1][0] = 1'b0;
    endcase
  end

  always_comb begin
    case (fms_slot[1])
      6'd0, 6'd21, 6'd27, 6'd37: fms_fetch_value[1][0] = word_value[45];
      6'd24, 6'd25, 6'd26, 6'd36: fms_fetch_value[1][0] = word_value[51];
      6'd20, 6'd35, 6'd46: fms_fetch_value[1][0] = fms_result[1];
      6'd16, 6'd30, 6'd41: fms_fetch_value[1][0] = word_value[12];
      6'd17, 6'd28, 6'd42: fms_fetch_value[1][0] = word_value[19];
      6'd33, 6'd34: fms_fetch_value[1][0] = fms_result[0];
      6'd7, 6'd11: fms_fetch_value[1][0] = word_value[49];
      6'd2: fms_fetch_value[1][0] = beat_value[3];
      6'd12: fms_fetch_value[1][0] = word_value[31];
      6'd10: fms_fetch_value[1][0] = word_value[41];
      6'd5: fms_fetch_value[1][0] = word_value[44];
      6'd9: fms_fetch_value[1][0] = word_value[53];
      6'd8: fms_fetch_value[1][0] = word_value[56];
      6'd4: fms_fetch_value[1][0] = word_value[6];
      6'd3: fms_fetch_value[1][0] = word_value[7];
      6'd1: fms_fetch_value[1][0] = word_value[8];
      default: fms_fetch_value[1][0] = word_value[37];
    endcase
  end

  always_comb begin
    case (fms_slot[1])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9,
      6'd10, 6'd11, 6'd12, 6'd14, 6'd16, 6'd17, 6'd19, 6'd20, 6'd21,
      6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd29, 6'd30, 6'd32,
      6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd42, 6'd45, 6'd46,
      6'd47: fms_fetch_load[1][1] = 1'b1;
      default: fms_fetch_load[1][1] = 1'b0;
    endcase
  end

  always_comb begin
    case (fms_slot[1])
      6'd0, 6'd26, 6'd27, 6'd29, 6'd34, 6'd37, 6'd38, 6'd46: fms_fetch_value[1][1] = word_value[26];
      6'd20, 6'd22, 6'd24, 6'd33, 6'd35, 6'd36, 6'd45: fms_fetch_value[1][1] = word_value[12];
      6'd6, 6'd9, 6'd11, 6'd14: fms_fetch_value[1][1] = 32'hBF80_0000;
      6'd25, 6'd32, 6'd47: fms_fetch_value[1][1] = word_value[10];
      6'd16, 6'd42: fms_fetch_value[1][1] = {~rcp_result[31], rcp_result[30:0]};
      6'd17, 6'd30: fms_fetch_value[1][1] = {~word_value[37][31], word_value[37][30:0]};
      6'd23: fms_fetch_value[1][1] = word_value[19];
      6'd19: fms_fetch_value[1][1] = word_value[28];
      6'd21: fms_fetch_value[1][1] = word_value[42];
      default: fms_fetch_value[1][1] = 32'h3F80_0000;
    endcase
  end

  always_comb begin
    case (fms_slot[1])
      6'd0, 6'd2, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd12,
      6'd14, 6'd15, 6'd16, 6'd17, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23,
      6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd32, 6'd33,
      6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd41, 6'd42, 6'd45, 6'd47: fms_fetch_load[1][2] = 1'b1;
      default: fms_fetch_load[1][2] = 1'b0;
    endcase
  end

  always_comb begin
    case (fms_slot[1])
      6'd0, 6'd2, 6'd26, 6'd37: fms_fetch_value[1][2] = word_value[14];
      6'd8, 6'd19, 6'd32, 6'd38: fms_fetch_value[1][2] = word_value[52];
      6'd25, 6'd35, 6'd47: fms_fetch_value[1][2] = word_value[15];
      6'd24, 6'd33, 6'd45: fms_fetch_value[1][2] = word_value[16];
      6'd22, 6'd27, 6'd36: fms_fetch_value[1][2] = word_value[23];
      6'd14, 6'd29, 6'd34: fms_fetch_value[1][2] = word_value[28];
      6'd12, 6'd21: fms_fetch_value[1][2] = word_value[29];
      6'd23: fms_fetch_value[1][2] = word_value[21];
      6'd20: fms_fetch_value[1][2] = word_value[25];
      6'd10: fms_fetch_value[1][2] = word_value[36];
      6'd11: fms_fetch_value[1][2] = word_value[40];
      6'd7: fms_fetch_value[1][2] = word_value[47];
      6'd9: fms_fetch_value[1][2] = word_value[48];
      6'd6: fms_fetch_value[1][2] = word_value[54];
      6'd5: fms_fetch_value[1][2] = word_value[8];
      default: fms_fetch_value[1][2] = 32'h8000_0000;
    endcase
  end

  // NEXT ISSUE, CELL 1
  always_comb begin
    case (fms_slot[1])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd7, 6'd8, 6'd9, 6'd10,
      6'd11, 6'd12, 6'd16, 6'd17, 6'd20, 6'd21, 6'd22, 6'd23,
      6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd33,
      6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd41, 6'd42, 6'd46,
      6'd47: fms_next_select[1][0][0] = 1'b1;
      default: fms_next_select[1][0][0] = 1'b0;
    endcase
  end

  assign fms_next_select[1][0][1] = fms_slot[1] == 6'd14 || fms_slot[1] == 6'd15 || fms_slot[1] == 6'd32;

  assign fms_next_select[1][0][2] = fms_slot[1] == 6'd6 || fms_slot[1] == 6'd19 || fms_slot[1] == 6'd45;

  assign fms_next_select[1][0][3] = 1'b0;

  always_comb begin
    case (fms_slot[1])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9,
      6'd10, 6'd11, 6'd12, 6'd14, 6'd16, 6'd17, 6'd19, 6'd20,
      6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd29,
      6'd30, 6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38,
      6'd42, 6'd45, 6'd46, 6'd47: fms_next_select[1][1][0] = 1'b1;
      default: fms_next_select[1][1][0] = 1'b0;
    endcase
  end

  assign fms_next_select[1][1][1] = 1'b0;

  assign fms_next_select[1][1][2] = 1'b0;

  assign fms_next_select[1][1][3] = fms_slot[1] == 6'd15 || fms_slot[1] == 6'd28 || fms_slot[1] == 6'd41;

  always_comb begin
    case (fms_slot[1])
      6'd0, 6'd2, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11,
      6'd12, 6'd14, 6'd15, 6'd16, 6'd17, 6'd19, 6'd20, 6'd21,
      6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29,
      6'd30, 6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37, 6'd38,
      6'd41, 6'd42, 6'd45, 6'd47: fms_next_select[1][2][0] = 1'b1;
      default: fms_next_select[1][2][0] = 1'b0;
    endcase
  end

  assign fms_next_select[1][2][1] = fms_slot[1] == 6'd46;

  assign fms_next_select[1][2][2] = fms_slot[1] == 6'd1 || fms_slot[1] == 6'd3 || fms_slot[1] == 6'd4;

  assign fms_next_select[1][2][3] = 1'b0;

  always_comb begin
    case (fms_slot[1])
      6'd2, 6'd5, 6'd6, 6'd7, 6'd9, 6'd10, 6'd11, 6'd12, 6'd14, 6'd15,
      6'd16, 6'd17, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25,
      6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd32, 6'd33, 6'd34, 6'd35,
      6'd36, 6'd37, 6'd38, 6'd41, 6'd42, 6'd45, 6'd46: fms_next_issue[1][0] = 1'b1;
      default: fms_next_issue[1][0] = 1'b0;
    endcase
  end

  always_comb begin
    case (fms_slot[1])
      6'd0, 6'd1, 6'd3, 6'd4, 6'd8, 6'd47: fms_next_issue[1][1] = 1'b1;
      default: fms_next_issue[1][1] = 1'b0;
    endcase
  end


  // NEXT ISSUE, BOUNDARY CELL
  assign rcp_next_select[0] = 1'b0;

  assign rcp_next_select[1] = rcp_slot == 6'd36;

  assign rcp_next_select[2] = rcp_slot == 6'd10 || rcp_slot == 6'd23;

  assign rcp_next_select[3] = 1'b0;

  assign rcp_next_issue[0] = rcp_slot == 6'd10 || rcp_slot == 6'd23 || rcp_slot == 6'd36;

  assign rcp_next_issue[1] = 1'b0;


  // RESULT
  assign result_load[0] = slot == 6'd5 || slot == 6'd13;

  always_comb begin
    case (slot)
      6'd13: result_next[0] = word_value[52];
      default: result_next[0] = fms_result[1];
    endcase
  end

  assign result_load[1] = slot == 6'd4 || slot == 6'd13;

  always_comb begin
    case (slot)
      6'd13: result_next[1] = word_value[29];
      default: result_next[1] = fms_result[0];
    endcase
  end

  assign result_load[2] = slot == 6'd3 || slot == 6'd13;

  assign result_next[2] = fms_result[1];

  assign result_load[3] = slot == 6'd5 || slot == 6'd13;

  always_comb begin
    case (slot)
      6'd13: result_next[3] = word_value[53];
      default: result_next[3] = fms_result[0];
    endcase
  end

  assign result_load[4] = slot == 6'd3 || slot == 6'd13;

  always_comb begin
    case (slot)
      6'd13: result_next[4] = word_value[39];
      default: result_next[4] = fms_result[0];
    endcase
  end

  assign result_load[5] = slot == 6'd6 || slot == 6'd13;

  always_comb begin
    case (slot)
      6'd13: result_next[5] = word_value[49];
      default: result_next[5] = fms_result[0];
    endcase
  end

  assign result_load[6] = slot == 6'd4 || slot == 6'd13;

  always_comb begin
    case (slot)
      6'd13: result_next[6] = word_value[46];
      default: result_next[6] = fms_result[1];
    endcase
  end

  assign result_load[7] = slot == 6'd2 || slot == 6'd13;

  assign result_next[7] = fms_result[0];

  assign result_load[8] = slot == 6'd2 || slot == 6'd13;

  always_comb begin
    case (slot)
      6'd13: result_next[8] = word_value[44];
      default: result_next[8] = fms_result[1];
    endcase
  end

  assign result_valid_next = slot == 6'd12 && current_valid[1] || slot == 6'd13 && current_valid[1];

endmodule
