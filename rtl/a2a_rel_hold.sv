// ============================================================================
// a2a_rel_hold.sv : slot releases held until their reads finish
// ============================================================================

module a2a_rel_hold #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Port signals of the current cycle
  input  logic        rel_valid,
  input  logic [4:0]  rel_slot,
  input  logic        req_valid,
  input  logic        req_ready,
  input  logic [4:0]  req_slot,
  input  logic [31:0] slot_ready,
  input  logic        mm_valid,
  input  logic        mm_ready,
  input  logic        mm_last,

  // Registered in the semaphore table and in the matmul reader
  input  logic        rel_valid_q,
  input  logic [4:0]  rel_slot_q,
  input  logic        acc_fresh_q,
  input  logic [4:0]  acc_slot_q,
  input  logic [31:0] acc_ready_q,

  // Release channel of the semaphore table
  output logic        chan_valid,
  output logic [4:0]  chan_slot
);

  localparam int PW = $clog2(DEPTH);

  function automatic logic [31:0] slot_bit(input logic valid, input logic [4:0] slot);
    return valid ? (32'd1 << slot) : 32'd0;
  endfunction

  // Lowest set bit by a prefix OR in five steps
  function automatic logic [31:0] lowest(input logic [31:0] vector);
    logic [31:0] below;
    below = vector << 1;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int s = 0; s < 32; s++) begin
      index = index | (onehot[s] ? 5'(s) : 5'd0);
    end
    return index;
  endfunction

  // ==========================================================================
  // Reads that give rows, oldest at the head
  // ==========================================================================

  // A read enters one cycle after its acceptance, when the ready flags of
  // its acceptance cycle are at hand, and leaves one cycle after its last
  // row is taken. Each entry keeps its slot and whether a release waits on
  // it.
  logic [DEPTH-1:0]      read_valid_q;
  logic [DEPTH-1:0]      read_hold_q;
  logic [DEPTH-1:0][4:0] read_slot_q;
  logic [PW-1:0]         head_q;
  logic [PW-1:0]         tail_q;
  logic                  done_q;

  logic                  push;
  logic                  pop;

  assign push = acc_fresh_q && acc_ready_q[acc_slot_q];
  assign pop  = done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= mm_valid && mm_ready && mm_last;
    end
  end

  // ==========================================================================
  // Channel
  // ==========================================================================

  // The port's release of the previous cycle comes first when no read
  // protects it, and otherwise the due slot staged in the cycle before
  logic        pass_q;
  logic        held_q;
  logic        stage_valid_q;
  logic [4:0]  stage_slot_q;

  assign chan_valid = pass_q || stage_valid_q;
  assign chan_slot  = pass_q ? rel_slot_q : stage_slot_q;

  // ==========================================================================
  // The port's release in this cycle
  // ==========================================================================

  // Only the list and the acceptance registers take part, so that the
  // release pins reach the registers through a few gates
  logic [DEPTH-1:0] read_hit;
  logic             held;
  logic             stage_valid_next;
  logic [4:0]       stage_slot_next;
  logic             block;
  logic             names_staged;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      read_hit[e] = read_valid_q[e] && (read_slot_q[e] == rel_slot)
                 && !(pop && (head_q == PW'(e)));
    end
  end

  assign held  = (|read_hit)
              || (push && (acc_slot_q == rel_slot))
              || (req_valid && req_ready && (req_slot == rel_slot));
  assign block = rel_valid && held && names_staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      pass_q <= rel_valid && !held;
      held_q <= rel_valid && held;
    end
  end

  // ==========================================================================
  // Held releases
  // ==========================================================================

  // A held release counts when its slot was ready in its cycle and is still
  // ready in the next, so that a release that took effect in the cycle
  // before is left out. It marks every read of its slot in the list and the
  // one entering it, and takes back a due release of the slot, which then
  // waits for the new reads as well. A slot is due only while it is ready,
  // so a held release that does not count takes back nothing.
  logic                  join_release;
  logic [31:0]           ready_both;
  logic                  record;
  logic [DEPTH-1:0]      mark;
  logic [DEPTH-1:0]      hold_now;
  logic                  push_hold;
  logic [4:0]            head_slot;
  logic [DEPTH-1:0]      same_head;
  logic                  older_held;
  logic                  head_rel;
  logic                  due_unmarked;
  logic                  due_marked;
  logic                  due_new;
  logic                  due_new_q;
  logic [4:0]            due_new_slot_q;
  logic [31:0]           due_q;
  logic [31:0]           due_next;

  // One selection of the release register's slot serves both ready flags
  assign join_release = rel_valid_q && held_q;
  assign ready_both   = acc_ready_q & slot_ready;
  assign record       = join_release && ready_both[rel_slot_q];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      mark[e]     = record && read_valid_q[e] && (read_slot_q[e] == rel_slot_q);
      hold_now[e] = read_hold_q[e] || mark[e];
    end
  end

  assign push_hold = record && (acc_slot_q == rel_slot_q);
  assign head_slot = read_slot_q[head_q];

  // The head's last row was taken in the previous cycle. A younger read of
  // the head's slot keeps its release waiting if a release already waits on
  // it, or if the held release recorded in this cycle names the head's slot
  // and so marks it. The terms of the list and the registers are formed
  // first, and the record, which waits for the ready flags of the release
  // register's slot, only chooses between them.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      same_head[e] = (head_q != PW'(e)) && read_valid_q[e] && (read_slot_q[e] == head_slot);
    end
  end

  assign older_held   = |(same_head & read_hold_q);
  assign head_rel     = (head_slot == rel_slot_q);
  assign due_unmarked = pop && read_hold_q[head_q] && !older_held;
  assign due_marked   = pop && (read_hold_q[head_q] || (read_valid_q[head_q] && head_rel))
                     && !older_held && !(head_rel && (|same_head))
                     && !(push && (acc_slot_q == rel_slot_q) && (acc_slot_q == head_slot));
  assign due_new      = record ? due_marked : due_unmarked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_new_q <= 1'b0;
    end else begin
      due_new_q <= due_new;
    end
  end

  always_ff @(posedge clk) begin
    due_new_slot_q <= head_slot;
  end

  // ==========================================================================
  // Due releases
  // ==========================================================================

  // The lowest due slot is staged for the channel of the next cycle. A
  // staged slot that the port's release kept off the channel stays unless
  // a lower one is due. A slot is not staged when the port's release of the
  // cycle before took it, or joined it, or when the port's release of this
  // cycle is held and names it.
  logic [31:0] rel_onehot;
  logic [31:0] stage_onehot;
  logic [31:0] stage_below;
  logic [31:0] chan_onehot;
  logic [31:0] due_open;
  logic [31:0] candidate;
  logic        candidate_valid;
  logic [4:0]  candidate_slot;
  logic        stage_keep;
  logic        take_candidate;

  // Slot decodes of the release and staging registers, shared by the due
  // mask and the search. A lower slot is due when any open due slot lies
  // below the staged one, which spares the search its encoder.
  assign rel_onehot   = 32'd1 << rel_slot_q;
  assign stage_onehot = 32'd1 << stage_slot_q;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      stage_below[s] = 5'(s) < stage_slot_q;
    end
  end

  assign chan_onehot  = pass_q ? rel_onehot : (stage_valid_q ? stage_onehot : 32'd0);

  assign due_next = ((due_q | slot_bit(due_new_q, due_new_slot_q)) & ~(join_release ? rel_onehot : 32'd0))
                  & ~chan_onehot;

  assign due_open        = due_q & ~(stage_valid_q ? stage_onehot : 32'd0)
                        & ~((join_release || pass_q) ? rel_onehot : 32'd0);
  assign candidate       = lowest(due_open);
  assign candidate_valid = |due_open;
  assign candidate_slot  = encode(candidate);

  assign stage_keep = stage_valid_q && pass_q && (rel_slot_q != stage_slot_q)
                   && !(join_release && (rel_slot_q == stage_slot_q));

  assign take_candidate   = candidate_valid && (!stage_keep || (|(due_open & stage_below)));
  assign stage_slot_next  = take_candidate ? candidate_slot : stage_slot_q;
  assign stage_valid_next = take_candidate || stage_keep;

  // The port's release pins come late, so they meet the two slots that
  // may be staged apart, and the choice between them comes last
  assign names_staged = take_candidate ? (rel_slot == candidate_slot) : (rel_slot == stage_slot_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_q         <= '0;
      stage_valid_q <= 1'b0;
    end else begin
      due_q         <= due_next;
      stage_valid_q <= stage_valid_next && !block;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot_q <= stage_slot_next;
  end

  // ==========================================================================
  // List update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      read_hold_q  <= '0;
      head_q       <= '0;
      tail_q       <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push && (tail_q == PW'(e))) begin
          read_valid_q[e] <= 1'b1;
          read_hold_q[e]  <= push_hold;
        end else if (pop && (head_q == PW'(e))) begin
          read_valid_q[e] <= 1'b0;
          read_hold_q[e]  <= 1'b0;
        end else begin
          read_hold_q[e]  <= hold_now[e] && read_valid_q[e];
        end
      end
      head_q <= head_q + PW'(pop);
      tail_q <= tail_q + PW'(push);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && (tail_q == PW'(e))) begin
        read_slot_q[e] <= acc_slot_q;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start once reset has been held for four cycles in a row, so that
  // the unknown start of a four-state simulator is not taken for a fault.
  logic       seen_reset_q = 1'b0;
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
      list_room : assert (!push || !read_valid_q[tail_q])
        else $error("release hold: read list full");
      list_order : assert (!pop || read_valid_q[head_q])
        else $error("release hold: last row with no read in the list");
      one_outcome : assert (!(pass_q && held_q))
        else $error("release hold: release both passed and held");
      staged_due : assert (!stage_valid_q || due_q[stage_slot_q])
        else $error("release hold: staged slot %0d is not due", stage_slot_q);
    end
  end

endmodule
