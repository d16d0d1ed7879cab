// ============================================================================
// tb_env.sv : common handles and controls of the testbench
// ============================================================================

package tb_env_pkg;

  import tb_pkg::*;
  import tb_scoreboard_pkg::*;
  import tb_chunker_pkg::*;

  // ==========================================================================
  // Peer link model
  // ==========================================================================

  class tb_peer_control;

    // Traffic
    bit     send_enable           = 1'b0;
    int     rows_low              = 16;
    int     rows_high             = 16;
    bit     rows_cycle            = 1'b0;
    int     gap_low               = 0;
    int     gap_high              = 0;
    int     credit_window         = 8;
    int     replay_timeout        = 1024;
    int     marker_interval       = 1000;
    bit     loopback              = 1'b0;
    bit     keep_frames           = 1'b0;

    // Faults sent to the engine
    int     corrupt_crc           = 0;
    int     corrupt_expert        = 0;
    int     corrupt_header        = 0;
    int     drop_word             = 0;
    int     drop_lane_word [2]    = '{0, 0};
    int     add_lane_delay [2]    = '{0, 0};

    // While set, a hunting engine gets idle words with a bad check in place
    // of filler and frames. Once it is cleared, a whole sync run follows.
    bit     hold_hunt             = 1'b0;

    // Faults on frames from the engine
    int     reject_frame          = 0;
    int     lose_header           = 0;

    // Own restart
    bit     restart_request       = 1'b0;
    bit     restart_renumber      = 1'b0;

    // At our renumber the engine may drop only the frames whose headers had
    // reached its lane pins, instead of any of its eight unacknowledged ones
    bit     renumber_sent_only    = 1'b0;

    // Own renumber restarts stand for a core reset: request is held for 512
    // core cycles (interface specification, section 6.6)
    bit     hold_request          = 1'b0;

    // After our renumber, the engine's words from its first confirm on are
    // checked for fields of the new numbering for this long
    real    renumber_watch_ns     = 0.0;

    // Words from an own restart to its first marker, or -1 to keep the
    // marker count running
    int     restart_marker_words  = -1;

    // Headers carry the acknowledge and credit of HEADER_LAG words earlier
    bit     stale_headers         = 1'b0;

    // Set when the engine's transmit side leaves reset: restart words are due
    bit     restart_due           = 1'b0;

    // Words from the engine reach the peer this many transmit cycles late
    int     receive_delay         = 0;

    // Engine words sent from this time must stay renumber requests until an
    // answer to one of them can have reached the engine
    real    engine_reset_ns       = -1.0;

    // Idle words and headers sent from this time carry fields that would be
    // wrong for the engine's restart, until a request it sent later arrives
    real    old_words_from        = -1.0;

    // Checks of the engine's transmit side are relaxed until this time
    real    relaxed_until         = 0.0;
    bit     nack_allowed          = 1'b0;

    // Status
    int     link_state            = 0;
    int     frames_sent           = 0;
    int     frames_accepted       = 0;
    int     frames_rejected       = 0;
    int     frames_discarded      = 0;
    int     frames_failed         = 0;
    int     engine_nack_changes   = 0;
    int     engine_nacks_owed     = 0;
    int     timer_replays         = 0;
    int     rewinds_checked       = 0;
    int     timed_replays_checked = 0;
    int     old_words_sent        = 0;
    int     requests_held         = 0;

    // Replays of accepted frames (such a header after a sync run), accepted
    // frames sent again and compared with their first copy, and those whose
    // acknowledge reached the engine before the resend's last data word had
    // left its send slot
    int     replays_seen          = 0;
    int     resends_compared      = 0;
    int     resends_acked         = 0;

    // Last own renumber: our last accepted frame, the engine's highest header
    // at the pins, and the frames between them that the engine may drop
    logic [7:0] renumber_accepted = 8'hFF;
    logic [7:0] renumber_header   = 8'hFF;
    int     renumber_frames       = -1;

    // Renumber field watch: cases closed, words checked and wrong, cases in
    // which a frame of the new numbering was acknowledged
    int     renumber_cases        = 0;
    int     renumber_words        = 0;
    int     renumber_wrong        = 0;
    int     renumber_acked        = 0;
    real    renumber_confirm_ns   = -1.0;

    // Words in the measurement window
    longint receive_words         = 0;
    longint transmit_words        = 0;
    longint frame_link_words      = 0;

    function void relax(real length_ns);
      if (now_ns() + length_ns > relaxed_until) begin
        relaxed_until = now_ns() + length_ns;
      end
    endfunction

  endclass

  // ==========================================================================
  // Router and command channel
  // ==========================================================================

  typedef struct {
    bit           is_command;
    logic [63:0]  command;
    logic [4:0]   expert;
    logic         last;
    logic [511:0] data;
  } trace_item_t;

  localparam int ROUND_ROBIN = 0;
  localparam int RANDOM      = 1;
  localparam int IN_ORDER    = 2;

  class tb_router_control;
    bit          enable            = 1'b0;
    longint      rows_left         = -1;
    int          pattern           = ROUND_ROBIN;
    int          valid_percent     = 100;
    int          last_percent      = 0;
    logic [3:0]  port_mask         = 4'hF;
    int          expert_order [$];
    int          order_index       = 0;
    bit          hold_offer        = 1'b0;
    int          rows_accepted     = 0;
    int          commands_accepted = 0;
    logic [63:0] commands [$];
    trace_item_t trace    [$];
  endclass

  // ==========================================================================
  // Matmul engine
  // ==========================================================================

  class tb_matmul_control;
    bit  enable                     = 1'b1;
    int  ready_percent              = 100;
    int  reread_percent             = 0;
    int  release_low                = 0;
    int  release_high               = 0;
    bit  skewed_release             = 1'b0;
    int  release_spacing            = 0;
    bit  hold_releases              = 1'b0;
    bit  ordered_check              = 1'b0;
    int  bogus_reads                = 0;
    int  bogus_releases             = 0;

    // Share of last reads whose release is given while the read still runs
    int  early_percent              = 0;
    int  early_given                = 0;

    // Directed release cases drive the port themselves
    bit  scripted                   = 1'b0;
    bit  script_ready               = 1'b0;
    int  script_request             = -1;
    int  script_release             = -1;

    // Releases as the interface rule of release 1.2 judges them
    int  releases_effective         = 0;
    int  releases_held              = 0;
    int  releases_joined            = 0;
    int  releases_ignored           = 0;
    int  due_waits                  = 0;

    int  chunks_read                = 0;
    int  rows_read                  = 0;
    real max_latency_cycles         = 0.0;
    int  latency_samples            = 0;
    int  max_ready [PORTS]          = '{0, 0, 0, 0};

    // Ready latency, worst chunk
    real latency_limit              = 16.0;
    int  latency_resent             = 0;
    int  worst_port                 = -1;
    int  worst_slot                 = -1;
    int  worst_tag                  = -1;
    int  worst_rows                 = 0;
    int  worst_lane                 = -1;
    real worst_period               = 1.0;
    real worst_check_ns             = 0.0;
    real worst_ready_ns             = 0.0;

    // Ready latency by port and lane rate, and lane skew by port
    int  rate_samples [PORTS][3];
    real rate_worst   [PORTS][3];
    real rate_period  [PORTS][3];
    real skew_low     [PORTS];
    real skew_high    [PORTS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        for (int r = 0; r < 3; r++) begin
          rate_samples[p][r] = 0;
          rate_worst[p][r]   = 0.0;
          rate_period[p][r]  = 0.0;
        end
        skew_low[p]  = 1.0e9;
        skew_high[p] = -1.0e9;
      end
    endfunction
  endclass

  // Lane rate class: 0 above 1 GHz, 1 below, 2 at 1 GHz
  function automatic int rate_index(real period_ns);
    if (period_ns < 0.99999) begin
      return 0;
    end
    return (period_ns > 1.00001) ? 1 : 2;
  endfunction

  function automatic real ppm_of(real period_ns);
    return (1.0 / period_ns - 1.0) * 1.0e6;
  endfunction

  // ==========================================================================
  // Common handles and run state
  // ==========================================================================

  tb_scoreboard     board;
  tb_chunker        chunker;
  tb_peer_control   peer [PORTS];
  tb_router_control router;
  tb_matmul_control matmul;

  int     run_seed         = 1;
  real    core_period_ns   = 0.943;
  real    core_phase_ns    = 0.3;
  real    lane_period_ns [LANES] = '{LANES{1.0}};
  longint core_cycle       = 0;
  bit     core_in_reset    = 1'b1;
  real    window_start_ns  = -1.0;
  real    window_end_ns    = -1.0;

  function automatic void build();
    board   = new();
    chunker = new(board);
    router  = new();
    matmul  = new();
    for (int p = 0; p < PORTS; p++) begin
      peer[p] = new();
    end
  endfunction

  function automatic int core_phase_of(real time_ns);
    return int'($floor((time_ns - core_phase_ns) / core_period_ns)) % 8;
  endfunction

  function automatic bit in_window(real time_ns);
    return window_start_ns >= 0.0 && time_ns >= window_start_ns && time_ns < window_end_ns;
  endfunction

endpackage
