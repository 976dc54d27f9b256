// Integrated clock gate that also opens while its registers are in reset.
module gbp_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Open the gate during a synchronous reset, so that gated registers still
  // see the edge that clears them.
  logic open;

  assign open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
