// Link training: down, train and up
//
// In train we look for two consecutive TS sets with equal TS2 words, take the
// peer's accounted and freed counts from them and start sending ack. The link
// goes up at the end of a training cycle once the peer's ack has been seen
// and five whole cycles with ack have been sent. In up the TS sets are still
// followed, so that the peer's last cycles with ack pass the framing check and
// a set with ack 0 takes the link down. TS1 words also set the detected
// polarity of each lane, and a timer restores all lanes and the detected
// polarity when a register-forced retrain does not come up in time.
module link_training
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Lane and deskew state
  input  logic [7:0]  lane_enable,
  input  logic [7:0]  lanes_running,
  input  logic [7:0]  lanes_locked,
  input  logic [7:0]  lane_fault,
  input  logic        aligned,
  input  logic        deskew_fault,

  // Received words from the receive link's first stage
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_control,
  input  logic        word_error,
  input  logic        word_training_marker,
  input  logic        framing_error,
  output logic        training_word,

  // Transmit side
  input  logic        cycle_end,
  input  logic        cycle_ack,
  output logic        ack,
  output logic        peer_load,
  output logic [11:0] peer_accounted,
  output logic [11:0] peer_freed,

  // Registers
  input  logic        retrain,
  input  logic [7:0]  polarity,
  input  logic        polarity_forced,
  output logic        restore,
  output logic [7:0]  detected_polarity,

  output logic        link_training,
  output logic        link_up
);

  typedef enum logic [1:0] {
    STATE_DOWN,
    STATE_TRAIN,
    STATE_UP
  } state_t;

  typedef enum logic [1:0] {
    EXPECT_TS0,
    EXPECT_TS1,
    EXPECT_TS2
  } step_t;

  // Five cycles (140 words) cover the round trip, so the peer has seen our ack before we stop sending it
  localparam int ACK_CYCLES = 5;

  state_t      state;
  state_t      state_next;
  step_t       step;
  logic [3:0]  down_wait;
  logic        lanes_ready;
  logic        lost;

  logic        previous_valid;
  logic [24:0] previous_fields;
  logic [24:0] fields;
  logic        fields_reserved_zero;
  logic        good_ts1;
  logic        good_ts2;
  logic        peer_restart;
  logic        match;
  logic        peer_ack;
  logic [3:0]  ack_cycles;
  logic [5:0]  polarity_hold;
  logic [7:0]  polarity_before;
  logic [7:0]  lane_inverted;
  logic        timer_armed;
  logic [11:0] timer;

  assign lanes_ready = &lane_enable && &lanes_running && &lanes_locked && aligned;
  assign lost = !lanes_ready || deskew_fault || |lane_fault || retrain || restore;

  // State
  always_comb begin
    state_next = state;
    case (state)
      STATE_DOWN: begin
        if (down_wait == 4'd0 && lanes_ready && !retrain && !restore) begin
          state_next = STATE_TRAIN;
        end
      end
      STATE_TRAIN: begin
        if (lost) begin
          state_next = STATE_DOWN;
        end else if (cycle_end && cycle_ack && peer_ack && ack_cycles >= 4'(ACK_CYCLES - 1)) begin
          state_next = STATE_UP;
        end
      end
      default: begin
        if (lost || framing_error || peer_restart) begin
          state_next = STATE_DOWN;
        end
      end
    endcase
  end

  // Every entry to down holds for 16 cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_DOWN;
      down_wait <= 4'd15;
      link_up <= 1'b0;
      link_training <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next == STATE_DOWN && state != STATE_DOWN) begin
        down_wait <= 4'd15;
      end else if (down_wait != 4'd0) begin
        down_wait <= down_wait - 4'd1;
      end
      link_up <= state_next == STATE_UP;
      link_training <= state_next == STATE_TRAIN;
    end
  end

  // TS2 fields: accounted, freed and ack
  assign fields = {word_data[32], word_data[27:16], word_data[11:0]};
  assign fields_reserved_zero = word_data[63:33] == '0 && word_data[31:28] == '0 && word_data[15:12] == '0;
  assign match = previous_valid && fields == previous_fields;

  // TS words in their places, for the framing check and the restart in up.
  // TS1 must be D21.5 on every lane, because a lane at the wrong polarity
  // still aligns and decodes (as D10.2) and must keep the link from training.
  assign good_ts1 = step == EXPECT_TS1 && word_control == 8'h00 && !word_error && word_data == {LANES{SYMBOL_TS1}};
  assign good_ts2 = step == EXPECT_TS2 && word_control == 8'h00 && !word_error && fields_reserved_zero;
  assign training_word = word_training_marker || good_ts1 || good_ts2;
  assign peer_restart = state == STATE_UP && word_valid && good_ts2 && !word_data[32];

  // TS set tracking. Cleared already on the edge that enters down, because the
  // transmit link may start a training cycle in the first cycle of down and
  // must not send it with ack 1.
  always_ff @(posedge clk) begin
    if (reset || state == STATE_DOWN || state_next == STATE_DOWN) begin
      step <= EXPECT_TS0;
      previous_valid <= 1'b0;
      peer_ack <= 1'b0;
      ack <= 1'b0;
      peer_load <= 1'b0;
    end else begin
      peer_load <= 1'b0;
      if (word_valid) begin
        if (word_training_marker) begin
          step <= EXPECT_TS1;
        end else begin
          step <= EXPECT_TS0;
          case (step)
            EXPECT_TS1: begin
              if (good_ts1) begin
                step <= EXPECT_TS2;
              end else begin
                previous_valid <= 1'b0;
              end
            end
            EXPECT_TS2: begin
              if (good_ts2) begin
                previous_valid <= 1'b1;
                if (word_data[32]) begin
                  peer_ack <= 1'b1;
                end
                if (state == STATE_TRAIN && match && !ack) begin
                  ack <= 1'b1;
                  peer_load <= 1'b1;
                end
              end else begin
                previous_valid <= 1'b0;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // TS2 fields, used only under previous_valid and peer_load
  always_ff @(posedge clk) begin
    if (word_valid && good_ts2) begin
      previous_fields <= fields;
      peer_accounted <= word_data[11:0];
      peer_freed <= word_data[27:16];
    end
  end

  // Whole training cycles sent with ack
  always_ff @(posedge clk) begin
    if (reset || state != STATE_TRAIN) begin
      ack_cycles <= 4'd0;
    end else if (cycle_end && cycle_ack && ack_cycles != 4'(ACK_CYCLES)) begin
      ack_cycles <= ack_cycles + 4'd1;
    end
  end

  // Polarity detection on TS1
  // A change of the applied polarity (a flip, or a written polarity taken on
  // or off) takes a few tens of cycles to reach the deskewed words, so every
  // change holds off detection for 64 cycles. Only words decoded under the
  // polarity now applied can then flip a lane. A written polarity stops the
  // detection altogether, because its words say nothing about the detected one.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_inverted[lane] = word_data[8 * lane +: 8] == SYMBOL_TS1_INVERTED;
    end
  end

  // Applied polarity one cycle back
  always_ff @(posedge clk) begin
    if (reset) begin
      polarity_before <= '0;
    end else begin
      polarity_before <= polarity;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      detected_polarity <= '0;
      polarity_hold <= '0;
    end else if (polarity != polarity_before) begin
      polarity_hold <= 6'd63;
    end else if (state == STATE_TRAIN && word_valid && step == EXPECT_TS1 && word_control == 8'h00 && !polarity_forced && polarity_hold == '0 && |lane_inverted) begin
      detected_polarity <= detected_polarity ^ lane_inverted;
      polarity_hold <= 6'd63;
    end else if (polarity_hold != '0) begin
      polarity_hold <= polarity_hold - 6'd1;
    end
  end

  // Retrain timeout after a lane-enable or polarity write
  always_ff @(posedge clk) begin
    if (reset) begin
      timer_armed <= 1'b0;
      timer <= '0;
      restore <= 1'b0;
    end else begin
      restore <= 1'b0;
      if (retrain) begin
        timer_armed <= 1'b1;
        timer <= '0;
      end else if (state == STATE_UP) begin
        timer_armed <= 1'b0;
      end else if (timer_armed) begin
        timer <= timer + 12'd1;
        if (timer == 12'(RETRAIN_TIMEOUT - 1)) begin
          timer_armed <= 1'b0;
          restore <= 1'b1;
        end
      end
    end
  end

endmodule
