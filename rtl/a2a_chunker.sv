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

  // Rows pass an input register, a queue of rows, the step stage and the
  // apply stage. The step stage decides, from narrow registered state only,
  // what happens to the head row or to a pending close. The apply stage
  // carries out that registered decision one cycle later on the wide rows,
  // pending rows and pair queue, and keeps the header fields. Slice group g
  // holds bits 128g+127:128g of every row, which go to send banks g and
  // g+4, and has its own copy of each apply control.
  //
  // The pair queue holds three pairs, because rows sent to the four
  // destinations in turn complete four pairs in four cycles while the send
  // window takes one pair every two cycles.
  localparam int GROUPS  = 4;
  localparam int ENTRIES = 3;
  localparam int PAIRS   = 3;

  localparam int PAIR_BITS  = $clog2(PAIRS);
  localparam int COUNT_BITS = $clog2(PAIRS + 2);

  function automatic logic [1:0] entry_after(input logic [1:0] entry);
    return (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  function automatic logic [PAIR_BITS-1:0] pair_after(input logic [PAIR_BITS-1:0] entry);
    return (entry == PAIR_BITS'(PAIRS - 1)) ? '0 : entry + 1'b1;
  endfunction

  // ==========================================================================
  // Router input register
  // ==========================================================================

  // Only in_valid_q depends on rt_valid. The expert and the last flag are
  // taken on every cycle and looked up in the next, with the settings of
  // every command accepted before the row, so that no later command changes
  // where it goes.
  logic                ready_q;
  logic                in_valid_q;
  logic [4:0]          in_expert_q;
  logic                in_last_q;
  logic [1:0]          in_entry_q;
  logic [1:0]          write_entry;
  logic [4:0]          lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_entry_q <= 2'd0;
    end else begin
      in_valid_q <= rt_valid & ready_q;
      in_entry_q <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    in_expert_q <= rt_expert;
    in_last_q   <= rt_last;
  end

  // Data entry that takes rt_data in this cycle
  assign write_entry = in_valid_q ? entry_after(in_entry_q) : in_entry_q;
  assign lookup      = expert_map[in_expert_q];

  // ==========================================================================
  // Row queue
  // ==========================================================================

  // Up to three rows, entry 0 the oldest, each with the data entry that
  // holds it
  logic [ENTRIES-1:0]          row_valid_q;
  logic [ENTRIES-1:0][3:0]     row_close_q;
  logic [ENTRIES-1:0][1:0]     row_port_q;
  logic [ENTRIES-1:0][2:0]     row_index_q;
  logic [ENTRIES-1:0][4:0]     row_limit_q;
  logic [ENTRIES-1:0][1:0]     row_entry_q;

  // ==========================================================================
  // Open chunks
  // ==========================================================================

  // A destination without an open chunk keeps its row count and last flag
  // at 0. last_q marks an open chunk whose next row reaches the limit.
  logic [3:0]          open_q;
  logic [3:0]          pend_q;
  logic [3:0]          last_q;
  logic [3:0][4:0]     slot_q;
  logic [3:0][4:0]     rows_q;
  logic [3:0][4:0]     limit_q;
  logic [3:0]          close_todo_q;

  // Pairs counted from the decision to the send window's take. A pair is
  // written into its queue entry one cycle after the decision, and the
  // window takes a pair in the cycle after it first sees it. One pair more
  // than the queue holds may therefore be decided while the window holds
  // one, because its entry is freed at the latest on the edge that writes
  // it.
  logic [COUNT_BITS-1:0]   pq_count_q;
  logic [PAIR_BITS-1:0]    pq_write_q;
  logic                    pq_pop;
  logic                    queue_room;

  assign queue_room = (pq_count_q < COUNT_BITS'(PAIRS))
                   || ((pq_count_q == COUNT_BITS'(PAIRS)) && pw_valid);

  // ==========================================================================
  // Step
  // ==========================================================================

  // A pending close of an open chunk is handled before the next row. The
  // row at the head is taken only when its slot and its pair both have room.
  logic                flushing;
  logic [3:0]          flush_onehot;
  logic [1:0]          flush_port;
  logic                flush_go;

  logic [1:0]          head_port;
  logic [3:0]          head_close;
  logic                opening;
  logic [4:0]          row_number;
  logic                row_closes;
  logic                row_pairs;
  logic                row_push;
  logic                row_go;
  logic [4:0]          row_slot;

  assign flushing     = |close_todo_q;
  assign flush_onehot = close_todo_q & (~close_todo_q + 4'd1);
  assign flush_port   = {flush_onehot[3] | flush_onehot[2], flush_onehot[3] | flush_onehot[1]};
  assign flush_go     = flushing & queue_room;

  assign head_port  = row_port_q[0];
  assign head_close = row_close_q[0];

  assign opening    = !open_q[head_port];
  assign row_number = rows_q[head_port];
  assign row_closes = last_q[head_port] | head_close[head_port];
  assign row_pairs  = pend_q[head_port];
  assign row_push   = row_pairs | row_closes;
  assign row_go     = row_valid_q[0] && !flushing && (!opening || alloc_valid) && (!row_push || queue_room);
  assign row_slot   = opening ? alloc_slot : slot_q[head_port];

  assign alloc_take = row_go & opening;

  // Pair to push
  logic                push;
  logic [1:0]          step_port;
  logic [4:0]          push_slot;
  logic [2:0]          push_pair;
  logic                chunk_end;

  assign push      = flush_go | (row_go & row_push);
  assign step_port = flushing ? flush_port : head_port;
  assign push_slot = flushing ? slot_q[flush_port] : row_slot;
  assign push_pair = flushing ? rows_q[flush_port][3:1] : row_number[3:1];
  assign chunk_end = flush_go | (row_go & row_closes);

  // Limit of the chunk that the head row joins, and its last flag after it
  logic [4:0]          row_limit;
  logic [3:0]          last_after;

  assign row_limit = opening ? row_limit_q[0] : limit_q[head_port];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      last_after[d] = rows_q[d] + 5'd2 == limit_q[d];
    end
  end

  // ==========================================================================
  // Next open-chunk state
  // ==========================================================================

  logic [3:0]          open_next;
  logic [3:0]          close_todo_next;

  always_comb begin
    open_next = open_q;
    if (flush_go) begin
      open_next = open_q & ~flush_onehot;
    end
    if (row_go) begin
      open_next[head_port] = !row_closes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q  <= '0;
      pend_q  <= '0;
      last_q  <= '0;
      rows_q  <= '0;
    end else begin
      open_q <= open_next;
      if (flush_go) begin
        pend_q[flush_port] <= 1'b0;
        last_q[flush_port] <= 1'b0;
        rows_q[flush_port] <= 5'd0;
      end
      if (row_go) begin
        pend_q[head_port] <= !row_push;
        if (row_closes) begin
          last_q[head_port] <= 1'b0;
          rows_q[head_port] <= 5'd0;
        end else begin
          last_q[head_port] <= opening ? (row_limit_q[0] == 5'd2) : last_after[head_port];
          rows_q[head_port] <= row_number + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_go && opening) begin
      slot_q[head_port]  <= alloc_slot;
      limit_q[head_port] <= row_limit;
    end
  end

  // ==========================================================================
  // Row queue update
  // ==========================================================================

  // A close goes behind the newest row accepted up to its command, which is
  // the row in the input register if there is one, else the newest queued
  // row that stays, else to the open chunks.
  logic [ENTRIES-1:0]          keep_valid;
  logic [ENTRIES-1:0][3:0]     keep_close;
  logic [ENTRIES-1:0][1:0]     keep_port;
  logic [ENTRIES-1:0][2:0]     keep_index;
  logic [ENTRIES-1:0][4:0]     keep_limit;
  logic [ENTRIES-1:0][1:0]     keep_entry;
  logic [3:0]                  in_close;
  logic [3:0]                  close_late;
  logic [1:0]                  keep_count;
  logic                        ready_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (row_go && (i < ENTRIES - 1)) begin
        keep_valid[i] = row_valid_q[i + 1];
        keep_close[i] = row_close_q[i + 1];
        keep_port[i]  = row_port_q[i + 1];
        keep_index[i] = row_index_q[i + 1];
        keep_limit[i] = row_limit_q[i + 1];
        keep_entry[i] = row_entry_q[i + 1];
      end else begin
        keep_valid[i] = row_valid_q[i] && !row_go;
        keep_close[i] = row_close_q[i];
        keep_port[i]  = row_port_q[i];
        keep_index[i] = row_index_q[i];
        keep_limit[i] = row_limit_q[i];
        keep_entry[i] = row_entry_q[i];
      end
    end

    in_close   = {4{in_last_q}};
    close_late = '0;
    if (close_valid) begin
      if (in_valid_q) begin
        in_close = in_close | close_mask;
      end else if (keep_valid[0]) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (keep_valid[i] && ((i == ENTRIES - 1) || !keep_valid[i + 1])) begin
            keep_close[i] = keep_close[i] | close_mask;
          end
        end
      end else begin
        close_late = close_mask;
      end
    end

    keep_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      keep_count = keep_count + 2'(keep_valid[i]);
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

  // rt_ready counts a row that may be accepted in this cycle as taken, so
  // that it needs no rt_valid. Every row from the input register to its
  // read in the apply stage then has its own data entry.
  assign ready_next = (3'(keep_count) + 3'(in_valid_q) + 3'(ready_q) < 3'(ENTRIES)) && alloc_any_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      row_valid_q  <= '0;
      close_todo_q <= '0;
    end else begin
      ready_q      <= ready_next;
      row_valid_q  <= keep_valid;
      close_todo_q <= close_todo_next;
      for (int i = 0; i < ENTRIES; i++) begin
        if (in_valid_q && (keep_count == 2'(i))) begin
          row_valid_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    row_close_q <= keep_close;
    row_port_q  <= keep_port;
    row_index_q <= keep_index;
    row_limit_q <= keep_limit;
    row_entry_q <= keep_entry;
    for (int i = 0; i < ENTRIES; i++) begin
      if (in_valid_q && (keep_count == 2'(i))) begin
        row_close_q[i] <= in_close;
        row_port_q[i]  <= lookup[4:3];
        row_index_q[i] <= lookup[2:0];
        row_limit_q[i] <= rows_per_chunk;
        row_entry_q[i] <= in_entry_q;
      end
    end
  end

  assign rt_ready = ready_q;

  // ==========================================================================
  // Row data entries
  // ==========================================================================

  // While rt_ready is 1 the entry at write_entry holds no row that is still
  // to be read, so it takes rt_data on every such cycle and keeps it once
  // the row is accepted. rt_valid therefore reaches no data enable. An entry
  // freed by a step is read by the apply stage in the next cycle, before any
  // new row lands in it.
  logic [ENTRIES-1:0]                    row_load;
  logic [ENTRIES-1:0][GROUPS-1:0][127:0] row_data_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      row_load[e] = ready_q && (write_entry == 2'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (row_load[e]) begin
        row_data_q[e] <= rt_data;
      end
    end
  end

  // ==========================================================================
  // Apply controls
  // ==========================================================================

  logic [GROUPS-1:0][PAIRS-1:0] apply_pair_we_q;
  logic [GROUPS-1:0][3:0]  apply_pend_we_q;
  logic [GROUPS-1:0][1:0]  apply_pend_sel_q;
  logic [GROUPS-1:0][1:0]  apply_row_sel_q;
  logic [GROUPS-1:0]       apply_even_pend_q;
  logic [GROUPS-1:0]       apply_even_head_q;
  logic [GROUPS-1:0]       apply_odd_head_q;

  logic [PAIRS-1:0]        pair_we_next;
  logic [3:0]              pend_we_next;

  always_comb begin
    pair_we_next = '0;
    pend_we_next = '0;
    if (push) begin
      pair_we_next[pq_write_q] = 1'b1;
    end
    if (row_go && !row_push) begin
      pend_we_next[head_port] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        apply_pair_we_q[g] <= '0;
        apply_pend_we_q[g] <= '0;
      end else begin
        apply_pair_we_q[g] <= pair_we_next;
        apply_pend_we_q[g] <= pend_we_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      apply_pend_sel_q[g]  <= step_port;
      apply_row_sel_q[g]   <= row_entry_q[0];
      apply_even_pend_q[g] <= pend_q[step_port];
      apply_even_head_q[g] <= !flushing && !row_pairs;
      apply_odd_head_q[g]  <= !flushing && row_pairs;
    end
  end

  // Pair fields and header work, one copy
  logic                apply_push_q;
  logic                apply_row_q;
  logic                apply_end_q;
  logic [PAIR_BITS-1:0] apply_entry_q;
  logic [1:0]          apply_port_q;
  logic [4:0]          apply_slot_q;
  logic [2:0]          apply_pair_q;
  logic [3:0]          apply_number_q;
  logic [2:0]          apply_index_q;
  logic [4:0]          apply_rows_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_push_q <= 1'b0;
      apply_row_q  <= 1'b0;
      apply_end_q  <= 1'b0;
    end else begin
      apply_push_q <= push;
      apply_row_q  <= row_go;
      apply_end_q  <= chunk_end;
    end
  end

  always_ff @(posedge clk) begin
    apply_entry_q  <= pq_write_q;
    apply_port_q   <= step_port;
    apply_slot_q   <= push_slot;
    apply_pair_q   <= push_pair;
    apply_number_q <= row_number[3:0];
    apply_index_q  <= row_index_q[0];
    apply_rows_q   <= flushing ? rows_q[flush_port] : row_number + 5'd1;
  end

  // ==========================================================================
  // Pending rows and pair queue data
  // ==========================================================================

  logic [3:0][GROUPS-1:0][127:0]   pend_data_q;
  logic [PAIRS-1:0][7:0][127:0]    pq_data_q;
  logic [GROUPS-1:0][127:0]        head_slice;
  logic [GROUPS-1:0][127:0]        pend_slice;
  logic [GROUPS-1:0][127:0]        even_slice;
  logic [GROUPS-1:0][127:0]        odd_slice;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      head_slice[g] = apply_row_sel_q[g][1] ? row_data_q[2][g]
                    : apply_row_sel_q[g][0] ? row_data_q[1][g] : row_data_q[0][g];
      pend_slice[g] = pend_data_q[apply_pend_sel_q[g]][g];
      even_slice[g] = ({128{apply_even_pend_q[g]}} & pend_slice[g])
                    | ({128{apply_even_head_q[g]}} & head_slice[g]);
      odd_slice[g]  = {128{apply_odd_head_q[g]}} & head_slice[g];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int d = 0; d < 4; d++) begin
        if (apply_pend_we_q[g][d]) begin
          pend_data_q[d][g] <= head_slice[g];
        end
      end
      for (int e = 0; e < PAIRS; e++) begin
        if (apply_pair_we_q[g][e]) begin
          pq_data_q[e][g]     <= even_slice[g];
          pq_data_q[e][g + 4] <= odd_slice[g];
        end
      end
    end
  end

  // ==========================================================================
  // Pair queue
  // ==========================================================================

  // The pair data sits in three entries used in turn, and the pair fields
  // in a three-entry queue whose entry 0 drives the send window. A close
  // that leaves no pending row still needs a pair flagged as the close, so
  // it writes a zero pair just past the chunk's rows. The frame never reads
  // it, and the slot keeps room for it because such a chunk has fewer rows
  // than its limit.
  logic [PAIRS-1:0]                   pq_valid_q;
  logic [PAIRS-1:0][4:0]              pq_slot_q;
  logic [PAIRS-1:0][2:0]              pq_pair_q;
  logic [PAIRS-1:0]                   pq_close_q;
  logic [PAIRS-1:0][1:0]              pq_port_q;
  logic [PAIR_BITS-1:0]               pq_read_q;
  logic [PAIR_BITS-1:0]               pq_read_next;
  logic [GROUPS-1:0][PAIR_BITS-1:0]   pq_read_copy_q;
  logic [PAIRS-1:0]                   pq_keep;
  logic [PAIRS-1:0]                   pq_load;

  assign pq_pop       = pq_valid_q[0] & pw_ready;
  assign pq_keep      = pq_pop ? (pq_valid_q >> 1) : pq_valid_q;
  assign pq_read_next = pq_pop ? pair_after(pq_read_q) : pq_read_q;

  // Fields land in the first entry left free
  assign pq_load = {PAIRS{apply_push_q}} & ~pq_keep & {pq_keep[PAIRS-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_count_q     <= '0;
      pq_write_q     <= '0;
      pq_valid_q     <= '0;
      pq_read_q      <= '0;
      pq_read_copy_q <= '0;
    end else begin
      pq_count_q     <= pq_count_q + COUNT_BITS'(push) - COUNT_BITS'(pq_pop);
      pq_write_q     <= push ? pair_after(pq_write_q) : pq_write_q;
      pq_valid_q     <= pq_keep | pq_load;
      pq_read_q      <= pq_read_next;
      pq_read_copy_q <= {GROUPS{pq_read_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (pq_pop) begin
      for (int i = 0; i < PAIRS - 1; i++) begin
        pq_slot_q[i]  <= pq_slot_q[i + 1];
        pq_pair_q[i]  <= pq_pair_q[i + 1];
        pq_close_q[i] <= pq_close_q[i + 1];
        pq_port_q[i]  <= pq_port_q[i + 1];
      end
    end
    for (int i = 0; i < PAIRS; i++) begin
      if (pq_load[i]) begin
        pq_slot_q[i]  <= apply_slot_q;
        pq_pair_q[i]  <= apply_pair_q;
        pq_close_q[i] <= apply_end_q;
        pq_port_q[i]  <= apply_port_q;
      end
    end
  end

  assign pw_valid = pq_valid_q[0];
  assign pw_slot  = pq_slot_q[0];
  assign pw_pair  = pq_pair_q[0];
  assign pw_close = pq_close_q[0];
  assign pw_port  = pq_port_q[0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pw_data[128 * b +: 128] = pq_data_q[pq_read_copy_q[b % GROUPS]][b];
    end
  end

  // ==========================================================================
  // Row experts and header write
  // ==========================================================================

  // The remote expert index of each row is filled in here, one step behind
  // the decision, and the chunk's entry is cleared as its header leaves.
  logic [3:0][47:0]    experts_q;
  logic [47:0]         experts_next;

  always_comb begin
    experts_next = experts_q[apply_port_q];
    if (apply_row_q) begin
      for (int r = 0; r < 16; r++) begin
        if (apply_number_q == 4'(r)) begin
          experts_next[3 * r +: 3] = apply_index_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      experts_q <= '0;
    end else if (apply_end_q) begin
      experts_q[apply_port_q] <= 48'd0;
    end else if (apply_row_q) begin
      experts_q[apply_port_q] <= experts_next;
    end
  end

  logic                hdr_we_q;
  logic [4:0]          hdr_slot_q;
  logic [4:0]          hdr_rows_q;
  logic [47:0]         hdr_experts_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_we_q <= 1'b0;
    end else begin
      hdr_we_q <= apply_end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_end_q) begin
      hdr_slot_q    <= apply_slot_q;
      hdr_rows_q    <= apply_rows_q;
      hdr_experts_q <= experts_next;
    end
  end

  assign hdr_we      = hdr_we_q;
  assign hdr_slot    = hdr_slot_q;
  assign hdr_rows    = hdr_rows_q;
  assign hdr_experts = hdr_experts_q;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Checks start once reset has been seen low and then high, so that the
  // unknown reset of the first clock edges in a four-state simulator is not
  // taken for a fault.
  logic seen_reset_q = 1'b0;
  logic pair_due_q;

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
    if (!rst_n) begin
      pair_due_q <= 1'b0;
    end else begin
      pair_due_q <= pw_valid && !pw_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (seen_reset_q && (rst_n === 1'b1)) begin
      a_row_room: assert (
        !in_valid_q || !keep_valid[ENTRIES - 1]);

      a_row_order: assert (
        (row_valid_q[2] <= row_valid_q[1]) && (row_valid_q[1] <= row_valid_q[0]));

      a_row_load: assert (
        !ready_q ||
        ((!in_valid_q || (in_entry_q != write_entry)) &&
         (!row_valid_q[0] || (row_entry_q[0] != write_entry)) &&
         (!row_valid_q[1] || (row_entry_q[1] != write_entry)) &&
         (!row_valid_q[2] || (row_entry_q[2] != write_entry))));

      a_row_entry: assert (
        write_entry < 2'(ENTRIES));

      a_pend_open: assert (
        (pend_q & ~open_q) == 4'd0);

      a_close_open: assert (
        (close_todo_q & ~open_q) == 4'd0);

      a_closed_clear: assert (
        (last_q & ~open_q) == 4'd0 &&
        (open_q[0] || rows_q[0] == 5'd0) && (open_q[1] || rows_q[1] == 5'd0) &&
        (open_q[2] || rows_q[2] == 5'd0) && (open_q[3] || rows_q[3] == 5'd0));

      a_pair_parity: assert (
        pend_q == (open_q & {rows_q[3][0], rows_q[2][0], rows_q[1][0], rows_q[0][0]}));

      a_rows_limit: assert (
        (!open_q[0] || rows_q[0] < limit_q[0]) && (!open_q[1] || rows_q[1] < limit_q[1]) &&
        (!open_q[2] || rows_q[2] < limit_q[2]) && (!open_q[3] || rows_q[3] < limit_q[3]));

      a_last_limit: assert (
        (!open_q[0] || last_q[0] == (rows_q[0] + 5'd1 == limit_q[0])) &&
        (!open_q[1] || last_q[1] == (rows_q[1] + 5'd1 == limit_q[1])) &&
        (!open_q[2] || last_q[2] == (rows_q[2] + 5'd1 == limit_q[2])) &&
        (!open_q[3] || last_q[3] == (rows_q[3] + 5'd1 == limit_q[3])));

      a_queue_room: assert (
        !push || queue_room);

      a_queue_count: assert (
        COUNT_BITS'($countones(pq_valid_q)) + COUNT_BITS'(apply_push_q) == pq_count_q);

      a_queue_free: assert (
        !apply_push_q || !pq_valid_q[PAIRS - 1] || pq_pop);

      a_queue_entry: assert (
        !apply_push_q ||
        (apply_entry_q == PAIR_BITS'((32'(pq_read_q) + $countones(pq_valid_q)) % PAIRS)));

      a_queue_head: assert (
        pq_read_copy_q == {GROUPS{pq_read_q}});

      a_pair_taken: assert (
        !pair_due_q || pq_pop);
    end
  end

endmodule
