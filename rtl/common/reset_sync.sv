// Reset synchronizer: asserts at once, releases on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic release_n;
  logic first_n;
  logic low;
  logic high;

  // Held released in test mode so that scan capture is not reset
  OR2x2_ASAP7_75t_R u_bypass (
    .A(rst_n),
    .B(test_mode),
    .Y(release_n)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L(low)
  );

  TIEHIx1_ASAP7_75t_R u_high (
    .H(high)
  );

  // First stage sets in reset, so its QN is 0 until the first edge after release
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK   (clk),
    .D     (low),
    .RESETN(high),
    .SETN  (release_n),
    .QN    (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK   (clk),
    .D     (first_n),
    .RESETN(release_n),
    .SETN  (high),
    .QN    (reset)
  );

endmodule
