// ============================================================================
// rel_hold_eco.sv : release hold with the polarities of the routed top
// ============================================================================

// Every register of the top has only an inverted output, so the inputs taken
// from registers and the channel outputs, which stand in for the nets of
// rel_valid_q and rel_slot_q, are complements. Synthesis absorbs the
// inverters into the logic of the unit.
module rel_hold_eco (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rel_valid,
  input  logic [4:0]  rel_slot,
  input  logic        req_valid,
  input  logic [4:0]  req_slot,
  input  logic        mm_ready,

  input  logic        req_ready_n,
  input  logic [31:0] slot_ready_n,
  input  logic        mm_valid_n,
  input  logic        mm_last_n,
  input  logic        rel_valid_q_n,
  input  logic [4:0]  rel_slot_q_n,
  input  logic        acc_fresh_q_n,
  input  logic [4:0]  acc_slot_q_n,
  input  logic [31:0] acc_ready_q_n,

  output logic        chan_valid_n,
  output logic [4:0]  chan_slot_n
);

  logic       chan_valid;
  logic [4:0] chan_slot;

  a2a_rel_hold u_rel_hold (
    .clk         (clk),
    .rst_n       (rst_n),
    .rel_valid   (rel_valid),
    .rel_slot    (rel_slot),
    .req_valid   (req_valid),
    .req_ready   (~req_ready_n),
    .req_slot    (req_slot),
    .slot_ready  (~slot_ready_n),
    .mm_valid    (~mm_valid_n),
    .mm_ready    (mm_ready),
    .mm_last     (~mm_last_n),
    .rel_valid_q (~rel_valid_q_n),
    .rel_slot_q  (~rel_slot_q_n),
    .acc_fresh_q (~acc_fresh_q_n),
    .acc_slot_q  (~acc_slot_q_n),
    .acc_ready_q (~acc_ready_q_n),
    .chan_valid  (chan_valid),
    .chan_slot   (chan_slot)
  );

  assign chan_valid_n = ~chan_valid;
  assign chan_slot_n  = ~chan_slot;

endmodule
