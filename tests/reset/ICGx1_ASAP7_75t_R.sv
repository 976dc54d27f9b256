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
  int   captures = 0;
  real  first_capture_ns;

  // Icarus 13 returns wrong results from $isunknown on an expression such
  // as ENA | SE, so the enable is compared with 0 and 1 instead.
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open_latch = checking ? ENA | SE : (ENA | SE) === 1'b1;
      unknown_capture = (ENA | SE) !== 1'b0 && (ENA | SE) !== 1'b1;
    end
  end

  assign GCLK = CLK & open_latch;

  // UNKNOWN ENABLES AFTER RESET
  always @(posedge CLK) begin
    if (checking && unknown_capture) begin
      if (captures == 0) begin
        first_capture_ns = $realtime;
      end
      captures++;
      unknown_enables++;
    end
  end

  final begin
    if (captures != 0) begin
      $display("unknown enable: %m, %0d captures, first at %0.3f ns", captures, first_capture_ns);
    end
  end

endmodule
