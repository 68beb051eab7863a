`timescale 1ns/1ps
// Scan shift through every chain of the stitched link_port netlist
module scan_shift_tb;

  localparam int CHAINS = 16;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #5.0 scan_clk = ~scan_clk;

  // Shift mode: every clock root on scan_clk, reset synchronizers held released
  link_port dut (
    .phy_rx_clk_0  (1'b0),
    .phy_rx_data_0 (10'd0),
    .phy_rx_valid_0(1'b0),
    .phy_rx_clk_1  (1'b0),
    .phy_rx_data_1 (10'd0),
    .phy_rx_valid_1(1'b0),
    .phy_rx_clk_2  (1'b0),
    .phy_rx_data_2 (10'd0),
    .phy_rx_valid_2(1'b0),
    .phy_rx_clk_3  (1'b0),
    .phy_rx_data_3 (10'd0),
    .phy_rx_valid_3(1'b0),
    .phy_rx_clk_4  (1'b0),
    .phy_rx_data_4 (10'd0),
    .phy_rx_valid_4(1'b0),
    .phy_rx_clk_5  (1'b0),
    .phy_rx_data_5 (10'd0),
    .phy_rx_valid_5(1'b0),
    .phy_rx_clk_6  (1'b0),
    .phy_rx_data_6 (10'd0),
    .phy_rx_valid_6(1'b0),
    .phy_rx_clk_7  (1'b0),
    .phy_rx_data_7 (10'd0),
    .phy_rx_valid_7(1'b0),
    .lclk          (1'b0),
    .rst_n         (1'b1),
    .recv_freed    (9'd0),
    .send_valid    (1'b0),
    .send_data     (64'd0),
    .send_last     (1'b0),
    .scan_clk      (scan_clk),
    .scan_enable   (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .CHAINS(CHAINS)
  ) u_check (
    .scan_clk(scan_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
