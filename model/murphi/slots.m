-- =============================================================================
-- slots.m : send and receive slot tables of the top, per cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  PORTS          : 2;      -- the packing of per-port choices assumes two
  SLOTS          : 4;      -- in each window
  QUOTA          : 2;      -- receive slots per port
  BANKS          : 4;      -- banks, staging entries per port, words per frame
  WINDOW         : 2;      -- chunks handed to a port and not yet acknowledged

-- Windows checked in one run. They share no state, so each is checked in a
-- run of its own.
  RECEIVE        : true;
  SEND           : true;

-- Words pass the staging registers on the bank rotation. Without them a
-- word lands in the cycle it arrives, and reads never wait.
  STAGING        : true;

-- A frame can fail its check and be sent again
  CHECK_FAILS    : true;

-- Reads wait while a word of their slot is staged
  READ_INTERLOCK : true;

-- Matmul reads accepted and not yet finished, and whether the matmul
-- engine can hold the last row of a read
  READS          : 2;
  BACKPRESSURE   : true;

-- Release rule. With RELEASE_12 false a release that counts takes effect in
-- its own cycle, as in release 1.1. The other two switch off one part of
-- the release 1.2 rule to show what it guards against.
  RELEASE_12     : true;
  DUE_WAITS      : true;   -- a due release waits for a free cycle
  DUE_DROPPED    : true;   -- a release that passes drops one held for its slot

-- A core reset can make every state reach every other, so the liveness
-- properties are proved only without it.
  CORE_RESET     : true;
  PROGRESS       : false;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  port_t  : 0..PORTS-1;
  slot_t  : 0..SLOTS-1;
  bank_t  : 0..BANKS-1;

  rx_state_t : enum { R_FREE, R_RESERVED, R_FILLING, R_READY };
  tx_state_t : enum { S_FREE, S_FILLING, S_QUEUED, S_SENT };
  frame_t    : enum { F_IDLE, F_DATA, F_CHECK };
  event_t    : enum { E_NONE, E_WORD, E_DONE };
  stage_t    : enum { RS_WAIT, RS_SECOND, RS_ROWS };
  hold_t     : enum { H_NONE, H_HELD, H_AFTER1, H_AFTER2, H_DUE };

  rx_slot_t : record
    state : rx_state_t;
    owner : port_t;
  end;

  tx_slot_t : record
    state : tx_state_t;
    owner : port_t;
  end;

  -- Partition side of a port: reserved slots and the frame being received
  partition_t : record
    count : 0..QUOTA;
    slots : array [0..QUOTA-1] of slot_t;
    frame : frame_t;
    word  : bank_t;
  end;

  -- One boundary register stage from the partition to the top
  event_reg_t : record
    kind : event_t;
    slot : slot_t;
    word : bank_t;
  end;

  staged_t : record
    valid : boolean;
    slot  : slot_t;
  end;

  list_t : record
    count : 0..SLOTS;
    slots : array [0..SLOTS-1] of slot_t;
  end;

  -- A read of a ready slot, from its acceptance to its last row. The banks
  -- are read in two halves, then the rows wait for the matmul engine.
  read_t : record
    slot     : slot_t;
    stage    : stage_t;
    released : boolean;   -- its slot was freed after the acceptance
    marked   : boolean;   -- a held release waits for it
    guarded  : boolean;   -- a release that counts was given while it ran
  end;

  read_list_t : record
    count : 0..READS;
    entry : array [0..READS-1] of read_t;
  end;

var
  -- receive window
  rx_slot   : array [slot_t] of rx_slot_t;
  resv_reg  : record valid : boolean; port : port_t; slot : slot_t; end;
  partition : array [port_t] of partition_t;
  event_reg : array [port_t] of event_reg_t;
  staged    : array [port_t] of array [bank_t] of staged_t;
  phase     : bank_t;
  reads     : read_list_t;
  hold      : array [slot_t] of hold_t;
  effect    : record valid : boolean; slot : slot_t; end;
  owed      : array [slot_t] of boolean;   -- counted and not yet in effect

  -- send window
  tx_slot   : array [slot_t] of tx_slot_t;
  send_queue: array [port_t] of list_t;
  handed    : array [port_t] of list_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function held(table : array [slot_t] of rx_slot_t; p : port_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if table[s].state != R_FREE & table[s].owner = p then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Choices of several ports are packed into one ruleset index
function digit(value : 0..255; base : 2..3; position : port_t) : 0..2;
begin
  return position = 0 ? value % base : (value / base) % base;
end;

procedure append(var l : list_t; s : slot_t);
begin
  l.slots[l.count] := s;
  l.count := l.count + 1;
end;

procedure behead(var l : list_t);
begin
  for i := 0 to SLOTS - 1 do
    if i + 1 < l.count then
      l.slots[i] := l.slots[i + 1];
    end;
  end;
  l.count := l.count - 1;
  undefine l.slots[l.count];
end;

function staged_anywhere(s : slot_t; b : bank_t) : boolean;
begin
  return exists p : port_t do staged[p][b].valid & staged[p][b].slot = s endexists;
end;

function in_list(l : list_t; s : slot_t) : boolean;
begin
  return exists i : 0..SLOTS-1 do i < l.count & l.slots[i] = s endexists;
end;

function list_places(s : slot_t) : 0..2*PORTS;
var n : 0..2*PORTS;
begin
  n := 0;
  for p : port_t do
    if in_list(send_queue[p], s) then n := n + 1; end;
    if in_list(handed[p], s) then n := n + 1; end;
  end;
  return n;
end;

function credit_places(s : slot_t) : 0..PORTS*QUOTA+1;
var n : 0..PORTS*QUOTA+1;
begin
  n := 0;
  if resv_reg.valid & resv_reg.slot = s then
    n := 1;
  end;
  for p : port_t do
    for i : 0..QUOTA-1 do
      if i < partition[p].count & partition[p].slots[i] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function credit_owner(s : slot_t) : port_t;
begin
  for p : port_t do
    for i : 0..QUOTA-1 do
      if i < partition[p].count & partition[p].slots[i] = s then
        return p;
      end;
    end;
  end;
  return resv_reg.port;
end;

-- The reader owns the banks between the ports' banks, so two cycles give it
-- every bank of a row pair.
procedure read_half(r : read_t);
begin
  for b : bank_t do
    if (b + BANKS - phase) % 2 = 1 & !r.released & staged_anywhere(r.slot, b) then
      error "read overtakes a staged word of its slot";
    end;
  end;
end;

procedure push_read(var l : read_list_t; s : slot_t);
begin
  l.entry[l.count].slot     := s;
  l.entry[l.count].stage    := RS_WAIT;
  l.entry[l.count].released := false;
  l.entry[l.count].marked   := false;
  l.entry[l.count].guarded  := false;
  l.count := l.count + 1;
end;

procedure pop_read(var l : read_list_t);
begin
  for i := 0 to READS - 1 do
    if i + 1 < l.count then
      l.entry[i] := l.entry[i + 1];
    end;
  end;
  l.count := l.count - 1;
  undefine l.entry[l.count];
end;

function reads_of(l : read_list_t; s : slot_t) : boolean;
begin
  return exists i : 0..READS-1 do i < l.count & l.entry[i].slot = s endexists;
end;

function marked_reads_of(l : read_list_t; s : slot_t) : boolean;
begin
  return exists i : 0..READS-1 do
           i < l.count & l.entry[i].slot = s & l.entry[i].marked
         endexists;
end;

function guarded_reads_of(l : read_list_t; s : slot_t) : boolean;
begin
  return exists i : 0..READS-1 do
           i < l.count & l.entry[i].slot = s & l.entry[i].guarded
         endexists;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

-- Cases of the release rule that every receive run must reach. The send
-- window's run has no receive cycles, so its send cycles pass them.
procedure release_cases(off : boolean; request, release : 0..SLOTS;
                        counts, protected, passes, finished : boolean;
                        due_found : boolean; due_slot : slot_t;
                        taken, taken_due : boolean; taken_slot : slot_t);
begin
  cover "release held" off | counts & protected;
  cover "release joins a held one" off | counts & protected & hold[release] = H_HELD;
  cover "release joins one whose reads have ended"
    off | counts & protected & (hold[release] = H_AFTER1 | hold[release] = H_AFTER2);
  cover "release joins the lowest due one"
    off | counts & protected & due_found & release = due_slot;
  cover "release held by a read in its last row"
    off | counts & protected & finished & reads.entry[0].slot = release;
  cover "due release waits"
    off | exists s : slot_t do hold[s] = H_DUE & !(taken & taken_slot = s) endexists;
  cover "ignored release keeps a due release waiting"
    off | due_found & passes & !counts;
  cover "held release dropped by a release that passes"
    off | taken & !taken_due & hold[taken_slot] != H_NONE;
  cover "two releases due"
    off
    | exists s : slot_t do
        exists u : slot_t do s < u & hold[s] = H_DUE & hold[u] = H_DUE endexists
      endexists;
  cover "read accepted after its slot's release took effect"
    off | request != SLOTS & effect.valid & effect.slot = request;
  cover "read of an earlier fill protects a release"
    off | !BACKPRESSURE
    | counts & protected
      & exists i : 0..READS-1 do
          i < reads.count & reads.entry[i].slot = release & reads.entry[i].released
        endexists;
end;

procedure clear_engine();
begin
  undefine rx_slot;
  undefine resv_reg;
  undefine partition;
  undefine event_reg;
  undefine staged;
  undefine reads;
  undefine effect;
  undefine tx_slot;
  undefine send_queue;
  undefine handed;
  for s : slot_t do
    rx_slot[s].state := R_FREE;
    tx_slot[s].state := S_FREE;
    hold[s]          := H_NONE;
    owed[s]          := false;
  end;
  resv_reg.valid := false;
  for p : port_t do
    partition[p].count := 0;
    partition[p].frame := F_IDLE;
    event_reg[p].kind  := E_NONE;
    for b : bank_t do
      staged[p][b].valid := false;
    end;
    send_queue[p].count := 0;
    handed[p].count     := 0;
  end;
  phase        := 0;
  reads.count  := 0;
  effect.valid := false;
end;

startstate "empty windows"
begin
  clear_engine();
end;

-- A core reset returns the whole engine to its start state. Every held and
-- due release is dropped and every slot freed.
rule "core reset"
  CORE_RESET
==>
begin
  clear_engine();
end;

-- -----------------------------------------------------------------------------
-- Receive window
-- -----------------------------------------------------------------------------

-- Per port, link: 0 nothing, 1 header or verdict, 2 frame fails its check.
-- Matmul: a read request and a release, SLOTS meaning none, and whether the
-- last row of the oldest read is taken. A release that is ignored acts only
-- when it passes straight through and keeps a due release waiting, so no
-- other is offered. A read of a slot that is not ready gives no rows, and
-- with a release of that slot acts as a cycle without release.
ruleset link : 0..8; request : 0..SLOTS; release : 0..SLOTS; take : 0..1 do
  rule "receive cycle"
    RECEIVE
    & (take = 0 | BACKPRESSURE & reads.count > 0 & reads.entry[0].stage = RS_ROWS)
    & (request = SLOTS | reads.count < READS & rx_slot[request].state = R_READY)
    & (release = SLOTS
       | rx_slot[release].state = R_READY & !(effect.valid & effect.slot = release)
       | exists s : slot_t do hold[s] = H_DUE endexists
         & !reads_of(reads, release) & request != release)
    & forall p : port_t do
        (digit(link, 3, p) != 2 | CHECK_FAILS & partition[p].frame = F_CHECK)
        & (digit(link, 3, p) = 0 | partition[p].frame != F_DATA)
      endforall
  ==>
  var start      : array [slot_t] of rx_slot_t;
  var count      : array [port_t] of 0..SLOTS;
  var next_event : array [port_t] of event_reg_t;
  var running    : read_list_t;
  var found      : boolean;
  var action     : 0..2;
  var b          : bank_t;
  var reading    : boolean;
  var finished   : boolean;
  var counts     : boolean;
  var protected  : boolean;
  var passes     : boolean;
  var due_found  : boolean;
  var due_slot   : slot_t;
  var taken      : boolean;
  var taken_slot : slot_t;
  var taken_due  : boolean;
  var last_slot  : slot_t;
  begin
    start := rx_slot;
    for p : port_t do
      count[p] := held(rx_slot, p);
    end;

    -- Matmul read request. The oldest read with banks left reads them
    -- while the reads ahead of it wait for their rows to be taken.
    if request != SLOTS then
      push_read(reads, request);
    end;
    finished := reads.count > 0 & reads.entry[0].stage = RS_ROWS
                & (take = 1 | !BACKPRESSURE);
    reading  := false;
    for i := 0 to READS - 1 do
      if !reading & i < reads.count & reads.entry[i].stage != RS_ROWS then
        reading := true;
        alias r : reads.entry[i] do
          if r.stage = RS_SECOND then
            read_half(r);
            r.stage := RS_ROWS;
          elsif !READ_INTERLOCK | !exists k : bank_t do staged_anywhere(r.slot, k) endexists then
            read_half(r);
            r.stage := RS_SECOND;
          end;
        end;
      end;
    end;

    -- Release of the matmul port. The reads in the list were accepted in
    -- this cycle or earlier while their slot was ready, and have their last
    -- row taken in it or later. Passing straight through does not depend on
    -- whether the release counts.
    counts    := release != SLOTS & start[release].state = R_READY
                 & !(effect.valid & effect.slot = release);
    protected := release != SLOTS & reads_of(reads, release);
    passes    := release != SLOTS & !protected & request != release;

    -- The release that takes effect, at most one a cycle. A release that
    -- passes straight through keeps the lowest due release waiting even
    -- when it is ignored itself.
    due_found := false;
    due_slot  := 0;
    for s : slot_t do
      if !due_found & hold[s] = H_DUE then
        due_found := true;
        due_slot  := s;
      end;
    end;
    taken      := false;
    taken_due  := false;
    taken_slot := 0;
    if counts & (passes | !RELEASE_12) then
      taken      := true;
      taken_slot := release;
    elsif !passes & due_found & !(counts & protected & release = due_slot) then
      taken      := true;
      taken_slot := due_slot;
      taken_due  := true;
    end;

    release_cases(false, request, release, counts, protected, passes, finished,
                  due_found, due_slot, taken, taken_due, taken_slot);

    -- Held release, or one that joins a held or due release of its slot
    if counts & protected then
      for i := 0 to READS - 1 do
        if i < reads.count & reads.entry[i].slot = release then
          reads.entry[i].guarded := true;
          reads.entry[i].marked  := RELEASE_12;
        end;
      end;
      if RELEASE_12 then
        hold[release] := H_HELD;
      end;
    end;
    if counts & !(taken & taken_slot = release) then
      owed[release] := true;
    end;

    -- A release from the port that takes effect drops a held or due
    -- release of its slot
    if taken then
      if start[taken_slot].state != R_READY | effect.valid & effect.slot = taken_slot then
        error "slot freed twice for one fill";
      end;
      if taken_due | DUE_DROPPED then
        hold[taken_slot] := H_NONE;
      end;
      owed[taken_slot] := false;
    end;

    -- Due three cycles after the last row of the last marked read
    for s : slot_t do
      switch hold[s]
      case H_AFTER1:
        hold[s] := H_AFTER2;
      case H_AFTER2:
        hold[s] := H_DUE;
      case H_DUE:
        if !DUE_WAITS & !(taken & taken_slot = s) then
          hold[s] := H_NONE;
        end;
      end;
    end;

    -- Last row of the oldest read
    running := reads;
    if finished then
      last_slot := reads.entry[0].slot;
      pop_read(reads);
      if hold[last_slot] = H_HELD & !marked_reads_of(reads, last_slot) then
        hold[last_slot] := H_AFTER1;
      end;
    end;

    -- The slot whose release took effect in the last cycle is freed
    if effect.valid then
      rx_slot[effect.slot].state := R_FREE;
      undefine rx_slot[effect.slot].owner;
      for i := 0 to READS - 1 do
        if i < reads.count & reads.entry[i].slot = effect.slot then
          reads.entry[i].released := true;
        end;
      end;
    end;
    effect.valid := taken;
    if taken then
      effect.slot := taken_slot;
    else
      undefine effect.slot;
    end;

    -- Staging drains into the bank that each port owns this cycle
    for p : port_t do
      b := (phase + 2 * p) % BANKS;
      staged[p][b].valid := false;
      undefine staged[p][b].slot;
    end;

    -- Words and verdicts from the boundary register
    for p : port_t do
      alias r : event_reg[p] do
        switch r.kind
        case E_WORD:
          if start[r.slot].state != R_RESERVED & start[r.slot].state != R_FILLING
             | start[r.slot].owner != p then
            error "word for a slot that is not reserved to its port";
          end;
          if guarded_reads_of(running, r.slot) then
            error "slot reused while a protected read of it is unfinished";
          end;
          if staged[p][r.word].valid then
            error "staging entry written before it drained";
          end;
          if staged_anywhere(r.slot, r.word) then
            error "word staged while an older word of its slot is staged";
          end;
          if STAGING then
            staged[p][r.word].valid := true;
            staged[p][r.word].slot  := r.slot;
          end;
          rx_slot[r.slot].state   := R_FILLING;
        case E_DONE:
          if start[r.slot].state != R_FILLING | start[r.slot].owner != p then
            error "verdict for a slot that is not filling";
          end;
          rx_slot[r.slot].state := R_READY;
        end;
      end;
    end;

    -- Partition: header, data words and verdict of the frame at the head
    for p : port_t do
      action := digit(link, 3, p);
      undefine next_event[p];
      next_event[p].kind := E_NONE;
      alias q : partition[p] do
        switch q.frame
        case F_IDLE:
          -- the peer sends a header only while it holds a credit
          if action = 1 & q.count > 0 then
            if start[q.slots[0]].state != R_RESERVED & start[q.slots[0]].state != R_FILLING
               | start[q.slots[0]].owner != p then
              error "header finds no reserved slot";
            end;
            q.frame := F_DATA;
            q.word  := 0;
          end;
        case F_DATA:
          -- Words of a frame come back to back, the closest that two words
          -- for one staging entry can be. Gaps only come between frames.
          next_event[p].kind := E_WORD;
          next_event[p].slot := q.slots[0];
          next_event[p].word := q.word;
          if q.word = BANKS - 1 then
            q.frame := F_CHECK;
            undefine q.word;
          else
            q.word := q.word + 1;
          end;
        case F_CHECK:
          if action = 1 then
            next_event[p].kind := E_DONE;
            next_event[p].slot := q.slots[0];
            for i := 0 to QUOTA - 1 do
              if i + 1 < q.count then
                q.slots[i] := q.slots[i + 1];
              end;
            end;
            q.count := q.count - 1;
            undefine q.slots[q.count];
            q.frame := F_IDLE;
          elsif action = 2 then
            q.frame := F_IDLE;
          end;
        end;
      end;
    end;
    -- The reservation of the last cycle reaches the partition
    if resv_reg.valid then
      alias q : partition[resv_reg.port] do
        q.slots[q.count] := resv_reg.slot;
        q.count := q.count + 1;
      end;
    end;

    -- Reservation: lowest free slot to the lowest port below its quota
    found := false;
    for s : slot_t do
      if !found & start[s].state = R_FREE then
        for p : port_t do
          if !found & count[p] < QUOTA then
            if guarded_reads_of(running, s) then
              error "slot reused while a protected read of it is unfinished";
            end;
            found := true;
            rx_slot[s].state := R_RESERVED;
            rx_slot[s].owner := p;
            resv_reg.port    := p;
            resv_reg.slot    := s;
          end;
        end;
      end;
    end;
    resv_reg.valid := found;
    if !found then
      undefine resv_reg.port;
      undefine resv_reg.slot;
    end;

    event_reg := next_event;

    if STAGING then
      phase := (phase + 1) % BANKS;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Send window
-- -----------------------------------------------------------------------------

-- Router: 0 nothing, then per port a row, a row that closes the chunk, and
-- a CLOSE without a row. Acknowledge: one bit per port.
ruleset router : 0..3*PORTS; ack : 0..3 do
  rule "send cycle"
    SEND
    & (router = 0 | router > 2 * PORTS
       | exists s : slot_t do tx_slot[s].state = S_FREE endexists)
    & forall p : port_t do
        digit(ack, 2, p) = 0 | handed[p].count > 0
      endforall
  ==>
  var start  : array [slot_t] of tx_slot_t;
  var queue0 : array [port_t] of list_t;
  var freed  : array [slot_t] of boolean;
  var dest   : port_t;
  var open   : boolean;
  var found  : boolean;
  begin
    start  := tx_slot;
    queue0 := send_queue;
    for s : slot_t do
      freed[s] := false;
    end;

    -- Acknowledges free the oldest handed chunk, at most one per port
    for p : port_t do
      if digit(ack, 2, p) = 1 then
        freed[handed[p].slots[0]] := true;
        tx_slot[handed[p].slots[0]].state := S_FREE;
        undefine tx_slot[handed[p].slots[0]].owner;
        behead(handed[p]);
      end;
    end;

    -- Router row or CLOSE
    if router > 0 then
      dest := (router - 1) % PORTS;
      open := exists s : slot_t do
                start[s].state = S_FILLING & start[s].owner = dest
              endexists;
      if router <= 2 * PORTS & !open then
        found := false;
        for s : slot_t do
          if !found & start[s].state = S_FREE then
            if freed[s] then
              error "allocation sees a slot freed in the same cycle";
            end;
            found := true;
            tx_slot[s].state := S_FILLING;
            tx_slot[s].owner := dest;
          end;
        end;
        if !found then
          error "row accepted with no free send slot";
        end;
      end;
      if router > PORTS then
        for s : slot_t do
          if tx_slot[s].state = S_FILLING & tx_slot[s].owner = dest then
            tx_slot[s].state := S_QUEUED;
            append(send_queue[dest], s);
          end;
        end;
      end;
    end;

    if !RECEIVE then
      release_cases(true, SLOTS, SLOTS, false, false, false, false, false, 0,
                    false, false, 0);
    end;

    -- Each port takes its oldest queued chunk while it has a free entry
    for p : port_t do
      if queue0[p].count > 0 & handed[p].count < WINDOW then
        tx_slot[queue0[p].slots[0]].state := S_SENT;
        append(handed[p], queue0[p].slots[0]);
        behead(send_queue[p]);
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "receive quota"
  !RECEIVE | forall p : port_t do
    held(rx_slot, p) <= QUOTA
  endforall;

-- A slot that the partition counts as credit is reserved to that port at
-- the top, and no slot is counted twice.
invariant "receive slot in one state"
  !RECEIVE | forall s : slot_t do
    credit_places(s) <= 1
    & (credit_places(s) = 0 | credit_owner(s) = rx_slot[s].owner)
    & (rx_slot[s].state != R_RESERVED | credit_places(s) = 1)
    & (rx_slot[s].state = R_RESERVED | rx_slot[s].state = R_FILLING
       | credit_places(s) = 0)
  endforall;

-- A release that counts and has not taken effect is held or due, keeps its
-- slot ready and counted against its port, and is held only by reads in
-- the list.
invariant "counted release kept until it takes effect"
  !RECEIVE | forall s : slot_t do
    (!owed[s] | hold[s] != H_NONE & rx_slot[s].state = R_READY)
    & (hold[s] != H_HELD | marked_reads_of(reads, s))
  endforall;

invariant "reservation in flight is reserved"
  !RECEIVE | !resv_reg.valid
  | (rx_slot[resv_reg.slot].state = R_RESERVED
     & rx_slot[resv_reg.slot].owner = resv_reg.port);

invariant "send slot in one state"
  !SEND | forall s : slot_t do
    list_places(s) = (tx_slot[s].state = S_QUEUED | tx_slot[s].state = S_SENT ? 1 : 0)
    & (tx_slot[s].state != S_QUEUED | in_list(send_queue[tx_slot[s].owner], s))
    & (tx_slot[s].state != S_SENT | in_list(handed[tx_slot[s].owner], s))
  endforall;

invariant "one open chunk per port"
  !SEND | forall p : port_t do
    forall s : slot_t do
      forall t : slot_t do
        s = t
        | !(tx_slot[s].state = S_FILLING & tx_slot[s].owner = p
            & tx_slot[t].state = S_FILLING & tx_slot[t].owner = p)
      endforall
    endforall
  endforall;

liveness "every port can be given a receive slot"
  !RECEIVE | !PROGRESS | forall p : port_t do partition[p].count > 0 endforall;

liveness "reads finish"
  !RECEIVE | !PROGRESS | reads.count = 0;

liveness "every counted release takes effect"
  !RECEIVE | !PROGRESS | forall s : slot_t do !owed[s] endforall;

liveness "the router can send a row"
  !SEND | !PROGRESS | exists s : slot_t do tx_slot[s].state = S_FREE endexists;

liveness "every chunk can be sent"
  !SEND | !PROGRESS
  | forall p : port_t do
      send_queue[p].count = 0 & handed[p].count = 0
    endforall;
