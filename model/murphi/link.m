-- =============================================================================
-- link.m : link words, replay, credits and restart of one port
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  SEQ_MOD     : 8;      -- sequence numbers 0 to 7, compared within a window of 4
  WINDOW      : 2;      -- unacknowledged frames per port
  QUOTA       : 2;      -- receive slots of each port
  CHAN_DEPTH  : 2;      -- words in flight per direction
  SYNC_RUN    : 2;      -- stands for the run of 67 control words
  NACK_MOD    : 4;
  START_LAST  : 6;      -- first frames are 7 and 0, so the wrap is crossed

-- Traffic and events of one run
  CHUNKS_A    : 2;
  CHUNKS_B    : 0;      -- at most CHUNKS_A
  RESETS      : 2;      -- resets at either end
  FAULTS      : 0;      -- words lost or corrupted
  LANE_RESETS : true;   -- lane and transmit resets among the resets
  PROGRESS    : false;  -- prove that every state can still settle

-- Rules that the model adds to the link protocol
  QUIET_AFTER_RESET      : true;
  HOLD_CHUNKS_IN_RESTART : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  engine_t : enum { ENGINE_A, ENGINE_B };
  seq_t    : 0..SEQ_MOD-1;
  nack_t   : 0..NACK_MOD-1;
  entry_t  : 0..WINDOW;
  slots_t  : 0..QUOTA;
  chunk_t  : 0..CHUNKS_A-1;
  made_t   : 0..CHUNKS_A;
  run_t    : 0..SYNC_RUN;
  depth_t  : 0..CHAN_DEPTH;

  kind_t  : enum { HEADER, CHECK, IDLE, REQUEST, CONFIRM, GARBLED };
  link_t  : enum { REQUESTING, CONFIRMING, RUNNING };
  parse_t : enum { HUNTING, IN_SYNC, IN_FRAME };

  -- A check word stands for the data words and the check word of a frame.
  -- The credit limit is carried as the reserved-slot count above the
  -- acknowledge, which is the same information.
  word_t : record
    kind    : kind_t;
    seq     : seq_t;
    ack     : seq_t;
    resv    : slots_t;
    nack    : nack_t;
    renum   : boolean;
    chunk   : chunk_t;
    unaware : boolean;   -- sent before the sender took the receiver's renumber
    orphan  : boolean;   -- sent before the sender's own core reset
  end;

  channel_t : record
    count : depth_t;
    words : array [0..CHAN_DEPTH-1] of word_t;
  end;

  port_t : record
    -- restart
    link      : link_t;
    renum     : boolean;
    req_sent  : boolean;
    quiet     : boolean;

    -- sender
    acked     : seq_t;
    queued    : entry_t;
    send_pos  : entry_t;
    in_frame  : boolean;
    tx_seq    : seq_t;
    credit    : seq_t;
    nack_seen : nack_t;
    filler    : run_t;

    -- receiver
    parse     : parse_t;
    run       : run_t;
    frame_seq : seq_t;
    last      : seq_t;
    nack      : nack_t;
    resv      : slots_t;
  end;

  -- One direction, indexed by the sending engine
  flow_t : record
    made      : made_t;
    delivered : made_t;
    lost      : array [chunk_t] of boolean;
    caught_up : boolean;
    restarted : boolean;
    late      : entry_t;
  end;

var
  port        : array [engine_t] of port_t;
  chan        : array [engine_t] of channel_t;
  flow        : array [engine_t] of flow_t;
  resets_left : 0..RESETS;
  faults_left : 0..FAULTS;

-- -----------------------------------------------------------------------------
-- Arithmetic
-- -----------------------------------------------------------------------------

function plus(a : seq_t; b : 0..SEQ_MOD) : seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function dist(a : seq_t; b : seq_t) : seq_t;
begin
  return (b - a + SEQ_MOD) % SEQ_MOD;
end;

function at_or_below(s : seq_t; limit : seq_t) : boolean;
begin
  return dist(s, limit) < SEQ_MOD / 2;
end;

function supply(e : engine_t) : made_t;
begin
  return e = ENGINE_A ? CHUNKS_A : CHUNKS_B;
end;

function head_chunk(e : engine_t) : made_t;
begin
  return flow[e].made - port[e].queued;
end;

-- -----------------------------------------------------------------------------
-- Channel
-- -----------------------------------------------------------------------------

procedure push(var c : channel_t; w : word_t);
begin
  c.words[c.count] := w;
  c.count := c.count + 1;
end;

procedure pop(var c : channel_t);
begin
  for i := 0 to CHAN_DEPTH - 1 do
    if i + 1 < c.count then
      c.words[i] := c.words[i + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.words[c.count];
end;

function control_word(e : engine_t; kind : kind_t) : word_t;
var w : word_t;
begin
  undefine w;
  w.kind    := kind;
  w.ack     := port[e].last;
  w.resv    := port[e].resv;
  w.nack    := port[e].nack;
  w.renum   := kind = REQUEST & port[e].renum;
  w.unaware := !flow[e].caught_up;
  w.orphan  := false;
  return w;
end;

function repeats_tail(c : channel_t; w : word_t) : boolean;
var t : word_t;
begin
  if c.count = 0 then
    return false;
  end;
  t := c.words[c.count - 1];
  return t.kind = w.kind & t.ack = w.ack & t.resv = w.resv & t.nack = w.nack
         & t.unaware = w.unaware & t.orphan = w.orphan;
end;

-- -----------------------------------------------------------------------------
-- Sender
-- -----------------------------------------------------------------------------

procedure cut_frame(e : engine_t);
begin
  port[e].in_frame := false;
  undefine port[e].tx_seq;
end;

procedure rewind(e : engine_t);
begin
  port[e].send_pos := 0;
  cut_frame(e);
end;

procedure drop_queue(e : engine_t);
begin
  for k : chunk_t do
    if k >= head_chunk(e) & k < flow[e].made then
      flow[e].lost[k] := true;
    end;
  end;
  port[e].queued   := 0;
  port[e].send_pos := 0;
  flow[e].late     := 0;
end;

procedure free_upto(e : engine_t; a : seq_t);
var k : seq_t;
begin
  k := dist(port[e].acked, a);
  if k > 0 & k < SEQ_MOD / 2 then
    if k > port[e].queued then
      error "acknowledge of a frame that was never queued";
    end;
    for i := 1 to k do
      if head_chunk(e) >= flow[e].delivered then
        error "send slot freed before its frame was accepted";
      end;
      port[e].queued := port[e].queued - 1;
      if port[e].send_pos > 0 then
        port[e].send_pos := port[e].send_pos - 1;
      end;
      if flow[e].late > port[e].queued then
        flow[e].late := port[e].queued;
      end;
      port[e].acked := plus(port[e].acked, 1);
    end;
  end;
end;

procedure take_fields(e : engine_t; w : word_t);
begin
  free_upto(e, w.ack);
  port[e].credit := plus(w.ack, w.resv);
  if w.nack != port[e].nack_seen then
    port[e].nack_seen := w.nack;
    rewind(e);
  end;
end;

-- A renumber request drops every unacknowledged frame. Its acknowledge
-- belongs to the peer's new numbering, so it frees nothing here.
procedure take_request(e : engine_t; w : word_t);
begin
  if w.renum then
    if flow[e].late > 0 then
      error "chunk handed to the port after its restart began was dropped";
    end;
    drop_queue(e);
    cut_frame(e);
    port[e].acked     := SEQ_MOD - 1;
    port[e].last      := SEQ_MOD - 1;
    port[e].credit    := plus(SEQ_MOD - 1, w.resv);
    port[e].nack_seen := w.nack;
    flow[e].restarted := true;
    if !w.orphan then
      flow[e].caught_up := true;
    end;
  else
    take_fields(e, w);
    rewind(e);
  end;
end;

procedure step_filler(e : engine_t);
begin
  if port[e].filler > 0 then
    port[e].filler := port[e].filler - 1;
    if port[e].filler = 0 then
      rewind(e);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Restart states
-- -----------------------------------------------------------------------------

procedure enter_request(e : engine_t);
begin
  if port[e].link != REQUESTING then
    port[e].link     := REQUESTING;
    port[e].req_sent := false;
  end;
  cut_frame(e);
end;

-- The renumber is kept through lane and transmit resets until the port
-- leaves request, because the peer may not have taken it yet.
procedure enter_confirm(e : engine_t);
begin
  port[e].link  := CONFIRMING;
  port[e].renum := false;
  cut_frame(e);
end;

procedure enter_run(e : engine_t);
begin
  port[e].link      := RUNNING;
  port[e].renum     := false;
  flow[e].restarted := false;
  flow[e].late      := 0;
end;

-- A port in request acts only once it has sent a request word. The
-- receiver hunts for a run of words after every reset while the transmit
-- side sends a request in each cycle.
procedure follow_restart(e : engine_t; kind : kind_t);
begin
  switch port[e].link
  case REQUESTING:
    if port[e].req_sent then
      if kind = REQUEST then
        enter_confirm(e);
      elsif kind = CONFIRM then
        enter_run(e);
      end;
    end;
  case CONFIRMING:
    if kind = CONFIRM | kind = IDLE | kind = HEADER then
      enter_run(e);
    end;
  case RUNNING:
    if kind = REQUEST then
      enter_confirm(e);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Receiver
-- -----------------------------------------------------------------------------

-- A frame sent before its sender's core reset may still be accepted under
-- the old numbering. Every other frame must be the one that its sender
-- holds under that number.
procedure accept(e : engine_t; p : engine_t; w : word_t);
var i : seq_t;
begin
  if !w.orphan then
    i := dist(port[p].acked, w.seq);
    if i = 0 | i > port[p].queued then
      error "accepted frame has a number that its sender does not hold";
    elsif w.chunk != head_chunk(p) + i - 1 then
      error "accepted frame carries another chunk than its number";
    end;
  end;
  if w.chunk < flow[p].delivered then
    error "chunk accepted twice or out of order";
  end;
  for k : chunk_t do
    if k >= flow[p].delivered & k < w.chunk & !flow[p].lost[k] then
      error "chunk skipped";
    end;
  end;
  for k : chunk_t do
    if k <= w.chunk then
      flow[p].lost[k] := false;
    end;
  end;
  flow[p].delivered := w.chunk + 1;
  port[e].last := w.seq;
  port[e].resv := port[e].resv - 1;
end;

procedure receive(e : engine_t; p : engine_t; w : word_t);
begin
  if port[e].quiet then
    return;
  end;

  switch port[e].parse
  case HUNTING:
    if w.kind = IDLE | w.kind = REQUEST | w.kind = CONFIRM then
      port[e].run := port[e].run + 1;
      if port[e].run = SYNC_RUN then
        port[e].parse := IN_SYNC;
        port[e].run   := 0;
      end;
    else
      port[e].run := 0;
    end;

  case IN_SYNC:
    switch w.kind
    case IDLE, CONFIRM:
      take_fields(e, w);
      follow_restart(e, w.kind);
    case REQUEST:
      take_request(e, w);
      follow_restart(e, w.kind);
    case HEADER:
      take_fields(e, w);
      follow_restart(e, w.kind);
      if w.seq = plus(port[e].last, 1) & port[e].resv = 0 then
        error "header finds no reserved slot";
      end;
      port[e].parse     := IN_FRAME;
      port[e].frame_seq := w.seq;
    else
      port[e].parse := HUNTING;
      port[e].run   := 0;
    end;

  case IN_FRAME:
    if port[e].frame_seq = plus(port[e].last, 1) then
      if w.kind = CHECK & w.seq = port[e].frame_seq then
        accept(e, p, w);
      else
        port[e].nack := (port[e].nack + 1) % NACK_MOD;
      end;
    end;
    port[e].parse := IN_SYNC;
    undefine port[e].frame_seq;
  end;
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------

procedure reset_port(e : engine_t);
begin
  undefine port[e];
  port[e].link      := REQUESTING;
  port[e].renum     := true;
  port[e].req_sent  := false;
  port[e].quiet     := QUIET_AFTER_RESET;
  port[e].acked     := SEQ_MOD - 1;
  port[e].queued    := 0;
  port[e].send_pos  := 0;
  port[e].in_frame  := false;
  port[e].credit    := SEQ_MOD - 1;
  port[e].nack_seen := 0;
  port[e].filler    := 0;
  port[e].parse     := HUNTING;
  port[e].run       := 0;
  port[e].last      := SEQ_MOD - 1;
  port[e].nack      := 0;
  port[e].resv      := 0;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "running link"
begin
  undefine chan;
  undefine flow;
  resets_left := RESETS;
  faults_left := FAULTS;
  for e : engine_t do
    reset_port(e);
    port[e].link   := RUNNING;
    port[e].renum  := false;
    port[e].quiet  := false;
    port[e].parse  := IN_SYNC;
    port[e].acked  := START_LAST;
    port[e].last   := START_LAST;
    port[e].credit := START_LAST;
    chan[e].count  := 0;
    flow[e].made      := 0;
    flow[e].delivered := 0;
    for k : chunk_t do
      flow[e].lost[k] := false;
    end;
    flow[e].caught_up := true;
    flow[e].restarted := false;
    flow[e].late      := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

ruleset e : engine_t; p : engine_t do

  -- Sender

  rule "hand a chunk to the port"
    e != p
    & flow[e].made < supply(e)
    & port[e].queued < WINDOW
    & (!HOLD_CHUNKS_IN_RESTART | port[e].link = RUNNING)
  ==>
  begin
    flow[e].made   := flow[e].made + 1;
    port[e].queued := port[e].queued + 1;
    if flow[e].restarted then
      flow[e].late := flow[e].late + 1;
    end;
  end;

  rule "send request"
    e != p & port[e].link = REQUESTING & chan[e].count < CHAN_DEPTH
  ==>
  begin
    push(chan[e], control_word(e, REQUEST));
    port[e].req_sent := true;
    step_filler(e);
  end;

  rule "send confirm"
    e != p & port[e].link = CONFIRMING & chan[e].count < CHAN_DEPTH
  ==>
  begin
    push(chan[e], control_word(e, CONFIRM));
    step_filler(e);
  end;

  -- An idle is not queued behind an identical idle. The receiver cannot
  -- tell the two apart from one idle sent after the first was taken.
  rule "send idle"
    e != p & port[e].link = RUNNING & !port[e].in_frame
    & chan[e].count < CHAN_DEPTH
    & !repeats_tail(chan[e], control_word(e, IDLE))
  ==>
  begin
    push(chan[e], control_word(e, IDLE));
    step_filler(e);
  end;

  rule "send header"
    e != p & port[e].link = RUNNING & !port[e].in_frame
    & port[e].filler = 0
    & port[e].send_pos < port[e].queued
    & at_or_below(plus(port[e].acked, port[e].send_pos + 1), port[e].credit)
    & chan[e].count < CHAN_DEPTH
  ==>
  var w : word_t;
  begin
    w := control_word(e, HEADER);
    w.seq := plus(port[e].acked, port[e].send_pos + 1);
    port[e].in_frame := true;
    port[e].tx_seq   := w.seq;
    port[e].send_pos := port[e].send_pos + 1;
    push(chan[e], w);
  end;

  -- The slot of a frame can be freed while its last words are still being
  -- sent. Those words no longer name a chunk.
  rule "send check"
    e != p & port[e].in_frame & chan[e].count < CHAN_DEPTH
  ==>
  var w : word_t;
  var i : seq_t;
  begin
    undefine w;
    w.kind    := CHECK;
    w.seq     := port[e].tx_seq;
    w.unaware := !flow[e].caught_up;
    w.orphan  := false;
    i := dist(port[e].acked, port[e].tx_seq);
    if i > 0 & i <= port[e].queued then
      w.chunk := head_chunk(e) + i - 1;
    end;
    push(chan[e], w);
    cut_frame(e);
  end;

  rule "replay timeout"
    e != p & port[e].link = RUNNING & port[e].queued > 0
    & port[e].filler = 0 & !port[e].in_frame
  ==>
  begin
    port[e].filler := SYNC_RUN;
  end;

  -- Receiver

  rule "receive word"
    e != p & chan[p].count > 0
  ==>
  var w : word_t;
  begin
    w := chan[p].words[0];
    pop(chan[p]);
    receive(e, p, w);
  end;

  -- A quiet port ends its quiet time once the peer has taken one of its
  -- renumber requests and every word the peer sent before that is gone.
  rule "end quiet time"
    e != p & port[e].quiet & flow[p].caught_up
    & forall i : 0..CHAN_DEPTH-1 do
        i >= chan[p].count | !chan[p].words[i].unaware
      endforall
  ==>
  begin
    port[e].quiet := false;
  end;

  -- Receive slots

  -- An accepted chunk is taken and released at once. Slots held by ready
  -- chunks only delay reservations, which this rule covers by firing late.
  rule "reserve a slot"
    e != p & port[e].resv < QUOTA
  ==>
  begin
    port[e].resv := port[e].resv + 1;
  end;

  -- Faults

  rule "receive corrupted word"
    e != p & chan[p].count > 0 & faults_left > 0
  ==>
  var w : word_t;
  begin
    faults_left := faults_left - 1;
    w := chan[p].words[0];
    pop(chan[p]);
    w.kind := GARBLED;
    receive(e, p, w);
  end;

  rule "lose word"
    e != p & chan[p].count > 0 & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    pop(chan[p]);
  end;

  -- Resets

  rule "core reset"
    e != p & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    drop_queue(e);
    flow[e].restarted := false;
    reset_port(e);
    flow[e].caught_up := true;
    flow[p].caught_up := false;
    for i := 0 to CHAN_DEPTH - 1 do
      if i < chan[e].count then
        chan[e].words[i].orphan := true;
      end;
      if i < chan[p].count then
        chan[p].words[i].unaware := true;
      end;
    end;
  end;

  rule "lane reset"
    e != p & resets_left > 0 & LANE_RESETS
  ==>
  begin
    resets_left := resets_left - 1;
    port[e].parse := HUNTING;
    port[e].run   := 0;
    undefine port[e].frame_seq;
    enter_request(e);
  end;

  rule "transmit reset"
    e != p & resets_left > 0 & LANE_RESETS
  ==>
  begin
    resets_left := resets_left - 1;
    enter_request(e);
  end;

end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "send position within the queue"
  forall e : engine_t do
    port[e].send_pos <= port[e].queued
  endforall;

invariant "running ends agree on the numbering"
  forall e : engine_t do
    forall p : engine_t do
      e = p
      | port[e].link != RUNNING | port[p].link != RUNNING
      | port[e].quiet | port[p].quiet
      | dist(port[e].acked, port[p].last) <= port[e].queued
    endforall
  endforall;

liveness "every chunk settles"
  !PROGRESS
  | forall e : engine_t do
      flow[e].made = supply(e) & port[e].queued = 0
    endforall;
