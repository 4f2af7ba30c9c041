-- ============================================================================
-- ring_link.m : ring link credits, bubble rule and arbitration
-- ============================================================================

-- ---- constants

const
  STOPS             : 3;
  SLOTS             : 2;
  OUTSTANDING       : 2;

  -- Requests of one pair are numbered modulo TAGS. Tags steer no rule, so
  -- a single tag leaves order and data unchecked and all else unchanged.
  TAGS              : OUTSTANDING;

  -- Every stop sends its requests REQUEST_HOPS stops ahead, and its answers
  -- travel the rest of the ring. With 1, each answer passes STOPS - 2 stops
  -- as a through response. A value of 0 lets a request go to any stop.
  REQUEST_HOPS      : 1;

  -- Arbiter rules. PASS is the rule as built: a picked source without
  -- credits keeps the turn while the ready sources send in a round robin
  -- of their own, and an own flit that waits holds the through flits of
  -- its class. After a limit of held steps one of them is forced, and the
  -- limit doubles from HOLD_FIRST up to HOLD_LAST until the own flit is
  -- sent. PASS_UNBOUNDED holds them for good, and WAIT_ON_TURN stops the
  -- output for a picked source without credits. Both deadlock on four
  -- stops.
  -- Steps are untimed, so a held step can fall between any two steps of
  -- the other stops, and a limit of 2 stands for the 8 of the RTL. Each
  -- further doubling would only add held steps, which change nothing but
  -- the count, so one doubling and its cap stand for the RTL's twelve.
  WAIT_ON_TURN      : 0;
  PASS              : 1;
  PASS_UNBOUNDED    : 2;

  ARBITER           : PASS;
  HOLD_FIRST        : 2;
  HOLD_LAST         : 4;

  -- INJECT_CREDITS of 1 breaks the bubble rule and SENDER_RESET_FULL resets
  -- the sender's credit counts to full. Both must fail.
  INJECT_CREDITS    : 2;
  SENDER_RESET_FULL : false;

  -- Stops leave reset at clock 0 to RESET_SKEW and grant START_WAIT + 1
  -- clocks later, the extra clock being the credit register. Two clocks
  -- stand for the 16 cycles of the RTL. A START_WAIT below RESET_SKEW
  -- must lose credits.
  RESET_SKEW        : 2;
  START_WAIT        : 2;

  THROUGH_REQUEST   : 0;
  THROUGH_RESPONSE  : 1;
  OWN               : 2;
  NO_SOURCE         : 3;

-- ---- types

type
  stop_t    : 0 .. STOPS - 1;
  class_t   : 0 .. 1;
  slot_t    : 0 .. SLOTS - 1;
  count_t   : 0 .. SLOTS;
  source_t  : 0 .. 2;
  grant_t   : 0 .. 3;
  hold_t    : 0 .. HOLD_LAST;
  limit_t   : HOLD_FIRST .. HOLD_LAST;
  wait_t    : 0 .. START_WAIT + 1;
  clock_t   : 0 .. RESET_SKEW + START_WAIT + 2;
  tag_t     : 0 .. TAGS - 1;
  pending_t : 0 .. OUTSTANDING;
  total_t   : 0 .. 2 * STOPS * STOPS * OUTSTANDING;

  flit_t : record
    src : stop_t;
    dst : stop_t;
    tag : tag_t;
  end;

  buffer_t : record
    count : count_t;
    entry : array [slot_t] of flit_t;
  end;

  -- credit[c] counts the credits held for the link to the next stop, and
  -- owed[c] the credits still to be granted to the previous stop. Flits and
  -- credits on the wires are folded into the rules that send them.
  stop_state_t : record
    in_reset     : boolean;
    wait         : wait_t;
    buffer       : array [class_t] of buffer_t;
    owed         : array [class_t] of count_t;
    credit       : array [class_t] of count_t;
    turn         : source_t;
    pass_turn    : source_t;
    hold         : hold_t;
    hold_limit   : limit_t;
    own_response : boolean;
    response     : flit_t;
    pending      : array [stop_t] of pending_t;
    next_tag     : array [stop_t] of tag_t;
    answered_tag : array [stop_t] of tag_t;
  end;

-- ---- state

var
  stop  : array [stop_t] of stop_state_t;
  clock : clock_t;

-- ---- functions

function next_stop(s : stop_t) : stop_t;
begin
  return (s + 1) % STOPS;
end;

function previous_stop(s : stop_t) : stop_t;
begin
  return (s + STOPS - 1) % STOPS;
end;

function next_tag_of(t : tag_t) : tag_t;
begin
  return (t + 1) % TAGS;
end;

function head_through(s : stop_t; c : class_t) : boolean;
begin
  return stop[s].buffer[c].count > 0 & stop[s].buffer[c].entry[0].dst != s;
end;

function head_arrived(s : stop_t; c : class_t) : boolean;
begin
  return stop[s].buffer[c].count > 0 & stop[s].buffer[c].entry[0].dst = s;
end;

function open_requests(s : stop_t) : total_t;
var
  n : total_t;
begin
  n := 0;
  for d : stop_t do
    n := n + stop[s].pending[d];
  end;
  return n;
end;

-- ---- arbitration

-- A stop's own flits share one source, its answer ahead of a new request.
-- It always has a request to send while it has fewer than OUTSTANDING
-- requests open, to any destination.
function source_valid(s : stop_t; source : source_t) : boolean;
begin
  switch source
    case THROUGH_REQUEST  : return head_through(s, 0);
    case THROUGH_RESPONSE : return head_through(s, 1);
    else                    return stop[s].own_response | open_requests(s) < OUTSTANDING;
  end;
end;

function source_class(s : stop_t; source : source_t) : class_t;
begin
  switch source
    case THROUGH_REQUEST  : return 0;
    case THROUGH_RESPONSE : return 1;
    else                    return stop[s].own_response ? 1 : 0;
  end;
end;

function source_credited(s : stop_t; source : source_t) : boolean;
begin
  if source = OWN then
    return stop[s].credit[source_class(s, OWN)] >= INJECT_CREDITS;
  end;
  return stop[s].credit[source_class(s, source)] >= 1;
end;

-- The first source from the turn that holds a flit. NO_SOURCE when the
-- stop is in reset or has nothing to send.
function picked_source(s : stop_t) : grant_t;
var
  source : source_t;
begin
  if stop[s].in_reset then
    return NO_SOURCE;
  end;
  for step : 0 .. 2 do
    source := (stop[s].turn + step) % 3;
    if source_valid(s, source) then
      return source;
    end;
  end;
  return NO_SOURCE;
end;

function pick_waits(s : stop_t) : boolean;
var
  pick : grant_t;
begin
  pick := picked_source(s);
  return pick != NO_SOURCE & !source_credited(s, pick);
end;

-- The own flit waits while it lacks its credits and either is the picked
-- source or is next in the pass round robin behind a picked source that
-- waits.
function own_waits(s : stop_t) : boolean;
begin
  return source_valid(s, OWN) & !source_credited(s, OWN) & pick_waits(s) &
         (picked_source(s) = OWN | stop[s].pass_turn = OWN);
end;

function hold_due(s : stop_t) : boolean;
begin
  return stop[s].hold = stop[s].hold_limit;
end;

-- The through source of the own flit's class, which the own flit holds.
function held_source(s : stop_t) : source_t;
begin
  return source_class(s, OWN) = 0 ? THROUGH_REQUEST : THROUGH_RESPONSE;
end;

function through_held(s : stop_t; source : source_t) : boolean;
begin
  if ARBITER = WAIT_ON_TURN | !own_waits(s) | source != held_source(s) then
    return false;
  end;
  return ARBITER = PASS_UNBOUNDED | !hold_due(s);
end;

function through_due(s : stop_t) : boolean;
begin
  return ARBITER = PASS & own_waits(s) & hold_due(s);
end;

-- A held through flit that has its credit, which the hold counter counts.
function through_counted(s : stop_t) : boolean;
begin
  return ARBITER = PASS & through_held(s, held_source(s)) &
         source_valid(s, held_source(s)) & source_credited(s, held_source(s));
end;

function source_ready(s : stop_t; source : source_t) : boolean;
begin
  return source_valid(s, source) & source_credited(s, source) & !through_held(s, source);
end;

-- The source that takes the output, or NO_SOURCE. While the picked source
-- waits, the first ready source from pass_turn sends.
function granted_source(s : stop_t) : grant_t;
var
  pick   : grant_t;
  first  : source_t;
  source : source_t;
begin
  pick := picked_source(s);
  if pick = NO_SOURCE then
    return NO_SOURCE;
  end;

  if ARBITER = WAIT_ON_TURN then
    return source_credited(s, pick) ? pick : NO_SOURCE;
  end;

  if through_due(s) & source_ready(s, held_source(s)) then
    return held_source(s);
  end;

  first := pick_waits(s) ? stop[s].pass_turn : stop[s].turn;
  for step : 0 .. 2 do
    source := (first + step) % 3;
    if source_ready(s, source) then
      return source;
    end;
  end;
  return NO_SOURCE;
end;

-- ---- buffers

procedure push_buffer(s : stop_t; c : class_t; flit : flit_t);
begin
  if stop[s].in_reset then
    error "flit reaches a stop in reset";
  end;
  if stop[s].buffer[c].count = SLOTS then
    error "flit reaches a full buffer";
  end;
  stop[s].buffer[c].entry[stop[s].buffer[c].count] := flit;
  stop[s].buffer[c].count := stop[s].buffer[c].count + 1;
end;

-- A flit leaving the buffer returns its credit at once, which is one delay
-- of the sender less to search.
procedure pop_buffer(s : stop_t; c : class_t);
begin
  for i : slot_t do
    if i + 1 < stop[s].buffer[c].count then
      stop[s].buffer[c].entry[i] := stop[s].buffer[c].entry[i + 1];
    end;
  end;
  stop[s].buffer[c].count := stop[s].buffer[c].count - 1;
  undefine stop[s].buffer[c].entry[stop[s].buffer[c].count];
  if stop[previous_stop(s)].credit[c] = SLOTS then
    error "credit counter overflow";
  end;
  stop[previous_stop(s)].credit[c] := stop[previous_stop(s)].credit[c] + 1;
end;

procedure send(s : stop_t; source : source_t; d : stop_t);
var
  c    : class_t;
  flit : flit_t;
begin
  c := source_class(s, source);
  if source != OWN then
    flit := stop[s].buffer[c].entry[0];
    pop_buffer(s, c);
  elsif stop[s].own_response then
    flit := stop[s].response;
    undefine stop[s].response;
    stop[s].own_response := false;
  else
    flit.src := s;
    flit.dst := d;
    flit.tag := stop[s].next_tag[d];
    stop[s].next_tag[d] := next_tag_of(stop[s].next_tag[d]);
    stop[s].pending[d] := stop[s].pending[d] + 1;
  end;
  push_buffer(next_stop(s), c, flit);
  stop[s].credit[c] := stop[s].credit[c] - 1;
end;

function request_to(s : stop_t; source : source_t; d : stop_t) : boolean;
begin
  if source = OWN & !stop[s].own_response then
    return REQUEST_HOPS = 0 ? d != s : d = (s + REQUEST_HOPS) % STOPS;
  end;
  return d = s;
end;

function flits() : total_t;
var
  n : total_t;
begin
  n := 0;
  for s : stop_t do
    n := n + stop[s].buffer[0].count + stop[s].buffer[1].count;
    if stop[s].own_response then
      n := n + 1;
    end;
  end;
  return n;
end;

function requests_pending() : total_t;
var
  n : total_t;
begin
  n := 0;
  for s : stop_t do
    for d : stop_t do
      n := n + stop[s].pending[d];
    end;
  end;
  return n;
end;

function starting() : boolean;
begin
  return exists s : stop_t do stop[s].in_reset | stop[s].wait > 0 end;
end;

-- ---- reset

startstate "all stops in reset"
  for s : stop_t do
    undefine stop[s];
    stop[s].in_reset := true;
    stop[s].wait := 0;
    stop[s].turn := THROUGH_REQUEST;
    stop[s].pass_turn := THROUGH_REQUEST;
    stop[s].hold := 0;
    stop[s].hold_limit := HOLD_FIRST;
    stop[s].own_response := false;
    for c : class_t do
      stop[s].buffer[c].count := 0;
      if SENDER_RESET_FULL then
        stop[s].owed[c] := 0;
        stop[s].credit[c] := SLOTS;
      else
        stop[s].owed[c] := SLOTS;
        stop[s].credit[c] := 0;
      end;
    end;
    for d : stop_t do
      stop[s].pending[d] := 0;
      stop[s].next_tag[d] := 0;
      stop[s].answered_tag[d] := 0;
    end;
  end;
  clock := 0;
end;

-- ---- reset release and credit start

-- The clock runs only until every stop grants. It may not pass RESET_SKEW
-- while a stop is still in reset, which bounds the skew between stops, and
-- it returns to 0 afterwards to keep the startup history out of the state.
rule "clock"
  starting() & !(clock >= RESET_SKEW & exists s : stop_t do stop[s].in_reset end)
==>
  clock := clock + 1;
  for s : stop_t do
    if !stop[s].in_reset & stop[s].wait > 0 then
      stop[s].wait := stop[s].wait - 1;
    end;
  end;
  if !starting() then
    clock := 0;
  end;
end;

ruleset s : stop_t do

  rule "leave reset"
    stop[s].in_reset
  ==>
    stop[s].in_reset := false;
    stop[s].wait := START_WAIT + 1;
  end;

  -- A grant that reaches a sender still in reset is lost. The grants of one
  -- class are taken as one step.
  ruleset c : class_t do
    rule "grant credits"
      !stop[s].in_reset & stop[s].wait = 0 & stop[s].owed[c] > 0
    ==>
      if !stop[previous_stop(s)].in_reset then
        if stop[previous_stop(s)].credit[c] + stop[s].owed[c] > SLOTS then
          error "credit counter overflow";
        end;
        stop[previous_stop(s)].credit[c] := stop[previous_stop(s)].credit[c] + stop[s].owed[c];
      end;
      stop[s].owed[c] := 0;
    end;
  end;

  -- ---- output arbitration

  ruleset d : stop_t do
    rule "send"
      granted_source(s) != NO_SOURCE & request_to(s, granted_source(s), d)
    ==>
    var
      source : source_t;
    begin
      source := granted_source(s);

      -- hold count and limit
      if source = OWN then
        stop[s].hold := 0;
        stop[s].hold_limit := HOLD_FIRST;
      elsif source = held_source(s) & through_due(s) then
        stop[s].hold := 0;
        stop[s].hold_limit := stop[s].hold_limit * 2 > HOLD_LAST ? HOLD_LAST : stop[s].hold_limit * 2;
      elsif through_counted(s) then
        stop[s].hold := stop[s].hold + 1;
      end;

      if pick_waits(s) then
        stop[s].turn := picked_source(s);
      else
        stop[s].turn := (source + 1) % 3;
      end;
      stop[s].pass_turn := (source + 1) % 3;
      send(s, source, d);
    end;
  end;

  -- A step in which nothing is sent. The picked source takes the turn, and
  -- a through flit held for the own flit is counted.
  rule "wait"
    pick_waits(s) & granted_source(s) = NO_SOURCE &
    (stop[s].turn != picked_source(s) | through_counted(s))
  ==>
    if through_counted(s) then
      stop[s].hold := stop[s].hold + 1;
    end;
    stop[s].turn := picked_source(s);
  end;

  -- ---- ejection

  -- A request waits at the head of its buffer until the stop has room to
  -- answer it, which stands for a full eject queue.
  rule "eject request"
    head_arrived(s, 0) & !stop[s].own_response
  ==>
    alias flit : stop[s].buffer[0].entry[0] do
      stop[s].response.src := s;
      stop[s].response.dst := flit.src;
      stop[s].response.tag := flit.tag;
      stop[s].own_response := true;
    end;
    pop_buffer(s, 0);
  end;

  -- Every stop accepts every response addressed to it.
  rule "eject response"
    head_arrived(s, 1)
  ==>
    alias flit : stop[s].buffer[1].entry[0] do
      if stop[s].pending[flit.src] = 0 then
        error "response without a request";
      end;
      if flit.tag != stop[s].answered_tag[flit.src] then
        error "response out of order";
      end;
      stop[s].answered_tag[flit.src] := next_tag_of(flit.tag);
      stop[s].pending[flit.src] := stop[s].pending[flit.src] - 1;

      -- Tags restart once nothing of the pair is left in flight, which
      -- keeps old history out of the state.
      if stop[s].pending[flit.src] = 0 then
        stop[s].next_tag[flit.src] := 0;
        stop[s].answered_tag[flit.src] := 0;
      end;
    end;
    pop_buffer(s, 1);
  end;

end;

-- ---- properties

invariant "credits conserved"
  forall s : stop_t do
    forall c : class_t do
      stop[s].credit[c] + stop[next_stop(s)].owed[c] + stop[next_stop(s)].buffer[c].count = SLOTS
    end
  end;

invariant "no flit lost or duplicated"
  flits() = requests_pending();

liveness "every request answered"
  forall s : stop_t do
    forall d : stop_t do
      stop[s].pending[d] = 0
    end
  end;

-- An own response leaves only by being sent.
ruleset s : stop_t do
  liveness "own response sent"
    !stop[s].own_response;
end;
