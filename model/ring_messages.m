-- ============================================================================
-- ring_messages.m  Ring flits, credits and vault traffic
-- ============================================================================

const
  STOPS             : 4;
  BUFFER_DEPTH      : 1;
  HOST_FIFO_DEPTH   : 1;
  VAULT_QUEUE_DEPTH : 1;
  RESPONSE_DEPTH    : 1;
  QUEUE_SLOTS       : 1;
  HOST_LIMIT        : 2;
  RING_LIMIT        : 4;

  -- Variants. ONE_CHANNEL keeps every flit on dateline channel 0, which is
  -- the plain ring with one virtual channel per class and direction.
  -- SHARED_CLASSES puts responses on the request channels.
  -- STALLED_VAULT names a vault that never accepts a request (STOPS for none).
  ONE_CHANNEL       : false;
  SHARED_CLASSES    : false;
  STALLED_VAULT     : 4;

  -- directions and classes
  CLOCKWISE         : 0;
  COUNTER_CLOCKWISE : 1;
  REQUEST           : 0;
  RESPONSE          : 1;

  -- places of a stop after its eight ring input buffers
  HOST_FIFO         : 8;
  VAULT_QUEUE       : 9;
  VAULT             : 10;
  RESPONSE_QUEUE    : 11;
  HOST_OUTPUT       : 12;

  -- allocator outputs after the two ring outputs
  TO_VAULT          : 2;
  TO_HOST           : 3;

type
  stop_t      : 0..STOPS-1;
  direction_t : 0..1;
  class_t     : 0..1;
  dateline_t  : 0..1;
  channel_t   : 0..3;
  place_t     : 0..12;
  output_t    : 0..3;
  order_t     : 0..HOST_LIMIT-1;
  slot_t      : 0..QUEUE_SLOTS-1;

  flit_t : record
    class    : class_t;
    source   : stop_t;
    dest     : stop_t;
    dateline : dateline_t;
    ahead    : order_t;
  end;

  queue_t : record
    count : 0..QUEUE_SLOTS;
    entry : array [slot_t] of flit_t;
  end;

var
  place     : array [stop_t] of array [place_t] of queue_t;
  credit    : array [stop_t] of array [direction_t] of array [channel_t] of 0..BUFFER_DEPTH;
  open      : array [stop_t] of 0..HOST_LIMIT;

-- ============================================================================
-- Routes
-- ============================================================================

function Next(s : stop_t; d : direction_t) : stop_t;
begin
  if d = CLOCKWISE then
    return (s + 1) % STOPS;
  end;
  return (s + STOPS - 1) % STOPS;
end;

-- A 4-stop ring has a tie at distance 2. Requests take it clockwise and
-- responses counter-clockwise, so a response retraces its request as on the
-- 8-stop ring, and each direction carries two-hop routes of one class.
function Direction(c : class_t; origin : stop_t; target : stop_t) : direction_t;
var
  distance : 0..STOPS-1;
begin
  distance := (target + STOPS - origin) % STOPS;
  if 2 * distance < STOPS then
    return CLOCKWISE;
  elsif 2 * distance > STOPS then
    return COUNTER_CLOCKWISE;
  elsif c = REQUEST then
    return CLOCKWISE;
  end;
  return COUNTER_CLOCKWISE;
end;

function Crosses(s : stop_t; d : direction_t) : boolean;
begin
  return (d = CLOCKWISE & s = STOPS - 1) | (d = COUNTER_CLOCKWISE & s = 0);
end;

function NextDateline(dateline : dateline_t; s : stop_t; d : direction_t) : dateline_t;
begin
  if ONE_CHANNEL then
    return 0;
  elsif Crosses(s, d) then
    return 1;
  end;
  return dateline;
end;

function Channel(c : class_t; dateline : dateline_t) : channel_t;
begin
  if SHARED_CLASSES then
    return dateline;
  end;
  return c * 2 + dateline;
end;

function Buffer(d : direction_t; c : channel_t) : place_t;
begin
  return d * 4 + c;
end;

-- Stop s lies on the route of f in direction d, past its source
function OnRoute(f : flit_t; s : stop_t; d : direction_t; k : place_t) : boolean;
var
  at       : stop_t;
  dateline : dateline_t;
begin
  if f.source = f.dest | Direction(f.class, f.source, f.dest) != d then
    return false;
  end;
  at       := f.source;
  dateline := 0;
  while at != s & at != f.dest do
    dateline := NextDateline(dateline, at, d);
    at       := Next(at, d);
  end;
  return at = s & at != f.source & dateline = f.dateline & Channel(f.class, dateline) = k % 4;
end;

function Capacity(k : place_t) : 1..QUEUE_SLOTS;
begin
  if k < HOST_FIFO then
    return BUFFER_DEPTH;
  elsif k = HOST_FIFO then
    return HOST_FIFO_DEPTH;
  elsif k = VAULT_QUEUE then
    return VAULT_QUEUE_DEPTH;
  elsif k = RESPONSE_QUEUE then
    return RESPONSE_DEPTH;
  end;
  return 1;
end;

function IsInput(k : place_t) : boolean;
begin
  return k < HOST_FIFO | k = HOST_FIFO | k = RESPONSE_QUEUE;
end;

-- A flit in a ring buffer keeps the buffer's direction; a queue head takes
-- the shorter direction.
function Target(s : stop_t; k : place_t; f : flit_t) : output_t;
begin
  if f.dest = s then
    if f.class = REQUEST then
      return TO_VAULT;
    end;
    return TO_HOST;
  elsif k < HOST_FIFO then
    return k / 4;
  end;
  return Direction(f.class, s, f.dest);
end;

-- ============================================================================
-- Queues
-- ============================================================================

procedure Enqueue(s : stop_t; k : place_t; f : flit_t);
begin
  assert place[s][k].count < Capacity(k) "write into a full buffer or queue";
  if k < HOST_FIFO then
    assert OnRoute(f, s, k / 4, k) "flit off its route or on the wrong virtual channel";
  end;
  place[s][k].entry[place[s][k].count] := f;
  place[s][k].count := place[s][k].count + 1;
end;

procedure Dequeue(s : stop_t; k : place_t);
var
  upstream : stop_t;
begin
  for i : slot_t do
    if i + 1 < place[s][k].count then
      place[s][k].entry[i] := place[s][k].entry[i + 1];
    end;
  end;
  undefine place[s][k].entry[place[s][k].count - 1];
  place[s][k].count := place[s][k].count - 1;

  -- credit back upstream
  if k < HOST_FIFO then
    upstream := Next(s, 1 - k / 4);
    assert credit[upstream][k / 4][k % 4] < BUFFER_DEPTH "credit counter above buffer depth";
    credit[upstream][k / 4][k % 4] := credit[upstream][k / 4][k % 4] + 1;
  end;
end;

function SameFlow(f : flit_t; c : class_t; origin : stop_t; target : stop_t) : boolean;
begin
  return f.class = c & f.source = origin & f.dest = target;
end;

-- Flits of one flow in flight, the vault's own slot excluded
function InFlight(c : class_t; origin : stop_t; target : stop_t) : 0..STOPS * 13 * QUEUE_SLOTS;
var
  total : 0..STOPS * 13 * QUEUE_SLOTS;
begin
  total := 0;
  for s : stop_t do
    for k : place_t do
      for i : slot_t do
        if k != VAULT & i < place[s][k].count then
          if SameFlow(place[s][k].entry[i], c, origin, target) then
            total := total + 1;
          end;
        end;
      end;
    end;
  end;
  return total;
end;

-- Each flit carries the number of older flits of its flow still in flight.
-- Delivery requires zero and counts down the younger ones.
procedure Deliver(f : flit_t; c : class_t; at : stop_t);
begin
  assert f.class = c "flit of the wrong class at a port";
  assert f.dest = at "flit at the wrong stop";
  assert f.ahead = 0 "flit overtook an older flit of its flow";
  for s : stop_t do
    for k : place_t do
      for i : slot_t do
        if k != VAULT & i < place[s][k].count then
          if SameFlow(place[s][k].entry[i], f.class, f.source, f.dest) then
            assert place[s][k].entry[i].ahead > 0 "two flits of a flow in the same order";
            place[s][k].entry[i].ahead := place[s][k].entry[i].ahead - 1;
          end;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Queries for properties
-- ============================================================================

function Eligible(s : stop_t; k : place_t) : boolean;
var
  f : flit_t;
  t : output_t;
begin
  f := place[s][k].entry[0];
  t := Target(s, k, f);
  if t = TO_VAULT then
    return place[s][VAULT_QUEUE].count < VAULT_QUEUE_DEPTH;
  elsif t = TO_HOST then
    return place[s][HOST_OUTPUT].count < 1;
  end;
  return credit[s][t][Channel(f.class, NextDateline(f.dateline, s, t))] > 0;
end;

function Balanced() : boolean;
var
  held : array [stop_t] of 0..STOPS * 13 * QUEUE_SLOTS;
  f    : flit_t;
begin
  for h : stop_t do
    held[h] := 0;
  end;
  for s : stop_t do
    for k : place_t do
      for i : slot_t do
        if i < place[s][k].count then
          f := place[s][k].entry[i];
          if f.class = REQUEST then
            held[f.source] := held[f.source] + 1;
          else
            held[f.dest] := held[f.dest] + 1;
          end;
        end;
      end;
    end;
  end;
  return forall h : stop_t do held[h] = open[h] end;
end;

function OpenTotal() : 0..STOPS * HOST_LIMIT;
var
  total : 0..STOPS * HOST_LIMIT;
begin
  total := 0;
  for s : stop_t do
    total := total + open[s];
  end;
  return total;
end;

function ResponsesGone() : boolean;
begin
  return forall s : stop_t do
           place[s][VAULT].count = 0 &
           forall k : place_t do
             forall i : slot_t do
               i >= place[s][k].count | place[s][k].entry[i].class = REQUEST
             end
           end
         end;
end;

function CanGrant(s : stop_t; k : place_t) : boolean;
begin
  return IsInput(k) & place[s][k].count > 0 & Eligible(s, k);
end;

function CanAccept(v : stop_t) : boolean;
begin
  return v != STALLED_VAULT & place[v][VAULT_QUEUE].count > 0 & place[v][VAULT].count = 0;
end;

function CanRespond(v : stop_t) : boolean;
begin
  return place[v][VAULT].count > 0 & place[v][RESPONSE_QUEUE].count < RESPONSE_DEPTH;
end;

function CanDeliver(s : stop_t) : boolean;
begin
  return place[s][HOST_OUTPUT].count > 0;
end;

-- Every rule but the host's request moves one transaction a step further
-- along a finite route, so without new requests the ring always comes to a
-- state in which none of them is enabled. A flit still in flight there is
-- stuck for good, which makes the properties below catch partial deadlocks.
function Moving() : boolean;
begin
  return exists s : stop_t do
           CanAccept(s) | CanRespond(s) | CanDeliver(s) | exists k : place_t do CanGrant(s, k) end
         end;
end;

function ResponseMoving() : boolean;
begin
  return exists s : stop_t do
           CanRespond(s) | CanDeliver(s) |
           exists k : place_t do
             CanGrant(s, k) & place[s][k].entry[0].class = RESPONSE
           end
         end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

ruleset s : stop_t; v : stop_t do
  rule "host sends request"
    open[s] < HOST_LIMIT & OpenTotal() < RING_LIMIT & place[s][HOST_FIFO].count < HOST_FIFO_DEPTH
  ==>
  var
    f : flit_t;
  begin
    f.class    := REQUEST;
    f.source   := s;
    f.dest     := v;
    f.dateline := 0;
    f.ahead    := InFlight(REQUEST, s, v);
    cover "request sent behind an older one of its flow" f.ahead > 0;
    Enqueue(s, HOST_FIFO, f);
    open[s] := open[s] + 1;
  end;
end;

-- Any eligible input may win, which covers every outcome of the allocator.
ruleset s : stop_t; k : place_t do
  rule "allocator grants"
    CanGrant(s, k)
  ==>
  var
    f : flit_t;
    t : output_t;
  begin
    f := place[s][k].entry[0];
    t := Target(s, k, f);
    Dequeue(s, k);
    if t = TO_VAULT then
      Enqueue(s, VAULT_QUEUE, f);
    elsif t = TO_HOST then
      Enqueue(s, HOST_OUTPUT, f);
    else
      cover "request crosses the dateline" f.class = REQUEST & Crosses(s, t);
      cover "response crosses the dateline" f.class = RESPONSE & Crosses(s, t);
      f.dateline := NextDateline(f.dateline, s, t);
      assert credit[s][t][Channel(f.class, f.dateline)] > 0 "flit sent without a credit";
      credit[s][t][Channel(f.class, f.dateline)] := credit[s][t][Channel(f.class, f.dateline)] - 1;
      Enqueue(Next(s, t), Buffer(t, Channel(f.class, f.dateline)), f);
    end;
  end;
end;

ruleset v : stop_t do
  rule "vault accepts request"
    CanAccept(v)
  ==>
  var
    f : flit_t;
  begin
    f := place[v][VAULT_QUEUE].entry[0];
    Dequeue(v, VAULT_QUEUE);
    Deliver(f, REQUEST, v);
    f.ahead := 0;
    Enqueue(v, VAULT, f);
  end;

  rule "vault sends response"
    CanRespond(v)
  ==>
  var
    f : flit_t;
  begin
    f := place[v][VAULT].entry[0];
    Dequeue(v, VAULT);
    f.class    := RESPONSE;
    f.dest     := f.source;
    f.source   := v;
    f.dateline := 0;
    f.ahead    := InFlight(RESPONSE, v, f.dest);
    cover "response sent behind an older one of its flow" f.ahead > 0;
    Enqueue(v, RESPONSE_QUEUE, f);
  end;
end;

ruleset s : stop_t do
  rule "host accepts response"
    CanDeliver(s)
  ==>
  var
    f : flit_t;
  begin
    f := place[s][HOST_OUTPUT].entry[0];
    Dequeue(s, HOST_OUTPUT);
    Deliver(f, RESPONSE, s);
    open[s] := open[s] - 1;
  end;
end;

-- ============================================================================
-- Reset and properties
-- ============================================================================

startstate "reset"
begin
  for s : stop_t do
    for k : place_t do
      place[s][k].count := 0;
      undefine place[s][k].entry;
    end;
    for d : direction_t do
      for c : channel_t do
        credit[s][d][c] := BUFFER_DEPTH;
      end;
    end;
    open[s] := 0;
  end;
end;

invariant "credits match free entries"
  forall s : stop_t do
    forall d : direction_t do
      forall c : channel_t do
        credit[s][d][c] + place[Next(s, d)][Buffer(d, c)].count = BUFFER_DEPTH
      end
    end
  end;

invariant "no transaction lost or duplicated"
  Balanced();

invariant "a flit can move while any is in flight"
  STALLED_VAULT < STOPS | OpenTotal() = 0 | Moving();

-- With shared channels a response may wait behind a request that moves on
-- later, so only the weaker property below holds for that variant.
invariant "a response can move while any is in flight"
  SHARED_CLASSES | ResponsesGone() | ResponseMoving();

invariant "a flit can move while a response is in flight"
  ResponsesGone() | Moving();

cover "every clockwise request channel pair holds a flit"
  forall s : stop_t do
    place[s][Buffer(CLOCKWISE, Channel(REQUEST, 0))].count + place[s][Buffer(CLOCKWISE, Channel(REQUEST, 1))].count > 0
  end;
