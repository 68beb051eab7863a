`timescale 1ns/1ps
// Scan shift through the top's own chains and every partition chain of the stitched link_slice netlist
module scan_shift_slice_tb;

  localparam int OWN_CHAINS = 12;
  localparam int PARTITION_CHAINS = 16;
  localparam int CHAINS = OWN_CHAINS + 4 * PARTITION_CHAINS;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #5.0 scan_clk = ~scan_clk;

  // Shift mode with clocks and resets tied off. The PHY and host inputs are
  // left floating on purpose: no X from them may reach a chain in shift mode.
  link_slice dut (
    .port0_lclk    (1'b0),
    .port0_rst_n   (1'b1),
    .port0_scan_in (scan_in[OWN_CHAINS +: PARTITION_CHAINS]),
    .port0_scan_out(scan_out[OWN_CHAINS +: PARTITION_CHAINS]),
    .port1_lclk    (1'b0),
    .port1_rst_n   (1'b1),
    .port1_scan_in (scan_in[OWN_CHAINS + PARTITION_CHAINS +: PARTITION_CHAINS]),
    .port1_scan_out(scan_out[OWN_CHAINS + PARTITION_CHAINS +: PARTITION_CHAINS]),
    .port2_lclk    (1'b0),
    .port2_rst_n   (1'b1),
    .port2_scan_in (scan_in[OWN_CHAINS + 2 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .port2_scan_out(scan_out[OWN_CHAINS + 2 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .port3_lclk    (1'b0),
    .port3_rst_n   (1'b1),
    .port3_scan_in (scan_in[OWN_CHAINS + 3 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .port3_scan_out(scan_out[OWN_CHAINS + 3 * PARTITION_CHAINS +: PARTITION_CHAINS]),
    .hclk          (1'b0),
    .host_rst_n    (1'b1),
    .scan_clk      (scan_clk),
    .scan_enable   (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in[OWN_CHAINS-1:0]),
    .scan_out      (scan_out[OWN_CHAINS-1:0])
  );

  scan_shift_check #(
    .CHAINS          (CHAINS),
    .OWN_CHAINS      (OWN_CHAINS),
    .PARTITION_CHAINS(PARTITION_CHAINS)
  ) u_check (
    .scan_clk(scan_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
