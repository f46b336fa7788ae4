-- ----------------------------------------------------------------------------
-- read_ahead.m : slack registers and stamp read-ahead of one queue
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  SLOTS     : 7;
  REGISTERS : 5;
  WRAP_MAX  : 3;

  -- Flit ids count modulo 8 on a ring of 7 slots, so that a stale stamp
  -- left by the previous lap of the ring never matches the flit expected.
  IDS       : 8;

type
  slot_t     : 0..SLOTS - 1;
  fill_t     : 0..SLOTS;
  id_t       : 0..IDS - 1;
  position_t : 0..REGISTERS - 1;
  taken_t    : 0..REGISTERS;
  wraps_t    : 0..WRAP_MAX;
  level_t    : 1..WRAP_MAX;

  -- id is undefined unless the register is formed
  slack_t : record
    formed : boolean;
    id     : id_t;
  end;

  -- wraps is undefined unless the slot holds an unread flit
  entry_t : record
    free  : boolean;
    stamp : id_t;
    wraps : wraps_t;
  end;

  -- Fields are undefined while valid is false. age_wraps is the flit's true
  -- wrap count, and wraps the count that the queue's wrap counters give.
  read_t : record
    valid     : boolean;
    position  : position_t;
    stamp     : id_t;
    wraps     : wraps_t;
    age_wraps : wraps_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- queue ring and stamp memory
  head     : slot_t;
  count    : fill_t;
  memory   : array [slot_t] of entry_t;

  -- slack registers by position behind the head, the first taken of them
  -- formed or with a stamp read in flight
  slack    : array [position_t] of slack_t;
  taken    : taken_t;

  -- stamp reads: made last cycle, and in the pin register
  issued   : read_t;
  pinned   : read_t;

  -- unread flits with at least 1, 2 and 3 counter wraps
  wrapped  : array [level_t] of fill_t;

  -- id of the head flit, the next to leave
  next_out : id_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function slot_at(position : fill_t) : slot_t;
begin
  return (head + position) % SLOTS;
end;

function id_at(position : fill_t) : id_t;
begin
  return (next_out + position) % IDS;
end;

function in_flight(position : position_t) : boolean;
begin
  return (issued.valid & issued.position = position) |
         (pinned.valid & pinned.position = position);
end;

function wrap_count() : wraps_t;
var
  n : wraps_t;
begin
  n := 0;
  for k : level_t do
    if wrapped[k] > 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function saturated(wraps : wraps_t; wrap : boolean) : wraps_t;
begin
  if wrap & wraps < WRAP_MAX then
    return wraps + 1;
  end;
  return wraps;
end;

-- unread flits whose true wrap count is at least level
function unread_wrapped(level : level_t) : fill_t;
var
  n : fill_t;
begin
  n := 0;
  for k : slot_t do
    if k >= taken & k < count then
      if memory[slot_at(k)].wraps >= level then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure clear_read(var read : read_t);
begin
  undefine read;
  read.valid := false;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- The stamp memory keeps its contents through a reset, but every slot is
-- free afterwards and its stale stamp is never read, so it is left undefined.
startstate "router reset"
begin
  head := 0;
  count := 0;
  for s : slot_t do
    undefine memory[s];
    memory[s].free := true;
  end;
  for k : position_t do
    undefine slack[k];
    slack[k].formed := false;
  end;
  taken := 0;
  clear_read(issued);
  clear_read(pinned);
  for k : level_t do
    wrapped[k] := 0;
  end;
  next_out := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- offered: the input's offer register holds this queue
-- wrap: the stamp counter wraps at the edge that ends the cycle
ruleset arrive : boolean; offered : boolean; grant : boolean; wrap : boolean do
  rule "clock"
    (!arrive | count < SLOTS) &
    (!grant | (offered & slack[0].formed))
  ==>
  var
    read       : read_t;
    read_at    : taken_t;
    read_slot  : slot_t;
    write_slot : slot_t;
    write_id   : id_t;
    bypass_at  : fill_t;
  begin
    write_slot := slot_at(count);
    write_id := id_at(count);

    -- stamp read for the offered queue
    clear_read(read);
    read_at := taken;
    if offered & count > read_at & read_at < REGISTERS then
      read_slot := slot_at(read_at);
      if arrive & read_slot = write_slot then
        error "stamp read of the slot being written";
      end;
      if memory[read_slot].free then
        error "stamp read of a free slot";
      end;
      if slack[read_at].formed | in_flight(read_at) then
        error "stamp read into a taken register";
      end;
      read.valid := true;
      read.position := read_at;
      read.stamp := memory[read_slot].stamp;
      read.wraps := wrap_count();
      read.age_wraps := memory[read_slot].wraps;
      undefine memory[read_slot].wraps;
      taken := taken + 1;
    end;

    -- read takes the oldest unread flit
    if read.valid then
      for k : level_t do
        if wrapped[k] > 0 then
          wrapped[k] := wrapped[k] - 1;
        end;
      end;
    end;

    -- grant
    if grant then
      if count >= 2 & !slack[1].formed then
        error "next head not formed at a grant";
      end;
      undefine memory[head];
      memory[head].free := true;
      head := (head + 1) % SLOTS;
      count := count - 1;
      next_out := (next_out + 1) % IDS;
      for k : 0..REGISTERS - 2 do
        slack[k] := slack[k + 1];
      end;
      undefine slack[REGISTERS - 1];
      slack[REGISTERS - 1].formed := false;
      taken := taken - 1;
      if issued.valid then
        issued.position := issued.position - 1;
      end;
      if pinned.valid then
        pinned.position := pinned.position - 1;
      end;
      if read.valid then
        read.position := read.position - 1;
      end;
    end;

    -- slack formed from the pinned stamp
    if pinned.valid then
      slack[pinned.position].formed := true;
      slack[pinned.position].id := pinned.stamp;
    end;

    -- write, with bypass into the own position
    if arrive then
      if !memory[write_slot].free then
        error "write into a slot that holds a flit";
      end;
      memory[write_slot].free := false;
      memory[write_slot].stamp := write_id;
      if count = taken & count < REGISTERS then
        bypass_at := count;
        if pinned.valid & pinned.position = bypass_at then
          error "bypass and stamp read on one register";
        end;
        if slack[bypass_at].formed |
           (issued.valid & issued.position = bypass_at) |
           (read.valid & read.position = bypass_at) then
          error "bypass into a taken register";
        end;
        slack[bypass_at].formed := true;
        slack[bypass_at].id := write_id;
        taken := taken + 1;
      else
        memory[write_slot].wraps := 0;
      end;
      count := count + 1;
    end;

    -- True wrap counts. A wrap at the edge that ends the write or read
    -- cycle counts for the flit, one at the edge that ends its formation
    -- cycle does not, because the age is formed from the counter in that
    -- cycle.
    if wrap then
      for k : slot_t do
        if k >= taken & k < count then
          memory[slot_at(k)].wraps := saturated(memory[slot_at(k)].wraps, true);
        end;
      end;
      if read.valid then
        read.age_wraps := saturated(read.age_wraps, true);
      end;
      if issued.valid then
        issued.age_wraps := saturated(issued.age_wraps, true);
      end;
    end;

    -- wrap counters of the queue and of the reads in flight
    if wrap then
      wrapped[3] := wrapped[2];
      wrapped[2] := wrapped[1];
      wrapped[1] := count - taken;
    end;
    if read.valid then
      read.wraps := saturated(read.wraps, wrap);
    end;
    if issued.valid & wrap then
      issued.wraps := saturated(issued.wraps, true);
    end;

    -- read pipeline
    pinned := issued;
    issued := read;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- stamps and order
invariant "slots hold the queue's flits in write order"
  forall k : slot_t do
    (k < count -> (!memory[slot_at(k)].free & memory[slot_at(k)].stamp = id_at(k))) &
    (k >= count -> memory[slot_at(k)].free)
  end;

invariant "formed register holds the flit of its position"
  forall k : position_t do
    slack[k].formed -> (k < taken & slack[k].id = id_at(k))
  end;

invariant "stamp read in flight carries the flit of its position"
  (issued.valid -> (issued.position < taken & issued.stamp = id_at(issued.position))) &
  (pinned.valid -> (pinned.position < taken & pinned.stamp = id_at(pinned.position)));

-- registers
invariant "taken register is formed or has exactly one stamp read"
  (forall k : position_t do
    k < taken -> (slack[k].formed != in_flight(k))
  end) &
  !(issued.valid & pinned.valid & issued.position = pinned.position);

-- one grant a cycle
invariant "taken count between the smaller of count and 4 and count"
  taken <= count &
  taken >= (count < REGISTERS - 1 ? count : REGISTERS - 1);

invariant "head formed while the queue holds a flit"
  count > 0 -> slack[0].formed;

-- wraps
invariant "wrap counters match the unread flits"
  forall level : level_t do
    wrapped[level] = unread_wrapped(level)
  end;

invariant "stamp read carries its flit's wrap count"
  (issued.valid -> issued.wraps = issued.age_wraps) &
  (pinned.valid -> pinned.wraps = pinned.age_wraps);

-- liveness
liveness "queue can drain"
  count = 0;
