// ============================================================================
// a2a_rcv_stage.sv : receive staging register of one link port
// ============================================================================

module a2a_rcv_stage #(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        phase,

  input  logic              rcv_valid,
  input  logic [4:0]        rcv_slot,
  input  logic [5:0]        rcv_word,
  input  logic [127:0]      rcv_data,

  output logic [7:0]        drain,
  output logic [7:0][7:0]   entry_addr,
  output logic [7:0][127:0] entry_data,

  input  logic [4:0]        probe_slot,
  output logic              probe_staged,
  output logic              probe_arriving
);

  localparam logic [2:0] TURN_OFFSET = 3'(2 * PORT);

  logic [7:0]      pending;
  logic [7:0][4:0] entry_slot;
  logic [7:0][2:0] entry_pair;
  logic [7:0]      load;
  logic [2:0]      turn;

  // ==========================================================================
  // Entry write and drain
  // ==========================================================================

  assign turn = phase + TURN_OFFSET;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load[i]  = rcv_valid && (rcv_word[2:0] == 3'(i));
      drain[i] = pending[i] && (turn == 3'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
    end else begin
      pending <= load | (pending & ~drain);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (load[i]) begin
        entry_slot[i] <= rcv_slot;
        entry_pair[i] <= rcv_word[5:3];
        entry_data[i] <= rcv_data;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_addr[i] = {entry_slot[i], entry_pair[i]};
    end
  end

  // ==========================================================================
  // Slot probe for the pair reader
  // ==========================================================================

  always_comb begin
    probe_staged = 1'b0;
    for (int i = 0; i < 8; i++) begin
      probe_staged = probe_staged | (pending[i] && (entry_slot[i] == probe_slot));
    end
  end

  assign probe_arriving = rcv_valid && (rcv_slot == probe_slot);

  // ==========================================================================
  // Assertions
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
      no_overwrite : assert (!(|(load & pending & ~drain)))
        else $error("port %0d: staging entry %0d overwritten before its bank write",
                    PORT, rcv_word[2:0]);
    end
  end

endmodule
