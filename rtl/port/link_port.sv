// One 8-lane link port: receive lanes, deskew, link layers and transmit lanes
module link_port
  import link_pkg::*;
(
  // PHY receive
  input  logic       phy_rx_clk_0,
  input  logic [9:0] phy_rx_data_0,
  input  logic       phy_rx_valid_0,
  input  logic       phy_rx_clk_1,
  input  logic [9:0] phy_rx_data_1,
  input  logic       phy_rx_valid_1,
  input  logic       phy_rx_clk_2,
  input  logic [9:0] phy_rx_data_2,
  input  logic       phy_rx_valid_2,
  input  logic       phy_rx_clk_3,
  input  logic [9:0] phy_rx_data_3,
  input  logic       phy_rx_valid_3,
  input  logic       phy_rx_clk_4,
  input  logic [9:0] phy_rx_data_4,
  input  logic       phy_rx_valid_4,
  input  logic       phy_rx_clk_5,
  input  logic [9:0] phy_rx_data_5,
  input  logic       phy_rx_valid_5,
  input  logic       phy_rx_clk_6,
  input  logic [9:0] phy_rx_data_6,
  input  logic       phy_rx_valid_6,
  input  logic       phy_rx_clk_7,
  input  logic [9:0] phy_rx_data_7,
  input  logic       phy_rx_valid_7,

  // PHY transmit
  output logic [9:0] phy_tx_data_0,
  output logic       phy_tx_idle_0,
  output logic [9:0] phy_tx_data_1,
  output logic       phy_tx_idle_1,
  output logic [9:0] phy_tx_data_2,
  output logic       phy_tx_idle_2,
  output logic [9:0] phy_tx_data_3,
  output logic       phy_tx_idle_3,
  output logic [9:0] phy_tx_data_4,
  output logic       phy_tx_idle_4,
  output logic [9:0] phy_tx_data_5,
  output logic       phy_tx_idle_5,
  output logic [9:0] phy_tx_data_6,
  output logic       phy_tx_idle_6,
  output logic [9:0] phy_tx_data_7,
  output logic       phy_tx_idle_7,

  // Link clock and reset
  input  logic        lclk,
  input  logic        rst_n,

  // Receive words to the receive buffer
  output logic        recv_valid,
  output logic [63:0] recv_data,
  output logic        recv_last,
  output logic        recv_drop,
  input  logic [8:0]  recv_freed,

  // Send words from the send buffer
  input  logic        send_valid,
  input  logic [63:0] send_data,
  input  logic        send_last,
  output logic        send_ready,

  // Status
  output logic        link_up,

  // Test
  input  logic        scan_clk,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
