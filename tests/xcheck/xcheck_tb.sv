// ============================================================================
// xcheck_tb.sv : no unknown control output after reset
// ============================================================================

module xcheck_tb;

  localparam int      LANES        = 8;
  localparam int      PORTS        = 4;
  localparam int      CHECK_CYCLES = 400;
  localparam realtime RESET_TIME   = 32ns;
  localparam realtime CORE_HALF    = 471.5ps;
  localparam realtime LANE_HALF    = 499.85ps;
  localparam realtime TX_HALF      = 500ps;
  localparam realtime SCAN_HALF    = 2500ps;

  logic             core_clk = 1'b0;
  logic             scan_clk = 1'b0;
  logic [LANES-1:0] rx_clk   = '0;
  logic [PORTS-1:0] tx_clk   = '0;
  logic             reset_n  = 1'b0;

  logic [19:0]  scan_out;
  logic [63:0]  tx_data [LANES];
  logic         rt_ready;
  logic         cmd_ready;
  logic [31:0]  mm_slot_ready;
  logic         mm_req_ready;
  logic         mm_valid;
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
  logic [3:0]   sts_link_up;
  logic [7:0]   sts_lane_error;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // Each lane is looped back, so that every port trains against itself
  osuna_a2a dut (
    .core_clk       (core_clk),
    .core_rst_n     (reset_n),
    .rx_clk_0       (rx_clk[0]),
    .rx_clk_1       (rx_clk[1]),
    .rx_clk_2       (rx_clk[2]),
    .rx_clk_3       (rx_clk[3]),
    .rx_clk_4       (rx_clk[4]),
    .rx_clk_5       (rx_clk[5]),
    .rx_clk_6       (rx_clk[6]),
    .rx_clk_7       (rx_clk[7]),
    .rx_rst_n_0     (reset_n),
    .rx_rst_n_1     (reset_n),
    .rx_rst_n_2     (reset_n),
    .rx_rst_n_3     (reset_n),
    .rx_rst_n_4     (reset_n),
    .rx_rst_n_5     (reset_n),
    .rx_rst_n_6     (reset_n),
    .rx_rst_n_7     (reset_n),
    .tx_clk_0       (tx_clk[0]),
    .tx_clk_1       (tx_clk[1]),
    .tx_clk_2       (tx_clk[2]),
    .tx_clk_3       (tx_clk[3]),
    .tx_rst_n_0     (reset_n),
    .tx_rst_n_1     (reset_n),
    .tx_rst_n_2     (reset_n),
    .tx_rst_n_3     (reset_n),
    .scan_clk       (scan_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out),
    .rx_data_0      (tx_data[0]),
    .rx_data_1      (tx_data[1]),
    .rx_data_2      (tx_data[2]),
    .rx_data_3      (tx_data[3]),
    .rx_data_4      (tx_data[4]),
    .rx_data_5      (tx_data[5]),
    .rx_data_6      (tx_data[6]),
    .rx_data_7      (tx_data[7]),
    .tx_data_0      (tx_data[0]),
    .tx_data_1      (tx_data[1]),
    .tx_data_2      (tx_data[2]),
    .tx_data_3      (tx_data[3]),
    .tx_data_4      (tx_data[4]),
    .tx_data_5      (tx_data[5]),
    .tx_data_6      (tx_data[6]),
    .tx_data_7      (tx_data[7]),
    .rt_valid       (1'b0),
    .rt_ready       (rt_ready),
    .rt_data        (512'h0),
    .rt_expert      (5'h0),
    .rt_last        (1'b0),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (64'h0),
    .mm_slot_ready  (mm_slot_ready),
    .mm_req_valid   (1'b0),
    .mm_req_ready   (mm_req_ready),
    .mm_req_slot    (5'h0),
    .mm_valid       (mm_valid),
    .mm_ready       (1'b1),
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
    .mm_rel_valid   (1'b0),
    .mm_rel_slot    (5'h0),
    .sts_link_up    (sts_link_up),
    .sts_lane_error (sts_lane_error)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial forever #(CORE_HALF) core_clk = ~core_clk;
  initial forever #(SCAN_HALF) scan_clk = ~scan_clk;

  // Lane and transmit clocks start out of phase with the core and each other
  for (genvar l = 0; l < LANES; l++) begin : g_lane_clock
    initial begin
      #(l * 97ps);
      forever #(LANE_HALF) rx_clk[l] = ~rx_clk[l];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_tx_clock
    initial begin
      #(p * 131ps + 53ps);
      forever #(TX_HALF) tx_clk[p] = ~tx_clk[p];
    end
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  bit checking = 1'b0;
  int cycles   = 0;
  int unknown  = 0;
  int unknown_by_name [string];

  // The first unknown sample of each output is shown, and all are counted
  task automatic check(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_by_name.exists(name)) begin
        unknown_by_name[name] = 0;
        $display("xcheck: %s = %h at %0.3f ns, core cycle %0d after reset", name, value, $realtime / 1ns, cycles);
      end
      unknown_by_name[name]++;
    end
  endtask

  always @(posedge core_clk or negedge core_clk) begin
    if (checking) begin
      check("rt_ready", rt_ready);
      check("cmd_ready", cmd_ready);
      check("mm_req_ready", mm_req_ready);
      check("mm_valid", mm_valid);
      check("mm_slot_ready", mm_slot_ready);
      check("mm_first", mm_first);
      check("mm_last", mm_last);
      check("sts_link_up", sts_link_up);
      check("sts_lane_error", sts_lane_error);
      for (int l = 0; l < LANES; l++) begin
        check($sformatf("tx_data_%0d", l), tx_data[l]);
      end
    end
  end

  initial begin
    #(RESET_TIME);
    reset_n  = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    checking = 1'b0;

    $display("xcheck: links up %b, lane errors %b", sts_link_up, sts_lane_error);
    if (unknown > 0) begin
      foreach (unknown_by_name[name]) begin
        $display("xcheck: %s unknown in %0d samples", name, unknown_by_name[name]);
      end
      $display("FAIL xcheck: %0d unknown samples of the control outputs in %0d core cycles", unknown, cycles);
      $error("control outputs unknown after reset");
    end else begin
      $display("PASS xcheck: control outputs known in all %0d core cycles after reset", cycles);
    end
    $finish;
  end

endmodule
