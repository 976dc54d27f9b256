// Digit selection biases of one divisor, formed once for the whole pipeline.
module gbp_recip_bias (
  input  logic [22:0] fraction,              // divisor 0.1f
  output logic [4:0][3:0][7:0] bias      // by candidate digit as in the one-hot code, then limit
);

  // SELECTION LIMITS
  // Limits for digits 2, 1, 0 and -1, in sixteenths of the shifted
  // remainder, one row for each eighth of the divisor range [1/2, 1).
  logic signed [7:0] limit [4];

  always_comb begin
    case (fraction[22:20])
      3'd0: begin
        limit[0] = 8'sd12;
        limit[1] = 8'sd4;
        limit[2] = -8'sd4;
        limit[3] = -8'sd13;
      end
      3'd1: begin
        limit[0] = 8'sd14;
        limit[1] = 8'sd4;
        limit[2] = -8'sd6;
        limit[3] = -8'sd15;
      end
      3'd2: begin
        limit[0] = 8'sd15;
        limit[1] = 8'sd4;
        limit[2] = -8'sd6;
        limit[3] = -8'sd16;
      end
      3'd3: begin
        limit[0] = 8'sd16;
        limit[1] = 8'sd4;
        limit[2] = -8'sd6;
        limit[3] = -8'sd18;
      end
      3'd4: begin
        limit[0] = 8'sd18;
        limit[1] = 8'sd6;
        limit[2] = -8'sd6;
        limit[3] = -8'sd20;
      end
      3'd5: begin
        limit[0] = 8'sd20;
        limit[1] = 8'sd6;
        limit[2] = -8'sd8;
        limit[3] = -8'sd20;
      end
      3'd6: begin
        limit[0] = 8'sd20;
        limit[1] = 8'sd8;
        limit[2] = -8'sd8;
        limit[3] = -8'sd22;
      end
      default: begin
        limit[0] = 8'sd24;
        limit[1] = 8'sd8;
        limit[2] = -8'sd8;
        limit[3] = -8'sd24;
      end
    endcase
  end

  // CANDIDATE MULTIPLES
  // Bits 24 to 17 of the multiple that each candidate digit adds to the
  // shifted remainder. A positive digit adds the inverted multiple.
  logic [7:0] multiple [5];

  assign multiple[4] = ~{1'b1, fraction[22:16]};
  assign multiple[3] = ~{2'b01, fraction[22:17]};
  assign multiple[2] = 8'd0;
  assign multiple[1] = {2'b01, fraction[22:17]};
  assign multiple[0] = {1'b1, fraction[22:16]};

  // BIASES
  for (genvar c = 0; c < 5; c++) begin : g_candidate
    for (genvar k = 0; k < 4; k++) begin : g_limit
      assign bias[c][k] = multiple[c] - {limit[k][6:0], 1'b0};
    end
  end

endmodule
