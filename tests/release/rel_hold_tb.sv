// ============================================================================
// rel_hold_tb.sv : release hold against a cycle model of its rule
// ============================================================================

module rel_hold_tb;

  localparam int SLOTS = 32;
  localparam int PORTS = 4;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  // Receive slots
  logic [3:0]        rcv_resv_valid;
  logic [3:0][4:0]   rcv_resv_slot;
  logic [3:0]        rcv_done_valid;
  logic [3:0][4:0]   rcv_done_slot;
  logic [3:0][4:0]   rcv_done_rows;
  logic [3:0][47:0]  rcv_done_experts;
  logic [31:0]       slot_ready;

  // Releases
  logic              mm_rel_valid;
  logic [4:0]        mm_rel_slot;
  logic              rel_valid_reg;
  logic [4:0]        rel_slot_reg;
  logic              rel_chan_valid;
  logic [4:0]        rel_chan_slot;

  // Reads and rows
  logic              mm_req_valid;
  logic              mm_req_ready;
  logic [4:0]        mm_req_slot;
  logic              acc_fresh;
  logic [4:0]        acc_slot;
  logic [31:0]       acc_ready;
  logic              mm_valid;
  logic              mm_ready;
  logic [511:0]      mm_data;
  logic [4:0]        mm_slot;
  logic [3:0]        mm_row;
  logic [2:0]        mm_expert;
  logic              mm_first;
  logic              mm_last;
  logic [4:0]        mm_rows;
  logic [39:0]       mm_counts;
  logic [1:0]        mm_port;
  logic [31:0]       mm_addr;

  // Headers and window reads
  logic [4:0]        hdr_slot;
  logic [4:0]        hdr_rows;
  logic [47:0]       hdr_experts;
  logic [1:0]        hdr_port;
  logic              rd_valid;
  logic              rd_ready;
  logic [4:0]        rd_slot;
  logic [2:0]        rd_pair;
  logic              rd_data_valid;
  logic [1023:0]     rd_data;

  // Send side, left open
  logic              alloc_valid;
  logic              alloc_any_next;
  logic [4:0]        alloc_slot;
  logic [3:0]        snd_chunk_valid;
  logic [3:0][4:0]   snd_chunk_slot;
  logic [3:0]        fetch_valid;
  logic [3:0][4:0]   fetch_slot;
  logic [3:0][4:0]   fetch_rows;
  logic [3:0][39:0]  fetch_counts;
  logic [3:0][47:0]  fetch_experts;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // The three units are wired as in the top of release 1.2
  a2a_sem_table u_sem (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_any_next   (alloc_any_next),
    .alloc_take       (1'b0),
    .hdr_we           (1'b0),
    .hdr_slot         (5'd0),
    .hdr_rows         (5'd0),
    .hdr_experts      (48'd0),
    .wr_done_valid    (1'b0),
    .wr_done_slot     (5'd0),
    .wr_done_port     (2'd0),
    .snd_chunk_valid  (snd_chunk_valid),
    .snd_chunk_slot   (snd_chunk_slot),
    .snd_chunk_credit (4'd0),
    .snd_free_valid   (4'd0),
    .snd_free_slot    ('0),
    .snd_fetch_valid  (4'd0),
    .snd_fetch_slot   ('0),
    .fetch_valid      (fetch_valid),
    .fetch_slot       (fetch_slot),
    .fetch_rows       (fetch_rows),
    .fetch_counts     (fetch_counts),
    .fetch_experts    (fetch_experts),
    .rcv_resv_valid   (rcv_resv_valid),
    .rcv_resv_slot    (rcv_resv_slot),
    .rcv_done_valid   (rcv_done_valid),
    .rcv_done_slot    (rcv_done_slot),
    .rcv_done_rows    (rcv_done_rows),
    .rcv_done_experts (rcv_done_experts),
    .slot_ready       (slot_ready),
    .rel_valid        (mm_rel_valid),
    .rel_slot         (mm_rel_slot),
    .rel_valid_reg    (rel_valid_reg),
    .rel_slot_reg     (rel_slot_reg),
    .rel_chan_valid   (rel_chan_valid),
    .rel_chan_slot    (rel_chan_slot),
    .hdr_read_slot    (hdr_slot),
    .hdr_read_rows    (hdr_rows),
    .hdr_read_experts (hdr_experts),
    .hdr_read_port    (hdr_port)
  );

  a2a_rel_hold u_hold (
    .clk         (clk),
    .rst_n       (rst_n),
    .rel_valid   (mm_rel_valid),
    .rel_slot    (mm_rel_slot),
    .req_valid   (mm_req_valid),
    .req_ready   (mm_req_ready),
    .req_slot    (mm_req_slot),
    .slot_ready  (slot_ready),
    .mm_valid    (mm_valid),
    .mm_ready    (mm_ready),
    .mm_last     (mm_last),
    .rel_valid_q (rel_valid_reg),
    .rel_slot_q  (rel_slot_reg),
    .acc_fresh_q (acc_fresh),
    .acc_slot_q  (acc_slot),
    .acc_ready_q (acc_ready),
    .chan_valid  (rel_chan_valid),
    .chan_slot   (rel_chan_slot)
  );

  a2a_mm_reader u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .mm_req_valid  (mm_req_valid),
    .mm_req_ready  (mm_req_ready),
    .mm_req_slot   (mm_req_slot),
    .mm_valid      (mm_valid),
    .mm_ready      (mm_ready),
    .mm_data       (mm_data),
    .mm_slot       (mm_slot),
    .mm_row        (mm_row),
    .mm_expert     (mm_expert),
    .mm_first      (mm_first),
    .mm_last       (mm_last),
    .mm_rows       (mm_rows),
    .mm_counts     (mm_counts),
    .mm_port       (mm_port),
    .mm_addr       (mm_addr),
    .slot_ready    (slot_ready),
    .acc_fresh     (acc_fresh),
    .acc_slot      (acc_slot),
    .acc_ready     (acc_ready),
    .hdr_slot      (hdr_slot),
    .hdr_rows      (hdr_rows),
    .hdr_experts   (hdr_experts),
    .hdr_port      (hdr_port),
    .rcv_base      (22'd0),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_slot       (rd_slot),
    .rd_pair       (rd_pair),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // --------------------------------------------------------------------------
  // Cycle count, random stream and trace
  // --------------------------------------------------------------------------

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Every process draws from this one stream, because the seeds that
  // $urandom gives each process are the simulator's choice and +seed would
  // not reach them.
  int unsigned random_state = 1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // A quarter of the picks come from all 32 slots and the rest from slots 0
  // to 5, so that reads and releases of one slot meet often
  function automatic logic [4:0] pick_slot();
    return (random_word() % 4 == 0) ? 5'(random_word()) : 5'(random_word() % 6);
  endfunction

  bit trace      = 1'b0;
  int trace_slot = 0;

  // --------------------------------------------------------------------------
  // Receive window
  // --------------------------------------------------------------------------

  // Each slot holds a tag that changes in the cycle the slot is reserved
  // again, far sooner than a frame could overwrite it. A window read in that
  // cycle already returns the new tag.
  int unsigned   slot_tag [SLOTS];
  int unsigned   next_tag      = 100;
  int            stall_percent = 0;
  logic [1:0]    take_delay;
  logic [1023:0] read_pipe [2];
  logic          rd_take;

  assign rd_take = rd_valid && rd_ready;

  function automatic logic [511:0] row_word(int unsigned tag, logic [4:0] slot, logic [3:0] row);
    logic [511:0] word;
    word        = '0;
    word[31:0]  = tag;
    word[36:32] = slot;
    word[40:37] = row;
    return word;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_ready      <= 1'b0;
      rd_data_valid <= 1'b0;
      take_delay    <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (rcv_resv_valid[p]) slot_tag[rcv_resv_slot[p]] = next_tag++;
      end

      rd_ready      <= rd_valid && !rd_take && !chance(stall_percent);
      take_delay    <= {take_delay[0], rd_take};
      rd_data_valid <= take_delay[1];
      read_pipe[0]  <= {row_word(slot_tag[rd_slot], rd_slot, {rd_pair, 1'b1}),
                        row_word(slot_tag[rd_slot], rd_slot, {rd_pair, 1'b0})};
      read_pipe[1]  <= read_pipe[0];
      rd_data       <= read_pipe[1];
    end
  end

  // --------------------------------------------------------------------------
  // Receive completions
  // --------------------------------------------------------------------------

  // A port completes its oldest reserved slot, at most once in 12 cycles
  // when random, or at once with directed_rows rows when a test asks
  int unsigned reserved      [PORTS][$];
  int          last_done     [PORTS];
  int          directed_rows [PORTS];
  bit          random_done   = 1'b0;
  int          done_percent  = 0;
  int          rows_max      = 16;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        reserved[p].delete();
        last_done[p]     = -100;
        directed_rows[p] = 0;
      end
      rcv_done_valid <= '0;
    end else begin
      logic [3:0] done;
      done = '0;

      for (int p = 0; p < PORTS; p++) begin
        if (rcv_resv_valid[p]) reserved[p].push_back(rcv_resv_slot[p]);
      end

      for (int p = 0; p < PORTS; p++) begin
        int rows;
        rows = 0;
        if (directed_rows[p] > 0) begin
          rows             = directed_rows[p];
          directed_rows[p] = 0;
        end else if (random_done && cycle - last_done[p] >= 12 && chance(done_percent)) begin
          rows = 1 + int'(random_word() % rows_max);
        end
        if (rows > 0 && reserved[p].size() > 0) begin
          done[p]             = 1'b1;
          rcv_done_slot[p]    <= 5'(reserved[p].pop_front());
          rcv_done_rows[p]    <= 5'(rows);
          rcv_done_experts[p] <= random_done ? 48'({random_word(), random_word()}) : 48'd0;
          last_done[p]        = cycle;
        end
      end
      rcv_done_valid <= done;
    end
  end

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  // Interface specification, sections 5.1 and 5.2, release 1.2. A read is
  // listed from its acceptance of a ready slot until its last row is taken.
  typedef struct {
    int          id;
    int          slot;
    int          accepted;
    int unsigned tag;
    int          next_row;
    bit          unspecified;
    bit          released_after;
  } read_t;

  read_t       reads [$];
  int          read_count = 0;

  bit          held          [SLOTS];
  int          held_for      [SLOTS];
  int          due_from      [SLOTS];
  bit          due           [SLOTS];
  int          last_effect   [SLOTS];
  int          expected_fall [SLOTS];
  logic [31:0] ready_before;

  int          errors       = 0;
  int          broken_reads = 0;
  int          effect_count = 0;
  int          hold_count   = 0;
  int          join_count   = 0;
  int          rows_checked = 0;

  // A read still owed rows when its slot is freed by a release given at or
  // after its acceptance counts as a broken read (interface specification,
  // section 5.2)
  task automatic take_effect(int slot, int at, string reason);
    effect_count++;
    last_effect[slot]   = at;
    expected_fall[slot] = at + 2;
    held[slot]          = 1'b0;
    due[slot]           = 1'b0;
    if (trace) begin
      $display("MODEL c%0d: release of slot %0d takes effect (%s), mm_slot_ready[%0d] falls in c%0d",
               at, slot, reason, slot, at + 2);
    end
    foreach (reads[i]) begin
      if (reads[i].slot == slot) begin
        if (reads[i].released_after && !reads[i].unspecified) begin
          broken_reads++;
          $display("BROKEN READ c%0d: slot %0d freed (%s) while read #%0d, accepted in c%0d and released after that, owes rows from %0d",
                   at, slot, reason, reads[i].id, reads[i].accepted, reads[i].next_row);
        end
        reads[i].unspecified = 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      for (int s = 0; s < SLOTS; s++) begin
        held[s]          = 1'b0;
        due[s]           = 1'b0;
        last_effect[s]   = -100;
        expected_fall[s] = -1;
      end
      ready_before = '0;
    end else begin : model
      int  now;
      int  slot;
      int  youngest;
      int  lowest_due;
      bit  counts;
      bit  protected_release;
      bit  passes;

      now = cycle;

      // Falls due from earlier effects
      for (int s = 0; s < SLOTS; s++) begin
        if (ready_before[s] && !slot_ready[s] && expected_fall[s] != now) begin
          errors++;
          $display("ERROR c%0d: mm_slot_ready[%0d] fell, model expected the fall in c%0d", now, s, expected_fall[s]);
        end
        if (expected_fall[s] == now && !(ready_before[s] && !slot_ready[s])) begin
          errors++;
          $display("ERROR c%0d: mm_slot_ready[%0d] did not fall (was %0b, is %0b)", now, s, ready_before[s], slot_ready[s]);
        end
      end

      // Read accepted in this cycle
      if (mm_req_valid && mm_req_ready && slot_ready[mm_req_slot]) begin
        read_t read;
        read.id             = read_count++;
        read.slot           = mm_req_slot;
        read.accepted       = now;
        read.tag            = slot_tag[mm_req_slot];
        read.next_row       = 0;
        read.unspecified    = (last_effect[mm_req_slot] == now - 1);
        read.released_after = 1'b0;
        reads.push_back(read);
        if (trace) $display("MODEL c%0d: read #%0d of slot %0d accepted", now, read.id, read.slot);
      end else if (mm_req_valid && mm_req_ready && trace) begin
        $display("MODEL c%0d: read of slot %0d accepted while not ready, no rows", now, mm_req_slot);
      end

      // Held releases that become due
      for (int s = 0; s < SLOTS; s++) begin
        if (held[s] && due_from[s] >= 0 && due_from[s] <= now) begin
          held[s] = 1'b0;
          due[s]  = 1'b1;
          if (trace) $display("MODEL c%0d: release of slot %0d becomes due", now, s);
        end
      end

      // Release from the port
      slot              = mm_rel_slot;
      counts            = mm_rel_valid && slot_ready[slot] && (last_effect[slot] != now - 1);
      protected_release = 1'b0;
      youngest          = -1;
      foreach (reads[i]) begin
        if (reads[i].slot == slot) begin
          if (mm_rel_valid && slot_ready[slot]) reads[i].released_after = 1'b1;
          protected_release = 1'b1;
          youngest          = reads[i].id;
        end
      end

      if (counts && !protected_release) take_effect(slot, now, "port release, not held");

      lowest_due = -1;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (due[s]) lowest_due = s;
      end

      if (counts && protected_release) begin
        if (held[slot] || due[slot]) join_count++;
        held[slot]     = 1'b1;
        due[slot]      = 1'b0;
        held_for[slot] = youngest;
        due_from[slot] = -1;
        hold_count++;
        if (trace) $display("MODEL c%0d: release of slot %0d held until read #%0d ends", now, slot, youngest);
      end

      // The lowest due release waits while a release passes, and goes
      // nowhere when a protected release of its slot joins it
      passes = mm_rel_valid && !protected_release
            && !(mm_req_valid && mm_req_ready && mm_req_slot == 5'(slot));
      if (lowest_due >= 0 && !passes && !(counts && protected_release && slot == lowest_due)) begin
        take_effect(lowest_due, now, "due");
      end

      // Row taken in this cycle
      if (mm_valid && mm_ready) begin
        if (reads.size() == 0) begin
          errors++;
          $display("ERROR c%0d: row of slot %0d with no read", now, mm_slot);
        end else begin
          if (mm_slot != reads[0].slot || mm_row != 4'(reads[0].next_row)) begin
            errors++;
            $display("ERROR c%0d: row %0d of slot %0d, expected row %0d of slot %0d",
                     now, mm_row, mm_slot, reads[0].next_row, reads[0].slot);
          end
          if (!reads[0].unspecified) begin
            if (mm_data[31:0] != reads[0].tag) begin
              errors++;
              $display("ERROR c%0d: read #%0d of slot %0d row %0d carries tag %0d, the chunk at acceptance had tag %0d",
                       now, reads[0].id, mm_slot, mm_row, mm_data[31:0], reads[0].tag);
            end else begin
              rows_checked++;
            end
          end
          if (trace && mm_slot == 5'(trace_slot)) begin
            $display("MODEL c%0d: read #%0d slot %0d row %0d taken%s, tag %0d%s", now, reads[0].id, mm_slot, mm_row,
                     mm_last ? " (last)" : "", mm_data[31:0], reads[0].unspecified ? " (unspecified)" : "");
          end
          reads[0].next_row++;
          if (mm_last) begin
            for (int s = 0; s < SLOTS; s++) begin
              if (held[s] && held_for[s] == reads[0].id) due_from[s] = now + 3;
            end
            void'(reads.pop_front());
          end
        end
      end

      ready_before = slot_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Matmul engine
  // --------------------------------------------------------------------------

  bit random_matmul   = 1'b0;
  int request_percent = 0;
  int release_percent = 0;
  int ready_percent   = 100;

  always @(posedge clk) begin
    if (!rst_n) begin
      mm_req_valid <= 1'b0;
      mm_rel_valid <= 1'b0;
    end else if (random_matmul) begin
      if (!mm_req_valid || mm_req_ready) begin
        mm_req_valid <= chance(request_percent);
        mm_req_slot  <= pick_slot();
      end
      mm_rel_valid <= chance(release_percent);
      mm_rel_slot  <= pick_slot();
      mm_ready     <= chance(ready_percent);
    end
  end

  // --------------------------------------------------------------------------
  // Design monitor
  // --------------------------------------------------------------------------

  logic [31:0] ready_seen = '0;
  int          list_peak  = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(u_hold.read_valid_q) > list_peak) list_peak = $countones(u_hold.read_valid_q);
      if (trace) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (ready_seen[s] != slot_ready[s]) $display("DUT   c%0d: mm_slot_ready[%0d] = %0b", cycle, s, slot_ready[s]);
        end
        if (rel_chan_valid) begin
          $display("DUT   c%0d: channel carries slot %0d for c%0d (passed %0b, staged %0b)",
                   cycle, rel_chan_slot, cycle - 1, u_hold.pass_q, u_hold.stage_valid_q);
        end
        if (mm_rel_valid) begin
          $display("PORT  c%0d: release of slot %0d (protected %0b)", cycle, mm_rel_slot, u_hold.held);
        end
        if (mm_req_valid && mm_req_ready) begin
          $display("PORT  c%0d: read of slot %0d accepted, mm_slot_ready %0b", cycle, mm_req_slot, slot_ready[mm_req_slot]);
        end
        for (int p = 0; p < PORTS; p++) begin
          if (rcv_resv_valid[p] && rcv_resv_slot[p] == 5'(trace_slot)) begin
            $display("DUT   c%0d: slot %0d reserved to port %0d", cycle, rcv_resv_slot[p], p);
          end
        end
      end
    end
    ready_seen <= slot_ready;
  end

  `include "rel_hold_tests.svh"

endmodule
