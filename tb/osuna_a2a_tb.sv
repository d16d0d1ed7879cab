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
      core_clk = ~core_clk;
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
        rx_clk[l] = ~rx_clk[l];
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
        tx_clk[p] = ~tx_clk[p];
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
  endtask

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
    drain(6000.0);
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
    drain(6000.0);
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
      peer[p].marker_interval = 150;
      peer[p].nack_allowed    = 1'b1;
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
      "restart":      run_restart();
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
