// ============================================================================
// a2a_tx_lane.sv : filler and marker words, lane output registers
// ============================================================================

module a2a_tx_lane
  import a2a_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [129:0] fifo_data,
  input  logic [4:0]   fifo_count,
  output logic         fifo_read,
  output logic         fifo_in_frame,

  input  logic         fill_toggle,
  input  logic [7:0]   fill_type,
  input  logic [7:0]   fill_ack,
  input  logic [7:0]   fill_credit,
  input  logic [1:0]   fill_nack,
  input  logic         fill_renumber,
  input  logic [15:0]  fill_check,

  output logic         header_toggle,
  output logic [7:0]   header_seq,

  output logic [63:0]  tx_data_0,
  output logic [63:0]  tx_data_1
);

  // Frames start only once a few words are visible, so that the one-cycle
  // uncertainty of the pointer synchronizer cannot starve a frame.
  localparam logic [4:0] START_WORDS    = 5'd4;

  // A marker that falls due waits for the end of a frame of up to 66 words,
  // which keeps the gap within 896 + 66 < 1024 cycles.
  localparam logic [9:0] MARKER_RUN     = 10'd896;
  localparam logic [9:0] MARKER_RESTART = 10'd64;

  // --------------------------------------------------------------------------
  // Filler fields
  // --------------------------------------------------------------------------

  logic        toggle_sync;
  logic        toggle_seen_q;
  logic        fields_valid_q;
  logic [7:0]  type_q;
  logic [7:0]  ack_q;
  logic [7:0]  credit_q;
  logic [1:0]  nack_q;
  logic        renumber_q;
  logic [15:0] check_q;

  a2a_sync #(
    .WIDTH (1)
  ) u_fill_toggle_sync (
    .clk (clk),
    .d   (fill_toggle),
    .q   (toggle_sync)
  );

  // The seen toggle follows the synchronizer through a transmit reset,
  // because the core toggle keeps running then. Clearing it instead would
  // take a false change at the release and load fields the core may be
  // reloading.
  always_ff @(posedge clk) begin
    toggle_seen_q <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fields_valid_q <= 1'b0;
    end else if (toggle_sync != toggle_seen_q) begin
      fields_valid_q <= 1'b1;
    end
  end

  // The core holds the fields for eight of its cycles after each toggle
  always_ff @(posedge clk) begin
    if (toggle_sync != toggle_seen_q) begin
      type_q     <= fill_type;
      ack_q      <= fill_ack;
      credit_q   <= fill_credit;
      nack_q     <= fill_nack;
      renumber_q <= fill_renumber;
      check_q    <= fill_check;
    end
  end

  logic         run;
  logic [127:0] filler;

  assign run = fields_valid_q && (type_q == TYPE_IDLE);

  // Until the first fields arrive after reset only markers are sent, because
  // a request with a stale acknowledge would free the peer's frames.
  always_comb begin
    if (fields_valid_q) begin
      filler = {type_q, 8'h00, ack_q, credit_q, nack_q, renumber_q, 5'd0, 40'd0, 32'd0, check_q};
    end else begin
      filler = {MARKER, MARKER};
    end
  end

  // --------------------------------------------------------------------------
  // Marker interval
  // --------------------------------------------------------------------------

  logic [9:0] marker_age_q;
  logic       marker_due;

  assign marker_due = marker_age_q >= (run ? MARKER_RUN : MARKER_RESTART);

  // --------------------------------------------------------------------------
  // Word select
  // --------------------------------------------------------------------------

  logic         in_frame_q;
  logic         in_frame_next;
  logic         head_first;
  logic         head_last;
  logic         send_marker;
  logic [127:0] word;

  assign head_first = fifo_data[128];
  assign head_last  = fifo_data[129];

  // Frame, marker or filler
  always_comb begin
    fifo_read     = 1'b0;
    send_marker   = 1'b0;
    in_frame_next = in_frame_q;
    word          = filler;

    if (in_frame_q) begin
      if (fifo_count != '0) begin
        fifo_read = 1'b1;
        word      = fifo_data[127:0];
        if (head_last) begin
          in_frame_next = 1'b0;
        end
      end
    end else if (marker_due) begin
      send_marker = 1'b1;
      word        = {MARKER, MARKER};
      fifo_read   = (fifo_count != '0) && (!run || !head_first);
    end else if (run && head_first && fifo_count >= START_WORDS) begin
      fifo_read     = 1'b1;
      word          = fifo_data[127:0];
      in_frame_next = !head_last;
    end else begin
      // Words left over from a cut frame, and every word while the link
      // restarts, are dropped here
      fifo_read = (fifo_count != '0) && (!run || !head_first);
    end
  end

  // --------------------------------------------------------------------------
  // State and output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q   <= 1'b0;
      marker_age_q <= MARKER_RUN;
      tx_data_0    <= '0;
      tx_data_1    <= '0;
    end else begin
      in_frame_q <= in_frame_next;
      if (send_marker) begin
        marker_age_q <= '0;
      end else if (marker_age_q != '1) begin
        marker_age_q <= marker_age_q + 10'd1;
      end
      tx_data_0 <= word[63:0];
      tx_data_1 <= word[127:64];
    end
  end

  assign fifo_in_frame = in_frame_q;

  // --------------------------------------------------------------------------
  // Headers sent
  // --------------------------------------------------------------------------

  // The number is held until the next header, at least ten cycles later,
  // and the core takes it on a toggle change.
  logic header_sent;

  assign header_sent = fifo_read && head_first && !in_frame_q && run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_toggle <= 1'b0;
    end else if (header_sent) begin
      header_toggle <= !header_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (header_sent) begin
      header_seq <= fifo_data[119:112];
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
      assert (marker_age_q < 10'd1023)
        else $error("no marker for %0d transmit cycles", marker_age_q);
    end
  end

  // --------------------------------------------------------------------------
  // Filler-field load check
  // --------------------------------------------------------------------------

  // The shadow has no reset, so it follows the synchronized toggle through a
  // transmit reset as well. The fields may be loaded only on an edge that
  // shows a toggle change against it (design specification, section 7).
  logic toggle_shadow_q;
  logic fields_load;

  assign fields_load = toggle_sync != toggle_seen_q;

  always_ff @(posedge clk) begin
    toggle_shadow_q <= toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (seen_reset_q && (rst_n === 1'b1)) begin
      assert (!fields_load || toggle_sync != toggle_shadow_q)
        else $error("filler fields loaded without a toggle change (toggle %b)", toggle_sync);
    end
  end

endmodule
