// Test clock mux at a clock root: scan_clk when test_mode is high
module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic muxed_clk
);

  logic functional;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk),
    .A2(functional),
    .B1(scan_clk),
    .B2(test_mode),
    .Y (muxed_clk)
  );

endmodule
