// Register port: four-phase handshake from clk_reg into the core and back.
module gbp_reg_port (
  // REGISTER CLOCK SIDE
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE CLOCK SIDE
  input  logic        clk_core,
  input  logic        port_rst_n,
  input  logic        core_ready,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  // REGISTER CLOCK SIDE
  logic        request;
  logic        core_ack;
  logic        ack_seen;
  logic        capture;
  logic        req_last;
  logic        req_rise;
  logic        field_clk;
  logic        rdata_load;
  logic        rdata_clk;
  logic [31:0] read_hold;

  gbp_sync u_ack_sync (
    .clk  (clk_reg),
    .rst_n(reg_rst_n),
    .d    (core_ack),
    .q    (ack_seen)
  );

  // A new request is taken only once the core side has dropped its
  // acknowledge, so the captured fields stay put while the core may use them.
  assign capture = reg_req && !request && !reg_ack && !ack_seen;
  assign rdata_load = request && ack_seen;

  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (capture) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
      if (rdata_load) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // REQUEST FIELDS
  // Taken at the first edge that sees reg_req, also inside the port's reset
  // and while the last acknowledge is still being synchronised, because the
  // master may change them after that edge. Neither register has a reset.
  always_ff @(posedge clk_reg) begin
    req_last <= reg_req;
  end

  assign req_rise = reg_req && !req_last;

  gbp_clock_gate u_field_gate (
    .clk      (clk_reg),
    .rst_n    (1'b1),
    .enable   (req_rise),
    .scan_en  (scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    access_write <= reg_we;
    access_address <= reg_addr;
    access_data <= reg_wdata;
  end

  // Read data, qualified by the acknowledge synchroniser
  gbp_clock_gate u_rdata_gate (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .enable   (rdata_load),
    .scan_en  (scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  // CORE CLOCK SIDE
  // Everything here is reset by the register port's reset, synchronised into
  // clk_core, and never by the core reset, so a core reset cannot take back
  // an acknowledge or change held read data.
  logic request_seen;
  logic hold_clk;

  gbp_sync u_request_sync (
    .clk  (clk_core),
    .rst_n(port_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  assign access = request_seen && !core_ack && core_ready;

  always_ff @(posedge clk_core) begin
    if (!port_rst_n) begin
      core_ack <= 1'b0;
    end else if (access) begin
      core_ack <= 1'b1;
    end else if (!request_seen) begin
      core_ack <= 1'b0;
    end
  end

  gbp_clock_gate u_hold_gate (
    .clk      (clk_core),
    .rst_n    (port_rst_n),
    .enable   (access && !access_write),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!port_rst_n) begin
      read_hold <= '0;
    end else begin
      read_hold <= read_data;
    end
  end

endmodule
