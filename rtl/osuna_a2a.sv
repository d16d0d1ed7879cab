// ============================================================================
// osuna_a2a.sv : dispatch engine top, control and partitions
// ============================================================================

module osuna_a2a (
  // Clocks, resets and test
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          rx_clk_0,
  input  logic          rx_clk_1,
  input  logic          rx_clk_2,
  input  logic          rx_clk_3,
  input  logic          rx_clk_4,
  input  logic          rx_clk_5,
  input  logic          rx_clk_6,
  input  logic          rx_clk_7,
  input  logic          rx_rst_n_0,
  input  logic          rx_rst_n_1,
  input  logic          rx_rst_n_2,
  input  logic          rx_rst_n_3,
  input  logic          rx_rst_n_4,
  input  logic          rx_rst_n_5,
  input  logic          rx_rst_n_6,
  input  logic          rx_rst_n_7,
  input  logic          tx_clk_0,
  input  logic          tx_clk_1,
  input  logic          tx_clk_2,
  input  logic          tx_clk_3,
  input  logic          tx_rst_n_0,
  input  logic          tx_rst_n_1,
  input  logic          tx_rst_n_2,
  input  logic          tx_rst_n_3,
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out,

  // Lanes
  input  logic [63:0]   rx_data_0,
  input  logic [63:0]   rx_data_1,
  input  logic [63:0]   rx_data_2,
  input  logic [63:0]   rx_data_3,
  input  logic [63:0]   rx_data_4,
  input  logic [63:0]   rx_data_5,
  input  logic [63:0]   rx_data_6,
  input  logic [63:0]   rx_data_7,
  output logic [63:0]   tx_data_0,
  output logic [63:0]   tx_data_1,
  output logic [63:0]   tx_data_2,
  output logic [63:0]   tx_data_3,
  output logic [63:0]   tx_data_4,
  output logic [63:0]   tx_data_5,
  output logic [63:0]   tx_data_6,
  output logic [63:0]   tx_data_7,

  // Router
  input  logic          rt_valid,
  output logic          rt_ready,
  input  logic [511:0]  rt_data,
  input  logic [4:0]    rt_expert,
  input  logic          rt_last,

  // Commands
  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [63:0]   cmd_data,

  // Matmul
  output logic [31:0]   mm_slot_ready,
  input  logic          mm_req_valid,
  output logic          mm_req_ready,
  input  logic [4:0]    mm_req_slot,
  output logic          mm_valid,
  input  logic          mm_ready,
  output logic [511:0]  mm_data,
  output logic [4:0]    mm_slot,
  output logic [3:0]    mm_row,
  output logic [2:0]    mm_expert,
  output logic          mm_first,
  output logic          mm_last,
  output logic [4:0]    mm_rows,
  output logic [39:0]   mm_counts,
  output logic [1:0]    mm_port,
  output logic [31:0]   mm_addr,
  input  logic          mm_rel_valid,
  input  logic [4:0]    mm_rel_slot,

  // Status
  output logic [3:0]    sts_link_up,
  output logic [7:0]    sts_lane_error
);

  // ==========================================================================
  // Core clock root and reset
  // ==========================================================================

  logic       clk;
  logic       rst_n;
  logic [3:0] port_rst_n_q;

  a2a_clk_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  a2a_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // One registered copy per partition, placed next to it
  always_ff @(posedge clk) begin
    port_rst_n_q <= {4{rst_n}};
  end

  // Bank rotation phase
  logic [2:0] phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 3'd0;
    end else begin
      phase_q <= phase_q + 3'd1;
    end
  end

  // Top chains are stitched in the layout
  assign scan_out[3:0] = 4'd0;

  // ==========================================================================
  // Command decoder
  // ==========================================================================

  logic [21:0]      rcv_base;
  logic [4:0]       rows_per_chunk;
  logic [31:0][4:0] expert_map;
  logic [15:0]      cfg_timeout;
  logic             close_valid;
  logic [3:0]       close_mask;

  a2a_cmd_decoder u_cmd_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .rcv_base       (rcv_base),
    .rows_per_chunk (rows_per_chunk),
    .expert_map     (expert_map),
    .cfg_timeout    (cfg_timeout),
    .close_valid    (close_valid),
    .close_mask     (close_mask)
  );

  // ==========================================================================
  // Chunker
  // ==========================================================================

  logic           alloc_valid;
  logic [4:0]     alloc_slot;
  logic           alloc_any_next;
  logic           alloc_take;
  logic           hdr_we;
  logic [4:0]     hdr_slot;
  logic [4:0]     hdr_rows;
  logic [47:0]    hdr_experts;
  logic           pw_valid;
  logic           pw_ready;
  logic [4:0]     pw_slot;
  logic [2:0]     pw_pair;
  logic [1023:0]  pw_data;
  logic           pw_close;
  logic [1:0]     pw_port;

  a2a_chunker u_chunker (
    .clk            (clk),
    .rst_n          (rst_n),
    .rt_valid       (rt_valid),
    .rt_ready       (rt_ready),
    .rt_data        (rt_data),
    .rt_expert      (rt_expert),
    .rt_last        (rt_last),
    .expert_map     (expert_map),
    .rows_per_chunk (rows_per_chunk),
    .close_valid    (close_valid),
    .close_mask     (close_mask),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_any_next (alloc_any_next),
    .alloc_take     (alloc_take),
    .hdr_we         (hdr_we),
    .hdr_slot       (hdr_slot),
    .hdr_rows       (hdr_rows),
    .hdr_experts    (hdr_experts),
    .pw_valid       (pw_valid),
    .pw_ready       (pw_ready),
    .pw_slot        (pw_slot),
    .pw_pair        (pw_pair),
    .pw_data        (pw_data),
    .pw_close       (pw_close),
    .pw_port        (pw_port)
  );

  // ==========================================================================
  // Partition boundary registers
  // ==========================================================================

  // Partition outputs
  logic [3:0]          port_fetch_valid;
  logic [3:0][4:0]     port_fetch_slot;
  logic [3:0]          port_snd_credit;
  logic [3:0]          port_chunk_credit;
  logic [3:0]          port_free_valid;
  logic [3:0][4:0]     port_free_slot;
  logic [3:0]          port_rcv_valid;
  logic [3:0][4:0]     port_rcv_slot;
  logic [3:0][5:0]     port_rcv_word;
  logic [3:0][127:0]   port_rcv_data;
  logic [3:0]          port_done_valid;
  logic [3:0][4:0]     port_done_slot;
  logic [3:0][4:0]     port_done_rows;
  logic [3:0][47:0]    port_done_experts;
  logic [3:0]          port_link_up;
  logic [3:0][1:0]     port_lane_error;

  logic [3:0]          fetch_valid_q;
  logic [3:0][4:0]     fetch_slot_q;
  logic [3:0]          snd_credit_q;
  logic [3:0]          chunk_credit_q;
  logic [3:0]          free_valid_q;
  logic [3:0][4:0]     free_slot_q;
  logic [3:0]          rcv_valid_q;
  logic [3:0][4:0]     rcv_slot_q;
  logic [3:0][5:0]     rcv_word_q;
  logic [3:0][127:0]   rcv_data_q;
  logic [3:0]          done_valid_q;
  logic [3:0][4:0]     done_slot_q;
  logic [3:0][4:0]     done_rows_q;
  logic [3:0][47:0]    done_experts_q;
  logic [3:0]          link_up_q;
  logic [3:0][1:0]     lane_error_q;

  // Partition inputs not registered in the send window
  logic [3:0]          sem_chunk_valid;
  logic [3:0][4:0]     sem_chunk_slot;
  logic [3:0]          sem_resv_valid;
  logic [3:0][4:0]     sem_resv_slot;

  logic [3:0][15:0]    timeout_q;
  logic [3:0]          chunk_valid_q;
  logic [3:0][4:0]     chunk_slot_q;
  logic [3:0]          resv_valid_q;
  logic [3:0][4:0]     resv_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q  <= '0;
      snd_credit_q   <= '0;
      chunk_credit_q <= '0;
      free_valid_q   <= '0;
      rcv_valid_q    <= '0;
      done_valid_q   <= '0;
      link_up_q      <= '0;
      lane_error_q   <= '0;
      chunk_valid_q  <= '0;
      resv_valid_q   <= '0;
    end else begin
      fetch_valid_q  <= port_fetch_valid;
      snd_credit_q   <= port_snd_credit;
      chunk_credit_q <= port_chunk_credit;
      free_valid_q   <= port_free_valid;
      rcv_valid_q    <= port_rcv_valid;
      done_valid_q   <= port_done_valid;
      link_up_q      <= port_link_up;
      lane_error_q   <= port_lane_error;
      chunk_valid_q  <= sem_chunk_valid;
      resv_valid_q   <= sem_resv_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot_q   <= port_fetch_slot;
    free_slot_q    <= port_free_slot;
    rcv_slot_q     <= port_rcv_slot;
    rcv_word_q     <= port_rcv_word;
    rcv_data_q     <= port_rcv_data;
    timeout_q      <= {4{cfg_timeout}};
    chunk_slot_q   <= sem_chunk_slot;
    resv_slot_q    <= sem_resv_slot;
  end

  // Accepted-frame fields are held until the next frame of the port, which
  // lets the semaphore table serve the four ports in turn without a copy.
  // The header's per-expert counts stay unconnected, because the matmul
  // reader works them out from the row experts.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (port_done_valid[p]) begin
        done_slot_q[p]    <= port_done_slot[p];
        done_rows_q[p]    <= port_done_rows[p];
        done_experts_q[p] <= port_done_experts[p];
      end
    end
  end

  assign sts_link_up    = link_up_q;
  assign sts_lane_error = lane_error_q;

  // ==========================================================================
  // Semaphore table
  // ==========================================================================

  logic              wr_done_valid;
  logic [4:0]        wr_done_slot;
  logic [1:0]        wr_done_port;
  logic [3:0]        fetch_valid;
  logic [3:0][4:0]   fetch_slot;
  logic [3:0][4:0]   fetch_rows;
  logic [3:0][39:0]  fetch_counts;
  logic [3:0][47:0]  fetch_experts;
  logic [31:0]       slot_ready;
  logic [4:0]        mm_hdr_slot;
  logic [4:0]        mm_hdr_rows;
  logic [47:0]       mm_hdr_experts;
  logic [1:0]        mm_hdr_port;
  logic              rel_valid_reg;
  logic [4:0]        rel_slot_reg;
  logic              rel_chan_valid;
  logic [4:0]        rel_chan_slot;
  logic              acc_fresh;
  logic [4:0]        acc_slot;
  logic [31:0]       acc_ready;

  a2a_sem_table u_sem_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_any_next   (alloc_any_next),
    .alloc_take       (alloc_take),
    .hdr_we           (hdr_we),
    .hdr_slot         (hdr_slot),
    .hdr_rows         (hdr_rows),
    .hdr_experts      (hdr_experts),
    .wr_done_valid    (wr_done_valid),
    .wr_done_slot     (wr_done_slot),
    .wr_done_port     (wr_done_port),
    .snd_chunk_valid  (sem_chunk_valid),
    .snd_chunk_slot   (sem_chunk_slot),
    .snd_chunk_credit (chunk_credit_q),
    .snd_free_valid   (free_valid_q),
    .snd_free_slot    (free_slot_q),
    .snd_fetch_valid  (fetch_valid_q),
    .snd_fetch_slot   (fetch_slot_q),
    .fetch_valid      (fetch_valid),
    .fetch_slot       (fetch_slot),
    .fetch_rows       (fetch_rows),
    .fetch_counts     (fetch_counts),
    .fetch_experts    (fetch_experts),
    .rcv_resv_valid   (sem_resv_valid),
    .rcv_resv_slot    (sem_resv_slot),
    .rcv_done_valid   (done_valid_q),
    .rcv_done_slot    (done_slot_q),
    .rcv_done_rows    (done_rows_q),
    .rcv_done_experts (done_experts_q),
    .slot_ready       (slot_ready),
    .rel_valid        (mm_rel_valid),
    .rel_slot         (mm_rel_slot),
    .rel_valid_reg    (rel_valid_reg),
    .rel_slot_reg     (rel_slot_reg),
    .rel_chan_valid   (rel_chan_valid),
    .rel_chan_slot    (rel_chan_slot),
    .hdr_read_slot    (mm_hdr_slot),
    .hdr_read_rows    (mm_hdr_rows),
    .hdr_read_experts (mm_hdr_experts),
    .hdr_read_port    (mm_hdr_port)
  );

  assign mm_slot_ready = slot_ready;

  // Releases wait for the reads of their slots
  a2a_rel_hold u_rel_hold (
    .clk         (clk),
    .rst_n       (rst_n),
    .rel_valid   (mm_rel_valid),
    .rel_slot    (mm_rel_slot),
    .req_valid   (mm_req_valid),
    .req_ready   (mm_req_ready),
    .req_slot    (mm_req_slot),
    .slot_ready  (slot_ready),
    .mm_valid    (mm_valid),
    .mm_ready    (mm_ready),
    .mm_last     (mm_last),
    .rel_valid_q (rel_valid_reg),
    .rel_slot_q  (rel_slot_reg),
    .acc_fresh_q (acc_fresh),
    .acc_slot_q  (acc_slot),
    .acc_ready_q (acc_ready),
    .chan_valid  (rel_chan_valid),
    .chan_slot   (rel_chan_slot)
  );

  // ==========================================================================
  // Send window
  // ==========================================================================

  logic [3:0]          snd_valid;
  logic [3:0][127:0]   snd_data;
  logic [3:0]          snd_first;
  logic [3:0]          snd_last;
  logic [3:0][4:0]     snd_rows;
  logic [3:0][39:0]    snd_counts;
  logic [3:0][47:0]    snd_experts;

  a2a_snd_window u_snd_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase_q),
    .pw_valid      (pw_valid),
    .pw_ready      (pw_ready),
    .pw_slot       (pw_slot),
    .pw_pair       (pw_pair),
    .pw_data       (pw_data),
    .pw_close      (pw_close),
    .pw_port       (pw_port),
    .wr_done_valid (wr_done_valid),
    .wr_done_slot  (wr_done_slot),
    .wr_done_port  (wr_done_port),
    .fetch_valid   (fetch_valid),
    .fetch_slot    (fetch_slot),
    .fetch_rows    (fetch_rows),
    .fetch_counts  (fetch_counts),
    .fetch_experts (fetch_experts),
    .snd_valid     (snd_valid),
    .snd_data      (snd_data),
    .snd_first     (snd_first),
    .snd_last      (snd_last),
    .snd_rows      (snd_rows),
    .snd_counts    (snd_counts),
    .snd_experts   (snd_experts),
    .snd_credit    (snd_credit_q)
  );

  // ==========================================================================
  // Receive window and matmul reader
  // ==========================================================================

  logic            rd_valid;
  logic            rd_ready;
  logic [4:0]      rd_slot;
  logic [2:0]      rd_pair;
  logic            rd_data_valid;
  logic [1023:0]   rd_data;

  a2a_rcv_window u_rcv_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase_q),
    .rcv_valid     (rcv_valid_q),
    .rcv_slot      (rcv_slot_q),
    .rcv_word      (rcv_word_q),
    .rcv_data      (rcv_data_q),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_slot       (rd_slot),
    .rd_pair       (rd_pair),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  a2a_mm_reader u_mm_reader (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .slot_ready    (slot_ready),
    .acc_fresh     (acc_fresh),
    .acc_slot      (acc_slot),
    .acc_ready     (acc_ready),
    .hdr_slot      (mm_hdr_slot),
    .hdr_rows      (mm_hdr_rows),
    .hdr_experts   (mm_hdr_experts),
    .hdr_port      (mm_hdr_port),
    .rcv_base      (rcv_base),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_slot       (rd_slot),
    .rd_pair       (rd_pair),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // ==========================================================================
  // Link-port partitions
  // ==========================================================================

  a2a_port u_port0 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n_q[0]),
    .rx_clk_0         (rx_clk_0),
    .rx_clk_1         (rx_clk_1),
    .rx_rst_n_0       (rx_rst_n_0),
    .rx_rst_n_1       (rx_rst_n_1),
    .tx_clk           (tx_clk_0),
    .tx_rst_n         (tx_rst_n_0),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .rx_data_0        (rx_data_0),
    .rx_data_1        (rx_data_1),
    .tx_data_0        (tx_data_0),
    .tx_data_1        (tx_data_1),
    .cfg_timeout      (timeout_q[0]),
    .snd_chunk_valid  (chunk_valid_q[0]),
    .snd_chunk_slot   (chunk_slot_q[0]),
    .snd_chunk_credit (port_chunk_credit[0]),
    .snd_fetch_valid  (port_fetch_valid[0]),
    .snd_fetch_slot   (port_fetch_slot[0]),
    .snd_valid        (snd_valid[0]),
    .snd_data         (snd_data[0]),
    .snd_first        (snd_first[0]),
    .snd_last         (snd_last[0]),
    .snd_rows         (snd_rows[0]),
    .snd_counts       (snd_counts[0]),
    .snd_experts      (snd_experts[0]),
    .snd_credit       (port_snd_credit[0]),
    .snd_free_valid   (port_free_valid[0]),
    .snd_free_slot    (port_free_slot[0]),
    .rcv_resv_valid   (resv_valid_q[0]),
    .rcv_resv_slot    (resv_slot_q[0]),
    .rcv_valid        (port_rcv_valid[0]),
    .rcv_slot         (port_rcv_slot[0]),
    .rcv_word         (port_rcv_word[0]),
    .rcv_data         (port_rcv_data[0]),
    .rcv_done_valid   (port_done_valid[0]),
    .rcv_done_slot    (port_done_slot[0]),
    .rcv_done_rows    (port_done_rows[0]),
    .rcv_done_counts  (),
    .rcv_done_experts (port_done_experts[0]),
    .sts_link_up      (port_link_up[0]),
    .sts_lane_error   (port_lane_error[0])
  );

  a2a_port u_port1 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n_q[1]),
    .rx_clk_0         (rx_clk_2),
    .rx_clk_1         (rx_clk_3),
    .rx_rst_n_0       (rx_rst_n_2),
    .rx_rst_n_1       (rx_rst_n_3),
    .tx_clk           (tx_clk_1),
    .tx_rst_n         (tx_rst_n_1),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .rx_data_0        (rx_data_2),
    .rx_data_1        (rx_data_3),
    .tx_data_0        (tx_data_2),
    .tx_data_1        (tx_data_3),
    .cfg_timeout      (timeout_q[1]),
    .snd_chunk_valid  (chunk_valid_q[1]),
    .snd_chunk_slot   (chunk_slot_q[1]),
    .snd_chunk_credit (port_chunk_credit[1]),
    .snd_fetch_valid  (port_fetch_valid[1]),
    .snd_fetch_slot   (port_fetch_slot[1]),
    .snd_valid        (snd_valid[1]),
    .snd_data         (snd_data[1]),
    .snd_first        (snd_first[1]),
    .snd_last         (snd_last[1]),
    .snd_rows         (snd_rows[1]),
    .snd_counts       (snd_counts[1]),
    .snd_experts      (snd_experts[1]),
    .snd_credit       (port_snd_credit[1]),
    .snd_free_valid   (port_free_valid[1]),
    .snd_free_slot    (port_free_slot[1]),
    .rcv_resv_valid   (resv_valid_q[1]),
    .rcv_resv_slot    (resv_slot_q[1]),
    .rcv_valid        (port_rcv_valid[1]),
    .rcv_slot         (port_rcv_slot[1]),
    .rcv_word         (port_rcv_word[1]),
    .rcv_data         (port_rcv_data[1]),
    .rcv_done_valid   (port_done_valid[1]),
    .rcv_done_slot    (port_done_slot[1]),
    .rcv_done_rows    (port_done_rows[1]),
    .rcv_done_counts  (),
    .rcv_done_experts (port_done_experts[1]),
    .sts_link_up      (port_link_up[1]),
    .sts_lane_error   (port_lane_error[1])
  );

  a2a_port u_port2 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n_q[2]),
    .rx_clk_0         (rx_clk_4),
    .rx_clk_1         (rx_clk_5),
    .rx_rst_n_0       (rx_rst_n_4),
    .rx_rst_n_1       (rx_rst_n_5),
    .tx_clk           (tx_clk_2),
    .tx_rst_n         (tx_rst_n_2),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .rx_data_0        (rx_data_4),
    .rx_data_1        (rx_data_5),
    .tx_data_0        (tx_data_4),
    .tx_data_1        (tx_data_5),
    .cfg_timeout      (timeout_q[2]),
    .snd_chunk_valid  (chunk_valid_q[2]),
    .snd_chunk_slot   (chunk_slot_q[2]),
    .snd_chunk_credit (port_chunk_credit[2]),
    .snd_fetch_valid  (port_fetch_valid[2]),
    .snd_fetch_slot   (port_fetch_slot[2]),
    .snd_valid        (snd_valid[2]),
    .snd_data         (snd_data[2]),
    .snd_first        (snd_first[2]),
    .snd_last         (snd_last[2]),
    .snd_rows         (snd_rows[2]),
    .snd_counts       (snd_counts[2]),
    .snd_experts      (snd_experts[2]),
    .snd_credit       (port_snd_credit[2]),
    .snd_free_valid   (port_free_valid[2]),
    .snd_free_slot    (port_free_slot[2]),
    .rcv_resv_valid   (resv_valid_q[2]),
    .rcv_resv_slot    (resv_slot_q[2]),
    .rcv_valid        (port_rcv_valid[2]),
    .rcv_slot         (port_rcv_slot[2]),
    .rcv_word         (port_rcv_word[2]),
    .rcv_data         (port_rcv_data[2]),
    .rcv_done_valid   (port_done_valid[2]),
    .rcv_done_slot    (port_done_slot[2]),
    .rcv_done_rows    (port_done_rows[2]),
    .rcv_done_counts  (),
    .rcv_done_experts (port_done_experts[2]),
    .sts_link_up      (port_link_up[2]),
    .sts_lane_error   (port_lane_error[2])
  );

  a2a_port u_port3 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n_q[3]),
    .rx_clk_0         (rx_clk_6),
    .rx_clk_1         (rx_clk_7),
    .rx_rst_n_0       (rx_rst_n_6),
    .rx_rst_n_1       (rx_rst_n_7),
    .tx_clk           (tx_clk_3),
    .tx_rst_n         (tx_rst_n_3),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .rx_data_0        (rx_data_6),
    .rx_data_1        (rx_data_7),
    .tx_data_0        (tx_data_6),
    .tx_data_1        (tx_data_7),
    .cfg_timeout      (timeout_q[3]),
    .snd_chunk_valid  (chunk_valid_q[3]),
    .snd_chunk_slot   (chunk_slot_q[3]),
    .snd_chunk_credit (port_chunk_credit[3]),
    .snd_fetch_valid  (port_fetch_valid[3]),
    .snd_fetch_slot   (port_fetch_slot[3]),
    .snd_valid        (snd_valid[3]),
    .snd_data         (snd_data[3]),
    .snd_first        (snd_first[3]),
    .snd_last         (snd_last[3]),
    .snd_rows         (snd_rows[3]),
    .snd_counts       (snd_counts[3]),
    .snd_experts      (snd_experts[3]),
    .snd_credit       (port_snd_credit[3]),
    .snd_free_valid   (port_free_valid[3]),
    .snd_free_slot    (port_free_slot[3]),
    .rcv_resv_valid   (resv_valid_q[3]),
    .rcv_resv_slot    (resv_slot_q[3]),
    .rcv_valid        (port_rcv_valid[3]),
    .rcv_slot         (port_rcv_slot[3]),
    .rcv_word         (port_rcv_word[3]),
    .rcv_data         (port_rcv_data[3]),
    .rcv_done_valid   (port_done_valid[3]),
    .rcv_done_slot    (port_done_slot[3]),
    .rcv_done_rows    (port_done_rows[3]),
    .rcv_done_counts  (),
    .rcv_done_experts (port_done_experts[3]),
    .sts_link_up      (port_link_up[3]),
    .sts_lane_error   (port_lane_error[3])
  );

endmodule
