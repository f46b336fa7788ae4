-- ----------------------------------------------------------------------------
-- grant_loop.m : offer, grant and token debit, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  INPUTS     : 2;
  OUTPUTS    : 2;
  QUEUES     : 2;
  GUAR_SIZE  : 2;
  BEST_SIZE  : 2;
  POOL_SIZE  : 2;
  ONE        : 4;
  BURST_MAX  : 2;
  SLACK_MIN  : -2;
  SLACK_MAX  : 1;
  WAIT_BOUND : 5;

  -- PROMPT true: every receiver returns a credit in the first cycle it can,
  -- and the wait of the watched head is checked. PROMPT false: receivers
  -- stall at will, and only the safety properties are checked, because a
  -- stalled receiver lets every waiting head saturate its slack.
  PROMPT     : false;

  -- watched head for the bounded wait: input 1, queue 1 loses every tie
  WATCH_INPUT : 1;
  WATCH_QUEUE : 1;

type
  input_t  : 0..INPUTS - 1;
  output_t : 0..OUTPUTS - 1;
  queue_t  : 0..QUEUES - 1;
  slot_t   : 0..BEST_SIZE - 1;
  token_t  : 0..BURST_MAX * ONE;
  slack_t  : SLACK_MIN..SLACK_MAX;
  arrive_t : enum { NO_FLIT, TO_Q0, TO_Q1, TO_BEST0, TO_BEST1 };

  -- queue and port are undefined while valid is false, queue also for a
  -- best-effort offer
  offer_t : record
    valid : boolean;
    guar  : boolean;
    queue : queue_t;
    port  : output_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- guaranteed queues and their regulators
  route      : array [input_t] of array [queue_t] of output_t;
  count      : array [input_t] of array [queue_t] of 0..GUAR_SIZE;
  tokens     : array [input_t] of array [queue_t] of token_t;
  slack      : array [input_t] of array [queue_t] of slack_t;

  -- best-effort queues with the output of each flit
  best_count : array [input_t] of 0..BEST_SIZE;
  best_port  : array [input_t] of array [slot_t] of output_t;

  -- allocator and crossbar
  offer      : array [input_t] of offer_t;
  counter    : array [output_t] of 0..POOL_SIZE;
  tx_credit  : array [output_t] of boolean;
  last_best  : array [output_t] of input_t;

  -- cycles the watched head could have been granted and was not
  wait       : 0..WAIT_BOUND + 1;

-- ============================================================================
-- Programmed registers
-- ============================================================================

-- Rates are in quarter flits a cycle, bursts in flits and deadlines in cycles.
function rate(i : input_t; q : queue_t) : 0..ONE;
begin
  if i = 0 & q = 1 then
    return 2;
  end;
  return 4;
end;

function burst(i : input_t; q : queue_t) : 1..BURST_MAX;
begin
  if i = 0 & q = 1 then
    return 2;
  end;
  return 1;
end;

function deadline(i : input_t; q : queue_t) : slack_t;
begin
  if q = 0 then
    return 1;
  end;
  return 0;
end;

function guar_size(i : input_t; q : queue_t) : 1..GUAR_SIZE;
begin
  if q = 0 then
    return 1;
  end;
  return GUAR_SIZE;
end;

function best_size(i : input_t) : 1..BEST_SIZE;
begin
  if i = 1 then
    return 1;
  end;
  return BEST_SIZE;
end;

-- ============================================================================
-- Helpers
-- ============================================================================

-- count after a grant of this queue, before the minimum with the burst
function debited(i : input_t; q : queue_t) : 0..BURST_MAX * ONE + ONE;
begin
  return tokens[i][q] + rate(i, q) - ONE;
end;

function targeted(o : output_t) : boolean;
begin
  for i : input_t do
    if offer[i].valid & offer[i].port = o then
      return true;
    end;
  end;
  return false;
end;

-- credit rule of the offer cycle, from the registered available and
-- several bits
function credit_ok(o : output_t) : boolean;
begin
  return counter[o] > 1 | (counter[o] > 0 & !targeted(o));
end;

-- next offer of input i, for the case that its present offer is granted
-- (granted true) or not
procedure choose(i : input_t; granted : boolean; var result : offer_t);
var
  found      : boolean;
  best_slack : slack_t;
  eligible   : boolean;
  head_slack : slack_t;
  own        : boolean;
  port       : output_t;
begin
  undefine result;
  result.valid := false;
  found := false;
  undefine best_slack;

  -- guaranteed heads, least slack, ties to the lower queue
  for q : queue_t do
    own := granted & offer[i].valid & offer[i].guar & offer[i].queue = q;
    if own then
      eligible := count[i][q] >= 2 & debited(i, q) >= ONE & credit_ok(route[i][q]);
      head_slack := deadline(i, q);
    else
      eligible := count[i][q] >= 1 & tokens[i][q] >= ONE & credit_ok(route[i][q]);
      if count[i][q] >= 1 then
        head_slack := slack[i][q];
      end;
    end;
    if eligible then
      if !found | head_slack < best_slack then
        found := true;
        best_slack := head_slack;
        result.valid := true;
        result.guar := true;
        result.queue := q;
        result.port := route[i][q];
      end;
    end;
  end;

  -- best-effort head
  if !found then
    own := granted & offer[i].valid & !offer[i].guar;
    if own then
      eligible := best_count[i] >= 2;
      if eligible then
        port := best_port[i][1];
      end;
    else
      eligible := best_count[i] >= 1;
      if eligible then
        port := best_port[i][0];
      end;
    end;
    if eligible then
      if credit_ok(port) then
        result.valid := true;
        result.guar := false;
        result.port := port;
      end;
    end;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "router reset"
begin
  route[0][0] := 0;
  route[0][1] := 1;
  route[1][0] := 1;
  route[1][1] := 0;
  for i : input_t do
    for q : queue_t do
      count[i][q] := 0;
      tokens[i][q] := 0;
      undefine slack[i][q];
    end;
    best_count[i] := 0;
    undefine best_port[i];
    undefine offer[i];
    offer[i].valid := false;
  end;
  for o : output_t do
    counter[o] := 0;
    tx_credit[o] := false;
    last_best[o] := INPUTS - 1;
  end;
  wait := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

function can_arrive(i : input_t; a : arrive_t) : boolean;
begin
  switch a
    case NO_FLIT:
      return true;
    case TO_Q0:
      return count[i][0] < guar_size(i, 0);
    case TO_Q1:
      return count[i][1] < guar_size(i, 1);
  else
    return best_count[i] < best_size(i);
  end;
end;

-- a receiver can return a pulse for every flit it holds
function owes(o : output_t) : boolean;
begin
  if tx_credit[o] then
    return counter[o] + 1 < POOL_SIZE;
  end;
  return counter[o] < POOL_SIZE;
end;

-- At most one flit arrives and one credit pulse comes back in a cycle.
ruleset source : input_t; a : arrive_t; p : 0..OUTPUTS do
  rule "clock"
    (a != NO_FLIT | source = 0) & can_arrive(source, a) &
    (p = OUTPUTS | (!PROMPT & owes(p)))
  ==>
  var
    arrive     : array [input_t] of arrive_t;
    pulse      : array [output_t] of boolean;
    granted    : array [input_t] of boolean;
    grant_out  : array [output_t] of boolean;
    next_offer : array [input_t] of offer_t;
    winner     : input_t;
    found      : boolean;
    j          : input_t;
    q          : queue_t;
    hit        : boolean;
    fresh      : boolean;
    level      : 0..BURST_MAX * ONE + ONE;
  begin
    for i : input_t do
      arrive[i] := NO_FLIT;
    end;
    arrive[source] := a;
    for o : output_t do
      if PROMPT then
        pulse[o] := owes(o);
      else
        pulse[o] := p = o;
      end;
    end;

    -- grant at each output
    for i : input_t do
      granted[i] := false;
    end;
    for o : output_t do
      grant_out[o] := false;
      if counter[o] > 0 then
        found := false;
        undefine winner;
        for i : input_t do
          if offer[i].valid & offer[i].port = o & offer[i].guar then
            if !found then
              found := true;
              winner := i;
            elsif slack[i][offer[i].queue] < slack[winner][offer[winner].queue] then
              winner := i;
            end;
          end;
        end;
        if !found then
          for k : 1..INPUTS do
            j := (last_best[o] + k) % INPUTS;
            if !found & offer[j].valid & offer[j].port = o & !offer[j].guar then
              found := true;
              winner := j;
            end;
          end;
          if found then
            last_best[o] := winner;
          end;
        end;
        if found then
          granted[winner] := true;
          grant_out[o] := true;
        end;
      end;
    end;

    -- grant checks
    for i : input_t do
      if granted[i] then
        if offer[i].guar then
          if count[i][offer[i].queue] = 0 then
            error "granted a guaranteed head that was already withdrawn";
          end;
          if tokens[i][offer[i].queue] < ONE then
            error "debited a queue holding less than one token";
          end;
        else
          if best_count[i] = 0 then
            error "granted a best-effort head that was already withdrawn";
          end;
        end;
      end;
    end;

    -- both next offers, selected by the grant
    for i : input_t do
      choose(i, granted[i], next_offer[i]);
    end;

    -- bounded wait of the watched head
    hit := granted[WATCH_INPUT] & offer[WATCH_INPUT].guar & offer[WATCH_INPUT].queue = WATCH_QUEUE;
    if !PROMPT | count[WATCH_INPUT][WATCH_QUEUE] = 0 | hit then
      wait := 0;
    elsif tokens[WATCH_INPUT][WATCH_QUEUE] >= ONE & counter[route[WATCH_INPUT][WATCH_QUEUE]] > 0 then
      if wait <= WAIT_BOUND then
        wait := wait + 1;
      end;
    end;

    -- withdrawal and arrivals
    for i : input_t do
      for q2 : queue_t do
        hit := granted[i] & offer[i].guar & offer[i].queue = q2;
        fresh := (arrive[i] = TO_Q0 & q2 = 0) | (arrive[i] = TO_Q1 & q2 = 1);

        -- token bucket
        level := tokens[i][q2] + rate(i, q2);
        if hit then
          level := level - ONE;
        end;
        if level > burst(i, q2) * ONE then
          level := burst(i, q2) * ONE;
        end;
        tokens[i][q2] := level;

        -- head slack
        if hit then
          if count[i][q2] >= 2 | fresh then
            slack[i][q2] := deadline(i, q2);
          else
            undefine slack[i][q2];
          end;
          count[i][q2] := count[i][q2] - 1;
        elsif count[i][q2] = 0 then
          if fresh then
            slack[i][q2] := deadline(i, q2);
          end;
        elsif slack[i][q2] > SLACK_MIN then
          slack[i][q2] := slack[i][q2] - 1;
        end;
        if fresh then
          count[i][q2] := count[i][q2] + 1;
        end;
      end;

      if granted[i] & !offer[i].guar then
        if best_count[i] >= 2 then
          best_port[i][0] := best_port[i][1];
        end;
        best_count[i] := best_count[i] - 1;
        undefine best_port[i][best_count[i]];
      end;
      if arrive[i] = TO_BEST0 | arrive[i] = TO_BEST1 then
        if arrive[i] = TO_BEST0 then
          best_port[i][best_count[i]] := 0;
        else
          best_port[i][best_count[i]] := 1;
        end;
        best_count[i] := best_count[i] + 1;
      end;
    end;

    -- credit counters
    for o : output_t do
      if grant_out[o] & !tx_credit[o] then
        counter[o] := counter[o] - 1;
      elsif tx_credit[o] & !grant_out[o] then
        counter[o] := counter[o] + 1;
      end;
      tx_credit[o] := pulse[o];
    end;

    for i : input_t do
      offer[i] := next_offer[i];
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no offer to an output without credit"
  forall i : input_t do
    offer[i].valid -> counter[offer[i].port] > 0
  end;

invariant "guaranteed offer names a head with a token"
  forall i : input_t do
    (offer[i].valid & offer[i].guar) ->
      (count[i][offer[i].queue] > 0 & tokens[i][offer[i].queue] >= ONE)
  end;

invariant "best-effort offer names a head"
  forall i : input_t do
    (offer[i].valid & !offer[i].guar) -> best_count[i] > 0
  end;

invariant "watched head waits a bounded time"
  wait <= WAIT_BOUND;

