-- ============================================================================
-- allocator_pipeline.m  Ring output allocator and credit loop per cycle
-- ============================================================================

const
  INPUTS          : 5;
  ARRIVAL_SETS    : 32;     -- 2 ^ INPUTS
  INPUT_DEPTH     : 2;
  CHANNELS        : 2;
  BUFFER_DEPTH    : 1;
  THRESHOLD       : 0;
  STARVE_LIMIT    : 4;      -- THRESHOLD + INPUTS - 1

  -- Variant. True registers each input's eligibility one cycle ahead, as
  -- the lottery score is, instead of taking it from this cycle's counters.
  EARLY_ELIGIBLE  : false;

  -- Variant. True serves starved inputs round-robin from the pointer alone,
  -- without their order of entry into the starved set.
  STARVED_ROUND_ROBIN : false;

type
  input_t   : 0..INPUTS-1;
  channel_t : 0..CHANNELS-1;
  draw_t    : 0..2*INPUTS-1;
  grant_t   : 0..INPUTS;
  flags_t   : array [input_t] of boolean;

  queue_t : record
    count    : 0..INPUT_DEPTH;
    fresh    : boolean;
    starve   : 0..STARVE_LIMIT;
    early    : boolean;
  end;

var
  input    : array [input_t] of queue_t;
  pointer  : input_t;
  ahead    : array [input_t] of array [input_t] of boolean;
  sending  : boolean;
  sent     : channel_t;
  counter  : array [channel_t] of 0..BUFFER_DEPTH;
  buffer   : array [channel_t] of 0..BUFFER_DEPTH;
  returned : array [channel_t] of boolean;

  -- Rule 4 decides this cycle's grant. The flag follows from the variables
  -- above and is kept only to make the draw's guard cheap.
  lottery  : boolean;

-- ============================================================================
-- Allocator tables
-- ============================================================================

-- Inputs 0 and 2 share output channel 0, inputs 1, 3 and 4 channel 1
function Channel(i : input_t) : channel_t;
begin
  if i = 0 | i = 2 then
    return 0;
  end;
  return 1;
end;

function Eligible(i : input_t) : boolean;
begin
  if EARLY_ELIGIBLE then
    return input[i].early;
  end;
  return input[i].count > 0 & counter[Channel(i)] > 0;
end;

function Eligibility() : flags_t;
var
  result : flags_t;
begin
  for i : input_t do
    result[i] := Eligible(i);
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

function Starved(eligible : flags_t) : flags_t;
var
  result : flags_t;
begin
  for i : input_t do
    result[i] := eligible[i] & input[i].starve > THRESHOLD;
  end;
  return result;
end;

function Above(i : input_t) : boolean;
begin
  return input[i].starve > THRESHOLD;
end;

-- Round-robin order of a pair from a pointer position
function First(i : input_t; j : input_t; position : input_t) : boolean;
begin
  return (i + INPUTS - position) % INPUTS < (j + INPUTS - position) % INPUTS;
end;

-- Order of entry into the starved set, kept above the diagonal
function Ahead(i : input_t; j : input_t) : boolean;
begin
  if i < j then
    return ahead[i][j];
  end;
  return !ahead[j][i];
end;

function Oldest(starved : flags_t) : input_t;
begin
  for i : input_t do
    if starved[i] & forall j : input_t do j = i | !starved[j] | Ahead(i, j) end then
      return i;
    end;
  end;
  error "no oldest starved input";
  return 0;
end;

function AnyFresh(eligible : flags_t) : boolean;
begin
  return exists i : input_t do eligible[i] & input[i].fresh end;
end;

function Bit(value : 0..ARRIVAL_SETS-1; index : input_t) : boolean;
begin
  return (value >> index) % 2 = 1;
end;

-- Rule 4 may grant any eligible input, because some priority credits and
-- scores make it the winner. Draw i grants input i on the highest score,
-- draw INPUTS + i on a tie, which needs another eligible input after it in
-- round-robin order. Every other cycle takes draw 0 alone.
function LotteryCycle() : boolean;
var
  total : 0..INPUTS;
begin
  total := 0;
  for i : input_t do
    if Eligible(i) then
      if Above(i) | input[i].fresh then
        return false;
      end;
      total := total + 1;
    end;
  end;
  return total > 1;
end;

function DrawFits(draw : draw_t) : boolean;
var
  winner : input_t;
begin
  if !lottery then
    return draw = 0;
  end;
  winner := draw % INPUTS;
  if !Eligible(winner) then
    return false;
  end;
  return draw < INPUTS | exists j : input_t do j != winner & Eligible(j) & First(winner, j, pointer) end;
end;

-- Arrivals only into queues with room, so that no two arrival sets give the
-- same cycle
function ArrivalFits(arrivals : 0..ARRIVAL_SETS-1) : boolean;
begin
  return forall i : input_t do !Bit(arrivals, i) | input[i].count < INPUT_DEPTH end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Arrival bit i brings a flit behind input i, free bit c lets the downstream
-- stop dequeue channel c, and the draw picks the rule 4 winner.
ruleset arrivals : 0..ARRIVAL_SETS-1; frees : 0..3; draw : draw_t do
  rule "clock"
    (frees % 2 = 0 | buffer[0] > 0) & (frees / 2 = 0 | buffer[1] > 0) & DrawFits(draw) & ArrivalFits(arrivals)
  ==>
  var
    eligible   : flags_t;
    starved    : flags_t;
    winner     : grant_t;
    moves      : boolean;
    above      : flags_t;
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
    for i : input_t do
      above[i] := Above(i);
    end;

    -- allocator, from registered state
    eligible := Eligibility();
    starved  := Starved(eligible);
    winner   := INPUTS;
    moves    := false;
    assert lottery = (Count(eligible) > 1 & Count(starved) = 0 & !AnyFresh(eligible)) "rule 4 flag out of date";
    if Count(eligible) = 1 then
      winner := FirstFrom(eligible, 0);
    elsif Count(starved) > 0 then
      if STARVED_ROUND_ROBIN then
        winner := FirstFrom(starved, pointer);
      else
        winner := Oldest(starved);
        cover "oldest starved input ahead of round-robin" winner != FirstFrom(starved, pointer);
      end;
      moves  := true;
      assert eligible[winner] "forced grant to an ineligible input";
      cover "forced grant" true;
    elsif AnyFresh(eligible) then
      winner := FirstFrom(eligible, pointer);
      moves  := true;
      cover "round-robin over a fresh flit" true;
    elsif Count(eligible) > 1 then
      winner := draw % INPUTS;
      moves  := draw >= INPUTS;
      cover "lottery tie" moves;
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

    -- Entry order of starved pairs. A pair that enters in the same cycle
    -- takes the round-robin order of the first cycle that sees both above
    -- the threshold, which is the pointer as this cycle leaves it.
    for i : input_t do
      for j : input_t do
        if i < j & Above(i) & Above(j) & !STARVED_ROUND_ROBIN then
          if above[i] != above[j] then
            ahead[i][j] := above[i];
          elsif !above[i] then
            ahead[i][j] := First(i, j, pointer);
          end;
        else
          undefine ahead[i][j];
        end;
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
        -- A pulse cannot meet a grant of its own channel at depth 1
        cover "credit pulse in the cycle of a grant" taken[c] = 1 | BUFFER_DEPTH = 1;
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

    lottery := LotteryCycle();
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
    input[i].early    := false;
    if !EARLY_ELIGIBLE then
      undefine input[i].early;
    end;
  end;
  pointer := 0;
  undefine ahead;
  sending := false;
  undefine sent;
  for c : channel_t do
    counter[c]  := BUFFER_DEPTH;
    buffer[c]   := 0;
    returned[c] := false;
  end;
  lottery := false;
end;

invariant "credits match free entries"
  forall c : channel_t do
    counter[c] + buffer[c] + (returned[c] ? 1 : 0) + ((sending & sent = c) ? 1 : 0) = BUFFER_DEPTH
  end;
