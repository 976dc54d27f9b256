// Operand sequencer: five store reads per message onto the shared operand bus.
module gbp_operand_sequencer
  import gbp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2:0]               phase,
  input  logic [2:0]               frame_slot,

  // ISSUE, in the last cycle of a slot
  input  logic                     issue_valid,
  input  logic [7:0]               issue_row,
  input  logic [5:0]               issue_source,

  // STORE READS
  output logic                     belief_read,
  output logic [5:0]               belief_row,
  output logic                     message_read,
  output logic [7:0]               message_row,
  output logic                     factor_read,
  output logic [7:0]               factor_row,
  input  logic [ROW_BITS-1:0]      belief_read_data,
  input  logic [ROW_BITS-1:0]      message_read_data,
  input  logic [ROW_BITS-1:0]      factor_read_data,

  // RECORD OPERANDS
  input  logic                     record_message_read,
  input  logic                     load_values,
  input  logic [GAUSSIAN_BITS-1:0] record_values,

  // OPERAND BUS
  output logic [ROW_BITS-1:0]      bus_data,
  output logic                     bus_beat,
  output logic                     bus_start,
  output logic [2:0]               bus_tile,
  output logic                     bus_dir
);

  // READ ORDER
  // Phase 0 source belief, 1 message to the source, 2 and 3 factor rows,
  // 4 old message to the destination, all in the slot after the issue.
  logic       active;
  logic [7:0] row;
  logic [2:0] tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (issue_valid) begin
      active <= 1'b1;
    end else if (phase == 3'd4) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      row <= issue_row;
      tile <= frame_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      belief_read <= 1'b0;
      message_read <= 1'b0;
      factor_read <= 1'b0;
    end else begin
      belief_read <= issue_valid;
      message_read <= active && (phase == 3'd0 || phase == 3'd3);
      factor_read <= active && (phase == 3'd1 || phase == 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    belief_row <= issue_source;
    message_row <= (phase == 3'd0) ? {row[7:1], !row[0]} : row;
    factor_row <= {row[7:1], phase == 3'd2};
  end

  // CAPTURE SELECT
  logic capture_belief;
  logic capture_message;
  logic capture_factor;
  logic capture_operand;
  logic bus_enable;
  logic bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_belief <= 1'b0;
      capture_message <= 1'b0;
      capture_factor <= 1'b0;
      capture_operand <= 1'b0;
    end else begin
      capture_belief <= belief_read;
      capture_message <= message_read || record_message_read;
      capture_factor <= factor_read;
      capture_operand <= belief_read || message_read || factor_read;
    end
  end

  // BAND REGISTER OF THE OPERAND BUS
  // Record folds borrow the register for their addend, with the beat flag low
  // so that no feeder takes it.
  assign bus_enable = capture_belief || capture_message || capture_factor || load_values;

  gbp_clock_gate u_bus_gate (
    .clk      (clk),
    .rst_n    (1'b1),
    .enable   (bus_enable),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= ({ROW_BITS{capture_belief}} & belief_read_data)
              | ({ROW_BITS{capture_message}} & message_read_data)
              | ({ROW_BITS{capture_factor}} & factor_read_data)
              | ({ROW_BITS{load_values}} & {{(ROW_BITS - GAUSSIAN_BITS){1'b0}}, record_values});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_beat <= 1'b0;
      bus_start <= 1'b0;
    end else begin
      bus_beat <= capture_operand;
      bus_start <= capture_belief;
    end
  end

  always_ff @(posedge clk) begin
    bus_tile <= tile;
    bus_dir <= !row[0];
  end

endmodule
