// Carry-save tree that reduces the 13 Booth rows to four, modulo 2^49.
module gbp_fms_compress (
  input  logic [12:0][48:0] partial,
  output logic [3:0][48:0]  reduced
);

  logic [8:0][48:0] level1;
  logic [5:0][48:0] level2;

  // 13 TO 9
  for (genvar k = 0; k < 4; k++) begin : g_level1
    gbp_fms_csa u_csa (
      .x    (partial[3*k]),
      .y    (partial[3*k+1]),
      .z    (partial[3*k+2]),
      .sum  (level1[2*k]),
      .carry(level1[2*k+1])
    );
  end
  assign level1[8] = partial[12];

  // 9 TO 6
  for (genvar k = 0; k < 3; k++) begin : g_level2
    gbp_fms_csa u_csa (
      .x    (level1[3*k]),
      .y    (level1[3*k+1]),
      .z    (level1[3*k+2]),
      .sum  (level2[2*k]),
      .carry(level2[2*k+1])
    );
  end

  // 6 TO 4
  for (genvar k = 0; k < 2; k++) begin : g_level3
    gbp_fms_csa u_csa (
      .x    (level2[3*k]),
      .y    (level2[3*k+1]),
      .z    (level2[3*k+2]),
      .sum  (reduced[2*k]),
      .carry(reduced[2*k+1])
    );
  end

endmodule
