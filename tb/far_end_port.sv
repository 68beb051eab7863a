`timescale 1ns/1fs
// Behavioural link partner of one port.
// Its link layer runs on the port's lclk and pushes symbols into eight lane queues, each drained by that lane's
// recovered clock. Every skip packet gets a per-lane SKP count that holds the lane's queue, and so its skew, at a
// target. The receiver decodes the slice's transmit lanes on lclk and checks every packet against the reference.
module far_end_port
  import link_pkg::*;
  import line_code::*;
  import link_reference::*;
  import bench_control::*;
#(
  parameter int PORT = 0
) (
  input  logic            lclk,
  input  logic [7:0]      lane_clk,
  output logic [7:0][9:0] lane_data,
  output logic [7:0]      lane_valid,
  input  logic [7:0][9:0] slice_data,
  input  logic [7:0]      slice_idle,
  input  logic            slice_reset
);

  localparam int RING = 64;
  localparam int BASE_FILL = 4;
  localparam int TRAINING_WORDS = 28;
  localparam int TRAINING_SETS = 8;
  localparam int ACK_CYCLES = 5;

  typedef enum int {
    SLOT_WORD,
    SLOT_SKIPS,
    SLOT_GAP,
    SLOT_VIOLATION
  } slot_kind;

  // Symbol replacing a lane's code word
  localparam logic [2:0] FORM_NONE = 3'd0;
  localparam logic [2:0] FORM_VIOLATION = 3'd1;
  localparam logic [2:0] FORM_ALTERNATE_PLUS = 3'd2;
  localparam logic [2:0] FORM_ALTERNATE_MINUS = 3'd3;
  localparam logic [2:0] FORM_WRONG_FOUR = 3'd4;
  localparam logic [2:0] FORM_BAD_FOUR = 3'd5;
  localparam logic [2:0] FORM_SUB_BLOCK = 3'd6;

  typedef enum int {
    RECEIVE_BETWEEN,
    RECEIVE_AFTER_TS0,
    RECEIVE_AFTER_TS1,
    RECEIVE_PACKET
  } receive_state;

  // Lane queues, entries {data-packet word, violation form, control, byte}
  logic [12:0] lane_ring [LANES][RING];
  int          write_count [LANES];
  int          read_count [LANES];
  real         fill_average [LANES];
  logic [9:0]  bad_symbol;
  int          sub_block_count = 0;

  initial begin
    build_table();
    bad_symbol = violation_symbol();
    for (int lane = 0; lane < LANES; lane++) begin
      write_count[lane] = 0;
      read_count[lane] = 0;
      fill_average[lane] = 0.0;
    end
  end

  // Lane transmitters
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       positive = 1'b0;
    logic [9:0] previous = 10'd0;
    logic [9:0] symbol_out = 10'd0;
    logic       valid_out = 1'b1;
    int         valid_step = 0;
    int         valid_count = 0;
    int         blip_left = 0;

    assign lane_data[lane] = symbol_out;
    assign lane_valid[lane] = valid_out;

    always @(posedge lane_clk[lane]) begin
      logic [12:0] entry;
      logic [9:0]  symbol;
      logic [19:0] window;
      logic        entering;
      int          code_index;

      // Launch about 100 ps after the edge, inside the PHY's input delay window
      #0.1;
      if (read_count[lane] == write_count[lane]) begin
        if (write_count[lane] != 0) fail($sformatf("port %0d lane %0d: far end lane queue ran empty", PORT, lane));
        entry = {5'b00001, SYMBOL_IDL};
      end else begin
        entry = lane_ring[lane][read_count[lane] % RING];
        read_count[lane] = read_count[lane] + 1;
      end

      case (entry[11:9])
        FORM_VIOLATION: symbol = bad_symbol;
        FORM_ALTERNATE_PLUS: symbol = misused_alternate(1'b1, positive);
        FORM_ALTERNATE_MINUS: symbol = misused_alternate(1'b0, positive);
        FORM_WRONG_FOUR: symbol = wrong_disparity_four(positive);
        FORM_BAD_FOUR: symbol = invalid_four(positive);
        FORM_SUB_BLOCK: begin
          entering = positive;
          symbol = sub_block_code(sub_block_count, positive, code_index);
          sub_block_count++;
          sub_block_sent[PORT][code_index]++;
          if (decode(symbol, entering)[10:9] == 2'b00) begin
            fail($sformatf("port %0d lane %0d: code %03h is valid at the running disparity it was sent at", PORT, lane,
                           symbol));
          end
        end
        default: symbol = encode(entry[7:0], entry[8], positive);
      endcase
      if (lane_inverted[PORT][lane]) symbol = ~symbol;
      window = {symbol, previous};
      symbol_out = window[10 - lane_slip[PORT][lane] +: 10];
      previous = symbol;

      if (lane == 0 && rate_window) begin
        far_window_slots[PORT]++;
        if (entry[12]) far_window_data[PORT]++;
      end

      // Valid blip: low for the given number of symbols, once
      if (valid_step == 0 && lane == far_valid_lane[PORT] && far_valid_blip[PORT] > 0) begin
        blip_left = far_valid_blip[PORT];
        far_valid_blip[PORT] = 0;
      end
      if (blip_left > 0) begin
        valid_out = 1'b0;
        blip_left--;
      end else if (valid_step == 0) begin
        valid_out = 1'b1;
      end

      // Valid drop: low for a while, high again until the lane's lock and then the given number of symbols more,
      // low once more, and high
      case (valid_step)
        0: begin
          if (lane == far_valid_lane[PORT] && far_valid_delay[PORT] >= 0) begin
            valid_step = 1;
            valid_count = 0;
          end
        end
        1, 4: begin
          valid_out = 1'b0;
          valid_count++;
          if (valid_count == 20) begin
            valid_out = 1'b1;
            valid_count = 0;
            valid_step++;
          end
        end
        2: begin
          if (entry[8] && entry[7:0] == SYMBOL_COM) valid_count++;
          if (valid_count == 2) begin
            valid_count = 0;
            valid_step = 3;
          end
        end
        3: begin
          valid_count++;
          if (valid_count == far_valid_delay[PORT]) begin
            valid_count = 0;
            valid_step = 4;
          end
        end
        default: begin
          far_valid_delay[PORT] = -1;
          valid_step = 0;
        end
      endcase
    end
  end

  // Planned slots of the sequence being sent
  logic [63:0] slot_word [48];
  logic [7:0]  slot_control [48];
  slot_kind    slot_type [48];
  logic        slot_data [48];
  logic [2:0]  slot_form [48];
  int          slot_lane [48];
  int          slot_total = 0;
  int          slot_index = 0;
  int          skip_nominal = 3;
  int          swing_level = 0;
  int          swing_step = 1;

  // Transmit state
  logic        link_up_state = 1'b0;
  logic        ack_send = 1'b0;
  logic        peer_ack = 1'b0;
  logic        cycle_with_ack = 1'b0;
  int          ack_cycles = 0;
  int          words_since_skip = 0;
  logic        credit_due = 1'b0;
  logic [11:0] freed_in_header = 12'd0;
  logic [11:0] freed_sent = 12'd0;
  logic [31:0] up_sequence = 32'd0;
  int          packets_sent = 0;
  logic        sending_data = 1'b0;
  injection_kind stray_follow = INJECT_NONE;
  logic        config_outstanding = 1'b0;
  logic        config_second_outstanding = 1'b0;
  logic [63:0] config_expected = 64'd0;
  int          slice_limit = BUFFER_WORDS;
  int          slice_limit_old = BUFFER_WORDS;
  int          limit_grace = 0;
  longint      cycle = 0;
  longint      down_cycle = 0;

  // Receive state
  receive_state rx_state = RECEIVE_BETWEEN;
  logic        rx_positive [LANES] = '{default: 1'b0};
  logic        reset_applied = 1'b0;
  logic        judging = 1'b0;
  logic [63:0] previous_ts2 = 64'd0;
  logic        previous_ts2_valid = 1'b0;
  logic [11:0] slice_training_accounted = 12'd0;
  logic        slice_training_seen = 1'b0;
  logic        last_was_ts2 = 1'b0;
  int          train_position = 0;
  int          cycle_acks = 0;
  int          slice_ack_cycles = 0;
  logic        slice_ack_start_seen = 1'b0;
  logic [63:0] rx_words [40];
  int          rx_count = 0;
  int          rx_expected = 0;
  logic [31:0] rx_crc = 32'd0;
  int          peer_words_since_skip = 0;
  logic [7:0]  idle_before = 8'hFF;
  int          relock_left = 0;
  int          loss_left = 0;
  logic        slice_credit_free = 1'b1;
  logic [11:0] slice_header_freed = 12'd0;

  function automatic logic [63:0] control_word(input logic [7:0] symbol);
    return {8{symbol}};
  endfunction

  function automatic void add_slot(input logic [63:0] word, input logic [7:0] control, input slot_kind kind,
                                   input logic data);
    slot_word[slot_total] = word;
    slot_control[slot_total] = control;
    slot_type[slot_total] = kind;
    slot_data[slot_total] = data;
    slot_form[slot_total] = kind == SLOT_VIOLATION ? FORM_VIOLATION : FORM_NONE;
    slot_lane[slot_total] = far_violation_lane[PORT];
    slot_total++;
  endfunction

  function automatic logic [63:0] make_header(input logic [3:0] kind, input int length, input logic [7:0] tag);
    return {4'h0, far_freed[PORT], 4'h0, far_charged[PORT], tag, 2'b00, 6'(length), 4'h0, kind, SYMBOL_STP};
  endfunction

  // Header, payload and CRC; a corrupted type keeps the CRC of the original. The form replaces one symbol of the
  // first payload word.
  function automatic void add_packet(input logic [63:0] header, input logic [63:0] payload [32], input int length,
                                     input logic data, input logic [3:0] sent_type, input logic bad_crc,
                                     input logic [2:0] form = FORM_NONE);
    logic [31:0] crc;
    logic [63:0] sent_header;
    crc = crc_next(CRC_INIT, header);
    for (int i = 0; i < length; i++) crc = crc_next(crc, payload[i]);
    sent_header = {header[63:12], sent_type, header[7:0]};
    add_slot(sent_header, 8'h01, SLOT_WORD, data);
    for (int i = 0; i < length; i++) add_slot(payload[i], 8'h00, SLOT_WORD, data);
    if (length > 0) slot_form[slot_total - length] = form;
    add_slot({32'h0, ~crc ^ {31'd0, bad_crc}}, 8'h00, SLOT_WORD, data);
    freed_in_header = far_freed[PORT];
    if (!bad_crc && sent_type == header[11:8]) freed_sent = far_freed[PORT];
    credit_due = 1'b0;
  endfunction

  // Skip part after a COM: one slot that pushes each lane's SKPs, then gaps for the rest of the nominal count
  function automatic void add_skip_part(input int nominal);
    skip_nominal = nominal;
    add_slot(control_word(SYMBOL_SKP), 8'hFF, SLOT_SKIPS, 1'b0);
    for (int i = 1; i < nominal; i++) add_slot(64'd0, 8'h00, SLOT_GAP, 1'b0);
  endfunction

  function automatic void plan_training_cycle();
    logic [63:0] ts2;
    logic        ack;
    ack = ack_send && cycle - down_cycle >= longint'(far_ack_hold[PORT]);
    ts2 = {31'd0, ack, 4'd0, far_freed[PORT], 4'd0, far_accounted[PORT]};
    cycle_with_ack = ack;
    add_slot(control_word(SYMBOL_COM), 8'hFF, SLOT_WORD, 1'b0);
    add_skip_part(2);

    // Before our ack, the second set can carry a reserved bit and the third lose its TS1, as line errors would.
    // A SKP word between TS0 and TS1 is stripped by the slice's deskew and leaves a gap in its words.
    for (int set = 0; set < TRAINING_SETS; set++) begin
      logic faulty;
      faulty = far_training_faults[PORT] && !ack_send;
      add_slot(control_word(SYMBOL_TSM), 8'hFF, SLOT_WORD, 1'b0);
      if (far_training_skips[PORT]) add_slot(control_word(SYMBOL_SKP), 8'hFF, SLOT_WORD, 1'b0);
      if (faulty && set == 2) add_slot(control_word(SYMBOL_IDL), 8'hFF, SLOT_WORD, 1'b0);
      else add_slot(control_word(SYMBOL_TS1), 8'h00, SLOT_WORD, 1'b0);
      add_slot(faulty && set == 1 ? ts2 | 64'h0000_0100_0000_0000 : ts2, 8'h00, SLOT_WORD, 1'b0);
    end
    add_slot(control_word(SYMBOL_IDL), 8'hFF, SLOT_WORD, 1'b0);
    freed_sent = far_freed[PORT];
  endfunction

  function automatic void plan_config(input logic [63:0] request, input logic [3:0] sent_type);
    logic [63:0] payload [32];
    payload[0] = request;
    add_packet(make_header(TYPE_CONFIG_REQUEST, 1, 8'h00), payload, 1, 1'b0, sent_type, 1'b0);
  endfunction

  function automatic logic dropped_injection(input injection_kind inject);
    return inject == INJECT_CRC || inject == INJECT_DATA_AS_CONFIG || inject == INJECT_ALTERNATE_PLUS ||
           inject == INJECT_ALTERNATE_MINUS || inject == INJECT_WRONG_FOUR || inject == INJECT_BAD_FOUR ||
           inject == INJECT_SUB_BLOCK;
  endfunction

  function automatic void plan_data(input int length, input injection_kind inject);
    logic [2:0] form;
    logic [63:0] payload [32];
    logic [63:0] header;
    packet_record record;
    int stored;
    logic [7:0] tag;
    tag = up_sequence[7:0];
    stored = int'(stored_words(6'(length)));
    header = make_header(TYPE_DATA, length, tag);
    for (int i = 0; i < length; i++) payload[i] = payload_word(UP, PORT, up_sequence, i + 1);

    // A packet that the slice must drop is charged but not expected
    if (inject == INJECT_NONE) begin
      record.serial = up_sequence;
      record.length = 6'(length);
      record.header = header;
      record.lossable = 1'b0;
      expect_packet(UP, PORT, record);
    end
    form = inject == INJECT_ALTERNATE_PLUS ? FORM_ALTERNATE_PLUS :
           inject == INJECT_ALTERNATE_MINUS ? FORM_ALTERNATE_MINUS :
           inject == INJECT_WRONG_FOUR ? FORM_WRONG_FOUR :
           inject == INJECT_BAD_FOUR ? FORM_BAD_FOUR :
           inject == INJECT_SUB_BLOCK ? FORM_SUB_BLOCK : FORM_NONE;
    add_packet(header, payload, length, 1'b1, inject == INJECT_DATA_AS_CONFIG ? TYPE_CONFIG_REQUEST : TYPE_DATA,
               inject == INJECT_CRC, form);
    far_charged[PORT] = far_charged[PORT] + 12'(stored);
    up_sequence++;
    packets_sent++;
    far_sent_packets[PORT]++;
    sending_data = 1'b1;
  endfunction

  function automatic int pending_length();
    if (far_inject[PORT] == INJECT_DATA_AS_CONFIG) return 1;
    return pick_length(far_lengths[PORT]);
  endfunction

  int next_length = 32;

  // More violations on one lane than a block of 256 symbols can hold while keeping the lock
  function automatic void plan_code_burst();
    far_inject[PORT] = INJECT_NONE;
    open_loss_window(UP, PORT);
    for (int i = 0; i < 40; i++) add_slot(control_word(SYMBOL_IDL), 8'hFF, SLOT_VIOLATION, 1'b0);
  endfunction

  function automatic void plan_credit_or_idle();
    if (far_freed[PORT] != freed_in_header || credit_due) begin
      logic [63:0] payload [32];
      logic lose;
      lose = far_inject[PORT] == INJECT_LOST_CREDIT && far_freed[PORT] != freed_in_header;
      if (lose) far_inject[PORT] = INJECT_NONE;
      add_packet(make_header(TYPE_CREDIT, 0, 8'h00), payload, 0, 1'b0, TYPE_CREDIT, lose);
      return;
    end
    add_slot(control_word(SYMBOL_IDL), 8'hFF, SLOT_WORD, 1'b0);
  endfunction

  // Choose the next sequence at a packet boundary
  function automatic void plan_next();
    int stored;
    logic credit_ok;
    slot_total = 0;
    slot_index = 0;
    sending_data = 1'b0;

    if (far_inject[PORT] == INJECT_CODE_BURST) begin
      plan_code_burst();
      return;
    end

    // A late start of training keeps the skip interval meanwhile
    if (!link_up_state && cycle - down_cycle < longint'(far_train_delay[PORT])) begin
      if (words_since_skip >= far_skip_start[PORT]) begin
        words_since_skip = 0;
        far_skips[PORT]++;
        add_slot(control_word(SYMBOL_COM), 8'hFF, SLOT_WORD, 1'b0);
        add_skip_part(3);
        return;
      end
      add_slot(control_word(SYMBOL_IDL), 8'hFF, SLOT_WORD, 1'b0);
      return;
    end

    if (!link_up_state) begin
      plan_training_cycle();
      return;
    end

    if (far_restart[PORT] && !config_request[PORT]) begin
      far_restart[PORT] = 1'b0;
      go_down("restart");
      if (far_same_kind[PORT]) start_relock();
      plan_training_cycle();
      return;
    end

    if (words_since_skip >= far_skip_start[PORT]) begin
      words_since_skip = 0;
      far_skips[PORT]++;
      add_slot(control_word(SYMBOL_COM), 8'hFF, SLOT_WORD, 1'b0);
      add_skip_part(3);
      credit_due = 1'b1;
      return;
    end

    // A data word straight after a skip packet, which no packet frames, or a TS1 word there, which no TS0 leads
    if (far_inject[PORT] == INJECT_STRAY_WORD && peer_seen_up[PORT]) begin
      far_inject[PORT] = INJECT_NONE;
      open_loss_window(UP, PORT);
      words_since_skip = 0;
      far_skips[PORT]++;
      add_slot(control_word(SYMBOL_COM), 8'hFF, SLOT_WORD, 1'b0);
      add_skip_part(far_stray_skips[PORT]);
      if (far_stray_ts1[PORT]) add_slot(control_word(SYMBOL_TS1), 8'h00, SLOT_WORD, 1'b0);
      else add_slot(payload_word(UP, PORT, 32'hFFFF_FFFF, far_skips[PORT]), 8'h00, SLOT_WORD, 1'b0);
      stray_follow = INJECT_STRAY_WORD;
      return;
    end

    // A stray word that takes the slice down, idle words while it is down, and a skip packet while we still see the
    // link up. The packets after it may reach the slice in train. For
    // credit packets, a data packet with a bad CRC first moves our charged count past the slice's A.
    if ((far_inject[PORT] == INJECT_STRAY_PACKETS || far_inject[PORT] == INJECT_STRAY_CREDITS) && peer_seen_up[PORT]) begin
      stray_follow = far_inject[PORT];
      far_inject[PORT] = INJECT_NONE;
      open_loss_window(UP, PORT);
      if (stray_follow == INJECT_STRAY_CREDITS) plan_data(1, INJECT_CRC);
      words_since_skip = 0;
      far_skips[PORT]++;
      add_slot(control_word(SYMBOL_COM), 8'hFF, SLOT_WORD, 1'b0);
      add_skip_part(3);
      add_slot(payload_word(UP, PORT, 32'hFFFF_FFFF, far_skips[PORT]), 8'h00, SLOT_WORD, 1'b0);
      for (int i = 0; i < far_stray_gap[PORT]; i++) add_slot(control_word(SYMBOL_IDL), 8'hFF, SLOT_WORD, 1'b0);
      add_slot(control_word(SYMBOL_COM), 8'hFF, SLOT_WORD, 1'b0);
      add_skip_part(2);
      return;
    end
    if (stray_follow == INJECT_STRAY_PACKETS &&
        count_difference(far_charged[PORT] + 12'(stored_words(6'd1)), peer_freed[PORT]) <= BUFFER_WORDS) begin
      plan_data(1, INJECT_NONE);
      return;
    end
    if (stray_follow == INJECT_STRAY_CREDITS) begin
      credit_due = 1'b1;
      plan_credit_or_idle();
      return;
    end

    // Data packets of one payload word from the stray word until we see the restart. Our restart cuts the packet
    // being sent, and a slice that parsed its header in train counts a CRC error if the cut falls before the CRC
    // word, which is one chance in three here but rare for long packets.
    if (stray_follow == INJECT_STRAY_WORD && far_traffic[PORT] &&
        count_difference(far_charged[PORT] + 12'(stored_words(6'd1)), peer_freed[PORT]) <= BUFFER_WORDS) begin
      plan_data(1, INJECT_NONE);
      return;
    end

    // Until the slice is seen up, it may still be training and would lose anything but credit packets
    if (!peer_seen_up[PORT]) begin
      plan_credit_or_idle();
      return;
    end

    if (far_inject[PORT] == INJECT_CODE) begin
      far_inject[PORT] = INJECT_NONE;
      open_loss_window(UP, PORT);
      add_slot(control_word(SYMBOL_IDL), 8'hFF, SLOT_VIOLATION, 1'b0);
      return;
    end


    if (far_inject[PORT] == INJECT_CONFIG_AS_DATA) begin
      far_inject[PORT] = INJECT_NONE;
      plan_config({1'b0, 23'd0, REG_ID, 32'd0}, TYPE_DATA);
      return;
    end

    if (config_request[PORT] && !config_outstanding) begin
      config_request[PORT] = 1'b0;
      config_done[PORT] = 1'b0;
      config_outstanding = 1'b1;
      config_expected = config_payload[PORT];
      plan_config(config_payload[PORT], TYPE_CONFIG_REQUEST);
      if (config_double[PORT]) begin
        config_double[PORT] = 1'b0;
        config_second_outstanding = 1'b1;
        plan_config(config_second_payload[PORT], TYPE_CONFIG_REQUEST);
      end
      return;
    end

    stored = int'(stored_words(6'(next_length)));
    credit_ok = count_difference(far_charged[PORT] + 12'(stored), peer_freed[PORT]) <= BUFFER_WORDS;
    far_blocked[PORT] = far_traffic[PORT] && !credit_ok;
    if (far_inject[PORT] == INJECT_DATA_AS_CONFIG) next_length = 1;
    if (far_traffic[PORT] && credit_ok && far_packet_limit[PORT] != 0) begin
      if (far_packet_limit[PORT] > 0) far_packet_limit[PORT]--;
      plan_data(next_length, dropped_injection(far_inject[PORT]) ? far_inject[PORT] : INJECT_NONE);
      if (dropped_injection(far_inject[PORT])) far_inject[PORT] = INJECT_NONE;
      next_length = pending_length();
      return;
    end

    plan_credit_or_idle();
  endfunction

  // SKP count of one lane: nominal, or up to far_skip_reach more or fewer to pull its queue back to its target,
  // within the 1 to 5 that a transmitter may send
  function automatic int lane_skips(input int lane, input int nominal);
    real error;
    int  count;
    error = fill_average[lane] - real'(BASE_FILL + lane_skew[PORT][lane] + swing_level);
    if (force_pair_adjust[PORT] && (lane == pair_slow_lane || lane == pair_fast_lane)) return nominal;
    count = nominal;
    for (int step = 0; step < far_skip_reach[PORT]; step++) begin
      if (error >= real'(step) + 0.75) count--;
      if (error <= -real'(step) - 0.75) count++;
    end
    if (count < 1) return 1;
    if (count > 5) return 5;
    return count;
  endfunction

  function automatic void push_symbol(input int lane, input logic [12:0] entry);
    if (write_count[lane] - read_count[lane] >= RING) begin
      fail($sformatf("port %0d lane %0d: far end lane queue overflow", PORT, lane));
      return;
    end
    lane_ring[lane][write_count[lane] % RING] = entry;
    write_count[lane] = write_count[lane] + 1;
  endfunction

  // Send one slot into the lane queues
  function automatic void send_slot();
    logic [63:0] word;
    logic [7:0] control;
    int count [LANES];
    word = slot_word[slot_index];
    control = slot_control[slot_index];
    case (slot_type[slot_index])
      SLOT_WORD, SLOT_VIOLATION: begin
        for (int lane = 0; lane < LANES; lane++) begin
          push_symbol(lane, {slot_data[slot_index], lane == slot_lane[slot_index] ? slot_form[slot_index] : FORM_NONE,
                             control[lane], word[8 * lane +: 8]});
        end
      end
      SLOT_SKIPS: begin
        // Swing: every lane's queue target climbs and falls far_swing_step symbols per skip packet, so the far end
        // sends that many SKPs more or less on all lanes in runs of several packets
        if (far_skip_swing[PORT] > 0) begin
          swing_step = swing_step < 0 ? -far_swing_step[PORT] : far_swing_step[PORT];
          if (swing_level + swing_step < 0 || swing_level + swing_step > far_skip_swing[PORT]) swing_step = -swing_step;
          swing_level = swing_level + swing_step;
        end
        for (int lane = 0; lane < LANES; lane++) count[lane] = lane_skips(lane, skip_nominal);

        // Forced pair: the two lanes take their adjustments together in every third skip packet, about as often
        // as 300 ppm needs one
        if (force_pair_adjust[PORT] && skip_nominal == 3 && far_skips[PORT] % 3 == 2) begin
          count[pair_slow_lane] = skip_nominal - 1;
          count[pair_fast_lane] = skip_nominal + 1;
          pair_adjust_count[PORT]++;
        end

        for (int lane = 0; lane < LANES; lane++) begin
          for (int i = 0; i < count[lane]; i++) push_symbol(lane, {5'b00001, SYMBOL_SKP});
          lane_skip_counts[PORT][count[lane]]++;
          if (count[lane] != skip_nominal) lane_adjustments[PORT][lane]++;
          fill_average[lane] = fill_average[lane] + real'(count[lane] - skip_nominal);
        end
      end
      default: ;
    endcase

    // Queue fill, averaged over plain word slots only
    if (slot_type[slot_index] == SLOT_WORD) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fill_average[lane] = fill_average[lane] +
                             (real'(write_count[lane] - read_count[lane]) - fill_average[lane]) / 16.0;
      end
    end
    slot_index++;
  endfunction

  // Link state changes
  function automatic void go_down(input string reason);
    if (link_up_state && !far_link_loss_allowed[PORT]) begin
      fail($sformatf("port %0d: far end link lost (%s)", PORT, reason));
    end

    // A data packet that is cut here can't arrive
    if (sending_data && slot_index < slot_total && expected_packets[UP][PORT].size() > 0) begin
      expected_packets[UP][PORT][$].lossable = 1'b1;
    end
    if (link_up_state) open_loss_window(DOWN, PORT);
    link_up_state = 1'b0;
    far_up[PORT] = 1'b0;
    peer_seen_up[PORT] = 1'b0;
    ack_send = 1'b0;
    peer_ack = 1'b0;
    ack_cycles = 0;
    cycle_with_ack = 1'b0;
    previous_ts2_valid = 1'b0;
    config_outstanding = 1'b0;
    config_second_outstanding = 1'b0;
    stray_follow = INJECT_NONE;
    down_cycle = cycle;
    if (!far_same_kind[PORT] && (slot_index >= slot_total || slot_type[slot_index] != SLOT_VIOLATION)) begin
      slot_total = slot_index;
    end
    far_trainings[PORT]++;
  endfunction

  // Nothing is taken until the lock is back, and the words before it can't start a training cycle or a packet
  function automatic void start_relock();
    relock_left = int'($urandom_range(far_relock_most, far_relock_least));
    far_relocks[PORT]++;
    rx_state = RECEIVE_BETWEEN;
    train_position = 0;
    previous_ts2_valid = 1'b0;
    last_was_ts2 = 1'b0;
    slice_ack_start_seen = 1'b0;
  endfunction

  function automatic void check_peer_up();
    if (link_up_state && !peer_seen_up[PORT]) begin
      // Cycles with ack count only from a set with ack 0, which a far end still relocking may have missed
      if (slice_ack_cycles < ACK_CYCLES && slice_ack_start_seen) begin
        fail($sformatf("port %0d: slice went up after %0d whole training cycles with ack 1, expected at least %0d",
                       PORT, slice_ack_cycles, ACK_CYCLES));
      end
      slice_ack_cycles = 0;
      slice_training_seen = 1'b0;
      peer_seen_up[PORT] = 1'b1;
      peer_words_since_skip = 0;
      close_loss_window(DOWN, PORT);
    end
  endfunction

  // Training set word 2 from the slice
  function automatic void take_ts2(input logic [63:0] word);
    if (word[63:33] != 31'd0 || word[31:28] != 4'd0 || word[15:12] != 4'd0) begin
      fail($sformatf("port %0d: TS2 word %016h has bits set outside A, F and ack", PORT, word));
    end
    if (!word[32]) begin
      slice_ack_cycles = 0;
      slice_ack_start_seen = 1'b1;
    end

    // The slice's A stays the same from leaving up until it is seen up again, because we may take it from any two sets
    if (slice_training_seen && word[11:0] != slice_training_accounted) begin
      fail($sformatf("port %0d: slice TS2 A changed from %03h to %03h within one training", PORT,
                     slice_training_accounted, word[11:0]));
    end
    slice_training_accounted = word[11:0];
    slice_training_seen = 1'b1;

    // While up, a set with ack 1 is the slice's last training and one with ack 0 is a restart
    if (link_up_state) begin
      if (!word[32]) begin
        go_down("training set with ack 0 from the slice");
      end else if (peer_seen_up[PORT]) begin
        fail($sformatf("port %0d: slice sent a training set with ack 1 after it went up", PORT));
      end
    end else begin
      if (previous_ts2_valid && previous_ts2 == word && !ack_send) begin
        write_off(PORT, word[11:0]);
        far_charged[PORT] = word[11:0];
        peer_freed[PORT] = word[27:16];
        ack_send = 1'b1;
      end
      if (word[32]) peer_ack = 1'b1;
    end
    previous_ts2 = word;
    previous_ts2_valid = 1'b1;
  endfunction

  // Shape of the slice's training cycles: train_position counts the words of the cycle received so far, and the
  // TS set words follow the two SKP words in threes
  function automatic logic set_word(input int offset);
    return train_position >= 3 + offset && train_position < TRAINING_WORDS - 1 && (train_position - offset) % 3 == 0;
  endfunction

  function automatic void training_word(input logic fits, input string word_name);
    if (fits) begin
      train_position++;
      return;
    end
    if (train_position >= 4 && !far_link_loss_allowed[PORT]) begin
      fail($sformatf("port %0d: slice training cycle broken by %0s as word %0d", PORT, word_name, train_position + 1));
    end
    train_position = 0;
  endfunction

  function automatic void check_credit_use(input logic [11:0] charged, input int stored);
    int outstanding;
    int limit;
    limit = limit_grace > 0 && slice_limit_old > slice_limit ? slice_limit_old : slice_limit;
    outstanding = count_difference(charged + 12'(stored), freed_sent);
    if (outstanding > limit) begin
      fail($sformatf("port %0d: slice sent %0d words beyond the freed count it was given (limit %0d)",
                     PORT, outstanding, limit));
    end
  endfunction

  // A whole packet from the slice
  function automatic void take_packet();
    logic [63:0] header;
    logic [3:0]  kind;
    int          length;
    logic [31:0] crc;
    packet_record record;
    header = rx_words[0];
    kind = header[11:8];
    length = int'(header[21:16]);
    crc = CRC_INIT;
    for (int i = 0; i <= length; i++) crc = crc_next(crc, rx_words[i]);
    if (rx_words[length + 1] != {32'h0, ~crc}) begin
      fail($sformatf("port %0d: slice packet type %0d length %0d has CRC word %016h, expected %016h", PORT, kind,
                     length, rx_words[length + 1], {32'h0, ~crc}));
      return;
    end
    if (header[15:12] != 0 || header[23:22] != 0 || header[47:44] != 0 || header[63:60] != 0) begin
      fail($sformatf("port %0d: slice header %016h has reserved bits set", PORT, header));
    end

    if (kind == TYPE_CONFIG_RESPONSE) peer_responses[PORT]++;

    // A credit packet needs a new freed count, or a COM since the slice's last header
    if (kind == TYPE_CREDIT && !slice_credit_free && header[59:48] == slice_header_freed) begin
      fail($sformatf("port %0d: slice sent a credit packet with freed count %03h, unchanged and with no COM since its last header",
                     PORT, header[59:48]));
    end
    slice_credit_free = 1'b0;
    slice_header_freed = header[59:48];

    // A far end in training loses data packets and responses, which the slice must not send it
    if (!link_up_state && (kind == TYPE_DATA || kind == TYPE_CONFIG_RESPONSE)) begin
      if (!far_link_loss_allowed[PORT]) begin
        fail($sformatf("port %0d: slice sent a packet of type %0d while the far end was training", PORT, kind));
      end
      return;
    end

    // Credits carried by every header
    peer_freed[PORT] = header[59:48];
    peer_charged[PORT] = header[43:32];
    if (header[43:32] != far_accounted[PORT]) begin
      if (!far_link_loss_allowed[PORT]) begin
        fail($sformatf("port %0d: slice header charges %03h, far end accounted %03h with nothing lost", PORT,
                       header[43:32], far_accounted[PORT]));
      end
      far_freed[PORT] = far_freed[PORT] + (header[43:32] - far_accounted[PORT]);
      far_accounted[PORT] = header[43:32];
      peer_written_off[PORT]++;
    end

    case (kind)
      TYPE_DATA: begin
        check_credit_use(header[43:32], int'(stored_words(6'(length))));
        if (match_header(DOWN, PORT, header, 64'h0000_0000_FF3F_0000, record)) begin
          for (int i = 1; i <= length; i++) begin
            if (rx_words[i] != payload_word(DOWN, PORT, record.serial, i)) begin
              fail($sformatf("port %0d down packet %0d word %0d: %016h, expected %016h", PORT, record.serial,
                             i, rx_words[i], payload_word(DOWN, PORT, record.serial, i)));
              break;
            end
          end
        end
        far_accounted[PORT] = far_accounted[PORT] + 12'(stored_words(6'(length)));
        far_freed[PORT] = far_freed[PORT] + 12'(stored_words(6'(length)));
      end
      TYPE_CREDIT: begin
        if (length != 0 || header[31:24] != 0) fail($sformatf("port %0d: bad credit header %016h", PORT, header));
        peer_credit_packets[PORT]++;
      end
      TYPE_CONFIG_RESPONSE: begin
        take_response(rx_words[1]);
      end
      default: begin
        fail($sformatf("port %0d: slice sent header %016h of type %0d", PORT, header, kind));
      end
    endcase
  endfunction

  function automatic void take_response(input logic [63:0] payload);
    if (!config_outstanding) begin
      fail($sformatf("port %0d: configuration response %016h with no request waiting", PORT, payload));
      return;
    end
    if (payload[63] != config_expected[63] || payload[39:32] != config_expected[39:32] || payload[62:40] != 0) begin
      fail($sformatf("port %0d: response %016h does not repeat request %016h", PORT, payload, config_expected));
    end
    config_outstanding = 1'b0;
    config_response[PORT] = payload;
    config_responses[PORT]++;
    config_done[PORT] = 1'b1;
    if (config_expected[63]) register_write(PORT, config_expected[39:32], config_expected[31:0]);
    register_check(PORT, config_expected[39:32], payload[31:0]);

    // A lower credit limit binds packets started after the response
    if (config_expected[63] && config_expected[39:32] == REG_CREDIT_LIMIT) begin
      slice_limit_old = slice_limit;
      slice_limit = clamp_limit(payload[31:0]);
      limit_grace = 64;
    end
  endfunction

  // Receive one word from the slice
  function automatic void receive_word(input logic [63:0] word, input logic [7:0] control, input logic valid);
    logic is_com;
    logic is_skp;
    logic is_tsm;
    logic is_idl;
    logic is_ts1;
    logic is_header;
    logic is_data;
    logic data_word;
    is_com = valid && control == 8'hFF && word == control_word(SYMBOL_COM);
    is_skp = valid && control == 8'hFF && word == control_word(SYMBOL_SKP);
    is_tsm = valid && control == 8'hFF && word == control_word(SYMBOL_TSM);
    is_idl = valid && control == 8'hFF && word == control_word(SYMBOL_IDL);
    is_ts1 = valid && control == 8'h00 && word == control_word(SYMBOL_TS1);
    is_header = valid && control == 8'h01 && word[7:0] == SYMBOL_STP;
    is_data = valid && control == 8'h00;
    data_word = 1'b0;

    if (rx_state == RECEIVE_PACKET) begin
      if (is_data) begin
        rx_words[rx_count] = word;
        rx_count++;
        peer_packet_left[PORT] = rx_expected - rx_count;
        data_word = rx_words[0][11:8] == TYPE_DATA;
        if (rx_count == rx_expected) begin
          rx_state = RECEIVE_BETWEEN;
          take_packet();
        end
        if (rate_window) begin
          peer_window_slots[PORT]++;
          if (data_word) peer_window_data[PORT]++;
        end
        return;
      end
      if (!far_link_loss_allowed[PORT]) fail($sformatf("port %0d: slice packet cut after %0d words", PORT, rx_count));
      rx_state = RECEIVE_BETWEEN;
      peer_packet_left[PORT] = 0;
    end

    if (rate_window) peer_window_slots[PORT]++;
    if (is_com) begin
      if (loop_armed[PORT]) loop_disturbed[PORT] = 1'b1;
      if (link_up_state && peer_seen_up[PORT]) begin
        peer_skips[PORT]++;
        peer_words_since_skip = 0;
      end
      training_word(1'b0, "COM");
      train_position = 1;
      slice_credit_free = 1'b1;
      rx_state = RECEIVE_BETWEEN;
      last_was_ts2 = 1'b0;
    end else if (is_skp) begin
      training_word(train_position == 1 || train_position == 2, "SKP");
      rx_state = RECEIVE_BETWEEN;
    end else if (is_idl) begin
      if (train_position == TRAINING_WORDS - 1) begin
        if (cycle_acks == TRAINING_SETS) slice_ack_cycles++;
        train_position = 0;
      end else begin
        training_word(1'b0, "IDL");
      end
      if (!last_was_ts2) check_peer_up();
      rx_state = RECEIVE_BETWEEN;
      last_was_ts2 = 1'b0;
    end else if (is_tsm) begin
      if (train_position == 3) cycle_acks = 0;
      if (train_position < 3 && !far_link_loss_allowed[PORT]) begin
        fail($sformatf("port %0d: slice sent a training set outside a training cycle", PORT));
      end
      training_word(set_word(0), "TS0");
      rx_state = RECEIVE_AFTER_TS0;
      last_was_ts2 = 1'b0;
    end else if (is_ts1 && rx_state == RECEIVE_AFTER_TS0) begin
      training_word(set_word(1), "TS1");
      rx_state = RECEIVE_AFTER_TS1;
    end else if (is_data && rx_state == RECEIVE_AFTER_TS1) begin
      training_word(set_word(2), "TS2");
      if (word[32]) cycle_acks++;
      take_ts2(word);
      rx_state = RECEIVE_BETWEEN;
      last_was_ts2 = 1'b1;
    end else if (is_header) begin
      training_word(1'b0, "a header");
      check_peer_up();
      last_was_ts2 = 1'b0;
      previous_ts2_valid = 1'b0;
      rx_words[0] = word;
      rx_count = 1;
      rx_expected = int'(word[21:16]) + 2;
      if (word[21:16] > 6'(MAX_PAYLOAD)) begin
        fail($sformatf("port %0d: slice header %016h is longer than a packet", PORT, word));
        rx_state = RECEIVE_BETWEEN;
      end else begin
        rx_state = RECEIVE_PACKET;
        peer_packet_left[PORT] = rx_expected - 1;
        if (rate_window && word[11:8] == TYPE_DATA) peer_window_data[PORT]++;
      end
    end else begin
      training_word(1'b0, valid ? "a data word" : "an invalid word");
      if (link_up_state) go_down("word between packets");
      rx_state = RECEIVE_BETWEEN;
      last_was_ts2 = 1'b0;
    end
  endfunction

  // Link layer on lclk. Slice outputs change on this edge, so the value read here left the pins one cycle earlier.
  always @(posedge lclk) begin
    logic [63:0] word;
    logic [7:0]  control;
    logic        valid;
    logic [10:0] decoded;
    logic [11:0] freed_before;
    logic        judged;

    // Each lane queue starts at its target fill, which sets the lane's skew
    if (cycle == 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < BASE_FILL + lane_skew[PORT][lane]; i++) push_symbol(lane, {5'b00001, SYMBOL_IDL});
        fill_average[lane] = real'(BASE_FILL + lane_skew[PORT][lane]);
      end
    end
    cycle++;
    if (limit_grace > 0) limit_grace--;

    // Receive. Nothing is decoded or judged before the first release of the port's reset, because until its reset
    // acts the slice drives random symbols, which would also move the running disparity.
    valid = 1'b1;
    judged = 1'b0;
    if (slice_reset) begin
      reset_applied = 1'b1;
      slice_training_seen = 1'b0;
      delivered_known[PORT] = 1'b0;
    end else if (reset_applied) begin
      judging = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic positive;
      positive = rx_positive[lane];
      decoded = decode(slice_data[lane], positive);
      if (judging) rx_positive[lane] = positive;
      if (slice_idle[lane] || decoded[10:9] != 2'b00) valid = 1'b0;
      word[8 * lane +: 8] = decoded[7:0];
      control[lane] = decoded[8];
    end
    freed_before = peer_freed[PORT];

    // Lane lock of a same-kind far end
    if (far_same_kind[PORT] && link_up_state && loss_left == 0 && (slice_idle & ~idle_before) != 8'd0) begin
      loss_left = int'($urandom_range(far_loss_most, far_loss_least));
    end
    if (far_same_kind[PORT] && (idle_before & ~slice_idle) != 8'd0) start_relock();
    idle_before = slice_idle;
    if (loss_left > 0) begin
      loss_left--;
      if (loss_left == 0 && link_up_state) go_down("slice lane lost");
    end else if (relock_left > 0) begin
      relock_left--;
    end else if (judging) begin
      receive_word(word, control, valid);
      judged = 1'b1;
    end

    // A word that was not judged may have been a COM
    if (!judged || slice_reset) slice_credit_free = 1'b1;

    // Credit loop sample: the first header that shows a new freed count
    if (loop_armed[PORT] && peer_freed[PORT] != freed_before) begin
      loop_armed[PORT] = 1'b0;
      if (!loop_disturbed[PORT]) begin
        realtime delay;
        delay = $realtime - 1.0 - loop_start[PORT];
        loop_samples++;
        if (delay > loop_worst) begin
          loop_worst = delay;
          loop_worst_port = PORT;
          loop_worst_time = $realtime;
        end
        if (delay < loop_best) loop_best = delay;
      end
    end

    if (link_up_state && peer_seen_up[PORT]) begin
      peer_words_since_skip++;
      if (peer_words_since_skip == SKIP_INTERVAL + 1) begin
        fail($sformatf("port %0d: slice sent no skip packet in %0d words", PORT, SKIP_INTERVAL));
      end
    end

    // Transmit
    if (slot_index >= slot_total) begin
      if (!link_up_state && slot_total > 0 && slot_type[0] == SLOT_WORD && slot_word[0] == control_word(SYMBOL_COM)) begin
        if (cycle_with_ack) ack_cycles++;

        // Up after five whole cycles with ack, once the slice has acked
        if (peer_ack && ack_cycles >= ACK_CYCLES) begin
          link_up_state = 1'b1;
          far_up[PORT] = 1'b1;
          words_since_skip = 0;
          if (far_up_credit[PORT]) credit_due = 1'b1;
        end
      end
      plan_next();
    end
    send_slot();
    words_since_skip++;
  end

endmodule
