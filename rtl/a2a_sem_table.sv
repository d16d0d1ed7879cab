// ============================================================================
// a2a_sem_table.sv : send and receive slot states and queues
// ============================================================================

module a2a_sem_table (
  input  logic              clk,
  input  logic              rst_n,

  // Send slot allocation
  output logic              alloc_valid,
  output logic [4:0]        alloc_slot,
  output logic              alloc_any_next,
  input  logic              alloc_take,

  // Header of a closed chunk
  input  logic              hdr_we,
  input  logic [4:0]        hdr_slot,
  input  logic [4:0]        hdr_rows,
  input  logic [47:0]       hdr_experts,

  // Chunks fully written into the send window
  input  logic              wr_done_valid,
  input  logic [4:0]        wr_done_slot,
  input  logic [1:0]        wr_done_port,

  // Send side of the partitions
  output logic [3:0]        snd_chunk_valid,
  output logic [3:0][4:0]   snd_chunk_slot,
  input  logic [3:0]        snd_chunk_credit,
  input  logic [3:0]        snd_free_valid,
  input  logic [3:0][4:0]   snd_free_slot,
  input  logic [3:0]        snd_fetch_valid,
  input  logic [3:0][4:0]   snd_fetch_slot,

  // Fetches to the send window
  output logic [3:0]        fetch_valid,
  output logic [3:0][4:0]   fetch_slot,
  output logic [3:0][4:0]   fetch_rows,
  output logic [3:0][39:0]  fetch_counts,
  output logic [3:0][47:0]  fetch_experts,

  // Receive side of the partitions, fields held from one pulse to the next
  output logic [3:0]        rcv_resv_valid,
  output logic [3:0][4:0]   rcv_resv_slot,
  input  logic [3:0]        rcv_done_valid,
  input  logic [3:0][4:0]   rcv_done_slot,
  input  logic [3:0][4:0]   rcv_done_rows,
  input  logic [3:0][47:0]  rcv_done_experts,

  // Matmul side
  output logic [31:0]       slot_ready,
  input  logic              rel_valid,
  input  logic [4:0]        rel_slot,
  output logic              rel_valid_reg,
  output logic [4:0]        rel_slot_reg,
  input  logic              rel_chan_valid,
  input  logic [4:0]        rel_chan_slot,
  input  logic [4:0]        hdr_read_slot,
  output logic [4:0]        hdr_read_rows,
  output logic [47:0]       hdr_read_experts,
  output logic [1:0]        hdr_read_port
);

  // Row count and row experts of a chunk
  localparam int HDR_BITS = 53;

  function automatic logic [31:0] slot_bit(input logic valid, input logic [4:0] slot);
    return valid ? (32'd1 << slot) : 32'd0;
  endfunction

  // A prefix OR in five steps, which keeps the lowest set bit off a carry
  // chain through all 32 slots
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

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // Rows of each remote expert among the first rows of a chunk
  function automatic logic [39:0] expert_counts(input logic [4:0] rows, input logic [47:0] experts);
    logic [39:0]      counts;
    logic [15:0]      hit;
    logic [7:0][1:0]  sum2;
    logic [3:0][2:0]  sum4;
    logic [1:0][3:0]  sum8;
    for (int e = 0; e < 8; e++) begin
      for (int r = 0; r < 16; r++) begin
        hit[r] = (5'(r) < rows) && (experts[3 * r +: 3] == 3'(e));
      end
      for (int i = 0; i < 8; i++) begin
        sum2[i] = 2'(hit[2 * i]) + 2'(hit[2 * i + 1]);
      end
      for (int i = 0; i < 4; i++) begin
        sum4[i] = 3'(sum2[2 * i]) + 3'(sum2[2 * i + 1]);
      end
      for (int i = 0; i < 2; i++) begin
        sum8[i] = 4'(sum4[2 * i]) + 4'(sum4[2 * i + 1]);
      end
      counts[5 * e +: 5] = 5'(sum8[0]) + 5'(sum8[1]);
    end
    return counts;
  endfunction

  // ==========================================================================
  // Send slot states
  // ==========================================================================

  logic [31:0]       snd_free_q;
  logic [31:0]       snd_filling_q;
  logic [31:0]       snd_queued_q;
  logic [31:0]       snd_sent_q;

  logic              alloc_valid_q;
  logic [4:0]        alloc_slot_q;
  logic [31:0]       alloc_onehot_q;

  logic [31:0]       take_mask;
  logic [31:0]       free_mask;
  logic [31:0]       done_mask;
  logic [31:0]       hand_mask;

  assign take_mask = alloc_take ? alloc_onehot_q : 32'd0;
  assign done_mask = slot_bit(wr_done_valid, wr_done_slot);

  always_comb begin
    free_mask = '0;
    for (int p = 0; p < 4; p++) begin
      free_mask = free_mask | slot_bit(snd_free_valid[p], snd_free_slot[p]);
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // The next slot is found for both outcomes of this cycle's take, so that
  // the late take only selects. Frees of this cycle are included, which
  // makes a freed slot allocatable from the next cycle.
  logic [31:0]       keep_pool;
  logic [31:0]       take_pool;
  logic [31:0]       keep_pick;
  logic [31:0]       take_pick;
  logic [4:0]        keep_slot;
  logic [4:0]        take_slot;

  assign keep_pool      = snd_free_q | free_mask;
  assign take_pool      = (snd_free_q & ~alloc_onehot_q) | free_mask;
  assign keep_pick      = lowest(keep_pool);
  assign take_pick      = lowest(take_pool);
  assign keep_slot      = encode(keep_pick);
  assign take_slot      = encode(take_pick);
  assign alloc_any_next = alloc_take ? |take_pool : |keep_pool;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid_q  <= 1'b1;
      alloc_slot_q   <= 5'd0;
      alloc_onehot_q <= 32'd1;
    end else begin
      alloc_valid_q  <= alloc_any_next;
      alloc_slot_q   <= alloc_take ? take_slot : keep_slot;
      alloc_onehot_q <= alloc_take ? take_pick : keep_pick;
    end
  end

  assign alloc_valid = alloc_valid_q;
  assign alloc_slot  = alloc_slot_q;

  // ==========================================================================
  // Send queues
  // ==========================================================================

  // One linked list per port through the slot numbers, since a slot waits
  // in at most one queue.
  logic [31:0][4:0]  link_q;
  logic [3:0][4:0]   head_q;
  logic [3:0][4:0]   tail_q;
  logic [3:0][5:0]   depth_q;
  logic [3:0][3:0]   credit_q;
  logic [3:0]        enqueue;
  logic [3:0]        dequeue;

  logic [3:0]        chunk_valid_q;
  logic [3:0][4:0]   chunk_slot_q;

  always_comb begin
    hand_mask = '0;
    for (int p = 0; p < 4; p++) begin
      enqueue[p] = wr_done_valid && (wr_done_port == 2'(p));
      dequeue[p] = (depth_q[p] != 6'd0) && (credit_q[p] != 4'd0);
      hand_mask  = hand_mask | slot_bit(dequeue[p], head_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_q       <= '0;
      credit_q      <= {4{4'd8}};
      chunk_valid_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        depth_q[p]  <= depth_q[p] + 6'(enqueue[p]) - 6'(dequeue[p]);
        credit_q[p] <= credit_q[p] + 4'(snd_chunk_credit[p]) - 4'(dequeue[p]);
      end
      chunk_valid_q <= dequeue;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (enqueue[p] && ((depth_q[p] == 6'd0) || ((depth_q[p] == 6'd1) && dequeue[p]))) begin
        head_q[p] <= wr_done_slot;
      end else if (dequeue[p]) begin
        head_q[p] <= link_q[head_q[p]];
      end
      if (enqueue[p]) begin
        tail_q[p] <= wr_done_slot;
      end
      chunk_slot_q[p] <= head_q[p];
    end
    if (wr_done_valid && (depth_q[wr_done_port] != 6'd0)) begin
      link_q[tail_q[wr_done_port]] <= wr_done_slot;
    end
  end

  assign snd_chunk_valid = chunk_valid_q;
  assign snd_chunk_slot  = chunk_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snd_free_q    <= '1;
      snd_filling_q <= '0;
      snd_queued_q  <= '0;
      snd_sent_q    <= '0;
    end else begin
      snd_free_q    <= (snd_free_q & ~take_mask) | free_mask;
      snd_filling_q <= (snd_filling_q | take_mask) & ~done_mask;
      snd_queued_q  <= (snd_queued_q | done_mask) & ~hand_mask;
      snd_sent_q    <= (snd_sent_q | hand_mask) & ~free_mask;
    end
  end

  // ==========================================================================
  // Send header table and fetches
  // ==========================================================================

  // Fetches wait in a two-entry queue per port and are served in turn, one
  // every other cycle, so that no port waits more than seven cycles. The
  // counts are worked out from the row experts in the second cycle. The
  // fields are shared by the four port outputs and qualified by fetch_valid.
  logic [3:0][1:0][4:0] fetch_queue_q;
  logic [3:0][1:0]      fetch_count_q;
  logic [3:0]           fetch_request;
  logic [3:0]           fetch_grant;
  logic [1:0]           fetch_port;
  logic [1:0]           fetch_last_q;
  logic [4:0]           fetch_lookup_slot;
  logic [HDR_BITS-1:0]  fetch_lookup;

  logic [3:0]           lookup_valid_q;
  logic [4:0]           lookup_slot_q;
  logic [4:0]           lookup_rows_q;
  logic [47:0]          lookup_experts_q;
  logic [3:0]           fetch_valid_q;
  logic [39:0]          fetch_counts_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fetch_request[p] = fetch_count_q[p] != 2'd0;
    end
  end

  always_comb begin
    fetch_grant = '0;
    for (int k = 1; k <= 4; k++) begin
      if (fetch_request[2'(fetch_last_q + 2'(k))] && (fetch_grant == 4'd0) && (lookup_valid_q == 4'd0)) begin
        fetch_grant[2'(fetch_last_q + 2'(k))] = 1'b1;
      end
    end
  end

  assign fetch_port        = encode4(fetch_grant);
  assign fetch_lookup_slot = fetch_queue_q[fetch_port][0];

  a2a_hdr_table #(
    .WIDTH (HDR_BITS)
  ) u_snd_hdr (
    .clk         (clk),
    .write_valid (hdr_we),
    .write_slot  (hdr_slot),
    .write_data  ({hdr_rows, hdr_experts}),
    .read_slot   (fetch_lookup_slot),
    .read_data   (fetch_lookup)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_count_q  <= '0;
      lookup_valid_q <= '0;
      fetch_valid_q  <= '0;
      fetch_last_q   <= 2'd3;
    end else begin
      if (fetch_grant != 4'd0) begin
        fetch_last_q <= fetch_port;
      end
      for (int p = 0; p < 4; p++) begin
        fetch_count_q[p] <= fetch_count_q[p] + 2'(snd_fetch_valid[p]) - 2'(fetch_grant[p]);
      end
      lookup_valid_q <= fetch_grant;
      fetch_valid_q  <= lookup_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (fetch_grant[p]) begin
        fetch_queue_q[p][0] <= fetch_queue_q[p][1];
      end
      if (snd_fetch_valid[p]) begin
        if (fetch_count_q[p] - 2'(fetch_grant[p]) == 2'd0) begin
          fetch_queue_q[p][0] <= snd_fetch_slot[p];
        end else begin
          fetch_queue_q[p][1] <= snd_fetch_slot[p];
        end
      end
    end
    if (fetch_grant != 4'd0) begin
      lookup_slot_q    <= fetch_lookup_slot;
      lookup_rows_q    <= fetch_lookup[52:48];
      lookup_experts_q <= fetch_lookup[47:0];
    end
    fetch_counts_q <= expert_counts(lookup_rows_q, lookup_experts_q);
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fetch_slot[p]    = lookup_slot_q;
      fetch_rows[p]    = lookup_rows_q;
      fetch_counts[p]  = fetch_counts_q;
      fetch_experts[p] = lookup_experts_q;
    end
  end

  assign fetch_valid = fetch_valid_q;

  // ==========================================================================
  // Receive slot states
  // ==========================================================================

  logic [31:0]       rcv_free_q;
  logic [31:0]       rcv_resv_q;
  logic [31:0]       rcv_ready_q;
  logic [31:0][1:0]  owner_q;
  logic [3:0][3:0]   quota_q;

  // Reservation: lowest free slot to the lowest port below its quota
  logic [31:0]       resv_pick;
  logic [3:0]        port_open;
  logic [3:0]        resv_port_onehot;
  logic              resv;
  logic [1:0]        resv_port;
  logic [31:0]       resv_mask;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_open[p] = quota_q[p] < 4'd8;
    end
  end

  assign resv_pick        = lowest(rcv_free_q);
  assign resv_port_onehot = port_open & (~port_open + 4'd1);
  assign resv             = (|rcv_free_q) & (|port_open);
  assign resv_port        = encode4(resv_port_onehot);
  assign resv_mask        = resv ? resv_pick : 32'd0;

  // Accepted frames, one per cycle, lowest port first. A port that loses
  // keeps its request, and its fields stay at the inputs until served
  // because its next frame is at least ten cycles later.
  logic [3:0]          done_hold_q;
  logic [3:0]          done_request;
  logic [3:0]          done_grant;
  logic [1:0]          done_port;
  logic [4:0]          done_slot;
  logic [HDR_BITS-1:0] done_fields;
  logic [31:0]         ready_mask;

  assign done_request = done_hold_q | rcv_done_valid;
  assign done_grant   = done_request & (~done_request + 4'd1);
  assign done_port    = encode4(done_grant);
  assign done_slot    = rcv_done_slot[done_port];
  assign done_fields  = {rcv_done_rows[done_port], rcv_done_experts[done_port]};
  assign ready_mask   = slot_bit(|done_request, done_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_hold_q <= '0;
    end else begin
      done_hold_q <= done_request & ~done_grant;
    end
  end

  // The release is registered at the port. The release hold returns it on
  // the channel one cycle later unless it is held, and otherwise a held
  // release that has become due. A release of a slot that was not ready in
  // its own cycle is dropped, which is why a slot that turned ready in
  // between is masked.
  logic              rel_valid_q;
  logic [4:0]        rel_slot_q;
  logic [31:0]       ready_new_q;
  logic [31:0]       release_mask;
  logic [3:0]        release_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid_q <= 1'b0;
      ready_new_q <= '0;
    end else begin
      rel_valid_q <= rel_valid;
      ready_new_q <= ready_mask;
    end
  end

  always_ff @(posedge clk) begin
    rel_slot_q <= rel_slot;
  end

  assign rel_valid_reg = rel_valid_q;
  assign rel_slot_reg  = rel_slot_q;
  assign release_mask  = slot_bit(rel_chan_valid, rel_chan_slot) & rcv_ready_q & ~ready_new_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      release_port[p] = 1'b0;
      for (int s = 0; s < 32; s++) begin
        release_port[p] = release_port[p] | (release_mask[s] & (owner_q[s] == 2'(p)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcv_free_q  <= '1;
      rcv_resv_q  <= '0;
      rcv_ready_q <= '0;
      quota_q     <= '0;
    end else begin
      rcv_free_q  <= (rcv_free_q & ~resv_mask) | release_mask;
      rcv_resv_q  <= (rcv_resv_q | resv_mask) & ~ready_mask;
      rcv_ready_q <= (rcv_ready_q | ready_mask) & ~release_mask;
      for (int p = 0; p < 4; p++) begin
        quota_q[p] <= quota_q[p] + 4'(resv_port_onehot[p] & resv) - 4'(release_port[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (resv_mask[s]) begin
        owner_q[s] <= resv_port;
      end
    end
  end

  // Reservation outputs, one slot register shared by the four ports
  logic [3:0]        resv_valid_q;
  logic [4:0]        resv_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resv_valid_q <= '0;
    end else begin
      resv_valid_q <= resv ? resv_port_onehot : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    resv_slot_q <= encode(resv_pick);
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rcv_resv_slot[p] = resv_slot_q;
    end
  end

  assign rcv_resv_valid = resv_valid_q;
  assign slot_ready     = rcv_ready_q;

  // ==========================================================================
  // Receive header table
  // ==========================================================================

  // The header's per-expert counts are not kept. The matmul reader works
  // them out from the row experts, as the send side does at fetch.
  logic [HDR_BITS+1:0] rcv_lookup;

  a2a_hdr_table #(
    .WIDTH (HDR_BITS + 2)
  ) u_rcv_hdr (
    .clk         (clk),
    .write_valid (|done_request),
    .write_slot  (done_slot),
    .write_data  ({done_port, done_fields}),
    .read_slot   (hdr_read_slot),
    .read_data   (rcv_lookup)
  );

  assign hdr_read_port    = rcv_lookup[54:53];
  assign hdr_read_rows    = rcv_lookup[52:48];
  assign hdr_read_experts = rcv_lookup[47:0];

  // ==========================================================================
  // Invariants
  // ==========================================================================

  function automatic int unsigned owned(input logic [1:0] port, input logic [31:0] held, input logic [31:0][1:0] owner);
    int unsigned count;
    count = 0;
    for (int s = 0; s < 32; s++) begin
      if (held[s] && (owner[s] == port)) begin
        count++;
      end
    end
    return count;
  endfunction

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
      a_snd_one_state: assert (
        ((snd_free_q | snd_filling_q | snd_queued_q | snd_sent_q) == 32'hFFFF_FFFF) &&
        ((snd_free_q & (snd_filling_q | snd_queued_q | snd_sent_q)) == 32'd0) &&
        ((snd_filling_q & (snd_queued_q | snd_sent_q)) == 32'd0) &&
        ((snd_queued_q & snd_sent_q) == 32'd0));

      a_snd_sum: assert (
        $countones(snd_free_q) + $countones(snd_filling_q) + $countones(snd_queued_q) + $countones(snd_sent_q) == 32);

      a_rcv_one_state: assert (
        ((rcv_free_q | rcv_resv_q | rcv_ready_q) == 32'hFFFF_FFFF) &&
        ((rcv_free_q & (rcv_resv_q | rcv_ready_q)) == 32'd0) &&
        ((rcv_resv_q & rcv_ready_q) == 32'd0));

      a_rcv_sum: assert (
        $countones(rcv_free_q) + $countones(rcv_resv_q) + $countones(rcv_ready_q) == 32);

      a_free_of_sent: assert (
        ((free_mask & ~snd_sent_q) == 32'd0) && ($countones(free_mask) == $countones(snd_free_valid)));

      a_take_free: assert (
        !alloc_take || (alloc_valid_q && ((alloc_onehot_q & snd_free_q) != 32'd0)));

      a_done_filling: assert (
        !wr_done_valid || snd_filling_q[wr_done_slot]);

      a_depth: assert (
        (depth_q[0] <= 6'd32) && (depth_q[1] <= 6'd32) && (depth_q[2] <= 6'd32) && (depth_q[3] <= 6'd32) &&
        (8'(depth_q[0]) + 8'(depth_q[1]) + 8'(depth_q[2]) + 8'(depth_q[3]) == 8'($countones(snd_queued_q))));

      a_credit: assert (
        (credit_q[0] <= 4'd8) && (credit_q[1] <= 4'd8) && (credit_q[2] <= 4'd8) && (credit_q[3] <= 4'd8));

      a_fetch_room: assert (
        (snd_fetch_valid & {fetch_count_q[3][1], fetch_count_q[2][1], fetch_count_q[1][1], fetch_count_q[0][1]} & ~fetch_grant) == 4'd0);

      a_quota: assert (
        (quota_q[0] <= 4'd8) && (quota_q[1] <= 4'd8) && (quota_q[2] <= 4'd8) && (quota_q[3] <= 4'd8));

      a_quota_count: assert (
        (32'(quota_q[0]) == owned(2'd0, rcv_resv_q | rcv_ready_q, owner_q)) &&
        (32'(quota_q[1]) == owned(2'd1, rcv_resv_q | rcv_ready_q, owner_q)) &&
        (32'(quota_q[2]) == owned(2'd2, rcv_resv_q | rcv_ready_q, owner_q)) &&
        (32'(quota_q[3]) == owned(2'd3, rcv_resv_q | rcv_ready_q, owner_q)));

      a_done_hold: assert (
        (done_hold_q & rcv_done_valid) == 4'd0);

      a_done_reserved: assert (
        !(|done_request) || (rcv_resv_q[done_slot] && (owner_q[done_slot] == done_port)));
    end
  end

endmodule
