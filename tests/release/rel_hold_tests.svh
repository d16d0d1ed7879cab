// ============================================================================
// rel_hold_tests.svh : directed and random tests of the release hold
// ============================================================================

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic reset_all();
    random_matmul = 1'b0;
    random_done   = 1'b0;
    rst_n         = 1'b0;
    mm_req_valid  = 1'b0;
    mm_rel_valid  = 1'b0;
    mm_ready      = 1'b1;
    tick(6);
    rst_n = 1'b1;
    tick();
  endtask

  // The next slot reserved to the port, filled with a chunk of the given rows
  task automatic make_ready(int port, int rows, output int slot);
    while (reserved[port].size() == 0) tick();
    slot                = int'(reserved[port][0]);
    directed_rows[port] = rows;
    while (!slot_ready[slot]) tick();
  endtask

  task automatic request(int slot, output int accepted);
    mm_req_valid = 1'b1;
    mm_req_slot  = 5'(slot);
    while (!mm_req_ready) tick();
    accepted = cycle;
    tick();
    mm_req_valid = 1'b0;
  endtask

  // Raised for the current cycle, the caller drops it after the tick
  task automatic release_now(int slot);
    mm_rel_valid = 1'b1;
    mm_rel_slot  = 5'(slot);
  endtask

  // Returns in the cycle that row is offered and taken
  task automatic take_row(int row, output int taken);
    mm_ready = 1'b1;
    while (!(mm_valid && mm_row == 4'(row))) tick();
    taken = cycle;
  endtask

  // --------------------------------------------------------------------------
  // Edge cases
  // --------------------------------------------------------------------------

  // One read of a ready 4-row chunk, released at the given point
  task automatic edge_case(string point);
    int slot;
    int accepted;
    int taken;
    int last;

    reset_all();
    trace = 1'b1;
    make_ready(0, 4, slot);
    trace_slot = slot;
    $display("---- release at %s, slot %0d ----", point, slot);

    mm_ready     = 1'b0;
    mm_req_valid = 1'b1;
    mm_req_slot  = 5'(slot);
    while (!mm_req_ready) tick();
    accepted = cycle;
    if (point == "t=a") release_now(slot);
    tick();
    mm_req_valid = 1'b0;
    mm_rel_valid = 1'b0;

    for (int row = 0; row < 4; row++) begin
      take_row(row, taken);
      if ((row == 0 && point == "first row") || (row == 2 && point == "middle row")
          || (row == 3 && point == "t=l")) begin
        release_now(slot);
      end
      tick();
      mm_rel_valid = 1'b0;
      mm_ready     = 1'b0;
      if (row == 3) last = taken;
    end

    if (point == "t=l+1") begin
      release_now(slot);
      tick();
      mm_rel_valid = 1'b0;
    end
    tick(8);
    $display("release at %s: a = c%0d, l = c%0d", point, accepted, last);
    trace = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  initial begin
    string test;
    int    seed;
    int    cycles;
    int    trace_from;
    int    trace_to;

    if (!$value$plusargs("test=%s", test)) test = "edges";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    if (!$value$plusargs("trace_slot=%d", trace_slot)) trace_slot = 0;

    // Small seeds spread over the whole state
    random_state = 32'(seed) * 32'h9e3779b9 + 32'd1;
    if (random_state == 0) random_state = 1;

    if (test == "edges") begin
      edge_case("t=a");
      edge_case("first row");
      edge_case("middle row");
      edge_case("t=l");
      edge_case("t=l+1");

    end else if (test == "notready") begin
      int slot;
      int accepted;
      reset_all();
      trace = 1'b1;
      while (reserved[0].size() == 0) tick();
      slot       = int'(reserved[0][0]);
      trace_slot = slot;
      $display("---- read and release of slot %0d, reserved and not ready ----", slot);
      request(slot, accepted);
      release_now(slot);
      tick();
      mm_rel_valid = 1'b0;
      tick(10);

    end else if (test == "reset") begin
      int slot;
      int accepted;
      reset_all();
      trace = 1'b1;
      make_ready(0, 4, slot);
      trace_slot = slot;
      $display("---- core reset while a release of slot %0d is held ----", slot);
      mm_ready = 1'b0;
      request(slot, accepted);
      while (!mm_valid) tick();
      release_now(slot);
      tick();
      mm_rel_valid = 1'b0;
      tick(3);
      $display("c%0d: core reset asserted, held_q %0b, due_q %h, marks %b",
               cycle, u_hold.held_q, u_hold.due_q, u_hold.read_hold_q);
      rst_n = 1'b0;
      tick(6);
      rst_n = 1'b1;
      $display("c%0d: core reset released, due_q %h, read_valid_q %b, slot_ready %h",
               cycle, u_hold.due_q, u_hold.read_valid_q, slot_ready);
      mm_ready = 1'b1;
      tick(20);

    end else if (test == "ambiguous" || test == "ambiguous_early") begin
      // Read A and read B of one 16-row chunk, R1 during A, B accepted after
      // R1, and R2 during B, in the cycle after A's last row (or in that
      // row's cycle for ambiguous_early) while R1 is still held
      int slot;
      int first;
      int second;
      int taken;
      reset_all();
      trace = 1'b1;
      make_ready(0, 16, slot);
      trace_slot = slot;
      $display("---- %s: slot %0d, two reads of 16 rows, R1 during read A, R2 during read B ----", test, slot);

      mm_ready = 1'b0;
      request(slot, first);
      while (!mm_valid) tick();
      release_now(slot);
      $display("c%0d: R1 given, first row of A offered and not taken", cycle);
      tick();
      mm_rel_valid = 1'b0;
      request(slot, second);
      $display("read A accepted in c%0d, read B in c%0d", first, second);

      for (int row = 0; row < 16; row++) begin
        take_row(row, taken);
        if (row == 15) break;
        tick();
        mm_ready = 1'b0;
      end
      $display("c%0d: last row of A taken", taken);
      if (test == "ambiguous_early") release_now(slot);
      tick();
      mm_ready     = 1'b0;
      mm_rel_valid = 1'b0;
      if (test == "ambiguous") begin
        release_now(slot);
        $display("c%0d: R2 given with R1 held, read B owes every row", cycle);
        tick();
        mm_rel_valid = 1'b0;
      end

      // B's rows wait while the ports fill slots
      random_done  = 1'b1;
      done_percent = 100;
      rows_max     = 2;
      tick(60);
      random_done = 1'b0;
      for (int row = 0; row < 16; row++) begin
        take_row(row, taken);
        tick();
        mm_ready = 1'b0;
      end
      tick(10);

    end else if (test == "due_vs_port") begin
      // The held release of one slot becomes due in the cycle the port
      // releases another slot that no read protects
      int slot;
      int other;
      int accepted;
      int taken;
      reset_all();
      trace = 1'b1;
      make_ready(0, 2, slot);
      make_ready(1, 2, other);
      trace_slot = slot;
      $display("---- due release of slot %0d meets the port's release of slot %0d ----", slot, other);
      mm_ready = 1'b0;
      request(slot, accepted);
      while (!mm_valid) tick();
      release_now(slot);
      tick();
      mm_rel_valid = 1'b0;
      take_row(0, taken);
      tick();
      mm_ready = 1'b0;
      take_row(1, taken);
      tick();
      mm_ready = 1'b0;
      release_now(other);
      $display("c%0d: release of slot %0d with no read, slot %0d becomes due", cycle, other, slot);
      tick();
      mm_rel_valid = 1'b0;
      tick(8);

    end else if (test == "capacity") begin
      // One-row chunks requested as fast as they are accepted, rows held back
      int slot;
      int slots [$];
      reset_all();
      for (int k = 0; k < 12; k++) begin
        make_ready(k % PORTS, 1, slot);
        slots.push_back(slot);
      end
      mm_ready = 1'b0;
      for (int k = 0; k < 12; k++) begin
        mm_req_valid = 1'b1;
        mm_req_slot  = 5'(slots[k]);
        for (int wait_cycles = 0; wait_cycles < 30 && !mm_req_ready; wait_cycles++) tick();
        if (!mm_req_ready) begin
          $display("request %0d not accepted after 30 cycles, list holds %0d reads",
                   k, $countones(u_hold.read_valid_q));
          break;
        end
        tick();
      end
      mm_req_valid = 1'b0;
      tick(20);
      $display("capacity: list holds %0d reads with mm_ready low, peak %0d of 8",
               $countones(u_hold.read_valid_q), list_peak);
      mm_ready = 1'b1;
      tick(50);

    end else if (test == "random") begin
      int ready_mix;
      reset_all();
      random_done  = 1'b1;
      done_percent = 30;
      if (!$value$plusargs("req=%d", request_percent)) request_percent = 40;
      if (!$value$plusargs("rel=%d", release_percent)) release_percent = 30;
      if (!$value$plusargs("mmr=%d", ready_mix)) ready_mix = 50;
      if (!$value$plusargs("rows=%d", rows_max)) rows_max = 16;
      if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
      ready_percent = ready_mix;
      random_matmul = 1'b1;

      // The engine stops taking rows for 300 cycles every 20011 cycles, and
      // the core is reset every 50021, so that the two drift apart
      for (int c = 0; c < cycles; c++) begin
        tick();
        trace = (cycle >= trace_from && cycle <= trace_to);
        if (c % 20011 == 20000) begin
          ready_percent = 0;
          tick(300);
          ready_percent = ready_mix;
        end
        if (c % 50021 == 50000) begin
          rst_n = 1'b0;
          tick(6);
          rst_n = 1'b1;
        end
      end
      random_matmul = 1'b0;

    end else begin
      errors++;
      $display("ERROR: no test named %s", test);
    end

    $display("SUMMARY test=%s seed=%0d cycles=%0d errors=%0d broken_reads=%0d effects=%0d held=%0d joined=%0d rows_checked=%0d list_peak=%0d",
             test, seed, cycle, errors, broken_reads, effect_count, hold_count, join_count, rows_checked, list_peak);
    $finish;
  end
