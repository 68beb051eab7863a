// Receive link: packet parse, CRC-32 check, credits and configuration requests
//
// Deskewed words enter a stage register, where the parser follows the packet
// boundaries from the header lengths. The CRC of every packet is compared two
// cycles after its CRC word, and data packet words reach the receive buffer
// four cycles after the stage register, so that the result rides on the last
// payload word. A packet is taken (credit fields, request, data) only if its
// CRC passes and the link is still up at its result. Packets are followed in
// train too but never taken there. In up, every word between packets must be a
// header, COM, SKP, IDL or a word of a TS set, and the peer counts as up once
// it sends a header or an IDL that does not close a training cycle.
module receive_link
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Deskewed words
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_control,
  input  logic        word_error,

  // Link state
  input  logic        link_up,
  input  logic        link_training,

  // Stage register and framing, for training
  output logic        stage_valid,
  output logic [63:0] stage_data,
  output logic [7:0]  stage_control,
  output logic        stage_error,
  output logic        stage_training_marker,
  input  logic        training_word,
  output logic        framing_error,
  output logic        peer_up,

  // Receive buffer
  output logic        recv_valid,
  output logic [63:0] recv_data,
  output logic        recv_last,
  output logic        recv_drop,
  input  logic [8:0]  recv_freed,

  // Credits
  output logic [11:0] accounted,
  output logic [11:0] freed,
  output logic        freed_changed,
  output logic        peer_freed_valid,
  output logic [11:0] peer_freed,

  // Configuration requests
  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [11:0] request_data,

  // Error events
  output logic        code_error,
  output logic        crc_error
);

  // Word classes
  logic        is_header;
  logic        is_comma;
  logic        is_skip;
  logic        is_idle;
  logic        header_type_data;
  logic        header_type_credit;
  logic        header_type_request;
  logic        header_type_response;
  logic        header_length_ok;
  logic [7:0]  lane_comma;
  logic [7:0]  lane_skip;
  logic [7:0]  lane_idle;
  logic [7:0]  lane_marker;

  // Parser
  logic        parse;
  logic        comma_seen;
  logic        after_training_word;
  logic        in_packet;
  logic [5:0]  remaining;
  logic        packet_data;
  logic        packet_request;
  logic        packet_bad;
  logic [11:0] packet_charged;
  logic [11:0] packet_freed;
  logic [6:0]  packet_size;
  logic        header_start;
  logic        payload_word;
  logic        crc_word;
  logic        word_bad;
  logic        boundary_error;
  logic        cut;

  // CRC check
  logic [31:0] crc;
  logic [63:0] delayed_data;
  logic        check_valid;
  logic        check_bad;
  logic        check_data;
  logic        check_request;
  logic [11:0] check_charged;
  logic [11:0] check_freed;
  logic [6:0]  check_size;
  logic        result_valid;
  logic        result_good;
  logic        result_taken;

  // Receive stream delay
  logic        first_valid;
  logic        first_last;
  logic        first_cut;
  logic        second_valid;
  logic        second_last;
  logic        second_cut;
  logic [63:0] second_data;
  logic        third_valid;
  logic        third_last;
  logic        third_cut;
  logic [63:0] third_data;

  // Freed count
  logic [8:0]  freed_input;
  logic [8:0]  freed_previous;
  logic [2:0]  freed_wraps;
  logic [2:0]  freed_wraps_next;
  logic [11:0] written_off;
  logic        written_off_changed;

  // Stage register
  // Data words and the packet fields below take no reset, because every use
  // is qualified by a valid flag or a packet phase that is reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= word_data;
    stage_control <= word_control;
    stage_error <= word_error;
  end

  // Classify
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_comma[lane] = stage_data[8 * lane +: 8] == SYMBOL_COM;
      lane_skip[lane] = stage_data[8 * lane +: 8] == SYMBOL_SKP;
      lane_idle[lane] = stage_data[8 * lane +: 8] == SYMBOL_IDL;
      lane_marker[lane] = stage_data[8 * lane +: 8] == SYMBOL_TSM;
    end
  end

  assign is_header = stage_control == 8'h01 && stage_data[7:0] == SYMBOL_STP;
  assign is_comma = stage_control == 8'hFF && &lane_comma;
  assign is_skip = stage_control == 8'hFF && &lane_skip;
  assign is_idle = stage_control == 8'hFF && &lane_idle;
  assign stage_training_marker = stage_control == 8'hFF && &lane_marker;

  assign header_type_data = header_type(stage_data) == TYPE_DATA;
  assign header_type_credit = header_type(stage_data) == TYPE_CREDIT;
  assign header_type_request = header_type(stage_data) == TYPE_CONFIG_REQUEST;
  assign header_type_response = header_type(stage_data) == TYPE_CONFIG_RESPONSE;

  always_comb begin
    header_length_ok = 1'b0;
    if (header_type_data) begin
      header_length_ok = header_length(stage_data) != 6'd0 && header_length(stage_data) <= 6'(MAX_PAYLOAD);
    end else if (header_type_credit) begin
      header_length_ok = header_length(stage_data) == 6'd0;
    end else if (header_type_request || header_type_response) begin
      header_length_ok = header_length(stage_data) == 6'd1;
    end
  end

  // Parse in train as well, because the peer may go up first and send credit
  // packets, and we must not take up in the middle of one. Nothing parsed in
  // train is taken, and a data packet is streamed only if its header came in up.
  // The deskew keeps its alignment through down, so after down we wait for a
  // COM, which a peer sends only between packets, to avoid parsing from the
  // middle of a packet that it was still sending.
  always_ff @(posedge clk) begin
    if (reset || !(link_up || link_training)) begin
      comma_seen <= 1'b0;
    end else if (stage_valid && is_comma) begin
      comma_seen <= 1'b1;
    end
  end

  assign parse = (link_up || link_training) && comma_seen;

  assign header_start = parse && stage_valid && !in_packet && is_header && header_length_ok;
  assign payload_word = parse && stage_valid && in_packet && remaining != 6'd0;
  assign crc_word = parse && stage_valid && in_packet && remaining == 6'd0;
  assign word_bad = stage_control != 8'h00 || stage_error;

  always_comb begin
    boundary_error = 1'b0;
    if (in_packet) begin
      boundary_error = !stage_valid || stage_training_marker;
    end else if (stage_valid) begin
      boundary_error = !(header_start || is_comma || is_skip || is_idle || training_word);
    end
  end

  // A gap, a framing error or the link leaving up inside a data packet cuts it
  // with an extra last word. Once the last payload word has gone, its missing
  // or untaken result drops it instead.
  assign cut = in_packet && packet_data && remaining != 6'd0 && (!parse || (link_up && boundary_error) || !stage_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      framing_error <= 1'b0;
      code_error <= 1'b0;
    end else begin
      framing_error <= link_up && boundary_error;
      code_error <= parse && stage_valid && stage_error;
    end
  end

  // Peer seen up: the IDL that closes a training cycle follows its last TS2.
  // The word before is followed in train too, because we may go up between the two.
  always_ff @(posedge clk) begin
    if (reset) begin
      after_training_word <= 1'b0;
    end else if (stage_valid) begin
      after_training_word <= training_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      peer_up <= 1'b0;
    end else if (stage_valid && (header_start || (is_idle && !after_training_word))) begin
      peer_up <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_start) begin
      packet_charged <= header_charged(stage_data);
      packet_freed <= header_freed(stage_data);
      packet_size <= stored_words(header_length(stage_data));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      remaining <= '0;
      packet_data <= 1'b0;
      packet_request <= 1'b0;
      packet_bad <= 1'b0;
    end else if (!parse || (in_packet && (!stage_valid || (link_up && boundary_error)))) begin
      in_packet <= 1'b0;
    end else if (header_start) begin
      in_packet <= 1'b1;
      remaining <= header_length(stage_data);
      packet_data <= header_type_data && link_up;
      packet_request <= header_type_request;
      packet_bad <= 1'b0;
    end else if (payload_word) begin
      remaining <= remaining - 6'd1;
      packet_bad <= packet_bad || word_bad;
    end else if (crc_word) begin
      in_packet <= 1'b0;
    end
  end

  // Request payload
  // The register is read by port_registers one cycle after the result, and the
  // next request's payload can't be written before that edge.
  always_ff @(posedge clk) begin
    if (payload_word && packet_request) begin
      request_write <= stage_data[63];
      request_address <= stage_data[39:32];
      request_data <= stage_data[11:0];
    end
  end

  // CRC over header and payload
  crc32_word u_crc (
    .clk       (clk),
    .reset     (reset),
    .word_valid(header_start || payload_word),
    .word_first(header_start),
    .word      (stage_data),
    .crc       (crc)
  );

  always_ff @(posedge clk) begin
    delayed_data <= stage_data;
    if (crc_word) begin
      check_charged <= packet_charged;
      check_freed <= packet_freed;
      check_size <= packet_size;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_bad <= 1'b0;
      check_data <= 1'b0;
      check_request <= 1'b0;
    end else begin
      check_valid <= crc_word;
      if (crc_word) begin
        check_bad <= packet_bad || word_bad;
        check_data <= packet_data;
        check_request <= packet_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_good <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      result_valid <= check_valid;
      result_good <= delayed_data == {32'd0, ~crc} && !check_bad;
      crc_error <= check_valid && delayed_data != {32'd0, ~crc};
    end
  end

  // Results are taken only in up. The transmit link copies accounted into every
  // training cycle, so it must hold from the first cycle out of up, and the peer
  // writes off whatever its TS2 A does not count.
  assign result_taken = result_valid && result_good && link_up;
  assign request_valid = result_taken && check_request;

  // Credit fields of good packets
  // Check fields stay until the edge after the result, because packets are at least two words.
  always_ff @(posedge clk) begin
    if (reset) begin
      accounted <= '0;
      written_off <= '0;
      written_off_changed <= 1'b0;
      peer_freed_valid <= 1'b0;
    end else begin
      written_off_changed <= 1'b0;
      peer_freed_valid <= 1'b0;
      if (result_taken) begin
        accounted <= check_charged + (check_data ? {5'd0, check_size} : 12'd0);
        written_off <= written_off + check_charged - accounted;
        written_off_changed <= check_charged != accounted;
        peer_freed_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      peer_freed <= check_freed;
    end
  end

  // Freed count: the top's 9-bit count extended to 12 bits, plus the words written off
  assign freed_wraps_next = freed_wraps + {2'd0, freed_input < freed_previous};

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_input <= '0;
      freed_previous <= '0;
      freed_wraps <= '0;
      freed <= '0;
      freed_changed <= 1'b0;
    end else begin
      freed_input <= recv_freed;
      freed_previous <= freed_input;
      freed_wraps <= freed_wraps_next;
      freed <= {freed_wraps_next, freed_input} + written_off;
      freed_changed <= freed_input != freed_previous || written_off_changed;
    end
  end

  // Receive stream, four cycles behind the stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      first_last <= 1'b0;
      first_cut <= 1'b0;
      second_valid <= 1'b0;
      second_last <= 1'b0;
      second_cut <= 1'b0;
      third_valid <= 1'b0;
      third_last <= 1'b0;
      third_cut <= 1'b0;
      recv_valid <= 1'b0;
      recv_last <= 1'b0;
      recv_drop <= 1'b0;
    end else begin
      first_valid <= cut || (header_start && header_type_data && link_up) || (payload_word && packet_data);
      first_last <= cut || (payload_word && packet_data && remaining == 6'd1);
      first_cut <= cut;
      second_valid <= first_valid;
      second_last <= first_last;
      second_cut <= first_cut;
      third_valid <= second_valid;
      third_last <= second_last;
      third_cut <= second_cut;
      recv_valid <= third_valid;
      recv_last <= third_last;
      recv_drop <= third_last && (third_cut || !result_taken);
    end
  end

  always_ff @(posedge clk) begin
    second_data <= delayed_data;
    third_data <= second_data;
    recv_data <= third_data;
  end

endmodule
