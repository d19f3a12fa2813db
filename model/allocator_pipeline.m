-- ============================================================================
-- allocator_pipeline.m  Ring output allocator and credit loop per cycle
-- ============================================================================

const
  INPUTS          : 3;
  ARRIVAL_SETS    : 8;
  INPUT_DEPTH     : 2;
  CHANNELS        : 2;
  BUFFER_DEPTH    : 2;
  THRESHOLD       : 1;
  STARVE_LIMIT    : 3;      -- THRESHOLD + INPUTS - 1
  PRIORITY_LIMIT  : 3;

  -- Variant. True registers each input's eligibility one cycle ahead, as
  -- the lottery score is, instead of taking it from this cycle's counters.
  EARLY_ELIGIBLE  : false;

  TIE             : INPUTS;

type
  input_t   : 0..INPUTS-1;
  channel_t : 0..CHANNELS-1;
  draw_t    : 0..TIE;
  grant_t   : 0..INPUTS;
  flags_t   : array [input_t] of boolean;

  queue_t : record
    count    : 0..INPUT_DEPTH;
    fresh    : boolean;
    starve   : 0..STARVE_LIMIT;
    priority : 0..PRIORITY_LIMIT;
    early    : boolean;
  end;

var
  input    : array [input_t] of queue_t;
  pointer  : input_t;
  sending  : boolean;
  sent     : channel_t;
  counter  : array [channel_t] of 0..BUFFER_DEPTH;
  buffer   : array [channel_t] of 0..BUFFER_DEPTH;
  returned : array [channel_t] of boolean;

-- ============================================================================
-- Allocator tables
-- ============================================================================

-- Inputs 0 and 1 share output channel 0, input 2 uses channel 1
function Channel(i : input_t) : channel_t;
begin
  if i = 2 then
    return 1;
  end;
  return 0;
end;

-- Flow weights as the window measures them, two merged sources on input 0
function Weight(i : input_t) : 1..2;
begin
  if i = 0 then
    return 2;
  end;
  return 1;
end;

function Eligibility() : flags_t;
var
  result : flags_t;
begin
  for i : input_t do
    if EARLY_ELIGIBLE then
      result[i] := input[i].early;
    else
      result[i] := input[i].count > 0 & counter[Channel(i)] > 0;
    end;
  end;
  return result;
end;

function Count(candidate : flags_t) : 0..INPUTS;
var
  total : 0..INPUTS;
begin
  total := 0;
  for i : input_t do
    if candidate[i] then
      total := total + 1;
    end;
  end;
  return total;
end;

-- First candidate at or after a start index
function FirstFrom(candidate : flags_t; start : input_t) : input_t;
var
  i : input_t;
begin
  for step : input_t do
    i := (start + step) % INPUTS;
    if candidate[i] then
      return i;
    end;
  end;
  error "no candidate";
  return 0;
end;

function Contenders(eligible : flags_t) : flags_t;
var
  top    : 0..PRIORITY_LIMIT;
  result : flags_t;
begin
  top := 0;
  for i : input_t do
    if eligible[i] & input[i].priority > top then
      top := input[i].priority;
    end;
  end;
  for i : input_t do
    result[i] := eligible[i] & input[i].priority = top;
  end;
  return result;
end;

function Starved(eligible : flags_t) : flags_t;
var
  result : flags_t;
begin
  for i : input_t do
    result[i] := eligible[i] & input[i].starve > THRESHOLD;
  end;
  return result;
end;

function AnyFresh(eligible : flags_t) : boolean;
begin
  return exists i : input_t do eligible[i] & input[i].fresh end;
end;

function Bit(value : 0..ARRIVAL_SETS-1; index : input_t) : boolean;
var
  rest : 0..ARRIVAL_SETS-1;
begin
  rest := value;
  for i : input_t do
    if i < index then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

-- The lottery decides only between two or more contenders of rule 4
function Lottery() : boolean;
var
  eligible : flags_t;
begin
  eligible := Eligibility();
  return Count(eligible) > 1 & Count(Starved(eligible)) = 0 & !AnyFresh(eligible) & Count(Contenders(eligible)) > 1;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Arrival bit i brings a flit behind input i, free bit c lets the downstream
-- stop dequeue channel c. A draw below INPUTS gives the highest score to the
-- first contender at or after that input; TIE is a tie of scores.
ruleset arrivals : 0..ARRIVAL_SETS-1; frees : 0..3; draw : draw_t do
  rule "clock"
    (frees % 2 = 0 | buffer[0] > 0) & (frees / 2 = 0 | buffer[1] > 0) & (draw = 0 | Lottery())
  ==>
  var
    eligible   : flags_t;
    starved    : flags_t;
    contenders : flags_t;
    winner     : grant_t;
    moves      : boolean;
    before     : array [input_t] of 0..INPUT_DEPTH;
    previous   : array [channel_t] of 0..BUFFER_DEPTH;
    taken      : array [channel_t] of 0..1;
  begin
    for i : input_t do
      before[i] := input[i].count;
    end;
    for c : channel_t do
      previous[c] := counter[c];
    end;

    -- allocator, from registered state
    eligible := Eligibility();
    starved  := Starved(eligible);
    winner   := INPUTS;
    moves    := false;
    if Count(eligible) = 1 then
      winner := FirstFrom(eligible, 0);
      for i : input_t do
        if i != winner & input[i].priority + Weight(i) <= PRIORITY_LIMIT then
          input[i].priority := input[i].priority + Weight(i);
        elsif i != winner then
          input[i].priority := PRIORITY_LIMIT;
        end;
      end;
    elsif Count(starved) > 0 then
      winner := FirstFrom(starved, pointer);
      moves  := true;
      assert eligible[winner] "forced grant to an ineligible input";
      cover "forced grant" true;
    elsif AnyFresh(eligible) then
      winner := FirstFrom(eligible, pointer);
      moves  := true;
      cover "round-robin over a fresh flit" true;
    elsif Count(eligible) > 1 then
      contenders := Contenders(eligible);
      if draw = TIE then
        winner := FirstFrom(contenders, pointer);
        moves  := true;
        cover "lottery tie" true;
      else
        winner := FirstFrom(contenders, draw);
      end;
      if input[winner].priority > Weight(winner) then
        input[winner].priority := input[winner].priority - Weight(winner);
      else
        input[winner].priority := 0;
      end;
    end;
    if moves then
      pointer := (winner + 1) % INPUTS;
    end;
    assert winner < INPUTS | Count(eligible) = 0 "output idle while an input is eligible";
    cover "grant while a starved input waits for credit"
      winner < INPUTS &
      exists i : input_t do input[i].count > 0 & counter[Channel(i)] = 0 & input[i].starve > THRESHOLD end;

    -- starvation counters
    for i : input_t do
      if i = winner then
        input[i].starve := 0;
      elsif eligible[i] then
        assert input[i].starve < STARVE_LIMIT "eligible input passed over beyond the starvation bound";
        input[i].starve := input[i].starve + 1;
        cover "starvation counter at its bound" input[i].starve = STARVE_LIMIT;
      end;
    end;

    -- output register into the downstream buffer
    if sending then
      assert buffer[sent] < BUFFER_DEPTH "write into a full ring input buffer";
      cover "write into the last free entry" buffer[sent] = BUFFER_DEPTH - 1;
      buffer[sent] := buffer[sent] + 1;
    end;

    -- downstream dequeue from registered occupancy
    if frees % 2 = 1 then
      buffer[0] := buffer[0] - 1;
    end;
    if frees / 2 = 1 then
      buffer[1] := buffer[1] - 1;
    end;

    -- grant into the output register
    for c : channel_t do
      taken[c] := 0;
    end;
    sending := winner < INPUTS;
    undefine sent;
    if winner < INPUTS then
      assert input[winner].count > 0 "grant to an empty input";
      sent := Channel(winner);
      taken[sent] := 1;
      input[winner].count := input[winner].count - 1;
    end;

    -- credit counters take the pulse at the end of the cycle it arrives
    for c : channel_t do
      assert counter[c] >= taken[c] "credit counter below zero";
      if returned[c] then
        assert counter[c] - taken[c] < BUFFER_DEPTH "credit counter above buffer depth";
        cover "credit pulse in the cycle of a grant" taken[c] = 1;
        counter[c] := counter[c] - taken[c] + 1;
      else
        counter[c] := counter[c] - taken[c];
      end;
    end;
    returned[0] := frees % 2 = 1;
    returned[1] := frees / 2 = 1;

    -- new flits behind the inputs, fresh when the queue was empty
    for i : input_t do
      input[i].fresh := false;
      if Bit(arrivals, i) & before[i] < INPUT_DEPTH then
        input[i].fresh := before[i] = 0;
        input[i].count := input[i].count + 1;
      end;
    end;

    -- Variant only. The flag is set from the counter as this cycle read it,
    -- so it misses this cycle's grant.
    if EARLY_ELIGIBLE then
      for i : input_t do
        input[i].early := input[i].count > 0 & previous[Channel(i)] > 0;
      end;
    end;
  end;
end;

-- ============================================================================
-- Reset and properties
-- ============================================================================

startstate "reset"
begin
  for i : input_t do
    input[i].count    := 0;
    input[i].fresh    := false;
    input[i].starve   := 0;
    input[i].priority := 0;
    input[i].early    := false;
    if !EARLY_ELIGIBLE then
      undefine input[i].early;
    end;
  end;
  pointer := 0;
  sending := false;
  undefine sent;
  for c : channel_t do
    counter[c]  := BUFFER_DEPTH;
    buffer[c]   := 0;
    returned[c] := false;
  end;
end;

invariant "credits match free entries"
  forall c : channel_t do
    counter[c] + buffer[c] + (returned[c] ? 1 : 0) + ((sending & sent = c) ? 1 : 0) = BUFFER_DEPTH
  end;
