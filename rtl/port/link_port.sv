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

  // Lane arrays
  logic [7:0]       rx_clk;
  logic [7:0][9:0]  rx_data;
  logic [7:0]       rx_valid;
  logic [7:0][9:0]  tx_data;
  logic [7:0]       tx_idle;

  // Link clock domain
  logic             lclk_root;
  logic             reset;

  // Lane clock domains
  logic [7:0]       lane_root;
  logic [7:0]       lane_clk;
  logic [7:0]       lane_reset;
  logic [7:0]       lane_enable_synced;
  logic [7:0]       lane_invert;
  logic [7:0][7:0]  lane_symbol_data;
  logic [7:0]       lane_symbol_control;
  logic [7:0]       lane_symbol_error;
  logic [7:0]       lane_locked;

  // Elastic buffer read side
  logic [7:0]       lane_read_reset;
  logic [7:0][7:0]  lane_data;
  logic [7:0]       lane_control;
  logic [7:0]       lane_error;
  logic [7:0]       lane_running;
  logic [7:0]       lane_fault;
  logic [7:0]       lanes_locked;

  // Transmit lanes
  logic [7:0]       tx_clk;

  // Deskewed words
  logic             word_valid;
  logic [63:0]      word_data;
  logic [7:0]       word_control;
  logic             word_error;
  logic             aligned;
  logic             deskew_fault;

  // Link layers
  logic             stage_valid;
  logic [63:0]      stage_data;
  logic [7:0]       stage_control;
  logic             stage_error;
  logic             stage_training_marker;
  logic             framing_error;
  logic             training_word;
  logic             peer_up;
  logic             link_training;
  logic [11:0]      accounted;
  logic [11:0]      freed;
  logic             freed_changed;
  logic             peer_freed_valid;
  logic [11:0]      peer_freed;
  logic             training_ack;
  logic             training_load;
  logic [11:0]      training_accounted;
  logic [11:0]      training_freed;
  logic             cycle_end;
  logic             cycle_ack;
  logic [63:0]      symbol_data;
  logic [7:0]       symbol_control;

  // Registers
  logic             request_valid;
  logic             request_write;
  logic [7:0]       request_address;
  logic [11:0]      request_data;
  logic             response_valid;
  logic             response_write;
  logic [7:0]       response_address;
  logic [31:0]      response_value;
  logic             response_done;
  logic             code_error;
  logic             crc_error;
  logic             restore;
  logic             retrain;
  logic [7:0]       detected_polarity;
  logic [7:0]       lane_enable;
  logic [7:0]       polarity;
  logic             polarity_forced;
  logic [8:0]       credit_limit;

  assign rx_clk = {phy_rx_clk_7, phy_rx_clk_6, phy_rx_clk_5, phy_rx_clk_4, phy_rx_clk_3, phy_rx_clk_2, phy_rx_clk_1, phy_rx_clk_0};
  assign rx_data = {phy_rx_data_7, phy_rx_data_6, phy_rx_data_5, phy_rx_data_4, phy_rx_data_3, phy_rx_data_2, phy_rx_data_1, phy_rx_data_0};
  assign rx_valid = {phy_rx_valid_7, phy_rx_valid_6, phy_rx_valid_5, phy_rx_valid_4, phy_rx_valid_3, phy_rx_valid_2, phy_rx_valid_1, phy_rx_valid_0};
  assign {phy_tx_data_7, phy_tx_data_6, phy_tx_data_5, phy_tx_data_4, phy_tx_data_3, phy_tx_data_2, phy_tx_data_1, phy_tx_data_0} = tx_data;
  assign {phy_tx_idle_7, phy_tx_idle_6, phy_tx_idle_5, phy_tx_idle_4, phy_tx_idle_3, phy_tx_idle_2, phy_tx_idle_1, phy_tx_idle_0} = tx_idle;

  // Scan chains are stitched on the netlist
  assign scan_out = '0;

  // Link clock root and reset
  clock_mux u_lclk_mux (
    .clk      (lclk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .muxed_clk(lclk_root)
  );

  reset_sync u_lclk_reset (
    .clk      (lclk_root),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .reset    (reset)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic       lane_off;
    logic [1:0] lane_off_delayed;
    logic       lane_gate_open;
    logic       tx_off;
    logic [1:0] tx_off_delayed;
    logic       tx_gate_open;

    // Receive clock root, reset and controls from lclk
    clock_mux u_rx_mux (
      .clk      (rx_clk[lane]),
      .scan_clk (scan_clk),
      .test_mode(test_mode),
      .muxed_clk(lane_root[lane])
    );

    reset_sync u_rx_reset (
      .clk      (lane_root[lane]),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .reset    (lane_reset[lane])
    );

    sync_bits #(
      .WIDTH(2)
    ) u_rx_controls (
      .clk(lane_root[lane]),
      .d  ({lane_enable[lane], polarity[lane]}),
      .q  ({lane_enable_synced[lane], lane_invert[lane]})
    );

    // A disabled lane is held in reset, and its gate closes two cycles later so that the reset is clocked in
    always_ff @(posedge lane_root[lane]) begin
      if (lane_reset[lane]) begin
        lane_off <= 1'b1;
        lane_off_delayed <= '0;
      end else begin
        lane_off <= !lane_enable_synced[lane];
        lane_off_delayed <= {lane_off_delayed[0], lane_off};
      end
    end

    assign lane_gate_open = !lane_off || !lane_off_delayed[1];

    clock_gate u_rx_gate (
      .clk        (lane_root[lane]),
      .enable     (lane_gate_open),
      .scan_enable(scan_enable),
      .gated_clk  (lane_clk[lane])
    );

    lane_receiver u_receiver (
      .clk           (lane_clk[lane]),
      .reset         (lane_off),
      .phy_data      (rx_data[lane]),
      .phy_valid     (rx_valid[lane]),
      .invert        (lane_invert[lane]),
      .symbol_data   (lane_symbol_data[lane]),
      .symbol_control(lane_symbol_control[lane]),
      .symbol_error  (lane_symbol_error[lane]),
      .locked        (lane_locked[lane])
    );

    // The read side of a disabled lane stays in reset
    always_ff @(posedge lclk_root) begin
      if (reset) begin
        lane_read_reset[lane] <= 1'b1;
      end else begin
        lane_read_reset[lane] <= !lane_enable[lane];
      end
    end

    elastic_buffer u_elastic (
      .write_clk    (lane_clk[lane]),
      .write_reset  (lane_reset[lane] || lane_off),
      .write_data   (lane_symbol_data[lane]),
      .write_control(lane_symbol_control[lane]),
      .write_error  (lane_symbol_error[lane]),
      .write_locked (lane_locked[lane]),
      .read_clk     (lclk_root),
      .read_reset   (reset || lane_read_reset[lane]),
      .read_data    (lane_data[lane]),
      .read_control (lane_control[lane]),
      .read_error   (lane_error[lane]),
      .read_running (lane_running[lane]),
      .read_fault   (lane_fault[lane])
    );

    // Transmit lane, gated like the receive lane
    always_ff @(posedge lclk_root) begin
      if (reset) begin
        tx_off <= 1'b1;
        tx_off_delayed <= '0;
      end else begin
        tx_off <= !lane_enable[lane];
        tx_off_delayed <= {tx_off_delayed[0], tx_off};
      end
    end

    assign tx_gate_open = !tx_off || !tx_off_delayed[1];

    clock_gate u_tx_gate (
      .clk        (lclk_root),
      .enable     (tx_gate_open),
      .scan_enable(scan_enable),
      .gated_clk  (tx_clk[lane])
    );

    lane_transmitter u_transmitter (
      .clk           (tx_clk[lane]),
      .reset         (tx_off),
      .symbol_data   (symbol_data[8 * lane +: 8]),
      .symbol_control(symbol_control[lane]),
      .phy_tx_data   (tx_data[lane]),
      .phy_tx_idle   (tx_idle[lane])
    );

  end

  // Lock state for the status register and training
  sync_bits #(
    .WIDTH(LANES)
  ) u_locked_sync (
    .clk(lclk_root),
    .d  (lane_locked),
    .q  (lanes_locked)
  );

  deskew u_deskew (
    .clk         (lclk_root),
    .reset       (reset),
    .lane_data   (lane_data),
    .lane_control(lane_control),
    .lane_error  (lane_error),
    .lane_running(lane_running),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_control(word_control),
    .word_error  (word_error),
    .aligned     (aligned),
    .fault       (deskew_fault)
  );

  receive_link u_receive_link (
    .clk                  (lclk_root),
    .reset                (reset),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_control         (word_control),
    .word_error           (word_error),
    .link_up              (link_up),
    .link_training        (link_training),
    .stage_valid          (stage_valid),
    .stage_data           (stage_data),
    .stage_control        (stage_control),
    .stage_error          (stage_error),
    .stage_training_marker(stage_training_marker),
    .training_word        (training_word),
    .framing_error        (framing_error),
    .peer_up              (peer_up),
    .recv_valid           (recv_valid),
    .recv_data            (recv_data),
    .recv_last            (recv_last),
    .recv_drop            (recv_drop),
    .recv_freed           (recv_freed),
    .accounted            (accounted),
    .freed                (freed),
    .freed_changed        (freed_changed),
    .peer_freed_valid     (peer_freed_valid),
    .peer_freed           (peer_freed),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .code_error           (code_error),
    .crc_error            (crc_error)
  );

  link_training u_link_training (
    .clk                 (lclk_root),
    .reset               (reset),
    .lane_enable         (lane_enable),
    .lanes_running       (lane_running),
    .lanes_locked        (lanes_locked),
    .lane_fault          (lane_fault),
    .aligned             (aligned),
    .deskew_fault        (deskew_fault),
    .word_valid          (stage_valid),
    .word_data           (stage_data),
    .word_control        (stage_control),
    .word_error          (stage_error),
    .word_training_marker(stage_training_marker),
    .framing_error       (framing_error),
    .training_word       (training_word),
    .cycle_end           (cycle_end),
    .cycle_ack           (cycle_ack),
    .ack                 (training_ack),
    .peer_load           (training_load),
    .peer_accounted      (training_accounted),
    .peer_freed          (training_freed),
    .retrain             (retrain),
    .polarity            (polarity),
    .polarity_forced     (polarity_forced),
    .restore             (restore),
    .detected_polarity   (detected_polarity),
    .link_training       (link_training),
    .link_up             (link_up)
  );

  transmit_link u_transmit_link (
    .clk               (lclk_root),
    .reset             (reset),
    .send_valid        (send_valid),
    .send_data         (send_data),
    .send_last         (send_last),
    .send_ready        (send_ready),
    .link_up           (link_up),
    .peer_up           (peer_up),
    .training_ack      (training_ack),
    .training_load     (training_load),
    .training_accounted(training_accounted),
    .training_freed    (training_freed),
    .cycle_end         (cycle_end),
    .cycle_ack         (cycle_ack),
    .accounted         (accounted),
    .freed             (freed),
    .freed_changed     (freed_changed),
    .peer_freed_valid  (peer_freed_valid),
    .peer_freed        (peer_freed),
    .credit_limit      (credit_limit),
    .response_valid    (response_valid),
    .response_write    (response_write),
    .response_address  (response_address),
    .response_value    (response_value),
    .response_done     (response_done),
    .symbol_data       (symbol_data),
    .symbol_control    (symbol_control)
  );

  port_registers u_port_registers (
    .clk              (lclk_root),
    .reset            (reset),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_valid   (response_valid),
    .response_write   (response_write),
    .response_address (response_address),
    .response_value   (response_value),
    .response_done    (response_done),
    .link_up          (link_up),
    .aligned          (aligned),
    .detected_polarity(detected_polarity),
    .lanes_locked     (lanes_locked),
    .code_error       (code_error),
    .crc_error        (crc_error),
    .restore          (restore),
    .lane_enable      (lane_enable),
    .polarity         (polarity),
    .polarity_forced  (polarity_forced),
    .credit_limit     (credit_limit),
    .retrain          (retrain)
  );

endmodule
