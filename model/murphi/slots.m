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

-- Reads wait while a word of their slot is staged
  READ_INTERLOCK : true;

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
  reader_t   : enum { RD_IDLE, RD_WAIT, RD_SECOND };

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

var
  -- receive window
  rx_slot   : array [slot_t] of rx_slot_t;
  resv_reg  : record valid : boolean; port : port_t; slot : slot_t; end;
  partition : array [port_t] of partition_t;
  event_reg : array [port_t] of event_reg_t;
  staged    : array [port_t] of array [bank_t] of staged_t;
  phase     : bank_t;
  reader    : record state : reader_t; slot : slot_t; released : boolean; end;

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
procedure read_half(s : slot_t);
begin
  for b : bank_t do
    if (b + BANKS - phase) % 2 = 1 & !reader.released & staged_anywhere(s, b) then
      error "read overtakes a staged word of its slot";
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "empty windows"
begin
  undefine rx_slot;
  undefine resv_reg;
  undefine partition;
  undefine event_reg;
  undefine staged;
  undefine reader;
  undefine tx_slot;
  undefine send_queue;
  undefine handed;
  for s : slot_t do
    rx_slot[s].state := R_FREE;
    tx_slot[s].state := S_FREE;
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
  reader.state := RD_IDLE;
end;

-- -----------------------------------------------------------------------------
-- Receive window
-- -----------------------------------------------------------------------------

-- Per port, link: 0 nothing, 1 header or verdict, 2 frame fails its check.
-- Matmul: a read request and a release, SLOTS meaning none.
ruleset link : 0..8; request : 0..SLOTS; release : 0..SLOTS do
  rule "receive cycle"
    RECEIVE
    & forall p : port_t do
        (digit(link, 3, p) != 2 | partition[p].frame = F_CHECK)
        & (digit(link, 3, p) = 0 | partition[p].frame != F_DATA)
      endforall
    & (request = SLOTS | reader.state = RD_IDLE)
    & (release = SLOTS | rx_slot[release].state = R_READY)
  ==>
  var start      : array [slot_t] of rx_slot_t;
  var count      : array [port_t] of 0..SLOTS;
  var next_event : array [port_t] of event_reg_t;
  var target     : slot_t;
  var found      : boolean;
  var action     : 0..2;
  var b          : bank_t;
  begin
    start := rx_slot;
    for p : port_t do
      count[p] := held(rx_slot, p);
    end;

    -- Matmul reads
    switch reader.state
    case RD_SECOND:
      read_half(reader.slot);
      reader.state := RD_IDLE;
      undefine reader.slot;
      reader.released := false;
    case RD_WAIT, RD_IDLE:
      if reader.state = RD_IDLE & request != SLOTS then
        if start[request].state = R_READY then
          reader.state    := RD_WAIT;
          reader.slot     := request;
          reader.released := false;
        end;
      end;
      if reader.state = RD_WAIT then
        target := reader.slot;
        if !READ_INTERLOCK | !exists k : bank_t do staged_anywhere(target, k) endexists then
          read_half(target);
          reader.state := RD_SECOND;
        end;
      end;
    end;

    -- Release, seen by the table from the next cycle
    if release != SLOTS then
      rx_slot[release].state := R_FREE;
      undefine rx_slot[release].owner;
      if reader.state != RD_IDLE & reader.slot = release then
        reader.released := true;
      end;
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
          if staged[p][r.word].valid then
            error "staging entry written before it drained";
          end;
          if staged_anywhere(r.slot, r.word) then
            error "word staged while an older word of its slot is staged";
          end;
          staged[p][r.word].valid := true;
          staged[p][r.word].slot  := r.slot;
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
            if release = s then
              error "slot reserved in the cycle of its release";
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

    phase := (phase + 1) % BANKS;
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
  !RECEIVE | forall p : port_t do partition[p].count > 0 endforall;

liveness "reads finish"
  !RECEIVE | reader.state = RD_IDLE;

liveness "the router can send a row"
  !SEND | exists s : slot_t do tx_slot[s].state = S_FREE endexists;

liveness "every chunk can be sent"
  !SEND
  | forall p : port_t do
      send_queue[p].count = 0 & handed[p].count = 0
    endforall;
