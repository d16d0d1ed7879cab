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

-- Restart rules, each switched off in one run of run.sh
  RESTART_WORDS_ONLY     : true;   -- in request, only request and confirm words count
  HOLD_FOR_RENUMBER      : true;   -- own renumber: a plain request does not end request
  DROP_SENT_ONLY         : true;   -- a renumber keeps the chunks never sent
  RENUMBER_ONCE          : true;   -- one renumber per restart until run
  RESETS_KEEP_RENUMBER   : true;   -- lane and transmit resets keep the own renumber
  CLEAR_RENUMBER_ON_EXIT : true;   -- own renumber cleared on leaving request, not in run
  REQUEST_GUARD          : true;   -- own renumber: no old confirm or renumber request ends it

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
    link       : link_t;
    renum      : boolean;
    peer_renum : boolean;
    deaf       : boolean;

    -- sender
    acked      : seq_t;
    queued     : entry_t;
    sent       : entry_t;
    send_pos   : entry_t;
    in_frame   : boolean;
    tx_seq     : seq_t;
    credit     : seq_t;
    nack_seen  : nack_t;
    filler     : run_t;

    -- receiver
    parse      : parse_t;
    run        : run_t;
    frame_seq  : seq_t;
    last       : seq_t;
    nack       : nack_t;
    resv       : slots_t;
  end;

  -- One direction, indexed by the sending engine
  flow_t : record
    made      : made_t;
    delivered : made_t;
    lost      : array [chunk_t] of boolean;
    caught_up : boolean;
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

-- Frames dropped from the head
procedure drop_head(e : engine_t; count : entry_t);
begin
  for k : chunk_t do
    if k >= head_chunk(e) & k < head_chunk(e) + count then
      flow[e].lost[k] := true;
    end;
  end;
  port[e].queued := port[e].queued - count;
  port[e].sent   := 0;
  rewind(e);
end;

-- Only frames sent at least once are freed. An old acknowledge can pass the
-- sent frames of a port that has not sent since its core reset, when the
-- peer sent it before it took the renumber. It then frees nothing.
procedure free_upto(e : engine_t; w : word_t);
var k : seq_t;
begin
  k := dist(port[e].acked, w.ack);
  if k > 0 & k < SEQ_MOD / 2 then
    if k > port[e].sent then
      if w.unaware & port[e].sent = 0 then
        return;
      end;
      error "acknowledge of a frame that was never sent";
    end;
    for i := 1 to k do
      if head_chunk(e) >= flow[e].delivered then
        error "send slot freed before its frame was accepted";
      end;
      port[e].queued := port[e].queued - 1;
      port[e].sent   := port[e].sent - 1;
      if port[e].send_pos > 0 then
        port[e].send_pos := port[e].send_pos - 1;
      end;
      port[e].acked := plus(port[e].acked, 1);
    end;
  end;
end;

procedure take_fields(e : engine_t; w : word_t);
begin
  free_upto(e, w);
  port[e].credit := plus(w.ack, w.resv);
  if w.nack != port[e].nack_seen then
    port[e].nack_seen := w.nack;
    rewind(e);
  end;
end;

-- A renumber request acts once per restart. Its acknowledge belongs to the
-- peer's new numbering, so it frees nothing here.
procedure take_request(e : engine_t; w : word_t);
var dropped : entry_t;
begin
  if w.renum & (!RENUMBER_ONCE | !port[e].peer_renum) then
    dropped := DROP_SENT_ONLY ? port[e].sent : port[e].queued;
    if dropped > port[e].sent then
      error "renumber dropped a chunk that was never sent";
    end;
    if flow[e].caught_up & dropped > 0 then
      error "renumber dropped chunks although the peer kept its state";
    end;
    drop_head(e, dropped);
    port[e].acked      := SEQ_MOD - 1;
    port[e].credit     := plus(SEQ_MOD - 1, w.resv);
    port[e].nack_seen  := w.nack;
    port[e].last       := SEQ_MOD - 1;
    port[e].nack       := 0;
    port[e].peer_renum := true;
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
  port[e].link := REQUESTING;
  rewind(e);
end;

procedure enter_confirm(e : engine_t);
begin
  port[e].link := CONFIRMING;
  if CLEAR_RENUMBER_ON_EXIT then
    port[e].renum := false;
  end;
  rewind(e);
end;

procedure enter_run(e : engine_t);
begin
  port[e].link       := RUNNING;
  port[e].renum      := false;
  port[e].peer_renum := false;
end;

-- The guard stands for a minimum time in request after a core reset, longer
-- than the link round trip. Every confirm or renumber request that the peer
-- sent before taking one of this port's renumber requests arrives within it.
function guarded(e : engine_t; w : word_t) : boolean;
begin
  return REQUEST_GUARD & port[e].renum & w.unaware
         & (w.kind = CONFIRM | w.renum);
end;

-- A port that is deaf has a hunting receiver and has not yet sent a request.
-- The hunt is longer than the first request, so it cannot leave request yet.
procedure follow_restart(e : engine_t; w : word_t);
begin
  switch port[e].link
  case REQUESTING:
    if !port[e].deaf & !guarded(e, w) then
      if w.kind = REQUEST & (w.renum | !port[e].renum | !HOLD_FOR_RENUMBER) then
        enter_confirm(e);
      elsif w.kind = CONFIRM then
        enter_run(e);
      end;
    end;
  case CONFIRMING:
    if w.kind = CONFIRM | w.kind = IDLE | w.kind = HEADER then
      enter_run(e);
    end;
  case RUNNING:
    if w.kind = REQUEST then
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
    if i = 0 | i > port[p].sent then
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

function open_to_frames(e : engine_t) : boolean;
begin
  return port[e].link != REQUESTING | !RESTART_WORDS_ONLY;
end;

-- A frame that starts while the port is in request is counted but never
-- accepted, so its number is left undefined.
procedure receive(e : engine_t; p : engine_t; w : word_t);
begin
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
    case IDLE:
      if open_to_frames(e) then
        take_fields(e, w);
      end;
      follow_restart(e, w);
    case CONFIRM:
      take_fields(e, w);
      follow_restart(e, w);
    case REQUEST:
      take_request(e, w);
      follow_restart(e, w);
    case HEADER:
      port[e].parse := IN_FRAME;
      undefine port[e].frame_seq;
      if open_to_frames(e) then
        take_fields(e, w);
        follow_restart(e, w);
        if w.seq = plus(port[e].last, 1) & port[e].resv = 0 then
          error "header finds no reserved slot";
        end;
        port[e].frame_seq := w.seq;
      end;
    else
      port[e].parse := HUNTING;
      port[e].run   := 0;
    end;

  case IN_FRAME:
    if !isundefined(port[e].frame_seq) then
      if port[e].frame_seq = plus(port[e].last, 1) then
        if w.kind = CHECK & w.seq = port[e].frame_seq then
          accept(e, p, w);
        else
          port[e].nack := (port[e].nack + 1) % NACK_MOD;
        end;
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
  port[e].link       := REQUESTING;
  port[e].renum      := true;
  port[e].peer_renum := false;
  port[e].deaf       := true;
  port[e].acked      := SEQ_MOD - 1;
  port[e].queued     := 0;
  port[e].sent       := 0;
  port[e].send_pos   := 0;
  port[e].in_frame   := false;
  port[e].credit     := SEQ_MOD - 1;
  port[e].nack_seen  := 0;
  port[e].filler     := 0;
  port[e].parse      := HUNTING;
  port[e].run        := 0;
  port[e].last       := SEQ_MOD - 1;
  port[e].nack       := 0;
  port[e].resv       := 0;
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
    port[e].deaf   := false;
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
  end;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

ruleset e : engine_t; p : engine_t do

  -- Sender

  rule "hand a chunk to the port"
    e != p & flow[e].made < supply(e) & port[e].queued < WINDOW
  ==>
  begin
    flow[e].made   := flow[e].made + 1;
    port[e].queued := port[e].queued + 1;
  end;

  rule "send request"
    e != p & port[e].link = REQUESTING & chan[e].count < CHAN_DEPTH
  ==>
  begin
    push(chan[e], control_word(e, REQUEST));
    port[e].deaf := false;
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
    if port[e].sent < port[e].send_pos then
      port[e].sent := port[e].send_pos;
    end;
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
    drop_head(e, port[e].queued);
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
    port[e].deaf  := true;
    undefine port[e].frame_seq;
    if !RESETS_KEEP_RENUMBER then
      port[e].renum := false;
    end;
    enter_request(e);
  end;

  -- The reset clears the transmit FIFO, so any number of the newest words
  -- in flight are lost.
  ruleset keep : depth_t do
    rule "transmit reset"
      e != p & resets_left > 0 & LANE_RESETS & keep <= chan[e].count
    ==>
    begin
      resets_left := resets_left - 1;
      for i := 0 to CHAN_DEPTH - 1 do
        if i >= keep then
          undefine chan[e].words[i];
        end;
      end;
      chan[e].count := keep;
      if !RESETS_KEEP_RENUMBER then
        port[e].renum := false;
      end;
      enter_request(e);
    end;
  end;

end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "send pointers within the queue"
  forall e : engine_t do
    port[e].send_pos <= port[e].sent & port[e].sent <= port[e].queued
  endforall;

invariant "running ends agree on the numbering"
  forall e : engine_t do
    forall p : engine_t do
      e = p
      | port[e].link != RUNNING | port[p].link != RUNNING
      | dist(port[e].acked, port[p].last) <= port[e].sent
    endforall
  endforall;

liveness "every chunk settles"
  !PROGRESS
  | forall e : engine_t do
      flow[e].made = supply(e) & port[e].queued = 0
    endforall;
