// Link port slice: four link ports, their two-clock buffers and the host bus
module link_slice
  import link_pkg::*;
(
  // Port 0 PHY
  input  logic       port0_phy_rx_clk_0,
  input  logic [9:0] port0_phy_rx_data_0,
  input  logic       port0_phy_rx_valid_0,
  input  logic       port0_phy_rx_clk_1,
  input  logic [9:0] port0_phy_rx_data_1,
  input  logic       port0_phy_rx_valid_1,
  input  logic       port0_phy_rx_clk_2,
  input  logic [9:0] port0_phy_rx_data_2,
  input  logic       port0_phy_rx_valid_2,
  input  logic       port0_phy_rx_clk_3,
  input  logic [9:0] port0_phy_rx_data_3,
  input  logic       port0_phy_rx_valid_3,
  input  logic       port0_phy_rx_clk_4,
  input  logic [9:0] port0_phy_rx_data_4,
  input  logic       port0_phy_rx_valid_4,
  input  logic       port0_phy_rx_clk_5,
  input  logic [9:0] port0_phy_rx_data_5,
  input  logic       port0_phy_rx_valid_5,
  input  logic       port0_phy_rx_clk_6,
  input  logic [9:0] port0_phy_rx_data_6,
  input  logic       port0_phy_rx_valid_6,
  input  logic       port0_phy_rx_clk_7,
  input  logic [9:0] port0_phy_rx_data_7,
  input  logic       port0_phy_rx_valid_7,
  output logic [9:0] port0_phy_tx_data_0,
  output logic       port0_phy_tx_idle_0,
  output logic [9:0] port0_phy_tx_data_1,
  output logic       port0_phy_tx_idle_1,
  output logic [9:0] port0_phy_tx_data_2,
  output logic       port0_phy_tx_idle_2,
  output logic [9:0] port0_phy_tx_data_3,
  output logic       port0_phy_tx_idle_3,
  output logic [9:0] port0_phy_tx_data_4,
  output logic       port0_phy_tx_idle_4,
  output logic [9:0] port0_phy_tx_data_5,
  output logic       port0_phy_tx_idle_5,
  output logic [9:0] port0_phy_tx_data_6,
  output logic       port0_phy_tx_idle_6,
  output logic [9:0] port0_phy_tx_data_7,
  output logic       port0_phy_tx_idle_7,
  input  logic       port0_lclk,
  input  logic       port0_rst_n,
  input  logic [15:0] port0_scan_in,
  output logic [15:0] port0_scan_out,

  // Port 1 PHY
  input  logic       port1_phy_rx_clk_0,
  input  logic [9:0] port1_phy_rx_data_0,
  input  logic       port1_phy_rx_valid_0,
  input  logic       port1_phy_rx_clk_1,
  input  logic [9:0] port1_phy_rx_data_1,
  input  logic       port1_phy_rx_valid_1,
  input  logic       port1_phy_rx_clk_2,
  input  logic [9:0] port1_phy_rx_data_2,
  input  logic       port1_phy_rx_valid_2,
  input  logic       port1_phy_rx_clk_3,
  input  logic [9:0] port1_phy_rx_data_3,
  input  logic       port1_phy_rx_valid_3,
  input  logic       port1_phy_rx_clk_4,
  input  logic [9:0] port1_phy_rx_data_4,
  input  logic       port1_phy_rx_valid_4,
  input  logic       port1_phy_rx_clk_5,
  input  logic [9:0] port1_phy_rx_data_5,
  input  logic       port1_phy_rx_valid_5,
  input  logic       port1_phy_rx_clk_6,
  input  logic [9:0] port1_phy_rx_data_6,
  input  logic       port1_phy_rx_valid_6,
  input  logic       port1_phy_rx_clk_7,
  input  logic [9:0] port1_phy_rx_data_7,
  input  logic       port1_phy_rx_valid_7,
  output logic [9:0] port1_phy_tx_data_0,
  output logic       port1_phy_tx_idle_0,
  output logic [9:0] port1_phy_tx_data_1,
  output logic       port1_phy_tx_idle_1,
  output logic [9:0] port1_phy_tx_data_2,
  output logic       port1_phy_tx_idle_2,
  output logic [9:0] port1_phy_tx_data_3,
  output logic       port1_phy_tx_idle_3,
  output logic [9:0] port1_phy_tx_data_4,
  output logic       port1_phy_tx_idle_4,
  output logic [9:0] port1_phy_tx_data_5,
  output logic       port1_phy_tx_idle_5,
  output logic [9:0] port1_phy_tx_data_6,
  output logic       port1_phy_tx_idle_6,
  output logic [9:0] port1_phy_tx_data_7,
  output logic       port1_phy_tx_idle_7,
  input  logic       port1_lclk,
  input  logic       port1_rst_n,
  input  logic [15:0] port1_scan_in,
  output logic [15:0] port1_scan_out,

  // Port 2 PHY
  input  logic       port2_phy_rx_clk_0,
  input  logic [9:0] port2_phy_rx_data_0,
  input  logic       port2_phy_rx_valid_0,
  input  logic       port2_phy_rx_clk_1,
  input  logic [9:0] port2_phy_rx_data_1,
  input  logic       port2_phy_rx_valid_1,
  input  logic       port2_phy_rx_clk_2,
  input  logic [9:0] port2_phy_rx_data_2,
  input  logic       port2_phy_rx_valid_2,
  input  logic       port2_phy_rx_clk_3,
  input  logic [9:0] port2_phy_rx_data_3,
  input  logic       port2_phy_rx_valid_3,
  input  logic       port2_phy_rx_clk_4,
  input  logic [9:0] port2_phy_rx_data_4,
  input  logic       port2_phy_rx_valid_4,
  input  logic       port2_phy_rx_clk_5,
  input  logic [9:0] port2_phy_rx_data_5,
  input  logic       port2_phy_rx_valid_5,
  input  logic       port2_phy_rx_clk_6,
  input  logic [9:0] port2_phy_rx_data_6,
  input  logic       port2_phy_rx_valid_6,
  input  logic       port2_phy_rx_clk_7,
  input  logic [9:0] port2_phy_rx_data_7,
  input  logic       port2_phy_rx_valid_7,
  output logic [9:0] port2_phy_tx_data_0,
  output logic       port2_phy_tx_idle_0,
  output logic [9:0] port2_phy_tx_data_1,
  output logic       port2_phy_tx_idle_1,
  output logic [9:0] port2_phy_tx_data_2,
  output logic       port2_phy_tx_idle_2,
  output logic [9:0] port2_phy_tx_data_3,
  output logic       port2_phy_tx_idle_3,
  output logic [9:0] port2_phy_tx_data_4,
  output logic       port2_phy_tx_idle_4,
  output logic [9:0] port2_phy_tx_data_5,
  output logic       port2_phy_tx_idle_5,
  output logic [9:0] port2_phy_tx_data_6,
  output logic       port2_phy_tx_idle_6,
  output logic [9:0] port2_phy_tx_data_7,
  output logic       port2_phy_tx_idle_7,
  input  logic       port2_lclk,
  input  logic       port2_rst_n,
  input  logic [15:0] port2_scan_in,
  output logic [15:0] port2_scan_out,

  // Port 3 PHY
  input  logic       port3_phy_rx_clk_0,
  input  logic [9:0] port3_phy_rx_data_0,
  input  logic       port3_phy_rx_valid_0,
  input  logic       port3_phy_rx_clk_1,
  input  logic [9:0] port3_phy_rx_data_1,
  input  logic       port3_phy_rx_valid_1,
  input  logic       port3_phy_rx_clk_2,
  input  logic [9:0] port3_phy_rx_data_2,
  input  logic       port3_phy_rx_valid_2,
  input  logic       port3_phy_rx_clk_3,
  input  logic [9:0] port3_phy_rx_data_3,
  input  logic       port3_phy_rx_valid_3,
  input  logic       port3_phy_rx_clk_4,
  input  logic [9:0] port3_phy_rx_data_4,
  input  logic       port3_phy_rx_valid_4,
  input  logic       port3_phy_rx_clk_5,
  input  logic [9:0] port3_phy_rx_data_5,
  input  logic       port3_phy_rx_valid_5,
  input  logic       port3_phy_rx_clk_6,
  input  logic [9:0] port3_phy_rx_data_6,
  input  logic       port3_phy_rx_valid_6,
  input  logic       port3_phy_rx_clk_7,
  input  logic [9:0] port3_phy_rx_data_7,
  input  logic       port3_phy_rx_valid_7,
  output logic [9:0] port3_phy_tx_data_0,
  output logic       port3_phy_tx_idle_0,
  output logic [9:0] port3_phy_tx_data_1,
  output logic       port3_phy_tx_idle_1,
  output logic [9:0] port3_phy_tx_data_2,
  output logic       port3_phy_tx_idle_2,
  output logic [9:0] port3_phy_tx_data_3,
  output logic       port3_phy_tx_idle_3,
  output logic [9:0] port3_phy_tx_data_4,
  output logic       port3_phy_tx_idle_4,
  output logic [9:0] port3_phy_tx_data_5,
  output logic       port3_phy_tx_idle_5,
  output logic [9:0] port3_phy_tx_data_6,
  output logic       port3_phy_tx_idle_6,
  output logic [9:0] port3_phy_tx_data_7,
  output logic       port3_phy_tx_idle_7,
  input  logic       port3_lclk,
  input  logic       port3_rst_n,
  input  logic [15:0] port3_scan_in,
  output logic [15:0] port3_scan_out,

  // Host clock and reset
  input  logic         hclk,
  input  logic         host_rst_n,

  // Host bus, up (to the adapter)
  output logic         host_up_valid,
  input  logic         host_up_ready,
  output logic [255:0] host_up_data,
  output logic [1:0]   host_up_port,
  output logic         host_up_last,
  output logic [1:0]   host_up_count,
  output logic         host_up_error,

  // Host bus, down (from the adapter)
  input  logic         host_down_valid,
  output logic         host_down_ready,
  input  logic [255:0] host_down_data,
  input  logic [1:0]   host_down_port,
  input  logic         host_down_last,
  input  logic [1:0]   host_down_count,
  output logic         host_down_credit,
  output logic [1:0]   host_down_credit_port,

  // Status
  output logic [3:0]   host_port_ready,
  output logic [3:0]   host_link_up,

  // Test
  input  logic         scan_clk,
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic                   hclk_root;
  logic                   host_reset;
  logic [PORTS-1:0]       port_lclk;
  logic [PORTS-1:0]       port_rst_n;
  logic [PORTS-1:0]       partition_rst_n;
  logic [PORTS-1:0]       lclk_root;
  logic [PORTS-1:0]       lclk_reset;
  logic [PORTS-1:0]       port_reset;
  logic [PORTS-1:0]       port_ready_next;

  logic [PORTS-1:0]       recv_valid;
  logic [PORTS-1:0][63:0] recv_data;
  logic [PORTS-1:0]       recv_last;
  logic [PORTS-1:0]       recv_drop;
  logic [PORTS-1:0][8:0]  recv_freed;
  logic [PORTS-1:0]       send_valid;
  logic [PORTS-1:0][63:0] send_data;
  logic [PORTS-1:0]       send_last;
  logic [PORTS-1:0]       send_ready;
  logic [PORTS-1:0]       link_up;

  logic [PORTS-1:0]             up_valid;
  logic [PORTS-1:0][255:0]      up_data;
  logic [PORTS-1:0]             up_last;
  logic [PORTS-1:0][1:0]        up_count;
  logic [PORTS-1:0]             up_taken;

  logic [PORTS-1:0]             down_valid;
  logic [255:0]                 down_data;
  logic                         down_last;
  logic                         down_second_row;
  logic [PORTS-1:0][7:0]        freed_row;
  logic [PORTS-1:0]             single_row;

  assign port_lclk = {port3_lclk, port2_lclk, port1_lclk, port0_lclk};
  assign port_rst_n = {port3_rst_n, port2_rst_n, port1_rst_n, port0_rst_n};

  // Host clock root and shared reset
  clock_mux u_hclk_mux (
    .clk      (hclk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .muxed_clk(hclk_root)
  );

  reset_sync u_host_reset (
    .clk      (hclk_root),
    .rst_n    (host_rst_n),
    .test_mode(test_mode),
    .reset    (host_reset)
  );

  // Partitions
  link_port u_port0 (
    .phy_rx_clk_0  (port0_phy_rx_clk_0),
    .phy_rx_data_0 (port0_phy_rx_data_0),
    .phy_rx_valid_0(port0_phy_rx_valid_0),
    .phy_rx_clk_1  (port0_phy_rx_clk_1),
    .phy_rx_data_1 (port0_phy_rx_data_1),
    .phy_rx_valid_1(port0_phy_rx_valid_1),
    .phy_rx_clk_2  (port0_phy_rx_clk_2),
    .phy_rx_data_2 (port0_phy_rx_data_2),
    .phy_rx_valid_2(port0_phy_rx_valid_2),
    .phy_rx_clk_3  (port0_phy_rx_clk_3),
    .phy_rx_data_3 (port0_phy_rx_data_3),
    .phy_rx_valid_3(port0_phy_rx_valid_3),
    .phy_rx_clk_4  (port0_phy_rx_clk_4),
    .phy_rx_data_4 (port0_phy_rx_data_4),
    .phy_rx_valid_4(port0_phy_rx_valid_4),
    .phy_rx_clk_5  (port0_phy_rx_clk_5),
    .phy_rx_data_5 (port0_phy_rx_data_5),
    .phy_rx_valid_5(port0_phy_rx_valid_5),
    .phy_rx_clk_6  (port0_phy_rx_clk_6),
    .phy_rx_data_6 (port0_phy_rx_data_6),
    .phy_rx_valid_6(port0_phy_rx_valid_6),
    .phy_rx_clk_7  (port0_phy_rx_clk_7),
    .phy_rx_data_7 (port0_phy_rx_data_7),
    .phy_rx_valid_7(port0_phy_rx_valid_7),
    .phy_tx_data_0 (port0_phy_tx_data_0),
    .phy_tx_idle_0 (port0_phy_tx_idle_0),
    .phy_tx_data_1 (port0_phy_tx_data_1),
    .phy_tx_idle_1 (port0_phy_tx_idle_1),
    .phy_tx_data_2 (port0_phy_tx_data_2),
    .phy_tx_idle_2 (port0_phy_tx_idle_2),
    .phy_tx_data_3 (port0_phy_tx_data_3),
    .phy_tx_idle_3 (port0_phy_tx_idle_3),
    .phy_tx_data_4 (port0_phy_tx_data_4),
    .phy_tx_idle_4 (port0_phy_tx_idle_4),
    .phy_tx_data_5 (port0_phy_tx_data_5),
    .phy_tx_idle_5 (port0_phy_tx_idle_5),
    .phy_tx_data_6 (port0_phy_tx_data_6),
    .phy_tx_idle_6 (port0_phy_tx_idle_6),
    .phy_tx_data_7 (port0_phy_tx_data_7),
    .phy_tx_idle_7 (port0_phy_tx_idle_7),
    .lclk          (port0_lclk),
    .rst_n         (partition_rst_n[0]),
    .recv_valid    (recv_valid[0]),
    .recv_data     (recv_data[0]),
    .recv_last     (recv_last[0]),
    .recv_drop     (recv_drop[0]),
    .recv_freed    (recv_freed[0]),
    .send_valid    (send_valid[0]),
    .send_data     (send_data[0]),
    .send_last     (send_last[0]),
    .send_ready    (send_ready[0]),
    .link_up       (link_up[0]),
    .scan_clk      (scan_clk),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (port0_scan_in),
    .scan_out      (port0_scan_out)
  );

  link_port u_port1 (
    .phy_rx_clk_0  (port1_phy_rx_clk_0),
    .phy_rx_data_0 (port1_phy_rx_data_0),
    .phy_rx_valid_0(port1_phy_rx_valid_0),
    .phy_rx_clk_1  (port1_phy_rx_clk_1),
    .phy_rx_data_1 (port1_phy_rx_data_1),
    .phy_rx_valid_1(port1_phy_rx_valid_1),
    .phy_rx_clk_2  (port1_phy_rx_clk_2),
    .phy_rx_data_2 (port1_phy_rx_data_2),
    .phy_rx_valid_2(port1_phy_rx_valid_2),
    .phy_rx_clk_3  (port1_phy_rx_clk_3),
    .phy_rx_data_3 (port1_phy_rx_data_3),
    .phy_rx_valid_3(port1_phy_rx_valid_3),
    .phy_rx_clk_4  (port1_phy_rx_clk_4),
    .phy_rx_data_4 (port1_phy_rx_data_4),
    .phy_rx_valid_4(port1_phy_rx_valid_4),
    .phy_rx_clk_5  (port1_phy_rx_clk_5),
    .phy_rx_data_5 (port1_phy_rx_data_5),
    .phy_rx_valid_5(port1_phy_rx_valid_5),
    .phy_rx_clk_6  (port1_phy_rx_clk_6),
    .phy_rx_data_6 (port1_phy_rx_data_6),
    .phy_rx_valid_6(port1_phy_rx_valid_6),
    .phy_rx_clk_7  (port1_phy_rx_clk_7),
    .phy_rx_data_7 (port1_phy_rx_data_7),
    .phy_rx_valid_7(port1_phy_rx_valid_7),
    .phy_tx_data_0 (port1_phy_tx_data_0),
    .phy_tx_idle_0 (port1_phy_tx_idle_0),
    .phy_tx_data_1 (port1_phy_tx_data_1),
    .phy_tx_idle_1 (port1_phy_tx_idle_1),
    .phy_tx_data_2 (port1_phy_tx_data_2),
    .phy_tx_idle_2 (port1_phy_tx_idle_2),
    .phy_tx_data_3 (port1_phy_tx_data_3),
    .phy_tx_idle_3 (port1_phy_tx_idle_3),
    .phy_tx_data_4 (port1_phy_tx_data_4),
    .phy_tx_idle_4 (port1_phy_tx_idle_4),
    .phy_tx_data_5 (port1_phy_tx_data_5),
    .phy_tx_idle_5 (port1_phy_tx_idle_5),
    .phy_tx_data_6 (port1_phy_tx_data_6),
    .phy_tx_idle_6 (port1_phy_tx_idle_6),
    .phy_tx_data_7 (port1_phy_tx_data_7),
    .phy_tx_idle_7 (port1_phy_tx_idle_7),
    .lclk          (port1_lclk),
    .rst_n         (partition_rst_n[1]),
    .recv_valid    (recv_valid[1]),
    .recv_data     (recv_data[1]),
    .recv_last     (recv_last[1]),
    .recv_drop     (recv_drop[1]),
    .recv_freed    (recv_freed[1]),
    .send_valid    (send_valid[1]),
    .send_data     (send_data[1]),
    .send_last     (send_last[1]),
    .send_ready    (send_ready[1]),
    .link_up       (link_up[1]),
    .scan_clk      (scan_clk),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (port1_scan_in),
    .scan_out      (port1_scan_out)
  );

  link_port u_port2 (
    .phy_rx_clk_0  (port2_phy_rx_clk_0),
    .phy_rx_data_0 (port2_phy_rx_data_0),
    .phy_rx_valid_0(port2_phy_rx_valid_0),
    .phy_rx_clk_1  (port2_phy_rx_clk_1),
    .phy_rx_data_1 (port2_phy_rx_data_1),
    .phy_rx_valid_1(port2_phy_rx_valid_1),
    .phy_rx_clk_2  (port2_phy_rx_clk_2),
    .phy_rx_data_2 (port2_phy_rx_data_2),
    .phy_rx_valid_2(port2_phy_rx_valid_2),
    .phy_rx_clk_3  (port2_phy_rx_clk_3),
    .phy_rx_data_3 (port2_phy_rx_data_3),
    .phy_rx_valid_3(port2_phy_rx_valid_3),
    .phy_rx_clk_4  (port2_phy_rx_clk_4),
    .phy_rx_data_4 (port2_phy_rx_data_4),
    .phy_rx_valid_4(port2_phy_rx_valid_4),
    .phy_rx_clk_5  (port2_phy_rx_clk_5),
    .phy_rx_data_5 (port2_phy_rx_data_5),
    .phy_rx_valid_5(port2_phy_rx_valid_5),
    .phy_rx_clk_6  (port2_phy_rx_clk_6),
    .phy_rx_data_6 (port2_phy_rx_data_6),
    .phy_rx_valid_6(port2_phy_rx_valid_6),
    .phy_rx_clk_7  (port2_phy_rx_clk_7),
    .phy_rx_data_7 (port2_phy_rx_data_7),
    .phy_rx_valid_7(port2_phy_rx_valid_7),
    .phy_tx_data_0 (port2_phy_tx_data_0),
    .phy_tx_idle_0 (port2_phy_tx_idle_0),
    .phy_tx_data_1 (port2_phy_tx_data_1),
    .phy_tx_idle_1 (port2_phy_tx_idle_1),
    .phy_tx_data_2 (port2_phy_tx_data_2),
    .phy_tx_idle_2 (port2_phy_tx_idle_2),
    .phy_tx_data_3 (port2_phy_tx_data_3),
    .phy_tx_idle_3 (port2_phy_tx_idle_3),
    .phy_tx_data_4 (port2_phy_tx_data_4),
    .phy_tx_idle_4 (port2_phy_tx_idle_4),
    .phy_tx_data_5 (port2_phy_tx_data_5),
    .phy_tx_idle_5 (port2_phy_tx_idle_5),
    .phy_tx_data_6 (port2_phy_tx_data_6),
    .phy_tx_idle_6 (port2_phy_tx_idle_6),
    .phy_tx_data_7 (port2_phy_tx_data_7),
    .phy_tx_idle_7 (port2_phy_tx_idle_7),
    .lclk          (port2_lclk),
    .rst_n         (partition_rst_n[2]),
    .recv_valid    (recv_valid[2]),
    .recv_data     (recv_data[2]),
    .recv_last     (recv_last[2]),
    .recv_drop     (recv_drop[2]),
    .recv_freed    (recv_freed[2]),
    .send_valid    (send_valid[2]),
    .send_data     (send_data[2]),
    .send_last     (send_last[2]),
    .send_ready    (send_ready[2]),
    .link_up       (link_up[2]),
    .scan_clk      (scan_clk),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (port2_scan_in),
    .scan_out      (port2_scan_out)
  );

  link_port u_port3 (
    .phy_rx_clk_0  (port3_phy_rx_clk_0),
    .phy_rx_data_0 (port3_phy_rx_data_0),
    .phy_rx_valid_0(port3_phy_rx_valid_0),
    .phy_rx_clk_1  (port3_phy_rx_clk_1),
    .phy_rx_data_1 (port3_phy_rx_data_1),
    .phy_rx_valid_1(port3_phy_rx_valid_1),
    .phy_rx_clk_2  (port3_phy_rx_clk_2),
    .phy_rx_data_2 (port3_phy_rx_data_2),
    .phy_rx_valid_2(port3_phy_rx_valid_2),
    .phy_rx_clk_3  (port3_phy_rx_clk_3),
    .phy_rx_data_3 (port3_phy_rx_data_3),
    .phy_rx_valid_3(port3_phy_rx_valid_3),
    .phy_rx_clk_4  (port3_phy_rx_clk_4),
    .phy_rx_data_4 (port3_phy_rx_data_4),
    .phy_rx_valid_4(port3_phy_rx_valid_4),
    .phy_rx_clk_5  (port3_phy_rx_clk_5),
    .phy_rx_data_5 (port3_phy_rx_data_5),
    .phy_rx_valid_5(port3_phy_rx_valid_5),
    .phy_rx_clk_6  (port3_phy_rx_clk_6),
    .phy_rx_data_6 (port3_phy_rx_data_6),
    .phy_rx_valid_6(port3_phy_rx_valid_6),
    .phy_rx_clk_7  (port3_phy_rx_clk_7),
    .phy_rx_data_7 (port3_phy_rx_data_7),
    .phy_rx_valid_7(port3_phy_rx_valid_7),
    .phy_tx_data_0 (port3_phy_tx_data_0),
    .phy_tx_idle_0 (port3_phy_tx_idle_0),
    .phy_tx_data_1 (port3_phy_tx_data_1),
    .phy_tx_idle_1 (port3_phy_tx_idle_1),
    .phy_tx_data_2 (port3_phy_tx_data_2),
    .phy_tx_idle_2 (port3_phy_tx_idle_2),
    .phy_tx_data_3 (port3_phy_tx_data_3),
    .phy_tx_idle_3 (port3_phy_tx_idle_3),
    .phy_tx_data_4 (port3_phy_tx_data_4),
    .phy_tx_idle_4 (port3_phy_tx_idle_4),
    .phy_tx_data_5 (port3_phy_tx_data_5),
    .phy_tx_idle_5 (port3_phy_tx_idle_5),
    .phy_tx_data_6 (port3_phy_tx_data_6),
    .phy_tx_idle_6 (port3_phy_tx_idle_6),
    .phy_tx_data_7 (port3_phy_tx_data_7),
    .phy_tx_idle_7 (port3_phy_tx_idle_7),
    .lclk          (port3_lclk),
    .rst_n         (partition_rst_n[3]),
    .recv_valid    (recv_valid[3]),
    .recv_data     (recv_data[3]),
    .recv_last     (recv_last[3]),
    .recv_drop     (recv_drop[3]),
    .recv_freed    (recv_freed[3]),
    .send_valid    (send_valid[3]),
    .send_data     (send_data[3]),
    .send_last     (send_last[3]),
    .send_ready    (send_ready[3]),
    .link_up       (link_up[3]),
    .scan_clk      (scan_clk),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_in       (port3_scan_in),
    .scan_out      (port3_scan_out)
  );
  // Per port clocking, resets and buffers
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic hclk_reset_first;
    logic hclk_reset_second;
    logic hclk_reset_third;
    logic lclk_running;
    logic lclk_running_hclk;
    logic port_ready;
    logic link_up_hclk;
    logic link_up_registered;
    logic row_available;
    logic row_read;
    logic [63:0] row_even;
    logic [63:0] row_odd;
    logic split_write;
    logic [63:0] split_even;
    logic [63:0] split_odd;
    logic split_commit;

    clock_mux u_lclk_mux (
      .clk      (port_lclk[port]),
      .scan_clk (scan_clk),
      .test_mode(test_mode),
      .muxed_clk(lclk_root[port])
    );

    // Host reset takes every link down with it
    assign partition_rst_n[port] = port_rst_n[port] & host_rst_n;

    reset_sync u_lclk_reset (
      .clk      (lclk_root[port]),
      .rst_n    (partition_rst_n[port]),
      .test_mode(test_mode),
      .reset    (lclk_reset[port])
    );

    reset_sync u_hclk_reset (
      .clk      (hclk_root),
      .rst_n    (partition_rst_n[port]),
      .test_mode(test_mode),
      .reset    (hclk_reset_first)
    );

    // Two more hclk flops align the port reset to the shared hclk logic
    always_ff @(posedge hclk_root) begin
      hclk_reset_second <= hclk_reset_first;
      hclk_reset_third <= hclk_reset_second;
    end

    assign port_reset[port] = hclk_reset_third;

    // Port ready once both sides of its buffers are out of reset
    always_ff @(posedge lclk_root[port]) begin
      if (lclk_reset[port]) begin
        lclk_running <= 1'b0;
      end else begin
        lclk_running <= 1'b1;
      end
    end

    sync_bits u_running_sync (
      .clk(hclk_root),
      .d  (lclk_running),
      .q  (lclk_running_hclk)
    );

    assign port_ready_next[port] = !port_reset[port] && lclk_running_hclk;

    always_ff @(posedge hclk_root) begin
      if (port_reset[port]) begin
        port_ready <= 1'b0;
      end else begin
        port_ready <= port_ready_next[port];
      end
    end

    assign host_port_ready[port] = port_ready;

    // Link status
    sync_bits u_link_sync (
      .clk(hclk_root),
      .d  (link_up[port]),
      .q  (link_up_hclk)
    );

    always_ff @(posedge hclk_root) begin
      if (host_reset) begin
        link_up_registered <= 1'b0;
      end else begin
        link_up_registered <= link_up_hclk;
      end
    end

    assign host_link_up[port] = link_up_registered;

    // Up direction
    receive_buffer u_receive (
      .lclk         (lclk_root[port]),
      .lclk_reset   (lclk_reset[port]),
      .recv_valid   (recv_valid[port]),
      .recv_data    (recv_data[port]),
      .recv_last    (recv_last[port]),
      .recv_drop    (recv_drop[port]),
      .recv_freed   (recv_freed[port]),
      .hclk         (hclk_root),
      .hclk_reset   (port_reset[port]),
      .row_available(row_available),
      .row_read     (row_read),
      .row_even     (row_even),
      .row_odd      (row_odd)
    );

    up_merge u_merge (
      .hclk         (hclk_root),
      .reset        (port_reset[port]),
      .row_available(row_available),
      .row_read     (row_read),
      .row_even     (row_even),
      .row_odd      (row_odd),
      .beat_valid   (up_valid[port]),
      .beat_data    (up_data[port]),
      .beat_last    (up_last[port]),
      .beat_count   (up_count[port]),
      .beat_taken   (up_taken[port])
    );

    // Down direction
    down_split u_split (
      .hclk           (hclk_root),
      .reset          (port_reset[port]),
      .beat_valid     (down_valid[port]),
      .beat_data      (down_data),
      .beat_last      (down_last),
      .beat_second_row(down_second_row),
      .row_write      (split_write),
      .row_even       (split_even),
      .row_odd        (split_odd),
      .row_commit     (split_commit),
      .single_row     (single_row[port])
    );

    send_buffer u_send (
      .hclk      (hclk_root),
      .hclk_reset(port_reset[port]),
      .row_write (split_write),
      .row_even  (split_even),
      .row_odd   (split_odd),
      .row_commit(split_commit),
      .freed_row (freed_row[port]),
      .lclk      (lclk_root[port]),
      .lclk_reset(lclk_reset[port]),
      .send_valid(send_valid[port]),
      .send_data (send_data[port]),
      .send_last (send_last[port]),
      .send_ready(send_ready[port])
    );
  end

  // Host up bus
  up_arbiter u_arbiter (
    .hclk         (hclk_root),
    .reset        (host_reset),
    .port_reset   (port_reset),
    .beat_valid   (up_valid),
    .beat_data    (up_data),
    .beat_last    (up_last),
    .beat_count   (up_count),
    .beat_taken   (up_taken),
    .host_up_valid(host_up_valid),
    .host_up_ready(host_up_ready),
    .host_up_data (host_up_data),
    .host_up_port (host_up_port),
    .host_up_last (host_up_last),
    .host_up_count(host_up_count),
    .host_up_error(host_up_error)
  );

  // Host down bus registers, shared by every port
  always_ff @(posedge hclk_root) begin
    if (host_reset) begin
      host_down_ready <= 1'b0;
      down_valid <= '0;
      down_data <= '0;
      down_last <= 1'b0;
      down_second_row <= 1'b0;
    end else begin
      host_down_ready <= 1'b1;
      // A beat for a port whose host_port_ready is low is taken and discarded
      for (int port = 0; port < PORTS; port++) begin
        down_valid[port] <= host_down_valid && host_down_ready && host_port_ready[port] && (host_down_port == 2'(port));
      end
      down_data <= host_down_data;
      down_last <= host_down_last;
      down_second_row <= host_down_count[1];
    end
  end

  down_credit u_credit (
    .hclk                 (hclk_root),
    .reset                (host_reset),
    .port_reset           (port_reset),
    .freed_row            (freed_row),
    .single_row           (single_row),
    .port_ready           (host_port_ready),
    .port_ready_next      (port_ready_next),
    .host_down_credit     (host_down_credit),
    .host_down_credit_port(host_down_credit_port)
  );

  // Scan chains are stitched on the netlist
  assign scan_out = '0;

endmodule
