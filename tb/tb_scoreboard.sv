// ============================================================================
// tb_scoreboard.sv : expected chunks in both directions
// ============================================================================

package tb_scoreboard_pkg;

  import tb_pkg::*;

  class tb_scoreboard;

    // Send direction: closed chunks per destination, oldest first
    tb_chunk expected       [PORTS][$];
    int      expected_total [PORTS] = '{0, 0, 0, 0};
    int      sent_total     [PORTS] = '{0, 0, 0, 0};
    int      lost_total     [PORTS] = '{0, 0, 0, 0};
    int      missing_total  [PORTS] = '{0, 0, 0, 0};

    // Send slots, held from a chunk's first row until the acknowledge of its
    // frame has had time to reach the engine
    int      slots_held     = 0;
    real     slot_frees [$];

    // Receive direction: chunks the peers sent, indexed by tag
    tb_chunk offered        [PORTS][$];
    int      last_read_tag  [PORTS] = '{-1, -1, -1, -1};
    int      read_total     [PORTS] = '{0, 0, 0, 0};

    // ========================================================================
    // Send direction
    // ========================================================================

    function void expect_chunk(tb_chunk chunk);
      chunk.tag = expected_total[chunk.port];
      expected[chunk.port].push_back(chunk);
      expected_total[chunk.port]++;
    endfunction

    // A frame accepted by the peer must be the oldest chunk still owed, or
    // follow chunks that a restart was allowed to lose.
    function void frame_accepted(int port, tb_chunk received);
      int skipped;
      skipped = 0;
      while (expected[port].size() > 0 && !expected[port][0].same_as(received)
             && expected[port][0].maybe_lost) begin
        void'(expected[port].pop_front());
        lost_total[port]++;
        skipped++;
      end
      if (expected[port].size() == 0) begin
        bench_error($sformatf("port %0d sent a chunk that was never closed (%s)", port,
                              received.describe()));
        return;
      end
      if (!expected[port][0].same_as(received) && skip_to(port, received)) begin
        return;
      end
      if (!expected[port][0].same_as(received)) begin
        bench_error($sformatf("port %0d chunk mismatch: expected %s, received %s", port,
                              expected[port][0].describe(), received.describe()));
        report_difference(expected[port][0], received);
        void'(expected[port].pop_front());
        return;
      end
      expected[port][0].delivered = 1'b1;
      void'(expected[port].pop_front());
      sent_total[port]++;
    endfunction

    // A frame that matches a later chunk shows that the chunks ahead of it
    // were never delivered. Each is reported, and the check goes on from the
    // match instead of failing every frame after it.
    function bit skip_to(int port, tb_chunk received);
      int      found;
      int      next;
      tb_chunk chunk;
      found = -1;
      for (int i = 1; i < expected[port].size() && found < 0; i++) begin
        if (expected[port][i].same_as(received)) begin
          found = i;
        end
      end
      if (found < 0) begin
        return 0;
      end
      next = expected[port][found].tag;
      repeat (found) begin
        chunk = expected[port].pop_front();
        if (chunk.maybe_lost) begin
          lost_total[port]++;
        end else begin
          missing_total[port]++;
          bench_error($sformatf("port %0d lost chunk %0d (%0d rows from router row %0d) %s %0d",
                                port, chunk.tag, chunk.rows, router_row(chunk),
                                "and sent the later chunk", next));
        end
      end
      expected[port][0].delivered = 1'b1;
      void'(expected[port].pop_front());
      sent_total[port]++;
      return 1;
    endfunction

    function int router_row(tb_chunk chunk);
      return int'(chunk.data[0][23:0]);
    endfunction

    // Chunks still owed in both directions, for a later look
    function void owed_now(int port, ref tb_chunk owed [$]);
      foreach (expected[port][i]) begin
        if (!expected[port][i].maybe_lost) begin
          owed.push_back(expected[port][i]);
        end
      end
      foreach (offered[port][i]) begin
        if (!offered[port][i].delivered && !offered[port][i].maybe_lost) begin
          owed.push_back(offered[port][i]);
        end
      end
    endfunction

    function void report_difference(tb_chunk want, tb_chunk got);
      if (want.rows != got.rows) begin
        bench_note($sformatf("  rows %0d, seen %0d", want.rows, got.rows));
        return;
      end
      for (int r = 0; r < want.rows; r++) begin
        if (want.expert[r] !== got.expert[r]) begin
          bench_note($sformatf("  row %0d expert %0d, seen %0d", r, want.expert[r], got.expert[r]));
        end
        if (want.data[r] !== got.data[r]) begin
          bench_note($sformatf("  row %0d data %h..., seen %h...", r, want.data[r][63:0],
                               got.data[r][63:0]));
        end
      end
    endfunction

    function void slot_freed(real due_ns);
      int at;
      at = slot_frees.size();
      while (at > 0 && slot_frees[at - 1] > due_ns) begin
        at--;
      end
      slot_frees.insert(at, due_ns);
    endfunction

    function void slots_settle(real time_ns);
      while (slot_frees.size() > 0 && slot_frees[0] <= time_ns) begin
        void'(slot_frees.pop_front());
        slots_held--;
      end
    endfunction

    // Core reset of the engine: every chunk it still held may be lost
    function void engine_reset();
      slots_held = 0;
      slot_frees.delete();
      for (int p = 0; p < PORTS; p++) begin
        foreach (expected[p][i]) begin
          expected[p][i].maybe_lost = 1;
        end
        foreach (offered[p][i]) begin
          if (!offered[p][i].delivered) begin
            offered[p][i].maybe_lost = 1;
          end
        end
      end
    endfunction

    // The peer restarted with renumber: the engine drops its unacknowledged
    // frames that it had sent, which are at most the eight oldest chunks
    // still owed.
    function void peer_renumbered(int port, int sent = MAX_UNACKED);
      for (int i = 0; i < expected[port].size() && i < sent && i < MAX_UNACKED; i++) begin
        expected[port][i].maybe_lost = 1;
      end
    endfunction

    function int send_owed(int port);
      int owed;
      owed = 0;
      foreach (expected[port][i]) begin
        if (!expected[port][i].maybe_lost) begin
          owed++;
        end
      end
      return owed;
    endfunction

    // ========================================================================
    // Receive direction
    // ========================================================================

    function void chunk_offered(tb_chunk chunk);
      chunk.tag = offered[chunk.port].size();
      offered[chunk.port].push_back(chunk);
    endfunction

    function tb_chunk lookup(int port, int tag);
      if (port < 0 || port >= PORTS || tag < 0 || tag >= offered[port].size()) begin
        return null;
      end
      return offered[port][tag];
    endfunction

    // Chunks of one port reach the matmul port in order, once each
    function void chunk_read(tb_chunk chunk);
      int port;
      port = chunk.port;
      if (chunk.delivered) begin
        bench_error($sformatf("chunk delivered twice: %s", chunk.describe()));
        return;
      end
      if (chunk.tag <= last_read_tag[port]) begin
        bench_error($sformatf("chunk out of order: %s after tag %0d", chunk.describe(),
                              last_read_tag[port]));
      end
      for (int t = last_read_tag[port] + 1; t < chunk.tag; t++) begin
        if (!offered[port][t].maybe_lost && !offered[port][t].delivered) begin
          bench_error($sformatf("port %0d chunk tag %0d skipped before tag %0d", port, t,
                                chunk.tag));
        end
      end
      chunk.delivered = 1;
      if (chunk.tag > last_read_tag[port]) begin
        last_read_tag[port] = chunk.tag;
      end
      read_total[port]++;
    endfunction

    function void peer_dropped(tb_chunk chunk);
      if (!chunk.delivered) begin
        chunk.maybe_lost = 1;
      end
    endfunction

    function int receive_owed(int port);
      int owed;
      owed = 0;
      foreach (offered[port][i]) begin
        if (!offered[port][i].delivered && !offered[port][i].maybe_lost) begin
          owed++;
        end
      end
      return owed;
    endfunction

  endclass

endpackage
