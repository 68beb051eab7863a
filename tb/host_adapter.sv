`timescale 1ns/1fs
// Behavioural memory bus adapter on the host bus.
// Down, it sends each port at most one beat in two hclk cycles, only against the port's credit, and holds
// that credit at zero while host_port_ready is low. On request it offers one beat to a port in reset, which the
// slice must take and drop. Up, it drives a ready pattern, which can hold ready low for long stretches, and checks
// every beat and that a beat not taken holds.
module host_adapter
  import link_pkg::*;
  import link_reference::*;
  import bench_control::*;
(
  input  logic         hclk,
  input  logic         host_rst_n,
  input  logic [3:0]   host_port_ready,

  input  logic         host_up_valid,
  output logic         host_up_ready,
  input  logic [255:0] host_up_data,
  input  logic [1:0]   host_up_port,
  input  logic         host_up_last,
  input  logic [1:0]   host_up_count,
  input  logic         host_up_error,

  output logic         host_down_valid,
  input  logic         host_down_ready,
  output logic [255:0] host_down_data,
  output logic [1:0]   host_down_port,
  output logic         host_down_last,
  output logic [1:0]   host_down_count,
  input  logic         host_down_credit,
  input  logic [1:0]   host_down_credit_port
);

  // Down packets, one open per port
  logic         down_open [PORTS] = '{default: 1'b0};
  packet_record down_record [PORTS];
  int           down_words [PORTS] = '{default: 0};
  int           down_index [PORTS] = '{default: 0};
  logic [31:0]  down_sequence [PORTS] = '{default: 32'd0};
  logic [63:0]  down_header [PORTS] = '{default: 64'd0};
  logic [3:0]   ready_before = 4'd0;
  int           reset_edges = 0;
  int           next_port = 0;

  // Up packets being reassembled
  logic         up_open [PORTS] = '{default: 1'b0};
  packet_record up_record [PORTS];
  int           up_words [PORTS] = '{default: 0};
  int           up_index [PORTS] = '{default: 0};

  // Presented beat and ready, driven onto the bus after each edge
  logic         beat_valid = 1'b0;
  logic [255:0] beat_data = '0;
  logic [1:0]   beat_port = 2'd0;
  logic         beat_last = 1'b0;
  logic [1:0]   beat_count = 2'd0;
  logic         beat_stray = 1'b0;
  logic         up_ready = 1'b0;
  int           stretch_left = 0;

  // Up beat that was offered and not taken
  logic         held_valid = 1'b0;
  logic [255:0] held_data = '0;
  logic [1:0]   held_port = 2'd0;
  logic         held_last = 1'b0;
  logic [1:0]   held_count = 2'd0;
  logic         held_error = 1'b0;

  initial begin
    host_up_ready = 1'b0;
    host_down_valid = 1'b0;
    host_down_data = '0;
    host_down_port = 2'd0;
    host_down_last = 1'b0;
    host_down_count = 2'd0;
  end

  function automatic logic can_open(input int port);
    return down_traffic[port] && down_packet_limit[port] != 0;
  endfunction

  // The header word written by the host: only length and tag count, the rest is filler that must be ignored
  function automatic void open_packet(input int port);
    int length;
    length = pick_length(down_lengths[port]);
    if (down_packet_limit[port] > 0) down_packet_limit[port]--;
    down_open[port] = 1'b1;
    down_words[port] = 1 + length;
    down_index[port] = 0;
    down_header[port] = {$urandom(), down_sequence[port][7:0], 2'($urandom()), 6'(length), 16'($urandom())};
    down_record[port].serial = down_sequence[port];
    down_record[port].length = 6'(length);
    down_record[port].header = down_header[port];
    down_record[port].lossable = 1'b0;
    down_sequence[port]++;
  endfunction

  function automatic logic [63:0] down_word(input int port, input int index);
    if (index == 0) return down_header[port];
    return payload_word(DOWN, port, down_record[port].serial, index);
  endfunction

  // One beat of the open packet of a port onto the bus
  function automatic void present_beat(input int port);
    int remaining;
    remaining = down_words[port] - down_index[port];
    beat_valid = 1'b1;
    beat_port = 2'(port);
    beat_count = 2'((remaining >= 4 ? 4 : remaining) - 1);
    beat_last = remaining <= 4;
    for (int w = 0; w < 4; w++) begin
      beat_data[64 * w +: 64] = w < remaining ? down_word(port, down_index[port] + w) : 64'd0;
    end
  endfunction

  // A beat that the slice must take and discard: a whole two-word packet whose payload matches no packet
  function automatic void present_stray(input int port);
    beat_valid = 1'b1;
    beat_stray = 1'b1;
    beat_port = 2'(port);
    beat_count = 2'd1;
    beat_last = 1'b1;
    beat_data = '0;
    beat_data[63:0] = {$urandom(), 8'($urandom()), 2'b00, 6'd1, 16'($urandom())};
    beat_data[127:64] = {$urandom(), $urandom()};
  endfunction

  // Up beat checks
  function automatic void take_up_beat();
    int port;
    int words;
    int expected_words;
    port = int'(host_up_port);
    words = int'(host_up_count) + 1;
    // The error beat that ends a packet cut by a port reset may come after the adapter gave the packet up
    if (!up_open[port] && host_up_error) begin
      if (!host_up_last) fail($sformatf("port %0d up: error beat without last", port));
      if (!loss_window[UP][port]) fail($sformatf("port %0d up: error beat outside a reset", port));
      up_error_packets[port]++;
      return;
    end

    if (!up_open[port]) begin
      logic [63:0] header;
      header = host_up_data[63:0];
      if (!match_header(UP, port, header, 64'hFFFF_FFFF_FFFF_FFFF, up_record[port])) return;
      up_open[port] = 1'b1;
      up_words[port] = 1 + int'(header[21:16]);
      up_index[port] = 0;
    end

    if (host_up_error) begin
      if (!host_up_last) fail($sformatf("port %0d up: error beat without last", port));
      abort_packet(UP, port, up_record[port]);
      up_error_packets[port]++;
      up_open[port] = 1'b0;
      return;
    end

    expected_words = up_words[port] - up_index[port];
    if (expected_words > 4) expected_words = 4;
    if (words != expected_words) begin
      fail($sformatf("port %0d up packet %0d: beat of %0d words, expected %0d", port, up_record[port].serial,
                     words, expected_words));
    end
    for (int w = 0; w < words && w < expected_words; w++) begin
      int index;
      logic [63:0] expected;
      index = up_index[port] + w;
      expected = index == 0 ? up_record[port].header : payload_word(UP, port, up_record[port].serial, index);
      if (host_up_data[64 * w +: 64] != expected) begin
        fail($sformatf("port %0d up packet %0d word %0d: %016h, expected %016h", port, up_record[port].serial,
                       index, host_up_data[64 * w +: 64], expected));
        break;
      end
    end
    up_index[port] = up_index[port] + expected_words;
    if (host_up_last != (up_index[port] == up_words[port])) begin
      fail($sformatf("port %0d up packet %0d: last is %0b after word %0d of %0d", port, up_record[port].serial,
                     host_up_last, up_index[port], up_words[port]));
    end
    if (host_up_last || up_index[port] >= up_words[port]) up_open[port] = 1'b0;
  endfunction

  // Valid and ready: a beat that was not taken stays on the bus unchanged until it moves. The pin registers may
  // clear on the first edge of a host reset.
  function automatic void check_held_beat();
    if (held_valid && host_rst_n) begin
      if (!host_up_valid) begin
        fail($sformatf("port %0d up: host_up_valid fell before the beat was taken", held_port));
      end else if (host_up_port != held_port || host_up_last != held_last || host_up_count != held_count ||
                   host_up_error != held_error || host_up_data != held_data) begin
        fail($sformatf("port %0d up: beat changed while host_up_ready was low (port %0d, last %0b, count %0d, error %0b, data %0s)",
                       held_port, host_up_port, host_up_last, host_up_count, host_up_error,
                       host_up_data == held_data ? "held" : "changed"));
      end
    end
    held_valid = host_up_valid && !up_ready && host_rst_n;
    held_data = host_up_data;
    held_port = host_up_port;
    held_last = host_up_last;
    held_count = host_up_count;
    held_error = host_up_error;
  endfunction

  // Ready low for a stretch of random length, or low at random in single cycles
  function automatic logic next_ready();
    if (stretch_left > 0) begin
      stretch_left--;
      if (stretch_left == 0) begin
        logic filled;
        filled = 1'b1;
        for (int port = 0; port < PORTS; port++) if (!far_blocked[port]) filled = 1'b0;
        if (filled) up_stretches_filled++;
      end
      return 1'b0;
    end
    if (up_stretch_per_mille > 0 && int'($urandom_range(999, 0)) < up_stretch_per_mille) begin
      stretch_left = int'($urandom_range(up_stretch_longest, up_stretch_shortest)) - 1;
      up_stretches++;
      return 1'b0;
    end
    return int'($urandom_range(99, 0)) < up_ready_percent;
  endfunction

  always @(posedge hclk) begin
    logic transfer;
    int   sent_port;
    logic window_cycle;

    check_held_beat();

    // Strobes count from the fourth hclk edge of the first reset, once host_port_ready has fallen
    if (!host_rst_n && reset_edges < 4) reset_edges++;

    // Down window: every port has credit and data
    window_cycle = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      if (!host_port_ready[port] || host_credits[port] == 0 || !(down_open[port] || can_open(port))) begin
        window_cycle = 1'b0;
      end
    end

    // Down transfer
    transfer = beat_valid && host_down_ready;
    sent_port = int'(beat_port);
    if (down_window_open && window_cycle) begin
      down_window_cycles++;
      if (transfer) down_window_beats++;
    end
    if (transfer && beat_stray) begin
      if (host_port_ready[sent_port]) begin
        fail($sformatf("port %0d down: stray beat moved after host_port_ready rose", sent_port));
      end
      stray_taken++;
    end else if (transfer && host_port_ready[sent_port] && down_open[sent_port]) begin
      if (host_credits[sent_port] == 0) fail($sformatf("port %0d down: beat sent without credit", sent_port));
      host_credits[sent_port]--;
      down_beats_sent[sent_port]++;
      if (down_index[sent_port] == 0) expect_packet(DOWN, sent_port, down_record[sent_port]);
      down_index[sent_port] = down_index[sent_port] + 4;
      down_open_beats[sent_port]++;
      if (down_index[sent_port] >= down_words[sent_port]) begin
        down_open[sent_port] = 1'b0;
        down_open_beats[sent_port] = 0;
      end
    end

    // Credit strobes, ignored while the port is not ready
    if (host_down_credit && reset_edges >= 4) begin
      int port;
      port = int'(host_down_credit_port);
      if (!host_port_ready[port] || !ready_before[port]) begin
        fail($sformatf("port %0d down: credit strobe %0s host_port_ready", port,
                       host_port_ready[port] ? "in the cycle that raised" : "without"));
      end else begin
        host_credits[port]++;
        credits_returned[port]++;
        if (host_credits[port] > BEAT_CREDITS) begin
          fail($sformatf("port %0d down: %0d credits held, more than the buffer", port, host_credits[port]));
        end
      end
    end

    // A port that is not ready loses its credits and its open packet
    for (int port = 0; port < PORTS; port++) begin
      if (!host_port_ready[port]) begin
        host_credits[port] = 0;
        if (down_open[port] && down_index[port] > 0) abort_packet(DOWN, port, down_record[port]);
        down_open[port] = 1'b0;
        down_open_beats[port] = 0;
      end

      // A port reset ends an up packet with an error beat, a host reset ends it silently
      if (!host_rst_n && up_open[port]) begin
        abort_packet(UP, port, up_record[port]);
        up_open[port] = 1'b0;
      end
      if (host_port_ready[port] && !ready_before[port] && up_open[port]) begin
        fail($sformatf("port %0d up: packet %0d cut by a reset without an error beat", port, up_record[port].serial));
        up_open[port] = 1'b0;
      end
    end
    ready_before = host_port_ready;

    // Next down beat, round robin, never the port that just sent. A stray beat is held until it moves.
    if (transfer) beat_stray = 1'b0;
    if (beat_stray) begin
      beat_valid = 1'b1;
    end else if (stray_port >= 0 && !(transfer && stray_port == sent_port) &&
                 (transfer || !beat_valid || !host_port_ready[int'(beat_port)] || !down_open[int'(beat_port)])) begin
      present_stray(stray_port);
      stray_port = -1;
    end else if (transfer || !beat_valid || !host_port_ready[int'(beat_port)] || !down_open[int'(beat_port)]) begin
      beat_valid = 1'b0;
      for (int step = 0; step < PORTS; step++) begin
        int port;
        port = (next_port + step) % PORTS;
        if (host_port_ready[port] && host_credits[port] > 0 && !(transfer && port == sent_port) &&
            (down_open[port] || can_open(port))) begin
          if (!down_open[port]) open_packet(port);
          present_beat(port);
          next_port = (port + 1) % PORTS;
          break;
        end
      end
    end

    // Up beats, none while the host reset is asserted
    if (host_up_valid && up_ready && host_rst_n) begin
      up_beats_taken[int'(host_up_port)]++;
      take_up_beat();
      if (loop_mode) begin
        loop_start[int'(host_up_port)] = $realtime;
        loop_armed[int'(host_up_port)] = 1'b1;
        loop_disturbed[int'(host_up_port)] = 1'b0;
      end
    end
    if (up_window_open) begin
      up_window_cycles++;
      if (host_up_valid && up_ready) up_window_beats++;
    end

    // Ready pattern, or one beat at a time for the credit loop
    if (loop_mode) begin
      logic was_ready;
      was_ready = up_ready;
      up_ready = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (loop_take[port] && host_up_valid && int'(host_up_port) == port && !was_ready) begin
          up_ready = 1'b1;
          loop_take[port] = 1'b0;
        end
      end
    end else begin
      up_ready = next_ready();
    end

    host_down_valid <= beat_valid;
    host_down_data <= beat_data;
    host_down_port <= beat_port;
    host_down_last <= beat_last;
    host_down_count <= beat_count;
    host_up_ready <= up_ready;
  end

endmodule
