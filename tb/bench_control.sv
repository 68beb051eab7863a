`timescale 1ns/1fs
// Knobs and observations shared by the test sequences, the far ends and the host adapter
package bench_control;
  import link_pkg::*;

  // Far end stimulus
  typedef enum int {
    INJECT_NONE,
    INJECT_CRC,
    INJECT_CODE,
    INJECT_CODE_BURST,
    INJECT_LOST_CREDIT,
    INJECT_DATA_AS_CONFIG,
    INJECT_CONFIG_AS_DATA,
    INJECT_ALTERNATE_PLUS,
    INJECT_ALTERNATE_MINUS,
    INJECT_WRONG_FOUR,
    INJECT_BAD_FOUR,
    INJECT_SUB_BLOCK,
    INJECT_STRAY_WORD,
    INJECT_STRAY_PACKETS,
    INJECT_STRAY_CREDITS
  } injection_kind;

  typedef enum int {
    LENGTH_WEIGHTED,
    LENGTH_LONGEST,
    LENGTH_SHORT,
    LENGTH_SINGLE,
    LENGTH_ANY,
    LENGTH_BURSTS
  } length_mix;

  int          lane_skew [PORTS][LANES] = '{default: '{default: 0}};
  int          lane_slip [PORTS][LANES] = '{default: '{default: 0}};
  logic        lane_inverted [PORTS][LANES] = '{default: '{default: 1'b0}};
  logic        far_traffic [PORTS] = '{default: 1'b0};
  length_mix   far_lengths [PORTS] = '{default: LENGTH_WEIGHTED};
  int          far_packet_limit [PORTS] = '{default: -1};
  injection_kind far_inject [PORTS] = '{default: INJECT_NONE};
  logic        far_link_loss_allowed [PORTS] = '{default: 1'b0};
  int          far_skip_start [PORTS] = '{default: 990};
  logic        far_training_faults [PORTS] = '{default: 1'b0};
  logic        far_training_skips [PORTS] = '{default: 1'b0};
  int          far_skip_swing [PORTS] = '{default: 0};
  int          far_swing_step [PORTS] = '{default: 1};
  int          far_skip_reach [PORTS] = '{default: 1};
  int          far_violation_lane [PORTS] = '{default: 3};
  int          far_stray_skips [PORTS] = '{default: 3};
  logic        far_stray_ts1 [PORTS] = '{default: 1'b0};
  int          far_valid_lane [PORTS] = '{default: 0};
  int          far_valid_delay [PORTS] = '{default: -1};
  int          far_valid_blip [PORTS] = '{default: 0};
  int          far_stray_gap [PORTS] = '{default: 12};
  int          sub_block_sent [PORTS][8] = '{default: '{default: 0}};

  // Skip adjustment forced on a pair of lanes: one lane gets fewer SKPs and the other more in one skip packet
  logic        force_pair_adjust [PORTS] = '{default: 1'b0};
  int          pair_slow_lane = 0;
  int          pair_fast_lane = 1;
  int          pair_adjust_count [PORTS] = '{default: 0};

  // Configuration requests from the far end
  logic        config_request [PORTS] = '{default: 1'b0};
  logic        config_double [PORTS] = '{default: 1'b0};
  logic [63:0] config_payload [PORTS] = '{default: 64'd0};
  logic [63:0] config_second_payload [PORTS] = '{default: 64'd0};
  logic        config_done [PORTS] = '{default: 1'b0};
  logic [63:0] config_response [PORTS] = '{default: 64'd0};
  int          config_responses [PORTS] = '{default: 0};

  // Restart of the far end's training at its next packet boundary once no request is left to send
  logic        far_restart [PORTS] = '{default: 1'b0};

  // Far end as a port of the same kind. A slice lane that goes idle takes its link down only when the lane loses
  // lock, after far_loss_least to far_loss_most lclk cycles of code violations or squelch, and it finishes the
  // packet it is sending before it trains. After its own restart or a slice lane's return from idle it takes
  // nothing until its comma lock, elastic buffers and deskew are back, far_relock_least to far_relock_most cycles.
  logic        far_same_kind [PORTS] = '{default: 1'b0};
  int          far_loss_least = 16;
  int          far_loss_most = 43;
  int          far_relock_least = 60;
  int          far_relock_most = 120;
  int          far_relocks [PORTS] = '{default: 0};

  // Far end held back, as a peer still busy with its own lock may be: after it sees the link lost it starts
  // training only after far_train_delay lclk cycles, and sends ack 0 for at least far_ack_hold lclk cycles, even
  // once it has matched
  int          far_train_delay [PORTS] = '{default: 0};
  int          far_ack_hold [PORTS] = '{default: 0};

  // A credit packet from the far end as soon as it goes up
  logic        far_up_credit [PORTS] = '{default: 1'b0};

  // Far end link state
  logic        far_up [PORTS] = '{default: 1'b0};
  logic        peer_seen_up [PORTS] = '{default: 1'b0};
  int          far_trainings [PORTS] = '{default: 0};
  logic        far_blocked [PORTS] = '{default: 1'b0};
  logic [11:0] far_charged [PORTS] = '{default: 12'd0};
  logic [11:0] far_accounted [PORTS] = '{default: 12'd0};
  logic [11:0] far_freed [PORTS] = '{default: 12'd0};
  logic [11:0] peer_charged [PORTS] = '{default: 12'd0};
  logic [11:0] peer_freed [PORTS] = '{default: 12'd0};
  int          far_sent_packets [PORTS] = '{default: 0};
  int          far_skips [PORTS] = '{default: 0};
  int          peer_skips [PORTS] = '{default: 0};
  int          peer_credit_packets [PORTS] = '{default: 0};
  int          peer_packet_left [PORTS] = '{default: 0};
  int          peer_written_off [PORTS] = '{default: 0};
  int          peer_responses [PORTS] = '{default: 0};
  int          lane_adjustments [PORTS][LANES] = '{default: '{default: 0}};
  int          lane_skip_counts [PORTS][6] = '{default: '{default: 0}};
  int          last_skip_cycle [PORTS] = '{default: 0};

  // Link rate windows, in symbols at lane 0 (far end) and words at the pins (slice)
  logic        rate_window = 1'b0;
  longint      far_window_slots [PORTS] = '{default: 0};
  longint      far_window_data [PORTS] = '{default: 0};
  longint      peer_window_slots [PORTS] = '{default: 0};
  longint      peer_window_data [PORTS] = '{default: 0};

  // Credit loop: time of the last host take, and the worst delay to a new freed count at the pins
  logic        loop_armed [PORTS] = '{default: 1'b0};
  realtime     loop_start [PORTS] = '{default: 0.0};
  realtime     loop_worst = 0.0;
  realtime     loop_best = 1.0e9;
  int          loop_worst_port = 0;
  realtime     loop_worst_time = 0.0;
  int          loop_samples = 0;
  logic        loop_disturbed [PORTS] = '{default: 1'b0};

  // Host adapter
  logic        down_traffic [PORTS] = '{default: 1'b0};
  length_mix   down_lengths [PORTS] = '{default: LENGTH_WEIGHTED};
  int          down_packet_limit [PORTS] = '{default: -1};
  int          up_ready_percent = 100;
  int          up_stretch_per_mille = 0;
  int          up_stretch_shortest = 20;
  int          up_stretch_longest = 400;
  int          up_stretches = 0;
  int          up_stretches_filled = 0;
  logic        host_quiet [PORTS] = '{default: 1'b0};
  int          host_credits [PORTS] = '{default: 0};
  int          credits_returned [PORTS] = '{default: 0};
  int          down_beats_sent [PORTS] = '{default: 0};
  int          down_open_beats [PORTS] = '{default: 0};
  int          up_beats_taken [PORTS] = '{default: 0};
  int          up_error_packets [PORTS] = '{default: 0};
  longint      down_window_cycles = 0;
  longint      down_window_beats = 0;
  logic        down_window_open = 1'b0;
  longint      up_window_cycles = 0;
  longint      up_window_beats = 0;
  logic        up_window_open = 1'b0;
  logic        loop_mode = 1'b0;
  logic        loop_take [PORTS] = '{default: 1'b0};

  // One beat for a port that is not ready, presented in the next cycle and held until it moves
  int          stray_port = -1;
  int          stray_taken = 0;

  // Weighted packet lengths: mostly the longest, so that the rate is measured with full packets
  function automatic int pick_length(input length_mix mix);
    int roll;
    roll = int'($urandom_range(99, 0));
    case (mix)
      LENGTH_LONGEST: return MAX_PAYLOAD;
      LENGTH_SHORT: return int'($urandom_range(4, 1));
      LENGTH_SINGLE: return 1;
      LENGTH_ANY: return int'($urandom_range(MAX_PAYLOAD, 1));
      LENGTH_BURSTS: return roll < 25 ? MAX_PAYLOAD : int'($urandom_range(2, 1));
      default: begin
        if (roll < 70) return MAX_PAYLOAD;
        if (roll < 90) return int'($urandom_range(MAX_PAYLOAD - 1, 16));
        return int'($urandom_range(15, 1));
      end
    endcase
  endfunction

endpackage
