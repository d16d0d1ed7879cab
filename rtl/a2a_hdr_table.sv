// ============================================================================
// a2a_hdr_table.sv : chunk header fields per window slot
// ============================================================================

module a2a_hdr_table #(
  parameter int WIDTH = 93
) (
  input  logic             clk,

  input  logic             write_valid,
  input  logic [4:0]       write_slot,
  input  logic [WIDTH-1:0] write_data,

  input  logic [4:0]       read_slot,
  output logic [WIDTH-1:0] read_data
);

  // No reset: an entry is read only after its chunk has written it
  logic [31:0][WIDTH-1:0] entry_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (write_valid && (write_slot == 5'(s))) begin
        entry_q[s] <= write_data;
      end
    end
  end

  assign read_data = entry_q[read_slot];

endmodule
