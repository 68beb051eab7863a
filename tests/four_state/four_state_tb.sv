`timescale 1ns/1ps
// Four-state check of link_slice: every output known after the minimum reset
module four_state_tb;

  localparam int PORTS = 4;
  localparam int LANES = 8;
  localparam realtime RUN_NS = 2000.0;

  // Clocks at their periods, each with its own phase
  logic       rx_clk [PORTS][LANES];
  logic [3:0] lclk = '0;
  logic       hclk = 1'b0;
  logic       scan_clk = 1'b0;

  for (genvar port = 0; port < PORTS; port++) begin : g_port_clock
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
      initial begin
        rx_clk[port][lane] = 1'b0;
        #(0.011 * (LANES * port + lane));
        forever #(0.9997 / 2) rx_clk[port][lane] = ~rx_clk[port][lane];
      end
    end
    initial begin
      #(0.13 * port + 0.05);
      forever #0.5 lclk[port] = ~lclk[port];
    end
  end

  initial begin
    #0.29;
    forever #(0.909 / 2) hclk = ~hclk;
  end

  always #5.0 scan_clk = ~scan_clk;

  // Inputs at known values: an idle host bus, and K28.5 on every lane until
  // the resets release. Each port then receives its own transmit lanes, so it
  // trains with itself and runs its link as far as an idle host allows.
  logic            port_rst_n [PORTS];
  logic            host_rst_n = 1'b0;
  logic [9:0]      rx_data [PORTS][LANES];
  logic            rx_valid [PORTS][LANES];
  logic            host_up_ready = 1'b1;
  logic            host_down_valid = 1'b0;
  logic [255:0]    host_down_data = '0;
  logic [1:0]      host_down_port = '0;
  logic            host_down_last = 1'b0;
  logic [1:0]      host_down_count = '0;

  logic            looped = 1'b0;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      port_rst_n[port] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        rx_data[port][lane] = 10'h17C;
        rx_valid[port][lane] = 1'b1;
      end
    end
  end

  // Outputs
  logic [9:0]   tx_data [PORTS][LANES];
  logic         tx_idle [PORTS][LANES];
  logic [15:0]  port_scan_out [PORTS];
  logic [11:0]  scan_out;
  logic         host_up_valid;
  logic [255:0] host_up_data;
  logic [1:0]   host_up_port;
  logic         host_up_last;
  logic [1:0]   host_up_count;
  logic         host_up_error;
  logic         host_down_ready;
  logic         host_down_credit;
  logic [1:0]   host_down_credit_port;
  logic [3:0]   host_port_ready;
  logic [3:0]   host_link_up;

  // Loopback of each lane, on the receiving lane's clock
  for (genvar port = 0; port < PORTS; port++) begin : g_port_loop
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_loop
      always @(negedge rx_clk[port][lane]) begin
        if (looped && !$isunknown(tx_data[port][lane])) begin
          rx_data[port][lane] <= tx_data[port][lane];
        end
      end
    end
  end

  link_slice dut (
    .port0_phy_rx_clk_0    (rx_clk[0][0]),
    .port0_phy_rx_data_0   (rx_data[0][0]),
    .port0_phy_rx_valid_0  (rx_valid[0][0]),
    .port0_phy_rx_clk_1    (rx_clk[0][1]),
    .port0_phy_rx_data_1   (rx_data[0][1]),
    .port0_phy_rx_valid_1  (rx_valid[0][1]),
    .port0_phy_rx_clk_2    (rx_clk[0][2]),
    .port0_phy_rx_data_2   (rx_data[0][2]),
    .port0_phy_rx_valid_2  (rx_valid[0][2]),
    .port0_phy_rx_clk_3    (rx_clk[0][3]),
    .port0_phy_rx_data_3   (rx_data[0][3]),
    .port0_phy_rx_valid_3  (rx_valid[0][3]),
    .port0_phy_rx_clk_4    (rx_clk[0][4]),
    .port0_phy_rx_data_4   (rx_data[0][4]),
    .port0_phy_rx_valid_4  (rx_valid[0][4]),
    .port0_phy_rx_clk_5    (rx_clk[0][5]),
    .port0_phy_rx_data_5   (rx_data[0][5]),
    .port0_phy_rx_valid_5  (rx_valid[0][5]),
    .port0_phy_rx_clk_6    (rx_clk[0][6]),
    .port0_phy_rx_data_6   (rx_data[0][6]),
    .port0_phy_rx_valid_6  (rx_valid[0][6]),
    .port0_phy_rx_clk_7    (rx_clk[0][7]),
    .port0_phy_rx_data_7   (rx_data[0][7]),
    .port0_phy_rx_valid_7  (rx_valid[0][7]),
    .port0_phy_tx_data_0   (tx_data[0][0]),
    .port0_phy_tx_idle_0   (tx_idle[0][0]),
    .port0_phy_tx_data_1   (tx_data[0][1]),
    .port0_phy_tx_idle_1   (tx_idle[0][1]),
    .port0_phy_tx_data_2   (tx_data[0][2]),
    .port0_phy_tx_idle_2   (tx_idle[0][2]),
    .port0_phy_tx_data_3   (tx_data[0][3]),
    .port0_phy_tx_idle_3   (tx_idle[0][3]),
    .port0_phy_tx_data_4   (tx_data[0][4]),
    .port0_phy_tx_idle_4   (tx_idle[0][4]),
    .port0_phy_tx_data_5   (tx_data[0][5]),
    .port0_phy_tx_idle_5   (tx_idle[0][5]),
    .port0_phy_tx_data_6   (tx_data[0][6]),
    .port0_phy_tx_idle_6   (tx_idle[0][6]),
    .port0_phy_tx_data_7   (tx_data[0][7]),
    .port0_phy_tx_idle_7   (tx_idle[0][7]),
    .port0_lclk            (lclk[0]),
    .port0_rst_n           (port_rst_n[0]),
    .port0_scan_in         (16'd0),
    .port0_scan_out        (port_scan_out[0]),

    .port1_phy_rx_clk_0    (rx_clk[1][0]),
    .port1_phy_rx_data_0   (rx_data[1][0]),
    .port1_phy_rx_valid_0  (rx_valid[1][0]),
    .port1_phy_rx_clk_1    (rx_clk[1][1]),
    .port1_phy_rx_data_1   (rx_data[1][1]),
    .port1_phy_rx_valid_1  (rx_valid[1][1]),
    .port1_phy_rx_clk_2    (rx_clk[1][2]),
    .port1_phy_rx_data_2   (rx_data[1][2]),
    .port1_phy_rx_valid_2  (rx_valid[1][2]),
    .port1_phy_rx_clk_3    (rx_clk[1][3]),
    .port1_phy_rx_data_3   (rx_data[1][3]),
    .port1_phy_rx_valid_3  (rx_valid[1][3]),
    .port1_phy_rx_clk_4    (rx_clk[1][4]),
    .port1_phy_rx_data_4   (rx_data[1][4]),
    .port1_phy_rx_valid_4  (rx_valid[1][4]),
    .port1_phy_rx_clk_5    (rx_clk[1][5]),
    .port1_phy_rx_data_5   (rx_data[1][5]),
    .port1_phy_rx_valid_5  (rx_valid[1][5]),
    .port1_phy_rx_clk_6    (rx_clk[1][6]),
    .port1_phy_rx_data_6   (rx_data[1][6]),
    .port1_phy_rx_valid_6  (rx_valid[1][6]),
    .port1_phy_rx_clk_7    (rx_clk[1][7]),
    .port1_phy_rx_data_7   (rx_data[1][7]),
    .port1_phy_rx_valid_7  (rx_valid[1][7]),
    .port1_phy_tx_data_0   (tx_data[1][0]),
    .port1_phy_tx_idle_0   (tx_idle[1][0]),
    .port1_phy_tx_data_1   (tx_data[1][1]),
    .port1_phy_tx_idle_1   (tx_idle[1][1]),
    .port1_phy_tx_data_2   (tx_data[1][2]),
    .port1_phy_tx_idle_2   (tx_idle[1][2]),
    .port1_phy_tx_data_3   (tx_data[1][3]),
    .port1_phy_tx_idle_3   (tx_idle[1][3]),
    .port1_phy_tx_data_4   (tx_data[1][4]),
    .port1_phy_tx_idle_4   (tx_idle[1][4]),
    .port1_phy_tx_data_5   (tx_data[1][5]),
    .port1_phy_tx_idle_5   (tx_idle[1][5]),
    .port1_phy_tx_data_6   (tx_data[1][6]),
    .port1_phy_tx_idle_6   (tx_idle[1][6]),
    .port1_phy_tx_data_7   (tx_data[1][7]),
    .port1_phy_tx_idle_7   (tx_idle[1][7]),
    .port1_lclk            (lclk[1]),
    .port1_rst_n           (port_rst_n[1]),
    .port1_scan_in         (16'd0),
    .port1_scan_out        (port_scan_out[1]),

    .port2_phy_rx_clk_0    (rx_clk[2][0]),
    .port2_phy_rx_data_0   (rx_data[2][0]),
    .port2_phy_rx_valid_0  (rx_valid[2][0]),
    .port2_phy_rx_clk_1    (rx_clk[2][1]),
    .port2_phy_rx_data_1   (rx_data[2][1]),
    .port2_phy_rx_valid_1  (rx_valid[2][1]),
    .port2_phy_rx_clk_2    (rx_clk[2][2]),
    .port2_phy_rx_data_2   (rx_data[2][2]),
    .port2_phy_rx_valid_2  (rx_valid[2][2]),
    .port2_phy_rx_clk_3    (rx_clk[2][3]),
    .port2_phy_rx_data_3   (rx_data[2][3]),
    .port2_phy_rx_valid_3  (rx_valid[2][3]),
    .port2_phy_rx_clk_4    (rx_clk[2][4]),
    .port2_phy_rx_data_4   (rx_data[2][4]),
    .port2_phy_rx_valid_4  (rx_valid[2][4]),
    .port2_phy_rx_clk_5    (rx_clk[2][5]),
    .port2_phy_rx_data_5   (rx_data[2][5]),
    .port2_phy_rx_valid_5  (rx_valid[2][5]),
    .port2_phy_rx_clk_6    (rx_clk[2][6]),
    .port2_phy_rx_data_6   (rx_data[2][6]),
    .port2_phy_rx_valid_6  (rx_valid[2][6]),
    .port2_phy_rx_clk_7    (rx_clk[2][7]),
    .port2_phy_rx_data_7   (rx_data[2][7]),
    .port2_phy_rx_valid_7  (rx_valid[2][7]),
    .port2_phy_tx_data_0   (tx_data[2][0]),
    .port2_phy_tx_idle_0   (tx_idle[2][0]),
    .port2_phy_tx_data_1   (tx_data[2][1]),
    .port2_phy_tx_idle_1   (tx_idle[2][1]),
    .port2_phy_tx_data_2   (tx_data[2][2]),
    .port2_phy_tx_idle_2   (tx_idle[2][2]),
    .port2_phy_tx_data_3   (tx_data[2][3]),
    .port2_phy_tx_idle_3   (tx_idle[2][3]),
    .port2_phy_tx_data_4   (tx_data[2][4]),
    .port2_phy_tx_idle_4   (tx_idle[2][4]),
    .port2_phy_tx_data_5   (tx_data[2][5]),
    .port2_phy_tx_idle_5   (tx_idle[2][5]),
    .port2_phy_tx_data_6   (tx_data[2][6]),
    .port2_phy_tx_idle_6   (tx_idle[2][6]),
    .port2_phy_tx_data_7   (tx_data[2][7]),
    .port2_phy_tx_idle_7   (tx_idle[2][7]),
    .port2_lclk            (lclk[2]),
    .port2_rst_n           (port_rst_n[2]),
    .port2_scan_in         (16'd0),
    .port2_scan_out        (port_scan_out[2]),

    .port3_phy_rx_clk_0    (rx_clk[3][0]),
    .port3_phy_rx_data_0   (rx_data[3][0]),
    .port3_phy_rx_valid_0  (rx_valid[3][0]),
    .port3_phy_rx_clk_1    (rx_clk[3][1]),
    .port3_phy_rx_data_1   (rx_data[3][1]),
    .port3_phy_rx_valid_1  (rx_valid[3][1]),
    .port3_phy_rx_clk_2    (rx_clk[3][2]),
    .port3_phy_rx_data_2   (rx_data[3][2]),
    .port3_phy_rx_valid_2  (rx_valid[3][2]),
    .port3_phy_rx_clk_3    (rx_clk[3][3]),
    .port3_phy_rx_data_3   (rx_data[3][3]),
    .port3_phy_rx_valid_3  (rx_valid[3][3]),
    .port3_phy_rx_clk_4    (rx_clk[3][4]),
    .port3_phy_rx_data_4   (rx_data[3][4]),
    .port3_phy_rx_valid_4  (rx_valid[3][4]),
    .port3_phy_rx_clk_5    (rx_clk[3][5]),
    .port3_phy_rx_data_5   (rx_data[3][5]),
    .port3_phy_rx_valid_5  (rx_valid[3][5]),
    .port3_phy_rx_clk_6    (rx_clk[3][6]),
    .port3_phy_rx_data_6   (rx_data[3][6]),
    .port3_phy_rx_valid_6  (rx_valid[3][6]),
    .port3_phy_rx_clk_7    (rx_clk[3][7]),
    .port3_phy_rx_data_7   (rx_data[3][7]),
    .port3_phy_rx_valid_7  (rx_valid[3][7]),
    .port3_phy_tx_data_0   (tx_data[3][0]),
    .port3_phy_tx_idle_0   (tx_idle[3][0]),
    .port3_phy_tx_data_1   (tx_data[3][1]),
    .port3_phy_tx_idle_1   (tx_idle[3][1]),
    .port3_phy_tx_data_2   (tx_data[3][2]),
    .port3_phy_tx_idle_2   (tx_idle[3][2]),
    .port3_phy_tx_data_3   (tx_data[3][3]),
    .port3_phy_tx_idle_3   (tx_idle[3][3]),
    .port3_phy_tx_data_4   (tx_data[3][4]),
    .port3_phy_tx_idle_4   (tx_idle[3][4]),
    .port3_phy_tx_data_5   (tx_data[3][5]),
    .port3_phy_tx_idle_5   (tx_idle[3][5]),
    .port3_phy_tx_data_6   (tx_data[3][6]),
    .port3_phy_tx_idle_6   (tx_idle[3][6]),
    .port3_phy_tx_data_7   (tx_data[3][7]),
    .port3_phy_tx_idle_7   (tx_idle[3][7]),
    .port3_lclk            (lclk[3]),
    .port3_rst_n           (port_rst_n[3]),
    .port3_scan_in         (16'd0),
    .port3_scan_out        (port_scan_out[3]),

    .hclk                  (hclk),
    .host_rst_n            (host_rst_n),
    .host_up_valid         (host_up_valid),
    .host_up_ready         (host_up_ready),
    .host_up_data          (host_up_data),
    .host_up_port          (host_up_port),
    .host_up_last          (host_up_last),
    .host_up_count         (host_up_count),
    .host_up_error         (host_up_error),
    .host_down_valid       (host_down_valid),
    .host_down_ready       (host_down_ready),
    .host_down_data        (host_down_data),
    .host_down_port        (host_down_port),
    .host_down_last        (host_down_last),
    .host_down_count       (host_down_count),
    .host_down_credit      (host_down_credit),
    .host_down_credit_port (host_down_credit_port),
    .host_port_ready       (host_port_ready),
    .host_link_up          (host_link_up),
    .scan_clk              (scan_clk),
    .scan_enable           (1'b0),
    .test_mode             (1'b0),
    .scan_in               (12'd0),
    .scan_out              (scan_out)
  );

  // Output check: the first and last time that each output was unknown
  localparam int OUTPUTS = 12 + PORTS * (1 + 2 * LANES);

  string output_name [OUTPUTS];
  real   first_unknown [OUTPUTS];
  real   last_unknown [OUTPUTS];
  int    unknown_outputs = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
    end
  end

  task automatic check(input int index, input string name, input logic [255:0] value);
    output_name[index] = name;
    if ($isunknown(value)) begin
      if (first_unknown[index] < 0.0) begin
        first_unknown[index] = $realtime;
        unknown_outputs++;
      end
      last_unknown[index] = $realtime;
    end
  endtask

  task automatic check_outputs();
    int index;

    check(0, "host_up_valid", 256'(host_up_valid));
    check(1, "host_up_data", host_up_data);
    check(2, "host_up_port", 256'(host_up_port));
    check(3, "host_up_last", 256'(host_up_last));
    check(4, "host_up_count", 256'(host_up_count));
    check(5, "host_up_error", 256'(host_up_error));
    check(6, "host_down_ready", 256'(host_down_ready));
    check(7, "host_down_credit", 256'(host_down_credit));
    check(8, "host_down_credit_port", 256'(host_down_credit_port));
    check(9, "host_port_ready", 256'(host_port_ready));
    check(10, "host_link_up", 256'(host_link_up));
    check(11, "scan_out", 256'(scan_out));
    index = 12;
    for (int port = 0; port < PORTS; port++) begin
      check(index, $sformatf("port%0d_scan_out", port), 256'(port_scan_out[port]));
      index++;
      for (int lane = 0; lane < LANES; lane++) begin
        check(index, $sformatf("port%0d_phy_tx_data_%0d", port, lane), 256'(tx_data[port][lane]));
        check(index + 1, $sformatf("port%0d_phy_tx_idle_%0d", port, lane), 256'(tx_idle[port][lane]));
        index += 2;
      end
    end
  endtask

  real link_up_ns = -1.0;

  always @(host_link_up) begin
    if (host_link_up == 4'b1111 && link_up_ns < 0.0) begin
      link_up_ns = $realtime;
    end
  end

  // Resets for their minimum length, then every output sampled each 0.1 ns.
  // A shorter reset (+reset_ns=) is how the check is seen to fail.
  real reset_ns = 20.0;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    #(reset_ns);
    for (int port = 0; port < PORTS; port++) begin
      port_rst_n[port] = 1'b1;
    end
    host_rst_n = 1'b1;
    looped = 1'b1;
    $display("four state: resets released at %0.1f ns", $realtime);
    repeat (int'(RUN_NS / 0.1)) begin
      check_outputs();
      #0.1;
    end
    $display("four state: %0d ns sampled, host_port_ready %b, host_link_up %b, every link up at %0.1f ns",
             int'(RUN_NS), host_port_ready, host_link_up, link_up_ns);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] >= 0.0) begin
        $display("four state: FAIL %s unknown from %0.1f to %0.1f ns", output_name[index], first_unknown[index], last_unknown[index]);
      end
    end
    if (unknown_outputs > 0) begin
      $display("four state: fail, %0d outputs unknown after reset", unknown_outputs);
      $fatal(1);
    end
    $display("four state: pass");
    $finish;
  end

endmodule
