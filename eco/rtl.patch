diff -ruN a/rtl/a2a_mm_reader.sv b/rtl/a2a_mm_reader.sv
--- a/rtl/a2a_mm_reader.sv	2026-12-26 17:48:07.627775415 +0000
+++ b/rtl/a2a_mm_reader.sv	2026-12-26 17:48:07.634716245 +0000
@@ -25,6 +25,11 @@
 
   input  logic [31:0]   slot_ready,
 
+  // Acceptance registers, for the release hold
+  output logic          acc_fresh,
+  output logic [4:0]    acc_slot,
+  output logic [31:0]   acc_ready,
+
   output logic [4:0]    hdr_slot,
   input  logic [4:0]    hdr_rows,
   input  logic [47:0]   hdr_experts,
@@ -122,6 +127,9 @@
   end
 
   assign hdr_slot = req_slot;
+  assign acc_fresh = req_fresh_q;
+  assign acc_slot  = req_slot;
+  assign acc_ready = slot_ready_q;
 
   // ==========================================================================
   // Chunk descriptors
diff -ruN a/rtl/a2a_rel_hold.sv b/rtl/a2a_rel_hold.sv
--- a/rtl/a2a_rel_hold.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/a2a_rel_hold.sv	2026-12-26 17:54:14.789174208 +0000
@@ -0,0 +1,347 @@
+// ============================================================================
+// a2a_rel_hold.sv : slot releases held until their reads finish
+// ============================================================================
+
+module a2a_rel_hold #(
+  parameter int DEPTH = 8
+) (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // Port signals of the current cycle
+  input  logic        rel_valid,
+  input  logic [4:0]  rel_slot,
+  input  logic        req_valid,
+  input  logic        req_ready,
+  input  logic [4:0]  req_slot,
+  input  logic [31:0] slot_ready,
+  input  logic        mm_valid,
+  input  logic        mm_ready,
+  input  logic        mm_last,
+
+  // Registered in the semaphore table and in the matmul reader
+  input  logic        rel_valid_q,
+  input  logic [4:0]  rel_slot_q,
+  input  logic        acc_fresh_q,
+  input  logic [4:0]  acc_slot_q,
+  input  logic [31:0] acc_ready_q,
+
+  // Release channel of the semaphore table
+  output logic        chan_valid,
+  output logic [4:0]  chan_slot
+);
+
+  localparam int PW = $clog2(DEPTH);
+
+  function automatic logic [31:0] slot_bit(input logic valid, input logic [4:0] slot);
+    return valid ? (32'd1 << slot) : 32'd0;
+  endfunction
+
+  // Lowest set bit by a prefix OR in five steps
+  function automatic logic [31:0] lowest(input logic [31:0] vector);
+    logic [31:0] below;
+    below = vector << 1;
+    for (int shift = 1; shift < 32; shift = shift * 2) begin
+      below = below | (below << shift);
+    end
+    return vector & ~below;
+  endfunction
+
+  function automatic logic [4:0] encode(input logic [31:0] onehot);
+    logic [4:0] index;
+    index = '0;
+    for (int s = 0; s < 32; s++) begin
+      index = index | (onehot[s] ? 5'(s) : 5'd0);
+    end
+    return index;
+  endfunction
+
+  // ==========================================================================
+  // Reads that give rows, oldest at the head
+  // ==========================================================================
+
+  // A read enters one cycle after its acceptance, when the ready flags of
+  // its acceptance cycle are at hand, and leaves one cycle after its last
+  // row is taken. Each entry keeps its slot and whether a release waits on
+  // it.
+  logic [DEPTH-1:0]      read_valid_q;
+  logic [DEPTH-1:0]      read_hold_q;
+  logic [DEPTH-1:0][4:0] read_slot_q;
+  logic [PW-1:0]         head_q;
+  logic [PW-1:0]         tail_q;
+  logic                  done_q;
+
+  logic                  push;
+  logic                  pop;
+
+  assign push = acc_fresh_q && acc_ready_q[acc_slot_q];
+  assign pop  = done_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      done_q <= 1'b0;
+    end else begin
+      done_q <= mm_valid && mm_ready && mm_last;
+    end
+  end
+
+  // ==========================================================================
+  // Channel
+  // ==========================================================================
+
+  // The port's release of the previous cycle comes first when no read
+  // protects it, and otherwise the due slot staged in the cycle before
+  logic        pass_q;
+  logic        held_q;
+  logic        stage_valid_q;
+  logic [4:0]  stage_slot_q;
+
+  assign chan_valid = pass_q || stage_valid_q;
+  assign chan_slot  = pass_q ? rel_slot_q : stage_slot_q;
+
+  // ==========================================================================
+  // The port's release in this cycle
+  // ==========================================================================
+
+  // Only the list and the acceptance registers take part, so that the
+  // release pins reach the registers through a few gates
+  logic [DEPTH-1:0] read_hit;
+  logic             held;
+  logic             stage_valid_next;
+  logic [4:0]       stage_slot_next;
+  logic             block;
+  logic             names_staged;
+
+  always_comb begin
+    for (int e = 0; e < DEPTH; e++) begin
+      read_hit[e] = read_valid_q[e] && (read_slot_q[e] == rel_slot)
+                 && !(pop && (head_q == PW'(e)));
+    end
+  end
+
+  assign held  = (|read_hit)
+              || (push && (acc_slot_q == rel_slot))
+              || (req_valid && req_ready && (req_slot == rel_slot));
+  assign block = rel_valid && held && names_staged;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pass_q <= 1'b0;
+      held_q <= 1'b0;
+    end else begin
+      pass_q <= rel_valid && !held;
+      held_q <= rel_valid && held;
+    end
+  end
+
+  // ==========================================================================
+  // Held releases
+  // ==========================================================================
+
+  // A held release counts when its slot was ready in its cycle and is still
+  // ready in the next, so that a release that took effect in the cycle
+  // before is left out. It marks every read of its slot in the list and the
+  // one entering it, and takes back a due release of the slot, which then
+  // waits for the new reads as well. A slot is due only while it is ready,
+  // so a held release that does not count takes back nothing.
+  logic                  join_release;
+  logic [31:0]           ready_both;
+  logic                  record;
+  logic [DEPTH-1:0]      mark;
+  logic [DEPTH-1:0]      hold_now;
+  logic                  push_hold;
+  logic [4:0]            head_slot;
+  logic [DEPTH-1:0]      same_head;
+  logic                  older_held;
+  logic                  head_rel;
+  logic                  due_unmarked;
+  logic                  due_marked;
+  logic                  due_new;
+  logic                  due_new_q;
+  logic [4:0]            due_new_slot_q;
+  logic [31:0]           due_q;
+  logic [31:0]           due_next;
+
+  // One selection of the release register's slot serves both ready flags
+  assign join_release = rel_valid_q && held_q;
+  assign ready_both   = acc_ready_q & slot_ready;
+  assign record       = join_release && ready_both[rel_slot_q];
+
+  always_comb begin
+    for (int e = 0; e < DEPTH; e++) begin
+      mark[e]     = record && read_valid_q[e] && (read_slot_q[e] == rel_slot_q);
+      hold_now[e] = read_hold_q[e] || mark[e];
+    end
+  end
+
+  assign push_hold = record && (acc_slot_q == rel_slot_q);
+  assign head_slot = read_slot_q[head_q];
+
+  // The head's last row was taken in the previous cycle. A younger read of
+  // the head's slot keeps its release waiting if a release already waits on
+  // it, or if the held release recorded in this cycle names the head's slot
+  // and so marks it. The terms of the list and the registers are formed
+  // first, and the record, which waits for the ready flags of the release
+  // register's slot, only chooses between them.
+  always_comb begin
+    for (int e = 0; e < DEPTH; e++) begin
+      same_head[e] = (head_q != PW'(e)) && read_valid_q[e] && (read_slot_q[e] == head_slot);
+    end
+  end
+
+  assign older_held   = |(same_head & read_hold_q);
+  assign head_rel     = (head_slot == rel_slot_q);
+  assign due_unmarked = pop && read_hold_q[head_q] && !older_held;
+  assign due_marked   = pop && (read_hold_q[head_q] || (read_valid_q[head_q] && head_rel))
+                     && !older_held && !(head_rel && (|same_head))
+                     && !(push && (acc_slot_q == rel_slot_q) && (acc_slot_q == head_slot));
+  assign due_new      = record ? due_marked : due_unmarked;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      due_new_q <= 1'b0;
+    end else begin
+      due_new_q <= due_new;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    due_new_slot_q <= head_slot;
+  end
+
+  // ==========================================================================
+  // Due releases
+  // ==========================================================================
+
+  // The lowest due slot is staged for the channel of the next cycle. A
+  // staged slot that the port's release kept off the channel stays unless
+  // a lower one is due. A slot is not staged when the port's release of the
+  // cycle before took it, or joined it, or when the port's release of this
+  // cycle is held and names it.
+  logic [31:0] rel_onehot;
+  logic [31:0] stage_onehot;
+  logic [31:0] stage_below;
+  logic [31:0] chan_onehot;
+  logic [31:0] due_open;
+  logic [31:0] candidate;
+  logic        candidate_valid;
+  logic [4:0]  candidate_slot;
+  logic        stage_keep;
+  logic        take_candidate;
+
+  // Slot decodes of the release and staging registers, shared by the due
+  // mask and the search. A lower slot is due when any open due slot lies
+  // below the staged one, which spares the search its encoder.
+  assign rel_onehot   = 32'd1 << rel_slot_q;
+  assign stage_onehot = 32'd1 << stage_slot_q;
+
+  always_comb begin
+    for (int s = 0; s < 32; s++) begin
+      stage_below[s] = 5'(s) < stage_slot_q;
+    end
+  end
+
+  assign chan_onehot  = pass_q ? rel_onehot : (stage_valid_q ? stage_onehot : 32'd0);
+
+  assign due_next = ((due_q | slot_bit(due_new_q, due_new_slot_q)) & ~(join_release ? rel_onehot : 32'd0))
+                  & ~chan_onehot;
+
+  assign due_open        = due_q & ~(stage_valid_q ? stage_onehot : 32'd0)
+                        & ~((join_release || pass_q) ? rel_onehot : 32'd0);
+  assign candidate       = lowest(due_open);
+  assign candidate_valid = |due_open;
+  assign candidate_slot  = encode(candidate);
+
+  assign stage_keep = stage_valid_q && pass_q && (rel_slot_q != stage_slot_q)
+                   && !(join_release && (rel_slot_q == stage_slot_q));
+
+  assign take_candidate   = candidate_valid && (!stage_keep || (|(due_open & stage_below)));
+  assign stage_slot_next  = take_candidate ? candidate_slot : stage_slot_q;
+  assign stage_valid_next = take_candidate || stage_keep;
+
+  // The port's release pins come late, so they meet the two slots that
+  // may be staged apart, and the choice between them comes last
+  assign names_staged = take_candidate ? (rel_slot == candidate_slot) : (rel_slot == stage_slot_q);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      due_q         <= '0;
+      stage_valid_q <= 1'b0;
+    end else begin
+      due_q         <= due_next;
+      stage_valid_q <= stage_valid_next && !block;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    stage_slot_q <= stage_slot_next;
+  end
+
+  // ==========================================================================
+  // List update
+  // ==========================================================================
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_valid_q <= '0;
+      read_hold_q  <= '0;
+      head_q       <= '0;
+      tail_q       <= '0;
+    end else begin
+      for (int e = 0; e < DEPTH; e++) begin
+        if (push && (tail_q == PW'(e))) begin
+          read_valid_q[e] <= 1'b1;
+          read_hold_q[e]  <= push_hold;
+        end else if (pop && (head_q == PW'(e))) begin
+          read_valid_q[e] <= 1'b0;
+          read_hold_q[e]  <= 1'b0;
+        end else begin
+          read_hold_q[e]  <= hold_now[e] && read_valid_q[e];
+        end
+      end
+      head_q <= head_q + PW'(pop);
+      tail_q <= tail_q + PW'(push);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int e = 0; e < DEPTH; e++) begin
+      if (push && (tail_q == PW'(e))) begin
+        read_slot_q[e] <= acc_slot_q;
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Assertions
+  // ==========================================================================
+
+  // Checks start once reset has been held for four cycles in a row, so that
+  // the unknown start of a four-state simulator is not taken for a fault.
+  logic       seen_reset_q = 1'b0;
+  logic [1:0] reset_cycles_q = 2'd0;
+
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      reset_cycles_q <= 2'd0;
+    end else if (reset_cycles_q != 2'd3) begin
+      reset_cycles_q <= reset_cycles_q + 2'd1;
+    end else begin
+      seen_reset_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (seen_reset_q && (rst_n === 1'b1)) begin
+      list_room : assert (!push || !read_valid_q[tail_q])
+        else $error("release hold: read list full");
+      list_order : assert (!pop || read_valid_q[head_q])
+        else $error("release hold: last row with no read in the list");
+      one_outcome : assert (!(pass_q && held_q))
+        else $error("release hold: release both passed and held");
+      staged_due : assert (!stage_valid_q || due_q[stage_slot_q])
+        else $error("release hold: staged slot %0d is not due", stage_slot_q);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/a2a_sem_table.sv b/rtl/a2a_sem_table.sv
--- a/rtl/a2a_sem_table.sv	2026-12-26 17:48:07.628343751 +0000
+++ b/rtl/a2a_sem_table.sv	2026-12-26 17:48:07.634782229 +0000
@@ -51,6 +51,10 @@
   output logic [31:0]       slot_ready,
   input  logic              rel_valid,
   input  logic [4:0]        rel_slot,
+  output logic              rel_valid_reg,
+  output logic [4:0]        rel_slot_reg,
+  input  logic              rel_chan_valid,
+  input  logic [4:0]        rel_chan_slot,
   input  logic [4:0]        hdr_read_slot,
   output logic [4:0]        hdr_read_rows,
   output logic [47:0]       hdr_read_experts,
@@ -411,9 +415,11 @@
     end
   end
 
-  // The release is registered at the port and takes effect one cycle
-  // later. A release of a slot that was not ready in its own cycle is
-  // dropped, which is why a slot that turned ready in between is masked.
+  // The release is registered at the port. The release hold returns it on
+  // the channel one cycle later unless it is held, and otherwise a held
+  // release that has become due. A release of a slot that was not ready in
+  // its own cycle is dropped, which is why a slot that turned ready in
+  // between is masked.
   logic              rel_valid_q;
   logic [4:0]        rel_slot_q;
   logic [31:0]       ready_new_q;
@@ -434,7 +440,9 @@
     rel_slot_q <= rel_slot;
   end
 
-  assign release_mask = slot_bit(rel_valid_q, rel_slot_q) & rcv_ready_q & ~ready_new_q;
+  assign rel_valid_reg = rel_valid_q;
+  assign rel_slot_reg  = rel_slot_q;
+  assign release_mask  = slot_bit(rel_chan_valid, rel_chan_slot) & rcv_ready_q & ~ready_new_q;
 
   always_comb begin
     for (int p = 0; p < 4; p++) begin
diff -ruN a/rtl/osuna_a2a.sv b/rtl/osuna_a2a.sv
--- a/rtl/osuna_a2a.sv	2026-12-26 17:48:07.628871180 +0000
+++ b/rtl/osuna_a2a.sv	2026-12-26 17:48:07.634115989 +0000
@@ -328,6 +328,13 @@
   logic [4:0]        mm_hdr_rows;
   logic [47:0]       mm_hdr_experts;
   logic [1:0]        mm_hdr_port;
+  logic              rel_valid_reg;
+  logic [4:0]        rel_slot_reg;
+  logic              rel_chan_valid;
+  logic [4:0]        rel_chan_slot;
+  logic              acc_fresh;
+  logic [4:0]        acc_slot;
+  logic [31:0]       acc_ready;
 
   a2a_sem_table u_sem_table (
     .clk              (clk),
@@ -364,6 +371,10 @@
     .slot_ready       (slot_ready),
     .rel_valid        (mm_rel_valid),
     .rel_slot         (mm_rel_slot),
+    .rel_valid_reg    (rel_valid_reg),
+    .rel_slot_reg     (rel_slot_reg),
+    .rel_chan_valid   (rel_chan_valid),
+    .rel_chan_slot    (rel_chan_slot),
     .hdr_read_slot    (mm_hdr_slot),
     .hdr_read_rows    (mm_hdr_rows),
     .hdr_read_experts (mm_hdr_experts),
@@ -372,6 +383,28 @@
 
   assign mm_slot_ready = slot_ready;
 
+  // Releases wait for the reads of their slots
+  a2a_rel_hold u_rel_hold (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .rel_valid   (mm_rel_valid),
+    .rel_slot    (mm_rel_slot),
+    .req_valid   (mm_req_valid),
+    .req_ready   (mm_req_ready),
+    .req_slot    (mm_req_slot),
+    .slot_ready  (slot_ready),
+    .mm_valid    (mm_valid),
+    .mm_ready    (mm_ready),
+    .mm_last     (mm_last),
+    .rel_valid_q (rel_valid_reg),
+    .rel_slot_q  (rel_slot_reg),
+    .acc_fresh_q (acc_fresh),
+    .acc_slot_q  (acc_slot),
+    .acc_ready_q (acc_ready),
+    .chan_valid  (rel_chan_valid),
+    .chan_slot   (rel_chan_slot)
+  );
+
   // ==========================================================================
   // Send window
   // ==========================================================================
@@ -459,6 +492,9 @@
     .mm_port       (mm_port),
     .mm_addr       (mm_addr),
     .slot_ready    (slot_ready),
+    .acc_fresh     (acc_fresh),
+    .acc_slot      (acc_slot),
+    .acc_ready     (acc_ready),
     .hdr_slot      (mm_hdr_slot),
     .hdr_rows      (mm_hdr_rows),
     .hdr_experts   (mm_hdr_experts),
