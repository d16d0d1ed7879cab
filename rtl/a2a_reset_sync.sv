// ============================================================================
// a2a_reset_sync.sv : reset synchronizer with clean assertion
// ============================================================================

module a2a_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic       arst_n;
  logic [1:0] meta_q;
  logic [1:0] pipe_q;

  // Asynchronous assertion, synchronous release
  assign arst_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta_q <= 2'b00;
    end else begin
      meta_q <= {meta_q[0], 1'b1};
    end
  end

  // Two plain stages, so that assertion also reaches the logic on a clock edge
  always_ff @(posedge clk) begin
    pipe_q <= {pipe_q[0], meta_q[1]};
  end

  // Shift mode holds every domain out of reset
  assign rst_n_out = pipe_q[1] | test_mode;

endmodule
