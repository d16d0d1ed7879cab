// ============================================================================
// a2a_rx_lane.sv : lane input register and elastic buffer write
// ============================================================================

module a2a_rx_lane #(
  parameter int EB_DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [63:0]            rx_data,
  output logic [4:0]             wr_gray,
  output logic [EB_DEPTH*64-1:0] entries
);

  localparam int         INDEX_WIDTH = $clog2(EB_DEPTH);
  localparam logic [4:0] CODE_LOW    = 5'(16 - EB_DEPTH);
  localparam logic [4:0] CODE_HIGH   = 5'd16;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [63:0] rx_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_q <= '0;
    end else begin
      rx_q <= rx_data;
    end
  end

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  // The pointer is held as an entry index and a lap bit. Its Gray code is
  // taken from codes 16 - EB_DEPTH to 15 + EB_DEPTH, so that the wrap from
  // the last pointer back to 0 also changes a single bit.
  logic [INDEX_WIDTH-1:0] index_q;
  logic                   lap_q;
  logic [INDEX_WIDTH-1:0] index_next;
  logic                   lap_next;
  logic [4:0]             code_next;

  always_comb begin
    if (index_q == INDEX_WIDTH'(EB_DEPTH - 1)) begin
      index_next = '0;
      lap_next   = !lap_q;
    end else begin
      index_next = index_q + 1'b1;
      lap_next   = lap_q;
    end
    code_next = 5'(index_next) + (lap_next ? CODE_HIGH : CODE_LOW);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_q <= '0;
      lap_q   <= 1'b0;
      wr_gray <= CODE_LOW ^ (CODE_LOW >> 1);
    end else begin
      index_q <= index_next;
      lap_q   <= lap_next;
      wr_gray <= code_next ^ (code_next >> 1);
    end
  end

  // ==========================================================================
  // Buffer entries
  // ==========================================================================

  // Entries are not reset. While the lane is in reset the pointer holds, so
  // the entry written then is never read.
  logic [63:0] entry_q [EB_DEPTH];

  always_ff @(posedge clk) begin
    for (int i = 0; i < EB_DEPTH; i++) begin
      if (index_q == INDEX_WIDTH'(i)) begin
        entry_q[i] <= rx_q;
      end
    end
  end

  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    assign entries[64*i +: 64] = entry_q[i];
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
      assert (int'(index_q) < EB_DEPTH)
        else $error("lane write index %0d outside the buffer", index_q);
    end
  end

  initial begin
    assert (EB_DEPTH == 8 || EB_DEPTH == 12 || EB_DEPTH == 16)
      else $fatal(1, "EB_DEPTH must be 8, 12 or 16");
  end

endmodule
