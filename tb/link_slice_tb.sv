`timescale 1ns/1fs
// Self-checking testbench of the link port slice
module link_slice_tb;
  import link_pkg::*;
  import link_reference::*;
  import bench_control::*;
  import line_code::*;

  // Clocks: the generators drive the pins, and in test mode the far ends and the host adapter follow scan_clk
  logic       pin_rx_clk [PORTS][LANES];
  logic [3:0] pin_lclk = 4'd0;
  logic       pin_hclk = 1'b0;
  logic       rx_clk [PORTS][LANES];
  logic [3:0] lclk;
  logic       hclk;
  logic       scan_clk = 1'b0;
  real        rx_period [PORTS][LANES];
  real        rx_phase [PORTS][LANES];
  real        lclk_phase [PORTS] = '{0.0, 0.13, 0.37, 0.61};
  real        hclk_phase = 0.29;
  logic       clocks_set = 1'b0;
  logic       scan_clock_on = 1'b0;
  logic       clocks_stopped = 1'b0;
  logic       test_mode = 1'b0;

  // Resets, PHY and test pins
  logic            port_rst_n [PORTS] = '{default: 1'b0};
  logic            host_rst_n = 1'b0;
  logic [7:0][9:0] rx_data [PORTS];
  logic [7:0]      rx_valid [PORTS];
  logic [9:0]      tx_data [PORTS][LANES];
  logic            tx_idle [PORTS][LANES];
  logic [15:0]     port_scan_out [PORTS];
  logic [11:0]     scan_out;

  // Host bus
  logic         host_up_valid;
  logic         host_up_ready;
  logic [255:0] host_up_data;
  logic [1:0]   host_up_port;
  logic         host_up_last;
  logic [1:0]   host_up_count;
  logic         host_up_error;
  logic         host_down_valid;
  logic         host_down_ready;
  logic [255:0] host_down_data;
  logic [1:0]   host_down_port;
  logic         host_down_last;
  logic [1:0]   host_down_count;
  logic         host_down_credit;
  logic [1:0]   host_down_credit_port;
  logic [3:0]   host_port_ready;
  logic [3:0]   host_link_up;

  link_slice dut (
    .port0_phy_rx_clk_0   (pin_rx_clk[0][0]),
    .port0_phy_rx_data_0  (rx_data[0][0]),
    .port0_phy_rx_valid_0 (rx_valid[0][0]),
    .port0_phy_rx_clk_1   (pin_rx_clk[0][1]),
    .port0_phy_rx_data_1  (rx_data[0][1]),
    .port0_phy_rx_valid_1 (rx_valid[0][1]),
    .port0_phy_rx_clk_2   (pin_rx_clk[0][2]),
    .port0_phy_rx_data_2  (rx_data[0][2]),
    .port0_phy_rx_valid_2 (rx_valid[0][2]),
    .port0_phy_rx_clk_3   (pin_rx_clk[0][3]),
    .port0_phy_rx_data_3  (rx_data[0][3]),
    .port0_phy_rx_valid_3 (rx_valid[0][3]),
    .port0_phy_rx_clk_4   (pin_rx_clk[0][4]),
    .port0_phy_rx_data_4  (rx_data[0][4]),
    .port0_phy_rx_valid_4 (rx_valid[0][4]),
    .port0_phy_rx_clk_5   (pin_rx_clk[0][5]),
    .port0_phy_rx_data_5  (rx_data[0][5]),
    .port0_phy_rx_valid_5 (rx_valid[0][5]),
    .port0_phy_rx_clk_6   (pin_rx_clk[0][6]),
    .port0_phy_rx_data_6  (rx_data[0][6]),
    .port0_phy_rx_valid_6 (rx_valid[0][6]),
    .port0_phy_rx_clk_7   (pin_rx_clk[0][7]),
    .port0_phy_rx_data_7  (rx_data[0][7]),
    .port0_phy_rx_valid_7 (rx_valid[0][7]),
    .port0_phy_tx_data_0  (tx_data[0][0]),
    .port0_phy_tx_idle_0  (tx_idle[0][0]),
    .port0_phy_tx_data_1  (tx_data[0][1]),
    .port0_phy_tx_idle_1  (tx_idle[0][1]),
    .port0_phy_tx_data_2  (tx_data[0][2]),
    .port0_phy_tx_idle_2  (tx_idle[0][2]),
    .port0_phy_tx_data_3  (tx_data[0][3]),
    .port0_phy_tx_idle_3  (tx_idle[0][3]),
    .port0_phy_tx_data_4  (tx_data[0][4]),
    .port0_phy_tx_idle_4  (tx_idle[0][4]),
    .port0_phy_tx_data_5  (tx_data[0][5]),
    .port0_phy_tx_idle_5  (tx_idle[0][5]),
    .port0_phy_tx_data_6  (tx_data[0][6]),
    .port0_phy_tx_idle_6  (tx_idle[0][6]),
    .port0_phy_tx_data_7  (tx_data[0][7]),
    .port0_phy_tx_idle_7  (tx_idle[0][7]),
    .port0_lclk           (pin_lclk[0]),
    .port0_rst_n          (port_rst_n[0]),
    .port0_scan_in        (16'd0),
    .port0_scan_out       (port_scan_out[0]),

    .port1_phy_rx_clk_0   (pin_rx_clk[1][0]),
    .port1_phy_rx_data_0  (rx_data[1][0]),
    .port1_phy_rx_valid_0 (rx_valid[1][0]),
    .port1_phy_rx_clk_1   (pin_rx_clk[1][1]),
    .port1_phy_rx_data_1  (rx_data[1][1]),
    .port1_phy_rx_valid_1 (rx_valid[1][1]),
    .port1_phy_rx_clk_2   (pin_rx_clk[1][2]),
    .port1_phy_rx_data_2  (rx_data[1][2]),
    .port1_phy_rx_valid_2 (rx_valid[1][2]),
    .port1_phy_rx_clk_3   (pin_rx_clk[1][3]),
    .port1_phy_rx_data_3  (rx_data[1][3]),
    .port1_phy_rx_valid_3 (rx_valid[1][3]),
    .port1_phy_rx_clk_4   (pin_rx_clk[1][4]),
    .port1_phy_rx_data_4  (rx_data[1][4]),
    .port1_phy_rx_valid_4 (rx_valid[1][4]),
    .port1_phy_rx_clk_5   (pin_rx_clk[1][5]),
    .port1_phy_rx_data_5  (rx_data[1][5]),
    .port1_phy_rx_valid_5 (rx_valid[1][5]),
    .port1_phy_rx_clk_6   (pin_rx_clk[1][6]),
    .port1_phy_rx_data_6  (rx_data[1][6]),
    .port1_phy_rx_valid_6 (rx_valid[1][6]),
    .port1_phy_rx_clk_7   (pin_rx_clk[1][7]),
    .port1_phy_rx_data_7  (rx_data[1][7]),
    .port1_phy_rx_valid_7 (rx_valid[1][7]),
    .port1_phy_tx_data_0  (tx_data[1][0]),
    .port1_phy_tx_idle_0  (tx_idle[1][0]),
    .port1_phy_tx_data_1  (tx_data[1][1]),
    .port1_phy_tx_idle_1  (tx_idle[1][1]),
    .port1_phy_tx_data_2  (tx_data[1][2]),
    .port1_phy_tx_idle_2  (tx_idle[1][2]),
    .port1_phy_tx_data_3  (tx_data[1][3]),
    .port1_phy_tx_idle_3  (tx_idle[1][3]),
    .port1_phy_tx_data_4  (tx_data[1][4]),
    .port1_phy_tx_idle_4  (tx_idle[1][4]),
    .port1_phy_tx_data_5  (tx_data[1][5]),
    .port1_phy_tx_idle_5  (tx_idle[1][5]),
    .port1_phy_tx_data_6  (tx_data[1][6]),
    .port1_phy_tx_idle_6  (tx_idle[1][6]),
    .port1_phy_tx_data_7  (tx_data[1][7]),
    .port1_phy_tx_idle_7  (tx_idle[1][7]),
    .port1_lclk           (pin_lclk[1]),
    .port1_rst_n          (port_rst_n[1]),
    .port1_scan_in        (16'd0),
    .port1_scan_out       (port_scan_out[1]),

    .port2_phy_rx_clk_0   (pin_rx_clk[2][0]),
    .port2_phy_rx_data_0  (rx_data[2][0]),
    .port2_phy_rx_valid_0 (rx_valid[2][0]),
    .port2_phy_rx_clk_1   (pin_rx_clk[2][1]),
    .port2_phy_rx_data_1  (rx_data[2][1]),
    .port2_phy_rx_valid_1 (rx_valid[2][1]),
    .port2_phy_rx_clk_2   (pin_rx_clk[2][2]),
    .port2_phy_rx_data_2  (rx_data[2][2]),
    .port2_phy_rx_valid_2 (rx_valid[2][2]),
    .port2_phy_rx_clk_3   (pin_rx_clk[2][3]),
    .port2_phy_rx_data_3  (rx_data[2][3]),
    .port2_phy_rx_valid_3 (rx_valid[2][3]),
    .port2_phy_rx_clk_4   (pin_rx_clk[2][4]),
    .port2_phy_rx_data_4  (rx_data[2][4]),
    .port2_phy_rx_valid_4 (rx_valid[2][4]),
    .port2_phy_rx_clk_5   (pin_rx_clk[2][5]),
    .port2_phy_rx_data_5  (rx_data[2][5]),
    .port2_phy_rx_valid_5 (rx_valid[2][5]),
    .port2_phy_rx_clk_6   (pin_rx_clk[2][6]),
    .port2_phy_rx_data_6  (rx_data[2][6]),
    .port2_phy_rx_valid_6 (rx_valid[2][6]),
    .port2_phy_rx_clk_7   (pin_rx_clk[2][7]),
    .port2_phy_rx_data_7  (rx_data[2][7]),
    .port2_phy_rx_valid_7 (rx_valid[2][7]),
    .port2_phy_tx_data_0  (tx_data[2][0]),
    .port2_phy_tx_idle_0  (tx_idle[2][0]),
    .port2_phy_tx_data_1  (tx_data[2][1]),
    .port2_phy_tx_idle_1  (tx_idle[2][1]),
    .port2_phy_tx_data_2  (tx_data[2][2]),
    .port2_phy_tx_idle_2  (tx_idle[2][2]),
    .port2_phy_tx_data_3  (tx_data[2][3]),
    .port2_phy_tx_idle_3  (tx_idle[2][3]),
    .port2_phy_tx_data_4  (tx_data[2][4]),
    .port2_phy_tx_idle_4  (tx_idle[2][4]),
    .port2_phy_tx_data_5  (tx_data[2][5]),
    .port2_phy_tx_idle_5  (tx_idle[2][5]),
    .port2_phy_tx_data_6  (tx_data[2][6]),
    .port2_phy_tx_idle_6  (tx_idle[2][6]),
    .port2_phy_tx_data_7  (tx_data[2][7]),
    .port2_phy_tx_idle_7  (tx_idle[2][7]),
    .port2_lclk           (pin_lclk[2]),
    .port2_rst_n          (port_rst_n[2]),
    .port2_scan_in        (16'd0),
    .port2_scan_out       (port_scan_out[2]),

    .port3_phy_rx_clk_0   (pin_rx_clk[3][0]),
    .port3_phy_rx_data_0  (rx_data[3][0]),
    .port3_phy_rx_valid_0 (rx_valid[3][0]),
    .port3_phy_rx_clk_1   (pin_rx_clk[3][1]),
    .port3_phy_rx_data_1  (rx_data[3][1]),
    .port3_phy_rx_valid_1 (rx_valid[3][1]),
    .port3_phy_rx_clk_2   (pin_rx_clk[3][2]),
    .port3_phy_rx_data_2  (rx_data[3][2]),
    .port3_phy_rx_valid_2 (rx_valid[3][2]),
    .port3_phy_rx_clk_3   (pin_rx_clk[3][3]),
    .port3_phy_rx_data_3  (rx_data[3][3]),
    .port3_phy_rx_valid_3 (rx_valid[3][3]),
    .port3_phy_rx_clk_4   (pin_rx_clk[3][4]),
    .port3_phy_rx_data_4  (rx_data[3][4]),
    .port3_phy_rx_valid_4 (rx_valid[3][4]),
    .port3_phy_rx_clk_5   (pin_rx_clk[3][5]),
    .port3_phy_rx_data_5  (rx_data[3][5]),
    .port3_phy_rx_valid_5 (rx_valid[3][5]),
    .port3_phy_rx_clk_6   (pin_rx_clk[3][6]),
    .port3_phy_rx_data_6  (rx_data[3][6]),
    .port3_phy_rx_valid_6 (rx_valid[3][6]),
    .port3_phy_rx_clk_7   (pin_rx_clk[3][7]),
    .port3_phy_rx_data_7  (rx_data[3][7]),
    .port3_phy_rx_valid_7 (rx_valid[3][7]),
    .port3_phy_tx_data_0  (tx_data[3][0]),
    .port3_phy_tx_idle_0  (tx_idle[3][0]),
    .port3_phy_tx_data_1  (tx_data[3][1]),
    .port3_phy_tx_idle_1  (tx_idle[3][1]),
    .port3_phy_tx_data_2  (tx_data[3][2]),
    .port3_phy_tx_idle_2  (tx_idle[3][2]),
    .port3_phy_tx_data_3  (tx_data[3][3]),
    .port3_phy_tx_idle_3  (tx_idle[3][3]),
    .port3_phy_tx_data_4  (tx_data[3][4]),
    .port3_phy_tx_idle_4  (tx_idle[3][4]),
    .port3_phy_tx_data_5  (tx_data[3][5]),
    .port3_phy_tx_idle_5  (tx_idle[3][5]),
    .port3_phy_tx_data_6  (tx_data[3][6]),
    .port3_phy_tx_idle_6  (tx_idle[3][6]),
    .port3_phy_tx_data_7  (tx_data[3][7]),
    .port3_phy_tx_idle_7  (tx_idle[3][7]),
    .port3_lclk           (pin_lclk[3]),
    .port3_rst_n          (port_rst_n[3]),
    .port3_scan_in        (16'd0),
    .port3_scan_out       (port_scan_out[3]),

    .hclk                  (pin_hclk),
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
    .test_mode             (test_mode),
    .scan_in               (12'd0),
    .scan_out              (scan_out)
  );

  // Far ends
  for (genvar p = 0; p < PORTS; p++) begin : g_far
    logic [7:0]      lane_clk;
    logic [7:0][9:0] slice_data;
    logic [7:0]      slice_idle;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_clk[l] = rx_clk[p][l];
      assign slice_data[l] = tx_data[p][l];
      assign slice_idle[l] = tx_idle[p][l];
    end

    far_end_port #(
      .PORT(p)
    ) u_far (
      .lclk       (lclk[p]),
      .lane_clk   (lane_clk),
      .lane_data  (rx_data[p]),
      .lane_valid (rx_valid[p]),
      .slice_data (slice_data),
      .slice_idle (slice_idle),
      .slice_reset(!test_mode && (!port_rst_n[p] || !host_rst_n))
    );
  end

  // In test mode the host reset reaches no flop, so the adapter must not drop beats on it
  host_adapter u_host (
    .hclk                 (hclk),
    .host_rst_n           (host_rst_n || test_mode),
    .host_port_ready      (host_port_ready),
    .host_up_valid        (host_up_valid),
    .host_up_ready        (host_up_ready),
    .host_up_data         (host_up_data),
    .host_up_port         (host_up_port),
    .host_up_last         (host_up_last),
    .host_up_count        (host_up_count),
    .host_up_error        (host_up_error),
    .host_down_valid      (host_down_valid),
    .host_down_ready      (host_down_ready),
    .host_down_data       (host_down_data),
    .host_down_port       (host_down_port),
    .host_down_last       (host_down_last),
    .host_down_count      (host_down_count),
    .host_down_credit     (host_down_credit),
    .host_down_credit_port(host_down_credit_port)
  );

  // Clock generators. Once clocks_stopped is set, each clock stops at its next low phase. A lane clock can also
  // lose whole cycles at the slice's pin while its far end goes on sending, so the symbols of those cycles are lost.
  // A run that follows another sets new lane phases through rx_realign_at: each lane clock then holds low from its
  // next falling edge until that time plus its phase, so it should be set a few ns ahead, with the ports in reset.
  int      rx_cycles_lost [PORTS][LANES] = '{default: '{default: 0}};
  realtime rx_realign_at = -1.0;

  for (genvar p = 0; p < PORTS; p++) begin : g_clock
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic line_clk = 1'b0;
      logic cycle_lost = 1'b0;

      initial begin
        pin_rx_clk[p][l] = 1'b0;
        wait (clocks_set);
        #(rx_phase[p][l]);
        forever begin
          #(rx_period[p][l] / 2.0);
          if (!clocks_stopped || line_clk) begin
            if (!line_clk) begin
              cycle_lost = rx_cycles_lost[p][l] > 0;
              if (cycle_lost) rx_cycles_lost[p][l]--;
            end
            line_clk = ~line_clk;
            pin_rx_clk[p][l] = line_clk && !cycle_lost;
          end
          if (!line_clk && rx_realign_at > $realtime) #(rx_realign_at + rx_phase[p][l] - $realtime);
        end
      end

      assign rx_clk[p][l] = test_mode ? scan_clk : line_clk;
    end

    initial begin
      wait (clocks_set);
      #(lclk_phase[p]);
      forever begin
        #0.5;
        if (!clocks_stopped || pin_lclk[p]) pin_lclk[p] = ~pin_lclk[p];
      end
    end

    assign lclk[p] = test_mode ? scan_clk : pin_lclk[p];
  end

  localparam real HCLK_NS = 0.909;

  initial begin
    wait (clocks_set);
    #(hclk_phase);
    forever begin
      #(HCLK_NS / 2.0);
      if (!clocks_stopped || pin_hclk) pin_hclk = ~pin_hclk;
    end
  end

  assign hclk = test_mode ? scan_clk : pin_hclk;

  initial begin
    wait (scan_clock_on);
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Monitors
  logic       outputs_checked = 1'b0;
  logic [3:0] link_up_before = 4'd0;
  logic       unknown_reported = 1'b0;

  always @(posedge hclk) begin
    if (outputs_checked) begin
      if (!unknown_reported && $isunknown({host_up_valid, host_down_ready, host_down_credit, host_port_ready,
                                          host_link_up, host_up_port, host_up_last, host_up_count, host_up_error,
                                          host_down_credit_port})) begin
        fail("host bus control output unknown after reset");
        unknown_reported = 1'b1;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (link_up_before[p] && !host_link_up[p] && !far_link_loss_allowed[p]) begin
          fail($sformatf("port %0d: host_link_up fell with no reason", p));
        end
      end
    end
    link_up_before <= host_link_up;
  end

  // Link drop when phy_rx_valid falls on a lane of an up link. The lane's lock falls on the fifth rx clock edge
  // after the one that samples phy_rx_valid low, link_up falls by the third lclk edge after that, and
  // host_link_up follows on the third hclk edge after link_up.
  localparam int DROP_RX_EDGES = 5;
  localparam int DROP_LCLK_EDGES = 3;
  localparam int DROP_HCLK_EDGES = 3;
  localparam int DROP_WATCH_EDGES = 16;
  realtime drop_fall [PORTS] = '{default: 0.0};
  int      drops_measured [PORTS] = '{default: 0};
  int      link_falls [PORTS] = '{default: 0};

  realtime link_rise [PORTS] = '{default: 0.0};

  for (genvar p = 0; p < PORTS; p++) begin : g_link_fall
    always @(negedge host_link_up[p]) begin
      drop_fall[p] = $realtime;
      link_falls[p]++;
    end
    always @(posedge host_link_up[p]) link_rise[p] = $realtime;
  end

  // Training cycles at the transmit pins, decoded on each port's lclk. A word sampled on an edge was launched by
  // the edge before, and times are counted in launching edges. A whole cycle runs from its COM to its closing IDL,
  // and the first up word is the word after the closing IDL of a training cycle, unless it starts another one.
  localparam int TRAINING_WORDS = 28;

  longint transmit_edges [PORTS] = '{default: 0};
  longint retrain_edge [PORTS] = '{default: -1};
  logic   retrain_watch [PORTS] = '{default: 1'b0};
  longint ack_check_from [PORTS] = '{default: -1};
  longint ack_check_to [PORTS] = '{default: -1};
  int     checked_ts2 [PORTS] = '{default: 0};
  int     checked_acks [PORTS] = '{default: 0};
  longint checked_ack_edge [PORTS] = '{default: -1};
  logic   ack_before_check [PORTS] = '{default: 1'b0};
  int     ack_cycles_sent [PORTS] = '{default: 0};
  int     up_ack_cycles [PORTS] = '{default: 0};
  longint up_edge [PORTS] = '{default: -1};
  int     up_words [PORTS] = '{default: 0};

  for (genvar p = 0; p < PORTS; p++) begin : g_transmit
    logic   positive [LANES] = '{default: 1'b0};
    int     position = -1;
    int     cycle_ts2 = 0;
    int     cycle_acks = 0;
    longint com_edge = -1;
    longint close_edge = -1;
    logic   after_close = 1'b0;

    function automatic void take_up_word(input longint edge_index);
      up_edge[p] = edge_index;
      up_ack_cycles[p] = ack_cycles_sent[p];
      up_words[p]++;
      close_edge = -1;
    endfunction

    always @(posedge pin_lclk[p]) begin
      logic [63:0] word;
      logic [7:0]  control;
      logic [10:0] decoded;
      logic        idle;
      logic        fits;
      longint      launched;
      int          place;
      transmit_edges[p]++;
      launched = transmit_edges[p] - 1;
      idle = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (tx_idle[p][l] !== 1'b0) begin
          idle = 1'b1;
          positive[l] = 1'b0;
        end else begin
          decoded = decode(tx_data[p][l], positive[l]);
          word[8 * l +: 8] = decoded[7:0];
          control[l] = decoded[8];
        end
      end

      if (idle) begin
        position = -1;
        close_edge = -1;
        after_close = 1'b0;
      end else if (control == 8'hFF && word == {LANES{SYMBOL_COM}}) begin
        // A COM that broke off a cycle begun right after a training cycle was a skip packet's, in up
        if (after_close && position >= 0 && position < 3) take_up_word(com_edge);
        after_close = close_edge >= 0 && launched == close_edge + 1;
        position = 0;
        com_edge = launched;
        cycle_ts2 = 0;
        cycle_acks = 0;
      end else begin
        place = position + 1;
        if (position < 0) fits = 1'b0;
        else if (place <= 2) fits = control == 8'hFF && word == {LANES{SYMBOL_SKP}};
        else if (place == TRAINING_WORDS - 1) fits = control == 8'hFF && word == {LANES{SYMBOL_IDL}};
        else if (place % 3 == 0) fits = control == 8'hFF && word == {LANES{SYMBOL_TSM}};
        else if (place % 3 == 1) fits = control == 8'h00 && word == {LANES{SYMBOL_TS1}};
        else fits = control == 8'h00;

        if (fits) begin
          position = place;

          // TS0 in place: a training cycle
          if (position == 3) begin
            if (after_close) close_edge = -1;
            after_close = 1'b0;
            if (retrain_watch[p] && retrain_edge[p] < 0) retrain_edge[p] = com_edge;
          end

          // TS2: its ack bit
          if (position >= 5 && position % 3 == 2) begin
            cycle_ts2++;
            if (word[32]) cycle_acks++;
            else ack_cycles_sent[p] = 0;
            if (ack_check_from[p] >= 0 && launched < ack_check_from[p]) ack_before_check[p] = word[32];
            if (launched >= ack_check_from[p] && launched <= ack_check_to[p]) begin
              checked_ts2[p]++;
              if (word[32]) begin
                checked_acks[p]++;
                if (checked_ack_edge[p] < 0) checked_ack_edge[p] = launched;
              end
            end
          end

          // Closing IDL
          if (position == TRAINING_WORDS - 1) begin
            if (cycle_ts2 == 8 && cycle_acks == 8) ack_cycles_sent[p]++;
            close_edge = launched;
            position = -1;
          end
        end else begin
          if (after_close && position >= 0 && position < 3) take_up_word(com_edge);
          else if (close_edge >= 0 && launched == close_edge + 1) take_up_word(launched);
          position = -1;
          after_close = 1'b0;
        end
      end
    end
  end

  task automatic watch_link_drop(input int p, input int l);
    realtime sampled;
    realtime lock_lost;
    realtime deadline;
    realtime lclk_edges [DROP_WATCH_EDGES];
    int      edges;
    @(negedge rx_valid[p][l]);
    drops_measured[p]++;
    @(posedge pin_rx_clk[p][l]);
    sampled = $realtime;
    if (!host_link_up[p]) begin
      fail($sformatf("port %0d lane %0d: link not up when phy_rx_valid fell", p, l));
      return;
    end
    repeat (DROP_RX_EDGES) @(posedge pin_rx_clk[p][l]);
    lock_lost = $realtime;
    fork
      for (int i = 0; i < DROP_WATCH_EDGES; i++) begin
        @(posedge pin_lclk[p]);
        lclk_edges[i] = $realtime;
      end
      begin
        repeat (DROP_LCLK_EDGES) @(posedge pin_lclk[p]);
        repeat (DROP_HCLK_EDGES) @(posedge pin_hclk);
        deadline = $realtime;
      end
    join

    // link_up fell on the last lclk edge before the hclk edge two before the fall of host_link_up
    if (drop_fall[p] <= sampled) begin
      fail($sformatf("port %0d lane %0d: host_link_up still high %0d lclk cycles after the lane lost lock", p, l,
                     DROP_WATCH_EDGES));
      return;
    end
    edges = 0;
    for (int i = 0; i < DROP_WATCH_EDGES; i++) begin
      if (lclk_edges[i] < drop_fall[p] - real'(DROP_HCLK_EDGES - 1) * HCLK_NS) edges = i + 1;
    end
    $display("port %0d lane %0d: link_up fell on lclk edge %0d after the lock (at most %0d), host_link_up %0.3f ns after phy_rx_valid was sampled low",
             p, l, edges, DROP_LCLK_EDGES, drop_fall[p] - sampled);
    if (drop_fall[p] > deadline) begin
      fail($sformatf("port %0d lane %0d: host_link_up fell at %0.3f ns, after the bound at %0.3f ns", p, l,
                     drop_fall[p], deadline));
    end
  endtask

  // Common steps
  localparam real RESET_NS = 20.0;
  string test_name = "workload";
  real   watchdog_ns = 40000.0;
  int    strays_offered = 0;
  int    trainings_before [PORTS];

  task automatic finish_run();
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: up %0d packets (%0d lost), down %0d packets (%0d lost), far trainings %0d, written off %0d",
               p, delivered_packets[UP][p], lost_packets[UP][p], delivered_packets[DOWN][p], lost_packets[DOWN][p],
               far_trainings[p], peer_written_off[p]);
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish(0);
  endtask

  function automatic real lane_period(input int ppm);
    return 1.0 / (1.0 + real'(ppm) * 1.0e-6);
  endfunction

  // Every lane at its own offset and skew, with a random comma bit offset. Outside the workload, lane L of every
  // port shares one clock: each distinct clock edge costs the simulator more than the logic it clocks.
  task automatic set_lanes(input int max_ppm, input int max_skew, input logic shared = 1'b1);
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (shared && p > 0) begin
          rx_period[p][l] = rx_period[0][l];
          rx_phase[p][l] = rx_phase[0][l];
        end else begin
          rx_period[p][l] = lane_period(int'($urandom_range(2 * max_ppm, 0)) - max_ppm);
          rx_phase[p][l] = real'($urandom_range(999, 0)) / 1000.0;
        end
        lane_skew[p][l] = int'($urandom_range(max_skew, 0));
        lane_slip[p][l] = int'($urandom_range(9, 0));
      end
    end
  endtask

  task automatic set_extreme_pair(input int p, input int slow, input int fast, input int slow_skew, input int fast_skew);
    rx_period[p][slow] = lane_period(-300);
    rx_period[p][fast] = lane_period(300);
    lane_skew[p][slow] = slow_skew;
    lane_skew[p][fast] = fast_skew;
  endtask

  task automatic reset_all(input real length_ns = 30.0);
    host_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) port_rst_n[p] = 1'b0;
    clocks_set = 1'b1;
    #(length_ns);
    host_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      port_rst_n[p] = 1'b1;
      reset_registers(p);
    end
  endtask

  function automatic logic port_up(input int p);
    return far_up[p] && peer_seen_up[p] && host_link_up[p] && host_port_ready[p];
  endfunction

  task automatic wait_port(input int p, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!port_up(p)) begin
      @(posedge hclk);
      if ($realtime > limit) begin
        fail($sformatf("port %0d: link not up %0s within %0.0f ns (far end %0b, slice seen %0b, host_link_up %0b, host_port_ready %0b)",
                       p, what, timeout_ns, far_up[p], peer_seen_up[p], host_link_up[p], host_port_ready[p]));
        return;
      end
    end
  endtask

  task automatic wait_links(input real timeout_ns, input string what);
    for (int p = 0; p < PORTS; p++) wait_port(p, timeout_ns, what);
    outputs_checked = 1'b1;
  endtask

  task automatic traffic(input logic on);
    for (int p = 0; p < PORTS; p++) begin
      far_traffic[p] = on;
      down_traffic[p] = on;
    end
  endtask

  // Losses are allowed on a port from a disturbance until its link is back and settled
  task automatic allow_loss(input int p);
    far_link_loss_allowed[p] = 1'b1;
    open_loss_window(UP, p);
    open_loss_window(DOWN, p);
  endtask

  task automatic settle_port(input int p, input real timeout_ns, input string what);
    wait_port(p, timeout_ns, what);
    close_loss_window(UP, p);
    #200.0;
    far_link_loss_allowed[p] = 1'b0;
  endtask

  function automatic logic only_lossable(input int direction, input int p);
    foreach (expected_packets[direction][p][i]) begin
      if (!expected_packets[direction][p][i].lossable) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic drained();
    for (int p = 0; p < PORTS; p++) begin
      if (!only_lossable(UP, p) || !only_lossable(DOWN, p) || host_credits[p] != BEAT_CREDITS ||
          peer_freed[p] != far_charged[p] || u_host.down_open[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stop the sources, let every packet arrive and every credit come back
  task automatic drain_and_check(input real timeout_ns);
    realtime limit;
    traffic(1'b0);
    up_ready_percent = 100;
    up_stretch_per_mille = 0;
    limit = $realtime + timeout_ns;
    while (!drained() && $realtime < limit) @(posedge hclk);
    #100.0;
    if (stray_taken != strays_offered) begin
      fail($sformatf("%0d beats offered to ports in reset, %0d taken", strays_offered, stray_taken));
    end
    for (int p = 0; p < PORTS; p++) begin
      check_drained(UP, p);
      check_drained(DOWN, p);
      if (host_credits[p] != BEAT_CREDITS) begin
        fail($sformatf("port %0d: adapter holds %0d credits after traffic stopped, expected %0d", p,
                       host_credits[p], BEAT_CREDITS));
      end
      if (peer_freed[p] != far_charged[p]) begin
        fail($sformatf("port %0d: slice freed count %03h, far end charged %03h after traffic stopped", p,
                       peer_freed[p], far_charged[p]));
      end
    end
  endtask

  // Configuration request from a far end, and its response
  task automatic configure(input int p, input logic write, input logic [7:0] address, input logic [31:0] data,
                           output logic [31:0] value);
    realtime limit;
    config_payload[p] = {write, 23'd0, address, data};
    config_done[p] = 1'b0;
    config_request[p] = 1'b1;
    limit = $realtime + 3000.0;
    while (!config_done[p] && $realtime < limit) @(posedge lclk[p]);
    if (!config_done[p]) begin
      fail($sformatf("port %0d: no response to %0s of register %02h", p, write ? "write" : "read", address));
      config_request[p] = 1'b0;
    end
    value = config_response[p][31:0];
  endtask

  // The same write from every far end at once
  task automatic configure_all(input logic [7:0] address, input logic [31:0] data);
    realtime limit;
    logic all_done;
    for (int p = 0; p < PORTS; p++) begin
      config_payload[p] = {1'b1, 23'd0, address, data};
      config_done[p] = 1'b0;
      config_request[p] = 1'b1;
    end
    limit = $realtime + 3000.0;
    do begin
      @(posedge hclk);
      all_done = 1'b1;
      for (int p = 0; p < PORTS; p++) if (!config_done[p]) all_done = 1'b0;
    end while (!all_done && $realtime < limit);
    if (!all_done) fail($sformatf("no response from every port to a write of register %02h", address));
  endtask

  task automatic wait_all_blocked(input real timeout_ns);
    realtime limit;
    logic all_blocked;
    limit = $realtime + timeout_ns;
    do begin
      @(posedge hclk);
      all_blocked = 1'b1;
      for (int p = 0; p < PORTS; p++) if (!far_blocked[p]) all_blocked = 1'b0;
    end while (!all_blocked && $realtime < limit);
    if (!all_blocked) fail("receive buffers did not fill with host_up_ready low");
  endtask

  // Host windows: down while every port has credit and data, up after the buffers filled behind a low ready
  task automatic host_windows();
    up_ready_percent = 0;
    for (int p = 0; p < PORTS; p++) down_lengths[p] = LENGTH_LONGEST;
    traffic(1'b1);
    down_window_open = 1'b1;
    wait_all_blocked(3000.0);
    down_window_open = 1'b0;
    up_ready_percent = 100;
    repeat (3) @(posedge hclk);
    up_window_open = 1'b1;
    repeat (256) @(posedge hclk);
    up_window_open = 1'b0;
  endtask

  task automatic print_host_figure();
    real up_pct;
    real down_pct;
    if (up_window_cycles == 0 || down_window_cycles == 0) begin
      fail($sformatf("host windows empty (up %0d, down %0d cycles)", up_window_cycles, down_window_cycles));
      return;
    end
    up_pct = 100.0 * real'(up_window_beats) / real'(up_window_cycles);
    down_pct = 100.0 * real'(down_window_beats) / real'(down_window_cycles);
    $display("host windows: up %0d beats in %0d cycles, down %0d beats in %0d cycles", up_window_beats,
             up_window_cycles, down_window_beats, down_window_cycles);
    $display("FIGURE host_beats_pct %0.2f", up_pct < down_pct ? up_pct : down_pct);
  endtask

  task automatic print_link_figure();
    real lowest;
    lowest = 100.0;
    for (int p = 0; p < PORTS; p++) begin
      real far_pct;
      real slice_pct;
      far_pct = far_window_slots[p] == 0 ? 0.0 : 100.0 * real'(far_window_data[p]) / real'(far_window_slots[p]);
      slice_pct = peer_window_slots[p] == 0 ? 0.0 : 100.0 * real'(peer_window_data[p]) / real'(peer_window_slots[p]);
      $display("port %0d link words: far end %0.2f%% of %0d, slice %0.2f%% of %0d", p, far_pct, far_window_slots[p],
               slice_pct, peer_window_slots[p]);
      if (far_pct < lowest) lowest = far_pct;
      if (slice_pct < lowest) lowest = slice_pct;
    end
    $display("FIGURE link_words_pct %0.2f", lowest);
  endtask

  // Sustained traffic on all ports both ways
  task automatic run_workload();
    set_lanes(300, 6, 1'b0);
    set_extreme_pair(1, 7, 0, 6, 0);
    set_extreme_pair(2, 3, 4, 0, 6);
    reset_all();
    wait_links(5000.0, "after reset");
    host_windows();
    print_host_figure();

    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_WEIGHTED;
      down_lengths[p] = LENGTH_WEIGHTED;
    end
    #1000.0;
    rate_window = 1'b1;
    #3000.0;
    rate_window = 1'b0;
    print_link_figure();
    drain_and_check(4000.0);
  endtask

  // Host bus windows, then random lengths behind a busy ready, and ready held low for stretches of 20 to 400 hclk
  // cycles. The longer stretches fill every receive buffer, so that the far ends run out of credit.
  task automatic run_host_rate();
    set_lanes(300, 3);
    reset_all();
    wait_links(5000.0, "after reset");
    host_windows();
    print_host_figure();

    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_ANY;
      down_lengths[p] = LENGTH_ANY;
    end
    up_ready_percent = 40;
    #1500.0;
    up_ready_percent = 85;
    #1000.0;

    // Stretches among single-cycle drops
    up_ready_percent = 80;
    up_stretch_shortest = 20;
    up_stretch_longest = 400;
    up_stretch_per_mille = 10;
    #4000.0;

    // Ready low until every far end is out of credit, and a while longer
    up_stretch_per_mille = 0;
    up_ready_percent = 0;
    wait_all_blocked(3000.0);
    repeat (300) @(posedge hclk);
    for (int p = 0; p < PORTS; p++) begin
      if (!far_blocked[p]) fail($sformatf("port %0d: far end got credit while host_up_ready was held low", p));
    end
    up_ready_percent = 80;
    up_stretch_per_mille = 10;
    #1500.0;

    $display("host_up_ready held low %0d times for %0d to %0d cycles, %0d of them until every far end was out of credit",
             up_stretches, up_stretch_shortest, up_stretch_longest, up_stretches_filled);
    if (up_stretches < 10 || up_stretches_filled == 0) begin
      fail($sformatf("host_up_ready held low %0d times, %0d of them until every far end was out of credit, expected 10 and 1",
                     up_stretches, up_stretches_filled));
    end
    drain_and_check(4000.0);
  endtask

  task automatic wait_injected(input int p);
    realtime limit;
    limit = $realtime + 3000.0;
    while (far_inject[p] != INJECT_NONE && $realtime < limit) @(posedge lclk[p]);
    if (far_inject[p] != INJECT_NONE) fail($sformatf("port %0d: injection %0s never sent", p, far_inject[p].name()));
  endtask

  task automatic check_counter(input int p, input logic [7:0] address, input int at_least, input string name);
    logic [31:0] value;
    configure(p, 1'b0, address, 32'd0, value);
    $display("port %0d %0s counter reads %0d", p, name, value);
    if (value < 32'(at_least)) fail($sformatf("port %0d: %0s counter reads %0d, expected at least %0d", p, name,
                                               value, at_least));
  endtask

  // Bad codes in data packets, on every lane of every port, each counted once as a code error: both misused
  // alternate .7 forms, a 0100 block that needs a positive disparity it does not have, and a 4-bit block of
  // all ones or all zeros
  task automatic check_alternate_codes();
    injection_kind forms [4] = '{INJECT_ALTERNATE_PLUS, INJECT_ALTERNATE_MINUS, INJECT_WRONG_FOUR, INJECT_BAD_FOUR};
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) clear_counter(p, REG_CODE_ERRORS);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int form = 0; form < 4; form++) begin
        for (int p = 0; p < PORTS; p++) begin
          far_violation_lane[p] = lane;
          far_inject[p] = forms[form];
        end
        for (int p = 0; p < PORTS; p++) wait_injected(p);
      end
    end
    #200.0;
    for (int p = 0; p < PORTS; p++) begin
      configure(p, 1'b0, REG_CODE_ERRORS, 32'd0, value);
      $display("port %0d code error counter reads %0d after %0d bad codes", p, value, 4 * LANES);
      if (value != 32'(4 * LANES)) begin
        fail($sformatf("port %0d: code error counter reads %0d, expected %0d", p, value, 4 * LANES));
      end
    end
  endtask

  // One error word each on every lane, with a code whose 0011, 1100, 000111 or 111000 sub-block sets the running
  // disparity, sent where that disparity is wrong. The lane goes on at the disparity that the standard gives after
  // the code, so the symbols after it are valid and each word counts once.
  task automatic check_sub_block_codes();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) clear_counter(p, REG_CODE_ERRORS);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int round = 0; round < 2; round++) begin
        for (int p = 0; p < PORTS; p++) begin
          far_violation_lane[p] = lane;
          far_inject[p] = INJECT_SUB_BLOCK;
        end
        for (int p = 0; p < PORTS; p++) wait_injected(p);
      end
    end
    #200.0;
    for (int p = 0; p < PORTS; p++) begin
      configure(p, 1'b0, REG_CODE_ERRORS, 32'd0, value);
      $display("port %0d code error counter reads %0d after %0d words with a sub-block disparity error", p, value,
               2 * LANES);
      if (value != 32'(2 * LANES)) begin
        fail($sformatf("port %0d: CODE_ERRORS reads %0d after %0d words with one disparity error each, expected %0d (running disparity after a 0011, 1100, 000111 or 111000 sub-block)",
                       p, value, 2 * LANES, 2 * LANES));
      end
    end
    for (int index = 0; index < 8; index++) begin
      int sent;
      sent = 0;
      for (int p = 0; p < PORTS; p++) sent += sub_block_sent[p][index];
      if (sent == 0) fail($sformatf("sub-block disparity code %0d was never sent", index));
    end
  endtask

  // Link loss right behind a CRC word. With single-word data packets every third link word is a CRC word, and a
  // phy_rx_valid drop of two symbols on one lane lands at a random point among them, twice on every port. The far
  // end writes off every packet that the slice's TS2 A does not count, and the host must get none of those.
  task automatic check_loss_after_crc();
    realtime limit;
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_SINGLE;
      down_traffic[p] = 1'b0;
    end
    up_ready_percent = 100;

    // The slice's send buffers drain first, so that each transmit link starts its training cycle as soon as the
    // link is down
    limit = $realtime + 2000.0;
    for (int p = 0; p < PORTS; p++) begin
      while ((host_credits[p] != BEAT_CREDITS || u_host.down_open[p]) && $realtime < limit) @(posedge hclk);
    end
    #50.0;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        allow_loss(p);
        trainings_before[p] = far_trainings[p];
        far_valid_lane[p] = (p + 3 * round) % LANES;
        far_valid_blip[p] = 2;
      end
      limit = $realtime + 1000.0;
      for (int p = 0; p < PORTS; p++) begin
        while (far_trainings[p] == trainings_before[p] && $realtime < limit) @(posedge lclk[p]);
        if (far_trainings[p] == trainings_before[p]) begin
          fail($sformatf("port %0d: no retrain after phy_rx_valid fell for two symbols", p));
        end
      end
      settle_all("after phy_rx_valid fell for two symbols");
    end
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_ANY;
      down_traffic[p] = 1'b1;
    end
    up_ready_percent = 90;
  endtask

  // CRC error, misused alternate codes, code violations, lost credit packet and corrupted packet types
  task automatic run_errors();
    int burst_lane [PORTS] = '{3, 7, 2, 1};
    logic [31:0] value;
    int trainings;
    realtime limit;
    set_lanes(200, 4);

    // Skip packets ten times as often as needed, with SKP counts that swing in runs of three packets, because an
    // elastic buffer may move by one symbol at most in each. Damaged training sets before the far ends acknowledge.
    for (int p = 0; p < PORTS; p++) begin
      far_skip_start[p] = 99;
      far_skip_swing[p] = 3;
      far_training_faults[p] = 1'b1;
    end
    reset_all();
    wait_links(5000.0, "after reset");
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_ANY;
      down_lengths[p] = LENGTH_ANY;
    end
    up_ready_percent = 90;
    traffic(1'b1);
    #400.0;
    check_alternate_codes();
    check_sub_block_codes();

    // Data packet with a bad CRC, dropped alone
    far_inject[0] = INJECT_CRC;
    wait_injected(0);

    // A burst of violations on one lane of each port loses its lock, and the links retrain. A second burst lands
    // while the slices train again.
    for (int p = 0; p < PORTS; p++) begin
      allow_loss(p);
      trainings_before[p] = far_trainings[p];
      far_violation_lane[p] = burst_lane[p];
      far_inject[p] = INJECT_CODE_BURST;
    end
    for (int p = 0; p < PORTS; p++) wait_injected(p);
    limit = $realtime + 1000.0;
    while (far_trainings[3] == trainings_before[3] && $realtime < limit) @(posedge lclk[3]);
    #150.0;
    for (int p = 0; p < PORTS; p++) far_inject[p] = INJECT_CODE_BURST;
    for (int p = 0; p < PORTS; p++) wait_injected(p);
    settle_all("after two bursts of code violations");
    check_retrained(4'hF);
    for (int p = 0; p < PORTS; p++) far_violation_lane[p] = 3;

    // Data turned into a configuration request of the same length, and the reverse
    far_inject[3] = INJECT_DATA_AS_CONFIG;
    wait_injected(3);
    #300.0;
    far_inject[3] = INJECT_CONFIG_AS_DATA;
    wait_injected(3);

    // Code violation between packets takes the link down
    trainings = far_trainings[1];
    far_link_loss_allowed[1] = 1'b1;
    far_inject[1] = INJECT_CODE;
    wait_injected(1);
    limit = $realtime + 2000.0;
    while (far_trainings[1] == trainings && $realtime < limit) @(posedge lclk[1]);
    if (far_trainings[1] == trainings) fail("port 1: code violation between packets did not take the link down");
    settle_port(1, 5000.0, "after a code violation");

    // Lost credit packet with no later change of the freed count: only the credit after a skip repairs it
    far_traffic[2] = 1'b0;
    down_traffic[2] = 1'b0;
    #600.0;
    configure(2, 1'b1, REG_CREDIT_LIMIT, 32'd34, value);
    down_lengths[2] = LENGTH_LONGEST;
    down_packet_limit[2] = 2;
    far_inject[2] = INJECT_LOST_CREDIT;
    down_traffic[2] = 1'b1;
    wait_injected(2);
    limit = $realtime + 2500.0;
    while ((down_packet_limit[2] != 0 || u_host.down_open[2] || expected_packets[DOWN][2].size() != 0) &&
           $realtime < limit) @(posedge lclk[2]);
    if (expected_packets[DOWN][2].size() != 0) fail("port 2: lost credit packet was not repaired after a skip");
    configure(2, 1'b1, REG_CREDIT_LIMIT, 32'(BUFFER_WORDS), value);
    down_packet_limit[2] = -1;
    down_lengths[2] = LENGTH_ANY;
    far_traffic[2] = 1'b1;
    #500.0;

    // phy_rx_valid falls on lane 2 of every port, and once more a few symbols after the lane has locked again
    for (int p = 0; p < PORTS; p++) begin
      allow_loss(p);
      trainings_before[p] = far_trainings[p];
      far_valid_lane[p] = 2;
      far_valid_delay[p] = 3 + 2 * p;
    end
    fork
      watch_link_drop(0, 2);
      watch_link_drop(1, 2);
      watch_link_drop(2, 2);
      watch_link_drop(3, 2);
    join_none
    limit = $realtime + 3000.0;
    for (int p = 0; p < PORTS; p++) begin
      while (far_valid_delay[p] >= 0 && $realtime < limit) @(posedge lclk[p]);
      if (far_valid_delay[p] >= 0) fail($sformatf("port %0d: lane 2 never locked again after phy_rx_valid fell", p));
    end
    settle_all("after phy_rx_valid fell");
    check_retrained(4'hF);
    for (int p = 0; p < PORTS; p++) begin
      if (drops_measured[p] != 1) fail($sformatf("port %0d: %0d link drops measured, expected 1", p, drops_measured[p]));
    end
    check_loss_after_crc();

    drain_and_check(4000.0);
    check_counter(0, REG_CRC_ERRORS, 1, "CRC error");
    check_counter(3, REG_CRC_ERRORS, 2, "CRC error");
    check_counter(2, REG_CRC_ERRORS, 1, "CRC error");
    check_counter(1, REG_CODE_ERRORS, 1, "code error");
    check_counter(0, REG_CODE_ERRORS, 1, "code error");

    // Any write clears a counter
    clear_counter(0, REG_CRC_ERRORS);
    clear_counter(0, REG_CODE_ERRORS);
    clear_counter(3, REG_CRC_ERRORS);
  endtask

  task automatic clear_counter(input int p, input logic [7:0] address);
    logic [31:0] value;
    configure(p, 1'b1, address, 32'h0000_5A5A, value);
    if (value != 32'd0) fail($sformatf("port %0d: write to counter %02h returned %08h", p, address, value));
    configure(p, 1'b0, address, 32'd0, value);
    if (value != 32'd0) fail($sformatf("port %0d: counter %02h reads %08h after a write", p, address, value));
  endtask

  task automatic check_no_crc_errors(input string what);
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      configure(p, 1'b0, REG_CRC_ERRORS, 32'd0, value);
      $display("port %0d CRC error counter reads %0d %0s", p, value, what);
      if (value != 32'd0) fail($sformatf("port %0d: CRC error counter reads %0d %0s, expected 0", p, value, what));
    end
  endtask

  task automatic wait_ready_rise(input int p, input real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!host_port_ready[p] && $realtime < limit) @(posedge hclk);
    if (!host_port_ready[p]) fail($sformatf("port %0d: host_port_ready did not rise after reset", p));
  endtask

  // After a reset the slice returns exactly the whole send buffer
  task automatic check_full_credit(input int p);
    realtime limit;
    limit = $realtime + 1000.0;
    while (host_credits[p] < BEAT_CREDITS && $realtime < limit) @(posedge hclk);
    repeat (100) @(posedge hclk);
    if (host_credits[p] != BEAT_CREDITS) begin
      fail($sformatf("port %0d: %0d credits returned after reset, expected %0d", p, host_credits[p], BEAT_CREDITS));
    end
  endtask

  // Resets at their minimum length, for the ports in the mask and the host. Each reset port must show
  // host_port_ready low by the third hclk edge and host_link_up low at the release. In the first hclk cycle after
  // the release, the adapter offers one of those ports a beat that the slice must take and drop.
  task automatic pulse_resets(input logic [3:0] ports, input logic host);
    logic [3:0] affected;
    realtime start;
    int stray;
    affected = host ? 4'hF : ports;
    for (int p = 0; p < PORTS; p++) begin
      if (affected[p]) begin
        allow_loss(p);
        trainings_before[p] = far_trainings[p];
      end
    end

    start = $realtime;
    if (host) host_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) if (ports[p]) port_rst_n[p] = 1'b0;
    repeat (3) @(posedge hclk);
    #0.05;
    if ((host_port_ready & affected) != 4'd0) begin
      fail($sformatf("host_port_ready %04b three hclk edges into a reset of ports %04b", host_port_ready, affected));
    end
    #(start + RESET_NS - $realtime);
    if ((host_link_up & affected) != 4'd0) begin
      fail($sformatf("host_link_up %04b at the end of a reset of ports %04b", host_link_up, affected));
    end

    if (host) host_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) port_rst_n[p] = 1'b1;
      if (affected[p]) reset_registers(p);
    end
    do stray = int'($urandom_range(PORTS - 1, 0)); while (!affected[stray]);
    stray_port = stray;
    strays_offered++;
  endtask

  // Every reset port retrains: its far end saw the link go down
  task automatic check_retrained(input logic [3:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && far_trainings[p] == trainings_before[p]) begin
        fail($sformatf("port %0d: link did not retrain after its reset", p));
      end
    end
  endtask

  // Registers after a reset, read by the first request that the far end sends once the link is back
  task automatic read_after_reset(input int p);
    logic [31:0] value;
    realtime limit;
    limit = $realtime + 2000.0;
    while (far_trainings[p] == trainings_before[p] && $realtime < limit) @(posedge lclk[p]);
    configure(p, 1'b0, REG_CREDIT_LIMIT, 32'd0, value);
    configure(p, 1'b0, REG_POLARITY, 32'd0, value);
    check_status(p);
  endtask

  // A lane-enable or polarity write that keeps the link working still retrains it
  task automatic write_and_retrain(input int p, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    realtime limit;
    allow_loss(p);
    trainings_before[p] = far_trainings[p];
    configure(p, 1'b1, address, data, value);
    limit = $realtime + 2000.0;
    while (far_trainings[p] == trainings_before[p] && $realtime < limit) @(posedge lclk[p]);
    if (far_trainings[p] == trainings_before[p]) begin
      fail($sformatf("port %0d: no retrain after a write to %02h", p, address));
    end
    settle_port(p, 5000.0, "after a register write");
  endtask

  // A disabled lane's receiver is held in reset, so when the lane comes back it locks on the second comma after its
  // phy_tx_idle falls. The lock's own comma is not written, so the deskew pairs on the next one, and the link goes up
  // after five whole training cycles with ack 1 after that: at least 28 + 5 x 28 ns after the lock comma. The
  // commas are counted at the pins from the fall of phy_tx_idle, a few rx_clk edges before the receiver leaves
  // reset, so the bound can only come out early.
  localparam int  RELOCK_COMMAS = 2;
  localparam real RELOCK_UP_NS = 168.0;
  realtime relock_comma [PORTS][LANES];

  task automatic count_relock_commas(input int p, input int l);
    logic [9:0]  previous;
    logic [18:0] window;
    int          commas;
    relock_comma[p][l] = -1.0;
    wait (tx_idle[p][l] === 1'b1);
    wait (tx_idle[p][l] === 1'b0);
    previous = rx_data[p][l];
    commas = 0;
    while (commas < RELOCK_COMMAS) begin
      @(posedge pin_rx_clk[p][l]);
      window = {rx_data[p][l][8:0], previous};
      previous = rx_data[p][l];
      for (int offset = 0; offset < 10; offset++) begin
        if (window[offset +: 10] == COMMA_MINUS || window[offset +: 10] == COMMA_PLUS) commas++;
      end
    end
    relock_comma[p][l] = $realtime;
  endtask

  task automatic check_relock(input int p, input logic [LANES-1:0] lanes);
    realtime latest;
    latest = 0.0;
    for (int l = 0; l < LANES; l++) begin
      if (!lanes[l]) continue;
      if (relock_comma[p][l] < 0.0) begin
        fail($sformatf("port %0d: no lock comma at lane %0d's pins after it came back", p, l));
        return;
      end
      if (relock_comma[p][l] > latest) latest = relock_comma[p][l];
    end
    $display("port %0d: host_link_up %0.3f ns after the lock comma of the returned lanes (at least %0.0f)", p,
             link_rise[p] - latest, RELOCK_UP_NS);
    if (link_rise[p] < latest + RELOCK_UP_NS) begin
      fail($sformatf("port %0d: host_link_up rose at %0.3f ns, %0.3f ns after the lock comma of the returned lanes, before a lock on it could train",
                     p, link_rise[p], link_rise[p] - latest));
    end
  endtask

  task automatic check_status(input int p);
    logic [31:0] value;
    logic [31:0] expected;
    expected = 32'h00FF_0003;
    for (int l = 0; l < LANES; l++) expected[8 + l] = lane_inverted[p][l];
    configure(p, 1'b0, REG_STATUS, 32'd0, value);
    if (value != expected) fail($sformatf("port %0d: STATUS reads %08h, expected %08h", p, value, expected));
  endtask

  // A request sent while the slice is a few words into a long packet, and a restart of the far end's training right
  // behind it, so that the slice loses its link while the response still waits for the packet boundary. The lead
  // is the far end's count of words left in that packet.
  localparam int WAITING_LEAD = 20;

  task automatic restart_with_response_waiting(input int p, input logic write, input logic [7:0] address,
                                               input logic [31:0] data, output int responses);
    realtime limit;
    allow_loss(p);
    trainings_before[p] = far_trainings[p];
    responses = peer_responses[p];
    far_traffic[p] = 1'b0;
    limit = $realtime + 2000.0;
    while (peer_packet_left[p] != WAITING_LEAD && $realtime < limit) @(posedge lclk[p]);
    if (peer_packet_left[p] != WAITING_LEAD) fail($sformatf("port %0d: no long packet from the slice", p));
    config_payload[p] = {write, 23'd0, address, data};
    config_done[p] = 1'b0;
    config_request[p] = 1'b1;
    far_restart[p] = 1'b1;
    limit = $realtime + 1000.0;
    while (host_link_up[p] && $realtime < limit) @(posedge hclk);
    if (host_link_up[p]) fail($sformatf("port %0d: link still up after the far end restarted its training", p));
    if (peer_responses[p] != responses) begin
      fail($sformatf("port %0d: response to the request of register %02h left before the link loss, so it never waited",
                     p, address));
    end
    far_traffic[p] = 1'b1;
  endtask

  // The response is lost with the link and never sent after the retrain
  task automatic check_response_lost(input int p, input logic [7:0] address, input int responses);
    if (peer_responses[p] != responses) begin
      fail($sformatf("port %0d: response to the request of register %02h sent after the link loss, expected lost with the link",
                     p, address));
    end
  endtask

  // A CREDIT_LIMIT write waiting at a link loss. It takes effect when it is taken, which shows that the request
  // arrived before the loss.
  task automatic check_limit_at_loss(input int p);
    int responses;
    logic [31:0] value;
    restart_with_response_waiting(p, 1'b1, REG_CREDIT_LIMIT, 32'h0000_00F0, responses);
    settle_port(p, 5000.0, "after a restart with a response waiting");
    #300.0;
    check_response_lost(p, REG_CREDIT_LIMIT, responses);
    register_write(p, REG_CREDIT_LIMIT, 32'h0000_00F0);
    configure(p, 1'b0, REG_CREDIT_LIMIT, 32'd0, value);
    configure(p, 1'b1, REG_CREDIT_LIMIT, 32'(BUFFER_WORDS), value);
  endtask

  // A LANE_ENABLE write of 7F waiting at a link loss: the training after the loss already has lane 7 off, so the
  // link stays down until the retrain timeout restores all lanes
  task automatic check_enable_at_loss(input int p);
    int responses;
    logic [31:0] value;
    realtime lost;
    restart_with_response_waiting(p, 1'b1, REG_LANE_ENABLE, 32'h0000_007F, responses);
    lost = $realtime;
    while (!tx_idle[p][7] && !host_link_up[p] && $realtime < lost + 1000.0) @(posedge lclk[p]);
    if (!tx_idle[p][7]) begin
      fail($sformatf("port %0d: lane 7 still on %0.0f ns after a link loss with a LANE_ENABLE write of 7F waiting (link up %0b)",
                     p, $realtime - lost, host_link_up[p]));
    end
    settle_port(p, 8000.0, "after the retrain timeout");
    check_response_lost(p, REG_LANE_ENABLE, responses);
    configure(p, 1'b0, REG_LANE_ENABLE, 32'd0, value);
  endtask

  // A POLARITY write of 139 with lanes 1 and 6 received inverted leaves six lanes at the wrong polarity, whose TS1
  // arrives as D10.2. The link must not train on those sets, and at the retrain timeout it trains on the detected
  // polarity and carries traffic again. The far end's A and F are kept below 100, because a TS2 byte of 00 reads
  // the same at either polarity, so those sets differ from good ones only in TS1.
  task automatic check_wrong_polarity(input int p);
    logic [31:0] value;
    realtime left_up;
    realtime limit;
    int delivered [2];
    if (far_accounted[p][11:8] != 4'd0 || far_freed[p][11:8] != 4'd0) begin
      fail($sformatf("port %0d: far end A %03h and F %03h before the wrong polarity override, expected below 100", p,
                     far_accounted[p], far_freed[p]));
    end
    allow_loss(p);
    trainings_before[p] = far_trainings[p];
    configure(p, 1'b1, REG_POLARITY, 32'h0000_0139, value);
    limit = $realtime + 1000.0;
    while (host_link_up[p] && $realtime < limit) @(posedge hclk);
    left_up = $realtime;
    while (!host_link_up[p] && $realtime < left_up + 8000.0) @(posedge hclk);
    $display("port %0d: link up again %0.0f ns after leaving up with POLARITY 139", p, $realtime - left_up);
    if ($realtime - left_up < real'(RETRAIN_TIMEOUT)) begin
      fail($sformatf("port %0d: link trained %0.0f ns after leaving up with POLARITY 139, on TS1 that is not D21.5 on six lanes",
                     p, $realtime - left_up));
    end
    settle_port(p, 8000.0, "after the retrain timeout");
    register_known[p][REG_POLARITY[4:2]] = 1'b0;
    configure(p, 1'b0, REG_POLARITY, 32'd0, value);
    if (value[8]) fail($sformatf("port %0d: POLARITY reads %03h after the retrain timeout, override still on", p, value));
    check_status(p);
    down_packet_limit[p] = -1;
    down_traffic[p] = 1'b1;
    for (int direction = 0; direction < 2; direction++) delivered[direction] = delivered_packets[direction][p];
    limit = $realtime + 2000.0;
    while ((delivered_packets[UP][p] == delivered[UP] || delivered_packets[DOWN][p] == delivered[DOWN]) &&
           $realtime < limit) @(posedge hclk);
    if (delivered_packets[UP][p] == delivered[UP] || delivered_packets[DOWN][p] == delivered[DOWN]) begin
      fail($sformatf("port %0d: %0d up and %0d down packets delivered in 2 us after the retrain timeout", p,
                     delivered_packets[UP][p] - delivered[UP], delivered_packets[DOWN][p] - delivered[DOWN]));
    end
  endtask

  // Port reset mid-traffic: with the host's down packet open after each of its beats, then with an up packet
  // leaving on the host bus. A raised credit limit must read back at its reset value.
  task automatic run_port_reset();
    logic [31:0] value;
    set_lanes(300, 6);
    reset_all();
    wait_links(5000.0, "after reset");
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_WEIGHTED;
      down_lengths[p] = LENGTH_LONGEST;
    end
    up_ready_percent = 95;
    traffic(1'b1);
    configure(1, 1'b1, REG_CREDIT_LIMIT, 32'h0000_07FF, value);
    configure(2, 1'b1, REG_CREDIT_LIMIT, 32'h0000_07FF, value);
    write_and_retrain(2, REG_POLARITY, 32'h0000_0100);
    #300.0;

    for (int position = 1; position <= 12; position++) begin
      int p;
      realtime limit;
      p = position % PORTS;
      limit = $realtime + 2000.0;
      if (position <= 8) begin
        while (down_open_beats[p] != position && $realtime < limit) @(posedge hclk);
        if (down_open_beats[p] != position) fail($sformatf("port %0d: no packet open after %0d beats", p, position));
      end else begin
        while (!(u_host.up_open[p] && u_host.up_index[p] >= 4 * (position - 8)) && $realtime < limit) @(posedge hclk);
        if (!u_host.up_open[p]) fail($sformatf("port %0d: no up packet open on the host bus", p));
      end
      pulse_resets(4'(1 << p), 1'b0);

      // Every other time, hold the port's traffic until the whole credit is back
      if (position % 2 == 0) down_traffic[p] = 1'b0;
      if (position == 5 || position == 10) read_after_reset(p);
      wait_ready_rise(p, 2000.0);
      if (position % 2 == 0) begin
        check_full_credit(p);
        down_traffic[p] = 1'b1;
      end
      settle_port(p, 5000.0, "after a port reset");
      check_retrained(4'(1 << p));
    end
    drain_and_check(4000.0);
  endtask

  task automatic allow_loss_all();
    for (int p = 0; p < PORTS; p++) allow_loss(p);
  endtask

  task automatic settle_all(input string what);
    for (int p = 0; p < PORTS; p++) wait_port(p, 6000.0, what);
    for (int p = 0; p < PORTS; p++) close_loss_window(UP, p);
    #200.0;
    for (int p = 0; p < PORTS; p++) far_link_loss_allowed[p] = 1'b0;
  endtask

  // Host reset alone in each direction mid-packet, and with the port resets released in each order
  task automatic run_host_reset();
    realtime limit;
    set_lanes(300, 5);
    reset_all();
    wait_links(5000.0, "after reset");
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_LONGEST;
      down_lengths[p] = LENGTH_LONGEST;
    end
    up_ready_percent = 100;
    traffic(1'b1);
    #500.0;

    // Up packet open on the host bus
    limit = $realtime + 1000.0;
    while (!(host_up_valid && host_up_ready && !host_up_last) && $realtime < limit) @(posedge hclk);
    pulse_resets(4'h0, 1'b1);
    read_after_reset(1);
    settle_all("after a host reset in the up direction");
    check_retrained(4'hF);
    #300.0;

    // Down packet open at the adapter
    limit = $realtime + 1000.0;
    while (!(down_open_beats[1] == 2) && $realtime < limit) @(posedge hclk);
    pulse_resets(4'h0, 1'b1);
    settle_all("after a host reset in the down direction");
    check_retrained(4'hF);
    #300.0;

    // Both resets, host released first
    allow_loss_all();
    host_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) port_rst_n[p] = 1'b0;
    #(RESET_NS);
    host_rst_n = 1'b1;
    #7.3;
    for (int p = 0; p < PORTS; p++) begin
      port_rst_n[p] = 1'b1;
      reset_registers(p);
    end
    stray_port = 2;
    strays_offered++;
    settle_all("after both resets, host first");
    #300.0;

    // Both resets, ports released first
    allow_loss_all();
    host_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) port_rst_n[p] = 1'b0;
    #(RESET_NS);
    for (int p = 0; p < PORTS; p++) begin
      port_rst_n[p] = 1'b1;
      reset_registers(p);
    end
    #7.3;
    host_rst_n = 1'b1;
    stray_port = 3;
    strays_offered++;
    settle_all("after both resets, ports first");
    #500.0;
    drain_and_check(4000.0);
  endtask

  // Register writes under traffic, swapped pairs, the retrain timeout after lane-enable writes and a wrong polarity
  // override, a dropped second request, and responses lost at a link loss
  task automatic run_registers();
    logic [31:0] value;
    int responses;
    realtime limit;
    logic lane_went_idle;
    set_lanes(300, 4);
    lane_inverted[0][2] = 1'b1;
    lane_inverted[0][5] = 1'b1;
    lane_inverted[2][1] = 1'b1;
    lane_inverted[2][6] = 1'b1;
    reset_all();
    wait_links(5000.0, "after reset with swapped pairs");
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_WEIGHTED;
      down_lengths[p] = LENGTH_LONGEST;
    end
    up_ready_percent = 100;
    traffic(1'b1);

    // Port 2 sends only the down packets that the second request needs, so that the far end's A and F stay below
    // 100 until the wrong polarity override
    down_traffic[2] = 1'b0;
    #300.0;

    // Reads
    configure(1, 1'b0, REG_ID, 32'd0, value);
    configure(1, 1'b0, REG_LANE_ENABLE, 32'd0, value);
    configure(1, 1'b0, REG_CREDIT_LIMIT, 32'd0, value);
    $display("port 1 credit limit after reset: %03h", value);
    check_status(0);
    check_status(2);
    configure(1, 1'b1, REG_ID, 32'h1234_5678, value);

    // Writes next to the writable registers and past the map must change nothing
    configure_all(REG_LANE_ENABLE + 8'd1, 32'd0);
    configure_all(REG_POLARITY + 8'd1, 32'h0000_01FF);
    configure_all(REG_CREDIT_LIMIT + 8'd2, 32'd0);
    configure_all(8'h24, 32'h0000_00FF);

    // Credit limit under traffic: low, negative (no data at all), and back
    configure(1, 1'b1, REG_CREDIT_LIMIT, 32'd40, value);
    #1000.0;
    configure(1, 1'b1, REG_CREDIT_LIMIT, 32'h0000_0FFF, value);
    #800.0;
    configure(1, 1'b1, REG_CREDIT_LIMIT, 32'h0000_0FF0, value);
    #300.0;
    configure(1, 1'b1, REG_CREDIT_LIMIT, 32'(BUFFER_WORDS), value);
    #300.0;

    // Second request while the first response waits behind a long packet
    down_packet_limit[2] = 3;
    down_traffic[2] = 1'b1;
    responses = config_responses[2];
    limit = $realtime + 1000.0;
    while (peer_packet_left[2] < 30 && $realtime < limit) @(posedge lclk[2]);
    config_second_payload[2] = {1'b0, 23'd0, REG_LANE_ENABLE, 32'd0};
    config_double[2] = 1'b1;
    configure(2, 1'b0, REG_ID, 32'd0, value);
    #500.0;
    if (config_responses[2] != responses + 1) begin
      fail($sformatf("port 2: %0d responses to two requests in a row, expected 1", config_responses[2] - responses));
    end
    check_counter(2, REG_DROPPED_REQUESTS, 1, "dropped request");
    clear_counter(2, REG_DROPPED_REQUESTS);

    // A polarity override that matches the lanes retrains and works
    write_and_retrain(1, REG_POLARITY, 32'h0000_0100);

    check_limit_at_loss(0);

    // At once, each until its retrain timeout: lane-enable writes on ports 1 and 3 that neither link can train with,
    // the same write on port 0 waiting at a link loss, and a wrong polarity override on port 2. All return to all
    // lanes and the detected polarity.
    fork
      begin
        for (int p = 1; p < PORTS; p += 2) begin
          far_link_loss_allowed[p] = 1'b1;
          open_loss_window(UP, p);
          trainings_before[p] = far_trainings[p];
        end
        configure(3, 1'b1, REG_LANE_ENABLE, 32'h0000_00DF, value);
        configure(1, 1'b1, REG_LANE_ENABLE, 32'h0000_007F, value);
        fork
          count_relock_commas(3, 5);
          count_relock_commas(1, 7);
        join_none
        lane_went_idle = 1'b0;
        limit = $realtime + 1000.0;
        while (!lane_went_idle && $realtime < limit) begin
          @(posedge lclk[1]);
          if (tx_idle[1][7]) lane_went_idle = 1'b1;
        end
        if (!lane_went_idle) fail("port 1: lane 7 did not go idle after it was disabled");
        limit = $realtime + 1000.0;
        while (far_trainings[3] == trainings_before[3] && $realtime < limit) @(posedge lclk[3]);
        settle_port(3, 8000.0, "after the retrain timeout");
        settle_port(1, 8000.0, "after the retrain timeout");
        check_relock(3, 8'h20);
        check_relock(1, 8'h80);
        for (int p = 1; p < PORTS; p += 2) begin
          register_write(p, REG_LANE_ENABLE, 32'h0000_00FF);
          configure(p, 1'b0, REG_LANE_ENABLE, 32'd0, value);
        end
      end
      check_enable_at_loss(0);
      check_wrong_polarity(2);
    join
    register_known[1][REG_POLARITY[4:2]] = 1'b0;
    configure(1, 1'b0, REG_POLARITY, 32'd0, value);
    if (value[8]) fail($sformatf("port 1: POLARITY reads %03h after the retrain timeout, override still on", value));
    #300.0;
    drain_and_check(4000.0);
  endtask

  // Opposite-ppm lanes at the skew extremes. On port 0 the late lane is the slow one and both adjust in the same
  // skip packet. On the other ports the fast lane, whose elastic buffer sits highest, is also the latest lane by
  // the whole tolerated skew.
  task automatic run_skew_extremes();
    set_lanes(300, 6);
    set_extreme_pair(0, 0, 5, 6, 0);
    set_extreme_pair(1, 3, 7, 0, 6);
    set_extreme_pair(2, 5, 2, 0, 6);
    set_extreme_pair(3, 1, 4, 0, 6);
    pair_slow_lane = 0;
    pair_fast_lane = 5;
    force_pair_adjust[0] = 1'b1;
    far_skip_swing = '{default: 0};
    far_swing_step = '{default: 1};
    far_skip_reach = '{default: 1};
    watchdog_ns = $realtime + 40000.0;

    // This run may follow another in the same simulation, with its links up
    outputs_checked = 1'b0;
    for (int p = 0; p < PORTS; p++) far_link_loss_allowed[p] = 1'b1;
    reset_all();
    wait_links(5000.0, "after reset");
    for (int p = 0; p < PORTS; p++) far_link_loss_allowed[p] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_BURSTS;
      down_lengths[p] = LENGTH_BURSTS;
    end
    up_ready_percent = 100;
    traffic(1'b1);
    #4500.0;
    $display("port 0 lanes %0d and %0d adjusted together %0d times", pair_slow_lane, pair_fast_lane,
             pair_adjust_count[0]);
    if (pair_adjust_count[0] == 0) fail("port 0: the paired lanes never adjusted in the same skip packet");
    drain_and_check(4000.0);

    // Idle links for 12 us. With no packets the far ends' skip packets come exactly 990 words apart, and each slow
    // lane's buffer must make up its drift of 0.3 symbol a skip interval with SKP adds, with every link up.
    for (int p = 0; p < PORTS; p++) trainings_before[p] = far_trainings[p];
    #12000.0;
    for (int p = 0; p < PORTS; p++) begin
      if (!port_up(p) || far_trainings[p] != trainings_before[p]) begin
        fail($sformatf("port %0d: link went down on an idle link with a lane at -300 ppm", p));
      end
    end
  endtask

  // Worst delay from a host take to the new freed count at the transmit pins
  task automatic run_credit_loop();
    real limit_ns;
    set_lanes(300, 3);

    // A stripped SKP leaves a gap in the slice's words between TS0 and TS1, and every TS set must still count
    for (int p = 0; p < PORTS; p++) far_training_skips[p] = 1'b1;
    reset_all();
    wait_links(5000.0, "after reset with a SKP between TS0 and TS1 of every TS set");
    for (int p = 0; p < PORTS; p++) far_training_skips[p] = 1'b0;
    loop_mode = 1'b1;
    for (int p = 0; p < PORTS; p++) far_lengths[p] = LENGTH_LONGEST;

    for (int round = 0; round < 8; round++) begin
      int p;
      p = round % PORTS;
      far_packet_limit[p] = 1;
      far_traffic[p] = 1'b1;
      #150.0;
      for (int beat = 0; beat < 9; beat++) begin
        realtime limit;
        #(real'($urandom_range(1817, 0)) / 1000.0);
        loop_take[p] = 1'b1;
        limit = $realtime + 200.0;
        while (loop_take[p] && $realtime < limit) @(posedge hclk);
        #60.0;
        loop_armed[p] = 1'b0;
      end
      far_traffic[p] = 1'b0;
    end
    loop_mode = 1'b0;

    limit_ns = 12.0 * 1.0 + 0.909;
    $display("credit loop: %0d samples, best %0.3f ns, worst on port %0d seen at %0.3f ns", loop_samples, loop_best,
             loop_worst_port, loop_worst_time);
    $display("FIGURE credit_loop_ps %0.0f", loop_worst * 1000.0);
    if (loop_samples < 8) fail($sformatf("credit loop measured only %0d times", loop_samples));
    if (loop_worst > limit_ns) fail($sformatf("credit loop %0.3f ns, limit %0.3f ns", loop_worst, limit_ns));
    drain_and_check(3000.0);
  endtask

  // Ports 2 and 3 as twins. set_lanes already gives them the same lane clocks, and here they also get the same
  // skews, comma offsets and lclk phase. Lane 1 is the latest lane, and its commas start one bit into a symbol, so
  // that 9 of a comma's 10 bits are in the earlier symbol.
  task automatic make_twins();
    for (int l = 0; l < LANES; l++) begin
      lane_skew[3][l] = l == 1 ? 6 : 0;
      if (l == 1) lane_slip[3][l] = 1;
      lane_skew[2][l] = lane_skew[3][l];
      lane_slip[2][l] = lane_slip[3][l];
    end
    lclk_phase[2] = lclk_phase[3];
  endtask

  // Release both twins half a cycle after the lane 1 edge that comes lead edges before a comma window of the far
  // end's training. The release waits for two commas 28 symbols apart, so that a skip packet's COM from before the
  // link went down can't set the count.
  localparam int TRAINING_SYMBOLS = 28;

  task automatic release_twins(input int lead);
    logic [9:0]  previous;
    logic [18:0] window;
    int          since_comma;
    logic        seen;
    logic        training;
    realtime     limit;
    previous = rx_data[3][1];
    since_comma = 0;
    seen = 1'b0;
    training = 1'b0;
    limit = $realtime + 300.0;
    while (!(training && since_comma == TRAINING_SYMBOLS - lead) && $realtime < limit) begin
      @(posedge pin_rx_clk[3][1]);
      window = {rx_data[3][1][8:0], previous};
      previous = rx_data[3][1];
      since_comma++;
      for (int offset = 0; offset < 10; offset++) begin
        if (window[offset +: 10] == COMMA_MINUS || window[offset +: 10] == COMMA_PLUS) begin
          training = seen && since_comma == TRAINING_SYMBOLS;
          seen = 1'b1;
          since_comma = 0;
        end
      end
    end
    if (!training) fail("port 3 lane 1: no training commas from the far end while the port was in reset");
    #0.5;
    for (int p = 2; p < 4; p++) begin
      port_rst_n[p] = 1'b1;
      reset_registers(p);
    end
  endtask

  // Twins reset and released together must raise host_link_up in the same hclk cycle. With lead 4, nine bits of the
  // comma arrive on the last edge of lane 1's reset, so only a receiver whose clock gate stayed open through the
  // reset counts that comma. Leads 3 and 5 keep a release on the comma if the reset path gains or loses an edge.
  task automatic check_twin_resets();
    for (int lead = 3; lead <= 5; lead++) begin
      longint  up_cycle [2];
      longint  cycle;
      realtime limit;
      for (int p = 2; p < 4; p++) begin
        allow_loss(p);
        trainings_before[p] = far_trainings[p];
        port_rst_n[p] = 1'b0;
      end
      #(RESET_NS);
      release_twins(lead);

      // hclk edges from the release to each host_link_up
      cycle = 0;
      up_cycle = '{-1, -1};
      limit = $realtime + 3000.0;
      while ((up_cycle[0] < 0 || up_cycle[1] < 0) && $realtime < limit) begin
        @(posedge hclk);
        cycle++;
        if (up_cycle[0] < 0 && host_link_up[2]) up_cycle[0] = cycle;
        if (up_cycle[1] < 0 && host_link_up[3]) up_cycle[1] = cycle;
      end
      $display("twin reset, lead %0d: host_link_up of port 2 after %0d hclk cycles, of port 3 after %0d", lead,
               up_cycle[0], up_cycle[1]);
      if (up_cycle[0] != up_cycle[1]) begin
        fail($sformatf("twin ports 2 and 3 reset together (lead %0d): host_link_up rose %0d and %0d hclk cycles after the release",
                       lead, up_cycle[0], up_cycle[1]));
      end
      for (int p = 2; p < 4; p++) wait_port(p, 5000.0, "after a twin reset");
      for (int p = 2; p < 4; p++) close_loss_window(UP, p);
      #200.0;
      for (int p = 2; p < 4; p++) far_link_loss_allowed[p] = 1'b0;
      check_retrained(4'b1100);
    end
  endtask

  // Ports 0 and 1 as twins for a lane restart, every lane at -300 ppm. Lane 6 is the earliest lane, and its commas
  // start nine bits into a symbol. Lane 2 lags it by 5.98 ns at the pins, 6.88 ns at the lane receivers, and the
  // other lanes by 2 ns.
  localparam int RESTART_LANE = 2;
  localparam int EARLY_LANE = 6;
  localparam int RESTART_ROUNDS = 12;
  localparam real RESTART_LANE_LAG_NS = 6.88;

  task automatic make_restart_twins();
    for (int l = 0; l < LANES; l++) begin
      real lag;
      real symbols;
      rx_period[0][l] = lane_period(-300);
      lag = l == EARLY_LANE ? 0.0 : l == RESTART_LANE ? RESTART_LANE_LAG_NS : 2.0;
      symbols = lag / rx_period[0][l];
      lane_skew[0][l] = int'($floor(symbols));
      lane_slip[0][l] = l == EARLY_LANE ? 9 : 0;
      rx_phase[0][l] = 0.05 + (symbols - $floor(symbols)) * rx_period[0][l];
      rx_period[1][l] = rx_period[0][l];
      rx_phase[1][l] = rx_phase[0][l];
      lane_skew[1][l] = lane_skew[0][l];
      lane_slip[1][l] = lane_slip[0][l];
    end
    lclk_phase[1] = lclk_phase[0];
  endtask

  // phy_rx_valid of lane 2 falls for two symbols on both twins on the same edge, and both must raise host_link_up
  // in the same hclk cycle. The restarted lane's first COMs reach the deskew 8 to 10 cycles after lane 6's, and a
  // word with a spread of 10 must not pair. Spreads of 10 come only once lane 6's elastic buffer has drifted down
  // to its add threshold, at 0.3 symbol a microsecond from its start, which can take the first 9 rounds.
  task automatic check_twin_restarts();
    for (int round = 0; round < RESTART_ROUNDS; round++) begin
      longint  up_cycle [2];
      logic    went_down [2];
      longint  cycle;
      realtime limit;
      #(real'($urandom_range(60, 20)));
      for (int p = 0; p < 2; p++) begin
        allow_loss(p);
        trainings_before[p] = far_trainings[p];
        far_valid_lane[p] = RESTART_LANE;
      end
      @(negedge pin_rx_clk[0][RESTART_LANE]);
      for (int p = 0; p < 2; p++) far_valid_blip[p] = 2;

      // hclk edges from the drop to each host_link_up after its fall
      cycle = 0;
      up_cycle = '{-1, -1};
      went_down = '{1'b0, 1'b0};
      limit = $realtime + 3000.0;
      while ((up_cycle[0] < 0 || up_cycle[1] < 0) && $realtime < limit) begin
        @(posedge hclk);
        cycle++;
        for (int p = 0; p < 2; p++) begin
          if (!host_link_up[p]) went_down[p] = 1'b1;
          if (went_down[p] && up_cycle[p] < 0 && host_link_up[p]) up_cycle[p] = cycle;
        end
      end
      $display("twin restart %0d: host_link_up of port 0 after %0d hclk cycles, of port 1 after %0d", round,
               up_cycle[0], up_cycle[1]);
      if (up_cycle[0] != up_cycle[1] || up_cycle[0] < 0) begin
        fail($sformatf("twin ports 0 and 1, lane %0d restarted together (round %0d): host_link_up rose %0d and %0d hclk cycles after phy_rx_valid fell",
                       RESTART_LANE, round, up_cycle[0], up_cycle[1]));
      end
      for (int p = 0; p < 2; p++) wait_port(p, 5000.0, "after a twin lane restart");
      for (int p = 0; p < 2; p++) close_loss_window(UP, p);
      #200.0;
      for (int p = 0; p < 2; p++) far_link_loss_allowed[p] = 1'b0;
      check_retrained(4'b0011);
    end
  endtask

  // Each reset at its minimum length, alone and together, in each hclk cycle after a down beat while its rows
  // cross to lclk. The clocks start at random phases and the first reset is also at its minimum length.
  task automatic run_reset_sweep();
    for (int p = 0; p < PORTS; p++) lclk_phase[p] = real'($urandom_range(999, 0)) / 1000.0;
    hclk_phase = real'($urandom_range(908, 0)) / 1000.0;
    set_lanes(300, 4);
    make_twins();
    make_restart_twins();
    reset_all(RESET_NS);
    wait_links(5000.0, "after a reset of minimum length");
    check_twin_resets();
    check_twin_restarts();
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_ANY;
      down_lengths[p] = LENGTH_ANY;
    end
    up_ready_percent = 80;
    traffic(1'b1);

    for (int i = 0; i < 18; i++) begin
      int p;
      int kind;
      int offset;
      p = i % PORTS;
      kind = i % 3;
      offset = i / 3;
      #(real'($urandom_range(120, 40)));
      while (!(host_down_valid && host_down_ready && int'(host_down_port) == p)) @(posedge hclk);
      repeat (offset) @(posedge hclk);
      #(0.05 + real'((7 * i) % 9) * 0.1);
      if (kind == 0) begin
        pulse_resets(4'(1 << p), 1'b0);
        settle_port(p, 5000.0, "after a port reset");
        check_retrained(4'(1 << p));
      end else begin
        pulse_resets(kind == 2 ? 4'hF : 4'h0, 1'b1);
        settle_all(kind == 2 ? "after all resets" : "after a host reset");
        check_retrained(4'hF);
      end
    end
    drain_and_check(4000.0);
  endtask

  // A stray word straight after a skip packet on every port, which must take every link down
  task automatic stray_word_drop(input int skips, input logic ts1);
    realtime limit;
    string what;
    what = ts1 ? "TS1 word" : "data word";
    for (int p = 0; p < PORTS; p++) begin
      allow_loss(p);
      trainings_before[p] = far_trainings[p];
      far_stray_skips[p] = skips;
      far_stray_ts1[p] = ts1;
      far_inject[p] = INJECT_STRAY_WORD;
    end
    for (int p = 0; p < PORTS; p++) wait_injected(p);
    limit = $realtime + 1000.0;
    for (int p = 0; p < PORTS; p++) begin
      while (far_trainings[p] == trainings_before[p] && $realtime < limit) @(posedge lclk[p]);
      if (far_trainings[p] == trainings_before[p]) begin
        fail($sformatf("port %0d: %0s after a skip packet of %0d SKPs did not take the link down", p, what, skips));
      end
    end
    settle_all($sformatf("after a stray %0s", what));
  endtask

  // Data words after skip packets of three and of two SKPs, then TS1 words, which no TS0 leads, after two, three and
  // four SKPs. The elastic buffers add or drop a SKP now and then, so the words that the slice loses to SKPs are not
  // the count sent, and we send several. Lanes 1 and 2 keep lane 0's skew, so that a word taken across two link words
  // can still look like a whole header. After each stray word the far end sends data packets of one payload word
  // until it sees the restart, which then cuts one of them in the slice's train. No CRC error may be counted, because
  // a slice parses again only after a COM, and the far end's next COM follows its last packet.
  task automatic run_framing();
    set_lanes(300, 4);
    for (int p = 0; p < PORTS; p++) begin
      lane_skew[p][1] = lane_skew[p][0];
      lane_skew[p][2] = lane_skew[p][0];
    end
    reset_all();
    wait_links(5000.0, "after reset");
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_ANY;
      down_lengths[p] = LENGTH_ANY;
    end
    up_ready_percent = 100;
    traffic(1'b1);
    #300.0;

    stray_word_drop(3, 1'b0);
    stray_word_drop(2, 1'b0);
    for (int skips = 2; skips <= 4; skips++) stray_word_drop(skips, 1'b1);
    for (int p = 0; p < PORTS; p++) far_stray_ts1[p] = 1'b0;
    drain_and_check(4000.0);
    check_no_crc_errors("after the stray words");

    traffic(1'b1);
    #200.0;
    check_train_write_off();
    drain_and_check(4000.0);
  endtask

  // Packets that a far end sent before it saw the retrain, reaching the slice in train. A stray word takes each
  // slice down, and a skip packet a little later lets its deskew lock again while the far end still sends: single-
  // word data packets on ports 0 and 1, and on ports 2 and 3 credit packets behind a data packet with a bad CRC, so
  // that their charged count is past the slice's A. The far end writes all of them off at its training, so none
  // may reach the host and the slice's TS2 A must stay as it was.
  task automatic check_train_write_off();
    realtime limit;
    for (int p = 0; p < PORTS; p++) begin
      allow_loss(p);
      trainings_before[p] = far_trainings[p];
      far_inject[p] = p < 2 ? INJECT_STRAY_PACKETS : INJECT_STRAY_CREDITS;
    end
    for (int p = 0; p < PORTS; p++) wait_injected(p);
    limit = $realtime + 1000.0;
    for (int p = 0; p < PORTS; p++) begin
      while (far_trainings[p] == trainings_before[p] && $realtime < limit) @(posedge lclk[p]);
      if (far_trainings[p] == trainings_before[p]) fail($sformatf("port %0d: stray data word did not take the link down", p));
    end
    settle_all("after packets sent before a retrain");
  endtask

  // Lanes at the whole tolerated skew: every lane of every port at one ppm, lags of 0.035 to 2.226 ns, and on each
  // port its own late lane, which whole symbols take to within 6 ns of lane 0. Lane L of every port shares one
  // clock, because each distinct clock edge costs the simulator more than the logic it clocks.
  localparam real SKEW_LIMIT_NS = 6.0;
  real late_lane_lag [LANES] = '{0.035, 2.226, 1.1, 0.995, 1.5, 0.3, 0.995, 0.6};
  int  late_lane [PORTS] = '{6, 3, 4, 7};

  task automatic set_late_lane(input int ppm);
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        real symbols;
        rx_period[p][l] = lane_period(ppm);
        symbols = late_lane_lag[l] / rx_period[p][l];
        lane_skew[p][l] = int'($floor(symbols));
        if (l == late_lane[p]) begin
          lane_skew[p][l] += int'($floor((SKEW_LIMIT_NS + late_lane_lag[0] - late_lane_lag[l]) / rx_period[p][l]));
        end
        lane_slip[p][l] = 0;
        rx_phase[p][l] = 0.4 + (symbols - $floor(symbols)) * rx_period[p][l];
      end
    end
  endtask

  // Spread of each comma across the lanes at the slice's pins, which must stay within the tolerated 6 ns
  logic    skew_watch = 1'b0;
  realtime comma_seen [PORTS][LANES] = '{default: '{default: -1000.0}};
  real     widest_skew = 0.0;
  real     spread_least [PORTS] = '{default: 1000.0};
  real     spread_widest [PORTS] = '{default: 0.0};
  real     spread_sum [PORTS] = '{default: 0.0};
  int      spread_count [PORTS] = '{default: 0};

  for (genvar p = 0; p < PORTS; p++) begin : g_skew
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [9:0] previous = 10'd0;
      realtime    previous_edge = 0.0;

      initial forever begin
        logic [18:0] window;
        wait (skew_watch);
        @(posedge pin_rx_clk[p][l]);
        window = {rx_data[p][l][8:0], previous};
        for (int offset = 0; offset < 10; offset++) begin
          if (window[offset +: 10] == COMMA_MINUS || window[offset +: 10] == COMMA_PLUS) begin
            comma_seen[p][l] = previous_edge + real'(offset) * rx_period[p][l] / 10.0;
          end
        end
        if (l == late_lane[p] && comma_seen[p][l] > previous_edge - 0.001) begin
          real earliest;
          real latest;
          earliest = comma_seen[p][l];
          latest = comma_seen[p][l];
          for (int lane = 0; lane < LANES; lane++) begin
            if (comma_seen[p][lane] > comma_seen[p][l] - 12.0 && comma_seen[p][lane] < comma_seen[p][l] + 12.0) begin
              if (comma_seen[p][lane] < earliest) earliest = comma_seen[p][lane];
              if (comma_seen[p][lane] > latest) latest = comma_seen[p][lane];
            end
          end
          if (latest - earliest > widest_skew) widest_skew = latest - earliest;
          if (latest - earliest < spread_least[p]) spread_least[p] = latest - earliest;
          if (latest - earliest > spread_widest[p]) spread_widest[p] = latest - earliest;
          spread_sum[p] += latest - earliest;
          spread_count[p]++;
        end
        previous = rx_data[p][l];
        previous_edge = $realtime;
      end
    end
  end

  // Release port p's reset lead symbols before a training comma of its late lane
  task automatic release_before_comma(input int p, input int lead);
    logic [9:0]  previous;
    logic [18:0] window;
    int          since_comma;
    logic        seen;
    logic        training;
    realtime     limit;
    int          late;
    late = late_lane[p];
    previous = rx_data[p][late];
    since_comma = 0;
    seen = 1'b0;
    training = 1'b0;
    limit = $realtime + 300.0;
    while (!(training && since_comma == TRAINING_SYMBOLS - lead) && $realtime < limit) begin
      @(posedge pin_rx_clk[p][late]);
      window = {rx_data[p][late][8:0], previous};
      previous = rx_data[p][late];
      since_comma++;
      for (int offset = 0; offset < 10; offset++) begin
        if (window[offset +: 10] == COMMA_MINUS || window[offset +: 10] == COMMA_PLUS) begin
          training = seen && since_comma == TRAINING_SYMBOLS;
          seen = 1'b1;
          since_comma = 0;
        end
      end
    end
    if (!training) begin
      fail($sformatf("port %0d lane %0d: no training commas from the far end while the port was in reset", p, late));
    end
    #0.5;
    port_rst_n[p] = 1'b1;
    reset_registers(p);
  endtask

  localparam real LATE_LANE_TRAIN_NS = 1000.0;

  task automatic train_after_release(input int p, input int lead, input int ppm);
    realtime released;
    release_before_comma(p, lead);
    released = $realtime;
    while (!port_up(p) && $realtime < released + LATE_LANE_TRAIN_NS) @(posedge hclk);
    if (!port_up(p)) begin
      fail($sformatf("port %0d: not up %0.0f ns after a reset released %0d symbols before the COM of late lane %0d (%0d ppm)",
                     p, LATE_LANE_TRAIN_NS, lead, late_lane[p], ppm));
    end
  endtask

  // Leads 4 to 8 release a port just before the late lane's COM, so that after the deskew's clear that COM can be
  // the first at a FIFO head while the other lanes' COMs of that training cycle are gone. Five rounds give every
  // port each of those leads.
  task automatic check_late_lane_resets(input int ppm);
    for (int round = 0; round < 5; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        allow_loss(p);
        port_rst_n[p] = 1'b0;
      end
      #(RESET_NS);
      fork
        train_after_release(0, 4 + round % 5, ppm);
        train_after_release(1, 4 + (round + 1) % 5, ppm);
        train_after_release(2, 4 + (round + 2) % 5, ppm);
        train_after_release(3, 4 + (round + 3) % 5, ppm);
      join
    end
  endtask

  // Scan clock running at its period in functional mode, with the lanes at the whole tolerated skew: resets at
  // each lead before the late lane's COM and light traffic, at -257 ppm and at +257 ppm. Then test mode with
  // scan_enable low: every clock root takes scan_clk and every reset_sync is held released, so the trained links
  // must stay up and carry traffic on scan_clk while every reset pin is held asserted.
  task automatic run_scan_clock();
    scan_clock_on = 1'b1;
    set_late_lane(-257);
    skew_watch = 1'b1;
    reset_all();
    wait_links(5000.0, "after reset");

    check_late_lane_resets(-257);
    settle_all("after the late-lane resets at -257 ppm");
    for (int p = 0; p < PORTS; p++) begin
      far_packet_limit[p] = 12;
      down_packet_limit[p] = 12;
      far_lengths[p] = LENGTH_ANY;
      down_lengths[p] = LENGTH_ANY;
    end
    traffic(1'b1);
    #1000.0;
    drain_and_check(3000.0);

    for (int p = 0; p < PORTS; p++) for (int l = 0; l < LANES; l++) rx_period[p][l] = lane_period(257);
    check_late_lane_resets(257);
    settle_all("after the late-lane resets at +257 ppm");
    for (int p = 0; p < PORTS; p++) begin
      far_packet_limit[p] = 4;
      down_packet_limit[p] = 4;
    end
    traffic(1'b1);
    #300.0;
    drain_and_check(3000.0);
    skew_watch = 1'b0;
    $display("widest lane skew at the pins %0.3f ns", widest_skew);
    if (widest_skew > SKEW_LIMIT_NS + 0.001) begin
      fail($sformatf("lane skew at the pins reached %0.3f ns, beyond the tolerated %0.1f ns", widest_skew,
                     SKEW_LIMIT_NS));
    end
    run_test_mode();
  endtask

  task automatic run_test_mode();
    int delivered_before [2][PORTS];
    delivered_before = delivered_packets;
    for (int p = 0; p < PORTS; p++) trainings_before[p] = far_trainings[p];

    // Stop the functional clocks low, and switch while scan_clk is low too
    clocks_stopped = 1'b1;
    #3.0;
    @(negedge scan_clk);
    #1.0;
    test_mode = 1'b1;
    repeat (4) @(posedge scan_clk);

    #1.0;
    host_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) port_rst_n[p] = 1'b0;
    repeat (8) @(posedge scan_clk);
    #1.0;
    if (host_port_ready != 4'hF || host_link_up != 4'hF || !host_down_ready) begin
      fail($sformatf("test mode with the resets asserted: host_port_ready %04b, host_link_up %04b, host_down_ready %0b",
                     host_port_ready, host_link_up, host_down_ready));
    end

    for (int p = 0; p < PORTS; p++) begin
      far_packet_limit[p] = 6;
      down_packet_limit[p] = 6;
    end
    traffic(1'b1);
    #2000.0;
    drain_and_check(20000.0);
    for (int p = 0; p < PORTS; p++) begin
      if (!port_up(p) || far_trainings[p] != trainings_before[p]) begin
        fail($sformatf("port %0d: link went down in test mode with the resets asserted", p));
      end
      if (delivered_packets[UP][p] - delivered_before[UP][p] != 6 ||
          delivered_packets[DOWN][p] - delivered_before[DOWN][p] != 6) begin
        fail($sformatf("port %0d: %0d up and %0d down packets delivered in test mode, expected 6 each", p,
                       delivered_packets[UP][p] - delivered_before[UP][p],
                       delivered_packets[DOWN][p] - delivered_before[DOWN][p]));
      end
    end
  endtask

  // Lane 2 of every port loses 20 to 26 cycles of its recovered clock while its far end goes on sending. The buffer
  // must flag the underflow before it reads an entry that was not written, so each link goes down and drops its
  // packet in progress without a CRC error, and then trains again.
  task automatic run_clock_gap();
    set_lanes(300, 4);
    reset_all();
    wait_links(5000.0, "after reset");
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_LONGEST;
      down_lengths[p] = LENGTH_ANY;
    end
    up_ready_percent = 100;
    traffic(1'b1);
    #300.0;

    // The gap must outlast a fill of 12 seen up to four cycles late, so that the underflow comes before the first
    // symbol after the gap. Each gap starts soon after a skip packet from the far end, so that the next COM the
    // slice sees is from the far end's training, after it has stopped its last packet.
    for (int p = 0; p < PORTS; p++) begin
      realtime limit;
      int skips;
      allow_loss(p);
      trainings_before[p] = far_trainings[p];
      skips = far_skips[p];
      limit = $realtime + 2000.0;
      while (far_skips[p] == skips && $realtime < limit) @(posedge lclk[p]);
      #100.0;
      rx_cycles_lost[p][2] = 20 + 2 * p;
    end
    for (int p = 0; p < PORTS; p++) begin
      realtime limit;
      limit = $realtime + 1000.0;
      while (far_trainings[p] == trainings_before[p] && $realtime < limit) @(posedge lclk[p]);
      if (far_trainings[p] == trainings_before[p]) begin
        fail($sformatf("port %0d: lane 2 underflow did not take the link down", p));
      end
    end
    settle_all("after lane 2 lost clock cycles");
    drain_and_check(4000.0);
    check_no_crc_errors("after a lane underflow");
  endtask

  // Far-end retrains. On ports 0 to 2, lane 3 runs at +253 ppm and about 4.5 ns behind the other lanes, which run
  // at -242 ppm without skew between them. Port 3 has no late lane, and its far end swings every lane's SKP count
  // by two, so that it sends 1 to 5 SKPs per lane after a COM.
  localparam int RETRAINS = 24;
  localparam int RETRAIN_LATE_LANE = 3;
  int retrain_doubles [PORTS] = '{default: 0};
  int up_lost_before [PORTS] = '{default: 0};

  // Each retrain must take the slice's link and the far end's down exactly once. The far end's own checks are
  // relaxed only from its restart until 100 ns after host_link_up falls, because the slice may still finish a packet
  // in that time. A COM paired a training cycle apart fails to pair at the latest at the first skip packet after the
  // link is back up, and a slice that falls back to down from train takes only the far end down again.
  task automatic retrain_far_end(input int p, input int round);
    realtime limit;
    int falls;
    int trainings;
    int skips;
    falls = link_falls[p];
    trainings = far_trainings[p];
    far_link_loss_allowed[p] = 1'b1;
    far_restart[p] = 1'b1;
    limit = $realtime + 2000.0;
    while (host_link_up[p] && $realtime < limit) @(posedge hclk);
    if (host_link_up[p]) begin
      fail($sformatf("port %0d: link still up 2 us after far-end retrain %0d", p, round));
      far_link_loss_allowed[p] = 1'b0;
      return;
    end
    #100.0;
    far_link_loss_allowed[p] = 1'b0;
    wait_port(p, 6000.0, $sformatf("after far-end retrain %0d", round));

    skips = far_skips[p];
    limit = $realtime + 3000.0;
    while (far_skips[p] == skips && $realtime < limit) @(posedge lclk[p]);
    #100.0;
    if (link_falls[p] - falls != 1 || far_trainings[p] - trainings != 1) begin
      retrain_doubles[p]++;
      fail($sformatf("port %0d: far-end retrain %0d took the links down more than once (slice %0d, far end %0d)", p, round,
                     link_falls[p] - falls, far_trainings[p] - trainings));
      wait_port(p, 6000.0, $sformatf("after far-end retrain %0d", round));
    end
  endtask

  task automatic retrain_port(input int p);
    for (int round = 1; round <= RETRAINS; round++) begin
      #(real'($urandom_range(300, 50)));
      retrain_far_end(p, round);
    end
  endtask

  task automatic run_skew_retrain();
    set_lanes(0, 0);
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        rx_period[p][l] = lane_period(l == RETRAIN_LATE_LANE ? 253 : -242);
        if (l != RETRAIN_LATE_LANE) rx_phase[p][l] = rx_phase[0][0];
        lane_skew[p][l] = 0;
      end
      if (p < 3) lane_skew[p][RETRAIN_LATE_LANE] = 4;
      late_lane[p] = RETRAIN_LATE_LANE;
      far_skip_reach[p] = 2;
    end
    far_skip_swing[3] = 4;
    far_swing_step[3] = 2;
    force_pair_adjust = '{default: 1'b0};
    watchdog_ns = $realtime + 60000.0;

    // This run may follow another in the same simulation, with its links up
    outputs_checked = 1'b0;
    for (int p = 0; p < PORTS; p++) far_link_loss_allowed[p] = 1'b1;
    reset_all();
    wait_links(5000.0, "after reset");
    for (int p = 0; p < PORTS; p++) begin
      far_link_loss_allowed[p] = 1'b0;
      up_lost_before[p] = lost_packets[UP][p];
    end
    comma_seen = '{default: '{default: -1000.0}};
    widest_skew = 0.0;
    skew_watch = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      far_lengths[p] = LENGTH_ANY;
      down_lengths[p] = LENGTH_ANY;
    end
    up_ready_percent = 100;
    traffic(1'b1);
    #500.0;
    fork
      retrain_port(0);
      retrain_port(1);
      retrain_port(2);
      retrain_port(3);
    join
    drain_and_check(4000.0);
    skew_watch = 1'b0;

    // Up packets reach the slice whole before the far end's training cycle, so none may be lost
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: comma spread %0.3f to %0.3f ns (mean %0.3f), %0d of %0d retrains took the link down more than once, %0d up and %0d down packets lost",
               p, spread_least[p], spread_widest[p], spread_sum[p] / real'(spread_count[p] > 0 ? spread_count[p] : 1),
               retrain_doubles[p], RETRAINS, lost_packets[UP][p] - up_lost_before[p], lost_packets[DOWN][p]);
      if (lost_packets[UP][p] != up_lost_before[p]) begin
        fail($sformatf("port %0d: %0d up packets lost over %0d far-end retrains, expected none", p,
                       lost_packets[UP][p] - up_lost_before[p], RETRAINS));
      end
    end
    $display("port 3 far end SKPs per lane after a COM, 1 to 5: %0d %0d %0d %0d %0d", lane_skip_counts[3][1],
             lane_skip_counts[3][2], lane_skip_counts[3][3], lane_skip_counts[3][4], lane_skip_counts[3][5]);
    for (int count = 1; count <= 5; count++) begin
      if (lane_skip_counts[3][count] == 0) fail($sformatf("port 3: far end never sent %0d SKPs after a COM", count));
    end
    $display("widest lane skew at the pins %0.3f ns", widest_skew);
    if (widest_skew > SKEW_LIMIT_NS + 0.001) begin
      fail($sformatf("lane skew at the pins reached %0.3f ns, beyond the tolerated %0.1f ns", widest_skew,
                     SKEW_LIMIT_NS));
    end
  endtask

  // Fresh pairings after a lane is enabled again. Every lane of port 0 runs at +204 ppm, lane 3 is the earliest,
  // lane 7 lags it by 5.88 ns at the pins and the other lanes lie within 0.62 ns of it. Lane 3's commas start nine
  // bits into a symbol, which puts lane 7's symbols 6.78 ns behind lane 3's at the lane receivers, the most that
  // 5.88 ns at the pins allows. On ports 1 to 3 lane 7 runs at +300 ppm and the other lanes at -204 ppm, so lane 7's
  // lag slides between 3.6 and 6.0 ns. Every far end acts as a port of the same kind. With traffic both ways it
  // writes LANE_ENABLE 7F, which takes lane 7 and the link down until the retrain timeout brings the lane back and
  // the deskew pairs the lanes afresh.
  localparam int ENABLE_ROUNDS = 4;
  localparam int RETURN_LANE = 7;
  real     return_lane_lag [LANES] = '{0.31, 0.62, 0.31, 0.0, 0.62, 0.31, 0.62, 5.88};
  int      return_doubles [PORTS] = '{default: 0};
  realtime return_up_least [PORTS] = '{default: 1.0e9};
  realtime return_up_most [PORTS] = '{default: 0.0};

  task automatic set_return_lanes();
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        real lag;
        real symbols;
        if (p == 0) begin
          rx_period[p][l] = lane_period(204);
          lag = l == 3 ? 0.0 : return_lane_lag[l] + 0.9;
          lane_slip[p][l] = l == 3 ? 9 : 0;
        end else begin
          rx_period[p][l] = lane_period(l == RETURN_LANE ? 300 : -204);
          lag = l == RETURN_LANE ? 5.3 : 0.0;
          lane_slip[p][l] = 0;
        end
        symbols = lag / rx_period[p][l];
        lane_skew[p][l] = int'($floor(symbols));
        rx_phase[p][l] = 0.4 + (symbols - $floor(symbols)) * rx_period[p][l];
      end
      late_lane[p] = RETURN_LANE;
    end
  endtask

  // One LANE_ENABLE write of 7F and the retrain timeout after it. Both directions pause for the write, so that
  // nothing is in flight when lane 7 goes idle, and go on while the link is down. The link must go down once at the
  // write and come up once after the timeout, and stay up at least until the far end's next skip packet, which
  // shows a pairing a training cycle off as an alignment error.
  task automatic return_lane(input int p, input int round);
    logic [31:0] value;
    realtime     limit;
    realtime     idle_at;
    realtime     returned;
    int          falls;
    int          trainings;
    int          skips;
    far_traffic[p] = 1'b0;
    down_traffic[p] = 1'b0;
    limit = $realtime + 2000.0;
    while ((host_credits[p] != BEAT_CREDITS || u_host.down_open[p]) && $realtime < limit) @(posedge hclk);
    falls = link_falls[p];
    trainings = far_trainings[p];
    far_link_loss_allowed[p] = 1'b1;
    configure(p, 1'b1, REG_LANE_ENABLE, 32'h0000_007F, value);

    limit = $realtime + 1000.0;
    while ((far_up[p] || host_link_up[p]) && $realtime < limit) @(posedge lclk[p]);
    if (!tx_idle[p][RETURN_LANE] || far_up[p] || host_link_up[p]) begin
      fail($sformatf("port %0d: 1 us after LANE_ENABLE write %0d of 7F, lane %0d idle %0b, far end up %0b, host_link_up %0b",
                     p, round, RETURN_LANE, tx_idle[p][RETURN_LANE], far_up[p], host_link_up[p]));
    end
    idle_at = $realtime;
    far_traffic[p] = 1'b1;
    down_traffic[p] = 1'b1;
    limit = $realtime + real'(RETRAIN_TIMEOUT) + 1000.0;
    while (tx_idle[p][RETURN_LANE] && $realtime < limit) @(posedge lclk[p]);
    if (tx_idle[p][RETURN_LANE]) begin
      fail($sformatf("port %0d: lane %0d still idle %0.0f ns after LANE_ENABLE write %0d of 7F", p, RETURN_LANE,
                     $realtime - idle_at, round));
    end
    register_write(p, REG_LANE_ENABLE, 32'h0000_00FF);
    returned = $realtime;

    wait_port(p, 3000.0, $sformatf("after lane %0d came back from LANE_ENABLE write %0d", RETURN_LANE, round));
    if ($realtime - returned < return_up_least[p]) return_up_least[p] = $realtime - returned;
    if ($realtime - returned > return_up_most[p]) return_up_most[p] = $realtime - returned;
    far_link_loss_allowed[p] = 1'b0;

    // The far end's loss of lane 7 opened a loss window on the down packets, which none of them needs
    foreach (expected_packets[DOWN][p][i]) expected_packets[DOWN][p][i].lossable = 1'b0;

    skips = far_skips[p];
    limit = $realtime + 3000.0;
    while (far_skips[p] == skips && $realtime < limit) @(posedge lclk[p]);
    #200.0;
    if (link_falls[p] - falls != 1 || far_trainings[p] - trainings != 1) begin
      return_doubles[p]++;
      fail($sformatf("port %0d: LANE_ENABLE write %0d and its retrain timeout took the links down more than once (slice %0d, far end %0d)",
                     p, round, link_falls[p] - falls, far_trainings[p] - trainings));
      wait_port(p, 6000.0, $sformatf("after LANE_ENABLE write %0d", round));
    end
  endtask

  task automatic return_lanes(input int p);
    for (int round = 1; round <= ENABLE_ROUNDS; round++) begin
      #(real'($urandom_range(300, 50)));
      return_lane(p, round);
    end
  endtask

  task automatic run_lane_returns();
    int lost_before [2][PORTS];
    int relocks_before [PORTS];
    watchdog_ns = $realtime + 20000.0 + real'(ENABLE_ROUNDS) * 7000.0;

    // This run follows another in the same simulation: new lane phases while every port is in reset
    outputs_checked = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      far_link_loss_allowed[p] = 1'b1;
      port_rst_n[p] = 1'b0;
    end
    host_rst_n = 1'b0;
    set_return_lanes();
    force_pair_adjust = '{default: 1'b0};
    far_skip_swing = '{default: 0};
    far_skip_reach = '{default: 1};
    far_same_kind = '{default: 1'b1};
    rx_realign_at = $realtime + 4.0;
    #20.0;
    reset_all();
    wait_links(5000.0, "after reset");
    for (int p = 0; p < PORTS; p++) begin
      far_link_loss_allowed[p] = 1'b0;
      for (int direction = 0; direction < 2; direction++) lost_before[direction][p] = lost_packets[direction][p];
      relocks_before[p] = far_relocks[p];
      far_lengths[p] = LENGTH_ANY;
      down_lengths[p] = LENGTH_ANY;
    end
    comma_seen = '{default: '{default: -1000.0}};
    spread_least = '{default: 1000.0};
    spread_widest = '{default: 0.0};
    spread_sum = '{default: 0.0};
    spread_count = '{default: 0};
    widest_skew = 0.0;
    skew_watch = 1'b1;
    up_ready_percent = 100;
    traffic(1'b1);
    #300.0;
    fork
      return_lanes(0);
      return_lanes(1);
      return_lanes(2);
      return_lanes(3);
    join
    drain_and_check(4000.0);
    skew_watch = 1'b0;
    far_same_kind = '{default: 1'b0};

    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: comma spread %0.3f to %0.3f ns, up %0.0f to %0.0f ns after lane %0d came back, %0d of %0d writes took the link down more than once, %0d up and %0d down packets lost",
               p, spread_least[p], spread_widest[p], return_up_least[p], return_up_most[p], RETURN_LANE,
               return_doubles[p], ENABLE_ROUNDS, lost_packets[UP][p] - lost_before[UP][p],
               lost_packets[DOWN][p] - lost_before[DOWN][p]);
      for (int direction = 0; direction < 2; direction++) begin
        if (lost_packets[direction][p] != lost_before[direction][p]) begin
          fail($sformatf("port %0d: %0d %0s packets lost over %0d LANE_ENABLE writes, expected none", p,
                         lost_packets[direction][p] - lost_before[direction][p], direction == UP ? "up" : "down",
                         ENABLE_ROUNDS));
        end
      end
      if (far_relocks[p] - relocks_before[p] != ENABLE_ROUNDS) begin
        fail($sformatf("port %0d: far end relocked %0d times over %0d lane returns", p,
                       far_relocks[p] - relocks_before[p], ENABLE_ROUNDS));
      end
    end
    $display("widest lane skew at the pins %0.3f ns", widest_skew);
    if (widest_skew > SKEW_LIMIT_NS + 0.001) begin
      fail($sformatf("lane skew at the pins reached %0.3f ns, beyond the tolerated %0.1f ns", widest_skew,
                     SKEW_LIMIT_NS));
    end
  endtask

  // Retrain timeout in the middle of a training cycle sent with ack 1. After a POLARITY write of the lanes' true
  // polarity each far end holds back its own ack until close to the retrain timeout, so the port matches and sends
  // cycles with ack 1 until the timeout takes it to down. Every TS2 word that it sends in down must carry ack 0, and
  // the port must send five whole cycles with ack 1 after its new match before its first up word.
  localparam int ACK_CYCLES = 5;

  // Each far end's ack hold, in lclk cycles from the retrain timeout. Its ack then reaches the port after the timeout
  // and before the port's fourth whole cycle with ack 1 in train.
  int ack_hold_offset [PORTS] = '{-20, 0, 20, 40};

  // The timeout is counted from the retrain, whose first training COM is at retrain_edge, so at the pins down takes
  // the 16 cycles from about RETRAIN_TIMEOUT after it. We check from two cycles in, to allow for the pipelines, to 20
  // cycles in, which is past down and before two TS sets in train could bring a match.
  task automatic check_ack_timeout(input int p);
    logic [31:0] value;
    logic [31:0] polarity;
    longint      timeout_edge;
    int          words;
    realtime     retrain_at;
    realtime     limit;
    polarity = 32'h0000_0100;
    for (int l = 0; l < LANES; l++) polarity[l] = lane_inverted[p][l];
    allow_loss(p);
    trainings_before[p] = far_trainings[p];
    far_ack_hold[p] = RETRAIN_TIMEOUT + ack_hold_offset[p];
    retrain_edge[p] = -1;
    retrain_watch[p] = 1'b1;
    words = up_words[p];
    configure(p, 1'b1, REG_POLARITY, polarity, value);

    limit = $realtime + 1000.0;
    while (retrain_edge[p] < 0 && $realtime < limit) @(posedge lclk[p]);
    retrain_watch[p] = 1'b0;
    if (retrain_edge[p] < 0) begin
      fail($sformatf("port %0d: no training cycle at the transmit pins after a POLARITY write of %03h", p, polarity));
      return;
    end
    retrain_at = $realtime - real'(transmit_edges[p] - retrain_edge[p]);
    timeout_edge = retrain_edge[p] + RETRAIN_TIMEOUT;
    checked_ts2[p] = 0;
    checked_acks[p] = 0;
    checked_ack_edge[p] = -1;
    ack_check_from[p] = timeout_edge + 2;
    ack_check_to[p] = timeout_edge + 20;

    limit = $realtime + real'(RETRAIN_TIMEOUT) + 2000.0;
    while (up_words[p] == words && $realtime < limit) @(posedge lclk[p]);
    ack_check_from[p] = -1;
    ack_check_to[p] = -1;
    $display("port %0d: retrain at %0.0f ns, %0d of %0d TS2 words with ack 1 in down, first up word %0d cycles after the timeout and %0d whole cycles with ack 1",
             p, retrain_at, checked_acks[p], checked_ts2[p], up_edge[p] - timeout_edge, up_ack_cycles[p]);
    if (up_words[p] == words) begin
      fail($sformatf("port %0d: no up word at the transmit pins 2 us after the retrain timeout", p));
    end else if (up_edge[p] < timeout_edge) begin
      fail($sformatf("port %0d: up %0d cycles before the retrain timeout, so the far end's ack came too early for the check",
                     p, timeout_edge - up_edge[p]));
    end else if (!ack_before_check[p] || checked_ts2[p] == 0) begin
      fail($sformatf("port %0d: the retrain timeout did not fall in the middle of a training cycle with ack 1", p));
    end else begin
      if (checked_acks[p] != 0) begin
        fail($sformatf("port %0d: %0d of %0d TS2 words sent in down after the retrain timeout carry ack 1, the first at %0d cycles after the timeout",
                       p, checked_acks[p], checked_ts2[p], checked_ack_edge[p] - timeout_edge));
      end
      if (up_ack_cycles[p] < ACK_CYCLES) begin
        fail($sformatf("port %0d: first up word after %0d whole training cycles with ack 1 sent in train after the match, expected %0d",
                       p, up_ack_cycles[p], ACK_CYCLES));
      end
    end

    settle_port(p, 3000.0, "after the retrain timeout");
    far_ack_hold[p] = 0;
    register_known[p][REG_POLARITY[4:2]] = 1'b0;
    configure(p, 1'b0, REG_POLARITY, 32'd0, value);
    if (value[8]) fail($sformatf("port %0d: POLARITY reads %03h after the retrain timeout, override still on", p, value));
    check_status(p);
  endtask

  // A pair swapped while the link runs. An inverted lane still carries valid code groups, so the link goes down
  // only on the retrain of a LANE_ENABLE write, whose response must arrive before the swap. The port must then find
  // the lane in training while keeping every lane that it had found inverted before.
  task automatic check_swapped_pair(input int p, input int l);
    logic [31:0] value;
    realtime     limit;
    allow_loss(p);
    trainings_before[p] = far_trainings[p];
    configure(p, 1'b1, REG_LANE_ENABLE, 32'h0000_00FF, value);
    lane_inverted[p][l] = !lane_inverted[p][l];
    limit = $realtime + 2000.0;
    while (far_trainings[p] == trainings_before[p] && $realtime < limit) @(posedge lclk[p]);
    if (far_trainings[p] == trainings_before[p]) fail($sformatf("port %0d: no retrain after a write to LANE_ENABLE", p));
    settle_port(p, 3000.0, $sformatf("after lane %0d was swapped", l));
    check_status(p);
  endtask

  task automatic run_ack_timeout();
    set_lanes(300, 4);
    lane_inverted = '{default: '{default: 1'b0}};
    lane_inverted[1][2] = 1'b1;
    lane_inverted[1][5] = 1'b1;
    for (int l = 0; l < LANES; l++) lane_inverted[2][l] = l == 0 || (l >= 4 && l <= 6);
    lane_inverted[3][7] = 1'b1;
    // This run may follow another in the same simulation, with its links up
    outputs_checked = 1'b0;
    for (int p = 0; p < PORTS; p++) far_link_loss_allowed[p] = 1'b1;
    watchdog_ns = $realtime + 40000.0;
    reset_all();
    wait_links(5000.0, "after reset");
    for (int p = 0; p < PORTS; p++) far_link_loss_allowed[p] = 1'b0;
    fork
      check_ack_timeout(0);
      check_ack_timeout(1);
      check_ack_timeout(2);
      check_ack_timeout(3);
    join

    // Each port keeps the lanes that it found inverted and finds one more
    fork
      check_swapped_pair(0, 3);
      check_swapped_pair(1, 0);
      check_swapped_pair(2, 2);
      check_swapped_pair(3, 6);
    join
  endtask

  // Lanes 0, 4, 5 and 6 received inverted, so the detected polarity is 71, and a POLARITY override of 18E that
  // inverts the other four, so that every lane reads TS1 as D10.2 and the detection toggles every 64 cycles or so.
  // The retrain timeout ends the override, and the port must then train on the lanes' true polarity without counting
  // a CRC error or losing a packet, while its far end acks as soon as it has matched and sends a credit packet as
  // soon as it is up. Each far end starts training only 158 to 165 cycles before the timeout, one cycle apart from
  // port to port and round to round, so that the detection has flipped twice on its TS1 words when the timeout
  // falls. The hold after the second flip then runs out while TS1 words decoded under the override are still on
  // their way, at every phase of the TS sets behind them.
  localparam int OVERRIDE_ROUNDS = 2;
  localparam int OVERRIDE_LEAD = 165;

  task automatic check_override_timeout(input int p, input int round);
    logic [31:0] value;
    realtime     left_up;
    realtime     limit;
    allow_loss(p);
    trainings_before[p] = far_trainings[p];
    far_train_delay[p] = RETRAIN_TIMEOUT - OVERRIDE_LEAD + round * PORTS + p;
    configure(p, 1'b1, REG_POLARITY, 32'h0000_018E, value);
    limit = $realtime + 1000.0;
    while (host_link_up[p] && $realtime < limit) @(posedge hclk);
    left_up = $realtime;
    while (!host_link_up[p] && $realtime < left_up + real'(RETRAIN_TIMEOUT) + 3000.0) @(posedge hclk);
    $display("port %0d round %0d: link up again %0.0f ns after leaving up with POLARITY 18E", p, round,
             $realtime - left_up);
    if ($realtime - left_up < real'(RETRAIN_TIMEOUT)) begin
      fail($sformatf("port %0d: link trained %0.0f ns after leaving up with POLARITY 18E, on TS1 that is D10.2 on every lane",
                     p, $realtime - left_up));
    end
    settle_port(p, 3000.0, "after the retrain timeout");

    register_known[p][REG_POLARITY[4:2]] = 1'b0;
    configure(p, 1'b0, REG_POLARITY, 32'd0, value);
    if (value[8]) fail($sformatf("port %0d: POLARITY reads %03h after the retrain timeout, override still on", p, value));
    check_status(p);
    far_train_delay[p] = 0;
  endtask

  task automatic run_polarity_timeout();
    int lost_before [2][PORTS];
    set_lanes(300, 0);
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) lane_inverted[p][l] = l == 0 || (l >= 4 && l <= 6);
      far_up_credit[p] = 1'b1;
    end
    // This run may follow another in the same simulation, with its links up
    outputs_checked = 1'b0;
    for (int p = 0; p < PORTS; p++) far_link_loss_allowed[p] = 1'b1;
    watchdog_ns = $realtime + 40000.0;
    reset_all();
    wait_links(5000.0, "after reset with lanes 0, 4, 5 and 6 inverted");
    for (int p = 0; p < PORTS; p++) far_link_loss_allowed[p] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      check_status(p);
      far_lengths[p] = LENGTH_ANY;
      down_lengths[p] = LENGTH_ANY;
    end
    up_ready_percent = 100;
    lost_before = lost_packets;

    for (int round = 0; round < OVERRIDE_ROUNDS; round++) begin
      fork
        check_override_timeout(0, round);
        check_override_timeout(1, round);
        check_override_timeout(2, round);
        check_override_timeout(3, round);
      join
    end

    // Every packet sent after the timeouts arrives
    traffic(1'b1);
    #500.0;
    drain_and_check(3000.0);
    for (int p = 0; p < PORTS; p++) begin
      for (int direction = 0; direction < 2; direction++) begin
        if (lost_packets[direction][p] != lost_before[direction][p]) begin
          fail($sformatf("port %0d: %0d %0s packets lost around the POLARITY overrides", p,
                         lost_packets[direction][p] - lost_before[direction][p], direction == UP ? "up" : "down"));
        end
      end
    end
    check_no_crc_errors("after POLARITY overrides of 18E ended by the retrain timeout");
  endtask

  // Port resets of 20 to 22 ns, released at every point of the far end's training cycle: the release comes lead
  // symbols before a COM of the port's late lane, for leads 1 to 28 in turn. Lanes run at random offsets within
  // 300 ppm, and the late lane lags by 3 to 4 symbols and up to 0.4 ns more, so that the releases in the few leads
  // before its COM leave that COM alone at the deskew, an orphan. The far end's SKP counts move a lane by up to a
  // symbol more at the pins, so a lag of 5 symbols read over 6 ns in the skew watch. From each release, the first up
  // word must be at the transmit pins within 294 lclk cycles (specification, Resets).
  localparam int RELEASE_UP_CYCLES = 294;
  int     release_late_symbols [PORTS] = '{4, 4, 3, 4};
  longint release_cycles [PORTS][TRAINING_WORDS];

  task automatic set_release_lanes();
    set_lanes(300, 0);
    for (int l = 0; l < LANES; l++) begin
      rx_phase[0][l] = 0.2 + real'($urandom_range(400, 0)) / 1000.0;
      lane_slip[0][l] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        rx_phase[p][l] = rx_phase[0][l];
        lane_slip[p][l] = 0;
        lane_skew[p][l] = l == late_lane[p] ? release_late_symbols[p] : 0;
      end
    end
  endtask

  task automatic time_release(input int p, input int lead);
    longint  released;
    int      words;
    realtime limit;
    words = up_words[p];
    release_before_comma(p, lead);
    released = transmit_edges[p];
    limit = $realtime + 1000.0;
    while (up_words[p] == words && $realtime < limit) @(posedge lclk[p]);
    if (up_words[p] == words) begin
      release_cycles[p][lead - 1] = -1;
      fail($sformatf("port %0d: no up word at the transmit pins 1 us after a reset released %0d symbols before the COM of late lane %0d",
                     p, lead, late_lane[p]));
      return;
    end
    release_cycles[p][lead - 1] = up_edge[p] - released;
    if (up_edge[p] - released > RELEASE_UP_CYCLES) begin
      fail($sformatf("port %0d: first up word %0d lclk cycles after a reset released %0d symbols before the COM of late lane %0d, limit %0d",
                     p, up_edge[p] - released, lead, late_lane[p], RELEASE_UP_CYCLES));
    end
    while (!port_up(p) && $realtime < limit) @(posedge hclk);
    if (!port_up(p)) fail($sformatf("port %0d: link not up 1 us after a reset released %0d symbols before a COM", p, lead));
  endtask

  task automatic run_reset_release();
    set_release_lanes();
    // This run may follow another in the same simulation, with its links up
    outputs_checked = 1'b0;
    for (int p = 0; p < PORTS; p++) far_link_loss_allowed[p] = 1'b1;
    watchdog_ns = $realtime + 40000.0;
    for (int p = 0; p < PORTS; p++) port_rst_n[p] = 1'b0;
    rx_realign_at = $realtime + 4.0;
    #20.0;
    reset_all();
    wait_links(5000.0, "after reset");
    for (int p = 0; p < PORTS; p++) far_link_loss_allowed[p] = 1'b0;
    comma_seen = '{default: '{default: -1000.0}};
    widest_skew = 0.0;
    skew_watch = 1'b1;

    for (int lead = 1; lead <= TRAINING_WORDS; lead++) begin
      for (int p = 0; p < PORTS; p++) begin
        allow_loss(p);
        port_rst_n[p] = 1'b0;
      end
      #(RESET_NS + real'($urandom_range(2000, 0)) / 1000.0);
      fork
        time_release(0, lead);
        time_release(1, lead);
        time_release(2, lead);
        time_release(3, lead);
      join
    end
    settle_all("after the resets");
    skew_watch = 1'b0;

    for (int p = 0; p < PORTS; p++) begin
      string line;
      longint most;
      most = 0;
      line = "";
      for (int lead = 1; lead <= TRAINING_WORDS; lead++) begin
        line = {line, $sformatf(" %0d", release_cycles[p][lead - 1])};
        if (release_cycles[p][lead - 1] > most) most = release_cycles[p][lead - 1];
      end
      $display("port %0d: first up word after the release, in lclk cycles for leads 1 to %0d:%0s", p, TRAINING_WORDS,
               line);
      $display("port %0d: comma spread %0.3f to %0.3f ns, longest release to up word %0d cycles (limit %0d)", p,
               spread_least[p], spread_widest[p], most, RELEASE_UP_CYCLES);
    end
    $display("widest lane skew at the pins %0.3f ns", widest_skew);
    if (widest_skew > SKEW_LIMIT_NS + 0.001) begin
      fail($sformatf("lane skew at the pins reached %0.3f ns, beyond the tolerated %0.1f ns", widest_skew,
                     SKEW_LIMIT_NS));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %0s", test_name);
    case (test_name)
      "workload": run_workload();
      "host_rate": run_host_rate();
      "errors": run_errors();
      "port_reset": begin
        run_port_reset();
        run_reset_release();
      end
      "host_reset": run_host_reset();
      "registers": begin
        run_registers();
        run_ack_timeout();
        run_polarity_timeout();
      end
      "skew_extremes": begin
        run_skew_retrain();
        run_skew_extremes();
        run_lane_returns();
      end
      "credit_loop": run_credit_loop();
      "reset_sweep": run_reset_sweep();
      "scan_clock": run_scan_clock();
      "framing": run_framing();
      "clock_gap": run_clock_gap();
      "skew_retrain": run_skew_retrain();
      "lane_returns": run_lane_returns();
      "ack_timeout": run_ack_timeout();
      "polarity_timeout": run_polarity_timeout();
      "reset_release": run_reset_release();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

  // A run may raise the limit once it has started
  initial begin
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
