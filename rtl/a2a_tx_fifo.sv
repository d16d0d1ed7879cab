// ============================================================================
// a2a_tx_fifo.sv : transmit FIFO with Gray pointers
// ============================================================================

module a2a_tx_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_en,
  input  logic [129:0] wr_data,
  output logic [4:0]   wr_count,

  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_en,
  input  logic         rd_in_frame,
  output logic [129:0] rd_data,
  output logic [4:0]   rd_count
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] code);
    logic [4:0] value;
    value[4] = code[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // Pointers count modulo 32 and index the entries with their low four bits
  logic [129:0] entry_q [DEPTH];
  logic [4:0]   wr_ptr_q;
  logic [4:0]   wr_ptr_next;
  logic [4:0]   wr_gray_q;
  logic [4:0]   rd_gray_sync;
  logic [4:0]   rd_ptr_seen_q;
  logic [4:0]   rd_ptr_q;
  logic [4:0]   rd_ptr_next;
  logic [4:0]   rd_gray_q;
  logic [4:0]   wr_gray_sync;
  logic [4:0]   wr_ptr_seen_q;
  logic [4:0]   rd_fill;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  assign wr_ptr_next = wr_ptr_q + 5'(wr_en);

  // Entries
  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      entry_q[wr_ptr_q[3:0]] <= wr_data;
    end
  end

  // Write pointer
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr_q  <= '0;
      wr_gray_q <= '0;
    end else begin
      wr_ptr_q  <= wr_ptr_next;
      wr_gray_q <= to_gray(wr_ptr_next);
    end
  end

  a2a_sync #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  // The extra register costs a cycle of latency but keeps the Gray decode
  // out of the builder's space check.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      rd_ptr_seen_q <= '0;
    end else begin
      rd_ptr_seen_q <= from_gray(rd_gray_sync);
    end
  end

  assign wr_count = wr_ptr_q - rd_ptr_seen_q;

  // --------------------------------------------------------------------------
  // Transmit side
  // --------------------------------------------------------------------------

  assign rd_ptr_next = rd_ptr_q + 5'(rd_en);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr_q  <= '0;
      rd_gray_q <= '0;
    end else begin
      rd_ptr_q  <= rd_ptr_next;
      rd_gray_q <= to_gray(rd_ptr_next);
    end
  end

  a2a_sync #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      wr_ptr_seen_q <= '0;
    end else begin
      wr_ptr_seen_q <= from_gray(wr_gray_sync);
    end
  end

  // The two sides enter reset a few cycles apart. A fill above the depth can
  // only come from a pointer that was just cleared on the other side, so it
  // reads as empty until this side's own reset arrives.
  assign rd_fill  = wr_ptr_seen_q - rd_ptr_q;
  assign rd_count = (rd_fill > 5'(DEPTH)) ? '0 : rd_fill;
  assign rd_data  = entry_q[rd_ptr_q[3:0]];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checks start once both resets have been seen low and then high, so that
  // the unknown resets of the first clock edges in a four-state simulator
  // are not taken for a fault.
  logic wr_seen_reset_q = 1'b0;
  logic rd_seen_reset_q = 1'b0;

  // Random start states can show a short low on the reset pipeline, so the
  // checks arm only after four cycles of reset in a row.
  logic [1:0] wr_reset_cycles_q = 2'd0;

  always_ff @(posedge wr_clk) begin
    if (wr_rst_n) begin
      wr_reset_cycles_q <= 2'd0;
    end else if (wr_reset_cycles_q != 2'd3) begin
      wr_reset_cycles_q <= wr_reset_cycles_q + 2'd1;
    end else begin
      wr_seen_reset_q <= 1'b1;
    end
  end

  // Random start states can show a short low on the reset pipeline, so the
  // checks arm only after four cycles of reset in a row.
  logic [1:0] rd_reset_cycles_q = 2'd0;

  always_ff @(posedge rd_clk) begin
    if (rd_rst_n) begin
      rd_reset_cycles_q <= 2'd0;
    end else if (rd_reset_cycles_q != 2'd3) begin
      rd_reset_cycles_q <= rd_reset_cycles_q + 2'd1;
    end else begin
      rd_seen_reset_q <= 1'b1;
    end
  end

  // Both sides are checked only while neither is in reset, because the two
  // resets arrive a few cycles apart
  always_ff @(posedge wr_clk) begin
    if (wr_seen_reset_q && rd_seen_reset_q && (wr_rst_n === 1'b1) && (rd_rst_n === 1'b1)) begin
      assert (wr_count <= 5'(DEPTH))
        else $error("transmit FIFO holds %0d words", wr_count);
      assert (!wr_en || wr_count < 5'(DEPTH))
        else $error("transmit FIFO written while full");
      assert ($countones(to_gray(wr_ptr_next) ^ wr_gray_q) <= 1)
        else $error("write pointer moved by more than one Gray step");
      // The transmit clock is the slower one, so its pointer arrives here
      // one step at a time
      assert (5'(from_gray(rd_gray_sync) - rd_ptr_seen_q) <= 5'd1)
        else $error("read pointer seen to move by more than one step");
    end
  end

  always_ff @(posedge rd_clk) begin
    if (wr_seen_reset_q && rd_seen_reset_q && (wr_rst_n === 1'b1) && (rd_rst_n === 1'b1)) begin
      assert (rd_fill <= 5'(DEPTH))
        else $error("transmit FIFO seen with %0d words", rd_fill);
      assert (!rd_en || rd_count != '0)
        else $error("transmit FIFO read while empty");
      assert (!rd_in_frame || rd_count != '0)
        else $error("transmit FIFO ran dry inside a frame");
      assert ($countones(to_gray(rd_ptr_next) ^ rd_gray_q) <= 1)
        else $error("read pointer moved by more than one Gray step");
    end
  end

endmodule
