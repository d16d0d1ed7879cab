// ============================================================================
// a2a_rx_parser.sv : link word parser, frame checks, receive slots
// ============================================================================

module a2a_rx_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aligned,
  input  logic         word_valid,
  input  logic [127:0] word,
  input  logic         word_split,
  input  logic         resv_valid,
  input  logic [4:0]   resv_slot,
  input  logic         renumber_take,
  input  logic         renumber,
  input  logic         frames_open,
  output logic         rcv_valid,
  output logic [4:0]   rcv_slot,
  output logic [5:0]   rcv_word,
  output logic [127:0] rcv_data,
  output logic         rcv_done_valid,
  output logic [4:0]   rcv_done_slot,
  output logic [4:0]   rcv_done_rows,
  output logic [39:0]  rcv_done_counts,
  output logic [47:0]  rcv_done_experts,
  output logic         pkt_valid,
  output logic [1:0]   pkt_type,
  output logic [7:0]   pkt_ack,
  output logic [7:0]   pkt_credit,
  output logic [1:0]   pkt_nack,
  output logic         pkt_renumber,
  output logic         in_sync,
  output logic         realign,
  output logic [7:0]   rx_ack,
  output logic [1:0]   rx_nack,
  output logic [7:0]   rx_credit
);

  import a2a_pkg::*;

  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;
  localparam int          RESV_DEPTH = 8;

  // ==========================================================================
  // Stage 1: word decode
  // ==========================================================================

  logic [7:0]   word_type;
  logic [4:0]   word_rows;
  logic         word_check_ok;
  logic         word_rows_ok;
  logic         word_control;

  assign word_type     = word[127:120];
  assign word_rows     = word[92:88];
  assign word_check_ok = crc16_word(word) == word[15:0];
  assign word_rows_ok  = word_rows != 5'd0 && word_rows <= 5'd16;
  assign word_control  = word_type == TYPE_IDLE || word_type == TYPE_REQUEST || word_type == TYPE_CONFIRM;

  logic         dec_valid_q;
  logic         dec_lost_q;
  logic [127:0] dec_word_q;
  logic         dec_marker_q;
  logic         dec_split_q;
  logic         dec_control_q;
  logic         dec_header_q;
  logic         dec_request_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid_q <= 1'b0;
      dec_lost_q  <= 1'b1;
    end else begin
      dec_valid_q <= word_valid && aligned;
      dec_lost_q  <= !aligned;
    end
  end

  // A header with a row count outside 1 to 16 is treated as an invalid word
  always_ff @(posedge clk) begin
    dec_word_q    <= word;
    dec_marker_q  <= word == {MARKER, MARKER};
    dec_split_q   <= word_split;
    dec_control_q <= word_control && word_check_ok;
    dec_header_q  <= word_type == TYPE_HEADER && word_check_ok && word_rows_ok;
    dec_request_q <= word_type == TYPE_REQUEST;
  end

  logic [7:0]  dec_seq;
  logic [4:0]  dec_rows;
  logic [2:0]  dec_pairs_m1;
  logic [47:0] dec_mask;

  assign dec_seq      = dec_word_q[119:112];
  assign dec_rows     = dec_word_q[92:88];
  assign dec_pairs_m1 = 3'((dec_rows - 5'd1) >> 1);

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      dec_mask[3*r +: 3] = (5'(r) >= dec_rows) ? 3'b111 : 3'b000;
    end
  end

  // ==========================================================================
  // Reserved slots
  // ==========================================================================

  logic [4:0] resv_slot_q [RESV_DEPTH];
  logic [2:0] resv_head_q;
  logic [2:0] resv_tail_q;
  logic [3:0] resv_count_q;
  logic [3:0] resv_count_next;
  logic [2:0] resv_second;
  logic       accept;

  assign resv_second     = resv_head_q + 3'd1;
  assign resv_count_next = resv_count_q + 4'(resv_valid) - 4'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resv_head_q  <= '0;
      resv_tail_q  <= '0;
      resv_count_q <= '0;
    end else begin
      if (resv_valid) begin
        resv_tail_q <= resv_tail_q + 3'd1;
      end
      if (accept) begin
        resv_head_q <= resv_second;
      end
      resv_count_q <= resv_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (resv_valid) begin
      resv_slot_q[resv_tail_q] <= resv_slot;
    end
  end

  // ==========================================================================
  // Stage 2: hunt, sync and frame tracking
  // ==========================================================================

  logic        sync_q;
  logic [6:0]  run_q;
  logic        frame_q;
  logic        check_next_q;
  logic [5:0]  index_q;
  logic [2:0]  last_pair_q;
  logic [7:0]  frame_seq_q;
  logic [7:0]  frame_seq_next_q;
  logic        frame_expected_q;
  logic        frame_write_q;
  logic [4:0]  frame_slot_q;
  logic [4:0]  frame_rows_q;
  logic [39:0] frame_counts_q;
  logic [47:0] frame_mask_q;
  logic [31:0] crc_q;
  logic [7:0]  expected_q;

  logic        between;
  logic        take_control;
  logic        start;
  logic        fall;
  logic        data_word;
  logic        check_word;
  logic        run_word;
  logic        start_expected;
  logic        start_slot_ok;
  logic [4:0]  start_slot;
  logic [31:0] crc_next;

  assign between      = sync_q && !frame_q && dec_valid_q;
  assign take_control = between && dec_control_q;
  assign start        = between && dec_header_q;
  assign fall         = between && !dec_control_q && !dec_header_q && !dec_marker_q;
  assign data_word    = frame_q && dec_valid_q && !check_next_q;
  assign check_word   = frame_q && dec_valid_q && check_next_q;
  assign run_word     = dec_control_q || dec_marker_q;

  // A frame accepted in stage 3 in this same cycle moves the expected number
  // and the oldest reserved slot, so a header right behind it looks past both.
  always_comb begin
    if (accept) begin
      start_expected = dec_seq == frame_seq_next_q;
      start_slot_ok  = resv_count_q >= 4'd2;
      start_slot     = resv_slot_q[resv_second];
    end else begin
      start_expected = dec_seq == expected_q;
      start_slot_ok  = resv_count_q != 4'd0;
      start_slot     = resv_slot_q[resv_head_q];
    end
  end

  assign crc_next = crc32_step(crc_q, check_next_q ? {dec_word_q[127:32], 32'h0} : dec_word_q);

  // Sync state
  always_ff @(posedge clk) begin
    if (!rst_n || dec_lost_q) begin
      sync_q <= 1'b0;
      run_q  <= '0;
    end else if (!sync_q) begin
      if (dec_valid_q) begin
        if (!run_word) begin
          run_q <= '0;
        end else if (int'(run_q) == SYNC_RUN - 1) begin
          sync_q <= 1'b1;
          run_q  <= '0;
        end else begin
          run_q <= run_q + 1'b1;
        end
      end
    end else if (fall) begin
      sync_q <= 1'b0;
    end
  end

  // Frame position and running CRC
  always_ff @(posedge clk) begin
    if (!rst_n || dec_lost_q) begin
      frame_q      <= 1'b0;
      check_next_q <= 1'b0;
      crc_q        <= CRC32_INIT;
    end else if (start) begin
      frame_q      <= 1'b1;
      check_next_q <= 1'b0;
      crc_q        <= crc_next;
    end else if (data_word) begin
      check_next_q <= index_q == {last_pair_q, 3'b111};
      crc_q        <= crc_next;
    end else if (check_word) begin
      frame_q      <= 1'b0;
      check_next_q <= 1'b0;
      crc_q        <= CRC32_INIT;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index_q <= '0;
    end else if (data_word) begin
      index_q <= index_q + 1'b1;
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_expected_q <= 1'b0;
      frame_write_q    <= 1'b0;
    end else if (start) begin
      frame_expected_q <= start_expected && frames_open && !renumber;
      frame_write_q    <= start_expected && frames_open && start_slot_ok && !renumber;
    end else if (renumber) begin
      frame_expected_q <= 1'b0;
      frame_write_q    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_pair_q      <= dec_pairs_m1;
      frame_seq_q      <= dec_seq;
      frame_seq_next_q <= dec_seq + 8'd1;
      frame_slot_q     <= start_slot;
      frame_rows_q     <= dec_rows;
      frame_counts_q   <= dec_word_q[87:48];
      frame_mask_q     <= dec_mask;
    end
  end

  // Data words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcv_valid <= 1'b0;
    end else begin
      rcv_valid <= data_word && frame_write_q;
    end
  end

  always_ff @(posedge clk) begin
    rcv_slot <= frame_slot_q;
    rcv_word <= index_q;
    rcv_data <= dec_word_q;
  end

  // Header and control word fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
    end else begin
      pkt_valid <= take_control || start;
    end
  end

  always_ff @(posedge clk) begin
    pkt_type     <= dec_word_q[121:120] - 2'd1;
    pkt_ack      <= dec_word_q[111:104];
    pkt_credit   <= dec_word_q[103:96];
    pkt_nack     <= dec_word_q[95:94];
    pkt_renumber <= dec_word_q[93] && dec_request_q;
  end

  assign in_sync = sync_q;

  // A marker on one lane only is lost alignment between frames and while
  // hunting. Inside a frame it is data and is counted like any other word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign <= 1'b0;
    end else begin
      realign <= dec_valid_q && dec_split_q && !frame_q;
    end
  end

  // ==========================================================================
  // Stage 3: frame check
  // ==========================================================================

  logic        check_q;
  logic [31:0] crc_final_q;
  logic [31:0] crc_sent_q;
  logic [47:0] experts_q;
  logic        experts_ok_q;
  logic        reject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= check_word;
    end
  end

  always_ff @(posedge clk) begin
    crc_final_q  <= crc_next;
    crc_sent_q   <= dec_word_q[31:0];
    experts_q    <= dec_word_q[127:80];
    experts_ok_q <= (dec_word_q[127:80] & frame_mask_q) == 48'd0;
  end

  assign accept = check_q && frame_write_q && crc_final_q == crc_sent_q && experts_ok_q && !renumber;
  assign reject = check_q && frame_expected_q && !accept && !renumber;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcv_done_valid <= 1'b0;
    end else begin
      rcv_done_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    rcv_done_slot    <= frame_slot_q;
    rcv_done_rows    <= frame_rows_q;
    rcv_done_counts  <= frame_counts_q;
    rcv_done_experts <= experts_q;
  end

  // Sequence, negative acknowledge and credit
  // Accepting a frame moves the last accepted number up by one and frees one
  // reserved slot, so the credit limit only moves with a reservation or a
  // renumber. A renumber clears the fields on the edge at which the link
  // state changes, a cycle ahead of the registered renumber, so that no
  // filler word pairs the new state with numbers of the dropped numbering.
  always_ff @(posedge clk) begin
    if (!rst_n || renumber_take) begin
      rx_ack     <= 8'hFF;
      expected_q <= 8'h00;
      rx_nack    <= 2'd0;
    end else if (accept) begin
      rx_ack     <= frame_seq_q;
      expected_q <= frame_seq_next_q;
    end else if (reject) begin
      rx_nack <= rx_nack + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credit <= 8'hFF;
    end else if (renumber_take) begin
      rx_credit <= 8'hFF + 8'(resv_count_next);
    end else begin
      rx_credit <= rx_ack + 8'(resv_count_q) + 8'(resv_valid);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start once reset has been seen low and then high, so that the
  // unknown reset of the first clock edges in a four-state simulator is not
  // taken for a fault.
  logic seen_reset_q = 1'b0;

  // Random start states can show a short low on the reset pipeline, so the
  // checks arm only after four cycles of reset in a row.
  logic [1:0] reset_cycles_q = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles_q <= 2'd0;
    end else if (reset_cycles_q != 2'd3) begin
      reset_cycles_q <= reset_cycles_q + 2'd1;
    end else begin
      seen_reset_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (seen_reset_q && (rst_n === 1'b1)) begin
      assert (resv_count_q <= 4'(RESV_DEPTH))
        else $error("reserved slot FIFO holds %0d entries", resv_count_q);
      assert (!resv_valid || accept || resv_count_q < 4'(RESV_DEPTH))
        else $error("reserved slot FIFO overflow");
      assert (!accept || resv_count_q != 4'd0)
        else $error("frame accepted without a reserved slot");
      assert (!accept || frame_seq_q == rx_ack + 8'd1)
        else $error("accepted sequence %0d does not follow %0d", frame_seq_q, rx_ack);
      assert (expected_q == rx_ack + 8'd1)
        else $error("expected sequence out of step with the last accepted");
      assert (rx_credit == rx_ack + 8'(resv_count_q))
        else $error("credit limit %0d is not %0d plus %0d", rx_credit, rx_ack, resv_count_q);
      assert (!data_word || index_q <= {last_pair_q, 3'b111})
        else $error("frame word index past the last data word");
    end
  end

endmodule
