// Two-flop synchronizer, one per bit
module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_n;

  // Two inverting flops give the true value with nothing between the stages
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    DFFHQNx1_ASAP7_75t_R u_first (
      .CLK(clk),
      .D  (d[index]),
      .QN (first_n[index])
    );
    DFFHQNx1_ASAP7_75t_R u_second (
      .CLK(clk),
      .D  (first_n[index]),
      .QN (q[index])
    );
  end

endmodule
