// Clock-gate cell for the four-state reset simulation, closed at time zero.
`timescale 1ns / 1ps
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  import reset_check_pkg::*;

  // The kit's model passes an unknown enable as an unknown clock, and its
  // rise from 0 to X clocks every register behind the gate, so a gate that
  // should stay closed in reset would still clear them. Here the latch starts
  // closed and, until the resets end, opens only on an enable known to be 1.
  // After that an unknown enable gives an unknown clock, as in the kit.
  logic open_latch = 1'b0;
  logic unknown_capture = 1'b0;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open_latch = checking ? ENA | SE : (ENA | SE) === 1'b1;
      unknown_capture = $isunknown(ENA | SE);
    end
  end

  assign GCLK = CLK & open_latch;

  // UNKNOWN ENABLES AFTER RESET
  always @(posedge CLK) begin
    if (checking && unknown_capture) begin
      if (unknown_enables == 0) begin
        first_unknown_gate = $sformatf("%m at %0.3f ns", $realtime);
      end
      unknown_enables++;
    end
  end

endmodule
