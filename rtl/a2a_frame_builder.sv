// ============================================================================
// a2a_frame_builder.sv : send buffer, frame words and CRC-32 generator
// ============================================================================

module a2a_frame_builder
  import a2a_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [4:0]   in_rows,
  input  logic [39:0]  in_counts,
  input  logic [47:0]  in_experts,
  output logic         word_credit,

  input  logic         frame_valid,
  input  logic [7:0]   frame_seq,
  input  logic         frame_drop,
  output logic         frame_take,

  input  logic [7:0]   rx_ack,
  input  logic [7:0]   rx_credit,
  input  logic [1:0]   rx_nack,

  output logic         fifo_write,
  output logic [129:0] fifo_data,
  input  logic [4:0]   fifo_count,
  output logic         tx_quiet
);

  localparam int          BUF_DEPTH   = 16;
  localparam logic [4:0]  START_WORDS = 5'd4;

  // Fields are sequence, acknowledge, credit, nack count, rows and counts
  function automatic logic [127:0] header_word(input logic [70:0] fields, input logic [15:0] check);
    return {TYPE_HEADER, fields[70:45], 1'b0, fields[44:0], 32'd0, check};
  endfunction

  // --------------------------------------------------------------------------
  // Send buffer
  // --------------------------------------------------------------------------

  logic [127:0] buf_data_q  [BUF_DEPTH];
  logic         buf_first_q [BUF_DEPTH];
  logic         buf_last_q  [BUF_DEPTH];
  logic [3:0]   buf_wr_q;
  logic [3:0]   buf_rd_q;
  logic [4:0]   buf_count_q;
  logic [4:0]   buf_lasts_q;
  logic         consume;
  logic         buf_ready;
  logic         head_first;
  logic         head_last;

  // Buffer entries
  always_ff @(posedge clk) begin
    if (in_valid) begin
      buf_data_q[buf_wr_q]  <= in_data;
      buf_first_q[buf_wr_q] <= in_first;
      buf_last_q[buf_wr_q]  <= in_last;
    end
  end

  // Buffer pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wr_q    <= '0;
      buf_rd_q    <= '0;
      buf_count_q <= '0;
      buf_lasts_q <= '0;
    end else begin
      if (in_valid) begin
        buf_wr_q <= buf_wr_q + 4'd1;
      end
      if (consume) begin
        buf_rd_q <= buf_rd_q + 4'd1;
      end
      buf_count_q <= buf_count_q + 5'(in_valid) - 5'(consume);
      buf_lasts_q <= buf_lasts_q + 5'(in_valid && in_last) - 5'(consume && head_last);
    end
  end

  assign buf_ready   = (buf_count_q != '0);
  assign head_first  = buf_first_q[buf_rd_q];
  assign head_last   = buf_last_q[buf_rd_q];
  assign word_credit = consume;

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  // Fields arrive with the first word of each slot. A frame is at least
  // eight words, so no more than two frames can have their first word in the
  // buffer before they start.
  logic [4:0]  side_rows_q    [2];
  logic [39:0] side_counts_q  [2];
  logic [47:0] side_experts_q [2];
  logic        side_wr_q;
  logic        side_rd_q;
  logic [1:0]  side_count_q;
  logic        side_push;
  logic [47:0] experts_masked;

  assign side_push = in_valid && in_first;

  // Indices of rows at or beyond the row count go out as zeros
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      experts_masked[3*r +: 3] = (5'(r) < in_rows) ? in_experts[3*r +: 3] : 3'd0;
    end
  end

  // Field entries
  always_ff @(posedge clk) begin
    if (side_push) begin
      side_rows_q[side_wr_q]    <= in_rows;
      side_counts_q[side_wr_q]  <= in_counts;
      side_experts_q[side_wr_q] <= experts_masked;
    end
  end

  // Field pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_wr_q    <= 1'b0;
      side_rd_q    <= 1'b0;
      side_count_q <= '0;
    end else begin
      if (side_push) begin
        side_wr_q <= !side_wr_q;
      end
      if (frame_take) begin
        side_rd_q <= !side_rd_q;
      end
      side_count_q <= side_count_q + 2'(side_push) - 2'(frame_take);
    end
  end

  // --------------------------------------------------------------------------
  // Frame sequencing
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_DATA,
    BUILD_CHECK,
    BUILD_DROP
  } build_state_t;

  typedef enum logic [1:0] {
    KIND_HEADER,
    KIND_DATA,
    KIND_CHECK
  } word_kind_t;

  build_state_t state_q;
  build_state_t state_next;
  logic         room;
  logic         start_ready;
  logic         emit;
  logic         header_valid_q;
  logic [47:0]  frame_experts_q;
  logic         s1_valid_q;

  // Space is judged from the core's view of the read pointer, which can only
  // understate it, and counts the word held in the first stage
  assign room        = (6'(fifo_count) + 6'(s1_valid_q)) < 6'd16;
  assign start_ready = (buf_count_q >= START_WORDS) || (buf_lasts_q != '0);

  // Next state, buffer read and emit
  always_comb begin
    state_next = state_q;
    consume    = 1'b0;
    emit       = 1'b0;
    frame_take = 1'b0;

    case (state_q)
      BUILD_IDLE : begin
        if (buf_ready && head_first && frame_valid) begin
          if (frame_drop || !tx_rst_n) begin
            frame_take = 1'b1;
            state_next = BUILD_DROP;
          end else if (header_valid_q && start_ready && room) begin
            frame_take = 1'b1;
            emit       = 1'b1;
            state_next = BUILD_DATA;
          end
        end
      end
      BUILD_DATA : begin
        if (!tx_rst_n) begin
          state_next = BUILD_DROP;
        end else if (buf_ready && room) begin
          consume = 1'b1;
          emit    = 1'b1;
          if (head_last) begin
            state_next = BUILD_CHECK;
          end
        end
      end
      BUILD_CHECK : begin
        if (!tx_rst_n) begin
          state_next = BUILD_IDLE;
        end else if (room) begin
          emit       = 1'b1;
          state_next = BUILD_IDLE;
        end
      end
      default : begin
        if (buf_ready) begin
          consume = 1'b1;
          if (head_last) begin
            state_next = BUILD_IDLE;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= BUILD_IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // Expert indices for the check word
  always_ff @(posedge clk) begin
    if (frame_take) begin
      frame_experts_q <= side_experts_q[side_rd_q];
    end
  end

  // --------------------------------------------------------------------------
  // Header
  // --------------------------------------------------------------------------

  // The header of the next frame is built two cycles ahead from the queue
  // heads, fields first and the CRC-16 in the following cycle. A frame start
  // changes the heads, so the header counts as ready again only after both
  // stages have refilled.
  logic [70:0]  header_fields_q;
  logic         header_fields_valid_q;
  logic [70:0]  header_body_q;
  logic [15:0]  header_check_q;
  logic [127:0] header;

  always_ff @(posedge clk) begin
    header_fields_q <= {frame_seq, rx_ack, rx_credit, rx_nack, side_rows_q[side_rd_q], side_counts_q[side_rd_q]};
    header_body_q   <= header_fields_q;
    header_check_q  <= crc16_word(header_word(header_fields_q, 16'd0));
  end

  // Header ready
  always_ff @(posedge clk) begin
    if (!rst_n || frame_take) begin
      header_fields_valid_q <= 1'b0;
      header_valid_q        <= 1'b0;
    end else begin
      header_fields_valid_q <= frame_valid && (side_count_q != '0);
      header_valid_q        <= header_fields_valid_q;
    end
  end

  assign header = header_word(header_body_q, header_check_q);

  // --------------------------------------------------------------------------
  // Stage 1: word
  // --------------------------------------------------------------------------

  // The word is chosen by the registered state alone and loaded every cycle,
  // so the wide select stays off the same-cycle handshake with the buffer.
  word_kind_t   word_kind;
  logic [127:0] word;
  logic [127:0] s1_word_q;
  word_kind_t   s1_kind_q;

  // Word kind by state
  always_comb begin
    case (state_q)
      BUILD_IDLE  : word_kind = KIND_HEADER;
      BUILD_CHECK : word_kind = KIND_CHECK;
      default     : word_kind = KIND_DATA;
    endcase
  end

  always_comb begin
    case (word_kind)
      KIND_HEADER : word = header;
      KIND_CHECK  : word = {frame_experts_q, 48'd0, 32'd0};
      default     : word = buf_data_q[buf_rd_q];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !tx_rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    s1_word_q <= word;
    s1_kind_q <= word_kind;
  end

  // --------------------------------------------------------------------------
  // Stage 2: CRC-32 and FIFO write
  // --------------------------------------------------------------------------

  logic [31:0] crc_q;
  logic [31:0] crc_base;
  logic [31:0] crc_next;

  assign crc_base = (s1_kind_q == KIND_HEADER) ? 32'hFFFF_FFFF : crc_q;
  assign crc_next = crc32_step(crc_base, s1_word_q);

  // Running CRC, restarted by each header
  always_ff @(posedge clk) begin
    if (s1_valid_q) begin
      crc_q <= crc_next;
    end
  end

  assign fifo_write = s1_valid_q && tx_rst_n;

  // Entry with last and first flags
  always_comb begin
    fifo_data[129]     = (s1_kind_q == KIND_CHECK);
    fifo_data[128]     = (s1_kind_q == KIND_HEADER);
    fifo_data[127:32]  = s1_word_q[127:32];
    fifo_data[31:0]    = (s1_kind_q == KIND_CHECK) ? crc_next : s1_word_q[31:0];
  end

  assign tx_quiet = (state_q == BUILD_IDLE || state_q == BUILD_DROP) && !s1_valid_q && (fifo_count == '0);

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
      assert (buf_count_q <= 5'(BUF_DEPTH) && !(in_valid && buf_count_q == 5'(BUF_DEPTH)))
        else $error("send buffer overflow");
      assert (!side_push || frame_take || side_count_q != 2'd2)
        else $error("header fields of a third frame arrived");
      assert (!frame_take || side_count_q != '0)
        else $error("frame started without header fields");
      assert (!(state_q == BUILD_IDLE && buf_ready) || head_first)
        else $error("send buffer head is not the first word of a slot");
    end
  end

endmodule
