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

  localparam int RELEASE_SETTLE = 4;
  localparam real LATENCY_LIMIT = 16.0;

  typedef struct {
    int     slot;
    bit     ready;
    longint cycle;
  } request_t;

  typedef struct {
    int     slot;
    longint due;
  } release_t;

  tb_random   random;

  // Receive window as seen at the port, one entry per slot
  bit         slot_ready    [SLOTS];
  real        slot_rise     [SLOTS];
  int         slot_port     [SLOTS];
  tb_chunk    slot_chunk    [SLOTS];
  int         slot_reads    [SLOTS];
  longint     slot_released [SLOTS];

  int         ready_queue   [$];
  request_t   requests      [$];
  release_t   releases      [$];
  int         held          [$];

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
      slot_ready[s]    = 1'b0;
      slot_rise[s]     = 0.0;
      slot_port[s]     = -1;
      slot_chunk[s]    = null;
      slot_reads[s]    = 0;
      slot_released[s] = -1;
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

  function automatic void ready_latency(int slot, tb_chunk read_chunk);
    real later;
    real latency;
    real lane0;
    real lane1;
    lane0 = -1.0;
    lane1 = -1.0;
    foreach (read_chunk.check_lane0[i]) begin
      if (read_chunk.check_lane0[i] <= slot_rise[slot]) begin
        lane0 = read_chunk.check_lane0[i];
      end
    end
    foreach (read_chunk.check_lane1[i]) begin
      if (read_chunk.check_lane1[i] <= slot_rise[slot]) begin
        lane1 = read_chunk.check_lane1[i];
      end
    end
    if (lane0 < 0.0 || lane1 < 0.0) begin
      bench_error($sformatf("slot %0d ready before the check word of %s", slot,
                            read_chunk.describe()));
      return;
    end
    later   = (lane0 > lane1) ? lane0 : lane1;
    phase_seen[read_chunk.rows][core_phase_of(later)] = 1'b1;
    latency = (slot_rise[slot] - later) / core_period_ns;
    matmul.latency_samples++;
    if (latency > matmul.max_latency_cycles) begin
      matmul.max_latency_cycles = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      bench_error($sformatf("slot %0d ready %0.2f core cycles after the check word of %s", slot,
                            latency, read_chunk.describe()));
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
    if (slot_reads[head.slot] == 1 && random.chance(matmul.reread_percent)) begin
      ready_queue.push_back(head.slot);
    end else begin
      schedule_release(head.slot);
    end
    chunk = null;
  endfunction

  // ==========================================================================
  // Ready flags
  // ==========================================================================

  function automatic void watch_ready();
    for (int s = 0; s < SLOTS; s++) begin
      if (mm_slot_ready[s] === 1'b1 && !slot_ready[s]) begin
        if (slot_released[s] >= 0 && core_cycle - slot_released[s] <= 1) begin
          bench_error($sformatf("slot %0d ready again right after its release", s));
        end
        slot_ready[s]    = 1'b1;
        slot_rise[s]     = last_edge_ns;
        slot_port[s]     = -1;
        slot_chunk[s]    = null;
        slot_reads[s]    = 0;
        slot_released[s] = -1;
        ready_queue.push_back(s);
      end else if (mm_slot_ready[s] !== 1'b1 && slot_ready[s]) begin
        if (slot_released[s] < 0) begin
          bench_error($sformatf("slot %0d ready flag fell without a release", s));
        end
        slot_ready[s] = 1'b0;
        slot_port[s]  = -1;
      end else if (slot_ready[s] && slot_released[s] >= 0
                   && core_cycle - slot_released[s] > longint'(RELEASE_SETTLE)) begin
        bench_error($sformatf("slot %0d still ready %0d cycles after its release", s,
                              RELEASE_SETTLE));
        slot_released[s] = -1;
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
    if (releases.size() > 0 && releases[0].due <= core_cycle) begin
      release_t entry;
      entry = releases.pop_front();
      slot_released[entry.slot] = core_cycle;
      mm_rel_valid <= 1'b1;
      mm_rel_slot  <= 5'(entry.slot);
    end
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
      random = new(64'(run_seed) * 64'd1000 + 64'd7);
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
        end
        watch_ready();
        drive_release();
        drive_request(accepted);
        mm_ready <= random.chance(matmul.ready_percent);
      end
    end
    last_edge_ns = now_ns();
  end

endmodule
