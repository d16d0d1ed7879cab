// ============================================================================
// a2a_link_ctrl.sv : link restart, unacknowledged frames, fetches, replay
// ============================================================================

module a2a_link_ctrl
  import a2a_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_rst_n,
  input  logic        tx_rst_n,
  input  logic [15:0] cfg_timeout,

  input  logic        chunk_valid,
  input  logic [4:0]  chunk_slot,
  output logic        chunk_credit,
  output logic        free_valid,
  output logic [4:0]  free_slot,

  output logic        fetch_valid,
  output logic [4:0]  fetch_slot,
  input  logic        fetch_done,

  output logic        frame_valid,
  output logic [7:0]  frame_seq,
  output logic        frame_drop,
  input  logic        frame_take,
  input  logic        tx_quiet,
  input  logic        header_toggle,
  input  logic [7:0]  header_seq,

  input  logic        pkt_valid,
  input  logic [1:0]  pkt_type,
  input  logic [7:0]  pkt_ack,
  input  logic [7:0]  pkt_credit,
  input  logic [1:0]  pkt_nack,
  input  logic        pkt_renumber,

  input  logic [7:0]  rx_ack,
  input  logic [7:0]  rx_credit,
  input  logic [1:0]  rx_nack,
  output logic        renumber_take,
  output logic        renumber,

  output logic        fill_toggle,
  output logic [7:0]  fill_type,
  output logic [7:0]  fill_ack,
  output logic [7:0]  fill_credit,
  output logic [1:0]  fill_nack,
  output logic        fill_renumber,
  output logic [15:0] fill_check,

  output logic        link_run,
  output logic        frames_open
);

  // Word types from the parser
  localparam logic [1:0] PKT_HEADER  = 2'd0;
  localparam logic [1:0] PKT_IDLE    = 2'd1;
  localparam logic [1:0] PKT_REQUEST = 2'd2;
  localparam logic [1:0] PKT_CONFIRM = 2'd3;

  // Frames wait this long after entering run, so that the transmit side has
  // taken the idle fields and stopped dropping words before a header arrives.
  localparam logic [4:0] RUN_GUARD    = 5'd16;

  // 96 core cycles cover 67 transmit words with margin for a slow lane clock
  localparam logic [6:0] QUIET_CYCLES = 7'd96;

  // After a core reset the port stays in request for 512 core cycles
  // (483 ns). Confirm and renumber requests that the peer sent before it
  // took this port's first request arrive within that time, as long as the
  // link round trip stays below 400 ns.
  localparam int RESTART_GUARD_BITS = 9;

  typedef enum logic [1:0] {
    LINK_REQUEST,
    LINK_CONFIRM,
    LINK_RUN
  } link_state_t;

  // Sequence compare within a window of 128
  function automatic logic seq_le(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = b - a;
    return distance < 8'd128;
  endfunction

  function automatic logic seq_lt(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = b - a;
    return (distance < 8'd128) && (distance != '0);
  endfunction

  // --------------------------------------------------------------------------
  // Received words
  // --------------------------------------------------------------------------

  logic pkt_header_in;
  logic pkt_idle_in;
  logic pkt_request_in;
  logic pkt_confirm_in;

  assign pkt_header_in  = pkt_valid && (pkt_type == PKT_HEADER);
  assign pkt_idle_in    = pkt_valid && (pkt_type == PKT_IDLE);
  assign pkt_request_in = pkt_valid && (pkt_type == PKT_REQUEST);
  assign pkt_confirm_in = pkt_valid && (pkt_type == PKT_CONFIRM);

  // --------------------------------------------------------------------------
  // Restart state
  // --------------------------------------------------------------------------

  link_state_t state_q;
  link_state_t state_next;
  logic        own_renumber_q;
  logic        peer_renumber_q;
  logic        take_renumber;
  logic        any_reset;

  assign any_reset = !(&lane_rst_n) || !tx_rst_n;

  // Guard after a core reset
  logic [RESTART_GUARD_BITS:0] restart_guard_q;
  logic                        restart_guard_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_guard_q <= '0;
    end else if (!restart_guard_done) begin
      restart_guard_q <= restart_guard_q + 1'b1;
    end
  end

  assign restart_guard_done = restart_guard_q[RESTART_GUARD_BITS];

  always_comb begin
    state_next = state_q;
    if (any_reset) begin
      state_next = LINK_REQUEST;
    end else begin
      case (state_q)
        LINK_REQUEST : begin
          // After a core reset a plain request does not end this state. Its
          // sender may have been deaf to the renumber requests, and would
          // then take the confirm as leave to run on the old numbers.
          if (own_renumber_q && !restart_guard_done) begin
            state_next = LINK_REQUEST;
          end else if (pkt_request_in && (pkt_renumber || !own_renumber_q)) begin
            state_next = LINK_CONFIRM;
          end else if (pkt_confirm_in) begin
            state_next = LINK_RUN;
          end
        end
        LINK_CONFIRM : begin
          if (pkt_confirm_in || pkt_idle_in || pkt_header_in) begin
            state_next = LINK_RUN;
          end
        end
        default : begin
          if (pkt_request_in) begin
            state_next = LINK_CONFIRM;
          end
        end
      endcase
    end
  end

  // A peer in request repeats its request until it hears from this port, so
  // renumber acts on the first one only until the link runs again.
  assign take_renumber = pkt_request_in && pkt_renumber && !peer_renumber_q;
  assign renumber_take = take_renumber;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= LINK_REQUEST;
      own_renumber_q  <= 1'b1;
      peer_renumber_q <= 1'b0;
      renumber        <= 1'b0;
    end else begin
      state_q  <= state_next;
      renumber <= take_renumber;
      if (state_q == LINK_REQUEST && state_next != LINK_REQUEST) begin
        own_renumber_q <= 1'b0;
      end
      if (take_renumber) begin
        peer_renumber_q <= 1'b1;
      end else if (state_next == LINK_RUN) begin
        peer_renumber_q <= 1'b0;
      end
    end
  end

  assign link_run   = (state_q == LINK_RUN);
  assign frames_open = (state_q != LINK_REQUEST);

  // Guard after entering run
  logic [4:0] guard_q;
  logic       guard_done;

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != LINK_RUN) begin
      guard_q <= '0;
    end else if (guard_q != RUN_GUARD) begin
      guard_q <= guard_q + 5'd1;
    end
  end

  assign guard_done = (guard_q == RUN_GUARD);

  // --------------------------------------------------------------------------
  // Peer fields
  // --------------------------------------------------------------------------

  logic [7:0] peer_ack_q;
  logic [7:0] peer_credit_q;
  logic [1:0] peer_nack_q;
  logic       nack_change;
  logic       ack_moved;

  logic       fields_in;

  // In request only restart words count: anything else may be a word that
  // the peer sent before it heard of this restart.
  assign fields_in   = pkt_valid && (state_q != LINK_REQUEST || pkt_request_in || pkt_confirm_in);
  assign nack_change = fields_in && (pkt_nack != peer_nack_q);
  assign ack_moved   = fields_in && (pkt_ack != peer_ack_q);

  // Nothing is accepted and no credit is given until the peer says so
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_ack_q    <= 8'hFF;
      peer_credit_q <= 8'hFF;
      peer_nack_q   <= 2'd0;
    end else if (fields_in) begin
      peer_ack_q    <= pkt_ack;
      peer_credit_q <= pkt_credit;
      peer_nack_q   <= pkt_nack;
    end
  end

  // --------------------------------------------------------------------------
  // Replay timer
  // --------------------------------------------------------------------------

  logic [15:0] timer_q;
  logic [15:0] timer_limit_q;
  logic        hold_q;
  logic [6:0]  quiet_q;
  logic        timer_run;
  logic        timeout;
  logic        hold_done;
  logic [7:0]  head_seq_q;
  logic [7:0]  sent_end_q;
  logic        free;

  assign timer_run = (state_q == LINK_RUN) && !hold_q && (sent_end_q != head_seq_q);
  assign timeout   = timer_run && (timer_q >= timer_limit_q);
  assign hold_done = hold_q && (quiet_q == QUIET_CYCLES);

  // A new timeout takes effect at the next start of the timer
  always_ff @(posedge clk) begin
    if (!rst_n || !timer_run || ack_moved || free || timeout) begin
      timer_q       <= '0;
      timer_limit_q <= cfg_timeout;
    end else begin
      timer_q <= timer_q + 16'd1;
    end
  end

  // After a timeout no frame goes out until the transmit side has been quiet
  // long enough for a hunting receiver to find sync again.
  always_ff @(posedge clk) begin
    if (!rst_n || state_next != LINK_RUN) begin
      hold_q <= 1'b0;
    end else if (timeout) begin
      hold_q <= 1'b1;
    end else if (hold_done) begin
      hold_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !hold_q || !tx_quiet) begin
      quiet_q <= '0;
    end else if (quiet_q != QUIET_CYCLES) begin
      quiet_q <= quiet_q + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Headers sent
  // --------------------------------------------------------------------------

  // A fetched frame can still be dropped by the builder or the transmit
  // side, so it counts as sent only when the transmit side reports its
  // header. The report lags by about four cycles, much less than a peer's
  // request takes to arrive, so a header that is reported late reached a
  // peer that was already in request.
  logic       header_toggle_sync;
  logic       header_toggle_seen_q;
  logic       header_left_q;
  logic [7:0] header_left_seq_q;
  logic       old_numbers_q;

  a2a_sync #(
    .WIDTH (1)
  ) u_header_toggle_sync (
    .clk (clk),
    .d   (header_toggle),
    .q   (header_toggle_sync)
  );

  // The toggle is cleared by the transmit reset, which must not read as a
  // header sent
  always_ff @(posedge clk) begin
    header_toggle_seen_q <= header_toggle_sync;
    if (!rst_n || !tx_rst_n) begin
      header_left_q <= 1'b0;
    end else begin
      header_left_q <= (header_toggle_sync != header_toggle_seen_q);
    end
  end

  always_ff @(posedge clk) begin
    if (header_toggle_sync != header_toggle_seen_q) begin
      header_left_seq_q <= header_seq;
    end
  end

  // Headers reported after a renumber carry the old numbers. The transmit
  // side drops every old word while the link restarts, so none is reported
  // once frames are fetched again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_numbers_q <= 1'b0;
    end else if (take_renumber) begin
      old_numbers_q <= 1'b1;
    end else if (state_q == LINK_RUN && guard_done) begin
      old_numbers_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Unacknowledged frames
  // --------------------------------------------------------------------------

  // Entry head_q + k holds the slot of sequence number head_seq_q + k.
  // Numbers below sent_end_q have had their header sent at least once, and
  // send_index_q is the next entry to fetch.
  logic [4:0] slot_q [8];
  logic [2:0] head_q;
  logic [3:0] count_q;
  logic [3:0] send_index_q;
  logic [7:0] send_seq_q;
  logic [3:0] drop_count_q;
  logic       rewind;
  logic       fetch;
  logic       credit_ok;
  logic       fresh;
  logic [1:0] fetch_count_q;
  logic [2:0] order_count_q;
  logic [2:0] tail_index;
  logic [2:0] fetch_index;
  logic [7:0] sent_count;

  assign rewind = (state_q != LINK_RUN) || (state_next != LINK_RUN) || nack_change || hold_done;

  // A slot is never freed while the top still streams it, because the top
  // could fill it with a new chunk under that stream. Streams fetched before
  // a renumber carry the old numbers, so dropped entries wait for all of them.
  logic [7:0] stream_seq_q [2];
  logic       stream_head_q;
  logic       head_streaming;

  assign head_streaming = ((fetch_count_q != '0) && (stream_seq_q[stream_head_q] == head_seq_q))
                       || ((fetch_count_q == 2'd2) && (stream_seq_q[!stream_head_q] == head_seq_q))
                       || ((fetch_count_q != '0) && (drop_count_q != '0));

  assign free = (count_q != '0) && !take_renumber && !head_streaming
             && ((drop_count_q != '0) || ((sent_end_q != head_seq_q) && seq_le(head_seq_q, peer_ack_q)));

  assign credit_ok = seq_le(send_seq_q, peer_credit_q);
  assign fresh     = seq_lt(peer_ack_q, send_seq_q);

  assign fetch = (state_q == LINK_RUN) && guard_done && !hold_q && !rewind && !timeout
              && (drop_count_q == '0) && (fetch_count_q != 2'd2) && (order_count_q != 3'd4)
              && (send_index_q < count_q) && credit_ok && fresh;

  assign sent_count  = sent_end_q - head_seq_q;
  assign tail_index  = head_q + count_q[2:0];
  assign fetch_index = head_q + send_index_q[2:0];

  // Slot entries
  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      slot_q[tail_index] <= chunk_slot;
    end
  end

  // Queue pointers and sequence numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q       <= '0;
      count_q      <= '0;
      head_seq_q   <= '0;
      send_index_q <= '0;
      send_seq_q   <= '0;
      sent_end_q   <= '0;
      drop_count_q <= '0;
    end else begin
      count_q <= count_q + 4'(chunk_valid) - 4'(free);

      if (free) begin
        head_q <= head_q + 3'd1;
      end

      // A renumbering peer has lost every frame that may have reached it.
      // Entries never fetched stay, and the queue is numbered so that the
      // last dropped entry is 255 and the first kept one is 0.
      if (take_renumber) begin
        head_seq_q   <= 8'd0 - sent_count;
        send_index_q <= '0;
        send_seq_q   <= 8'd0 - sent_count;
        sent_end_q   <= '0;
        drop_count_q <= sent_count[3:0];
      end else begin
        if (free) begin
          head_seq_q <= head_seq_q + 8'd1;
        end
        if (drop_count_q != '0 && free) begin
          drop_count_q <= drop_count_q - 4'd1;
        end
        if (header_left_q && !old_numbers_q && seq_le(sent_end_q, header_left_seq_q)) begin
          sent_end_q <= header_left_seq_q + 8'd1;
        end
        if (rewind) begin
          send_index_q <= '0;
          send_seq_q   <= head_seq_q + 8'(free);
        end else begin
          send_index_q <= send_index_q + 4'(fetch) - 4'(free && send_index_q != '0);
          send_seq_q   <= send_seq_q + 8'(fetch) + 8'(free && send_index_q == '0);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frees and chunk credits
  // --------------------------------------------------------------------------

  assign free_valid   = free;
  assign free_slot    = slot_q[head_q];
  assign chunk_credit = free;

  // --------------------------------------------------------------------------
  // Fetches and frame order
  // --------------------------------------------------------------------------

  // A fetch counts until its last word reaches the partition, and its frame
  // stays in the order queue until the builder starts it. Frames are at
  // least eight words and the send buffer holds 16, so four entries cover two
  // outstanding fetches plus two whole frames waiting in the buffer.
  logic [7:0] order_seq_q  [4];
  logic       order_drop_q [4];
  logic [1:0] order_head_q;
  logic [1:0] order_tail;
  logic       drop_pending;

  assign fetch_valid  = fetch;
  assign fetch_slot   = slot_q[fetch_index];
  assign order_tail   = order_head_q + order_count_q[1:0];
  assign drop_pending = rewind || timeout || take_renumber;

  // Outstanding fetches and queued frames
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_count_q <= '0;
      stream_head_q <= 1'b0;
      order_head_q  <= '0;
      order_count_q <= '0;
    end else begin
      fetch_count_q <= fetch_count_q + 2'(fetch) - 2'(fetch_done);
      if (fetch_done) begin
        stream_head_q <= !stream_head_q;
      end
      order_count_q <= order_count_q + 3'(fetch) - 3'(frame_take);
      if (frame_take) begin
        order_head_q <= order_head_q + 2'd1;
      end
    end
  end

  // Order entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (drop_pending) begin
        order_drop_q[i] <= 1'b1;
      end
    end
    if (fetch) begin
      order_seq_q[order_tail]  <= send_seq_q;
      order_drop_q[order_tail] <= 1'b0;
    end
  end

  // Numbers of the slots being streamed
  always_ff @(posedge clk) begin
    if (fetch) begin
      stream_seq_q[stream_head_q ^ fetch_count_q[0]] <= send_seq_q;
    end
  end

  assign frame_valid = (order_count_q != '0);
  assign frame_seq   = order_seq_q[order_head_q];
  assign frame_drop  = order_drop_q[order_head_q];

  // --------------------------------------------------------------------------
  // Filler fields to the transmit side
  // --------------------------------------------------------------------------

  // The fields are reloaded and the toggle flipped every eight cycles. The
  // transmit side samples them within four of its cycles of seeing the flip,
  // well before the next reload.
  logic [2:0]   fill_phase_q;
  logic [7:0]   type_now;
  logic         renumber_now;
  logic [127:0] fill_word;

  // Filler type
  always_comb begin
    case (state_q)
      LINK_RUN     : type_now = TYPE_IDLE;
      LINK_CONFIRM : type_now = TYPE_CONFIRM;
      default      : type_now = TYPE_REQUEST;
    endcase
  end

  assign renumber_now = (state_q == LINK_REQUEST) && own_renumber_q;
  assign fill_word    = {type_now, 8'h00, rx_ack, rx_credit, rx_nack, renumber_now, 5'd0, 40'd0, 32'd0, 16'd0};

  // Reload phase and toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_phase_q <= '0;
      fill_toggle  <= 1'b0;
    end else begin
      fill_phase_q <= fill_phase_q + 3'd1;
      if (fill_phase_q == 3'd7) begin
        fill_toggle <= !fill_toggle;
      end
    end
  end

  // Holding register
  always_ff @(posedge clk) begin
    if (fill_phase_q == 3'd7) begin
      fill_type     <= type_now;
      fill_ack      <= rx_ack;
      fill_credit   <= rx_credit;
      fill_nack     <= rx_nack;
      fill_renumber <= renumber_now;
      fill_check    <= crc16_word(fill_word);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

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
      assert (count_q <= 4'd8)
        else $error("%0d unacknowledged frames", count_q);
      assert (!chunk_valid || count_q != 4'd8)
        else $error("chunk handed over without a free entry");
      assert (send_index_q <= count_q && drop_count_q <= count_q && 8'(sent_end_q - head_seq_q) <= 8'(count_q))
        else $error("send pointers beyond the unacknowledged frames");
      assert (!header_left_q || old_numbers_q || !seq_le(sent_end_q, header_left_seq_q)
              || 8'(header_left_seq_q - head_seq_q) < 8'(count_q))
        else $error("header %0d sent outside the unacknowledged frames", header_left_seq_q);
      assert (send_seq_q == head_seq_q + 8'(send_index_q))
        else $error("send sequence out of step with the queue");
      assert (!fetch || seq_le(send_seq_q, peer_credit_q))
        else $error("frame %0d fetched beyond credit limit %0d", send_seq_q, peer_credit_q);
      assert (!(fetch && free && send_index_q == '0))
        else $error("head fetched and freed in one cycle");
      assert (fetch_count_q <= 2'd2 && order_count_q <= 3'd4)
        else $error("too many fetches outstanding");
      assert (!fetch_done || fetch_count_q != '0)
        else $error("slot completed without a fetch");
      assert (!frame_take || order_count_q != '0)
        else $error("frame started without a fetch");
      assert (!(fill_phase_q == 3'd7 && renumber) || (rx_ack == 8'hFF && rx_nack == 2'd0))
        else $error("filler loaded after a renumber with acknowledge %0d and nack count %0d", rx_ack, rx_nack);
    end
  end

endmodule
