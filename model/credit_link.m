-- ----------------------------------------------------------------------------
-- credit_link.m : credit loops of one router input and output
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  GUAR_SIZE     : 2;
  BEST_SIZE     : 3;
  POOL_SIZE     : 3;
  START_DELAY   : 4;
  SEQ_COUNT     : 4;

  -- A partner reset without the router domain is outside the integration
  -- rules. Set this to true to see both credit loops break.
  PARTNER_ALONE : false;

type
  class_t  : enum { GUAR, BEST };
  seq_t    : 0..SEQ_COUNT - 1;
  slot_t   : 0..BEST_SIZE - 1;
  fill_t   : 0..BEST_SIZE;
  pool_t   : 0..POOL_SIZE;
  hold_t   : 0..2;
  start_t  : 0..START_DELAY;
  choice_t : enum { IDLE, SEND_GUAR, SEND_BEST, SEND_STRAY };
  pick_t   : enum { NONE, PICK_GUAR, PICK_BEST };

  -- conn and seq are undefined while valid is false, seq also for a stray
  -- flit (one whose connection entry is invalid)
  flit_t : record
    valid : boolean;
    stray : boolean;
    conn  : class_t;
    seq   : seq_t;
  end;

  side_t : record
    in_reset : boolean;
    hold     : hold_t;
    start    : start_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- upstream sender
  sender    : side_t;
  held      : fill_t;
  next_seq  : array [class_t] of seq_t;

  -- router input
  router    : side_t;
  reserve   : fill_t;
  rx_credit : boolean;
  link_reg  : flit_t;
  lookup    : flit_t;
  queue     : array [class_t] of array [slot_t] of seq_t;
  count     : array [class_t] of fill_t;

  -- router output
  counter   : pool_t;
  read_reg  : flit_t;
  out_reg   : flit_t;
  tx_credit : boolean;

  -- receiver
  receiver  : side_t;
  used      : pool_t;
  owed      : pool_t;
  pulse     : boolean;
  expect    : array [class_t] of seq_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function size(c : class_t) : fill_t;
begin
  if c = GUAR then
    return GUAR_SIZE;
  end;
  return BEST_SIZE;
end;

function smallest_free() : fill_t;
begin
  if GUAR_SIZE - count[GUAR] < BEST_SIZE - count[BEST] then
    return GUAR_SIZE - count[GUAR];
  end;
  return BEST_SIZE - count[BEST];
end;

function bit(b : boolean) : 0..1;
begin
  if b then
    return 1;
  end;
  return 0;
end;

function next(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_COUNT;
end;

procedure empty_flit(var f : flit_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_side(var s : side_t; h : hold_t);
begin
  s.in_reset := true;
  s.hold := h;
  undefine s.start;
end;

procedure step_side(var s : side_t);
begin
  if s.in_reset then
    if s.hold = 0 then
      s.in_reset := false;
      s.start := 0;
    else
      s.hold := s.hold - 1;
    end;
  else
    if s.start < START_DELAY then
      s.start := s.start + 1;
    end;
  end;
end;

procedure clear_sender();
begin
  held := 0;
  for c : class_t do
    next_seq[c] := 0;
  end;
end;

procedure clear_receiver();
begin
  used := 0;
  owed := POOL_SIZE;
  pulse := false;
  for c : class_t do
    expect[c] := 0;
  end;
end;

procedure clear_router();
begin
  reserve := 0;
  rx_credit := false;
  empty_flit(link_reg);
  empty_flit(lookup);
  undefine queue;
  for c : class_t do
    count[c] := 0;
  end;
  counter := 0;
  empty_flit(read_reg);
  empty_flit(out_reg);
  tx_credit := false;
end;

-- ============================================================================
-- Reset
-- ============================================================================

-- The router domain and both partners are reset together. A partner may
-- leave reset a cycle before or after the router (hold 0 or 2 against 1).
startstate "power on"
begin
  clear_side(sender, 1);
  clear_side(router, 1);
  clear_side(receiver, 1);
  clear_sender();
  clear_router();
  clear_receiver();
end;

ruleset sender_hold : hold_t; receiver_hold : hold_t do
  rule "router domain reset"
    !router.in_reset
  ==>
  begin
    clear_side(sender, sender_hold);
    clear_side(router, 1);
    clear_side(receiver, receiver_hold);
    clear_sender();
    clear_router();
    clear_receiver();
  end;
end;

rule "partner reset alone"
  PARTNER_ALONE & !router.in_reset & !sender.in_reset
==>
begin
  clear_side(sender, 1);
  clear_side(receiver, 1);
  held := 0;
  used := 0;
  owed := POOL_SIZE;
  pulse := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

ruleset choice : choice_t; pick : pick_t; drain : boolean; give : boolean do
  rule "clock"
    (choice = IDLE | (!sender.in_reset & held > 0)) &
    (!give | (!receiver.in_reset & receiver.start = START_DELAY & owed > 0)) &
    (pick = NONE | (!router.in_reset & counter > 0)) &
    (pick != PICK_GUAR | count[GUAR] > 0) &
    (pick != PICK_BEST | count[BEST] > 0) &
    (!drain | used > 0)
  ==>
  var
    pins      : flit_t;
    granted   : flit_t;
    old_read  : flit_t;
    old_out   : flit_t;
    old_link  : flit_t;
    old_pulse : boolean;
    old_tx    : boolean;
    old_rx    : boolean;
    returned  : boolean;
    free      : fill_t;
    window    : fill_t;
    c         : class_t;
  begin
    old_read := read_reg;
    old_out := out_reg;
    old_link := link_reg;
    old_pulse := pulse;
    old_tx := tx_credit;
    old_rx := rx_credit;
    free := smallest_free();
    window := reserve;

    -- sender drives the rx pins
    empty_flit(pins);
    if choice != IDLE then
      held := held - 1;
      pins.valid := true;
      pins.stray := choice = SEND_STRAY;
      if choice = SEND_GUAR then
        pins.conn := GUAR;
      elsif choice = SEND_BEST then
        pins.conn := BEST;
      end;
      if !pins.stray then
        pins.seq := next_seq[pins.conn];
        next_seq[pins.conn] := next(next_seq[pins.conn]);
      end;
    end;

    -- sender counts the rx credit pulse
    if old_rx then
      if sender.in_reset then
        error "rx credit pulse reached a sender in reset";
      end;
      held := held + 1;
    end;

    -- receiver takes the flit on the tx pins
    if old_out.valid then
      if receiver.in_reset then
        error "flit reached a receiver in reset";
      end;
      if used = POOL_SIZE then
        error "flit reached a full receiver pool";
      end;
      if old_out.seq != expect[old_out.conn] then
        error "flit lost, repeated or out of order";
      end;
      expect[old_out.conn] := next(expect[old_out.conn]);
      used := used + 1;
    end;

    -- receiver frees a slot and returns credits
    pulse := give;
    if give then
      owed := owed - 1;
    end;
    if drain then
      used := used - 1;
      owed := owed + 1;
    end;

    if router.in_reset then
      if old_pulse then
        error "tx credit pulse reached a router in reset";
      end;
      if pins.valid then
        error "flit reached a router in reset";
      end;
    else
      -- output credit counter
      if counter + bit(old_tx) > POOL_SIZE + bit(pick != NONE) then
        error "tx credit pulse overflows the receiver pool";
      end;
      counter := counter + bit(old_tx) - bit(pick != NONE);
      tx_credit := old_pulse;

      -- write of the looked-up flit
      if lookup.valid then
        reserve := reserve - 1;
        if !lookup.stray then
          if count[lookup.conn] = size(lookup.conn) then
            error "credited flit found its queue full";
          end;
        end;
      end;

      -- grant and withdrawal of a head
      empty_flit(granted);
      if pick != NONE then
        if pick = PICK_GUAR then
          c := GUAR;
        else
          c := BEST;
        end;
        granted.valid := true;
        granted.stray := false;
        granted.conn := c;
        granted.seq := queue[c][0];
        for i : slot_t do
          if i + 1 < count[c] then
            queue[c][i] := queue[c][i + 1];
          end;
        end;
        count[c] := count[c] - 1;
        undefine queue[c][count[c]];
      end;

      if lookup.valid & !lookup.stray then
        queue[lookup.conn][count[lookup.conn]] := lookup.seq;
        count[lookup.conn] := count[lookup.conn] + 1;
      end;

      -- read, crossbar and output register
      out_reg := old_read;
      read_reg := granted;

      -- link and lookup registers
      if pins.valid then
        if window < 1 + bit(old_rx) + bit(old_link.valid) + bit(lookup.valid) then
          error "flit arrived without a credit held";
        end;
      end;
      lookup := old_link;
      link_reg := pins;

      -- credit return, counting the return against the smallest free space
      returned := router.start = START_DELAY & window + 1 <= free;
      rx_credit := returned;
      if returned then
        reserve := reserve + 1;
      end;
    end;

    step_side(sender);
    step_side(router);
    step_side(receiver);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "input credits conserved"
  reserve = held + bit(rx_credit) + bit(link_reg.valid) + bit(lookup.valid);

invariant "input window within the smallest free space"
  reserve <= smallest_free();

invariant "output credits conserved"
  counter + bit(tx_credit) + bit(pulse) + bit(read_reg.valid) + bit(out_reg.valid) + used + owed = POOL_SIZE;

liveness "sender regains a credit"
  held > 0;

liveness "queued flits leave"
  count[GUAR] = 0 & count[BEST] = 0 & !read_reg.valid & !out_reg.valid;
