-- sizes
const
  STRIPES: 2;
  ROWS: 12;
  BAND: 6;
  REACH: 1;
  MODULUS: 18;
  GHOST: 72;
  QUEUE: 1;
  PAIRS: 2;
  COLLECT: 1;
  FIELDS: 16;

-- a final row is read as ahead of a needed row from -2 to MODULUS - 3
const
  FINAL_BEHIND: 2;

-- early field starts, and field starts with no block since the last one;
-- blocks beyond the last of a field are always allowed
const
  SHORT_FIELDS: true;
  EMPTY_FIELDS: true;

type
  Source: 0..1;
  Stripe: 0..STRIPES-1;
  Row: 0..GHOST-1;
  Wide: -1024..1024;
  FieldNumber: 0..FIELDS-1;
  Position: 0..ROWS;
  Mode: enum { DISCARD, HOLD, RUN };
  Pending: enum { NOTHING, REQUEST, MARKER };
  Kind: enum { UPDATE, MARK };

  Message: record
    kind: Kind;
    row: Row;
  end;

  Queue: record
    count: 0..QUEUE;
    entry: array [0..QUEUE-1] of Message;
  end;

  FrontEnd: record
    mode: Mode;
    taken: FieldNumber;
    starts: 0..FIELDS;
    base: Row;
    pos: Position;
    final: Row;
    pending: Pending;
    target: Row;
    stripe: Stripe;
    row_end: boolean;
    opening: boolean;
  end;

  Upstream: record
    number: FieldNumber;
    sent: Position;
  end;

  Band: record
    final: array [Source] of Row;
    row: Row;
    phase: 0..PAIRS;
    credit: 0..COLLECT;
    held: 0..COLLECT;
    west: Row;
    east: Row;
  end;

  Collector: record
    row: Row;
    pair: 0..PAIRS-1;
    turn: Stripe;
  end;

var
  upstream: array [Source] of Upstream;
  front: array [Source] of FrontEnd;
  queue: array [Source] of array [Stripe] of Queue;
  stripe: array [Stripe] of Band;
  collector: Collector;
  stopped: boolean;

-- row arithmetic
function wrap(value: Wide): Row;
begin
  return (value % GHOST + GHOST) % GHOST;
end;

-- the design compares rows modulo MODULUS as signed differences
function design(a: Row; b: Row): Wide;
var d: Wide;
begin
  d := (a - b + GHOST) % MODULUS;
  if d >= MODULUS / 2 then
    d := d - MODULUS;
  end;
  return d;
end;

-- a final row against the row that the readout needs
function final_ahead(f: Row; need: Row): Wide;
var d: Wide;
begin
  d := (f - need + GHOST) % MODULUS;
  if d >= MODULUS - FINAL_BEHIND then
    d := d - MODULUS;
  end;
  return d;
end;

-- checks compare modulo GHOST, so a design wrap by MODULUS shows
function truth(a: Row; b: Row): Wide;
var d: Wide;
begin
  d := (a - b + GHOST) % GHOST;
  if d >= GHOST / 2 then
    d := d - GHOST;
  end;
  return d;
end;

function last_of_field(a: Row): boolean;
begin
  return a % ROWS = ROWS - 1;
end;

function needed(s: Stripe): Row;
begin
  if last_of_field(stripe[s].row) then
    return stripe[s].row;
  end;
  return wrap(stripe[s].row + 1);
end;

function released(): Row;
var r: Row;
begin
  r := wrap(stripe[0].row - 1);
  for s: Stripe do
    if design(wrap(stripe[s].row - 1), r) < 0 then
      r := wrap(stripe[s].row - 1);
    end;
  end;
  return r;
end;

-- row-start stall, unsigned modulo MODULUS
function band_free(row: Row): boolean;
begin
  return (row + REACH - released() + GHOST) % MODULUS <= BAND - 1;
end;

function readable(s: Stripe): boolean;
begin
  for x: Source do
    if final_ahead(stripe[s].final[x], needed(s)) < 0 then
      return false;
    end;
  end;
  return true;
end;

-- rows are shifted by whole fields so that the collector row stays in the
-- first field, which keeps every difference and field position
procedure shift(var r: Row; offset: Wide);
begin
  if !isundefined(r) then
    r := wrap(r - offset);
  end;
end;

procedure normalise();
var offset: Wide;
begin
  offset := collector.row - collector.row % ROWS;
  if offset != 0 then
    for x: Source do
      shift(front[x].base, offset);
      shift(front[x].final, offset);
      shift(front[x].target, offset);
      for s: Stripe do
        for i: 0..QUEUE-1 do
          shift(queue[x][s].entry[i].row, offset);
        end;
      end;
    end;
    for s: Stripe do
      for x: Source do
        shift(stripe[s].final[x], offset);
      end;
      shift(stripe[s].row, offset);
      shift(stripe[s].west, offset);
      shift(stripe[s].east, offset);
    end;
    collector.row := wrap(collector.row - offset);
  end;
end;

-- resynchronisation by field number
procedure start_run(x: Source);
begin
  front[x].mode := RUN;
  undefine front[x].taken;
  undefine front[x].starts;
  front[x].base := 0;
  front[x].pos := 0;
  front[x].final := GHOST - 1;
  front[x].opening := false;
  undefine upstream[x].number;
end;

-- source 0 is the previous field's stream, which counts as the older one
-- when the numbers are half the numbering apart
procedure compare_fields();
var ahead: Wide;
begin
  if front[0].mode = HOLD & front[1].mode = HOLD then
    ahead := (front[1].taken - front[0].taken + FIELDS) % FIELDS;
    if ahead = 0 then
      start_run(0);
      start_run(1);
    elsif ahead <= FIELDS / 2 then
      front[0].mode := DISCARD;
    else
      front[1].mode := DISCARD;
    end;
  end;
end;

function accepts(x: Source): boolean;
begin
  switch front[x].mode
  case DISCARD:
    return true;
  case HOLD:
    return false;
  else
    return front[x].pending = NOTHING & !front[x].row_end & !front[x].opening;
  end;
end;

procedure push(var q: Queue; kind: Kind; row: Row);
begin
  q.entry[q.count].kind := kind;
  q.entry[q.count].row := row;
  q.count := q.count + 1;
end;

-- reset state with the sources in mid-traffic and any two field numbers
ruleset number1: FieldNumber do
ruleset sent0: Position do
ruleset sent1: Position do
startstate "after core reset"
  for x: Source do
    front[x].mode := DISCARD;
    undefine front[x].taken;
    front[x].starts := 0;
    undefine front[x].base;
    undefine front[x].pos;
    undefine front[x].final;
    front[x].pending := NOTHING;
    undefine front[x].target;
    undefine front[x].stripe;
    front[x].row_end := false;
    front[x].opening := false;
    for s: Stripe do
      queue[x][s].count := 0;
      undefine queue[x][s].entry;
    end;
  end;

  upstream[0].number := 0;
  upstream[1].number := number1;
  if !SHORT_FIELDS then
    upstream[0].sent := sent0;
    upstream[1].sent := sent1;
  else
    undefine upstream[0].sent;
    undefine upstream[1].sent;
  end;

  for s: Stripe do
    for x: Source do
      stripe[s].final[x] := GHOST - 1;
    end;
    stripe[s].row := 0;
    stripe[s].phase := 0;
    stripe[s].credit := COLLECT;
    stripe[s].held := 0;
    undefine stripe[s].west;
    undefine stripe[s].east;
  end;

  collector.row := 0;
  collector.pair := 0;
  collector.turn := 0;
  stopped := false;
end;
end;
end;
end;

-- sources and front end
ruleset x: Source do

  ruleset step: -REACH..REACH+1 do
  ruleset s: Stripe do
  rule "block"
    (!stopped | (front[x].mode = RUN & front[x].pos < ROWS))
    & accepts(x)
    & (front[x].mode != RUN | front[x].pos = ROWS
       | band_free(wrap(front[x].base + front[x].pos)))
  ==>
  var j: Wide;
  begin
    if !SHORT_FIELDS & upstream[x].sent < ROWS then
      upstream[x].sent := upstream[x].sent + 1;
    end;

    if front[x].mode = RUN & front[x].pos < ROWS then
      j := front[x].pos;
      if step <= REACH & j + step >= 0 & j + step < ROWS then
        front[x].pending := REQUEST;
        front[x].target := wrap(front[x].base + j + step);
        front[x].stripe := s;
      end;
      front[x].pos := j + 1;
      front[x].row_end := true;
    end;
  end;
  end;
  end;

  rule "field start"
    (SHORT_FIELDS | upstream[x].sent = ROWS)
    & (!stopped | (front[x].mode = RUN & front[x].pos = ROWS
                   & truth(front[x].base, front[1 - x].base) < 0))
    & (EMPTY_FIELDS | front[x].mode != RUN | front[x].pos > 0)
    & accepts(x)
  ==>
  var number: FieldNumber;
  var f: Row;
  begin
    if !SHORT_FIELDS then
      upstream[x].sent := 0;
    end;
    if !isundefined(upstream[x].number) then
      number := upstream[x].number;
      upstream[x].number := (number + 1) % FIELDS;
    end;

    if front[x].mode != RUN then
      if front[x].starts = FIELDS / 2 + 1 then
        error "resync: more field starts than half the numbering before both streams run";
      end;
      front[x].starts := front[x].starts + 1;
    end;

    switch front[x].mode
    case DISCARD:
      front[x].mode := HOLD;
      front[x].taken := number;
      compare_fields();
    case RUN:
      -- an early field start closes the field, then opens the next one
      if front[x].pos < ROWS then
        f := wrap(front[x].base + ROWS - 1);
        if f != front[x].final then
          front[x].final := f;
          front[x].pending := MARKER;
        end;
      end;
      front[x].opening := true;
    else
      error "field start taken while holding";
    end;
  end;

  rule "open field"
    front[x].mode = RUN & front[x].opening & front[x].pending = NOTHING
    & band_free(wrap(front[x].base + ROWS))
  ==>
  begin
    front[x].opening := false;
    front[x].base := wrap(front[x].base + ROWS);
    front[x].pos := 0;
  end;

  rule "row end"
    front[x].mode = RUN & front[x].pending = NOTHING & front[x].row_end
  ==>
  var f: Row;
  begin
    if front[x].pos = ROWS then
      f := wrap(front[x].base + ROWS - 1);
    else
      f := wrap(front[x].base + front[x].pos - 1 - REACH);
      if design(f, front[x].final) <= 0 then
        f := front[x].final;
      end;
    end;
    front[x].row_end := false;
    if f != front[x].final then
      front[x].final := f;
      front[x].pending := MARKER;
    end;
  end;

  rule "send request"
    front[x].pending = REQUEST
    & queue[x][front[x].stripe].count < QUEUE
  ==>
  var s: Stripe;
  begin
    s := front[x].stripe;
    push(queue[x][s], UPDATE, front[x].target);
    front[x].pending := NOTHING;
    undefine front[x].target;
    undefine front[x].stripe;
  end;

  rule "send marker"
    front[x].pending = MARKER
    & forall s: Stripe do queue[x][s].count < QUEUE endforall
  ==>
  begin
    for s: Stripe do
      push(queue[x][s], MARK, front[x].final);
    end;
    front[x].pending := NOTHING;
  end;

end;

-- stripe lanes: crossbar issue, lane input and pipeline as one step
ruleset x: Source do
ruleset s: Stripe do
rule "lane write"
  queue[x][s].count > 0
==>
var m: Message;
var begun: Row;
begin
  m := queue[x][s].entry[0];
  for i: 0..QUEUE-1 do
    if i < QUEUE - 1 then
      queue[x][s].entry[i] := queue[x][s].entry[i + 1];
    end;
  end;
  undefine queue[x][s].entry[QUEUE - 1];
  queue[x][s].count := queue[x][s].count - 1;

  if m.kind = UPDATE then
    if truth(m.row, stripe[s].final[x]) <= 0 then
      error "order: request behind a marker that made its row final";
    end;
    if truth(m.row, wrap(stripe[s].row - 1)) >= BAND then
      error "ownership: request lands in a band row that holds an older row";
    end;
    if stripe[s].phase > 0 then
      begun := stripe[s].row;
    else
      begun := wrap(stripe[s].row - 1);
    end;
    if truth(m.row, begun) <= 0
       | (truth(m.row, begun) = 1 & m.row % ROWS != 0) then
      error "data: request reaches a row whose readout has begun";
    end;
  else
    if truth(m.row, stripe[s].final[x]) <= 0 then
      error "order: final row moves back";
    end;
    stripe[s].final[x] := m.row;
  end;
end;
end;
end;

-- readout
ruleset s: Stripe do

  rule "edges"
    stripe[s].phase = 0 & readable(s)
    & stripe[s].credit = COLLECT
  ==>
  begin
    if s > 0 then
      if !isundefined(stripe[s - 1].east) then
        error "data: edge row overwritten before use";
      end;
      stripe[s - 1].east := stripe[s].row;
    end;
    if s < STRIPES - 1 then
      if !isundefined(stripe[s + 1].west) then
        error "data: edge row overwritten before use";
      end;
      stripe[s + 1].west := stripe[s].row;
    end;
    stripe[s].phase := 1;
  end;

  rule "beat"
    stripe[s].phase > 0 & stripe[s].credit > 0
    & (stripe[s].phase != 1 | s = 0 | !isundefined(stripe[s].west))
    & (stripe[s].phase != PAIRS | s = STRIPES - 1 | !isundefined(stripe[s].east))
  ==>
  begin
    if stripe[s].phase = 1 & s > 0 then
      if stripe[s].west != stripe[s].row then
        error "data: west edge row is not the row read";
      end;
      undefine stripe[s].west;
    end;
    if stripe[s].phase = PAIRS & s < STRIPES - 1 then
      if stripe[s].east != stripe[s].row then
        error "data: east edge row is not the row read";
      end;
      undefine stripe[s].east;
    end;

    stripe[s].credit := stripe[s].credit - 1;
    stripe[s].held := stripe[s].held + 1;
    if stripe[s].phase = PAIRS then
      stripe[s].row := wrap(stripe[s].row + 1);
      stripe[s].phase := 0;
    else
      stripe[s].phase := stripe[s].phase + 1;
    end;
  end;

  rule "collector credit"
    stripe[s].credit + stripe[s].held < COLLECT
  ==>
  begin
    stripe[s].credit := stripe[s].credit + 1;
  end;

end;

-- collector in strict rotation
rule "collect"
  stripe[collector.turn].held > 0
==>
var s: Stripe;
var made: Wide;
var head: Wide;
begin
  s := collector.turn;
  if stripe[s].phase > 0 then
    made := stripe[s].row * PAIRS + stripe[s].phase - 1;
  else
    made := stripe[s].row * PAIRS;
  end;
  head := (made - stripe[s].held + GHOST * PAIRS) % (GHOST * PAIRS);
  if head != collector.row * PAIRS + collector.pair then
    error "order: beat out of rotation";
  end;
  stripe[s].held := stripe[s].held - 1;

  if collector.turn = STRIPES - 1 then
    collector.turn := 0;
    if collector.pair = PAIRS - 1 then
      collector.pair := 0;
      collector.row := wrap(collector.row + 1);
      normalise();
    else
      collector.pair := collector.pair + 1;
    end;
  else
    collector.turn := collector.turn + 1;
  end;
end;

-- the range of final_ahead holds: no final row is more than FINAL_BEHIND
-- rows behind, or more than MODULUS - 3 rows ahead of, the row needed
invariant "range: final row outside the range of its compare"
  forall s: Stripe do
    forall x: Source do
      truth(stripe[s].final[x], needed(s)) >= -FINAL_BEHIND
      & truth(stripe[s].final[x], needed(s)) <= MODULUS - 1 - FINAL_BEHIND
    endforall
  endforall;

-- every field taken whole has left and nothing is in flight
function quiet(): boolean;
var next: Row;
begin
  if front[0].mode != RUN then
    for x: Source do
      if front[x].mode = RUN then return false; end;
    end;
    if front[0].mode = HOLD & front[1].mode = HOLD then return false; end;
    return collector.row = 0 & collector.pair = 0 & collector.turn = 0;
  end;
  for x: Source do
    if front[x].mode != RUN | front[x].pos != ROWS | front[x].opening
       | front[x].pending != NOTHING | front[x].row_end then
      return false;
    end;
    if front[x].base != front[0].base then return false; end;
    for s: Stripe do
      if queue[x][s].count != 0 then
        return false;
      end;
    end;
  end;
  next := wrap(front[0].base + ROWS);
  for s: Stripe do
    if stripe[s].row != next | stripe[s].phase != 0 | stripe[s].held != 0
       | stripe[s].credit != COLLECT then
      return false;
    end;
  end;
  return collector.row = next & collector.pair = 0 & collector.turn = 0;
end;

-- the sources may stop at any time; they then finish the field that each
-- front end has open and catch up to the other stream, and send nothing else
rule "sources stop"
  !stopped
==>
begin
  stopped := true;
end;

-- with the sources stopped every path is finite, so the verifier's check for
-- a state without a successor finds any state that cannot drain
rule "drained"
  stopped & quiet()
==>
begin
end;
