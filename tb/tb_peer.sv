// ============================================================================
// tb_peer.sv : far end of one link port
// ============================================================================

module tb_peer #(
  parameter int PORT = 0
) (
  input  logic        tx_clk,
  input  logic [63:0] tx_data_lo,
  input  logic [63:0] tx_data_hi,
  input  logic        rx_clk_lo,
  input  logic        rx_clk_hi,
  output logic [63:0] rx_data_lo,
  output logic [63:0] rx_data_hi
);

  import tb_pkg::*;
  import tb_scoreboard_pkg::*;
  import tb_env_pkg::*;

  localparam int  LINK_REQUEST    = 0;
  localparam int  LINK_CONFIRM    = 1;
  localparam int  LINK_RUN        = 2;

  localparam int  PARSE_HUNT      = 0;
  localparam int  PARSE_SYNC      = 1;
  localparam int  PARSE_FRAME     = 2;

  localparam int  FILLER_WORDS    = 70;
  localparam int  RESTART_MARKERS = 48;
  localparam real REWIND_BOUND_NS = 400.0;
  localparam int  HEADER_LAG      = 200;

  // A word at the lane pins reaches link control within the 16 core cycles
  // of the ready latency. Ten lane words cover the lane queue and its skew.
  localparam int  TAKE_CYCLES     = 16;
  localparam int  TAKE_WORDS      = 10;

  // Words already in the transmit path when a rewind is taken: the 16-entry
  // transmit FIFO, the builder's output stage and the lane output register
  localparam int  TRANSMIT_WORDS  = 18;

  // The last data word of a frame leaves its send slot at most this many
  // words before the check word: the stream's 16 word credits, the transmit
  // FIFO and the stages around them
  localparam int  READ_AHEAD_WORDS = 36;

  // No engine turns a received word into a sent header faster than its
  // receive and transmit synchronizers allow. Confirm words sent this long
  // before a restart was seen may still have reached the engine after it.
  localparam real TURNAROUND_NS   = 10.0;
  localparam real IN_FLIGHT_NS    = 100.0;

  typedef struct {
    logic [63:0] data;
    int          tag;
    bit          header;
    bit          check;
    int          frees;
  } lane_entry_t;

  typedef struct {
    logic [127:0] data;
    real          sent_ns;
    bit           restart_due;
  } receive_entry_t;

  tb_peer_control control;
  tb_random       random;

  // ==========================================================================
  // Link state of both directions
  // ==========================================================================

  int          link_state          = LINK_REQUEST;
  bit          renumber_request    = 1'b1;
  bit          renumber_owed       = 1'b0;
  logic [7:0]  last_accepted       = 8'hFF;
  logic [1:0]  nack_count          = 2'd0;
  logic [7:0]  credit_given        = 8'hFF;

  logic [7:0]  engine_ack          = 8'hFF;
  logic [7:0]  engine_credit       = 8'hFF;
  logic [1:0]  engine_nack         = 2'd0;
  bit          engine_fields       = 1'b0;
  bit          engine_nack_known   = 1'b0;
  bit          rewind_due          = 1'b0;

  // ==========================================================================
  // Sender
  // ==========================================================================

  tb_chunk     unacked     [$];
  logic [7:0]  unacked_seq [$];
  tb_chunk     waiting     [$];
  int          send_index          = 0;
  logic [7:0]  next_seq            = 8'd0;
  logic [7:0]  engine_expected     = 8'd0;
  int          cycle_index         = 0;

  tb_chunk     frame;
  bit          frame_active        = 1'b0;
  logic [7:0]  frame_seq           = 8'd0;
  int          frame_word          = 0;
  logic [31:0] frame_crc           = '0;
  bit          frame_counted       = 1'b0;
  bit          frame_bad_crc       = 1'b0;
  bit          frame_bad_expert    = 1'b0;
  bit          frame_bad_header    = 1'b0;
  int          frame_drop          = -1;
  bit          corrupt_pending     = 1'b0;
  logic [7:0]  corrupt_seq         = 8'd0;

  int          filler_left         = 0;
  bit          engine_hunting      = 1'b0;
  bit          fields_sent         = 1'b0;
  int          emitted_run         = 0;
  int          gap_left            = 0;
  int          since_marker        = 0;
  logic [127:0] last_word          = '0;
  int          same_words          = 0;
  int          replay_timer        = 0;
  bit          replay_due          = 1'b0;
  bit          hunt_held           = 1'b0;

  // Fields as sent
  link_fields_t field_history [$];
  logic [7:0]  sent_ack            = 8'hFF;
  logic [7:0]  acks_owed [$];
  int          word_frees          = 0;
  real         ack_moves [$];
  real         sent_confirm_ns     = -1.0e9;
  real         sent_run_word_ns    = -1.0e9;

  lane_entry_t lane_queue [2][$];
  int          frees_count [2][$];
  real         frees_shown [2][$];
  real         header_on_lane [2]  = '{-1.0, -1.0};
  real         check_on_lane  [2]  = '{-1.0, -1.0};

  // ==========================================================================
  // Receiver
  // ==========================================================================

  int           parse_state         = PARSE_HUNT;
  int           filler_run          = 0;
  int           previous_run        = 0;
  int           run_before_header   = 0;
  int           engine_since_marker = 0;
  bit           engine_marker_seen  = 1'b0;
  logic [127:0] receive_header      = '0;
  logic [7:0]   receive_seq         = 8'd0;
  int           receive_rows        = 0;
  logic [39:0]  receive_counts      = '0;
  int           receive_words       = 0;
  int           receive_index       = 0;
  logic [31:0]  receive_crc         = '0;
  logic [127:0] receive_data  [64];
  real          receive_times [64];
  real          header_time         = -1.0;
  real          last_accept_change  = 0.0;
  real          last_tx_edge        = 0.0;
  real          tx_period_ns        = 1.0;
  logic [127:0] kept_words [$];

  // Data of recently accepted frames, by sequence number
  logic [31:0]  accepted_sum   [256];
  int           accepted_rows  [256];
  bit           accepted_known [256];

  // When the acknowledge of each accepted frame first left for an engine in
  // sync, or -1. Those sent while it hunts count from the end of its sync run.
  real          acked_ns       [256];
  logic [7:0]   hunt_acks [$];

  // Highest engine header at the pins, seen whatever the receiver's state.
  // After our own renumber it is watched until the engine's first restart
  // word.
  logic [7:0]   pins_header         = 8'hFF;
  bit           pins_watch          = 1'b0;

  // Engine words on their way, and the one being taken
  receive_entry_t receive_queue [$];
  real          word_sent_ns        = 0.0;
  bit           restart_words_due   = 1'b0;

  // Engine restart as seen on its words
  int           engine_phase        = LINK_REQUEST;
  real          engine_phase_since  = 0.0;
  bit           engine_rejoined     = 1'b0;
  real          answer_reach_ns     = -1.0;

  // Own restart after a core reset
  real          hold_until          = -1.0;

  // Renumber field watch
  bit           watch_armed         = 1'b0;
  real          watch_until         = -1.0;
  real          watch_from          = -1.0;
  logic [7:0]   checks_sent         = 8'hFF;
  logic [7:0]   watch_ack           = 8'hFF;
  int           watch_words         = 0;
  int           watch_wrong         = 0;

  // Rewinds the engine owes
  bit           rewind_pending      = 1'b0;
  logic [7:0]   rewind_seq          = 8'd0;
  real          rewind_since        = 0.0;
  logic [1:0]   rewind_nack         = 2'd0;
  real          rewind_told         = -1.0;
  bit           rewind_resent       = 1'b0;
  int           rewind_other_words  = 0;
  bit           replay_pending      = 1'b0;
  logic [7:0]   replay_seq          = 8'd0;
  real          replay_lost_at      = 0.0;
  real          replay_ack_at       = 0.0;

  initial begin
    rx_data_lo = '0;
    rx_data_hi = '0;
    for (int w = 0; w < 64; w++) begin
      receive_data[w]  = '0;
      receive_times[w] = 0.0;
    end
  end

  function automatic bit relaxed();
    return now_ns() < control.relaxed_until;
  endfunction

  function automatic void set_state(int state);
    link_state         = state;
    control.link_state = state;
  endfunction

  function automatic logic [7:0] credit_now();
    logic [7:0] limit;
    limit = last_accepted + 8'(control.credit_window);
    if (seq_distance(credit_given, limit) > 0) begin
      credit_given = limit;
    end
    return limit;
  endfunction

  // Words sent before we heard of the engine's restart. Their fields would
  // free every frame the engine can have sent, give credit past our window
  // and rewind it.
  function automatic bit old_word_due();
    return control.old_words_from >= 0.0 && link_state == LINK_RUN;
  endfunction

  function automatic logic [7:0] old_ack();
    return last_accepted + 8'(MAX_UNACKED);
  endfunction

  function automatic logic [7:0] old_credit();
    return old_ack() + 8'(control.credit_window);
  endfunction

  function automatic logic [127:0] filler_word(logic [7:0] kind, bit renumber);
    link_fields_t fields;
    fields          = '0;
    fields.kind     = kind;
    if (kind == WORD_IDLE && old_word_due()) begin
      fields.ack    = old_ack();
      fields.credit = old_credit();
      fields.nack   = nack_count + 2'd1;
      control.old_words_sent++;
      return control_word(fields);
    end
    fields.ack      = last_accepted;
    fields.credit   = credit_now();
    fields.nack     = nack_count;
    fields.renumber = renumber;
    fields_sent     = 1'b1;
    return control_word(fields);
  endfunction

  // ==========================================================================
  // Sender
  // ==========================================================================

  function automatic void rewind_now();
    send_index = 0;
    if (unacked.size() > 0) begin
      engine_expected = unacked_seq[0];
    end else begin
      engine_expected = next_seq;
    end
  endfunction

  function automatic void drop_unacked();
    foreach (unacked[i]) begin
      board.peer_dropped(unacked[i]);
    end
    unacked.delete();
    unacked_seq.delete();
    send_index = 0;
  endfunction

  function automatic void renumber_state();
    drop_unacked();
    next_seq        = 8'd0;
    engine_expected = 8'd0;
    last_accepted   = 8'hFF;
    credit_given    = 8'hFF + 8'(control.credit_window);
    frame_active    = 1'b0;
    replay_timer    = 0;
    replay_due      = 1'b0;
    filler_left     = 0;
    engine_hunting  = 1'b0;
    rewind_pending  = 1'b0;
    replay_pending  = 1'b0;
    corrupt_pending = 1'b0;
    field_history.delete();
    acks_owed.delete();
    hunt_acks.delete();
    accepted_known = '{default: 1'b0};
  endfunction

  function automatic tb_chunk new_chunk();
    tb_chunk chunk;
    int      rows;
    if (!control.send_enable) begin
      return null;
    end
    if (waiting.size() > 0) begin
      chunk = waiting.pop_front();
      board.chunk_offered(chunk);
      return chunk;
    end
    if (control.loopback) begin
      return null;
    end
    chunk = new(PORT);
    board.chunk_offered(chunk);
    rows = control.rows_cycle ? cycle_rows() : random.range(control.rows_low, control.rows_high);
    cycle_index++;
    for (int r = 0; r < rows; r++) begin
      logic [511:0] data;
      data        = random.row();
      data[31:0]  = {10'h2A5, 2'(PORT), 4'(r), 16'(chunk.tag)};
      chunk.add_row(data, 3'(random.range(0, 7)));
    end
    return chunk;
  endfunction

  // ==========================================================================
  // Row count and rotation phase sweep
  // ==========================================================================

  // Each port takes four row counts, and each is sent with its check word
  // aimed at all eight core_clk phases in turn.
  function automatic int cycle_rows();
    return PORT + 1 + 4 * ((cycle_index / 8) % 4);
  endfunction

  function automatic int cycle_gap();
    int  rows;
    real arrival;
    rows = cycle_rows();
    for (int gap = 0; gap < 8; gap++) begin
      arrival = now_ns() + real'(gap + 2 + 8 * ((rows + 1) / 2)) * lane_period_ns[2 * PORT];
      if (core_phase_of(arrival) == cycle_index % 8) begin
        return gap;
      end
    end
    return 0;
  endfunction

  function automatic bit start_frame();
    tb_chunk chunk;
    bit      fresh;
    bit      faulty;
    if (!engine_fields) begin
      return 0;
    end
    if (send_index < unacked.size()) begin
      if (!seq_at_or_below(unacked_seq[send_index], engine_credit)) begin
        return 0;
      end
      chunk     = unacked[send_index];
      frame_seq = unacked_seq[send_index];
      fresh     = corrupt_pending && frame_seq == corrupt_seq;
      send_index++;
    end else begin
      if (unacked.size() >= MAX_UNACKED || !seq_at_or_below(next_seq, engine_credit)) begin
        return 0;
      end
      chunk = new_chunk();
      if (chunk == null) begin
        return 0;
      end
      frame_seq = next_seq;
      fresh     = 1'b1;
      unacked.push_back(chunk);
      unacked_seq.push_back(next_seq);
      next_seq++;
      send_index = unacked.size();
    end

    frame            = chunk;
    frame.sendings++;
    frame_active     = 1'b1;
    frame_word       = 0;
    frame_bad_crc    = 1'b0;
    frame_bad_expert = 1'b0;
    frame_bad_header = 1'b0;
    frame_drop       = -1;

    // Faults go to the frame that the engine expects next, when it is sent
    // for the first time or is the resend of a frame sent with a fault. The
    // engine cannot have accepted either already.
    if (frame_seq == engine_expected && fresh) begin
      if (control.corrupt_crc > 0) begin
        control.corrupt_crc--;
        frame_bad_crc = 1'b1;
      end else if (control.corrupt_expert > 0 && chunk.rows < MAX_ROWS) begin
        control.corrupt_expert--;
        frame_bad_expert = 1'b1;
      end else if (control.corrupt_header > 0) begin
        control.corrupt_header--;
        frame_bad_header = 1'b1;
      end else if (control.drop_word > 0) begin
        control.drop_word--;
        frame_drop = random.range(0, chunk.data_words() - 1);
      end
    end
    // A frame sent while the engine hunts can never be accepted either
    faulty        = frame_bad_crc || frame_bad_expert || frame_bad_header || frame_drop >= 0
                    || engine_hunting;
    frame_counted = frame_seq == engine_expected && !faulty;
    // A dropped word can slip one lane against the other, and a frame lost to
    // realignment is not counted, so only bad checks owe a negative acknowledge
    if ((frame_bad_crc || frame_bad_expert) && !engine_hunting) begin
      control.engine_nacks_owed++;
    end
    if (faulty && !engine_hunting) begin
      corrupt_pending      = 1'b1;
      corrupt_seq          = frame_seq;
      control.nack_allowed = 1'b1;
    end else if (corrupt_pending && frame_seq == corrupt_seq && !engine_hunting) begin
      corrupt_pending = 1'b0;
    end
    if (frame_counted) begin
      engine_expected++;
    end
    control.frames_sent++;
    return 1;
  endfunction

  function automatic void frame_next(output logic [127:0] word, output int tag,
                                     output bit check, output bit skip);
    int words;
    words = frame.data_words();
    tag   = frame.tag;
    check = 1'b0;
    skip  = 1'b0;
    if (frame_word == 0) begin
      fields_sent = 1'b1;
      if (old_word_due()) begin
        word        = frame.header_word(frame_seq, old_ack(), old_credit(), nack_count + 2'd1);
        fields_sent = 1'b0;
        control.old_words_sent++;
      end else if (control.stale_headers && field_history.size() >= HEADER_LAG) begin
        word = frame.header_word(frame_seq, field_history[0].ack, field_history[0].credit,
                                 nack_count);
      end else begin
        word = frame.header_word(frame_seq, last_accepted, credit_now(), nack_count);
      end
      frame_crc = crc32_add(32'hFFFF_FFFF, word);
      if (frame_bad_header) begin
        word[101]      = ~word[101];
        engine_hunting = 1'b1;
      end
    end else if (frame_word <= words) begin
      word      = frame.data_word(frame_word - 1);
      frame_crc = crc32_add(frame_crc, word);
      if (frame_bad_crc && frame_word == 1) begin
        word[7] = ~word[7];
      end
      if (frame_drop == frame_word - 1) begin
        skip = 1'b1;
      end
      if (frame_counted && in_window(now_ns())) begin
        control.receive_words++;
      end
    end else begin
      word = frame.check_word_body();
      if (frame_bad_expert) begin
        word[80 + 3 * frame.rows] = 1'b1;
      end
      word[31:0]   = crc32_add(frame_crc, word);
      check        = 1'b1;
      frame_active = 1'b0;
      gap_left     = control.rows_cycle ? cycle_gap() : random.range(control.gap_low, control.gap_high);

      // One filler word short of a sync run, then the same frame again: a
      // hunting engine must not take it
      if (frame_bad_header) begin
        filler_left = SYNC_RUN - 1;
        gap_left    = 0;
      end
    end
    frame_word++;
  endfunction

  function automatic void own_restart();
    control.restart_request = 1'b0;
    renumber_request        = control.restart_renumber;
    set_state(LINK_REQUEST);
    frame_active            = 1'b0;
    filler_left             = 0;
    parse_state             = PARSE_HUNT;
    filler_run              = 0;
    engine_fields           = 1'b0;
    engine_nack_known       = 1'b0;
    field_history.delete();
    control.relax(3000.0);
    if (control.restart_marker_words >= 0) begin
      since_marker = RESTART_MARKERS - control.restart_marker_words;
    end
    if (control.restart_renumber) begin
      control.renumber_accepted = last_accepted;
      control.renumber_frames   = -1;
      pins_watch                = 1'b1;
      renumber_state();
      nack_count    = 2'd0;
      renumber_owed = 1'b1;
      if (control.hold_request) begin
        hold_until = now_ns() + 512.0 * core_period_ns;
      end
      if (control.renumber_watch_ns > 0.0) begin
        watch_close();
        watch_armed = 1'b1;
        checks_sent = 8'hFF;
      end
    end else begin
      rewind_due = 1'b1;
    end
  endfunction

  // One link word per cycle of the lower lane's clock
  function automatic void transmit_step(output logic [127:0] word, output int tag,
                                        output bit check, output bit skip);
    int           marker_limit;
    link_fields_t now_fields;
    word        = '0;
    tag         = -1;
    check       = 1'b0;
    skip        = 1'b0;
    fields_sent = 1'b0;
    since_marker++;

    // Values of this cycle, for a header sent HEADER_LAG cycles later
    now_fields        = '0;
    now_fields.ack    = last_accepted;
    now_fields.credit = last_accepted + 8'(control.credit_window);
    field_history.push_back(now_fields);
    if (field_history.size() > HEADER_LAG) begin
      void'(field_history.pop_front());
    end

    if (control.restart_request) begin
      own_restart();
    end

    // Replay timer
    if (link_state == LINK_RUN && unacked.size() > 0) begin
      replay_timer++;
      if (replay_timer >= control.replay_timeout) begin
        replay_due   = 1'b1;
        replay_timer = 0;
      end
    end else begin
      replay_timer = 0;
    end

    if (frame_active) begin
      frame_next(word, tag, check, skip);
      return;
    end

    marker_limit = (link_state == LINK_RUN) ? control.marker_interval : RESTART_MARKERS;
    if (marker_limit > MARKER_SPACING - 80) begin
      marker_limit = MARKER_SPACING - 80;
    end
    if (since_marker >= marker_limit) begin
      word         = MARKER_WORD;
      since_marker = 0;
      return;
    end

    case (link_state)
      LINK_REQUEST: begin
        word = filler_word(WORD_REQUEST, renumber_request);
      end
      LINK_CONFIRM: begin
        word = filler_word(WORD_CONFIRM, 1'b0);
      end
      default: begin
        // Bad idle words keep the engine hunting
        if (control.hold_hunt && engine_hunting) begin
          word        = filler_word(WORD_IDLE, 1'b0);
          word[15:0]  = ~word[15:0];
          fields_sent = 1'b0;
          hunt_held   = 1'b1;
          return;
        end

        // The hunt ends with a whole sync run, whatever was left of a
        // shorter one
        if (hunt_held) begin
          hunt_held = 1'b0;
          if (filler_left < FILLER_WORDS) begin
            filler_left = FILLER_WORDS;
          end
        end

        if (replay_due && filler_left == 0) begin
          replay_due  = 1'b0;
          filler_left = FILLER_WORDS;
          control.timer_replays++;
          if (!control.nack_allowed && !relaxed()) begin
            bench_error($sformatf("port %0d left frame %0d unacknowledged for %0d cycles", PORT,
                                  unacked_seq[0], control.replay_timeout));
          end
        end
        if (filler_left > 0) begin
          filler_left--;
          if (filler_left == 0) begin
            rewind_now();
          end
          word = filler_word(WORD_IDLE, 1'b0);
        end else begin
          if (rewind_due) begin
            rewind_due = 1'b0;
            rewind_now();
          end
          if (gap_left > 0) begin
            gap_left--;
            word = filler_word(WORD_IDLE, 1'b0);
          end else if (start_frame()) begin
            frame_next(word, tag, check, skip);
          end else begin
            word = filler_word(WORD_IDLE, 1'b0);
          end
        end
      end
    endcase
  endfunction

  // Fields that the engine will take from this word
  function automatic void note_fields(logic [127:0] word);
    link_fields_t fields;
    fields = fields_of(word);
    while (acks_owed.size() > 0 && seq_at_or_below(acks_owed[0], fields.ack)) begin
      if (engine_hunting) begin
        hunt_acks.push_back(acks_owed[0]);
      end else begin
        acked_ns[acks_owed[0]] = now_ns();
      end
      void'(acks_owed.pop_front());
      word_frees++;
    end
    if (fields.ack != sent_ack) begin
      sent_ack = fields.ack;
      ack_moves.push_back(now_ns());
      if (ack_moves.size() > 64) begin
        void'(ack_moves.pop_front());
      end
    end
    if (fields.kind == WORD_CONFIRM) begin
      sent_confirm_ns = now_ns();
    end else if (fields.kind == WORD_IDLE || fields.kind == WORD_HEADER) begin
      sent_run_word_ns = now_ns();
    end
    if (rewind_pending && rewind_told < 0.0 && fields.nack == rewind_nack) begin
      rewind_told = now_ns();
    end
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // An acknowledge at the pins frees its send slots within the receive
  // latency of a check word
  function automatic void release_slots();
    real shown;
    while (frees_count[0].size() > 0 && frees_count[1].size() > 0) begin
      shown = (frees_shown[0][0] > frees_shown[1][0]) ? frees_shown[0][0] : frees_shown[1][0];
      repeat (frees_count[0][0]) begin
        board.slot_freed(shown + real'(TAKE_CYCLES) * core_period_ns);
      end
      void'(frees_count[0].pop_front());
      void'(frees_count[1].pop_front());
      void'(frees_shown[0].pop_front());
      void'(frees_shown[1].pop_front());
    end
  endfunction

  function automatic void lane_output(int lane, output logic [63:0] data);
    lane_entry_t entry;
    while (control.add_lane_delay[lane] > 0) begin
      control.add_lane_delay[lane]--;
      lane_queue[lane].push_front('{64'h0, -1, 1'b0, 1'b0, 0});
    end
    if (control.drop_lane_word[lane] > 0 && lane_queue[lane].size() > 1) begin
      control.drop_lane_word[lane]--;
      void'(lane_queue[lane].pop_front());
    end
    if (lane_queue[lane].size() == 0) begin
      data = '0;
      return;
    end
    entry = lane_queue[lane].pop_front();
    data  = entry.data;
    if (entry.header) begin
      header_on_lane[lane] = now_ns();
    end
    if (entry.check) begin
      check_on_lane[lane] = now_ns();
    end
    if (entry.frees > 0) begin
      frees_count[lane].push_back(entry.frees);
      frees_shown[lane].push_back(now_ns());
      release_slots();
    end
    if (entry.check && entry.tag >= 0) begin
      tb_chunk chunk;
      chunk = board.lookup(PORT, entry.tag);
      if (chunk != null && lane == 0) begin
        chunk.check_lane0.push_back(now_ns());
        chunk.check_period.push_back(lane_period_ns[2 * PORT]);
      end else if (chunk != null) begin
        chunk.check_lane1.push_back(now_ns());
      end
    end
  endfunction

  // Either lane process may run first when both lane edges fall in one time
  // step, so the handle is taken by whichever does. Lane 1 would otherwise
  // lose its first word in one order and not in the other, which changes the
  // skew by a word.
  function automatic void take_control();
    if (control == null) begin
      control = tb_env_pkg::peer[PORT];
      random  = new(64'(run_seed) * 64'd1000 + 64'(PORT));
    end
  endfunction

  always @(posedge rx_clk_lo) begin
    logic [127:0] word;
    int           tag;
    bit           check;
    bit           skip;
    bit           link_word;
    bit           header;
    logic [63:0]  lane_data;
    take_control();
    if (control != null) begin
      transmit_step(word, tag, check, skip);
      word_frees = 0;
      if (!skip && fields_sent) begin
        note_fields(word);
      end
      if (!skip) begin
        same_words = (word == last_word) ? same_words + 1 : 0;
        last_word  = word;
        link_word  = is_link_word(word);
        header     = tag >= 0 && !check && link_word && word[127:120] == WORD_HEADER;
        lane_queue[0].push_back('{word[63:0], tag, header, check, word_frees});
        lane_queue[1].push_back('{word[127:64], tag, header, check, word_frees});
        if (check && seq_distance(checks_sent, frame_seq) > 0) begin
          checks_sent = frame_seq;
        end

        // Consecutive filler words as the engine counts them
        if (is_marker(word) || (link_word && word[127:120] != WORD_HEADER)) begin
          emitted_run++;
        end else begin
          emitted_run = 0;
        end
        if (emitted_run >= SYNC_RUN) begin
          engine_hunting = 1'b0;
          foreach (hunt_acks[i]) begin
            acked_ns[hunt_acks[i]] = now_ns();
          end
          hunt_acks.delete();
        end
      end
      lane_output(0, lane_data);
      rx_data_lo <= lane_data;
    end
  end

  always @(posedge rx_clk_hi) begin
    logic [63:0] lane_data;
    take_control();
    if (control != null) begin
      lane_output(1, lane_data);
      rx_data_hi <= lane_data;
    end
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  function automatic void take_ack(logic [7:0] ack);
    int popped;
    if (link_state == LINK_RUN && !relaxed() && unacked.size() > 0
        && seq_distance(unacked_seq[unacked.size() - 1], ack) > 0) begin
      bench_error($sformatf("port %0d acknowledged %0d, beyond the last frame sent (%0d)", PORT,
                            ack, unacked_seq[unacked.size() - 1]));
    end
    // A frame sent with a fault is never accepted; only its clean resend is
    if (corrupt_pending && link_state == LINK_RUN && seq_at_or_below(corrupt_seq, ack)
        && seq_distance(corrupt_seq, ack) < MAX_UNACKED) begin
      bench_error($sformatf("port %0d accepted frame %0d, which was sent with a fault", PORT,
                            corrupt_seq));
      corrupt_pending = 1'b0;
    end
    popped = 0;
    while (unacked.size() > 0 && seq_at_or_below(unacked_seq[0], ack)) begin
      void'(unacked.pop_front());
      void'(unacked_seq.pop_front());
      popped++;
    end
    send_index = (send_index > popped) ? send_index - popped : 0;
    if (popped > 0) begin
      replay_timer = 0;
    end

    // The engine may have taken frames that we resent since
    if (seq_distance(engine_expected, ack) >= 0) begin
      engine_expected = ack + 8'd1;
    end
    engine_ack = ack;
  endfunction

  function automatic void take_fields(logic [127:0] word);
    link_fields_t fields;
    int           span;
    fields = fields_of(word);
    watch_fields(fields);

    // A request sent after our old words began means we have heard of the
    // restart. Our next words answer the first renumber request after an
    // engine core reset, and reach the engine no sooner than the lane queue
    // allows.
    if (fields.kind == WORD_REQUEST) begin
      if (control.old_words_from >= 0.0 && word_sent_ns >= control.old_words_from) begin
        control.old_words_from = -1.0;
      end
      if (fields.renumber && control.engine_reset_ns >= 0.0 && answer_reach_ns < 0.0
          && word_sent_ns >= control.engine_reset_ns) begin
        answer_reach_ns = now_ns() + real'(lane_queue[0].size() - 1) * lane_period_ns[2 * PORT];
      end
    end

    span = seq_distance(fields.ack, fields.credit);
    if (span < 0 || span > RECEIVE_QUOTA) begin
      bench_error($sformatf("port %0d credit limit %0d is %0d past its acknowledge %0d", PORT,
                            fields.credit, span, fields.ack));
    end

    // A renumber request comes from an engine that lost its state, so its
    // acknowledge frees nothing: every unacknowledged frame is dropped below
    if (!(fields.kind == WORD_REQUEST && fields.renumber)) begin
      take_ack(fields.ack);
    end
    engine_ack    = fields.ack;
    engine_credit = fields.credit;
    engine_fields = 1'b1;

    // A count one behind the last one seen is an older word's, not a step
    if (engine_nack_known && fields.nack != engine_nack && link_state == LINK_RUN) begin
      rewind_due = 1'b1;
      if (2'(fields.nack - engine_nack) != 2'd3) begin
        control.engine_nack_changes += int'(2'(fields.nack - engine_nack));
      end
      if (!control.nack_allowed && !relaxed()) begin
        bench_error($sformatf("port %0d negative acknowledge without a fault (%0d to %0d)", PORT,
                              engine_nack, fields.nack));
      end
    end
    if (!engine_nack_known || link_state != LINK_RUN || 2'(fields.nack - engine_nack) != 2'd3) begin
      engine_nack = fields.nack;
    end
    engine_nack_known = 1'b1;

    case (fields.kind)
      WORD_REQUEST: begin
        if (fields.renumber) begin
          renumber_state();
        end else begin
          rewind_due = 1'b1;
        end
        if (link_state != LINK_CONFIRM && !request_held(fields.renumber)) begin
          set_state(LINK_CONFIRM);
        end
      end
      WORD_CONFIRM: begin
        if (link_state != LINK_RUN && !request_held(1'b1)) begin
          enter_run();
        end
      end
      default: begin
        if (link_state == LINK_CONFIRM) begin
          enter_run();
        end
      end
    endcase
  endfunction

  // A request without renumber is taken for its fields only while our own
  // requests carry renumber, and after a core reset nothing ends request
  // for 512 core cycles
  function automatic bit request_held(bit renumber);
    return link_state == LINK_REQUEST
           && (now_ns() < hold_until || (renumber_request && !renumber));
  endfunction

  // ==========================================================================
  // Fields of the new numbering
  // ==========================================================================

  // From the engine's first confirm word after our renumber, every header
  // and control word may acknowledge only a frame of the new numbering whose
  // check word we have sent. Until then the acknowledge is FF, the credit
  // limit FF plus the reserved slots, and the negative-acknowledge count 0.
  function automatic void watch_fields(link_fields_t fields);
    int  reach;
    int  span;
    bit  wrong;
    if (watch_armed && fields.kind == WORD_CONFIRM) begin
      watch_armed = 1'b0;
      watch_from  = now_ns();
      control.renumber_confirm_ns = watch_from;
      watch_until = now_ns() + control.renumber_watch_ns;
      watch_ack   = 8'hFF;
      watch_words = 0;
      watch_wrong = 0;
    end
    if (watch_until < 0.0) begin
      return;
    end
    if (now_ns() > watch_until) begin
      watch_close();
      return;
    end

    reach = seq_distance(8'hFF, fields.ack);
    span  = seq_distance(fields.ack, fields.credit);
    wrong = reach < 0 || reach > seq_distance(8'hFF, checks_sent);
    if (checks_sent == 8'hFF) begin
      wrong = wrong || span < 0 || span > RECEIVE_QUOTA || fields.nack != 2'd0;
    end
    watch_words++;
    if (reach > seq_distance(8'hFF, watch_ack)) begin
      watch_ack = fields.ack;
    end
    if (!wrong) begin
      return;
    end
    watch_wrong++;
    if (watch_wrong == 1) begin
      bench_error($sformatf("port %0d sent fields of the old numbering %0.1f ns after its first confirm",
                            PORT, now_ns() - watch_from));
    end
    bench_note($sformatf("  port %0d %h sent at %0.3f ns: ack %0d credit %0d nack %0d, %s", PORT,
                         fields.kind, now_ns(), fields.ack, fields.credit, fields.nack,
                         (checks_sent == 8'hFF) ? "no new frame sent"
                                                : $sformatf("new frames sent to %0d", checks_sent)));
  endfunction

  function automatic void watch_close();
    if (watch_until < 0.0) begin
      return;
    end
    control.renumber_cases++;
    control.renumber_words += watch_words;
    control.renumber_wrong += watch_wrong;
    control.renumber_acked += int'(watch_ack != 8'hFF);
    bench_note($sformatf("port %0d renumber, first confirm at %0.1f ns: %0d words checked, %0d wrong, %s",
                         PORT, watch_from, watch_words, watch_wrong,
                         (watch_ack == 8'hFF) ? "no new frame acknowledged"
                                              : $sformatf("new frames acknowledged to %0d", watch_ack)));
    watch_until = -1.0;
  endfunction

  // The engine has taken our renumber request by now, and dropped at most
  // its eight unacknowledged frames, or only those it had sent.
  function automatic void enter_run();
    if (renumber_owed) begin
      renumber_owed = 1'b0;
      if (control.renumber_sent_only) begin
        board.peer_renumbered(PORT, control.renumber_frames);
      end else begin
        board.peer_renumbered(PORT);
      end
    end
    set_state(LINK_RUN);
    rewind_due      = 1'b1;
    engine_expected = engine_ack + 8'd1;
  endfunction

  function automatic void start_receive(logic [127:0] word);
    link_fields_t fields;
    fields            = fields_of(word);
    receive_seq       = fields.seq;
    receive_rows      = int'(fields.rows);
    receive_counts    = fields.counts;
    receive_words     = 8 * ((receive_rows + 1) / 2);
    receive_index     = 0;
    receive_crc       = crc32_add(32'hFFFF_FFFF, word);
    receive_header    = word;
    run_before_header = previous_run;
    header_time       = now_ns();
    parse_state       = PARSE_FRAME;
    if (receive_rows < 1 || receive_rows > MAX_ROWS) begin
      bench_error($sformatf("port %0d header with row count %0d", PORT, receive_rows));
      parse_state = PARSE_HUNT;
    end
    check_resume(fields.seq);
    check_rewind(fields.seq);

    // Replay of accepted frames
    if (seq_distance(fields.seq, last_accepted) inside {[0 : MAX_UNACKED - 1]}
        && accepted_known[fields.seq] && run_before_header >= SYNC_RUN) begin
      control.replays_seen++;
    end
  endfunction

  // A restarting engine sends frames only once a word from us can have taken
  // it to run, and then resends from the frame after our acknowledge.
  function automatic void check_resume(logic [7:0] seq);
    real enabled;
    enabled = (engine_phase == LINK_REQUEST || sent_confirm_ns > sent_run_word_ns)
              ? sent_confirm_ns : sent_run_word_ns;
    if (engine_phase != LINK_RUN && (enabled < engine_phase_since - IN_FLIGHT_NS
                                     || enabled > now_ns() - TURNAROUND_NS)) begin
      bench_error($sformatf("port %0d sent frame %0d while in %s", PORT, seq,
                            (engine_phase == LINK_REQUEST) ? "request" : "confirm"));
    end
    if (engine_rejoined && link_state == LINK_RUN && seq_distance(last_accepted, seq) > 1) begin
      bench_error($sformatf("port %0d resumed with frame %0d after its restart, not %0d", PORT,
                            seq, last_accepted + 8'd1));
    end
    engine_rejoined = 1'b0;
    engine_phase    = LINK_RUN;
  endfunction

  // Once the engine has taken our negative acknowledge, the frames that come
  // before the resend are those it held in its transmit path and the rest of
  // the one it was building. Every word ahead of the last such frame must
  // have fitted in that path.
  function automatic bit rewind_taken();
    return rewind_pending && !rewind_resent && rewind_told >= 0.0
           && now_ns() > rewind_told + real'(TAKE_CYCLES) * core_period_ns
                         + real'(TAKE_WORDS) * lane_period_ns[2 * PORT];
  endfunction

  function automatic void check_rewind(logic [7:0] seq);
    // The resend starts from the oldest frame the engine holds unacknowledged
    if (rewind_pending && seq_at_or_below(seq, rewind_seq)) begin
      rewind_resent = 1'b1;
    end
    if (!rewind_taken()) begin
      return;
    end
    if (rewind_other_words > TRANSMIT_WORDS) begin
      bench_error($sformatf("port %0d sent %0d words and frame %0d before resending frame %0d",
                            PORT, rewind_other_words, seq, rewind_seq));
      rewind_resent = 1'b1;
      return;
    end
    rewind_other_words++;
  endfunction

  function automatic void accept_frame(logic [127:0] check_word);
    tb_chunk     chunk;
    logic [39:0] counts;
    chunk = new(PORT);
    for (int r = 0; r < receive_rows; r++) begin
      chunk.add_row({receive_data[4*r+3], receive_data[4*r+2], receive_data[4*r+1],
                     receive_data[4*r]}, check_word[80 + 3*r +: 3]);
    end
    counts = chunk.counts();
    if (counts !== receive_counts) begin
      bench_error($sformatf("port %0d frame %0d counts %h, its rows give %h", PORT, receive_seq,
                            receive_counts, counts));
    end
    if (receive_rows % 2 == 1) begin
      for (int w = 4 * receive_rows; w < receive_words; w++) begin
        if (receive_data[w] !== '0) begin
          bench_error($sformatf("port %0d frame %0d padding word %0d is not zero", PORT,
                                receive_seq, w));
        end
      end
    end
    if (check_word[79:32] !== '0) begin
      bench_error($sformatf("port %0d frame %0d check word bits 79:32 not zero", PORT,
                            receive_seq));
    end
    for (int w = 0; w < receive_words; w++) begin
      if (in_window(receive_times[w])) begin
        control.transmit_words++;
      end
    end

    if (control.keep_frames) begin
      kept_words.push_back(receive_header);
      for (int w = 0; w < receive_words; w++) begin
        kept_words.push_back(receive_data[w]);
      end
      kept_words.push_back(check_word);
    end

    accepted_sum[receive_seq]   = data_sum();
    accepted_rows[receive_seq]  = receive_rows;
    accepted_known[receive_seq] = 1'b1;
    acked_ns[receive_seq]       = -1.0;
    last_accepted      = receive_seq;
    last_accept_change = now_ns();
    acks_owed.push_back(receive_seq);
    control.frames_accepted++;
    board.frame_accepted(PORT, chunk);
    if (control.loopback) begin
      waiting.push_back(chunk.copy(PORT));
    end

    if (rewind_pending && receive_seq == rewind_seq) begin
      rewind_pending = 1'b0;
      control.rewinds_checked++;
      if (now_ns() - rewind_since > REWIND_BOUND_NS) begin
        bench_error($sformatf("port %0d frame %0d resent %0.1f ns after its negative acknowledge",
                              PORT, receive_seq, now_ns() - rewind_since));
      end
    end
    if (replay_pending && receive_seq == replay_seq) begin
      check_timed_replay();
    end
  endfunction

  // The replay timer restarts whenever the engine sees our acknowledge move,
  // older or newer. The last move that can count comes before the filler run.
  function automatic void check_timed_replay();
    real timeout_ns;
    real moved;
    real earliest;
    real latest;
    replay_pending = 1'b0;
    control.timed_replays_checked++;
    timeout_ns = real'(chunker.replay_timeout) * core_period_ns;
    moved      = replay_ack_at;
    foreach (ack_moves[i]) begin
      if (ack_moves[i] > moved && ack_moves[i] <= header_time - real'(SYNC_RUN)) begin
        moved = ack_moves[i];
      end
    end
    earliest   = moved + timeout_ns + real'(SYNC_RUN);
    latest     = ((moved + 200.0 > replay_lost_at) ? moved + 200.0 : replay_lost_at)
                 + timeout_ns + real'(SYNC_RUN) + 500.0;
    if (header_time < earliest || header_time > latest) begin
      bench_error($sformatf("port %0d timed replay of frame %0d at %0.1f ns, expected %0.1f to %0.1f",
                            PORT, receive_seq, header_time, earliest, latest));
    end
    if (run_before_header < SYNC_RUN) begin
      bench_error($sformatf("port %0d timed replay of frame %0d after a filler run of %0d words",
                            PORT, receive_seq, run_before_header));
    end
  endfunction

  function automatic logic [31:0] data_sum();
    logic [31:0] sum;
    sum = 32'hFFFF_FFFF;
    for (int w = 0; w < receive_words; w++) begin
      sum = crc32_add(sum, receive_data[w]);
    end
    return sum;
  endfunction

  // A frame sent again under a number that was already accepted must carry
  // the same chunk. Its slot may only be reused once the resend has left.
  // The resend counts as acknowledged while read if our acknowledge can
  // have reached link control before its last data word left the slot.
  function automatic void check_resent(bit good);
    logic [7:0] behind;
    real        read_end;
    real        reached;
    behind = last_accepted - receive_seq;
    if (!good || behind >= 8'(MAX_UNACKED) || !accepted_known[receive_seq]) begin
      return;
    end
    control.resends_compared++;
    read_end = now_ns() - real'(READ_AHEAD_WORDS) * tx_period_ns;
    reached  = acked_ns[receive_seq] + real'(TAKE_CYCLES) * core_period_ns
               + real'(TAKE_WORDS) * lane_period_ns[2 * PORT];
    if (acked_ns[receive_seq] >= 0.0 && reached <= read_end) begin
      control.resends_acked++;
    end
    if (accepted_rows[receive_seq] != receive_rows || accepted_sum[receive_seq] != data_sum()) begin
      bench_error($sformatf("port %0d frame %0d sent again with other data", PORT, receive_seq));
    end
  endfunction

  function automatic void finish_frame(logic [127:0] word);
    logic [31:0] crc;
    bit          good;
    int          ahead;
    crc  = crc32_add(receive_crc, {word[127:32], 32'h0});
    good = crc == word[31:0];
    for (int r = receive_rows; r < MAX_ROWS; r++) begin
      if (word[80 + 3*r +: 3] != 3'd0) begin
        good = 1'b0;
      end
    end
    parse_state = PARSE_SYNC;

    // Sender rules of the engine
    ahead = seq_distance(last_accepted, receive_seq);
    if (ahead > MAX_UNACKED) begin
      bench_error($sformatf("port %0d frame %0d sent %0d past the last accepted %0d", PORT,
                            receive_seq, ahead, last_accepted));
    end
    if (ahead > 0 && !seq_at_or_below(receive_seq, credit_given)) begin
      bench_error($sformatf("port %0d frame %0d sent beyond the credit limit %0d", PORT,
                            receive_seq, credit_given));
    end

    if (receive_seq != last_accepted + 8'd1) begin
      check_resent(good);
      control.frames_discarded++;
      return;
    end
    if (good && control.reject_frame == 0) begin
      accept_frame(word);
      return;
    end
    if (!good && !relaxed()) begin
      bench_error($sformatf("port %0d frame %0d failed its check", PORT, receive_seq));
    end
    if (!good) begin
      control.frames_failed++;
    end
    if (control.reject_frame > 0) begin
      control.reject_frame--;
      control.frames_rejected++;
      rewind_pending     = 1'b1;
      rewind_seq         = receive_seq;
      rewind_since       = now_ns();
      rewind_nack        = nack_count + 2'd1;
      rewind_told        = -1.0;
      rewind_resent      = 1'b0;
      rewind_other_words = 0;
    end
    nack_count = nack_count + 2'd1;
  endfunction

  function automatic void note_phase(logic [7:0] kind);
    int phase;
    case (kind)
      WORD_REQUEST: phase = LINK_REQUEST;
      WORD_CONFIRM: phase = LINK_CONFIRM;
      default:      phase = LINK_RUN;
    endcase
    if (phase != engine_phase) begin
      engine_phase       = phase;
      engine_phase_since = now_ns();
    end
    if (phase != LINK_RUN) begin
      engine_rejoined = 1'b1;
    end
  endfunction

  function automatic void receive_step(logic [127:0] word);
    bit link_word;
    bit marker;
    bit filler;
    link_word = is_link_word(word);
    marker    = is_marker(word);
    filler    = marker || (link_word && word[127:120] != WORD_HEADER);

    // Marker rules of the engine. Inside a frame the marker value is data,
    // so it neither counts as a marker nor fails the run. While relaxed it
    // still counts, because a reset can cut a frame and the markers sent
    // after the reset then fall into the words still counted for it.
    if (marker && (parse_state != PARSE_FRAME || relaxed())) begin
      engine_since_marker = 0;
      engine_marker_seen  = 1'b1;
    end else begin
      engine_since_marker++;
      if (engine_marker_seen && engine_since_marker == MARKER_SPACING && !relaxed()) begin
        bench_error($sformatf("port %0d sent no marker for %0d cycles", PORT, MARKER_SPACING));
      end
    end
    // Data and check words of a frame are any value, the marker value too
    if (!relaxed() && parse_state != PARSE_FRAME
        && ((word[63:0] === MARKER_LANE) != (word[127:64] === MARKER_LANE))) begin
      bench_error($sformatf("port %0d sent a marker on one lane only between frames", PORT));
    end

    // After a reset the transmit side sends nothing but markers until its
    // first restart word
    if (restart_words_due) begin
      if (link_word && word[127:120] inside {WORD_REQUEST, WORD_CONFIRM}) begin
        restart_words_due = 1'b0;
      end else if (word !== '0 && !marker) begin
        bench_error($sformatf("port %0d sent %h after its reset, before any restart word", PORT,
                              word));
        restart_words_due = 1'b0;
      end
    end

    previous_run = filler_run;
    filler_run   = filler ? filler_run + 1 : 0;

    if (in_window(now_ns()) && (parse_state == PARSE_FRAME
                                || (parse_state == PARSE_SYNC && link_word && !filler))) begin
      control.frame_link_words++;
    end

    case (parse_state)
      PARSE_HUNT: begin
        if (filler_run >= SYNC_RUN) begin
          parse_state = PARSE_SYNC;
        end
      end
      PARSE_SYNC: begin
        if (marker) begin
        end else if (filler) begin
          note_phase(word[127:120]);
          take_fields(word);
        end else if (link_word) begin
          if (control.lose_header > 0 && link_state == LINK_RUN
              && fields_of(word).seq == last_accepted + 8'd1) begin
            control.lose_header--;
            parse_state           = PARSE_HUNT;
            replay_pending        = 1'b1;
            replay_seq            = fields_of(word).seq;
            replay_lost_at        = now_ns();
            replay_ack_at         = last_accept_change;
            control.relax(1000.0);
          end else begin
            take_fields(word);
            start_receive(word);
          end
        end else begin
          parse_state = PARSE_HUNT;
          if (!relaxed()) begin
            bench_error($sformatf("port %0d sent %h between frames", PORT, word));
          end
        end
      end
      default: begin
        if (receive_index < receive_words) begin
          receive_data[receive_index]  = word;
          receive_times[receive_index] = now_ns();
          rewind_other_words += int'(rewind_taken());
          receive_crc                  = crc32_add(receive_crc, word);
          receive_index++;
        end else begin
          rewind_other_words += int'(rewind_taken());
          finish_frame(word);
        end
      end
    endcase
  endfunction

  // Frames the engine has sent at least once, counted on its lane words.
  // At our renumber it may drop those after our last accepted frame.
  function automatic void watch_pins(logic [127:0] word);
    link_fields_t fields;
    if (!is_link_word(word)) begin
      return;
    end
    fields = fields_of(word);
    if (fields.kind == WORD_HEADER) begin
      if (fields.rows >= 5'd1 && fields.rows <= 5'(MAX_ROWS)
          && seq_distance(pins_header, fields.seq) > 0) begin
        pins_header = fields.seq;
      end
      return;
    end
    if (fields.kind != WORD_IDLE && pins_watch) begin
      pins_watch              = 1'b0;
      control.renumber_header = pins_header;
      control.renumber_frames = seq_distance(control.renumber_accepted, pins_header);
      if (control.renumber_frames < 0) begin
        control.renumber_frames = 0;
      end
      pins_header = 8'hFF;
    end
    if (fields.kind == WORD_REQUEST && fields.renumber) begin
      pins_header = 8'hFF;
    end
  endfunction

  // After its core reset the engine stays in request, sending renumber
  // requests with nothing accepted, until our answer to one of them can have
  // reached it. Any other word sent before that was sent on an old word.
  function automatic void check_request_hold(logic [127:0] word, real sent_ns);
    link_fields_t fields;
    if (control.engine_reset_ns < 0.0 || sent_ns < control.engine_reset_ns
        || !is_link_word(word)) begin
      return;
    end
    fields = fields_of(word);
    if (fields.kind == WORD_REQUEST && fields.renumber) begin
      if (fields.ack != 8'hFF) begin
        bench_error($sformatf("port %0d acknowledged frame %0d in request after its core reset",
                              PORT, fields.ack));
      end
      return;
    end
    if (answer_reach_ns < 0.0) begin
      bench_error($sformatf("port %0d sent %h at %0.1f ns after its core reset, %s", PORT,
                            fields.kind, sent_ns, "before we took any of its renumber requests"));
    end else if (sent_ns < answer_reach_ns) begin
      bench_error($sformatf("port %0d sent %h at %0.1f ns after its core reset, %s %0.1f ns", PORT,
                            fields.kind, sent_ns, "before our answer could reach it at",
                            answer_reach_ns));
    end
    bench_note($sformatf("port %0d left request %0.1f ns after our answer could reach it", PORT,
                         sent_ns - answer_reach_ns));
    control.engine_reset_ns = -1.0;
    answer_reach_ns         = -1.0;
    control.requests_held++;
  endfunction

  // Engine words pass a delay line of receive_delay cycles
  always @(posedge tx_clk) begin
    receive_entry_t entry;
    tx_period_ns = now_ns() - last_tx_edge;
    last_tx_edge = now_ns();
    if (control != null) begin
      receive_queue.push_back('{{tx_data_hi, tx_data_lo}, now_ns(), control.restart_due});
      control.restart_due = 1'b0;
      if (receive_queue.size() > control.receive_delay) begin
        entry             = receive_queue.pop_front();
        word_sent_ns      = entry.sent_ns;
        restart_words_due = restart_words_due || entry.restart_due;
        check_request_hold(entry.data, entry.sent_ns);
        watch_pins(entry.data);
        receive_step(entry.data);
      end
    end
  end

  // Lane outputs are tx_clk register outputs
  always @(tx_data_lo or tx_data_hi) begin
    if (control != null && now_ns() > 1.0 && now_ns() - last_tx_edge > 0.4) begin
      bench_error($sformatf("port %0d transmit lanes changed away from a tx_clk edge", PORT));
    end
  end

endmodule
