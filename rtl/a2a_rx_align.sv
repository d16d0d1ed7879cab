// ============================================================================
// a2a_rx_align.sv : lane pointer crossing, deskew and buffer read
// ============================================================================

module a2a_rx_align #(
  parameter int EB_DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             lane_rst_n,
  input  logic [4:0]             wr_gray_0,
  input  logic [4:0]             wr_gray_1,
  input  logic [EB_DEPTH*64-1:0] entries_0,
  input  logic [EB_DEPTH*64-1:0] entries_1,
  input  logic                   realign,
  output logic                   word_valid,
  output logic [127:0]           word,
  output logic                   word_split,
  output logic                   aligned,
  output logic [1:0]             lane_error
);

  import a2a_pkg::*;

  localparam int         INDEX_WIDTH  = $clog2(EB_DEPTH);
  localparam logic [4:0] CODE_LOW     = 5'(16 - EB_DEPTH);
  localparam logic [4:0] CODE_HIGH    = 5'd16;
  localparam int         SKEW_LIMIT   = (EB_DEPTH == 8) ? 3 : ((EB_DEPTH == 12) ? 6 : 10);
  localparam int         EARLY_LIMIT  = SKEW_LIMIT + 6;
  localparam int         SEEN_WIDTH   = $clog2(EARLY_LIMIT + 2);
  localparam int         SKEW_PERSIST = 31;

  typedef enum logic [1:0] {
    RESTART = 2'd0,
    SEEK    = 2'd1,
    LOCKED  = 2'd2
  } align_state_t;

  // ==========================================================================
  // Pointer codes
  // ==========================================================================

  function automatic logic [4:0] to_gray(input logic [4:0] code);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] code;
    code[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code;
  endfunction

  function automatic logic [4:0] pointer_gray(input logic lap, input logic [INDEX_WIDTH-1:0] index);
    return to_gray(5'(index) + (lap ? CODE_HIGH : CODE_LOW));
  endfunction

  // ==========================================================================
  // Lane state
  // ==========================================================================

  align_state_t                state_q;
  logic [1:0][4:0]             gray_sync;
  logic [1:0][4:0]             wp_gray_q;
  logic [1:0][INDEX_WIDTH-1:0] wp_index_q;
  logic [1:0]                  wp_lap_q;
  logic [1:0][4:0]             rd_gray_q;
  logic [1:0][INDEX_WIDTH-1:0] rd_index_q;
  logic [1:0]                  rd_lap_q;
  logic [1:0][63:0]            head_q;
  logic [1:0]                  head_valid_q;
  logic [1:0]                  head_marker_q;
  logic [1:0][SEEN_WIDTH-1:0]  seen_q;
  logic [1:0]                  available;
  logic [1:0]                  overflow;
  logic [1:0]                  early;
  logic [1:0]                  consume;
  logic [1:0]                  load;
  logic                        running;

  assign running = state_q != RESTART;

  a2a_sync #(.WIDTH(5)) u_sync_0 (
    .clk (clk),
    .d   (wr_gray_0),
    .q   (gray_sync[0])
  );

  a2a_sync #(.WIDTH(5)) u_sync_1 (
    .clk (clk),
    .d   (wr_gray_1),
    .q   (gray_sync[1])
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [EB_DEPTH*64-1:0] lane_entries;
    logic [4:0]             wp_pointer;
    logic                   wp_lap;
    logic [INDEX_WIDTH-1:0] wp_index;
    logic [INDEX_WIDTH-1:0] rd_index_next;
    logic                   rd_lap_next;
    logic [63:0]            read_word;

    assign lane_entries = (l == 0) ? entries_0 : entries_1;

    // Write pointer as lap and index
    always_comb begin
      wp_pointer = from_gray(gray_sync[l]) - CODE_LOW;
      wp_lap     = wp_pointer >= 5'(EB_DEPTH);
      wp_index   = INDEX_WIDTH'(wp_lap ? wp_pointer - 5'(EB_DEPTH) : wp_pointer);
    end

    always_ff @(posedge clk) begin
      wp_gray_q[l]  <= gray_sync[l];
      wp_index_q[l] <= wp_index;
      wp_lap_q[l]   <= wp_lap;
    end

    // Words present and overflow
    assign available[l] = rd_gray_q[l] != gray_sync[l];
    assign overflow[l]  = (wp_lap_q[l] == rd_lap_q[l]) ? (wp_index_q[l] < rd_index_q[l])
                                                       : (wp_index_q[l] > rd_index_q[l]);

    // Read pointer
    always_comb begin
      if (rd_index_q[l] == INDEX_WIDTH'(EB_DEPTH - 1)) begin
        rd_index_next = '0;
        rd_lap_next   = !rd_lap_q[l];
      end else begin
        rd_index_next = rd_index_q[l] + 1'b1;
        rd_lap_next   = rd_lap_q[l];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_gray_q[l]    <= pointer_gray(1'b0, '0);
        rd_index_q[l]   <= '0;
        rd_lap_q[l]     <= 1'b0;
        head_valid_q[l] <= 1'b0;
      end else if (!running) begin
        rd_gray_q[l]    <= wp_gray_q[l];
        rd_index_q[l]   <= wp_index_q[l];
        rd_lap_q[l]     <= wp_lap_q[l];
        head_valid_q[l] <= 1'b0;
      end else if (load[l]) begin
        rd_gray_q[l]    <= pointer_gray(rd_lap_next, rd_index_next);
        rd_index_q[l]   <= rd_index_next;
        rd_lap_q[l]     <= rd_lap_next;
        head_valid_q[l] <= 1'b1;
      end else if (consume[l]) begin
        head_valid_q[l] <= 1'b0;
      end
    end

    // Head word
    always_comb begin
      read_word = '0;
      for (int i = 0; i < EB_DEPTH; i++) begin
        read_word |= {64{rd_index_q[l] == INDEX_WIDTH'(i)}} & lane_entries[64*i +: 64];
      end
    end

    always_ff @(posedge clk) begin
      if (load[l]) begin
        head_q[l]        <= read_word;
        head_marker_q[l] <= read_word == MARKER;
      end
    end

    // Words dropped since the restart
    always_ff @(posedge clk) begin
      if (!rst_n || !running) begin
        seen_q[l] <= '0;
      end else if (consume[l] && seen_q[l] != SEEN_WIDTH'(EARLY_LIMIT + 1)) begin
        seen_q[l] <= seen_q[l] + 1'b1;
      end
    end

    assign early[l] = int'(seen_q[l]) <= EARLY_LIMIT;
  end

  // ==========================================================================
  // Deskew
  // ==========================================================================

  // Skew is taken as the difference between the words each lane holds at or
  // after its oldest unconsumed word, so a lane read behind its write pointer
  // does not disturb it. Lanes of different clock phase make it dither by one
  // word: a hold is given up two words past the limit, and once locked one
  // word past the limit must last SKEW_PERSIST cycles to be an error.
  logic [1:0][4:0] depth;
  logic [1:0]      ahead_q;
  logic [1:0]      far_q;
  logic [1:0]      marked;
  logic [1:0]      marked_q;
  logic [4:0]      persist_q;
  logic            held;
  logic            other;
  logic            lock;
  logic            lost;
  logic            discard;
  logic            skew_error;
  logic [1:0]      skew_lane;
  logic [1:0]      overflow_lane;
  logic            restart;

  for (genvar l = 0; l < 2; l++) begin : g_depth
    assign depth[l] = 5'(wp_index_q[l]) - 5'(rd_index_q[l]) + ((wp_lap_q[l] != rd_lap_q[l]) ? 5'(EB_DEPTH) : 5'd0)
                    + 5'(head_valid_q[l]);
  end

  always_ff @(posedge clk) begin
    ahead_q[0] <= 6'(depth[0]) > 6'(depth[1]) + 6'(SKEW_LIMIT);
    ahead_q[1] <= 6'(depth[1]) > 6'(depth[0]) + 6'(SKEW_LIMIT);
    far_q[0]   <= 6'(depth[0]) > 6'(depth[1]) + 6'(SKEW_LIMIT + 1);
    far_q[1]   <= 6'(depth[1]) > 6'(depth[0]) + 6'(SKEW_LIMIT + 1);
  end

  assign marked = head_valid_q & head_marker_q;
  assign held   = marked[1];
  assign other  = !held;

  // A marker found within EARLY_LIMIT words of a restart can have lost its
  // partner on the other lane to the restart itself. When the partner does not
  // follow in time, the lanes restart again and no error is raised. A restart
  // rather than a dropped marker is used so that no hold begins with a lane
  // still reading behind its write pointer.
  always_comb begin
    consume    = 2'b00;
    lock       = 1'b0;
    lost       = 1'b0;
    discard    = 1'b0;
    skew_error = 1'b0;
    skew_lane  = 2'b00;
    case (state_q)
      SEEK: begin
        if (marked == 2'b11) begin
          lock = 1'b1;
        end else if (marked != 2'b00) begin
          if (marked_q[held] && far_q[held]) begin
            if (early[held]) begin
              discard = 1'b1;
            end else begin
              skew_error       = 1'b1;
              skew_lane[other] = 1'b1;
            end
          end else begin
            consume[other] = head_valid_q[other];
          end
        end else begin
          consume = head_valid_q;
        end
      end
      LOCKED: begin
        if (head_valid_q == 2'b11) begin
          consume = 2'b11;
        end

        // A marker on one lane only is lost alignment outside a frame and data
        // inside one. The parser tracks frames and reports the first case two
        // cycles after the word.
        lost = realign;

        if (far_q != 2'b00 || (ahead_q != 2'b00 && int'(persist_q) == SKEW_PERSIST)) begin
          skew_error = 1'b1;
          skew_lane  = {ahead_q[0], ahead_q[1]};
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      marked_q <= 2'b00;
    end else begin
      marked_q <= marked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != LOCKED || ahead_q == 2'b00) begin
      persist_q <= '0;
    end else if (int'(persist_q) != SKEW_PERSIST) begin
      persist_q <= persist_q + 1'b1;
    end
  end

  assign load          = available & (~head_valid_q | consume) & {2{running}};
  assign overflow_lane = overflow & {2{running}};
  assign restart       = (|overflow_lane) || skew_error || lost || discard;

  // ==========================================================================
  // State and errors
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= RESTART;
      lane_error <= 2'b00;
    end else begin
      lane_error <= lane_error | overflow_lane | skew_lane;
      if (!(&lane_rst_n) || restart) begin
        state_q <= RESTART;
      end else if (state_q == RESTART) begin
        state_q <= SEEK;
      end else if (lock) begin
        state_q <= LOCKED;
      end
    end
  end

  // ==========================================================================
  // Link word
  // ==========================================================================

  assign aligned    = state_q == LOCKED;
  assign word_valid = aligned && consume == 2'b11 && !(|overflow_lane);
  assign word       = {head_q[1], head_q[0]};
  assign word_split = head_marker_q[0] != head_marker_q[1];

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

  // Outside RESTART both lanes were out of reset in the previous cycle too,
  // so each synchronized pointer can only hold or take one Gray step.
  for (genvar l = 0; l < 2; l++) begin : g_check
    logic [4:0] gray_step;

    assign gray_step = gray_sync[l] ^ wp_gray_q[l];

    always_ff @(posedge clk) begin
      if (seen_reset_q && (rst_n === 1'b1) && running && &lane_rst_n) begin
        assert ((gray_step & (gray_step - 5'd1)) == 5'd0)
          else $error("lane %0d write pointer moved by more than one Gray step", l);
        assert (rd_gray_q[l] == pointer_gray(rd_lap_q[l], rd_index_q[l]))
          else $error("lane %0d read pointer codes disagree", l);
        assert (int'(rd_index_q[l]) < EB_DEPTH && int'(wp_index_q[l]) < EB_DEPTH)
          else $error("lane %0d pointer index outside the buffer", l);
        assert (!load[l] || rd_gray_q[l] != gray_sync[l])
          else $error("lane %0d read pointer passed the write pointer", l);
        assert (!consume[l] || head_valid_q[l])
          else $error("lane %0d head taken while empty", l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seen_reset_q && (rst_n === 1'b1)) begin
      assert (!skew_error || skew_lane == 2'b01 || skew_lane == 2'b10)
        else $error("skew error without a single lagging lane");
    end
  end

  initial begin
    assert (EB_DEPTH == 8 || EB_DEPTH == 12 || EB_DEPTH == 16)
      else $fatal(1, "EB_DEPTH must be 8, 12 or 16");
  end

endmodule
