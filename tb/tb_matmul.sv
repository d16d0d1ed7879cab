// ============================================================================
// tb_matmul.sv : matmul engine model and receive slot checks
// ============================================================================

module tb_matmul (
  input  logic         core_clk,
  input  logic [31:0]  mm_slot_ready,
  output logic         mm_req_valid,
  input  logic         mm_req_ready,
  output logic [4:0]   mm_req_slot,
  input  logic         mm_valid,
  output logic         mm_ready,
  input  logic [511:0] mm_data,
  input  logic [4:0]   mm_slot,
  input  logic [3:0]   mm_row,
  input  logic [2:0]   mm_expert,
  input  logic         mm_first,
  input  logic         mm_last,
  input  logic [4:0]   mm_rows,
  input  logic [39:0]  mm_counts,
  input  logic [1:0]   mm_port,
  input  logic [31:0]  mm_addr,
  output logic         mm_rel_valid,
  output logic [4:0]   mm_rel_slot
);

  import tb_pkg::*;
  import tb_scoreboard_pkg::*;
  import tb_env_pkg::*;

  // A held release is due in cycle l+3, l being its last protecting row
  localparam longint DUE_DELAY = 3;

  typedef struct {
    int     slot;
    bit     ready;
    longint cycle;
  } request_t;

  typedef struct {
    int     slot;
    int     serial;
  } read_t;

  typedef struct {
    int     slot;
    longint due;
  } release_t;

  tb_random   random;
  tb_random   early_random;

  // Receive window as seen at the port, one entry per slot
  bit         slot_ready    [SLOTS];
  real        slot_rise     [SLOTS];
  int         slot_port     [SLOTS];
  tb_chunk    slot_chunk    [SLOTS];
  int         slot_reads    [SLOTS];

  int         ready_queue   [$];
  request_t   requests      [$];
  release_t   releases      [$];
  int         held          [$];

  // Early releases: 1 given at row early_row, 2 given or queued
  int         early_state   [SLOTS];
  int         early_row     [SLOTS];
  int         early_queue   [$];

  // Slots that a directed case read and may still have to release
  int         finished      [$];

  // Release rule of the interface specification, release 1.2. A held
  // release waits for the read numbered hold_last, the last one that
  // protects it, since reads end in order.
  read_t      reads         [$];
  int         read_serial   = 0;
  int         hold_last     [SLOTS];
  longint     due_from      [SLOTS];
  longint     effect_at     [SLOTS];
  longint     release_at    [SLOTS];
  bit         release_held  [SLOTS];
  bit         released      [SLOTS];
  bit         flag_before   [SLOTS];
  longint     rise_at       [SLOTS];
  longint     fall_at       [SLOTS];
  longint     first_row_at  [SLOTS];

  tb_chunk    chunk;
  int         row_index     = 0;
  real        last_edge_ns  = 0.0;
  bit         was_in_reset  = 1'b0;
  int         release_order = 0;
  bit         phase_seen    [MAX_ROWS + 1][8];
  int         port_chunks   [PORTS];

  initial begin
    mm_req_valid = 1'b0;
    mm_req_slot  = '0;
    mm_ready     = 1'b0;
    mm_rel_valid = 1'b0;
    mm_rel_slot  = '0;
    clear();
    for (int r = 0; r <= MAX_ROWS; r++) begin
      for (int f = 0; f < 8; f++) begin
        phase_seen[r][f] = 1'b0;
      end
    end
  end

  function automatic void clear();
    ready_queue.delete();
    requests.delete();
    releases.delete();
    held.delete();
    chunk     = null;
    row_index = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_chunks[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready[s]  = 1'b0;
      slot_rise[s]   = 0.0;
      slot_port[s]   = -1;
      slot_chunk[s]  = null;
      slot_reads[s]  = 0;
      early_state[s] = 0;
      early_row[s]   = -1;
    end
    early_queue.delete();
    finished.delete();
    script_clear();
    rule_clear();
  endfunction

  function automatic void script_clear();
    if (matmul != null) begin
      matmul.script_ready   = 1'b0;
      matmul.script_request = -1;
      matmul.script_release = -1;
    end
  endfunction

  // A core reset drops every held and due release and frees every slot
  function automatic void rule_clear();
    reads.delete();
    for (int s = 0; s < SLOTS; s++) begin
      hold_last[s]    = -1;
      due_from[s]     = -1;
      effect_at[s]    = -8;
      release_at[s]   = -8;
      release_held[s] = 1'b0;
      released[s]     = 1'b0;
      flag_before[s]  = 1'b0;
      rise_at[s]      = -1;
      fall_at[s]      = -1;
      first_row_at[s] = -1;
    end
  endfunction

  // ==========================================================================
  // Chunk identity
  // ==========================================================================

  function automatic tb_chunk identify(logic [511:0] data, int port);
    if (!matmul.ordered_check && data[31:22] == 10'h2A5) begin
      return board.lookup(int'(data[21:20]), int'(data[15:0]));
    end
    for (int t = board.last_read_tag[port] + 1; t < board.offered[port].size(); t++) begin
      if (!board.offered[port][t].delivered) begin
        return board.offered[port][t];
      end
    end
    return null;
  endfunction

  // The check word of each lane is taken from the last transmission that
  // reached the pins before the flag rose. A chunk sent more than once
  // before that is counted, because an earlier copy may be the one taken.
  function automatic void ready_latency(int slot, tb_chunk read_chunk);
    real rise;
    real lane0;
    real lane1;
    real later;
    real latency;
    real period;
    real skew;
    int  index0;
    int  sent0;
    int  sent1;
    int  rate;
    int  port;
    rise   = slot_rise[slot];
    lane0  = -1.0;
    lane1  = -1.0;
    index0 = -1;
    sent0  = 0;
    sent1  = 0;
    foreach (read_chunk.check_lane0[i]) begin
      if (read_chunk.check_lane0[i] <= rise) begin
        lane0  = read_chunk.check_lane0[i];
        index0 = i;
        sent0++;
      end
    end
    foreach (read_chunk.check_lane1[i]) begin
      if (read_chunk.check_lane1[i] <= rise) begin
        lane1 = read_chunk.check_lane1[i];
        sent1++;
      end
    end
    if (lane0 < 0.0 || lane1 < 0.0) begin
      bench_error($sformatf("slot %0d ready before the check word of %s", slot,
                            read_chunk.describe()));
      return;
    end

    port    = read_chunk.port;
    later   = (lane0 > lane1) ? lane0 : lane1;
    latency = (rise - later) / core_period_ns;
    phase_seen[read_chunk.rows][core_phase_of(later)] = 1'b1;
    matmul.latency_samples++;
    if (sent0 > 1 && sent1 > 1) begin
      matmul.latency_resent++;
    end

    // Lane rate and skew at the check word
    period = (index0 < read_chunk.check_period.size()) ? read_chunk.check_period[index0]
                                                        : lane_period_ns[2 * port];
    rate   = rate_index(period);
    skew   = (lane1 - lane0) / period;
    matmul.rate_samples[port][rate]++;
    matmul.rate_period[port][rate] = period;
    if (latency > matmul.rate_worst[port][rate]) begin
      matmul.rate_worst[port][rate] = latency;
    end
    if (skew < matmul.skew_low[port]) begin
      matmul.skew_low[port] = skew;
    end
    if (skew > matmul.skew_high[port]) begin
      matmul.skew_high[port] = skew;
    end

    if (latency > matmul.max_latency_cycles) begin
      matmul.max_latency_cycles = latency;
      matmul.worst_port         = port;
      matmul.worst_slot         = slot;
      matmul.worst_tag          = read_chunk.tag;
      matmul.worst_rows         = read_chunk.rows;
      matmul.worst_lane         = 2 * port + int'(lane1 > lane0);
      matmul.worst_period       = period;
      matmul.worst_check_ns     = later;
      matmul.worst_ready_ns     = rise;
    end
    if (latency > matmul.latency_limit) begin
      bench_error($sformatf("slot %0d ready at %0.3f ns, %0.2f core cycles after the check word of %s at %0.3f ns",
                            slot, rise, latency, read_chunk.describe(), later));
    end
  endfunction

  // After a core reset the free slots are reserved one per cycle, lowest
  // first, to the lowest port below its quota, so port p holds slots 8p to
  // 8p+7 and fills them in that order.
  function automatic void first_slots(int slot, int port);
    if (port_chunks[port] < RECEIVE_QUOTA && slot != 8 * port + port_chunks[port]) begin
      bench_error($sformatf("chunk %0d of port %0d after reset landed in slot %0d, not %0d",
                            port_chunks[port], port, slot, 8 * port + port_chunks[port]));
    end
    port_chunks[port]++;
  endfunction

  function automatic void check_quota();
    int count [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      count[p] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_ready[s] && slot_port[s] >= 0) begin
        count[slot_port[s]]++;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (count[p] > matmul.max_ready[p]) begin
        matmul.max_ready[p] = count[p];
      end
      if (count[p] > RECEIVE_QUOTA) begin
        bench_error($sformatf("port %0d holds %0d ready slots", p, count[p]));
      end
    end
  endfunction

  // ==========================================================================
  // Row stream
  // ==========================================================================

  function automatic void schedule_release(int slot);
    release_t entry;
    foreach (requests[i]) begin
      if (requests[i].slot == slot) begin
        return;
      end
    end
    foreach (ready_queue[i]) begin
      if (ready_queue[i] == slot) begin
        return;
      end
    end
    if (matmul.skewed_release) begin
      held.push_back(slot);
      return;
    end
    entry.slot = slot;
    entry.due  = core_cycle + longint'(random.range(matmul.release_low, matmul.release_high));
    releases.push_back(entry);
  endfunction

  function automatic bit requested_again(int slot);
    for (int i = 1; i < requests.size(); i++) begin
      if (requests[i].slot == slot) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void take_row();
    request_t    head;
    logic [31:0] address;
    logic [31:0] address_old;

    // A request for a slot that was not ready gives no rows
    while (requests.size() > 0 && !requests[0].ready
           && (int'(mm_slot) != requests[0].slot || requested_again(requests[0].slot))) begin
      void'(requests.pop_front());
    end
    if (requests.size() == 0) begin
      bench_error($sformatf("row of slot %0d without a request", mm_slot));
      return;
    end
    head = requests[0];
    if (int'(mm_slot) != head.slot) begin
      bench_error($sformatf("row of slot %0d while slot %0d was requested", mm_slot, head.slot));
    end
    if (!slot_ready[head.slot]) begin
      bench_error($sformatf("row of slot %0d, which is not ready", head.slot));
    end

    if (row_index == 0) begin
      chunk = slot_chunk[head.slot];
      if (chunk == null) begin
        chunk = identify(mm_data, int'(mm_port));
      end
      if (chunk == null) begin
        bench_error($sformatf("slot %0d holds no chunk that was sent (port %0d row0 %h)",
                              head.slot, mm_port, mm_data[63:0]));
        void'(requests.pop_front());
        return;
      end
    end

    address     = chunker.window_base + 32'(1024 * head.slot + 64 * row_index);
    address_old = chunker.window_previous + 32'(1024 * head.slot + 64 * row_index);
    if (mm_row !== 4'(row_index) || mm_first !== (row_index == 0)
        || mm_last !== (row_index == chunk.rows - 1)) begin
      bench_error($sformatf("slot %0d row %0d: mm_row %0d first %b last %b", head.slot,
                            row_index, mm_row, mm_first, mm_last));
    end
    if (mm_rows !== 5'(chunk.rows) || mm_counts !== chunk.counts() || mm_port !== 2'(chunk.port)) begin
      bench_error($sformatf("slot %0d row %0d: rows %0d counts %h port %0d, expected %0d %h %0d",
                            head.slot, row_index, mm_rows, mm_counts, mm_port, chunk.rows,
                            chunk.counts(), chunk.port));
    end
    if (mm_expert !== chunk.expert[row_index] || mm_data !== chunk.data[row_index]) begin
      bench_error($sformatf("slot %0d row %0d: expert %0d data %h..., expected %0d %h... (%s)",
                            head.slot, row_index, mm_expert, mm_data[63:0],
                            chunk.expert[row_index], chunk.data[row_index][63:0],
                            chunk.describe()));
    end
    if (mm_addr !== address && !(head.cycle <= chunker.window_changed && mm_addr === address_old)) begin
      bench_error($sformatf("slot %0d row %0d: address %h, expected %h", head.slot, row_index,
                            mm_addr, address));
    end

    if (row_index == 0) begin
      first_row_at[head.slot] = core_cycle;
    end

    // A release due at this row goes out in the next cycle
    if (early_state[head.slot] == 1 && row_index == early_row[head.slot]
        && row_index < chunk.rows - 1) begin
      early_queue.push_back(head.slot);
      early_state[head.slot] = 2;
    end

    matmul.rows_read++;
    row_index++;
    if (row_index < chunk.rows) begin
      return;
    end

    // Chunk complete
    void'(requests.pop_front());
    row_index = 0;
    if (slot_chunk[head.slot] == null) begin
      slot_chunk[head.slot] = chunk;
      slot_port[head.slot]  = chunk.port;
      board.chunk_read(chunk);
      ready_latency(head.slot, chunk);
      first_slots(head.slot, chunk.port);
      matmul.chunks_read++;
      check_quota();
    end else if (slot_chunk[head.slot] != chunk) begin
      bench_error($sformatf("slot %0d read again gave another chunk", head.slot));
    end
    slot_reads[head.slot]++;
    if (matmul.scripted) begin
      if (!(head.slot inside {finished})) begin
        finished.push_back(head.slot);
      end
    end else if (early_state[head.slot] != 0) begin
      // The row picked for the release was the last one
      if (early_state[head.slot] == 1) begin
        schedule_release(head.slot);
      end
      early_state[head.slot] = 0;
    end else if (slot_reads[head.slot] == 1 && random.chance(matmul.reread_percent)) begin
      ready_queue.push_back(head.slot);
    end else begin
      schedule_release(head.slot);
    end
    chunk = null;
  endfunction

  // ==========================================================================
  // Ready flags
  // ==========================================================================

  // The fall of a flag is judged by the release rule below
  function automatic void watch_ready();
    for (int s = 0; s < SLOTS; s++) begin
      if (mm_slot_ready[s] === 1'b1 && !slot_ready[s]) begin
        slot_ready[s]  = 1'b1;
        slot_rise[s]   = last_edge_ns;
        slot_port[s]   = -1;
        slot_chunk[s]  = null;
        slot_reads[s]  = 0;
        early_state[s] = 0;
        ready_queue.push_back(s);
      end else if (mm_slot_ready[s] !== 1'b1 && slot_ready[s]) begin
        slot_ready[s] = 1'b0;
        slot_port[s]  = -1;
      end
    end
  endfunction

  // ==========================================================================
  // Release rule
  // ==========================================================================

  function automatic string release_state(int slot);
    if (hold_last[slot] >= 0) begin
      return $sformatf(", while its release of cycle %0d is held", release_at[slot]);
    end
    if (due_from[slot] >= 0) begin
      return $sformatf(", while its release is held until cycle %0d", due_from[slot]);
    end
    return "";
  endfunction

  // Called once a cycle with the values of that cycle. A release that takes
  // effect in cycle e leaves the flag 1 in cycle e+1 and 0 from cycle e+2.
  function automatic void release_rule(bit accepted);
    longint cycle;
    bit     ready_now;
    int     slot;
    int     lowest;
    int     taking;
    bit     counts;
    bit     through;
    read_t  done;
    cycle = core_cycle;

    for (int s = 0; s < SLOTS; s++) begin
      ready_now = mm_slot_ready[s] === 1'b1;
      if (effect_at[s] == cycle - 1 && !ready_now) begin
        bench_error($sformatf("slot %0d ready flag 0 in cycle %0d, the cycle after its release took effect",
                              s, cycle));
      end else if (effect_at[s] == cycle - 2 && ready_now) begin
        bench_error($sformatf("slot %0d ready flag still 1 in cycle %0d, its release took effect in cycle %0d",
                              s, cycle, effect_at[s]));
      end else if (flag_before[s] && !ready_now && effect_at[s] != cycle - 2) begin
        bench_error($sformatf("slot %0d ready flag fell in cycle %0d, but no release took effect in cycle %0d%s",
                              s, cycle, cycle - 2, release_state(s)));
      end
      if (ready_now && !flag_before[s]) begin
        rise_at[s]  = cycle;
        released[s] = 1'b0;
      end else if (!ready_now && flag_before[s]) begin
        fall_at[s] = cycle;
      end
      flag_before[s] = ready_now;
    end

    // A release passes straight through when no earlier read of its slot
    // still owes its last row and no read of its slot is accepted with it.
    // Such a release keeps the due ones waiting even when it is ignored.
    slot    = int'(mm_rel_slot);
    counts  = 1'b0;
    through = 1'b0;
    if (mm_rel_valid) begin
      counts  = mm_slot_ready[slot] === 1'b1 && effect_at[slot] != cycle - 1;
      through = !(accepted && int'(mm_req_slot) == slot);
      foreach (reads[i]) begin
        through = through && reads[i].slot != slot;
      end
    end

    // Reads of ready slots, which give their rows in order
    if (accepted && mm_slot_ready[mm_req_slot] === 1'b1) begin
      reads.push_back('{int'(mm_req_slot), read_serial});
      read_serial++;
    end

    // Otherwise the lowest due slot takes effect, unless the port's release
    // is a protected one of that slot, which joins it
    lowest = -1;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (due_from[s] >= 0 && due_from[s] <= cycle) begin
        lowest = s;
      end
    end
    taking = -1;
    if (mm_rel_valid && through) begin
      taking = counts ? slot : -1;
    end else if (lowest >= 0 && !(mm_rel_valid && counts && slot == lowest)) begin
      taking = lowest;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (s != taking && due_from[s] >= 0 && due_from[s] <= cycle) begin
        matmul.due_waits++;
      end
    end
    if (taking >= 0) begin
      effect_at[taking] = cycle;
      due_from[taking]  = -1;
      hold_last[taking] = -1;
      matmul.releases_effective++;
    end

    if (mm_rel_valid) begin
      if (!counts) begin
        matmul.releases_ignored++;
      end else begin
        release_at[slot]   = cycle;
        release_held[slot] = !through;
        released[slot]     = 1'b1;
      end
      if (counts && !through) begin
        if (hold_last[slot] >= 0 || due_from[slot] >= 0) begin
          matmul.releases_joined++;
        end else begin
          matmul.releases_held++;
        end
        due_from[slot] = -1;
        foreach (reads[i]) begin
          if (reads[i].slot == slot && reads[i].serial > hold_last[slot]) begin
            hold_last[slot] = reads[i].serial;
          end
        end
      end
    end

    // A held release is due three cycles after the last row of the last
    // read that protects it
    if (mm_valid === 1'b1 && mm_ready && mm_last === 1'b1 && reads.size() > 0) begin
      done = reads.pop_front();
      for (int s = 0; s < SLOTS; s++) begin
        if (hold_last[s] == done.serial) begin
          hold_last[s] = -1;
          due_from[s]  = cycle + DUE_DELAY;
        end
      end
    end
  endfunction

  // Held slots go back in a port order that changes every 24 releases
  function automatic int pick_held();
    int best;
    int best_rank;
    int rank;
    best      = -1;
    best_rank = 99;
    foreach (held[i]) begin
      rank = (3 - slot_port[held[i]] + release_order / 24) % 4;
      if (rank < best_rank) begin
        best_rank = rank;
        best      = i;
      end
    end
    return best;
  endfunction

  function automatic void drive_release();
    int index;
    mm_rel_valid <= 1'b0;
    if (matmul.hold_releases) begin
      return;
    end
    if (matmul.bogus_releases > 0) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (mm_slot_ready[s] !== 1'b1 && !slot_ready[s]) begin
          matmul.bogus_releases--;
          mm_rel_valid <= 1'b1;
          mm_rel_slot  <= 5'(s);
          return;
        end
      end
    end
    if (held.size() > 0 && (matmul.release_spacing == 0
                            || core_cycle % longint'(matmul.release_spacing) == 0)) begin
      index = pick_held();
      releases.push_back('{held[index], core_cycle});
      held.delete(index);
      release_order++;
    end
    if (early_queue.size() > 0) begin
      mm_rel_valid <= 1'b1;
      mm_rel_slot  <= 5'(early_queue.pop_front());
      matmul.early_given++;
      return;
    end
    if (releases.size() > 0 && releases[0].due <= core_cycle) begin
      release_t entry;
      entry = releases.pop_front();
      mm_rel_valid <= 1'b1;
      mm_rel_slot  <= 5'(entry.slot);
    end
  endfunction

  // The last read of a ready slot may have its release given in the next
  // cycle, or in the cycle after one of its rows, while its rows still
  // come. The slot is then never requested again.
  function automatic void plan_early(int slot);
    if (matmul.early_percent == 0 || early_state[slot] != 0 || (slot inside {ready_queue})
        || !early_random.chance(matmul.early_percent)) begin
      return;
    end
    if (early_random.chance(50)) begin
      early_queue.push_back(slot);
      early_state[slot] = 2;
    end else begin
      early_row[slot]   = early_random.range(0, MAX_ROWS - 2);
      early_state[slot] = 1;
    end
  endfunction

  // Directed cases set the values of the next cycle between two edges
  function automatic void drive_script(bit accepted);
    mm_ready     <= matmul.script_ready;
    mm_rel_valid <= 1'b0;
    if (matmul.script_release >= 0) begin
      mm_rel_valid <= 1'b1;
      mm_rel_slot  <= 5'(matmul.script_release);
      matmul.script_release = -1;
    end
    if (mm_req_valid && !accepted) begin
      return;
    end
    mm_req_valid <= 1'b0;
    if (matmul.script_request >= 0) begin
      mm_req_valid <= 1'b1;
      mm_req_slot  <= 5'(matmul.script_request);
      ready_queue = ready_queue.find(slot) with (slot != matmul.script_request);
      matmul.script_request = -1;
    end
  endfunction

  // Back to the model: slots that a directed case read and did not release
  // are released as usual
  function automatic void resume();
    foreach (finished[i]) begin
      if (slot_ready[finished[i]] && !released[finished[i]]) begin
        schedule_release(finished[i]);
      end
    end
    finished.delete();
  endfunction

  function automatic void drive_request(bit accepted);
    request_t entry;
    if (mm_req_valid && !accepted) begin
      return;
    end
    mm_req_valid <= 1'b0;
    if (!matmul.enable) begin
      return;
    end
    if (matmul.bogus_reads > 0 && requests.size() == 0) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (mm_slot_ready[s] !== 1'b1 && !slot_ready[s]) begin
          matmul.bogus_reads--;
          mm_req_valid <= 1'b1;
          mm_req_slot  <= 5'(s);
          return;
        end
      end
    end
    if (ready_queue.size() > 0) begin
      mm_req_valid <= 1'b1;
      mm_req_slot  <= 5'(ready_queue.pop_front());
    end
  endfunction

  // ==========================================================================
  // Core clock
  // ==========================================================================

  always @(posedge core_clk) begin
    bit       accepted;
    request_t entry;
    if (random == null) begin
      random       = new(64'(run_seed) * 64'd1000 + 64'd7);
      early_random = new(64'(run_seed) * 64'd1000 + 64'd13);
    end
    if (matmul != null) begin
      if (core_in_reset) begin
        if (!was_in_reset) begin
          clear();
        end
        was_in_reset = 1'b1;
        mm_ready     <= 1'b0;
        mm_rel_valid <= 1'b0;
        mm_req_valid <= 1'b1;
        mm_req_slot  <= 5'd31;
      end else begin
        was_in_reset = 1'b0;
        if (mm_valid === 1'b1 && mm_ready) begin
          take_row();
        end
        accepted = mm_req_valid && mm_req_ready === 1'b1;
        if (accepted) begin
          entry.slot  = int'(mm_req_slot);
          entry.ready = slot_ready[mm_req_slot];
          entry.cycle = core_cycle;
          requests.push_back(entry);
          if (!matmul.scripted && entry.ready && mm_slot_ready[mm_req_slot] === 1'b1) begin
            plan_early(entry.slot);
          end
        end
        watch_ready();
        release_rule(accepted);
        if (matmul.scripted) begin
          drive_script(accepted);
        end else begin
          drive_release();
          drive_request(accepted);
          mm_ready <= random.chance(matmul.ready_percent);
        end
      end
    end
    last_edge_ns = now_ns();
  end

endmodule
