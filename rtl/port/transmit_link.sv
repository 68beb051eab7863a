// Transmit link: packet schedule, header fields, CRC-32 and training cycles
//
// At each packet boundary one word source is chosen by priority: skip packet,
// configuration response, data packet, credit packet, then idle, or a whole
// training cycle while the link is not up. Until the peer is seen up, only
// skip, credit and idle are sent, because a peer still in train would lose a
// data packet or a response. The chosen word goes through two
// more registers while its CRC is computed, so that the CRC word can be
// inserted behind the last payload word. The send stream enters an 8-word FIFO
// whose head may also be taken straight from the input register.
module transmit_link
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Send words from the send buffer
  input  logic        send_valid,
  input  logic [63:0] send_data,
  input  logic        send_last,
  output logic        send_ready,

  // Link state and training
  input  logic        link_up,
  input  logic        peer_up,
  input  logic        training_ack,
  input  logic        training_load,
  input  logic [11:0] training_accounted,
  input  logic [11:0] training_freed,
  output logic        cycle_end,
  output logic        cycle_ack,

  // Own receive side and the peer's freed count
  input  logic [11:0] accounted,
  input  logic [11:0] freed,
  input  logic        freed_changed,
  input  logic        peer_freed_valid,
  input  logic [11:0] peer_freed,
  input  logic [8:0]  credit_limit,

  // Configuration response
  input  logic        response_valid,
  input  logic        response_write,
  input  logic [7:0]  response_address,
  input  logic [31:0] response_value,
  output logic        response_done,

  // Symbols to the lane transmitters
  output logic [63:0] symbol_data,
  output logic [7:0]  symbol_control
);

  localparam int FIFO_DEPTH = 8;
  localparam int SKIP_START = 990;

  typedef enum logic [2:0] {
    PHASE_BOUNDARY,
    PHASE_TRAINING,
    PHASE_SKIP_FIRST,
    PHASE_SKIP_SECOND,
    PHASE_RESPONSE,
    PHASE_DATA,
    PHASE_CRC
  } phase_t;

  // Input register
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_last;
  logic        header_expected;

  // FIFO
  logic [FIFO_DEPTH-1:0][63:0] entry_data;
  logic [FIFO_DEPTH-1:0]       entry_last;
  logic [FIFO_DEPTH-1:0]       entry_header;
  logic [FIFO_DEPTH-1:0][6:0]  entry_size;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_header;
  logic [6:0]  head_size;

  // Credits
  logic [11:0] charged;
  logic [11:0] peer_freed_count;
  logic [11:0] outstanding;
  logic signed [12:0] room;
  logic signed [12:0] headroom;
  logic        credit_ok;
  logic        credit_due;
  logic        credit_wanted;
  logic        after_skip;
  logic [10:0] words_since_skip;
  logic        skip_due;

  // Schedule
  phase_t      phase;
  phase_t      phase_next;
  logic [4:0]  training_index;
  logic [11:0] cycle_accounted;
  logic [11:0] cycle_freed;
  logic        start_training;
  logic        start_skip;
  logic        start_response;
  logic        start_data;
  logic        start_credit;
  logic        data_ready;
  logic        header_sent;
  logic        comma_sent;
  logic        response_packet;
  logic        response_taken;

  // Chosen word
  logic [63:0] next_data;
  logic [7:0]  next_control;
  logic        next_packet;
  logic        next_first;
  logic        next_crc;
  logic        next_response;

  // Pipeline
  logic [63:0] chosen_data;
  logic [7:0]  chosen_control;
  logic        chosen_packet;
  logic        chosen_first;
  logic        chosen_crc;
  logic        chosen_response;
  logic [63:0] delayed_data;
  logic [7:0]  delayed_control;
  logic        delayed_crc;
  logic        delayed_response;
  logic [31:0] crc;

  // Input register and header tracking
  // Words, FIFO entries, training fields and the word pipeline take no reset,
  // because each is used only under a valid flag, a count or a phase that is reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= send_data;
    input_last <= send_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_expected <= 1'b1;
    end else if (input_valid) begin
      header_expected <= input_last;
    end
  end

  // FIFO head, bypassed from the input register when empty
  // Every input word is written, also when it leaves at once through the
  // bypass, so that the write side never waits for the pop decision.
  always_comb begin
    if (count != 4'd0) begin
      head_valid = 1'b1;
      head_data = entry_data[read_pointer];
      head_last = entry_last[read_pointer];
      head_header = entry_header[read_pointer];
      head_size = entry_size[read_pointer];
    end else begin
      head_valid = input_valid;
      head_data = input_data;
      head_last = input_last;
      head_header = header_expected;
      head_size = stored_words(header_length(input_data));
    end
  end

  assign count_next = count + {3'd0, input_valid} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (input_valid) begin
      entry_data[write_pointer] <= input_data;
      entry_last[write_pointer] <= input_last;
      entry_header[write_pointer] <= header_expected;
      entry_size[write_pointer] <= stored_words(header_length(input_data));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      send_ready <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
      send_ready <= count_next <= 4'(FIFO_DEPTH - 5);
    end
  end

  // Credit check, two stages behind the charged count
  // A data packet is at least three words, so a start always sees the count
  // of the packet before it. The second compare covers a sum that wraps past
  // 2047, which reads as negative and passes, as the signed rule says.
  always_ff @(posedge clk) begin
    outstanding <= charged - peer_freed_count;
    room <= $signed({4'd0, credit_limit}) - $signed({outstanding[11], outstanding});
    headroom <= 13'sd2048 - $signed({outstanding[11], outstanding});
  end

  assign credit_ok = $signed({6'd0, head_size}) <= room || $signed({6'd0, head_size}) >= headroom;

  always_ff @(posedge clk) begin
    if (reset) begin
      charged <= '0;
      peer_freed_count <= '0;
    end else begin
      if (training_load) begin
        charged <= training_accounted;
        peer_freed_count <= training_freed;
      end else begin
        if (start_data) begin
          charged <= charged + {5'd0, head_size};
        end
        if (peer_freed_valid) begin
          peer_freed_count <= peer_freed;
        end
      end
    end
  end

  // Credit packet wanted after a change of freed count, after a skip and when the link comes up.
  // The change pulse is also used directly, to keep the credit loop one cycle shorter.
  assign credit_wanted = credit_due || freed_changed || after_skip;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_due <= 1'b1;
      after_skip <= 1'b0;
    end else begin
      credit_due <= !header_sent && (credit_due || freed_changed || !link_up);
      after_skip <= (after_skip && !header_sent) || start_skip;
    end
  end

  // Skip interval
  always_ff @(posedge clk) begin
    if (reset) begin
      words_since_skip <= '0;
      skip_due <= 1'b0;
    end else if (comma_sent) begin
      words_since_skip <= '0;
      skip_due <= 1'b0;
    end else begin
      if (words_since_skip != '1) begin
        words_since_skip <= words_since_skip + 11'd1;
      end
      skip_due <= words_since_skip >= 11'(SKIP_START - 1);
    end
  end

  // Packet boundary choice
  assign start_training = phase == PHASE_BOUNDARY && !link_up;
  assign start_skip = phase == PHASE_BOUNDARY && link_up && skip_due;
  assign data_ready = peer_up && head_valid && head_header && credit_ok;
  assign start_response = phase == PHASE_BOUNDARY && link_up && peer_up && !skip_due && response_valid && !response_taken;
  assign start_data = phase == PHASE_BOUNDARY && link_up && !skip_due && !start_response && data_ready;
  assign start_credit = phase == PHASE_BOUNDARY && link_up && !skip_due && !start_response && !data_ready && credit_wanted;
  assign header_sent = start_response || start_data || start_credit;
  assign comma_sent = start_training || start_skip;
  assign cycle_end = phase == PHASE_TRAINING && training_index == 5'd27;
  assign pop = start_data || (phase == PHASE_DATA && head_valid);

  // Word choice
  always_comb begin
    next_data = {LANES{SYMBOL_IDL}};
    next_control = 8'hFF;
    next_packet = 1'b0;
    next_first = 1'b0;
    next_crc = 1'b0;
    next_response = 1'b0;
    phase_next = phase;
    case (phase)
      PHASE_BOUNDARY: begin
        if (start_training) begin
          next_data = {LANES{SYMBOL_COM}};
          phase_next = PHASE_TRAINING;
        end else if (start_skip) begin
          next_data = {LANES{SYMBOL_COM}};
          phase_next = PHASE_SKIP_FIRST;
        end else if (start_response || start_data || start_credit) begin
          next_control = 8'h01;
          next_packet = 1'b1;
          next_first = 1'b1;
          next_data = {4'd0, freed, 4'd0, charged, 8'd0, 8'd0, 4'd0, TYPE_CREDIT, SYMBOL_STP};
          phase_next = PHASE_CRC;
          if (start_response) begin
            next_data[21:16] = 6'd1;
            next_data[11:8] = TYPE_CONFIG_RESPONSE;
            phase_next = PHASE_RESPONSE;
          end
          if (start_data) begin
            next_data[31:16] = head_data[31:16];
            next_data[23:22] = 2'd0;
            next_data[11:8] = TYPE_DATA;
            phase_next = PHASE_DATA;
          end
        end
      end
      PHASE_TRAINING: begin
        case (training_index)
          5'd1, 5'd2: begin
            next_data = {LANES{SYMBOL_SKP}};
          end
          5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18, 5'd21, 5'd24: begin
            next_data = {LANES{SYMBOL_TSM}};
          end
          5'd4, 5'd7, 5'd10, 5'd13, 5'd16, 5'd19, 5'd22, 5'd25: begin
            next_data = {LANES{SYMBOL_TS1}};
            next_control = 8'h00;
          end
          5'd5, 5'd8, 5'd11, 5'd14, 5'd17, 5'd20, 5'd23, 5'd26: begin
            next_data = {31'd0, cycle_ack && training_ack, 4'd0, cycle_freed, 4'd0, cycle_accounted};
            next_control = 8'h00;
          end
          default: begin
            phase_next = PHASE_BOUNDARY;
          end
        endcase
      end
      PHASE_SKIP_FIRST: begin
        next_data = {LANES{SYMBOL_SKP}};
        phase_next = PHASE_SKIP_SECOND;
      end
      PHASE_SKIP_SECOND: begin
        next_data = {LANES{SYMBOL_SKP}};
        phase_next = PHASE_BOUNDARY;
      end
      PHASE_RESPONSE: begin
        next_data = {response_write, 23'd0, response_address, response_value};
        next_control = 8'h00;
        next_packet = 1'b1;
        phase_next = PHASE_CRC;
      end
      PHASE_DATA: begin
        // An underrun sends an idle word, which the receiver drops the packet for
        if (head_valid) begin
          next_data = head_data;
          next_control = 8'h00;
          next_packet = 1'b1;
          if (head_last) begin
            phase_next = PHASE_CRC;
          end
        end
      end
      default: begin
        next_control = 8'h00;
        next_crc = 1'b1;
        next_response = response_packet;
        phase_next = PHASE_BOUNDARY;
      end
    endcase
  end

  // A response stays valid until its CRC word has left, so it is marked taken until then
  always_ff @(posedge clk) begin
    if (reset) begin
      response_packet <= 1'b0;
      response_taken <= 1'b0;
    end else begin
      if (header_sent) begin
        response_packet <= start_response;
      end
      if (start_response) begin
        response_taken <= 1'b1;
      end else if (response_done) begin
        response_taken <= 1'b0;
      end
    end
  end

  // Training cycle contents are held for the whole cycle, so its eight TS2
  // words are equal. Only the ack drops in the middle of a cycle, with the
  // link going down, so that no TS2 word chosen in down carries ack 1 and a
  // cycle cut that way never counts as an ack cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_BOUNDARY;
      training_index <= '0;
      cycle_ack <= 1'b0;
    end else begin
      phase <= phase_next;
      if (start_training) begin
        training_index <= 5'd1;
      end else if (phase == PHASE_TRAINING) begin
        training_index <= training_index + 5'd1;
      end
      if (start_training || !training_ack) begin
        cycle_ack <= training_ack;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_training) begin
      cycle_accounted <= accounted;
      cycle_freed <= freed;
    end
  end

  // Chosen word, then CRC data term, then CRC word insertion
  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_control <= '0;
      chosen_packet <= 1'b0;
      chosen_first <= 1'b0;
      chosen_crc <= 1'b0;
      chosen_response <= 1'b0;
      delayed_control <= '0;
      delayed_crc <= 1'b0;
      delayed_response <= 1'b0;
      symbol_control <= '0;
      response_done <= 1'b0;
    end else begin
      chosen_control <= next_control;
      chosen_packet <= next_packet;
      chosen_first <= next_first;
      chosen_crc <= next_crc;
      chosen_response <= next_response;
      delayed_control <= chosen_control;
      delayed_crc <= chosen_crc;
      delayed_response <= chosen_response;
      symbol_control <= delayed_control;
      response_done <= delayed_response;
    end
  end

  // The word pipeline is flushed with defined words while the reset is held
  always_ff @(posedge clk) begin
    chosen_data <= next_data;
    delayed_data <= chosen_data;
    symbol_data <= delayed_crc ? {32'd0, ~crc} : delayed_data;
  end

  crc32_word u_crc (
    .clk       (clk),
    .reset     (reset),
    .word_valid(chosen_packet),
    .word_first(chosen_first),
    .word      (chosen_data),
    .crc       (crc)
  );

  // The FIFO never overflows, and a started data packet never waits for a word
  assert property (@(posedge clk) disable iff (reset) !input_valid || pop || count != 4'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (reset) phase != PHASE_DATA || head_valid);

endmodule
