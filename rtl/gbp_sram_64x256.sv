// Single-port 64x256 SRAM macro with a registered read.
module gbp_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
