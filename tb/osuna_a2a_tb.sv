// ============================================================================
// osuna_a2a_tb.sv : self-checking top-level testbench
// ============================================================================

// Delays are computed at run time and are never zero
/* verilator lint_off ZERODLY */

module osuna_a2a_tb;

  import tb_pkg::*;
  import tb_scoreboard_pkg::*;
  import tb_chunker_pkg::*;
  import tb_env_pkg::*;

  // A falling core_rst_n reaches the ready registers through the two-stage
  // synchronizer, two plain stages and the registered copy, so they may still
  // be 1 for this many cycles. An offer held through the reset must be taken
  // within ACCESS_BOUND cycles of its end.
  localparam int  RESET_GRACE   = 6;
  localparam int  ACCESS_BOUND  = 12;

  localparam real RESET_MIN_NS  = 32.0;
  localparam real LINK_BOUND_NS = 4000.0;
  localparam real FAST_PERIOD   = 0.9997;
  localparam real SLOW_PERIOD   = 1.0003;

  // Words each way on the long link of restart_late. The round trip of about
  // 300 ns and the peer's hunt stay inside the 400 ns that the guard after a
  // core reset covers (interface specification, section 6.6).
  localparam int  LATE_WORDS    = 150;

  // Tolerated lane skew of the partition's elastic buffer depth
  localparam int  EB_DEPTH      = 8;
  localparam real SKEW_WORDS    = (EB_DEPTH == 8) ? 3.0 : ((EB_DEPTH == 12) ? 6.0 : 10.0);
  localparam real SKEW_MAX      = SKEW_WORDS - 0.1;
  localparam real SKEW_SCALE    = SKEW_WORDS / 6.0;
  localparam real DRIFT_NS      = 3000.0;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic [7:0]   rx_clk     = '0;
  logic [3:0]   tx_clk     = '0;
  logic         scan_clk   = 1'b0;
  logic         core_rst_n;
  logic [7:0]   rx_rst_n;
  logic [3:0]   tx_rst_n;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;

  // Test-mode clock plan, applied by the generators
  bit           core_clk_held = 1'b0;
  bit           tx_clk_held   = 1'b0;
  bit           rx_clk_held   = 1'b0;
  bit           scan_drives   = 1'b0;
  logic [19:0]  scan_in    = '0;
  logic [19:0]  scan_out;

  logic [63:0]  rx_data [LANES];
  logic [63:0]  tx_data [LANES];

  logic         rt_valid;
  logic         rt_ready;
  logic [511:0] rt_data;
  logic [4:0]   rt_expert;
  logic         rt_last;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;

  logic [31:0]  mm_slot_ready;
  logic         mm_req_valid;
  logic         mm_req_ready;
  logic [4:0]   mm_req_slot;
  logic         mm_valid;
  logic         mm_ready;
  logic [511:0] mm_data;
  logic [4:0]   mm_slot;
  logic [3:0]   mm_row;
  logic [2:0]   mm_expert;
  logic         mm_first;
  logic         mm_last;
  logic [4:0]   mm_rows;
  logic [39:0]  mm_counts;
  logic [1:0]   mm_port;
  logic [31:0]  mm_addr;
  logic         mm_rel_valid;
  logic [4:0]   mm_rel_slot;

  logic [3:0]   sts_link_up;
  logic [7:0]   sts_lane_error;

  real          rx_phase  [LANES]  = '{LANES{0.0}};
  real          tx_period [PORTS]  = '{PORTS{1.0}};
  real          tx_phase  [PORTS]  = '{PORTS{0.0}};
  bit           clocks_on          = 1'b0;

  string        test_name          = "workload";
  int           seed               = 1;
  string        cases_dir          = "tests/cases";
  tb_random     random;
  real          watchdog_ns        = 40000.0;
  real          latency_limit;
  logic [7:0]   lane_error_allowed = 8'h0;
  bit           finishing          = 1'b0;
  bit           slot_watch         = 1'b0;

  // ==========================================================================
  // Design
  // ==========================================================================

  osuna_a2a dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk_0       (rx_clk[0]),
    .rx_clk_1       (rx_clk[1]),
    .rx_clk_2       (rx_clk[2]),
    .rx_clk_3       (rx_clk[3]),
    .rx_clk_4       (rx_clk[4]),
    .rx_clk_5       (rx_clk[5]),
    .rx_clk_6       (rx_clk[6]),
    .rx_clk_7       (rx_clk[7]),
    .rx_rst_n_0     (rx_rst_n[0]),
    .rx_rst_n_1     (rx_rst_n[1]),
    .rx_rst_n_2     (rx_rst_n[2]),
    .rx_rst_n_3     (rx_rst_n[3]),
    .rx_rst_n_4     (rx_rst_n[4]),
    .rx_rst_n_5     (rx_rst_n[5]),
    .rx_rst_n_6     (rx_rst_n[6]),
    .rx_rst_n_7     (rx_rst_n[7]),
    .tx_clk_0       (tx_clk[0]),
    .tx_clk_1       (tx_clk[1]),
    .tx_clk_2       (tx_clk[2]),
    .tx_clk_3       (tx_clk[3]),
    .tx_rst_n_0     (tx_rst_n[0]),
    .tx_rst_n_1     (tx_rst_n[1]),
    .tx_rst_n_2     (tx_rst_n[2]),
    .tx_rst_n_3     (tx_rst_n[3]),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_data_0      (rx_data[0]),
    .rx_data_1      (rx_data[1]),
    .rx_data_2      (rx_data[2]),
    .rx_data_3      (rx_data[3]),
    .rx_data_4      (rx_data[4]),
    .rx_data_5      (rx_data[5]),
    .rx_data_6      (rx_data[6]),
    .rx_data_7      (rx_data[7]),
    .tx_data_0      (tx_data[0]),
    .tx_data_1      (tx_data[1]),
    .tx_data_2      (tx_data[2]),
    .tx_data_3      (tx_data[3]),
    .tx_data_4      (tx_data[4]),
    .tx_data_5      (tx_data[5]),
    .tx_data_6      (tx_data[6]),
    .tx_data_7      (tx_data[7]),
    .rt_valid       (rt_valid),
    .rt_ready       (rt_ready),
    .rt_data        (rt_data),
    .rt_expert      (rt_expert),
    .rt_last        (rt_last),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .mm_slot_ready  (mm_slot_ready),
    .mm_req_valid   (mm_req_valid),
    .mm_req_ready   (mm_req_ready),
    .mm_req_slot    (mm_req_slot),
    .mm_valid       (mm_valid),
    .mm_ready       (mm_ready),
    .mm_data        (mm_data),
    .mm_slot        (mm_slot),
    .mm_row         (mm_row),
    .mm_expert      (mm_expert),
    .mm_first       (mm_first),
    .mm_last        (mm_last),
    .mm_rows        (mm_rows),
    .mm_counts      (mm_counts),
    .mm_port        (mm_port),
    .mm_addr        (mm_addr),
    .mm_rel_valid   (mm_rel_valid),
    .mm_rel_slot    (mm_rel_slot),
    .sts_link_up    (sts_link_up),
    .sts_lane_error (sts_lane_error)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  tb_peer #(.PORT(0)) u_peer0 (
    .tx_clk     (tx_clk[0]),
    .tx_data_lo (tx_data[0]),
    .tx_data_hi (tx_data[1]),
    .rx_clk_lo  (rx_clk[0]),
    .rx_clk_hi  (rx_clk[1]),
    .rx_data_lo (rx_data[0]),
    .rx_data_hi (rx_data[1])
  );

  tb_peer #(.PORT(1)) u_peer1 (
    .tx_clk     (tx_clk[1]),
    .tx_data_lo (tx_data[2]),
    .tx_data_hi (tx_data[3]),
    .rx_clk_lo  (rx_clk[2]),
    .rx_clk_hi  (rx_clk[3]),
    .rx_data_lo (rx_data[2]),
    .rx_data_hi (rx_data[3])
  );

  tb_peer #(.PORT(2)) u_peer2 (
    .tx_clk     (tx_clk[2]),
    .tx_data_lo (tx_data[4]),
    .tx_data_hi (tx_data[5]),
    .rx_clk_lo  (rx_clk[4]),
    .rx_clk_hi  (rx_clk[5]),
    .rx_data_lo (rx_data[4]),
    .rx_data_hi (rx_data[5])
  );

  tb_peer #(.PORT(3)) u_peer3 (
    .tx_clk     (tx_clk[3]),
    .tx_data_lo (tx_data[6]),
    .tx_data_hi (tx_data[7]),
    .rx_clk_lo  (rx_clk[6]),
    .rx_clk_hi  (rx_clk[7]),
    .rx_data_lo (rx_data[6]),
    .rx_data_hi (rx_data[7])
  );

  tb_router u_router (
    .core_clk  (core_clk),
    .rt_valid  (rt_valid),
    .rt_ready  (rt_ready),
    .rt_data   (rt_data),
    .rt_expert (rt_expert),
    .rt_last   (rt_last),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data)
  );

  tb_matmul u_matmul (
    .core_clk      (core_clk),
    .mm_slot_ready (mm_slot_ready),
    .mm_req_valid  (mm_req_valid),
    .mm_req_ready  (mm_req_ready),
    .mm_req_slot   (mm_req_slot),
    .mm_valid      (mm_valid),
    .mm_ready      (mm_ready),
    .mm_data       (mm_data),
    .mm_slot       (mm_slot),
    .mm_row        (mm_row),
    .mm_expert     (mm_expert),
    .mm_first      (mm_first),
    .mm_last       (mm_last),
    .mm_rows       (mm_rows),
    .mm_counts     (mm_counts),
    .mm_port       (mm_port),
    .mm_addr       (mm_addr),
    .mm_rel_valid  (mm_rel_valid),
    .mm_rel_slot   (mm_rel_slot)
  );

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  // Edges are placed on an absolute grid, so rounding never accumulates
  initial begin
    real edge_ns;
    wait (clocks_on);
    edge_ns = core_phase_ns;
    forever begin
      #((edge_ns - now_ns()) * 1ns);
      if (!core_clk_held) begin
        core_clk = ~core_clk;
      end
      edge_ns += core_period_ns / 2.0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_rx_clock
    initial begin
      real edge_ns;
      wait (clocks_on);
      edge_ns = rx_phase[l];
      forever begin
        #((edge_ns - now_ns()) * 1ns);
        if (!rx_clk_held) begin
          rx_clk[l] = ~rx_clk[l];
        end
        edge_ns += lane_period_ns[l] / 2.0;
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_tx_clock
    initial begin
      real edge_ns;
      wait (clocks_on);
      edge_ns = tx_phase[p];
      forever begin
        #((edge_ns - now_ns()) * 1ns);
        if (!tx_clk_held) begin
          tx_clk[p] = ~tx_clk[p];
        end
        edge_ns += tx_period[p] / 2.0;
      end
    end
  end

  initial begin
    real edge_ns;
    wait (clocks_on);
    edge_ns = 1.3;
    forever begin
      #((edge_ns - now_ns()) * 1ns);
      scan_clk = ~scan_clk;
      if (scan_drives) begin
        core_clk = scan_clk;
        tx_clk   = {PORTS{scan_clk}};
      end
      edge_ns += 2.5;
    end
  end

  // ==========================================================================
  // Core-side checks
  // ==========================================================================

  int     core_low_cycles     = 0;
  longint release_cycle       = -1;
  int     first_row_after     = -1;
  int     first_command_after = -1;
  int     first_request_after = -1;
  real    last_core_edge      = 0.0;

  // The count moves on the falling edge, so every model reads one value per cycle
  always @(negedge core_clk) begin
    core_cycle++;
  end

  always @(posedge core_clk) begin
    last_core_edge = now_ns();
    core_low_cycles = (core_rst_n === 1'b0) ? core_low_cycles + 1 : 0;

    // Nothing is accepted while the core is in reset
    if (core_low_cycles > RESET_GRACE) begin
      if (rt_ready === 1'b1 || cmd_ready === 1'b1 || mm_req_ready === 1'b1 || mm_valid === 1'b1) begin
        bench_error($sformatf("core reset: rt_ready %b cmd_ready %b mm_req_ready %b mm_valid %b",
                              rt_ready, cmd_ready, mm_req_ready, mm_valid));
      end
      if ((|mm_slot_ready) === 1'b1 || (|sts_link_up) === 1'b1) begin
        bench_error($sformatf("core reset: mm_slot_ready %h sts_link_up %b", mm_slot_ready,
                              sts_link_up));
      end
    end

    // The first access after the reset is taken at once
    if (release_cycle >= 0 && core_rst_n === 1'b1) begin
      if (first_row_after < 0 && rt_valid && rt_ready === 1'b1) begin
        first_row_after = int'(core_cycle - release_cycle);
      end
      if (first_command_after < 0 && cmd_valid && cmd_ready === 1'b1) begin
        first_command_after = int'(core_cycle - release_cycle);
      end
      if (first_request_after < 0 && mm_req_valid && mm_req_ready === 1'b1) begin
        first_request_after = int'(core_cycle - release_cycle);
      end
      if (core_cycle - release_cycle == longint'(ACCESS_BOUND)) begin
        if (first_row_after < 0 || first_command_after < 0 || first_request_after < 0) begin
          bench_error($sformatf("core reset end: row %0d command %0d request %0d cycles (bound %0d)",
                                first_row_after, first_command_after, first_request_after,
                                ACCESS_BOUND));
        end else begin
          bench_note($sformatf("core reset end: row %0d command %0d request %0d cycles",
                               first_row_after, first_command_after, first_request_after));
        end
        release_cycle     = -1;
        router.hold_offer = 1'b0;
      end
    end
  end

  // A send slot freed by an acknowledge lets rows in again
  always @(posedge core_clk) begin
    if (board != null) begin
      board.slots_settle(now_ns());
      if (slot_watch && core_rst_n === 1'b1 && rt_valid && rt_ready === 1'b0
          && board.slots_held < SLOTS) begin
        bench_error($sformatf("rt_ready low with %0d of %0d send slots held", board.slots_held,
                              SLOTS));
      end
    end
  end

  // Status and ready flags are core_clk register outputs
  always @(sts_link_up or sts_lane_error or mm_slot_ready) begin
    if (clocks_on && core_rst_n === 1'b1 && now_ns() - last_core_edge > 0.4 * core_period_ns) begin
      bench_error("status output changed away from a core_clk edge");
    end
  end

  always @(sts_lane_error) begin
    if (clocks_on && (sts_lane_error & ~lane_error_allowed) !== 8'h0 && !$isunknown(sts_lane_error)
        && core_rst_n === 1'b1) begin
      bench_error($sformatf("sts_lane_error %b", sts_lane_error));
      lane_error_allowed = lane_error_allowed | sts_lane_error;
    end
  end

  // ==========================================================================
  // Configuration tasks
  // ==========================================================================

  function automatic void set_port_lanes(int port, real period, real skew_words);
    int  delay;
    real fraction;
    real applied;
    bit  whole;
    lane_period_ns[2*port]     = period;
    lane_period_ns[2*port + 1] = period;
    if (skew_words >= 0.0) begin
      delay    = int'($floor(skew_words));
      fraction = skew_words - real'(delay);
      peer[port].add_lane_delay[1] = delay;
    end else begin
      delay    = int'($ceil(-skew_words));
      fraction = real'(delay) + skew_words;
      peer[port].add_lane_delay[0] = delay;
    end

    // Lane edges stay 0.05 word apart, so that lane 1 never takes a word in
    // the step that queues it. A whole-word skew keeps the lanes in phase
    // instead, with one more word on both lanes. Lane 1 then never finds its
    // queue empty when both edges fall in one step, so the order of the two
    // lane processes cannot change the skew, and every port keeps the same
    // lag whichever lane is late.
    whole = delay > 0 && fraction == 0.0;
    if (whole) begin
      peer[port].add_lane_delay[0] = (skew_words < 0.0) ? delay + 1 : 1;
      peer[port].add_lane_delay[1] = (skew_words < 0.0) ? 1 : delay + 1;
    end
    if (fraction < 0.05 && !whole) begin
      fraction = 0.05;
    end
    if (fraction > 0.95) begin
      fraction = 0.95;
    end
    rx_phase[2*port + 1] = rx_phase[2*port] + fraction * period;

    applied = (skew_words >= 0.0) ? real'(delay) + fraction : real'(delay) - fraction;
    bench_note($sformatf("port %0d: lanes at %0.4f ns (%s ppm), lane %0d late by %0.2f words", port,
                         period, ppm_text(period), (skew_words >= 0.0) ? 2*port + 1 : 2*port, applied));
  endfunction

  function automatic string ppm_text(real period);
    if (period < 1.0) begin
      return $sformatf("+%0d", int'(ppm_of(period)));
    end
    return $sformatf("%0d", int'(ppm_of(period)));
  endfunction

  // Both lanes of a port come from one transmitter, so they change rate together
  function automatic void swap_lane_rates();
    real period;
    for (int p = 0; p < PORTS; p++) begin
      period                  = (lane_period_ns[2*p] < 1.0) ? SLOW_PERIOD : FAST_PERIOD;
      lane_period_ns[2*p]     = period;
      lane_period_ns[2*p + 1] = period;
      bench_note($sformatf("port %0d: lanes now at %0.4f ns (%s ppm)", p, period, ppm_text(period)));
    end
  endfunction

  function automatic void all_peers(bit send, int rows_low, int rows_high);
    for (int p = 0; p < PORTS; p++) begin
      peer[p].send_enable = send;
      peer[p].rows_low    = rows_low;
      peer[p].rows_high   = rows_high;
    end
  endfunction

  function automatic void relax_peers(real length_ns);
    for (int p = 0; p < PORTS; p++) begin
      peer[p].relax(length_ns);
    end
  endfunction

  // Checks that a reset relaxed come back once the links run again
  function automatic void settle_peers(logic [3:0] ports = 4'hF);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && peer[p].relaxed_until > now_ns() + 300.0) begin
        peer[p].relaxed_until = now_ns() + 300.0;
      end
    end
  endfunction

  task automatic wait_ns(real length_ns);
    #(length_ns * 1ns);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic command(logic [3:0] kind, logic [59:0] fields);
    router.commands.push_back({kind, fields});
  endtask

  task automatic wait_commands();
    while (router.commands.size() > 0 || cmd_valid) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_link(logic [3:0] ports, real limit_ns);
    real start;
    start = now_ns();
    while ((sts_link_up & ports) !== ports) begin
      if (now_ns() - start > limit_ns) begin
        bench_error($sformatf("links %b not up after %0.0f ns (sts_link_up %b)", ports, limit_ns,
                              sts_link_up));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A transmit side leaving reset opens with markers and restart words
  function automatic void expect_restart_words(logic [3:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        peer[p].restart_due = 1'b1;
      end
    end
  endfunction

  task automatic core_reset_begin();
    core_rst_n        = 1'b0;
    core_in_reset     = 1'b1;
    router.hold_offer = 1'b1;
    chunker.reset();
    board.engine_reset();
    relax_peers(LINK_BOUND_NS);
  endtask

  task automatic core_reset_end();
    core_rst_n          = 1'b1;
    core_in_reset       = 1'b0;
    expect_restart_words(4'hF);
    release_cycle       = core_cycle;
    first_row_after     = -1;
    first_command_after = -1;
    first_request_after = -1;
    relax_peers(LINK_BOUND_NS);
  endtask

  // Kind 0 core, 1 receive lane, 2 transmit port
  task automatic reset_pulse(int kind, int index, real length_ns);
    case (kind)
      0: core_reset_begin();
      1: rx_rst_n[index] = 1'b0;
      default: begin
        tx_rst_n[index] = 1'b0;
        peer[index].relax(LINK_BOUND_NS);
      end
    endcase
    wait_ns(length_ns);
    case (kind)
      0: core_reset_end();
      1: rx_rst_n[index] = 1'b1;
      default: begin
        tx_rst_n[index] = 1'b1;
        expect_restart_words(4'h1 << index);
      end
    endcase
  endtask

  // A lane or transmit reset takes the link down and it comes back
  task automatic check_link_restart(int port, real reset_length_ns);
    bit  down;
    real start;
    down  = 1'b0;
    start = now_ns();
    while (now_ns() - start < reset_length_ns + 40.0) begin
      @(posedge core_clk);
      down = down || sts_link_up[port] !== 1'b1;
    end
    if (!down) begin
      bench_error($sformatf("port %0d link stayed up through its reset", port));
    end
  endtask

  // A restart that may lose nothing must still deliver every chunk owed
  // when it began
  task automatic expect_delivery(logic [3:0] ports, tb_chunk owed [$], real limit_ns);
    real start;
    int  remaining;
    start     = now_ns();
    remaining = owed.size();
    while (remaining > 0 && now_ns() - start < limit_ns) begin
      wait_ns(20.0);
      remaining = 0;
      foreach (owed[i]) begin
        remaining += int'(!owed[i].delivered && !owed[i].maybe_lost);
      end
    end
    if (remaining > 0) begin
      bench_error($sformatf("ports %b: %0d chunks owed at the restart never arrived", ports,
                            remaining));
    end
  endtask

  task automatic lane_reset(int kind, int index, real length_ns);
    int      port;
    tb_chunk owed [$];
    port = (kind == 1) ? index / 2 : index;
    board.owed_now(port, owed);
    fork
      reset_pulse(kind, index, length_ns);
      check_link_restart(port, length_ns);
    join
    wait_link(4'h1 << port, LINK_BOUND_NS);
    settle_peers(4'h1 << port);
    expect_delivery(4'h1 << port, owed, LINK_BOUND_NS);
  endtask

  task automatic core_reset(real length_ns);
    reset_pulse(0, 0, length_ns);
    wait_link(4'hF, LINK_BOUND_NS);
    settle_peers();
  endtask

  // Power-on: resets held while every clock runs, released in random order
  task automatic power_on(bit shuffle);
    real release_at [13];
    real order_ns;
    clocks_on = 1'b1;
    for (int i = 0; i < 13; i++) begin
      release_at[i] = shuffle ? 40.0 + real'(random.range(0, 4000)) / 100.0 : 40.0;
    end
    order_ns = 0.0;
    while (order_ns < 90.0) begin
      wait_ns(0.25);
      order_ns = now_ns();
      if (core_rst_n === 1'b0 && order_ns >= release_at[0]) begin
        core_rst_n    = 1'b1;
        core_in_reset = 1'b0;
        expect_restart_words(4'hF);
      end
      for (int l = 0; l < LANES; l++) begin
        if (rx_rst_n[l] === 1'b0 && order_ns >= release_at[1 + l]) begin
          rx_rst_n[l] = 1'b1;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (tx_rst_n[p] === 1'b0 && order_ns >= release_at[9 + p]) begin
          tx_rst_n[p] = 1'b1;
          expect_restart_words(4'h1 << p);
        end
      end
    end
    relax_peers(LINK_BOUND_NS);
    wait_link(4'hF, LINK_BOUND_NS);
    settle_peers();
    bench_note($sformatf("links up, sts_link_up %b", sts_link_up));
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic traffic_on(int pattern);
    router.enable    = 1'b1;
    router.pattern   = pattern;
    router.rows_left = -1;
  endtask

  // Stop both sources, close every open chunk and wait for every chunk owed
  task automatic drain(real limit_ns);
    real start;
    bit  done;
    router.enable = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      peer[p].send_enable = 1'b0;
    end
    wait_cycles(4);
    command(4'd4, 60'hF);
    wait_commands();
    matmul.enable          = 1'b1;
    matmul.hold_releases   = 1'b0;
    matmul.release_spacing = 0;
    start = now_ns();
    done  = 1'b0;
    while (!done && now_ns() - start < limit_ns) begin
      wait_ns(50.0);
      done = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (board.send_owed(p) > 0 || board.receive_owed(p) > 0) begin
          done = 1'b0;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (board.send_owed(p) > 0) begin
        bench_error($sformatf("port %0d still owes %0d sent chunks", p, board.send_owed(p)));
      end
      if (board.receive_owed(p) > 0) begin
        bench_error($sformatf("port %0d still owes %0d received chunks", p, board.receive_owed(p)));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // The plusargs skew_words, rate_swap and crc_faults spoil the latency
  // conditions on purpose, so that their checks can be seen to fail.
  task automatic run_workload();
    real window_ns;
    real swap_ns;
    real tx_gbps;
    real rx_gbps;
    real skew_words;
    int  rate_swap;
    int  crc_faults;
    longint tx_words;
    longint rx_words;
    real settle_ns;
    if (!$value$plusargs("skew_words=%f", skew_words)) begin
      skew_words = SKEW_WORDS;
    end
    if (!$value$plusargs("rate_swap=%d", rate_swap)) begin
      rate_swap = 1;
    end
    if (!$value$plusargs("crc_faults=%d", crc_faults)) begin
      crc_faults = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD, (p < 2) ? skew_words : -skew_words);
    end
    all_peers(1'b1, 16, 16);
    if (crc_faults > 0) begin
      peer[0].nack_allowed = 1'b1;
      peer[0].corrupt_crc  = crc_faults;
    end
    matmul.early_percent = 50;
    power_on(1'b0);

    traffic_on(ROUND_ROBIN);
    window_ns       = 4000.0;
    window_start_ns = now_ns() + 800.0;
    window_end_ns   = window_start_ns + window_ns;

    // Every port spends half of the window at each lane rate
    swap_ns = window_start_ns + window_ns / 2.0;
    fork
      begin
        wait_ns(swap_ns - now_ns());
        if (rate_swap != 0) begin
          swap_lane_rates();
        end
      end
    join_none

    while (now_ns() < window_end_ns) begin
      wait_ns(250.0);
      router.pattern = (router.pattern == ROUND_ROBIN) ? RANDOM : ROUND_ROBIN;
    end

    // One destination: the send slots run out, and each acknowledge frees one.
    // Rows to other ports that were offered before the switch can still fill
    // the pair queue, which holds rt_ready low for a cycle with slots free, so
    // the slot watch starts 16 cycles after the switch.
    router.port_mask = 4'b0100;
    settle_ns        = 16.0 * core_period_ns;
    wait_ns(settle_ns);
    slot_watch       = 1'b1;
    wait_ns(1500.0 - settle_ns);
    slot_watch       = 1'b0;
    router.port_mask = 4'hF;
    drain(4000.0);

    tx_words = 0;
    rx_words = 0;
    for (int p = 0; p < PORTS; p++) begin
      tx_words += peer[p].transmit_words;
      rx_words += peer[p].receive_words;
    end
    tx_gbps = real'(tx_words) * 128.0 / window_ns;
    rx_gbps = real'(rx_words) * 128.0 / window_ns;
    $display("FIGURE window_start_ns %0.0f", window_start_ns);
    $display("FIGURE window_end_ns %0.0f", window_end_ns);
    $display("FIGURE tx_gbps %0.1f", tx_gbps);
    $display("FIGURE rx_gbps %0.1f", rx_gbps);
    $display("FIGURE ready_latency_cycles %0.2f", matmul.max_latency_cycles);
    if (tx_gbps < 490.0 || rx_gbps < 490.0) begin
      bench_error($sformatf("throughput below 490 Gb/s: tx %0.1f rx %0.1f", tx_gbps, rx_gbps));
    end
    check_latency_conditions();
    check_early_releases();
    send_orders();
  endtask

  // Releases given while their reads still ran must have been held
  function automatic void check_early_releases();
    bench_note($sformatf("%0d releases given early, %0d held, %0d due cycles waited", matmul.early_given,
                         matmul.releases_held, matmul.due_waits));
    if (matmul.early_given == 0 || matmul.releases_held == 0) begin
      bench_error($sformatf("%0d releases given early, %0d of them held", matmul.early_given,
                            matmul.releases_held));
    end
  endfunction

  // The latency figure stands only if every port was measured at both lane
  // rates and at the full skew, each chunk from its one transmission
  function automatic void check_latency_conditions();
    real expected;
    for (int p = 0; p < PORTS; p++) begin
      if (matmul.rate_samples[p][0] == 0 || matmul.rate_samples[p][1] == 0) begin
        bench_error($sformatf("port %0d: latency of %0d chunks at %s ppm and %0d at %s ppm", p,
                              matmul.rate_samples[p][0], ppm_text(FAST_PERIOD),
                              matmul.rate_samples[p][1], ppm_text(SLOW_PERIOD)));
      end
      expected = (p < 2) ? SKEW_WORDS : -SKEW_WORDS;
      if (matmul.skew_low[p] > matmul.skew_high[p] || matmul.skew_low[p] < expected - 0.01
          || matmul.skew_high[p] > expected + 0.01) begin
        bench_error($sformatf("port %0d: lane skew %0.3f to %0.3f words at the check words, not %0.2f",
                              p, matmul.skew_low[p], matmul.skew_high[p], expected));
      end
    end
    if (matmul.latency_resent > 0) begin
      bench_error($sformatf("%0d chunks sent more than once before their ready flag",
                            matmul.latency_resent));
    end
  endfunction

  task automatic run_crc();
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD, SKEW_SCALE * ((p % 2 == 0) ? 2.3 : -2.3));
      peer[p].marker_interval = 200;
      peer[p].replay_timeout  = 500;
      peer[p].nack_allowed    = 1'b1;
    end
    all_peers(1'b1, 1, 16);
    power_on(1'b0);
    traffic_on(RANDOM);
    wait_ns(400.0);

    // Negative acknowledges in both directions
    for (int p = 0; p < PORTS; p++) begin
      peer[p].corrupt_crc  = 1;
      peer[p].reject_frame = 1;
    end
    wait_ns(600.0);
    for (int p = 0; p < PORTS; p++) begin
      peer[p].corrupt_expert = 1;
      peer[p].reject_frame   = 1;
    end
    wait_ns(600.0);

    // Lost headers recovered by the replay timers
    command(4'd5, 60'd300);
    wait_commands();
    wait_ns(600.0);
    peer[0].lose_header    = 1;
    peer[1].corrupt_header = 1;
    peer[2].lose_header    = 1;
    peer[3].corrupt_header = 1;
    wait_ns(1500.0);

    // Dropped words, on both lanes and on one lane
    peer[0].drop_word         = 1;
    peer[1].drop_lane_word[0] = 1;
    peer[2].drop_lane_word[1] = 1;
    peer[3].drop_word         = 1;
    wait_ns(2500.0);

    // Headers that carry an older acknowledge than the filler words around
    // them, which short gaps place between frames. The roles of the lost and
    // corrupted headers change, so that every port meets both.
    for (int p = 0; p < PORTS; p++) begin
      peer[p].stale_headers = 1'b1;
      peer[p].gap_high      = 3;
    end
    wait_ns(600.0);
    peer[0].corrupt_header = 1;
    peer[1].lose_header    = 1;
    peer[2].lose_header    = 1;
    peer[3].lose_header    = 1;
    wait_ns(1500.0);
    resend_slots_held();
    drain(6000.0);
  endtask

  // Rows go to one port at a time, so that every send slot is held and a
  // freed slot is taken by the next chunk at once. A corrupted header,
  // followed by bad words from the peer, keeps the engine hunting past its
  // replay timeout, and it then replays frames that the peer has already
  // accepted. With a credit window of four these are the four frames after
  // the last acknowledge it took. The peer ends the hunt 60 or 75 ns after
  // the replay's first header, so that its acknowledge arrives while the
  // third of them is read.
  task automatic resend_slots_held();
    real release_ns [2] = '{60.0, 75.0};
    int  compared [PORTS];
    int  acked    [PORTS];
    int  total_compared;
    int  total_acked;
    int  replays;
    int  held;
    int  cycles;
    real start;
    for (int p = 0; p < PORTS; p++) begin
      peer[p].stale_headers = 1'b0;
      peer[p].credit_window = 4;
      compared[p]           = peer[p].resends_compared;
      acked[p]              = peer[p].resends_acked;
    end
    router.pattern = ROUND_ROBIN;

    for (int p = 0; p < PORTS; p++) begin
      router.port_mask = 4'h1 << p;
      wait_ns(200.0);
      foreach (release_ns[i]) begin
        replays                = peer[p].replays_seen;
        peer[p].corrupt_header = 1;
        peer[p].hold_hunt      = 1'b1;
        start                  = now_ns();
        while (peer[p].replays_seen == replays && now_ns() - start < 2000.0) begin
          @(posedge core_clk);
        end
        if (peer[p].replays_seen == replays) begin
          bench_error($sformatf("port %0d replayed no accepted frame while hunting", p));
        end

        // Slots freed by the port served before are taken at once, so
        // rt_ready stays low in most cycles
        held   = 0;
        cycles = 0;
        start  = now_ns();
        while (now_ns() - start < release_ns[i]) begin
          @(posedge core_clk);
          held   += int'(rt_valid && rt_ready === 1'b0);
          cycles += 1;
        end
        peer[p].hold_hunt = 1'b0;
        bench_note($sformatf("port %0d replay at %0.1f ns, rt_ready low in %0d of %0d cycles", p,
                             start, held, cycles));
        if (2 * held < cycles) begin
          bench_error($sformatf("port %0d: rt_ready low in only %0d of %0d cycles of its replay", p,
                                held, cycles));
        end

        // The next hunt waits for the end of this sync run
        wait_ns(100.0);
      end
    end
    router.port_mask = 4'hF;
    router.pattern   = RANDOM;
    wait_ns(300.0);

    // Counts
    total_compared = 0;
    total_acked    = 0;
    for (int p = 0; p < PORTS; p++) begin
      peer[p].credit_window = 8;
      compared[p]           = peer[p].resends_compared - compared[p];
      acked[p]              = peer[p].resends_acked - acked[p];
      total_compared       += compared[p];
      total_acked          += acked[p];
      $display("RESULT port %0d with every send slot held: %0d accepted frames resent, %0d acknowledged while read",
               p, compared[p], acked[p]);
      if (acked[p] == 0) begin
        bench_error($sformatf("port %0d: no accepted frame was acknowledged while it was read again", p));
      end
    end
    $display("FIGURE held_resends %0d", total_compared);
    $display("FIGURE held_resends_acked %0d", total_acked);
  endtask

  task automatic run_double();
    int lane;
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? SLOW_PERIOD : FAST_PERIOD, SKEW_SCALE * ((p % 2 == 0) ? -1.4 : 3.6));
      peer[p].marker_interval = 200;
      peer[p].replay_timeout  = 500;
      peer[p].nack_allowed    = 1'b1;
    end
    all_peers(1'b1, 4, 16);
    power_on(1'b0);
    traffic_on(ROUND_ROBIN);
    wait_ns(400.0);

    // A replay that fails again
    peer[0].reject_frame = 2;
    peer[1].reject_frame = 2;
    peer[2].corrupt_crc  = 2;
    peer[3].corrupt_crc  = 2;
    wait_ns(1200.0);

    // Receive lane reset while a header is on its pins, one lane of each port
    for (int p = 0; p < PORTS; p++) begin
      lane = 2 * p + random.range(0, 1);
      while (!peer_header_now(lane)) begin
        @(posedge rx_clk[lane]);
        wait_ns(0.05);
      end
      bench_note($sformatf("lane %0d reset during a header", lane));
      lane_reset(1, lane, 40.0);
      wait_ns(200.0);
    end
    wait_ns(400.0);
    drain(6000.0);
  endtask

  function automatic bit peer_header_now(int lane);
    case (lane / 2)
      0: return u_peer0.header_on_lane[lane % 2] >= now_ns() - 0.2;
      1: return u_peer1.header_on_lane[lane % 2] >= now_ns() - 0.2;
      2: return u_peer2.header_on_lane[lane % 2] >= now_ns() - 0.2;
      default: return u_peer3.header_on_lane[lane % 2] >= now_ns() - 0.2;
    endcase
  endfunction

  task automatic run_credit();
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD, SKEW_SCALE * (1.5));
      peer[p].credit_window   = 1 << p;
      peer[p].marker_interval = 300;
    end
    all_peers(1'b1, 8, 16);
    matmul.skewed_release  = 1'b1;
    matmul.release_spacing = 48;
    matmul.reread_percent  = 20;
    matmul.ready_percent   = 70;
    power_on(1'b0);
    traffic_on(RANDOM);
    for (int i = 0; i < 20; i++) begin
      wait_ns(real'(random.range(60, 240)));
      command(4'd4, 60'(random.range(1, 15)));
    end
    wait_ns(500.0);
    matmul.bogus_releases = 2;
    matmul.bogus_reads    = 2;
    wait_ns(500.0);
    drain(8000.0);
    for (int p = 0; p < PORTS; p++) begin
      bench_note($sformatf("port %0d most ready slots %0d", p, matmul.max_ready[p]));
    end
    if (matmul.max_ready[0] < RECEIVE_QUOTA && matmul.max_ready[1] < RECEIVE_QUOTA
        && matmul.max_ready[2] < RECEIVE_QUOTA && matmul.max_ready[3] < RECEIVE_QUOTA) begin
      bench_error("no port reached its receive quota");
    end
    slow_transmit();
  endtask

  task automatic run_tails();
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD, SKEW_SCALE * (-2.2 + real'(p)));
      peer[p].rows_cycle      = 1'b1;
      peer[p].gap_low         = 0;
      peer[p].gap_high        = 7;
      peer[p].marker_interval = 400;
    end
    all_peers(1'b1, 1, 16);
    matmul.ready_percent = 90;
    matmul.early_percent = 30;
    power_on(1'b0);

    command(4'd2, 60'd4);
    router.last_percent = 3;
    traffic_on(RANDOM);
    window_start_ns = now_ns() + 500.0;
    window_end_ns   = window_start_ns + 800.0;
    wait_ns(1500.0);
    check_link_use();
    command(4'd2, 60'd16);
    router.last_percent = 0;
    for (int i = 0; i < 12; i++) begin
      wait_ns(real'(random.range(40, 160)));
      command(4'd4, 60'(random.range(1, 15)));
    end
    while (phases_covered() < 128 && now_ns() < 9000.0) begin
      wait_ns(200.0);
    end
    drain(6000.0);
    report_phases();
    check_early_releases();
  endtask

  // Rows are offered in every cycle, so every port has chunks queued and its
  // frames should follow each other without gaps. Three quarters of the
  // transmit cycles is a loose floor.
  task automatic check_link_use();
    real cycles;
    cycles = (window_end_ns - window_start_ns) / tx_period[0];
    for (int p = 0; p < PORTS; p++) begin
      bench_note($sformatf("port %0d sent frame words in %0d of %0.0f cycles", p,
                           peer[p].frame_link_words, cycles));
      if (real'(peer[p].frame_link_words) < 0.75 * cycles) begin
        bench_error($sformatf("port %0d sent frame words in only %0d of %0.0f cycles", p,
                              peer[p].frame_link_words, cycles));
      end
    end
  endtask

  task automatic run_skew();
    set_port_lanes(0, FAST_PERIOD, SKEW_MAX);
    set_port_lanes(1, SLOW_PERIOD, -SKEW_MAX);
    set_port_lanes(2, FAST_PERIOD, -SKEW_MAX);
    set_port_lanes(3, SLOW_PERIOD, SKEW_MAX);
    for (int p = 0; p < PORTS; p++) begin
      peer[p].marker_interval = 200;
      peer[p].replay_timeout  = 500;
    end
    all_peers(1'b1, 8, 16);
    power_on(1'b0);
    traffic_on(RANDOM);
    wait_ns(1500.0);
    if (sts_lane_error !== 8'h0) begin
      bench_error($sformatf("lane error at the tolerated skew: %b", sts_lane_error));
    end

    // Beyond the tolerance, the late lane of every port flagged
    lane_error_allowed = 8'hFF;
    for (int p = 0; p < PORTS; p++) begin
      peer[p].nack_allowed = 1'b1;
    end
    peer[0].add_lane_delay[1] = 2;
    peer[1].add_lane_delay[0] = 3;
    peer[2].add_lane_delay[0] = 2;
    peer[3].add_lane_delay[1] = 2;
    wait_ns(1500.0);
    expect_lane_errors(8'b1001_0110);

    // A lane reset with the skew still too large fails alignment again
    rx_rst_n[3] = 1'b0;
    wait_ns(RESET_MIN_NS);
    rx_rst_n[3] = 1'b1;
    wait_ns(600.0);
    if (sts_link_up[1] !== 1'b0) begin
      bench_error("port 1 link came up with a skew beyond the tolerance");
    end

    // Back within tolerance, the links recover, and only a core reset
    // clears the flags
    peer[0].drop_lane_word[1] = 2;
    peer[1].drop_lane_word[0] = 3;
    peer[2].drop_lane_word[0] = 2;
    peer[3].drop_lane_word[1] = 2;
    wait_link(4'hF, LINK_BOUND_NS);
    wait_ns(800.0);
    clear_lane_errors();

    // The other lane late
    peer[0].add_lane_delay[0] = 13;
    peer[1].add_lane_delay[1] = 13;
    peer[2].add_lane_delay[1] = 13;
    peer[3].add_lane_delay[0] = 13;
    wait_ns(1500.0);
    expect_lane_errors(8'b0110_1001);
    peer[0].drop_lane_word[0] = 13;
    peer[1].drop_lane_word[1] = 13;
    peer[2].drop_lane_word[1] = 13;
    peer[3].drop_lane_word[0] = 13;
    wait_link(4'hF, LINK_BOUND_NS);
    wait_ns(800.0);
    clear_lane_errors();
    lane_error_allowed = 8'h0;
    wait_ns(400.0);
    drift_port0();
    drain(6000.0);
    check_marker_periods();
    marker_in_data();
  endtask

  // Lane 1 of port 0 runs 600 ppm slower than lane 0 while the link is
  // locked, so the skew grows past the tolerance without a marker ever
  // falling out of step
  task automatic drift_port0();
    lane_error_allowed   = 8'h02;
    peer[0].nack_allowed = 1'b1;
    lane_period_ns[1]    = SLOW_PERIOD;
    wait_ns(DRIFT_NS);
    lane_period_ns[1]    = FAST_PERIOD;
    wait_ns(100.0);
    expect_lane_errors(8'b0000_0010);

    // The skew stays beyond the tolerance, so alignment must keep failing
    repeat (200) begin
      @(posedge core_clk);
      if (sts_link_up[0] !== 1'b0) begin
        bench_error("port 0 link up with lane 1 beyond the tolerated skew");
        break;
      end
    end

    // Back within tolerance
    peer[0].drop_lane_word[1] = 2;
    wait_link(4'h1, LINK_BOUND_NS);
    wait_ns(300.0);
    clear_lane_errors();
    lane_error_allowed = 8'h0;
    wait_ns(300.0);
  endtask

  task automatic expect_lane_errors(logic [7:0] late);
    if ((sts_lane_error & late) !== late) begin
      bench_error($sformatf("skew beyond tolerance not flagged: sts_lane_error %b, late lanes %b",
                            sts_lane_error, late));
    end
    bench_note($sformatf("sts_lane_error %b", sts_lane_error));
  endtask

  task automatic clear_lane_errors();
    core_reset(40.0);
    if (sts_lane_error !== 8'h0) begin
      bench_error($sformatf("sts_lane_error %b after a core reset", sts_lane_error));
    end
  endtask

  task automatic run_config();
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD, SKEW_SCALE * (0.5 + real'(p)));
      peer[p].marker_interval = 300;
    end
    all_peers(1'b1, 2, 16);
    power_on(1'b0);
    traffic_on(ROUND_ROBIN);
    wait_ns(300.0);

    // Chunk size, valid and ignored values
    command(4'd2, 60'd4);
    wait_ns(300.0);
    command(4'd2, 60'd7);
    command(4'd2, 60'd18);
    command(4'd2, 60'd0);
    wait_ns(200.0);
    command(4'd2, 60'd2);
    wait_ns(200.0);
    command(4'd2, 60'd10);

    // Expert map: group 0 to port 3 reversed, group 3 to port 0
    command(4'd3, {18'h0, 2'd0, 5'b11_000, 5'b11_001, 5'b11_010, 5'b11_011,
                   5'b11_100, 5'b11_101, 5'b11_110, 5'b11_111});
    command(4'd3, {18'h0, 2'd3, 5'b00_111, 5'b00_110, 5'b00_101, 5'b00_100,
                   5'b00_011, 5'b00_010, 5'b00_001, 5'b00_000});
    wait_ns(400.0);

    // Closes, unknown types and a window move while rows stream
    for (int i = 0; i < 10; i++) begin
      command(4'd4, 60'(random.range(0, 15)));
      if (i % 3 == 0) begin
        command(4'(random.range(6, 15)), 60'h0FF_FFFF);
      end
      wait_ns(real'(random.range(20, 90)));
    end
    command(4'd0, 60'hF);
    command(4'd1, 60'h48D_1000);
    wait_ns(500.0);

    // Window move with the matmul port idle
    matmul.enable = 1'b0;
    wait_ns(100.0);
    command(4'd1, 60'hFFF_FC00);
    wait_commands();
    wait_cycles(8);
    matmul.enable = 1'b1;
    wait_ns(300.0);

    // Replay timeout: 300 applies, 100 is ignored
    command(4'd5, 60'd300);
    command(4'd5, 60'd100);
    wait_commands();
    wait_ns(500.0);
    peer[1].lose_header = 1;
    wait_ns(800.0);
    command(4'd3, {18'h0, 2'd0, 5'b00_111, 5'b00_110, 5'b00_101, 5'b00_100,
                   5'b00_011, 5'b00_010, 5'b00_001, 5'b00_000});
    command(4'd2, 60'd16);
    wait_ns(400.0);
    drain(6000.0);
    if (peer[1].timed_replays_checked == 0) begin
      bench_error("replay timeout was not exercised");
    end
  endtask

  task automatic run_resets();
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD, SKEW_SCALE * ((p % 2 == 0) ? 1.3 : -4.7));
      peer[p].marker_interval = 150;
    end
    all_peers(1'b1, 6, 16);
    power_on(1'b0);
    traffic_on(RANDOM);
    wait_ns(400.0);

    bench_note("core reset");
    core_reset(40.0);
    wait_ns(300.0);
    for (int l = 0; l < LANES; l++) begin
      bench_note($sformatf("receive reset, lane %0d", l));
      lane_reset(1, l, 40.0);
      wait_ns(150.0);
    end
    for (int p = 0; p < PORTS; p++) begin
      bench_note($sformatf("transmit reset, port %0d", p));
      lane_reset(2, p, 40.0);
      wait_ns(150.0);
    end
    bench_note("transmit resets across the filler toggle period");
    fork
      toggle_resets(0);
      toggle_resets(1);
      toggle_resets(2);
      toggle_resets(3);
    join
    drain(6000.0);
    scan_clocks();
  endtask

  // The core flips the filler toggle every eight cycles from its reset on.
  // Each port takes two releases half a toggle period apart, at a phase of
  // its own, so that one of the two finds the toggle at 1.
  task automatic toggle_resets(int port);
    for (int k = 0; k < 2; k++) begin
      do begin
        @(posedge core_clk);
      end while (core_cycle % 16 != longint'(2 * port + 8 * k));
      lane_reset(2, port, 40.0);
    end
  endtask

  task automatic run_reset_min();
    core_phase_ns = 0.1 + real'(random.range(0, 900)) / 1000.0;
    for (int p = 0; p < PORTS; p++) begin
      rx_phase[2*p] = real'(random.range(0, 990)) / 1000.0;
      tx_phase[p]   = real'(random.range(0, 990)) / 1000.0;
      set_port_lanes(p, random.chance(50) ? FAST_PERIOD : SLOW_PERIOD,
                     SKEW_SCALE * (real'(random.range(-550, 550)) / 100.0));
      peer[p].marker_interval = 150;
    end
    u_router.rt_data     = random.row();
    u_router.rt_expert   = 5'(random.range(0, 31));
    u_router.cmd_data    = {random.next(), random.next()};
    u_matmul.mm_req_slot = 5'(random.range(0, 31));
    u_matmul.mm_rel_slot = 5'(random.range(0, 31));
    all_peers(1'b1, 1, 16);
    power_on(1'b1);
    traffic_on(RANDOM);
    wait_ns(300.0);

    // Each reset alone
    bench_note("minimum core reset");
    core_reset(RESET_MIN_NS);
    wait_ns(150.0);
    for (int l = 0; l < LANES; l++) begin
      lane_reset(1, l, RESET_MIN_NS);
      wait_ns(100.0);
    end
    for (int p = 0; p < PORTS; p++) begin
      lane_reset(2, p, RESET_MIN_NS);
      wait_ns(100.0);
    end

    // Every reset together
    bench_note("minimum resets together");
    core_reset_begin();
    rx_rst_n = '0;
    tx_rst_n = '0;
    wait_ns(RESET_MIN_NS);
    rx_rst_n = '1;
    tx_rst_n = '1;
    core_reset_end();
    wait_link(4'hF, LINK_BOUND_NS);
    settle_peers();
    wait_ns(300.0);
    drain(6000.0);
  endtask

  task automatic run_reset_sweep();
    real offset;
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD, SKEW_SCALE * ((p % 2 == 0) ? 2.6 : -0.8));
      peer[p].marker_interval = 150;
    end
    all_peers(1'b1, 8, 16);
    power_on(1'b0);
    router.last_percent = 20;
    traffic_on(ROUND_ROBIN);
    wait_ns(300.0);

    // Receive reset of lane 0 and transmit reset of port 2 swept together
    for (int k = 0; k < 12; k++) begin
      offset = real'(k) * 1.125;
      fork
        begin
          wait_check_word(0);
          wait_ns(offset);
          lane_reset(1, 0, RESET_MIN_NS);
        end
        begin
          wait_engine_header(2);
          wait_ns(offset);
          lane_reset(2, 2, RESET_MIN_NS);
        end
      join
      wait_ns(100.0);
    end

    // Core reset swept across a frame arriving on port 1
    for (int k = 0; k < 3; k++) begin
      wait_check_word(2);
      wait_ns(real'(k) * 2.3);
      core_reset(RESET_MIN_NS);
      wait_ns(150.0);
    end
    drain(6000.0);
  endtask

  task automatic wait_check_word(int lane);
    real start;
    start = now_ns();
    while (now_ns() - start < 3000.0) begin
      @(posedge rx_clk[lane]);
      wait_ns(0.05);
      case (lane / 2)
        0: if (u_peer0.check_on_lane[lane % 2] >= now_ns() - 0.2) return;
        1: if (u_peer1.check_on_lane[lane % 2] >= now_ns() - 0.2) return;
        2: if (u_peer2.check_on_lane[lane % 2] >= now_ns() - 0.2) return;
        default: if (u_peer3.check_on_lane[lane % 2] >= now_ns() - 0.2) return;
      endcase
    end
    bench_error($sformatf("no check word on lane %0d", lane));
  endtask

  task automatic wait_engine_header(int port);
    real start;
    start = now_ns();
    while (now_ns() - start < 3000.0) begin
      @(posedge tx_clk[port]);
      wait_ns(0.05);
      case (port)
        0: if (u_peer0.header_time >= now_ns() - 0.2) return;
        1: if (u_peer1.header_time >= now_ns() - 0.2) return;
        2: if (u_peer2.header_time >= now_ns() - 0.2) return;
        default: if (u_peer3.header_time >= now_ns() - 0.2) return;
      endcase
    end
    bench_error($sformatf("no header from port %0d", port));
  endtask

  task automatic run_restart();
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD, SKEW_SCALE * ((p % 2 == 0) ? -3.2 : 4.4));
      peer[p].marker_interval    = 150;
      peer[p].nack_allowed       = 1'b1;
      peer[p].renumber_sent_only = 1'b1;
    end
    all_peers(1'b1, 4, 16);
    power_on(1'b0);
    traffic_on(RANDOM);
    wait_ns(400.0);

    peer_restart(4'b0001, 1'b0);
    peer_restart(4'b0010, 1'b1);
    wait_link(4'hF, LINK_BOUND_NS);
    wait_ns(400.0);
    peer_restart(4'b0100, 1'b1);
    wait_ns(20.0);
    peer_restart(4'b1000, 1'b0);
    wait_link(4'hF, LINK_BOUND_NS);
    wait_ns(400.0);

    // Both ends restart at once: a peer with a transmit reset, then every
    // peer with renumber together with a core reset
    peer_restart(4'b0100, 1'b0);
    lane_reset(2, 2, 40.0);
    wait_ns(400.0);
    peer_restart(4'b1111, 1'b1);
    core_reset(40.0);
    wait_ns(400.0);
    restart_unsent();

    // Then the same link on a round trip of about 300 ns
    restart_late();
    restart_late_others();
  endtask

  task automatic peer_restart(logic [3:0] ports, bit renumber);
    tb_chunk owed [$];
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        board.owed_now(p, owed);
        peer[p].restart_renumber = renumber;
        peer[p].restart_request  = 1'b1;
      end
    end
    wait_ns(5.0);
    if (!renumber) begin
      fork
        expect_delivery(ports, owed, LINK_BOUND_NS);
      join_none
    end
  endtask

  // ==========================================================================
  // Restarts on a long link
  // ==========================================================================

  task automatic wait_engine_word(int port, logic [7:0] kind, real limit_ns);
    logic [127:0] word;
    real          start;
    start = now_ns();
    while (now_ns() - start < limit_ns) begin
      @(posedge tx_clk[port]);
      wait_ns(0.05);
      word = {tx_data[2*port + 1], tx_data[2*port]};
      if (is_link_word(word) && word[127:120] == kind) begin
        return;
      end
    end
    bench_error($sformatf("no %h word from port %0d within %0.0f ns", kind, port, limit_ns));
  endtask

  // Core reset with every peer sending old idle words and headers until it
  // takes a renumber request
  task automatic late_core_reset(real length_ns);
    for (int p = 0; p < PORTS; p++) begin
      peer[p].old_words_from = now_ns();
    end
    core_reset_begin();
    wait_ns(length_ns);
    core_reset_end();
    for (int p = 0; p < PORTS; p++) begin
      peer[p].engine_reset_ns = now_ns();
    end
  endtask

  // Chunks each way on one port after a restart
  task automatic wait_chunks(int port, int count, real limit_ns);
    int  sent;
    int  read;
    real start;
    sent  = board.sent_total[port];
    read  = board.read_total[port];
    start = now_ns();
    while (board.sent_total[port] - sent < count || board.read_total[port] - read < count) begin
      if (now_ns() - start > limit_ns) begin
        bench_error($sformatf("port %0d: %0d chunks sent and %0d read in %0.0f ns, not %0d",
                              port, board.sent_total[port] - sent, board.read_total[port] - read,
                              limit_ns, count));
        return;
      end
      wait_ns(20.0);
    end
  endtask

  // Peer 0 sent old words, and every engine port left request. The other
  // peers may take the engine's first request before they send any.
  task automatic check_late_restart(string step, int old_words [PORTS], int holds [PORTS]);
    if (peer[0].old_words_sent == old_words[0]) begin
      bench_error($sformatf("%s: peer 0 sent no old word", step));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (peer[p].requests_held == holds[p]) begin
        bench_error($sformatf("%s: port %0d never left request", step, p));
      end
    end
    bench_note($sformatf("%s: old words %0d %0d %0d %0d", step,
                         peer[0].old_words_sent - old_words[0],
                         peer[1].old_words_sent - old_words[1],
                         peer[2].old_words_sent - old_words[2],
                         peer[3].old_words_sent - old_words[3]));
  endtask

  task automatic restart_late();
    tb_chunk owed [$];
    int      old_words [PORTS];
    int      holds [PORTS];
    int      failed;
    peer[0].add_lane_delay[0] += LATE_WORDS;
    peer[0].add_lane_delay[1] += LATE_WORDS;
    peer[0].receive_delay      = LATE_WORDS;
    wait_ns(600.0);

    // Transmit reset through a frame. Old words acknowledge the cut frame,
    // so an engine that took them in request would never resend it. After a
    // core reset nothing has been sent, and the restart word that ends
    // request overwrites every field, so only this step shows a field taken.
    bench_note("transmit reset with old words in flight");
    wait_engine_word(0, WORD_HEADER, 2000.0);
    wait_ns(12.0);
    old_words[0] = peer[0].old_words_sent;
    failed       = peer[0].frames_failed;
    board.owed_now(0, owed);
    peer[0].old_words_from = now_ns();
    reset_pulse(2, 0, 40.0);
    wait_link(4'h1, LINK_BOUND_NS);
    settle_peers(4'h1);
    expect_delivery(4'h1, owed, LINK_BOUND_NS);
    if (peer[0].old_words_sent == old_words[0] || peer[0].frames_failed == failed) begin
      bench_error($sformatf("transmit reset: %0d old words, %0d frames cut",
                            peer[0].old_words_sent - old_words[0],
                            peer[0].frames_failed - failed));
    end else begin
      bench_note($sformatf("transmit reset: %0d old words, %0d frames cut",
                           peer[0].old_words_sent - old_words[0], peer[0].frames_failed - failed));
    end
    wait_ns(300.0);

    // Case a: the core reset follows the engine's first idle word, while
    // the peer's confirm words are still in flight
    bench_note("case a: core reset after a transmit reset");
    wait_engine_word(0, WORD_HEADER, 2000.0);
    reset_pulse(2, 0, 40.0);
    wait_engine_word(0, WORD_IDLE, LINK_BOUND_NS);
    for (int p = 0; p < PORTS; p++) begin
      old_words[p] = peer[p].old_words_sent;
      holds[p]     = peer[p].requests_held;
    end
    late_core_reset(40.0);
    wait_chunks(0, 16, 6000.0);
    wait_link(4'hF, LINK_BOUND_NS);
    settle_peers();
    check_late_restart("case a", old_words, holds);

    // Case b: the core reset comes 80 confirm words after the engine took
    // the peer's renumber request. The peer can find sync on them and run,
    // while its renumber requests are still in flight.
    bench_note("case b: core reset during a peer restart with renumber");
    peer_restart(4'b0001, 1'b1);
    wait_engine_word(0, WORD_CONFIRM, 2000.0);
    wait_ns(80.0);
    for (int p = 0; p < PORTS; p++) begin
      old_words[p] = peer[p].old_words_sent;
      holds[p]     = peer[p].requests_held;
    end
    late_core_reset(40.0);
    wait_chunks(0, 16, 6000.0);
    wait_link(4'hF, LINK_BOUND_NS);
    settle_peers();
    check_late_restart("case b", old_words, holds);
    drain(6000.0);
  endtask

  // ==========================================================================
  // Old words on the other long links
  // ==========================================================================

  // The transmit reset of restart_late, on ports 1 to 3 together
  task automatic restart_late_others();
    for (int p = 1; p < PORTS; p++) begin
      peer[p].add_lane_delay[0] += LATE_WORDS;
      peer[p].add_lane_delay[1] += LATE_WORDS;
      peer[p].receive_delay      = LATE_WORDS;
    end
    all_peers(1'b1, 4, 16);
    traffic_on(RANDOM);
    wait_ns(600.0);
    fork
      old_words_reset(1);
      old_words_reset(2);
      old_words_reset(3);
    join
    drain(6000.0);
  endtask

  task automatic old_words_reset(int port);
    tb_chunk owed [$];
    int      old_words;
    int      failed;
    wait_engine_word(port, WORD_HEADER, 2000.0);
    wait_ns(12.0);
    old_words = peer[port].old_words_sent;
    failed    = peer[port].frames_failed;
    board.owed_now(port, owed);
    peer[port].old_words_from = now_ns();
    reset_pulse(2, port, 40.0);
    wait_link(4'h1 << port, LINK_BOUND_NS);
    settle_peers(4'h1 << port);
    expect_delivery(4'h1 << port, owed, LINK_BOUND_NS);
    if (peer[port].old_words_sent == old_words || peer[port].frames_failed == failed) begin
      bench_error($sformatf("port %0d transmit reset: %0d old words, %0d frames cut", port,
                            peer[port].old_words_sent - old_words,
                            peer[port].frames_failed - failed));
    end else begin
      bench_note($sformatf("port %0d transmit reset: %0d old words, %0d frames cut", port,
                           peer[port].old_words_sent - old_words, peer[port].frames_failed - failed));
    end
  endtask

  // ==========================================================================
  // Fields after a renumber
  // ==========================================================================

  // Peer core resets, each with a receive lane reset of the port that
  // outlasts the peer's 512 cycles in request. The port realigns on the
  // peer's restart markers, so each case starts its peer's markers one word
  // later than the last, and the port takes the renumbering request one lane
  // word later against the core clock.
  localparam int  RENUMBER_CASES   = 8;
  localparam real RENUMBER_LANE_NS = 580.0;
  localparam real RENUMBER_WATCH   = 600.0;

  function automatic logic [7:0] peer_engine_ack(int port);
    case (port)
      0: return u_peer0.engine_ack;
      1: return u_peer1.engine_ack;
      2: return u_peer2.engine_ack;
      default: return u_peer3.engine_ack;
    endcase
  endfunction

  task automatic run_renumber_fields();
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD,
                     SKEW_SCALE * ((p % 2 == 0) ? 1.7 : -2.3));
      peer[p].hold_request      = 1'b1;
      peer[p].renumber_watch_ns = RENUMBER_WATCH;
    end
    all_peers(1'b1, 1, 8);
    power_on(1'b0);
    traffic_on(RANDOM);
    wait_ns(300.0);

    fork
      renumber_cases(0);
      renumber_cases(1);
      renumber_cases(2);
      renumber_cases(3);
    join

    for (int p = 0; p < PORTS; p++) begin
      $display("RESULT port %0d renumbers: %0d cases, %0d words checked, %0d wrong, %0d with new frames acknowledged",
               p, peer[p].renumber_cases, peer[p].renumber_words, peer[p].renumber_wrong,
               peer[p].renumber_acked);
      if (peer[p].renumber_acked < RENUMBER_CASES) begin
        bench_error($sformatf("port %0d acknowledged new frames after %0d of %0d renumbers", p,
                              peer[p].renumber_acked, RENUMBER_CASES));
      end
    end
    drain(6000.0);

    for (int p = 0; p < PORTS; p++) begin
      peer[p].hold_request         = 1'b0;
      peer[p].renumber_watch_ns    = 0.0;
      peer[p].restart_marker_words = -1;
    end
  endtask

  task automatic renumber_cases(int port);
    int  lane;
    real lead;
    real length;
    real released;
    real start;
    int  closed;
    for (int k = 0; k < RENUMBER_CASES; k++) begin
      lane   = 2 * port + k % 2;
      lead   = real'((7 * k + 3 * port) % 21);
      length = RENUMBER_LANE_NS + 35.0 * real'(port);
      peer[port].restart_marker_words = RENUMBER_CASES * port + k;

      // Acknowledge well away from FF
      start = now_ns();
      while (seq_distance(8'hFF, peer_engine_ack(port)) < 4 && now_ns() - start < 2000.0) begin
        wait_ns(10.0);
      end

      // Lane reset during the peer's core reset, held for 560 ns or more.
      // The peer's requests, with renumber, begin at the end of its reset,
      // and the lane leaves reset a fixed time later.
      do begin
        @(posedge core_clk);
      end while (core_cycle % 8 != 0);
      closed = peer[port].renumber_cases;
      wait_ns(lead);
      rx_rst_n[lane] = 1'b0;
      wait_ns(RESET_MIN_NS - lead);
      peer[port].restart_renumber = 1'b1;
      peer[port].restart_request  = 1'b1;
      wait_ns(length - RESET_MIN_NS);
      rx_rst_n[lane] = 1'b1;
      released = now_ns();

      start = now_ns();
      while (peer[port].renumber_cases == closed && now_ns() - start < LINK_BOUND_NS) begin
        wait_ns(20.0);
      end
      if (peer[port].renumber_cases == closed) begin
        bench_error($sformatf("port %0d sent no confirm after the reset of lane %0d", port, lane));
        continue;
      end
      if (peer[port].renumber_confirm_ns < released) begin
        bench_error($sformatf("port %0d confirmed the renumbering request %0.1f ns before lane %0d left reset",
                              port, released - peer[port].renumber_confirm_ns, lane));
      end
      bench_note($sformatf("port %0d: lane %0d reset %0.1f ns into the peer's reset, for %0.1f ns, peer markers from word %0d, first confirm %0.1f ns after",
                           port, lane, lead, length - lead, peer[port].restart_marker_words,
                           peer[port].renumber_confirm_ns - released));
    end
  endtask

  // ==========================================================================
  // Slow transmit clocks
  // ==========================================================================

  // 1 ns is the fastest transmit period, and a slower source is allowed. At
  // 2 ns the builders wait on their FIFOs, so the send buffers fill and every
  // stream runs out of word credits.
  localparam real SLOW_TX_PERIOD = 2.0;

  task automatic slow_transmit();
    bench_note($sformatf("transmit clocks at %0.1f ns", SLOW_TX_PERIOD));
    for (int p = 0; p < PORTS; p++) begin
      tx_period[p]          = SLOW_TX_PERIOD;
      peer[p].credit_window = MAX_UNACKED;
    end
    traffic_on(ROUND_ROBIN);
    wait_ns(1500.0);
    drain(6000.0);
  endtask

  // ==========================================================================
  // Marker periods
  // ==========================================================================

  // A marker falls due 896 cycles after the last one on a running link and
  // 64 cycles after it during a restart. Without frames, markers are thus
  // 897 cycles apart between idle words and 65 between restart words.
  localparam int RUN_MARKER_PERIOD     = 897;
  localparam int RESTART_MARKER_PERIOD = 65;

  // A core reset restarts every port for at least 512 core cycles, and the
  // links then stay idle
  task automatic check_marker_periods();
    bench_note("marker periods through a core reset");
    fork
      core_reset(40.0);
      marker_periods(0);
      marker_periods(1);
      marker_periods(2);
      marker_periods(3);
    join
  endtask

  task automatic marker_periods(int port);
    logic [127:0] word;
    logic [127:0] previous;
    int           cycles;
    int           since;
    int           expected;
    int           restart_periods;
    int           run_periods;
    previous        = '0;
    cycles          = 0;
    since           = -1;
    restart_periods = 0;
    run_periods     = 0;
    while (run_periods < 2 && cycles < 4 * MARKER_SPACING) begin
      @(posedge tx_clk[port]);
      wait_ns(0.05);
      cycles++;
      word = {tx_data[2*port + 1], tx_data[2*port]};
      if (word === MARKER_WORD) begin
        // The word before the marker shows which interval applied. Markers
        // sent in place of restart words before the first fields do not
        // restart the interval, so only a marker after a link word starts one.
        if (since >= 0 && is_link_word(previous)) begin
          expected = (previous[127:120] == WORD_IDLE) ? RUN_MARKER_PERIOD : RESTART_MARKER_PERIOD;
          if (since != expected) begin
            bench_error($sformatf("port %0d markers %0d cycles apart after %h words, not %0d", port,
                                  since, previous[127:120], expected));
          end
          if (expected == RUN_MARKER_PERIOD) begin
            run_periods++;
          end else begin
            restart_periods++;
          end
        end
        since = is_link_word(previous) ? 1 : -1;
      end else if (is_link_word(word) && word[127:120] != WORD_HEADER) begin
        since = (since >= 0) ? since + 1 : -1;
      end else begin
        since = -1;
      end
      previous = word;
    end
    if (restart_periods < 2 || run_periods < 2) begin
      bench_error($sformatf("port %0d: %0d restart and %0d run marker periods in %0d cycles", port,
                            restart_periods, run_periods, cycles));
    end else begin
      bench_note($sformatf("port %0d: %0d restart and %0d run marker periods", port,
                           restart_periods, run_periods));
    end
  endtask

  // ==========================================================================
  // Alignment marker in frame data
  // ==========================================================================

  localparam real MARKER_LIMIT_NS = 2500.0;

  // Lanes of a data word holding the marker value
  localparam int MARKER_LOWER = 1;
  localparam int MARKER_UPPER = 2;
  localparam int MARKER_BOTH  = 3;

  function automatic string marker_text(int port, int lanes, int data_word);
    case (lanes)
      MARKER_LOWER: return $sformatf("marker on lane %0d alone of data word %0d", 2 * port,
                                     data_word);
      MARKER_UPPER: return $sformatf("marker on lane %0d alone of data word %0d", 2 * port + 1,
                                     data_word);
      default:      return $sformatf("marker on both lanes of data word %0d", data_word);
    endcase
  endfunction

  // Data word w of a frame is bits 128(w % 4) and up of row w / 4
  function automatic void place_marker(ref logic [511:0] rows [2], input int data_word,
                                       input int lanes);
    if (lanes != MARKER_UPPER) begin
      rows[data_word / 4][128 * (data_word % 4) +: 64] = MARKER_LANE;
    end
    if (lanes != MARKER_LOWER) begin
      rows[data_word / 4][128 * (data_word % 4) + 64 +: 64] = MARKER_LANE;
    end
  endfunction

  // Two-row chunk in the peer's row format, tagged ahead of its offer
  function automatic tb_chunk peer_chunk(int port, int tag, int data_word, int lanes);
    tb_chunk      chunk;
    logic [511:0] rows [2];
    chunk = new(port);
    for (int r = 0; r < 2; r++) begin
      rows[r]       = random.row();
      rows[r][31:0] = {10'h2A5, 2'(port), 4'(r), 16'(tag)};
    end
    if (data_word >= 0) begin
      place_marker(rows, data_word, lanes);
    end
    for (int r = 0; r < 2; r++) begin
      chunk.add_row(rows[r], 3'(random.range(0, 7)));
    end
    return chunk;
  endfunction

  function automatic void queue_chunk(int port, tb_chunk chunk);
    case (port)
      0: u_peer0.waiting.push_back(chunk);
      1: u_peer1.waiting.push_back(chunk);
      2: u_peer2.waiting.push_back(chunk);
      default: u_peer3.waiting.push_back(chunk);
    endcase
  endfunction

  function automatic int queued_chunks(int port);
    case (port)
      0: return u_peer0.waiting.size();
      1: return u_peer1.waiting.size();
      2: return u_peer2.waiting.size();
      default: return u_peer3.waiting.size();
    endcase
  endfunction

  // Router rows to every port, the marker value in one data word of each
  // chunk. Each chunk must reach its peer.
  task automatic marker_rows_out(int data_word [PORTS], int lanes [PORTS]);
    trace_item_t  item;
    int           experts [$];
    int           sent [PORTS];
    logic [511:0] rows [2];
    bit           done;
    real          start;

    for (int p = 0; p < PORTS; p++) begin
      sent[p] = board.sent_total[p];
      void'(chunker.experts_of_port(p, experts));
      rows[0] = random.row();
      rows[1] = random.row();
      place_marker(rows, data_word[p], lanes[p]);
      for (int r = 0; r < 2; r++) begin
        item.is_command = 1'b0;
        item.command    = '0;
        item.expert     = 5'(experts[r]);
        item.last       = p == PORTS - 1 && r == 1;
        item.data       = rows[r];
        router.trace.push_back(item);
      end
      bench_note($sformatf("port %0d: router chunk with the %s", p,
                           marker_text(p, lanes[p], data_word[p])));
    end

    start = now_ns();
    done  = 1'b0;
    while (!done && now_ns() - start < MARKER_LIMIT_NS) begin
      @(posedge core_clk);
      done = router.trace.size() == 0;
      for (int p = 0; p < PORTS; p++) begin
        done = done && board.sent_total[p] > sent[p];
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (board.sent_total[p] == sent[p]) begin
        bench_error($sformatf("port %0d router chunk (%s) never landed at the peer in %0.0f ns",
                              p, marker_text(p, lanes[p], data_word[p]), MARKER_LIMIT_NS));
      end
    end
    if (done) begin
      bench_note($sformatf("router chunks landed at every peer in %0.1f ns", now_ns() - start));
    end
  endtask

  // A marker chunk and a plain one behind it, each to land from its first
  // sending with no replay, negative acknowledge or link drop
  task automatic marker_chunks_in(int port, int data_word, int lanes);
    tb_chunk chunks [2];
    int      tag;
    int      replays;
    int      nacks;
    bit      dropped;
    real     start;
    string   what;

    tag       = board.offered[port].size() + queued_chunks(port);
    chunks[0] = peer_chunk(port, tag, data_word, lanes);
    chunks[1] = peer_chunk(port, tag + 1, -1, 0);
    replays   = peer[port].timer_replays;
    nacks     = peer[port].engine_nack_changes;
    what      = marker_text(port, lanes, data_word);
    bench_note($sformatf("port %0d: peer chunk tag %0d with the %s, tag %0d behind it", port, tag,
                         what, tag + 1));
    queue_chunk(port, chunks[0]);
    queue_chunk(port, chunks[1]);

    start   = now_ns();
    dropped = 1'b0;
    while (!(chunks[0].delivered && chunks[1].delivered) && now_ns() - start < MARKER_LIMIT_NS) begin
      @(posedge core_clk);
      dropped = dropped || sts_link_up[port] !== 1'b1;
    end

    for (int c = 0; c < 2; c++) begin
      if (!chunks[c].delivered) begin
        bench_error($sformatf("port %0d chunk tag %0d (%s) never landed in %0.0f ns, %0d sendings",
                              port, tag + c, (c == 0) ? what : "behind the marker chunk",
                              MARKER_LIMIT_NS, chunks[c].sendings));
      end else if (chunks[c].sendings != 1) begin
        bench_error($sformatf("port %0d chunk tag %0d (%s) landed after %0d sendings", port,
                              tag + c, (c == 0) ? what : "behind the marker chunk",
                              chunks[c].sendings));
      end
    end
    if (peer[port].timer_replays != replays || peer[port].engine_nack_changes != nacks) begin
      bench_error($sformatf("port %0d: %0d timed replays and %0d negative acknowledges", port,
                            peer[port].timer_replays - replays,
                            peer[port].engine_nack_changes - nacks));
    end
    if (dropped) begin
      bench_error($sformatf("port %0d link dropped with the %s", port, what));
    end
    if (chunks[0].delivered && chunks[1].delivered) begin
      bench_note($sformatf("port %0d: both chunks landed in %0.1f ns", port, now_ns() - start));
    end
  endtask

  // The links are idle at the skew of run_skew. Router rows go out first, so
  // that a link lost to a chunk coming in cannot hold them back.
  task automatic marker_in_data();
    bench_note("marker value in frame data");
    marker_rows_out('{7, 2, 2, 4}, '{MARKER_UPPER, MARKER_UPPER, MARKER_LOWER, MARKER_LOWER});
    marker_rows_out('{0, 5, 3, 7}, '{MARKER_BOTH, MARKER_BOTH, MARKER_BOTH, MARKER_BOTH});

    // Loopback keeps the peers from making chunks of their own, and no
    // engine frame is due to return while these are out
    for (int p = 0; p < PORTS; p++) begin
      peer[p].loopback    = 1'b1;
      peer[p].send_enable = 1'b1;
    end
    fork
      marker_chunks_in(0, 7, MARKER_UPPER);
      marker_chunks_in(1, 2, MARKER_UPPER);
      marker_chunks_in(2, 2, MARKER_LOWER);
      marker_chunks_in(3, 2, MARKER_BOTH);
    join
    for (int p = 0; p < PORTS; p++) begin
      peer[p].loopback    = 1'b0;
      peer[p].send_enable = 1'b0;
    end
  endtask

  // ==========================================================================
  // Test mode clocks
  // ==========================================================================

  // Recovered lane clocks stop without a line signal, so they are held low
  // while test_mode selects scan_clk. The core and transmit pins follow
  // scan_clk, so that the models' edge checks still hold. Each lane then
  // holds an idle word, which both lanes of a port must take in step, and
  // the lane and transmit resets must have no effect. scan_en stays 0,
  // because the netlists shift their scan flops with it. Every reset is
  // applied once the clocks run again.
  //
  // The clock pins are driven through the generators and never forced. The
  // simulator reads a forced variable through a shadow copy, which starts
  // from random bits in runs with random initial values (the gate-level
  // ones). That gave some lanes an extra rx_clk edge at 0 ns and moved the
  // peer skew by a word, also in runs that never reach this phase.
  localparam int TEST_CYCLES = 64;

  function automatic int peer_since_marker(int port);
    case (port)
      0: return u_peer0.since_marker;
      1: return u_peer1.since_marker;
      2: return u_peer2.since_marker;
      default: return u_peer3.since_marker;
    endcase
  endfunction

  function automatic int peer_same_words(int port);
    case (port)
      0: return u_peer0.same_words;
      1: return u_peer1.same_words;
      2: return u_peer2.same_words;
      default: return u_peer3.same_words;
    endcase
  endfunction

  // The late lane of a port shows older words for as many words as the
  // skew, so the last words sent must be one idle word repeated, with no
  // marker among them
  function automatic bit lanes_hold_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (peer_since_marker(p) < int'(SKEW_WORDS) + 3 || peer_same_words(p) < int'(SKEW_WORDS) + 3) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic scan_clocks();
    bench_note("test mode with the lane clocks stopped");
    do begin
      @(negedge scan_clk);
    end while (!lanes_hold_idle());

    core_clk_held = 1'b1;
    tx_clk_held   = 1'b1;
    rx_clk_held   = 1'b1;
    rx_clk        = '0;
    tx_clk        = {PORTS{scan_clk}};
    core_clk      = scan_clk;
    scan_drives   = 1'b1;
    test_mode     = 1'b1;

    rx_rst_n = '0;
    tx_rst_n = '0;
    repeat (TEST_CYCLES / 2) @(posedge scan_clk);
    rx_rst_n = '1;
    tx_rst_n = '1;
    repeat (TEST_CYCLES / 2) @(posedge scan_clk);
    if (sts_link_up !== 4'hF || sts_lane_error !== 8'h0) begin
      bench_error($sformatf("test mode: sts_link_up %b sts_lane_error %b", sts_link_up,
                            sts_lane_error));
    end

    // The core clock comes back first. A lane or transmit edge ahead of the
    // first core edge would move its pointer twice between two samples,
    // because in test mode every synchronizer samples in step with its source.
    @(negedge scan_clk);
    scan_drives   = 1'b0;
    test_mode     = 1'b0;
    core_clk_held = 1'b0;
    repeat (4) @(posedge core_clk);
    tx_clk_held   = 1'b0;
    rx_clk_held   = 1'b0;

    // Every reset is applied after shift mode, as at power-up (interface
    // specification, section 7). A port's lanes can restart a word apart,
    // so their alignment is not kept across the stopped clocks.
    core_reset_begin();
    rx_rst_n = '0;
    tx_rst_n = '0;
    wait_ns(40.0);
    rx_rst_n = '1;
    tx_rst_n = '1;
    core_reset_end();
    wait_link(4'hF, LINK_BOUND_NS);
    settle_peers();
    if (sts_lane_error !== 8'h0) begin
      bench_error($sformatf("after test mode and the resets: sts_lane_error %b", sts_lane_error));
    end
  endtask

  // ==========================================================================
  // Renumber with chunks not yet sent
  // ==========================================================================

  // Peer 0 restarts with renumber at these times after a header from port 0.
  // A frame takes 66 words, so the six cover its length.
  localparam real RENUMBER_OFFSETS [6] = '{0.0, 11.0, 22.0, 33.0, 44.0, 55.0};

  // Every row goes to port 0, so its send slots fill and its frames go back
  // to back with more chunks fetched behind them
  task automatic restart_unsent();
    int lost;
    int missing;
    bench_note("renumber with frames fetched and not yet sent");
    lost    = board.lost_total[0];
    missing = board.missing_total[0];
    router.port_mask = 4'b0001;
    traffic_on(ROUND_ROBIN);
    wait_ns(1000.0);

    foreach (RENUMBER_OFFSETS[i]) begin
      renumber_unsent(RENUMBER_OFFSETS[i]);
    end
    bench_note($sformatf("port 0: %0d chunks lost as allowed, %0d lost that were never sent",
                         board.lost_total[0] - lost, board.missing_total[0] - missing));
    router.port_mask = 4'hF;
    traffic_on(RANDOM);
  endtask

  task automatic renumber_unsent(real offset_ns);
    tb_chunk owed [$];
    string   lost;
    real     start;
    wait_engine_header(0);
    wait_ns(offset_ns);
    foreach (board.expected[0][i]) begin
      owed.push_back(board.expected[0][i]);
    end
    if (owed.size() < MAX_UNACKED) begin
      bench_error($sformatf("renumber %0.0f ns after a header: only %0d chunks queued for port 0",
                            offset_ns, owed.size()));
      return;
    end
    peer[0].renumber_frames = -1;
    peer_restart(4'b0001, 1'b1);

    start = now_ns();
    while (peer[0].renumber_frames < 0 || sts_link_up[0] !== 1'b1) begin
      if (now_ns() - start > LINK_BOUND_NS) begin
        bench_error($sformatf("port 0 not back %0.0f ns after the renumber", LINK_BOUND_NS));
        return;
      end
      @(posedge core_clk);
    end
    bench_note($sformatf("renumber %0.0f ns after a header: peer accepted frame %0d, %s %0d, %0d %s",
                         offset_ns, peer[0].renumber_accepted,
                         "port 0 headers at the pins up to frame", peer[0].renumber_header,
                         peer[0].renumber_frames, "may be lost"));

    // Every chunk owed is either delivered, dropped after it was sent, or
    // passed over by a later chunk
    start = now_ns();
    while (renumber_pending(owed) > 0 && now_ns() - start < LINK_BOUND_NS) begin
      wait_ns(20.0);
    end
    lost = "";
    foreach (owed[i]) begin
      if (!owed[i].delivered && !owed[i].maybe_lost) begin
        lost = {lost, $sformatf(" %0d", owed[i].tag)};
      end
    end
    bench_note($sformatf("renumber %0.0f ns after a header: chunks %0d to %0d owed, %0d delivered",
                         offset_ns, owed[0].tag, owed[owed.size() - 1].tag, delivered_of(owed)));
    if (lost != "") begin
      bench_error($sformatf("renumber %0.0f ns after a header: port 0 never sent chunks%s",
                            offset_ns, lost));
    end
  endtask

  function automatic int renumber_pending(tb_chunk owed [$]);
    int pending;
    pending = 0;
    foreach (owed[i]) begin
      if (!owed[i].delivered && !owed[i].maybe_lost
          && board.expected[0].size() > 0 && owed[i].tag >= board.expected[0][0].tag) begin
        pending++;
      end
    end
    return pending;
  endfunction

  function automatic int delivered_of(tb_chunk owed [$]);
    int delivered;
    delivered = 0;
    foreach (owed[i]) begin
      delivered += int'(owed[i].delivered);
    end
    return delivered;
  endfunction

  // ==========================================================================
  // Send throughput by order of destinations
  // ==========================================================================

  // The rotation is measured over 16,000 cycles, the other orders over
  // 4,000 cycles each. Each window starts after the queues have taken up
  // the new order.
  localparam int  ROTATION_CYCLES = 16000;
  localparam int  ORDER_CYCLES    = 4000;
  localparam real ORDER_SETTLE_NS = 500.0;
  localparam real SEND_TARGET     = 490.0;

  bit     ready_watch    = 1'b0;
  longint watch_rows     = 0;
  longint ready_low_free = 0;
  longint ready_low_full = 0;

  always @(posedge core_clk) begin
    if (ready_watch && board != null) begin
      board.slots_settle(now_ns());
      if (rt_valid && rt_ready === 1'b1) begin
        watch_rows++;
      end else if (rt_valid && board.slots_held < SLOTS) begin
        ready_low_free++;
      end else if (rt_valid) begin
        ready_low_full++;
      end
    end
  end

  // Follows the workload on its lanes and peers. The window figures of the
  // workload are printed before this starts, because each window here
  // restarts the word counts.
  task automatic send_orders();
    real gbps;
    bench_note("send throughput by order of destinations");

    // Experts 0, 8, 16 and 24 go to ports 0 to 3 under the reset map
    router.expert_order = '{0, 8, 16, 24};
    traffic_on(IN_ORDER);
    measure_send("ports 0 1 2 3 in turn", "rotation_tx_gbps", ROTATION_CYCLES, gbps);
    if (ready_low_free > 0) begin
      bench_error($sformatf("rt_ready low in %0d of %0d cycles with a send slot free (ports 0 1 2 3 in turn)",
                            ready_low_free, ROTATION_CYCLES));
    end

    router.expert_order = '{0, 0, 8, 8, 16, 16, 24, 24};
    measure_send("ports 0 0 1 1 2 2 3 3 in turn", "pairs_tx_gbps", ORDER_CYCLES, gbps);

    router.pattern = RANDOM;
    measure_send("random experts", "random_tx_gbps", ORDER_CYCLES, gbps);
    drain(4000.0);
  endtask

  task automatic measure_send(string order, string figure, int cycles, output real gbps);
    real    window_ns;
    longint words;
    router.order_index = 0;
    window_ns          = real'(cycles) * core_period_ns;
    window_start_ns    = now_ns() + ORDER_SETTLE_NS;
    window_end_ns      = window_start_ns + window_ns;
    for (int p = 0; p < PORTS; p++) begin
      peer[p].transmit_words = 0;
    end
    wait_ns(ORDER_SETTLE_NS);

    watch_rows     = 0;
    ready_low_free = 0;
    ready_low_full = 0;
    ready_watch    = 1'b1;
    wait_ns(window_end_ns - now_ns());
    ready_watch    = 1'b0;

    // Frames still on the lanes carry words of the window
    wait_ns(200.0);
    words = 0;
    for (int p = 0; p < PORTS; p++) begin
      words += peer[p].transmit_words;
    end
    gbps = real'(words) * 128.0 / window_ns;
    $display("FIGURE %s %0.1f", figure, gbps);
    $display("RESULT send %0.1f Gb/s, rows to %s: %0.3f rows a cycle, rt_ready low in %0d cycles %s, %0d %s",
             gbps, order, real'(watch_rows) / real'(cycles), ready_low_free, "with a send slot free",
             ready_low_full, "with every slot held");
    if (gbps < SEND_TARGET) begin
      bench_error($sformatf("send %0.1f Gb/s with rows to %s, below %0.0f Gb/s", gbps, order,
                            SEND_TARGET));
    end
  endtask

  // ==========================================================================
  // Directed case from the reference model
  // ==========================================================================

  localparam int TRACE_DEPTH = 512;
  localparam int FRAME_DEPTH = 2048;
  localparam int MM_DEPTH    = 512;

  logic [527:0] trace_image [TRACE_DEPTH];
  logic [135:0] frame_image [FRAME_DEPTH];
  logic [607:0] mm_image    [MM_DEPTH];

  task automatic run_directed();
    trace_item_t item;
    int          count;
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD, SKEW_SCALE * (1.7));
      peer[p].keep_frames = 1'b1;
      peer[p].loopback    = 1'b1;
    end
    all_peers(1'b0, 16, 16);
    matmul.ordered_check = 1'b1;
    // Entries past the end of a file keep the value F in their kind field
    for (int i = 0; i < TRACE_DEPTH; i++) begin
      trace_image[i] = '1;
    end
    for (int i = 0; i < FRAME_DEPTH; i++) begin
      frame_image[i] = '1;
    end
    for (int i = 0; i < MM_DEPTH; i++) begin
      mm_image[i] = '1;
    end
    $readmemh({cases_dir, "/directed_trace.hex"}, trace_image);
    $readmemh({cases_dir, "/directed_frames.hex"}, frame_image);
    $readmemh({cases_dir, "/directed_mm.hex"}, mm_image);
    count = 0;
    for (int i = 0; i < TRACE_DEPTH && trace_image[i][527:524] inside {4'd1, 4'd2}; i++) begin
      item.is_command = trace_image[i][527:524] == 4'd2;
      item.last       = trace_image[i][520];
      item.expert     = trace_image[i][516:512];
      item.data       = trace_image[i][511:0];
      item.command    = trace_image[i][63:0];
      router.trace.push_back(item);
      count++;
    end
    if (count == 0) begin
      bench_error({"no directed trace in ", cases_dir});
      return;
    end
    power_on(1'b0);

    // Every frame must leave before the peers send anything back
    while (router.trace.size() > 0) begin
      @(posedge core_clk);
    end
    drain(4000.0);
    compare_frames();

    // The peers return each chunk, and the matmul port must show them
    all_peers(1'b1, 16, 16);
    wait_ns(1500.0);
    drain(4000.0);
    compare_matmul();
    release_cases();
  endtask

  task automatic compare_frames();
    int port;
    int index [PORTS];
    int words;
    for (int p = 0; p < PORTS; p++) begin
      index[p] = 0;
    end
    words = 0;
    for (int i = 0; i < FRAME_DEPTH && frame_image[i][135:132] inside {4'd1, 4'd2, 4'd3}; i++) begin
      port = int'(frame_image[i][129:128]);
      if (index[port] >= peer_frame_words(port)) begin
        bench_error($sformatf("port %0d sent %0d frame words, the model %0d or more", port,
                              index[port], index[port] + 1));
        return;
      end
      if (peer_frame_word(port, index[port]) !== frame_image[i][127:0]) begin
        bench_error($sformatf("port %0d frame word %0d is %h, the model gives %h", port,
                              index[port], peer_frame_word(port, index[port]),
                              frame_image[i][127:0]));
      end
      index[port]++;
      words++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (index[p] != peer_frame_words(p)) begin
        bench_error($sformatf("port %0d sent %0d frame words, the model %0d", p,
                              peer_frame_words(p), index[p]));
      end
    end
    bench_note($sformatf("directed case: %0d frame words match the model", words));
  endtask

  function automatic int peer_frame_words(int port);
    case (port)
      0: return u_peer0.kept_words.size();
      1: return u_peer1.kept_words.size();
      2: return u_peer2.kept_words.size();
      default: return u_peer3.kept_words.size();
    endcase
  endfunction

  function automatic logic [127:0] peer_frame_word(int port, int index);
    case (port)
      0: return u_peer0.kept_words[index];
      1: return u_peer1.kept_words[index];
      2: return u_peer2.kept_words[index];
      default: return u_peer3.kept_words[index];
    endcase
  endfunction

  // Model rows: port, rows, row, expert, counts, data
  task automatic compare_matmul();
    int      port;
    int      row;
    int      seen [PORTS];
    int      rows_checked;
    tb_chunk chunk;
    for (int p = 0; p < PORTS; p++) begin
      seen[p] = 0;
    end
    rows_checked = 0;
    for (int i = 0; i < MM_DEPTH && mm_image[i][607:604] == 4'd1; i++) begin
      port = int'(mm_image[i][601:600]);
      row  = int'(mm_image[i][587:584]);
      if (row == 0) begin
        seen[port]++;
      end
      chunk = board.lookup(port, seen[port] - 1);
      if (chunk == null || !chunk.delivered) begin
        bench_error($sformatf("port %0d chunk %0d of the model never reached the matmul port",
                              port, seen[port] - 1));
        continue;
      end
      if (chunk.rows != int'(mm_image[i][596:592]) || chunk.counts() !== mm_image[i][551:512]
          || chunk.expert[row] !== mm_image[i][578:576] || chunk.data[row] !== mm_image[i][511:0]) begin
        bench_error($sformatf("port %0d chunk %0d row %0d differs from the model", port,
                              seen[port] - 1, row));
      end
      rows_checked++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (board.offered[p].size() != seen[p]) begin
        bench_error($sformatf("port %0d returned %0d chunks, the model %0d", p,
                              board.offered[p].size(), seen[p]));
      end
    end
    bench_note($sformatf("directed case: %0d matmul rows match the model", rows_checked));
  endtask

  // ==========================================================================
  // Release cases
  // ==========================================================================

  // Place of a release relative to its read
  localparam int AT_ACCEPT     = 0;
  localparam int AFTER_ACCEPT  = 1;
  localparam int AT_FIRST_ROW  = 2;
  localparam int AT_MIDDLE_ROW = 3;
  localparam int AT_LAST_ROW   = 4;
  localparam int AFTER_LAST    = 5;

  // A slot freed while its rows are held back is reserved again and takes
  // a new frame within about 100 cycles, so 400 cycles let that frame
  // overwrite the rows still owed.
  localparam int REFILL_HOLD   = 400;
  localparam int ROW_HOLD      = 150;
  localparam int CASE_CYCLES   = 4000;
  localparam longint REFILL_CYCLES = 1000;
  localparam int BLOCKERS      = 5;

  // A held release takes effect three cycles after its last protecting row
  localparam longint HELD_DELAY = 3;

  string  case_name = "";
  int     blockers [$];

  // Credit limit that each peer last took from the engine. It moves only
  // when a slot is reserved to the port.
  logic [7:0] credit_mark  [PORTS];
  bit         credit_watch [PORTS];
  longint     credit_moved [PORTS];

  function automatic logic [7:0] peer_credit(int port);
    case (port)
      0: return u_peer0.engine_credit;
      1: return u_peer1.engine_credit;
      2: return u_peer2.engine_credit;
      default: return u_peer3.engine_credit;
    endcase
  endfunction

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (credit_watch[p] && credit_moved[p] < 0 && peer_credit(p) !== credit_mark[p]) begin
        credit_moved[p] = core_cycle;
      end
    end
  end

  function automatic void mark_credit(int port);
    credit_mark[port]  = peer_credit(port);
    credit_moved[port] = -1;
    credit_watch[port] = 1'b1;
  endfunction

  // A reservation of the slot shows at the peer no earlier than it is made
  function automatic void check_credit(int port, int slot, longint effect);
    if (credit_moved[port] >= 0 && credit_moved[port] < effect + 2) begin
      bench_error($sformatf("%s: port %0d credit limit moved in cycle %0d, slot %0d reserved before cycle %0d",
                            case_name, port, credit_moved[port], slot, effect + 2));
    end
    credit_watch[port] = 1'b0;
  endfunction

  // ==========================================================================
  // Port steps
  // ==========================================================================

  // Returns in the second half of the next cycle, with that cycle's values
  // settled. What is set then drives the cycle after it.
  task automatic next_cycle();
    @(negedge core_clk);
    wait_ns(0.05);
  endtask

  function automatic bit request_taken(int slot);
    return mm_req_valid && mm_req_ready === 1'b1 && int'(mm_req_slot) == slot;
  endfunction

  function automatic bit row_taken(int slot);
    return mm_valid === 1'b1 && mm_ready && int'(mm_slot) == slot;
  endfunction

  function automatic bit row_waiting(int slot);
    return mm_valid === 1'b1 && !mm_ready && int'(mm_slot) == slot;
  endfunction

  function automatic bit release_given(int slot);
    return mm_rel_valid && int'(mm_rel_slot) == slot;
  endfunction

  // Every port holds slots 8p to 8p+7, since each port stays at its quota
  // and a freed slot goes back to the port that held it
  function automatic int next_ready(int port);
    foreach (u_matmul.ready_queue[i]) begin
      if (u_matmul.ready_queue[i] / 8 == port) begin
        return u_matmul.ready_queue[i];
      end
    end
    return -1;
  endfunction

  // No reservation of the port is pending once all of its slots are ready
  task automatic port_full(int port);
    int cycles;
    cycles = 0;
    while (mm_slot_ready[8*port +: 8] !== 8'hFF && cycles < CASE_CYCLES) begin
      next_cycle();
      cycles++;
    end
    if (mm_slot_ready[8*port +: 8] !== 8'hFF) begin
      bench_error($sformatf("%s: slots of port %0d not all ready (%b)", case_name, port,
                            mm_slot_ready[8*port +: 8]));
    end
  endtask

  task automatic accept_read(int slot, output longint accepted);
    accepted = -1;
    matmul.script_request = slot;
    for (int cycles = 0; cycles < 200; cycles++) begin
      next_cycle();
      if (request_taken(slot)) begin
        accepted = core_cycle;
        return;
      end
    end
    bench_error($sformatf("%s: read of slot %0d not accepted", case_name, slot));
  endtask

  task automatic read_whole(int slot);
    longint accepted;
    accept_read(slot, accepted);
    matmul.script_ready = 1'b1;
    for (int cycles = 0; cycles < 200; cycles++) begin
      next_cycle();
      if (row_taken(slot) && mm_last === 1'b1) begin
        matmul.script_ready = 1'b0;
        return;
      end
    end
    matmul.script_ready = 1'b0;
    bench_error($sformatf("%s: read of slot %0d gave no last row", case_name, slot));
  endtask

  task automatic wait_until(longint cycle);
    while (core_cycle < cycle) begin
      next_cycle();
    end
  endtask

  // The flag is still 1 in cycle effect+1 and 0 in cycle effect+2
  function automatic void expect_fall(int slot, longint effect);
    if (u_matmul.fall_at[slot] != effect + 2) begin
      bench_error($sformatf("%s: slot %0d ready flag fell in cycle %0d, not %0d (release taking effect in cycle %0d)",
                            case_name, slot, u_matmul.fall_at[slot], effect + 2, effect));
    end
  endfunction

  function automatic void expect_given(int slot, longint given, longint wanted, string where);
    if (given != wanted) begin
      bench_error($sformatf("%s: release of slot %0d given in cycle %0d, not %s (cycle %0d)", case_name,
                            slot, given, where, wanted));
    end
  endfunction

  // The freed slot takes a new frame of its port, which then stays ready
  task automatic expect_refill(int slot, int watch, output longint refill);
    longint start;
    start  = core_cycle;
    refill = -1;
    while (mm_slot_ready[slot] !== 1'b1 && core_cycle - start < REFILL_CYCLES) begin
      next_cycle();
    end
    if (mm_slot_ready[slot] !== 1'b1) begin
      bench_error($sformatf("%s: slot %0d not filled again within %0d cycles of its release", case_name,
                            slot, REFILL_CYCLES));
      return;
    end
    refill = core_cycle;
    repeat (watch) begin
      next_cycle();
      if (mm_slot_ready[slot] !== 1'b1) begin
        bench_error($sformatf("%s: slot %0d filled again in cycle %0d but not ready in cycle %0d",
                              case_name, slot, refill, core_cycle));
        return;
      end
    end
  endtask

  // ==========================================================================
  // One read, one release
  // ==========================================================================

  // The rows wait hold cycles after the acceptance and, after a release
  // given at a row, after cycles more. With again set, a second release of
  // the slot follows at the middle row, or in the two cycles after the
  // first one when that one comes after the last row.
  task automatic release_case(string name, int port, int where, int hold, int after, bit again);
    int     slot;
    int     ignored;
    int     joined;
    longint accepted;
    longint given;
    longint last_row;
    longint effect;
    longint wanted;
    longint refill;
    bit     streaming;
    bit     target;
    int     wait_left;

    case_name = name;
    port_full(port);
    slot = next_ready(port);
    if (slot < 0) begin
      bench_error($sformatf("%s: no ready slot of port %0d", name, port));
      return;
    end
    mark_credit(port);
    joined  = matmul.releases_joined;
    ignored = matmul.releases_ignored;
    given   = -1;
    matmul.script_ready = 1'b0;

    // A release with the request is given in the cycle of its acceptance,
    // since the idle port takes a request at once
    if (where == AT_ACCEPT) begin
      matmul.script_release = slot;
      accept_read(slot, accepted);
      given = release_given(slot) ? accepted : -1;
    end else begin
      accept_read(slot, accepted);
      if (where == AFTER_ACCEPT) begin
        matmul.script_release = slot;
      end
    end

    wait_left = hold;
    streaming = where <= AFTER_ACCEPT;
    last_row  = -1;
    for (int cycles = 0; last_row < 0 && cycles < CASE_CYCLES; cycles++) begin
      next_cycle();
      if (release_given(slot) && given < 0) begin
        given = core_cycle;
      end
      if (row_taken(slot) && mm_last === 1'b1) begin
        last_row = core_cycle;
        break;
      end
      if (again && where != AFTER_LAST && row_taken(slot) && mm_row == 4'(mm_rows / 2)) begin
        matmul.script_release = slot;
      end
      matmul.script_ready = 1'b0;
      if (wait_left > 0) begin
        wait_left--;
      end else if (streaming) begin
        matmul.script_ready = 1'b1;
      end else if (row_waiting(slot)) begin
        matmul.script_ready = 1'b1;
        target = (where == AT_FIRST_ROW && mm_first === 1'b1)
              || (where == AT_MIDDLE_ROW && mm_row == 4'(mm_rows / 2))
              || (where == AT_LAST_ROW && mm_last === 1'b1);
        if (target) begin
          matmul.script_release = slot;
          wait_left = after;
          streaming = 1'b1;
        end
      end
    end
    matmul.script_ready = 1'b0;
    if (last_row < 0) begin
      bench_error($sformatf("%s: no last row of slot %0d", name, slot));
      return;
    end

    if (where == AFTER_LAST) begin
      matmul.script_release = slot;
      next_cycle();
      given = release_given(slot) ? core_cycle : -1;
      if (again) begin
        matmul.script_release = slot;
        next_cycle();
        matmul.script_release = slot;
        next_cycle();
      end
    end
    wait_until(last_row + HELD_DELAY + 3);

    // Interface specification, section 5.1: a held release takes effect in
    // cycle l+3, and one given in the cycle after the last row in l+1
    wanted = (where == AFTER_LAST) ? last_row + 1 : last_row + HELD_DELAY;
    effect = u_matmul.effect_at[slot];
    case (where)
      AT_ACCEPT:     expect_given(slot, given, accepted, "at the acceptance");
      AFTER_ACCEPT:  expect_given(slot, given, accepted + 1, "the cycle after the acceptance");
      AT_FIRST_ROW:  expect_given(slot, given, u_matmul.first_row_at[slot], "at the first row");
      AT_MIDDLE_ROW: begin
        if (given <= u_matmul.first_row_at[slot] || given >= last_row) begin
          bench_error($sformatf("%s: release of slot %0d given in cycle %0d, not between its first row %0d and last row %0d",
                                name, slot, given, u_matmul.first_row_at[slot], last_row));
        end
      end
      AT_LAST_ROW:   expect_given(slot, given, last_row, "at the last row");
      default:       expect_given(slot, given, last_row + 1, "the cycle after the last row");
    endcase
    if (effect != wanted) begin
      bench_error($sformatf("%s: release of slot %0d predicted to take effect in cycle %0d, not %0d",
                            name, slot, effect, wanted));
    end
    if (u_matmul.release_held[slot] != (where != AFTER_LAST)) begin
      bench_error($sformatf("%s: release of slot %0d %s", name, slot,
                            (where == AFTER_LAST) ? "held" : "not held"));
    end
    if (again && where != AFTER_LAST && matmul.releases_joined != joined + 1) begin
      bench_error($sformatf("%s: second release of slot %0d did not join the first", name, slot));
    end
    if (again && where == AFTER_LAST && matmul.releases_ignored != ignored + 2) begin
      bench_error($sformatf("%s: %0d of the two late releases of slot %0d ignored", name,
                            matmul.releases_ignored - ignored, slot));
    end
    expect_fall(slot, wanted);
    expect_refill(slot, again ? 64 : 0, refill);
    check_credit(port, slot, wanted);
    bench_note($sformatf("%s: slot %0d read accepted in cycle %0d, release in cycle %0d, last row in cycle %0d, flag low from cycle %0d, credit moved in cycle %0d, ready again in cycle %0d",
                         name, slot, accepted, given, last_row, u_matmul.fall_at[slot],
                         credit_moved[port], refill));
  endtask

  // ==========================================================================
  // Two releases at once
  // ==========================================================================

  // Two slots, each released in the cycle after its read is accepted, and
  // both held until their own last rows
  task automatic release_two_slots(int port);
    int     first;
    int     second;
    longint accepted [2];
    longint last_row [2];
    case_name = "two slots";
    port_full(port);
    mark_credit(port);
    matmul.script_ready = 1'b0;
    first = next_ready(port);
    accept_read(first, accepted[0]);
    matmul.script_release = first;
    second = next_ready(port);
    accept_read(second, accepted[1]);
    matmul.script_release = second;
    last_row = '{-1, -1};
    for (int cycles = 0; last_row[1] < 0 && cycles < CASE_CYCLES; cycles++) begin
      next_cycle();
      if (row_taken(first) && mm_last === 1'b1) begin
        last_row[0] = core_cycle;
      end
      if (row_taken(second) && mm_last === 1'b1) begin
        last_row[1] = core_cycle;
      end
      matmul.script_ready = cycles >= ROW_HOLD;
    end
    matmul.script_ready = 1'b0;
    wait_until(last_row[1] + HELD_DELAY + 3);
    if (accepted[1] + 1 >= last_row[0]) begin
      bench_error($sformatf("%s: slot %0d released in cycle %0d, after the last row of slot %0d in cycle %0d",
                            case_name, second, accepted[1] + 1, first, last_row[0]));
    end
    expect_fall(first, last_row[0] + HELD_DELAY);
    expect_fall(second, last_row[1] + HELD_DELAY);
    check_credit(port, first, last_row[0] + HELD_DELAY);
    bench_note($sformatf("%s: slots %0d and %0d accepted in cycles %0d and %0d, last rows %0d and %0d, flags low from %0d and %0d",
                         case_name, first, second, accepted[0], accepted[1], last_row[0], last_row[1],
                         u_matmul.fall_at[first], u_matmul.fall_at[second]));
  endtask

  // One slot read twice. The second read is accepted after the first
  // release, so only the second release, which joins the first, keeps the
  // slot until its last row.
  task automatic release_reread(int port);
    int     slot;
    int     joined;
    int     reads;
    longint accepted [2];
    longint last_row [2];
    longint refill;
    case_name = "read twice";
    port_full(port);
    mark_credit(port);
    matmul.script_ready = 1'b0;
    joined = matmul.releases_joined;
    slot   = next_ready(port);
    accept_read(slot, accepted[0]);
    matmul.script_release = slot;
    next_cycle();
    next_cycle();
    accept_read(slot, accepted[1]);
    matmul.script_release = slot;
    last_row = '{-1, -1};
    reads    = 0;
    for (int cycles = 0; reads < 2 && cycles < CASE_CYCLES; cycles++) begin
      next_cycle();
      if (row_taken(slot) && mm_last === 1'b1) begin
        last_row[reads] = core_cycle;
        reads++;
      end
      matmul.script_ready = cycles >= ROW_HOLD;
    end
    matmul.script_ready = 1'b0;
    wait_until(last_row[1] + HELD_DELAY + 3);
    if (accepted[1] <= accepted[0] + 1 || accepted[1] >= last_row[0]) begin
      bench_error($sformatf("%s: second read of slot %0d accepted in cycle %0d, first release %0d, first last row %0d",
                            case_name, slot, accepted[1], accepted[0] + 1, last_row[0]));
    end
    if (matmul.releases_joined != joined + 1) begin
      bench_error($sformatf("%s: second release of slot %0d did not join the first", case_name, slot));
    end
    expect_fall(slot, last_row[1] + HELD_DELAY);
    expect_refill(slot, 0, refill);
    check_credit(port, slot, last_row[1] + HELD_DELAY);
    bench_note($sformatf("%s: slot %0d reads accepted in cycles %0d and %0d, last rows %0d and %0d, flag low from %0d, ready again in cycle %0d",
                         case_name, slot, accepted[0], accepted[1], last_row[0], last_row[1],
                         u_matmul.fall_at[slot], refill));
  endtask

  // ==========================================================================
  // A slot that is not ready
  // ==========================================================================

  // A read and a release of a reserved slot that holds no frame. The read
  // gives no rows, and the frame that lands later stays ready.
  task automatic release_not_ready(int port);
    int     slot;
    int     ignored;
    longint accepted;
    longint refill;
    case_name = "not ready";
    slot = -1;
    for (int s = 8 * port + 7; s >= 8 * port; s--) begin
      if (mm_slot_ready[s] === 1'b0) begin
        slot = s;
      end
    end
    if (slot < 0) begin
      bench_error($sformatf("%s: every slot of port %0d ready", case_name, port));
      return;
    end
    ignored = matmul.releases_ignored;
    matmul.script_ready   = 1'b1;
    matmul.script_release = slot;
    accept_read(slot, accepted);
    if (!release_given(slot)) begin
      bench_error($sformatf("%s: release of slot %0d not given with its read", case_name, slot));
    end
    next_cycle();
    if (matmul.releases_ignored != ignored + 1 || u_matmul.release_at[slot] == accepted) begin
      bench_error($sformatf("%s: release of slot %0d in cycle %0d not ignored", case_name, slot, accepted));
    end
    peer[port].rows_low    = 4;
    peer[port].rows_high   = 4;
    peer[port].send_enable = 1'b1;
    expect_refill(slot, 200, refill);
    peer[port].send_enable = 1'b0;
    bench_note($sformatf("%s: slot %0d read and released in cycle %0d, ready from cycle %0d", case_name,
                         slot, accepted, refill));
  endtask

  // ==========================================================================
  // Due releases that meet
  // ==========================================================================

  localparam int PHASE_HOLD   = 0;
  localparam int PHASE_STEP   = 1;
  localparam int PHASE_PAUSE  = 2;
  localparam int PHASE_STREAM = 3;

  // Read slots of port 0 whose releases are still owed
  task automatic read_blockers();
    int slot;
    port_full(0);
    while (blockers.size() < BLOCKERS) begin
      slot = next_ready(0);
      if (slot < 0) begin
        bench_error($sformatf("%s: no ready slot of port 0 to read", case_name));
        return;
      end
      read_whole(slot);
      blockers.push_back(slot);
    end
  endtask

  // A slot of a port whose peer sends nothing, so it holds no frame
  function automatic int idle_slot(int port = 3);
    for (int s = 8 * port; s < 8 * port + 8; s++) begin
      if (mm_slot_ready[s] === 1'b0) begin
        return s;
      end
    end
    bench_error($sformatf("%s: every slot of port %0d ready", case_name, port));
    return 8 * port;
  endfunction

  // Rows of the first read one at a time until its last row waits and
  // every read is accepted, then a pause that brings the rows of the later
  // reads up behind it, then every row at once
  function automatic void drive_rows(int slot, bit all_accepted, inout int phase, inout int wait_left);
    matmul.script_ready = 1'b0;
    case (phase)
      PHASE_HOLD: begin
        wait_left--;
        if (wait_left <= 0) begin
          phase = PHASE_STEP;
        end
      end
      PHASE_STEP: begin
        if (row_waiting(slot) && mm_last === 1'b1) begin
          if (all_accepted) begin
            phase     = PHASE_PAUSE;
            wait_left = 30;
          end
        end else begin
          matmul.script_ready = row_waiting(slot);
        end
      end
      PHASE_PAUSE: begin
        wait_left--;
        if (wait_left <= 0) begin
          phase = PHASE_STREAM;
          matmul.script_ready = 1'b1;
        end
      end
      default: begin
        matmul.script_ready = 1'b1;
      end
    endcase
  endfunction

  // Slots of ports 1, 2 and 0 are read in that order, each released in the
  // cycle after its acceptance, so they are due in that order. Releases
  // that pass straight through take every cycle from the first of them to
  // the last, so all three are then due together and go lowest slot first.
  // Every other one of those releases names a slot that is not ready and
  // is ignored, and the others release read slots of port 0.
  task automatic release_meet();
    int     slots [3];
    int     idle;
    int     phase;
    int     wait_left;
    int     blocker_slot [$];
    longint blocker_cycle [$];
    longint accepted [3];
    longint last_row [3];
    longint next;
    bit     counting;
    case_name = "due releases meet";
    read_blockers();
    idle = idle_slot();
    port_full(1);
    mark_credit(1);
    matmul.script_ready = 1'b0;
    slots[0] = next_ready(1);
    slots[1] = next_ready(2);
    slots[2] = next_ready(0);
    if (slots[1] < 0 || slots[2] < 0) begin
      bench_error($sformatf("%s: no ready slot of port 2 or port 0", case_name));
      return;
    end
    accept_read(slots[0], accepted[0]);
    matmul.script_release = slots[0];
    accept_read(slots[1], accepted[1]);
    matmul.script_release = slots[1];
    matmul.script_request = slots[2];
    accepted[2] = -1;

    phase     = PHASE_HOLD;
    wait_left = ROW_HOLD;
    last_row  = '{-1, -1, -1};
    counting  = 1'b0;
    for (int cycles = 0; cycles < CASE_CYCLES; cycles++) begin
      next_cycle();
      if (accepted[2] < 0 && request_taken(slots[2])) begin
        accepted[2] = core_cycle;
        matmul.script_release = slots[2];
      end
      for (int i = 0; i < 3; i++) begin
        if (row_taken(slots[i]) && mm_last === 1'b1) begin
          last_row[i] = core_cycle;
        end
      end
      if (last_row[2] >= 0 && core_cycle >= last_row[2] + HELD_DELAY + 6) begin
        break;
      end
      drive_rows(slots[0], accepted[2] >= 0, phase, wait_left);

      next = core_cycle + 1;
      if (last_row[0] >= 0 && next >= last_row[0] + HELD_DELAY
          && (last_row[2] < 0 || next <= last_row[2] + HELD_DELAY)) begin
        if (counting && blockers.size() > 0) begin
          matmul.script_release = blockers.pop_front();
          blocker_slot.push_back(matmul.script_release);
          blocker_cycle.push_back(next);
        end else begin
          matmul.script_release = idle;
        end
        counting = !counting;
      end
    end
    matmul.script_ready = 1'b0;
    if (last_row[2] < 0) begin
      bench_error($sformatf("%s: reads of slots %0d, %0d and %0d did not end", case_name, slots[0],
                            slots[1], slots[2]));
      return;
    end
    if (accepted[2] < 0 || accepted[2] >= last_row[0] || blocker_slot.size() == 0) begin
      bench_error($sformatf("%s: slot %0d accepted in cycle %0d, %0d releases that count between",
                            case_name, slots[2], accepted[2], blocker_slot.size()));
    end

    // Lowest slot first once all three are due
    foreach (blocker_slot[i]) begin
      expect_fall(blocker_slot[i], blocker_cycle[i]);
    end
    expect_fall(slots[2], last_row[2] + HELD_DELAY + 1);
    expect_fall(slots[0], last_row[2] + HELD_DELAY + 2);
    expect_fall(slots[1], last_row[2] + HELD_DELAY + 3);
    check_credit(1, slots[0], last_row[2] + HELD_DELAY + 2);
    bench_note($sformatf("%s: slots %0d, %0d and %0d last rows %0d, %0d and %0d, flags low from %0d, %0d and %0d",
                         case_name, slots[0], slots[1], slots[2], last_row[0], last_row[1], last_row[2],
                         u_matmul.fall_at[slots[0]], u_matmul.fall_at[slots[1]],
                         u_matmul.fall_at[slots[2]]));
  endtask

  // Slot high of port 1 is read, then slot low of port 0, then slot high
  // again, and the first two are released in the cycles after their
  // acceptance. An ignored release that passes straight through keeps slot
  // high waiting in the cycle in which it is due, and a release of slot
  // high in the next cycle joins it while it is the lowest due slot. Nothing
  // takes effect in either cycle, slot low takes effect when it is due, and
  // slot high waits for the second read.
  task automatic release_rejoin();
    int          high;
    int          low;
    int          idle;
    int          joined;
    int          phase;
    int          wait_left;
    longint      accepted [3];
    longint      last_row [3];
    longint      given;
    longint      next;
    logic [31:0] ready_before;
    case_name = "due held again";
    idle = idle_slot();
    port_full(0);
    port_full(1);
    mark_credit(1);
    joined = matmul.releases_joined;
    matmul.script_ready = 1'b0;
    high = next_ready(1);
    low  = next_ready(0);
    accept_read(high, accepted[0]);
    matmul.script_release = high;
    accept_read(low, accepted[1]);
    matmul.script_release = low;
    matmul.script_request = high;
    accepted[2] = -1;

    phase        = PHASE_HOLD;
    wait_left    = ROW_HOLD;
    last_row     = '{-1, -1, -1};
    given        = -1;
    ready_before = mm_slot_ready;
    for (int cycles = 0; cycles < CASE_CYCLES; cycles++) begin
      next_cycle();
      if (accepted[2] < 0 && request_taken(high)) begin
        accepted[2] = core_cycle;
      end
      if (release_given(high) && last_row[0] >= 0) begin
        given = core_cycle;
      end
      if (row_taken(high) && mm_last === 1'b1) begin
        last_row[(last_row[0] < 0) ? 0 : 2] = core_cycle;
      end
      if (row_taken(low) && mm_last === 1'b1) begin
        last_row[1] = core_cycle;
      end
      if (last_row[0] >= 0 && (core_cycle == last_row[0] + HELD_DELAY + 2
                               || core_cycle == last_row[0] + HELD_DELAY + 3)
          && (ready_before & ~mm_slot_ready) !== 32'h0) begin
        bench_error($sformatf("%s: flags %h fell in cycle %0d, a release took effect in cycle %0d",
                              case_name, ready_before & ~mm_slot_ready, core_cycle, core_cycle - 2));
      end
      ready_before = mm_slot_ready;
      if (last_row[2] >= 0 && core_cycle >= last_row[2] + HELD_DELAY + 5) begin
        break;
      end
      drive_rows(high, accepted[2] >= 0, phase, wait_left);

      next = core_cycle + 1;
      if (last_row[0] >= 0 && next == last_row[0] + HELD_DELAY) begin
        matmul.script_release = idle;
      end else if (last_row[0] >= 0 && next == last_row[0] + HELD_DELAY + 1) begin
        matmul.script_release = high;
      end
    end
    matmul.script_ready = 1'b0;
    if (last_row[1] < 0 || last_row[2] < 0) begin
      bench_error($sformatf("%s: reads of slots %0d and %0d did not end", case_name, high, low));
      return;
    end
    if (last_row[1] < last_row[0] + 2 || accepted[2] < 0 || accepted[2] >= last_row[0]) begin
      bench_error($sformatf("%s: last rows %0d and %0d, second read of slot %0d accepted in cycle %0d",
                            case_name, last_row[0], last_row[1], high, accepted[2]));
    end
    expect_given(high, given, last_row[0] + HELD_DELAY + 1, "the cycle after slot high is due");
    if (matmul.releases_joined != joined + 1) begin
      bench_error($sformatf("%s: release of slot %0d did not join its due release", case_name, high));
    end
    expect_fall(low, last_row[1] + HELD_DELAY);
    expect_fall(high, last_row[2] + HELD_DELAY);
    check_credit(1, high, last_row[2] + HELD_DELAY);
    bench_note($sformatf("%s: slot %0d last rows %0d and %0d, slot %0d last row %0d, flags low from %0d and %0d",
                         case_name, high, last_row[0], last_row[2], low, last_row[1],
                         u_matmul.fall_at[high], u_matmul.fall_at[low]));
  endtask

  // ==========================================================================
  // A read accepted with the last row of another
  // ==========================================================================

  // Read B of the slot is accepted in the cycle in which the last row of
  // read A is taken, and the release is given in that cycle as well. Both
  // reads protect it, so it waits for the last row of B. The rows of B wait
  // 20 cycles, which puts its last row well after cycle l+3 of A.
  task automatic release_read_at_last(int port);
    int     slot;
    longint accepted [2];
    longint last_row [2];
    longint given;
    longint refill;
    case_name = "read at last row";
    port_full(port);
    mark_credit(port);
    matmul.script_ready = 1'b0;
    slot = next_ready(port);
    accept_read(slot, accepted[0]);
    accepted[1] = -1;
    last_row    = '{-1, -1};
    given       = -1;
    for (int cycles = 0; last_row[1] < 0 && cycles < CASE_CYCLES; cycles++) begin
      next_cycle();
      if (accepted[1] < 0 && request_taken(slot)) begin
        accepted[1] = core_cycle;
      end
      if (given < 0 && release_given(slot)) begin
        given = core_cycle;
      end
      if (row_taken(slot) && mm_last === 1'b1) begin
        last_row[(last_row[0] < 0) ? 0 : 1] = core_cycle;
      end
      matmul.script_ready = 1'b0;
      if (last_row[0] < 0 && row_waiting(slot)) begin
        matmul.script_ready = 1'b1;
        if (mm_last === 1'b1) begin
          matmul.script_request = slot;
          matmul.script_release = slot;
        end
      end else if (last_row[0] >= 0 && core_cycle >= last_row[0] + 20) begin
        matmul.script_ready = 1'b1;
      end
    end
    matmul.script_ready = 1'b0;
    if (last_row[1] < 0) begin
      bench_error($sformatf("%s: reads of slot %0d did not end", case_name, slot));
      return;
    end
    wait_until(last_row[1] + HELD_DELAY + 3);

    if (accepted[1] != last_row[0]) begin
      bench_error($sformatf("%s: second read of slot %0d accepted in cycle %0d, not with the last row of the first in cycle %0d",
                            case_name, slot, accepted[1], last_row[0]));
    end
    expect_given(slot, given, last_row[0], "at the last row of the first read");
    if (!u_matmul.release_held[slot]) begin
      bench_error($sformatf("%s: release of slot %0d not held", case_name, slot));
    end
    expect_fall(slot, last_row[1] + HELD_DELAY);
    expect_refill(slot, 0, refill);
    check_credit(port, slot, last_row[1] + HELD_DELAY);
    bench_note($sformatf("%s: slot %0d reads accepted in cycles %0d and %0d, release in cycle %0d, last rows %0d and %0d, flag low from %0d",
                         case_name, slot, accepted[0], accepted[1], given, last_row[0], last_row[1],
                         u_matmul.fall_at[slot]));
  endtask

  // ==========================================================================
  // Due releases in slot order
  // ==========================================================================

  // The reader holds four reads while only the rows ahead of the first last
  // row are taken
  localparam int ORDER_READS = 4;

  // Reads of the oldest ready slots of the given ports, each released in the
  // cycle after its acceptance. Ignored releases of an idle slot hold the
  // channel from the first due release to the last, after which one release
  // takes effect in each cycle, lowest slot first.
  task automatic release_order(int ports [ORDER_READS]);
    int     idle;
    int     requested;
    int     ended;
    int     slots [ORDER_READS];
    int     sorted [$];
    longint accepted [ORDER_READS];
    longint last_row [ORDER_READS];
    longint first_last;
    longint final_last;
    longint all_accepted;
    longint next;
    case_name = "due in slot order";
    idle = idle_slot();
    foreach (ports[i]) begin
      port_full(ports[i]);
      accepted[i] = -1;
      last_row[i] = -1;
    end

    matmul.script_ready   = 1'b0;
    slots[0]              = next_ready(ports[0]);
    matmul.script_request = slots[0];
    requested    = 1;
    ended        = 0;
    first_last   = -1;
    final_last   = -1;
    all_accepted = -1;
    for (int cycles = 0; cycles < CASE_CYCLES; cycles++) begin
      next_cycle();
      for (int i = 0; i < requested; i++) begin
        if (accepted[i] < 0 && request_taken(slots[i])) begin
          accepted[i] = core_cycle;
          matmul.script_release = slots[i];
          if (requested < ORDER_READS) begin
            slots[requested]      = next_ready(ports[requested]);
            matmul.script_request = slots[requested];
            requested++;
          end else begin
            all_accepted = core_cycle;
          end
        end
        if (last_row[i] < 0 && row_taken(slots[i]) && mm_last === 1'b1) begin
          last_row[i] = core_cycle;
          ended++;
          if (ended == 1) begin
            first_last = core_cycle;
          end
          if (ended == ORDER_READS) begin
            final_last = core_cycle;
          end
        end
      end
      if (final_last >= 0 && core_cycle >= final_last + HELD_DELAY + longint'(ORDER_READS) + 3) begin
        break;
      end

      // Rows one at a time up to the first last row, then all at once. Rows
      // flow after 300 cycles even if a request is still waiting, so that
      // the case ends with an error rather than a stalled reader.
      if (all_accepted < 0 && cycles < 300) begin
        matmul.script_ready = mm_valid === 1'b1 && !mm_ready && mm_last !== 1'b1;
      end else begin
        matmul.script_ready = all_accepted < 0 || core_cycle >= all_accepted + 10;
      end

      next = core_cycle + 1;
      if (first_last >= 0 && next >= first_last + HELD_DELAY
          && (final_last < 0 || next <= final_last + HELD_DELAY)) begin
        matmul.script_release = idle;
      end
    end
    matmul.script_ready = 1'b0;
    if (final_last < 0) begin
      bench_error($sformatf("%s: %0d reads requested, %0d ended", case_name, requested, ended));
      return;
    end
    if (all_accepted < 0 || first_last <= all_accepted || first_last >= final_last) begin
      bench_error($sformatf("%s: last rows from cycle %0d to %0d, every read accepted in cycle %0d",
                            case_name, first_last, final_last, all_accepted));
    end
    foreach (slots[i]) begin
      sorted.push_back(slots[i]);
    end
    sorted.sort();
    foreach (sorted[i]) begin
      expect_fall(sorted[i], final_last + HELD_DELAY + 1 + longint'(i));
    end
    bench_note($sformatf("%s: slots %0d, %0d, %0d and %0d read, last rows %0d to %0d, flags low from cycle %0d in the order %0d, %0d, %0d and %0d",
                         case_name, slots[0], slots[1], slots[2], slots[3], first_last, final_last,
                         final_last + HELD_DELAY + 3, sorted[0], sorted[1], sorted[2], sorted[3]));
  endtask

  // ==========================================================================
  // Core reset with a release held
  // ==========================================================================

  // Slot due of port 0 is read and released, and ignored releases that pass
  // straight through keep it due. Slot held of port 1 is read behind it and
  // released, and its rows wait. The core reset drops both releases, every
  // slot is then free, and the new chunks that land in both slots stay
  // ready while other reads end.
  task automatic release_reset();
    int          due;
    int          held;
    int          idle;
    longint      accepted [2];
    longint      last_row;
    logic [31:0] watched;
    case_name = "core reset";
    idle = idle_slot();
    port_full(0);
    port_full(1);
    matmul.script_ready = 1'b0;
    due  = next_ready(0);
    held = next_ready(1);
    accept_read(due, accepted[0]);
    matmul.script_release = due;
    accept_read(held, accepted[1]);
    matmul.script_release = held;
    last_row = -1;
    for (int cycles = 0; cycles < CASE_CYCLES; cycles++) begin
      next_cycle();
      if (row_taken(due) && mm_last === 1'b1) begin
        last_row = core_cycle;
      end
      if (last_row >= 0 && core_cycle >= last_row + HELD_DELAY + 40) begin
        break;
      end
      matmul.script_ready = last_row < 0 && row_waiting(due);
      if (last_row >= 0 && core_cycle + 1 >= last_row + HELD_DELAY) begin
        matmul.script_release = idle;
      end
    end
    if (last_row < 0 || u_matmul.due_from[due] < 0 || u_matmul.hold_last[held] < 0
        || mm_slot_ready[due] !== 1'b1 || mm_slot_ready[held] !== 1'b1) begin
      bench_error($sformatf("%s: slot %0d not due or slot %0d not held before the reset", case_name,
                            due, held));
    end

    reset_pulse(0, 0, 40.0);
    repeat (16) begin
      next_cycle();
      if (mm_slot_ready !== 32'h0) begin
        bench_error($sformatf("%s: mm_slot_ready %h after the reset", case_name, mm_slot_ready));
        break;
      end
    end
    wait_link(4'hF, LINK_BOUND_NS);
    settle_peers();
    port_full(0);
    port_full(1);

    // A release kept through the reset would free a slot once a read ends
    watched = (32'h1 << due) | (32'h1 << held);
    repeat (2) begin
      read_whole(next_ready(0));
    end
    repeat (100) begin
      next_cycle();
      if ((mm_slot_ready & watched) !== watched) begin
        bench_error($sformatf("%s: slots %0d and %0d ready after the reset, flags %b %b in cycle %0d",
                              case_name, due, held, mm_slot_ready[due], mm_slot_ready[held],
                              core_cycle));
        break;
      end
    end
    bench_note($sformatf("%s: slot %0d due from cycle %0d and slot %0d held from cycle %0d at the reset",
                         case_name, due, last_row + HELD_DELAY, held, accepted[1] + 1));
  endtask

  // ==========================================================================
  // Due releases of the upper slots
  // ==========================================================================

  localparam int UPPER_FIRST  = 15;
  localparam int UPPER_ROUNDS = 6;

  bit upper_in_order [SLOTS];
  bit upper_below    [SLOTS];

  function automatic string slot_list(int slots [$]);
    string text;
    text = "";
    foreach (slots[i]) begin
      text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", slots[i])};
    end
    return text;
  endfunction

  // Chunks of a port must be read in order, so the oldest ready chunks of
  // the port are read and released until the wanted slots lead its queue.
  // Each slot so released takes the port's next chunk behind the others.
  task automatic line_up(int port, int wanted [$]);
    int queued [$];
    int turns;
    bit lined;
    turns = 0;
    for (int cycles = 0; cycles < CASE_CYCLES; cycles++) begin
      queued = u_matmul.ready_queue.find(slot) with (slot / 8 == port);
      if (queued.size() >= wanted.size()) begin
        lined = 1'b1;
        foreach (wanted[i]) begin
          lined = lined && queued[i] == wanted[i];
        end
        if (lined) begin
          return;
        end
        if (turns == 16) begin
          break;
        end
        read_whole(queued[0]);
        matmul.script_release = queued[0];
        turns++;
      end
      next_cycle();
    end
    bench_error($sformatf("%s: slots %s do not lead the ready chunks of port %0d", case_name,
                          slot_list(wanted), port));
  endtask

  // The given slots are read in the given order, each released in the cycle
  // after its acceptance, and ignored releases of slot idle hold the channel
  // as in release_order. A slot counts as taken in slot order once its flag
  // falls in its place after the last due release, and as staged below
  // another when the model also had a higher slot due in its effect cycle.
  task automatic release_upper_round(int slots [ORDER_READS], int idle, output bit passed);
    int     requested;
    int     ended;
    int     sorted [$];
    int     rank;
    longint accepted [ORDER_READS];
    longint last_row [ORDER_READS];
    longint taken_at [ORDER_READS];
    bit     higher   [ORDER_READS];
    longint first_last;
    longint final_last;
    longint all_accepted;
    longint effect;
    longint next;
    int     wanted [$];
    passed = 1'b0;
    for (int port = 1; port < PORTS; port++) begin
      wanted = slots.find(slot) with (slot / 8 == port);
      if (wanted.size() > 0) begin
        line_up(port, wanted);
      end
    end
    next_cycle();

    foreach (slots[i]) begin
      accepted[i] = -1;
      last_row[i] = -1;
      taken_at[i] = -1;
      higher[i]   = 1'b0;
    end

    matmul.script_ready   = 1'b0;
    matmul.script_request = slots[0];
    requested    = 1;
    ended        = 0;
    first_last   = -1;
    final_last   = -1;
    all_accepted = -1;
    for (int cycles = 0; cycles < CASE_CYCLES; cycles++) begin
      next_cycle();
      for (int i = 0; i < requested; i++) begin
        if (accepted[i] < 0 && request_taken(slots[i])) begin
          accepted[i] = core_cycle;
          matmul.script_release = slots[i];
          if (requested < ORDER_READS) begin
            matmul.script_request = slots[requested];
            requested++;
          end else begin
            all_accepted = core_cycle;
          end
        end
        if (last_row[i] < 0 && row_taken(slots[i]) && mm_last === 1'b1) begin
          last_row[i] = core_cycle;
          ended++;
          if (ended == 1) begin
            first_last = core_cycle;
          end
          if (ended == ORDER_READS) begin
            final_last = core_cycle;
          end
        end
      end

      // Slots still due beside each one as the model takes it
      foreach (slots[i]) begin
        effect = u_matmul.effect_at[slots[i]];
        if (taken_at[i] < 0 && first_last >= 0 && effect > first_last) begin
          taken_at[i] = effect;
          for (int s = slots[i] + 1; s < SLOTS; s++) begin
            if (u_matmul.due_from[s] >= 0 && u_matmul.due_from[s] <= effect) begin
              higher[i] = 1'b1;
            end
          end
        end
      end
      if (final_last >= 0 && core_cycle >= final_last + HELD_DELAY + longint'(ORDER_READS) + 3) begin
        break;
      end

      if (all_accepted < 0 && cycles < 300) begin
        matmul.script_ready = mm_valid === 1'b1 && !mm_ready && mm_last !== 1'b1;
      end else begin
        matmul.script_ready = all_accepted < 0 || core_cycle >= all_accepted + 10;
      end

      next = core_cycle + 1;
      if (first_last >= 0 && next >= first_last + HELD_DELAY
          && (final_last < 0 || next <= final_last + HELD_DELAY)) begin
        matmul.script_release = idle;
      end
    end
    matmul.script_ready = 1'b0;
    if (final_last < 0) begin
      bench_error($sformatf("%s: %0d reads requested, %0d ended", case_name, requested, ended));
      return;
    end
    if (all_accepted < 0 || first_last <= all_accepted || first_last >= final_last) begin
      bench_error($sformatf("%s: last rows from cycle %0d to %0d, every read accepted in cycle %0d",
                            case_name, first_last, final_last, all_accepted));
    end
    foreach (slots[i]) begin
      sorted.push_back(slots[i]);
    end
    sorted.sort();
    foreach (sorted[i]) begin
      expect_fall(sorted[i], final_last + HELD_DELAY + 1 + longint'(i));
    end

    passed = 1'b1;
    foreach (slots[i]) begin
      rank = 0;
      foreach (slots[j]) begin
        rank += int'(slots[j] < slots[i]);
      end
      if (taken_at[i] == final_last + HELD_DELAY + 1 + longint'(rank) && u_matmul.release_held[slots[i]]
          && u_matmul.fall_at[slots[i]] == taken_at[i] + 2) begin
        upper_in_order[slots[i]] = 1'b1;
        upper_below[slots[i]]    = upper_below[slots[i]] || higher[i];
      end else begin
        passed = 1'b0;
      end
    end
    bench_note($sformatf("%s: slots %0d, %0d, %0d and %0d read, last rows %0d to %0d, flags low from cycle %0d in the order %0d, %0d, %0d and %0d",
                         case_name, slots[0], slots[1], slots[2], slots[3], first_last, final_last,
                         final_last + HELD_DELAY + 3, sorted[0], sorted[1], sorted[2], sorted[3]));
  endtask

  // Ports 1 to 3 send 4-row chunks and peer 0 stays off, so a slot of port
  // 0 left empty by the drain serves as the idle slot. Each slot from 15 to
  // 30 shares a round with a higher slot at least once, and slot 31 is taken
  // in the fourth round. The first round whose slots miss their places ends
  // the case, so that the errors of a wrong order stay below the run's
  // error limit and the missed slots are still reported.
  task automatic release_upper();
    int slots [UPPER_ROUNDS][ORDER_READS];
    int idle;
    int missed_order [$];
    int missed_below [$];
    bit passed;
    case_name = "due upper slots";
    slots = '{'{16, 17, 15, 18}, '{20, 21, 22, 23}, '{24, 25, 26, 27},
              '{28, 29, 30, 31}, '{24, 18, 19, 25}, '{27, 23, 28, 29}};
    for (int s = 0; s < SLOTS; s++) begin
      upper_in_order[s] = 1'b0;
      upper_below[s]    = 1'b0;
    end
    matmul.scripted     = 1'b1;
    peer[0].send_enable = 1'b0;
    for (int p = 1; p < PORTS; p++) begin
      peer[p].rows_low    = 4;
      peer[p].rows_high   = 4;
      peer[p].send_enable = 1'b1;
    end
    idle = idle_slot(0);

    foreach (slots[r]) begin
      release_upper_round(slots[r], idle, passed);
      if (!passed) begin
        break;
      end
    end

    for (int s = UPPER_FIRST; s < SLOTS; s++) begin
      if (!upper_in_order[s]) begin
        missed_order.push_back(s);
      end
      if (s < SLOTS - 1 && !upper_below[s]) begin
        missed_below.push_back(s);
      end
    end
    if (missed_order.size() > 0) begin
      bench_error($sformatf("%s: slots %s not taken as due releases in slot order", case_name,
                            slot_list(missed_order)));
    end
    if (missed_below.size() > 0) begin
      bench_error($sformatf("%s: slots %s not staged while a higher slot was due", case_name,
                            slot_list(missed_below)));
    end
    if (missed_order.size() == 0 && missed_below.size() == 0) begin
      bench_note($sformatf("%s: slots %0d to %0d taken as due releases in slot order, slots %0d to %0d each staged while a higher slot was due",
                           case_name, UPPER_FIRST, SLOTS - 1, UPPER_FIRST, SLOTS - 2));
    end
    release_drain();
  endtask

  // ==========================================================================
  // All release cases
  // ==========================================================================

  // Port 1 sends 16-row chunks and port 0 2-row chunks
  task automatic release_cases();
    bench_note("release cases");
    matmul.scripted      = 1'b1;
    matmul.ordered_check = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      peer[p].loopback    = 1'b0;
      peer[p].keep_frames = 1'b0;
    end
    peer[0].rows_low    = 2;
    peer[0].rows_high   = 2;
    peer[1].rows_low    = 16;
    peer[1].rows_high   = 16;
    peer[0].send_enable = 1'b1;
    peer[1].send_enable = 1'b1;

    release_case("refill", 1, AFTER_ACCEPT, REFILL_HOLD, 0, 1'b0);
    release_case("at acceptance", 1, AT_ACCEPT, ROW_HOLD, 0, 1'b0);
    release_case("first row", 1, AT_FIRST_ROW, ROW_HOLD, ROW_HOLD, 1'b0);
    release_case("middle row", 1, AT_MIDDLE_ROW, ROW_HOLD, ROW_HOLD, 1'b0);
    release_case("last row", 1, AT_LAST_ROW, ROW_HOLD, 0, 1'b0);
    release_case("after last row", 1, AFTER_LAST, ROW_HOLD, 0, 1'b1);
    release_case("released twice", 1, AFTER_ACCEPT, ROW_HOLD, 0, 1'b1);
    release_two_slots(1);
    release_reread(1);
    release_not_ready(2);
    release_read_at_last(1);
    release_read_at_last(0);

    // Every slot of port 0 and slots 8 to 14 of port 1 are staged at least
    // once while a higher slot is due, whatever the order of the ready slots
    release_order('{1, 1, 1, 1});
    release_order('{1, 1, 1, 1});
    release_order('{1, 0, 1, 1});
    release_order('{1, 0, 1, 1});
    release_order('{1, 0, 1, 0});
    release_order('{1, 0, 1, 1});
    release_order('{1, 0, 1, 0});
    release_order('{1, 0, 1, 1});
    release_meet();
    release_rejoin();
    release_drain();

    peer[0].send_enable = 1'b1;
    peer[1].send_enable = 1'b1;
    matmul.scripted     = 1'b1;
    release_reset();
    release_drain();
    release_upper();
    bench_note($sformatf("release cases: %0d releases took effect, %0d held, %0d joined, %0d ignored, %0d cycles of due releases waiting",
                         matmul.releases_effective, matmul.releases_held, matmul.releases_joined,
                         matmul.releases_ignored, matmul.due_waits));
  endtask

  // The model reads and releases every chunk still held
  task automatic release_drain();
    matmul.scripted = 1'b0;
    u_matmul.resume();
    blockers.delete();
    drain(4000.0);
  endtask

  task automatic run_release();
    for (int p = 0; p < PORTS; p++) begin
      set_port_lanes(p, (p % 2 == 0) ? FAST_PERIOD : SLOW_PERIOD, SKEW_SCALE * (1.7));
    end
    all_peers(1'b0, 16, 16);
    power_on(1'b0);
    release_cases();
  endtask

  // ==========================================================================
  // Rotation phases
  // ==========================================================================

  function automatic int phases_covered();
    int covered;
    covered = 0;
    for (int r = 1; r <= MAX_ROWS; r++) begin
      for (int f = 0; f < 8; f++) begin
        covered += int'(u_matmul.phase_seen[r][f]);
      end
    end
    return covered;
  endfunction

  task automatic report_phases();
    int covered;
    int missing;
    covered = 0;
    missing = 0;
    for (int r = 1; r <= MAX_ROWS; r++) begin
      for (int f = 0; f < 8; f++) begin
        if (u_matmul.phase_seen[r][f]) begin
          covered++;
        end else begin
          missing++;
          bench_note($sformatf("  %0d rows never arrived at phase %0d", r, f));
        end
      end
    end
    bench_note($sformatf("row count and rotation phase pairs covered: %0d of 128", covered));
    if (covered < 128) begin
      bench_error($sformatf("%0d row count and rotation phase pairs not covered", missing));
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic void report_latency();
    if (matmul.latency_samples == 0) begin
      return;
    end
    $display("RESULT ready latency worst %0.2f of %0.1f cycles: port %0d slot %0d tag %0d rows %0d, %s",
             matmul.max_latency_cycles, matmul.latency_limit, matmul.worst_port, matmul.worst_slot,
             matmul.worst_tag, matmul.worst_rows,
             $sformatf("check word on lane %0d at %0.3f ns (%s ppm), mm_slot_ready at %0.3f ns",
                       matmul.worst_lane, matmul.worst_check_ns, ppm_text(matmul.worst_period),
                       matmul.worst_ready_ns));
    for (int p = 0; p < PORTS; p++) begin
      for (int r = 0; r < 3; r++) begin
        if (matmul.rate_samples[p][r] > 0) begin
          $display("RESULT ready latency port %0d at %s ppm: %0d chunks, worst %0.2f cycles", p,
                   ppm_text(matmul.rate_period[p][r]), matmul.rate_samples[p][r],
                   matmul.rate_worst[p][r]);
        end
      end
      $display("RESULT lane skew port %0d: lane %0d after lane %0d by %0.3f to %0.3f words", p,
               2*p + 1, 2*p, matmul.skew_low[p], matmul.skew_high[p]);
    end
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (peer[p].corrupt_crc > 0 || peer[p].corrupt_expert > 0 || peer[p].corrupt_header > 0
          || peer[p].drop_word > 0 || peer[p].reject_frame > 0 || peer[p].lose_header > 0) begin
        bench_error($sformatf("port %0d: a requested fault was never injected", p));
      end
      if (peer[p].engine_nack_changes < peer[p].engine_nacks_owed) begin
        bench_error($sformatf("port %0d: %0d failed frames, but %0d negative acknowledges", p,
                              peer[p].engine_nacks_owed, peer[p].engine_nack_changes));
      end
      $display("RESULT port %0d: sent %0d/%0d lost %0d, received %0d/%0d, peer frames %0d",
               p, board.sent_total[p], board.expected_total[p], board.lost_total[p],
               board.read_total[p], board.offered[p].size(), peer[p].frames_sent);
      $display("RESULT port %0d: engine nacks %0d/%0d, peer rejects %0d, rewinds %0d, timed replays %0d/%0d",
               p, peer[p].engine_nack_changes, peer[p].engine_nacks_owed, peer[p].frames_rejected,
               peer[p].rewinds_checked,
               peer[p].timed_replays_checked, peer[p].timer_replays);
    end
    $display("RESULT rows %0d commands %0d, matmul chunks %0d rows %0d, ready latency %0.2f cycles",
             router.rows_accepted, router.commands_accepted, matmul.chunks_read, matmul.rows_read,
             matmul.max_latency_cycles);
    $display("RESULT releases: %0d took effect, %0d held, %0d joined, %0d ignored, %0d given early, %0d cycles of due releases waiting",
             matmul.releases_effective, matmul.releases_held, matmul.releases_joined,
             matmul.releases_ignored, matmul.early_given, matmul.due_waits);
    report_latency();
    if (matmul.latency_samples == 0 && test_name != "directed") begin
      bench_error("no receive chunk reached the matmul port");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  initial begin
    build();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if ($value$plusargs("latency_limit=%f", latency_limit)) begin
      matmul.latency_limit = latency_limit;
    end
    run_seed           = seed;
    random             = new(64'(seed));
    watchdog_ns        = 40000.0;
    lane_error_allowed = 8'h0;
    core_phase_ns         = 0.3;
    for (int l = 0; l < LANES; l++) begin
      lane_period_ns[l] = 1.0;
      rx_phase[l]  = (l % 2 == 0) ? 0.11 * real'(l / 2) + 0.05 : 0.0;
    end
    for (int p = 0; p < PORTS; p++) begin
      tx_period[p] = 1.0;
      tx_phase[p]  = 0.17 + 0.21 * real'(p);
    end
    // Resets fall at time zero, so the four-state start sees an edge
    core_rst_n    = 1'b0;
    rx_rst_n      = '0;
    tx_rst_n      = '0;
    core_in_reset = 1'b1;
    bench_note($sformatf("run %s, seed %0d, core_clk %0.4f ns", test_name, seed, core_period_ns));

    case (test_name)
      "workload":     run_workload();
      "crc":          run_crc();
      "double":       run_double();
      "credit":       run_credit();
      "tails":        run_tails();
      "skew":         run_skew();
      "config":       run_config();
      "resets":       run_resets();
      "reset_min":    run_reset_min();
      "reset_sweep":  run_reset_sweep();
      "directed":     run_directed();
      "release":      run_release();
      "restart":      begin run_renumber_fields(); run_restart(); end
      "renumber_fields": run_renumber_fields();
      default:        bench_error({"unknown run ", test_name});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1ns;
    #(watchdog_ns * 1ns);
    bench_error($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

  always @(posedge core_clk) begin
    if (error_count >= error_limit && !finishing) begin
      finish_run();
    end
  end

endmodule
