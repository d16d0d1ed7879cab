// ============================================================================
// a2a_chunker.sv : router rows into per-destination chunks and pairs
// ============================================================================

module a2a_chunker (
  input  logic              clk,
  input  logic              rst_n,

  // Router
  input  logic              rt_valid,
  output logic              rt_ready,
  input  logic [511:0]      rt_data,
  input  logic [4:0]        rt_expert,
  input  logic              rt_last,

  // Configuration
  input  logic [31:0][4:0]  expert_map,
  input  logic [4:0]        rows_per_chunk,
  input  logic              close_valid,
  input  logic [3:0]        close_mask,

  // Send slot allocation
  input  logic              alloc_valid,
  input  logic [4:0]        alloc_slot,
  input  logic              alloc_any_next,
  output logic              alloc_take,

  // Header of a closed chunk
  output logic              hdr_we,
  output logic [4:0]        hdr_slot,
  output logic [4:0]        hdr_rows,
  output logic [47:0]       hdr_experts,

  // Pair writes to the send window
  output logic              pw_valid,
  input  logic              pw_ready,
  output logic [4:0]        pw_slot,
  output logic [2:0]        pw_pair,
  output logic [1023:0]     pw_data,
  output logic              pw_close,
  output logic [1:0]        pw_port
);

  // ==========================================================================
  // Row buffer
  // ==========================================================================

  // Two rows, entry 0 the oldest. A row is looked up in the expert map as it
  // is accepted, with the settings of every command accepted before it, so
  // that no later command changes where it goes.
  logic                ready_q;
  logic [1:0]          row_valid_q;
  logic [1:0][511:0]   row_data_q;
  logic [1:0][3:0]     row_close_q;
  logic [1:0][1:0]     row_port_q;
  logic [1:0][2:0]     row_index_q;
  logic [1:0][4:0]     row_limit_q;
  logic [4:0]          lookup;

  assign lookup = expert_map[rt_expert];

  // ==========================================================================
  // Open chunks and pending rows
  // ==========================================================================

  logic [3:0]          open_q;
  logic [3:0]          pend_q;
  logic [3:0][4:0]     slot_q;
  logic [3:0][4:0]     rows_q;
  logic [3:0][4:0]     limit_q;
  logic [3:0][47:0]    experts_q;
  logic [3:0][511:0]   pend_data_q;
  logic [3:0]          close_todo_q;

  // Pair queue
  logic [1:0]          pq_valid_q;
  logic [1:0][1023:0]  pq_data_q;
  logic [1:0][4:0]     pq_slot_q;
  logic [1:0][2:0]     pq_pair_q;
  logic [1:0]          pq_close_q;
  logic [1:0][1:0]     pq_port_q;
  logic                pq_pop;
  logic                queue_room;

  assign pq_pop     = pq_valid_q[0] & pw_ready;
  assign queue_room = !pq_valid_q[1] | pq_pop;

  // ==========================================================================
  // Chunk step
  // ==========================================================================

  // A pending close of an open chunk is handled before the next row. The
  // row at the head is taken only when its slot and its pair both have room.
  logic                flushing;
  logic [3:0]          flush_onehot;
  logic [1:0]          flush_port;
  logic                flush_go;

  logic [1:0]          head_port;
  logic [2:0]          head_index;
  logic [3:0]          head_close;
  logic [511:0]        head_data;
  logic [3:0]          count_full;
  logic                opening;
  logic [4:0]          row_number;
  logic                row_closes;
  logic                row_pairs;
  logic                row_push;
  logic                row_go;

  assign flushing     = |close_todo_q;
  assign flush_onehot = close_todo_q & (~close_todo_q + 4'd1);
  assign flush_port   = {flush_onehot[3] | flush_onehot[2], flush_onehot[3] | flush_onehot[1]};
  assign flush_go     = flushing & queue_room;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      count_full[d] = open_q[d] && (rows_q[d] + 5'd1 == limit_q[d]);
    end
  end

  assign head_port  = row_port_q[0];
  assign head_index = row_index_q[0];
  assign head_close = row_close_q[0];
  assign head_data  = row_data_q[0];

  assign opening    = !open_q[head_port];
  assign row_number = opening ? 5'd0 : rows_q[head_port];
  assign row_closes = count_full[head_port] | head_close[head_port];
  assign row_pairs  = pend_q[head_port];
  assign row_push   = row_pairs | row_closes;
  assign row_go     = row_valid_q[0] && !flushing && (!opening || alloc_valid) && (!row_push || queue_room);

  assign alloc_take = row_go & opening;

  // Chunk fields with the head row added
  logic [4:0]          row_slot;
  logic [47:0]         experts_after;

  assign row_slot = opening ? alloc_slot : slot_q[head_port];

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      if (row_number == 5'(r)) begin
        experts_after[3 * r +: 3] = head_index;
      end else begin
        experts_after[3 * r +: 3] = opening ? 3'd0 : experts_q[head_port][3 * r +: 3];
      end
    end
  end

  // ==========================================================================
  // Pair to push
  // ==========================================================================

  // A close that leaves no pending row still needs a pair flagged as the
  // close, so it writes a zero pair just past the chunk's rows. The frame
  // never reads it, and the slot keeps room for it because such a chunk has
  // fewer rows than its limit.
  logic                push;
  logic [1:0]          push_port;
  logic [4:0]          push_slot;
  logic [2:0]          push_pair;
  logic                push_close;
  logic [1023:0]       push_data;
  logic [1:0]          pend_port;

  assign push       = flushing ? flush_go : (row_go & row_push);
  assign push_port  = flushing ? flush_port : head_port;
  assign push_slot  = flushing ? slot_q[flush_port] : row_slot;
  assign push_pair  = flushing ? rows_q[flush_port][3:1] : row_number[3:1];
  assign push_close = flushing | row_closes;
  assign pend_port  = flushing ? flush_port : head_port;

  always_comb begin
    if (pend_q[pend_port]) begin
      push_data[511:0] = pend_data_q[pend_port];
    end else if (!flushing) begin
      push_data[511:0] = head_data;
    end else begin
      push_data[511:0] = '0;
    end
    push_data[1023:512] = (!flushing && row_pairs) ? head_data : '0;
  end

  // ==========================================================================
  // Next open-chunk state
  // ==========================================================================

  logic [3:0]          open_next;
  logic [3:0]          close_todo_next;
  logic                hdr_write;

  always_comb begin
    open_next = open_q;
    if (flush_go) begin
      open_next = open_q & ~flush_onehot;
    end
    if (row_go) begin
      open_next[head_port] = !row_closes;
    end
  end

  assign hdr_write = flush_go | (row_go & row_closes);

  // ==========================================================================
  // Row buffer update
  // ==========================================================================

  logic                accept;
  logic [1:0]          keep_valid;
  logic [1:0][511:0]   keep_data;
  logic [1:0][3:0]     keep_close;
  logic [1:0][1:0]     keep_port;
  logic [1:0][2:0]     keep_index;
  logic [1:0][4:0]     keep_limit;
  logic [3:0]          close_late;

  assign accept = rt_valid & ready_q;

  always_comb begin
    if (row_go) begin
      keep_valid = {1'b0, row_valid_q[1]};
      keep_data  = {row_data_q[1], row_data_q[1]};
      keep_close = {row_close_q[1], row_close_q[1]};
      keep_port  = {row_port_q[1], row_port_q[1]};
      keep_index = {row_index_q[1], row_index_q[1]};
      keep_limit = {row_limit_q[1], row_limit_q[1]};
    end else begin
      keep_valid = row_valid_q;
      keep_data  = row_data_q;
      keep_close = row_close_q;
      keep_port  = row_port_q;
      keep_index = row_index_q;
      keep_limit = row_limit_q;
    end

    // A close goes behind the newest row that stays, else to the open chunks
    close_late = '0;
    if (close_valid) begin
      if (keep_valid[1]) begin
        keep_close[1] = keep_close[1] | close_mask;
      end else if (keep_valid[0]) begin
        keep_close[0] = keep_close[0] | close_mask;
      end else begin
        close_late = close_mask;
      end
    end
  end

  always_comb begin
    close_todo_next = close_todo_q;
    if (flush_go) begin
      close_todo_next = close_todo_next & ~flush_onehot;
    end
    if (row_go) begin
      close_todo_next = close_todo_next | head_close;
    end
    close_todo_next = (close_todo_next | close_late) & open_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      row_valid_q  <= '0;
      close_todo_q <= '0;
    end else begin
      ready_q      <= !keep_valid[1] && !(keep_valid[0] && accept) && alloc_any_next;
      row_valid_q  <= keep_valid | {accept & keep_valid[0], accept & !keep_valid[0]};
      close_todo_q <= close_todo_next;
    end
  end

  always_ff @(posedge clk) begin
    row_close_q <= keep_close;
    row_port_q  <= keep_port;
    row_index_q <= keep_index;
    row_limit_q <= keep_limit;
    row_data_q  <= keep_data;
    if (accept) begin
      if (keep_valid[0]) begin
        row_data_q[1]  <= rt_data;
        row_close_q[1] <= {4{rt_last}};
        row_port_q[1]  <= lookup[4:3];
        row_index_q[1] <= lookup[2:0];
        row_limit_q[1] <= rows_per_chunk;
      end else begin
        row_data_q[0]  <= rt_data;
        row_close_q[0] <= {4{rt_last}};
        row_port_q[0]  <= lookup[4:3];
        row_index_q[0] <= lookup[2:0];
        row_limit_q[0] <= rows_per_chunk;
      end
    end
  end

  assign rt_ready = ready_q;

  // ==========================================================================
  // Open-chunk registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      pend_q <= '0;
    end else begin
      open_q <= open_next;
      if (flush_go) begin
        pend_q <= pend_q & ~flush_onehot;
      end
      if (row_go) begin
        pend_q[head_port] <= !row_pairs && !row_closes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_go && !row_closes) begin
      rows_q[head_port]    <= row_number + 5'd1;
      experts_q[head_port] <= experts_after;
      if (opening) begin
        slot_q[head_port]  <= alloc_slot;
        limit_q[head_port] <= row_limit_q[0];
      end
      if (!row_pairs) begin
        pend_data_q[head_port] <= head_data;
      end
    end
  end

  // ==========================================================================
  // Header write
  // ==========================================================================

  logic                hdr_we_q;
  logic [4:0]          hdr_slot_q;
  logic [4:0]          hdr_rows_q;
  logic [47:0]         hdr_experts_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_we_q <= 1'b0;
    end else begin
      hdr_we_q <= hdr_write;
    end
  end

  always_ff @(posedge clk) begin
    if (flushing) begin
      hdr_slot_q    <= slot_q[flush_port];
      hdr_rows_q    <= rows_q[flush_port];
      hdr_experts_q <= experts_q[flush_port];
    end else begin
      hdr_slot_q    <= row_slot;
      hdr_rows_q    <= row_number + 5'd1;
      hdr_experts_q <= experts_after;
    end
  end

  assign hdr_we      = hdr_we_q;
  assign hdr_slot    = hdr_slot_q;
  assign hdr_rows    = hdr_rows_q;
  assign hdr_experts = hdr_experts_q;

  // ==========================================================================
  // Pair queue
  // ==========================================================================

  logic [1:0]          pq_keep;
  logic                pq_slot1;

  assign pq_keep  = pq_pop ? {1'b0, pq_valid_q[1]} : pq_valid_q;
  assign pq_slot1 = pq_keep[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_valid_q <= '0;
    end else begin
      pq_valid_q <= pq_keep | {push & pq_slot1, push & !pq_slot1};
    end
  end

  always_ff @(posedge clk) begin
    if (pq_pop) begin
      pq_data_q[0]  <= pq_data_q[1];
      pq_slot_q[0]  <= pq_slot_q[1];
      pq_pair_q[0]  <= pq_pair_q[1];
      pq_close_q[0] <= pq_close_q[1];
      pq_port_q[0]  <= pq_port_q[1];
    end
    if (push) begin
      if (pq_slot1) begin
        pq_data_q[1]  <= push_data;
        pq_slot_q[1]  <= push_slot;
        pq_pair_q[1]  <= push_pair;
        pq_close_q[1] <= push_close;
        pq_port_q[1]  <= push_port;
      end else begin
        pq_data_q[0]  <= push_data;
        pq_slot_q[0]  <= push_slot;
        pq_pair_q[0]  <= push_pair;
        pq_close_q[0] <= push_close;
        pq_port_q[0]  <= push_port;
      end
    end
  end

  assign pw_valid = pq_valid_q[0];
  assign pw_data  = pq_data_q[0];
  assign pw_slot  = pq_slot_q[0];
  assign pw_pair  = pq_pair_q[0];
  assign pw_close = pq_close_q[0];
  assign pw_port  = pq_port_q[0];

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Checks start once reset has been seen low and then high, so that the
  // unknown reset of the first clock edges in a four-state simulator is not
  // taken for a fault.
  logic seen_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_reset_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (seen_reset_q && (rst_n === 1'b1)) begin
      a_row_room: assert (
        !accept || !keep_valid[1]);

      a_row_order: assert (
        !row_valid_q[1] || row_valid_q[0]);

      a_pend_open: assert (
        (pend_q & ~open_q) == 4'd0);

      a_close_open: assert (
        (close_todo_q & ~open_q) == 4'd0);

      a_pair_parity: assert (
        pend_q == (open_q & {rows_q[3][0], rows_q[2][0], rows_q[1][0], rows_q[0][0]}));

      a_rows_limit: assert (
        (!open_q[0] || rows_q[0] < limit_q[0]) && (!open_q[1] || rows_q[1] < limit_q[1]) &&
        (!open_q[2] || rows_q[2] < limit_q[2]) && (!open_q[3] || rows_q[3] < limit_q[3]));

      a_queue_room: assert (
        !push || queue_room);
    end
  end

endmodule
