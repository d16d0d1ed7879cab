// ============================================================================
// a2a_port.sv : link-port partition, two lanes each way
// ============================================================================

module a2a_port #(
  parameter int EB_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk_0,
  input  logic         rx_clk_1,
  input  logic         rx_rst_n_0,
  input  logic         rx_rst_n_1,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [63:0]  rx_data_0,
  input  logic [63:0]  rx_data_1,
  output logic [63:0]  tx_data_0,
  output logic [63:0]  tx_data_1,

  input  logic [15:0]  cfg_timeout,
  input  logic         snd_chunk_valid,
  input  logic [4:0]   snd_chunk_slot,
  output logic         snd_chunk_credit,
  output logic         snd_fetch_valid,
  output logic [4:0]   snd_fetch_slot,
  input  logic         snd_valid,
  input  logic [127:0] snd_data,
  input  logic         snd_first,
  input  logic         snd_last,
  input  logic [4:0]   snd_rows,
  input  logic [39:0]  snd_counts,
  input  logic [47:0]  snd_experts,
  output logic         snd_credit,
  output logic         snd_free_valid,
  output logic [4:0]   snd_free_slot,
  input  logic         rcv_resv_valid,
  input  logic [4:0]   rcv_resv_slot,
  output logic         rcv_valid,
  output logic [4:0]   rcv_slot,
  output logic [5:0]   rcv_word,
  output logic [127:0] rcv_data,
  output logic         rcv_done_valid,
  output logic [4:0]   rcv_done_slot,
  output logic [4:0]   rcv_done_rows,
  output logic [39:0]  rcv_done_counts,
  output logic [47:0]  rcv_done_experts,
  output logic         sts_link_up,
  output logic [1:0]   sts_lane_error
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  logic rx_clk_root_0;
  logic rx_clk_root_1;
  logic tx_clk_root;

  a2a_clk_mux u_rx_clk_mux_0 (
    .clk_func  (rx_clk_0),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_root_0)
  );

  a2a_clk_mux u_rx_clk_mux_1 (
    .clk_func  (rx_clk_1),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk_root_1)
  );

  a2a_clk_mux u_tx_clk_mux (
    .clk_func  (tx_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clk_root)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic       core_rst_q;
  logic       lane_rst_n_0;
  logic       lane_rst_n_1;
  logic       tx_side_rst_n;
  logic       lane_rst_core_0;
  logic       lane_rst_core_1;
  logic       tx_rst_core;
  logic [1:0] lane_rst_core_n;
  logic       tx_rst_core_n;

  // The top sends its synchronized core reset, so one register is enough
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  a2a_reset_sync u_lane_rst_sync_0 (
    .clk       (rx_clk_root_0),
    .rst_n_in  (rx_rst_n_0 && core_rst_q),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n_0)
  );

  a2a_reset_sync u_lane_rst_sync_1 (
    .clk       (rx_clk_root_1),
    .rst_n_in  (rx_rst_n_1 && core_rst_q),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n_1)
  );

  a2a_reset_sync u_tx_rst_sync (
    .clk       (tx_clk_root),
    .rst_n_in  (tx_rst_n && core_rst_q),
    .test_mode (test_mode),
    .rst_n_out (tx_side_rst_n)
  );

  a2a_reset_sync u_lane_rst_core_sync_0 (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n_0),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_core_0)
  );

  a2a_reset_sync u_lane_rst_core_sync_1 (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n_1),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_core_1)
  );

  a2a_reset_sync u_tx_rst_core_sync (
    .clk       (core_clk),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_rst_core)
  );

  assign lane_rst_core_n = {lane_rst_core_1 && core_rst_q, lane_rst_core_0 && core_rst_q};
  assign tx_rst_core_n   = tx_rst_core && core_rst_q;

  // --------------------------------------------------------------------------
  // Core-side input registers
  // --------------------------------------------------------------------------

  logic [15:0]  cfg_timeout_q;
  logic         snd_chunk_valid_q;
  logic [4:0]   snd_chunk_slot_q;
  logic         snd_valid_q;
  logic [127:0] snd_data_q;
  logic         snd_first_q;
  logic         snd_last_q;
  logic [4:0]   snd_rows_q;
  logic [39:0]  snd_counts_q;
  logic [47:0]  snd_experts_q;
  logic         rcv_resv_valid_q;
  logic [4:0]   rcv_resv_slot_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      snd_chunk_valid_q <= 1'b0;
      snd_valid_q       <= 1'b0;
      rcv_resv_valid_q  <= 1'b0;
    end else begin
      snd_chunk_valid_q <= snd_chunk_valid;
      snd_valid_q       <= snd_valid;
      rcv_resv_valid_q  <= rcv_resv_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_timeout_q    <= cfg_timeout;
    snd_chunk_slot_q <= snd_chunk_slot;
    snd_data_q       <= snd_data;
    snd_first_q      <= snd_first;
    snd_last_q       <= snd_last;
    snd_rows_q       <= snd_rows;
    snd_counts_q     <= snd_counts;
    snd_experts_q    <= snd_experts;
    rcv_resv_slot_q  <= rcv_resv_slot;
  end

  // --------------------------------------------------------------------------
  // Receive path
  // --------------------------------------------------------------------------

  logic [4:0]             wr_gray_0;
  logic [4:0]             wr_gray_1;
  logic [EB_DEPTH*64-1:0] entries_0;
  logic [EB_DEPTH*64-1:0] entries_1;
  logic                   word_valid;
  logic [127:0]           word;
  logic                   word_split;
  logic                   realign;
  logic                   aligned;
  logic [1:0]             lane_error;

  a2a_rx_lane #(
    .EB_DEPTH (EB_DEPTH)
  ) u_rx_lane_0 (
    .clk     (rx_clk_root_0),
    .rst_n   (lane_rst_n_0),
    .rx_data (rx_data_0),
    .wr_gray (wr_gray_0),
    .entries (entries_0)
  );

  a2a_rx_lane #(
    .EB_DEPTH (EB_DEPTH)
  ) u_rx_lane_1 (
    .clk     (rx_clk_root_1),
    .rst_n   (lane_rst_n_1),
    .rx_data (rx_data_1),
    .wr_gray (wr_gray_1),
    .entries (entries_1)
  );

  a2a_rx_align #(
    .EB_DEPTH (EB_DEPTH)
  ) u_rx_align (
    .clk        (core_clk),
    .rst_n      (core_rst_q),
    .lane_rst_n (lane_rst_core_n),
    .wr_gray_0  (wr_gray_0),
    .wr_gray_1  (wr_gray_1),
    .entries_0  (entries_0),
    .entries_1  (entries_1),
    .realign    (realign),
    .word_valid (word_valid),
    .word       (word),
    .word_split (word_split),
    .aligned    (aligned),
    .lane_error (lane_error)
  );

  logic         parse_rcv_valid;
  logic [4:0]   parse_rcv_slot;
  logic [5:0]   parse_rcv_word;
  logic [127:0] parse_rcv_data;
  logic         parse_done_valid;
  logic [4:0]   parse_done_slot;
  logic [4:0]   parse_done_rows;
  logic [39:0]  parse_done_counts;
  logic [47:0]  parse_done_experts;
  logic         pkt_valid;
  logic [1:0]   pkt_type;
  logic [7:0]   pkt_ack;
  logic [7:0]   pkt_credit;
  logic [1:0]   pkt_nack;
  logic         pkt_renumber;
  logic         in_sync;
  logic [7:0]   rx_ack;
  logic [1:0]   rx_nack;
  logic [7:0]   rx_credit;
  logic         renumber_take;
  logic         renumber;
  logic         frames_open;

  a2a_rx_parser u_rx_parser (
    .clk              (core_clk),
    .rst_n            (core_rst_q),
    .aligned          (aligned),
    .word_valid       (word_valid),
    .word             (word),
    .word_split       (word_split),
    .resv_valid       (rcv_resv_valid_q),
    .resv_slot        (rcv_resv_slot_q),
    .renumber_take    (renumber_take),
    .renumber         (renumber),
    .frames_open      (frames_open),
    .rcv_valid        (parse_rcv_valid),
    .rcv_slot         (parse_rcv_slot),
    .rcv_word         (parse_rcv_word),
    .rcv_data         (parse_rcv_data),
    .rcv_done_valid   (parse_done_valid),
    .rcv_done_slot    (parse_done_slot),
    .rcv_done_rows    (parse_done_rows),
    .rcv_done_counts  (parse_done_counts),
    .rcv_done_experts (parse_done_experts),
    .pkt_valid        (pkt_valid),
    .pkt_type         (pkt_type),
    .pkt_ack          (pkt_ack),
    .pkt_credit       (pkt_credit),
    .pkt_nack         (pkt_nack),
    .pkt_renumber     (pkt_renumber),
    .in_sync          (in_sync),
    .realign          (realign),
    .rx_ack           (rx_ack),
    .rx_nack          (rx_nack),
    .rx_credit        (rx_credit)
  );

  // --------------------------------------------------------------------------
  // Link control
  // --------------------------------------------------------------------------

  logic        chunk_credit;
  logic        free_valid;
  logic [4:0]  free_slot;
  logic        fetch_valid;
  logic [4:0]  fetch_slot;
  logic        frame_valid;
  logic [7:0]  frame_seq;
  logic        frame_drop;
  logic        frame_take;
  logic        tx_quiet;
  logic        header_toggle;
  logic [7:0]  header_seq;
  logic        fill_toggle;
  logic [7:0]  fill_type;
  logic [7:0]  fill_ack;
  logic [7:0]  fill_credit;
  logic [1:0]  fill_nack;
  logic        fill_renumber;
  logic [15:0] fill_check;
  logic        link_run;

  a2a_link_ctrl u_link_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .lane_rst_n    (lane_rst_core_n),
    .tx_rst_n      (tx_rst_core_n),
    .cfg_timeout   (cfg_timeout_q),
    .chunk_valid   (snd_chunk_valid_q),
    .chunk_slot    (snd_chunk_slot_q),
    .chunk_credit  (chunk_credit),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .fetch_valid   (fetch_valid),
    .fetch_slot    (fetch_slot),
    .fetch_done    (snd_valid_q && snd_last_q),
    .frame_valid   (frame_valid),
    .frame_seq     (frame_seq),
    .frame_drop    (frame_drop),
    .frame_take    (frame_take),
    .tx_quiet      (tx_quiet),
    .header_toggle (header_toggle),
    .header_seq    (header_seq),
    .pkt_valid     (pkt_valid),
    .pkt_type      (pkt_type),
    .pkt_ack       (pkt_ack),
    .pkt_credit    (pkt_credit),
    .pkt_nack      (pkt_nack),
    .pkt_renumber  (pkt_renumber),
    .rx_ack        (rx_ack),
    .rx_credit     (rx_credit),
    .rx_nack       (rx_nack),
    .renumber_take (renumber_take),
    .renumber      (renumber),
    .fill_toggle   (fill_toggle),
    .fill_type     (fill_type),
    .fill_ack      (fill_ack),
    .fill_credit   (fill_credit),
    .fill_nack     (fill_nack),
    .fill_renumber (fill_renumber),
    .fill_check    (fill_check),
    .link_run      (link_run),
    .frames_open   (frames_open)
  );

  // --------------------------------------------------------------------------
  // Transmit path
  // --------------------------------------------------------------------------

  logic         word_credit;
  logic         fifo_write;
  logic [129:0] fifo_write_data;
  logic [4:0]   fifo_write_count;
  logic         fifo_read;
  logic         fifo_in_frame;
  logic [129:0] fifo_read_data;
  logic [4:0]   fifo_read_count;

  a2a_frame_builder u_frame_builder (
    .clk         (core_clk),
    .rst_n       (core_rst_q),
    .tx_rst_n    (tx_rst_core_n),
    .in_valid    (snd_valid_q),
    .in_data     (snd_data_q),
    .in_first    (snd_first_q),
    .in_last     (snd_last_q),
    .in_rows     (snd_rows_q),
    .in_counts   (snd_counts_q),
    .in_experts  (snd_experts_q),
    .word_credit (word_credit),
    .frame_valid (frame_valid),
    .frame_seq   (frame_seq),
    .frame_drop  (frame_drop),
    .frame_take  (frame_take),
    .rx_ack      (rx_ack),
    .rx_credit   (rx_credit),
    .rx_nack     (rx_nack),
    .fifo_write  (fifo_write),
    .fifo_data   (fifo_write_data),
    .fifo_count  (fifo_write_count),
    .tx_quiet    (tx_quiet)
  );

  a2a_tx_fifo u_tx_fifo (
    .wr_clk      (core_clk),
    .wr_rst_n    (tx_rst_core_n),
    .wr_en       (fifo_write),
    .wr_data     (fifo_write_data),
    .wr_count    (fifo_write_count),
    .rd_clk      (tx_clk_root),
    .rd_rst_n    (tx_side_rst_n),
    .rd_en       (fifo_read),
    .rd_in_frame (fifo_in_frame),
    .rd_data     (fifo_read_data),
    .rd_count    (fifo_read_count)
  );

  a2a_tx_lane u_tx_lane (
    .clk           (tx_clk_root),
    .rst_n         (tx_side_rst_n),
    .fifo_data     (fifo_read_data),
    .fifo_count    (fifo_read_count),
    .fifo_read     (fifo_read),
    .fifo_in_frame (fifo_in_frame),
    .fill_toggle   (fill_toggle),
    .fill_type     (fill_type),
    .fill_ack      (fill_ack),
    .fill_credit   (fill_credit),
    .fill_nack     (fill_nack),
    .fill_renumber (fill_renumber),
    .fill_check    (fill_check),
    .header_toggle (header_toggle),
    .header_seq    (header_seq),
    .tx_data_0     (tx_data_0),
    .tx_data_1     (tx_data_1)
  );

  // --------------------------------------------------------------------------
  // Core-side output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      snd_chunk_credit <= 1'b0;
      snd_fetch_valid  <= 1'b0;
      snd_fetch_slot   <= '0;
      snd_credit       <= 1'b0;
      snd_free_valid   <= 1'b0;
      snd_free_slot    <= '0;
      rcv_valid        <= 1'b0;
      rcv_slot         <= '0;
      rcv_word         <= '0;
      rcv_done_valid   <= 1'b0;
      rcv_done_slot    <= '0;
      rcv_done_rows    <= '0;
      sts_link_up      <= 1'b0;
      sts_lane_error   <= '0;
    end else begin
      snd_chunk_credit <= chunk_credit;
      snd_fetch_valid  <= fetch_valid;
      snd_credit       <= word_credit;
      snd_free_valid   <= free_valid;
      rcv_valid        <= parse_rcv_valid;
      rcv_done_valid   <= parse_done_valid;
      sts_link_up      <= link_run && in_sync;
      sts_lane_error   <= lane_error;

      // Slot and index fields hold between transfers, so that none of them
      // is ever unknown after reset
      if (fetch_valid) begin
        snd_fetch_slot <= fetch_slot;
      end
      if (free_valid) begin
        snd_free_slot <= free_slot;
      end
      if (parse_rcv_valid) begin
        rcv_slot <= parse_rcv_slot;
        rcv_word <= parse_rcv_word;
      end
      if (parse_done_valid) begin
        rcv_done_slot <= parse_done_slot;
        rcv_done_rows <= parse_done_rows;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    rcv_data         <= parse_rcv_data;
    rcv_done_counts  <= parse_done_counts;
    rcv_done_experts <= parse_done_experts;
  end

endmodule
