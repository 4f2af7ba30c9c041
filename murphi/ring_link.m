-- ============================================================================
-- ring_link.m : ring link credits, bubble rule and arbitration
-- ============================================================================

-- ---- constants

const
  STOPS             : 3;
  SLOTS             : 2;
  OUTSTANDING       : 2;

  -- Variants. INJECT_CREDITS of 1 breaks the bubble rule and
  -- SENDER_RESET_FULL resets the sender's credit counts to full; both must
  -- fail. WAIT_ONLY true is the arbiter as built, which waits on the turn
  -- with no exception; false adds a per-class hold and a time-out.
  INJECT_CREDITS    : 2;
  SENDER_RESET_FULL : false;
  WAIT_ONLY         : true;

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
  tag_t     : 0 .. OUTSTANDING - 1;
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
  -- owed[c] the credits still to be granted to the previous stop after
  -- reset. Flits and credits on the wires are folded into the delays of the
  -- rules that send them.
  stop_state_t : record
    in_reset     : boolean;
    buffer       : array [class_t] of buffer_t;
    owed         : array [class_t] of count_t;
    credit       : array [class_t] of count_t;
    turn         : source_t;
    own_response : boolean;
    response     : flit_t;
    pending      : array [stop_t] of pending_t;
    next_tag     : array [stop_t] of tag_t;
    answered_tag : array [stop_t] of tag_t;
  end;

-- ---- state

var
  stop : array [stop_t] of stop_state_t;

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
  return (t + 1) % OUTSTANDING;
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

function source_credits(source : source_t) : count_t;
begin
  return source = OWN ? INJECT_CREDITS : 1;
end;

function source_ready(s : stop_t; source : source_t) : boolean;
begin
  return source_valid(s, source) & stop[s].credit[source_class(s, source)] >= source_credits(source);
end;

-- The source whose turn it is: the first one with a flit, counting from the
-- pointer, which moves only when the turn is granted.
function current_source(s : stop_t) : source_t;
var
  source : source_t;
begin
  for step : 0 .. 2 do
    source := (stop[s].turn + step) % 3;
    if source_valid(s, source) then
      return source;
    end;
  end;
  return stop[s].turn;
end;

function any_source(s : stop_t) : boolean;
begin
  return exists source : source_t do source_valid(s, source) end;
end;

-- The source that takes the output: the turn when its credits are there,
-- else the first ready source of the other class, which uses none of the
-- credits that the turn waits for. NO_SOURCE when neither can go.
function granted_source(s : stop_t) : grant_t;
var
  turn   : source_t;
  source : source_t;
begin
  if stop[s].in_reset | !any_source(s) then
    return NO_SOURCE;
  end;
  turn := current_source(s);
  if source_ready(s, turn) then
    return turn;
  end;
  if !WAIT_ONLY then
    for step : 1 .. 2 do
      source := (turn + step) % 3;
      if source_class(s, source) != source_class(s, turn) & source_ready(s, source) then
        return source;
      end;
    end;
  end;
  return NO_SOURCE;
end;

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
    return d != s;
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

-- ---- reset

startstate "all stops in reset"
  for s : stop_t do
    undefine stop[s];
    stop[s].in_reset := true;
    stop[s].turn := THROUGH_REQUEST;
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
end;

ruleset s : stop_t do

  rule "leave reset"
    stop[s].in_reset
  ==>
    stop[s].in_reset := false;
  end;

  -- A credit that reaches a stop still in reset is lost, so the first grant
  -- must come later than the skew between the neighbours' reset releases.
  -- The guard on the previous stop stands for that timing rule. The grants
  -- of one class are taken as one step.
  ruleset c : class_t do
    rule "grant credits"
      !stop[s].in_reset & stop[s].owed[c] > 0 & !stop[previous_stop(s)].in_reset
    ==>
      if stop[previous_stop(s)].credit[c] + stop[s].owed[c] > SLOTS then
        error "credit counter overflow";
      end;
      stop[previous_stop(s)].credit[c] := stop[previous_stop(s)].credit[c] + stop[s].owed[c];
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
      if source = current_source(s) then
        stop[s].turn := (source + 1) % 3;
      end;
      send(s, source, d);
    end;
  end;

  -- The time-out on a waiting injection, which may fire in any state in
  -- which it waits. One through flit of its class passes, and the turn stays.
  rule "pass waiting injection"
    !WAIT_ONLY & !stop[s].in_reset & any_source(s) & current_source(s) = OWN &
    !source_ready(s, OWN) & source_ready(s, source_class(s, OWN))
  ==>
    send(s, source_class(s, OWN), s);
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
