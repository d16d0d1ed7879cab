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

    // Faults on frames from the engine
    int     reject_frame          = 0;
    int     lose_header           = 0;

    // Own restart
    bit     restart_request       = 1'b0;
    bit     restart_renumber      = 1'b0;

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

  class tb_router_control;
    bit          enable            = 1'b0;
    longint      rows_left         = -1;
    int          pattern           = ROUND_ROBIN;
    int          valid_percent     = 100;
    int          last_percent      = 0;
    logic [3:0]  port_mask         = 4'hF;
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
    int  chunks_read                = 0;
    int  rows_read                  = 0;
    real max_latency_cycles         = 0.0;
    int  latency_samples            = 0;
    int  max_ready [PORTS]          = '{0, 0, 0, 0};
  endclass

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
