-- targets 0 to 3 are the entries of one band row (bank = target / 2,
-- half = target % 2); targets 4 and 5 stand for a word of another row in
-- bank 0 and bank 1, whose data the model does not follow
const
  ENTRIES: 4;
  TARGETS: 6;
  RECORDS: 3;

type
  Bank: 0..1;
  Half: 0..1;
  Entry: 0..ENTRIES-1;
  Target: 0..TARGETS-1;
  Value: 0..RECORDS;
  Kind: enum { REQUEST, MARKER };
  Epoch: enum { OPEN, CLOSED, FINAL, CLEARING };
  Word: array [Half] of Value;

  Item: record
    kind: Kind;
    target: Target;
    rec: Value;
  end;

  StageI: record
    valid: boolean;
    item: Item;
  end;

  StageR: record
    valid: boolean;
    item: Item;
    data: Word;
    flag: boolean;
    word_match: boolean;
    entry_match: boolean;
  end;

  StageW: record
    valid: boolean;
    item: Item;
    data: Word;
  end;

var
  bank: array [Bank] of Word;
  flag: array [Entry] of boolean;
  expected: array [Entry] of Value;
  stage_i: StageI;
  stage_r: StageR;
  stage_w: StageW;
  epoch: Epoch;
  reads: 0..2;

-- record 1 has the low key, records 2 and 3 share the high key and differ
-- in their vectors, so a tie shows which one stayed
function key(r: Value): Value;
begin
  if r = 0 then
    return 0;
  elsif r = 1 then
    return 1;
  else
    return 2;
  end;
end;

function wins(offered: Value; stored: Value; flagged: boolean): boolean;
begin
  return !flagged | key(offered) > key(stored);
end;

function ours(t: Target): boolean;
begin
  return t < ENTRIES;
end;

function bank_of(t: Target): Bank;
begin
  if t < ENTRIES then
    return t / 2;
  else
    return t - ENTRIES;
  end;
end;

function writes_request(valid: boolean; item: Item): boolean;
begin
  return valid & item.kind = REQUEST;
end;

function bank_busy(used: boolean; b: Bank; wanted: Bank): boolean;
begin
  if used then
    return b = wanted;
  end;
  return false;
end;

function in_flight(e: Entry): boolean;
begin
  return (stage_i.valid & stage_i.item.kind = REQUEST & stage_i.item.target = e)
       | (stage_r.valid & stage_r.item.kind = REQUEST & stage_r.item.target = e)
       | (stage_w.valid & stage_w.item.kind = REQUEST & stage_w.item.target = e);
end;

startstate
  for b: Bank do
    for h: Half do
      bank[b][h] := 0;
    end;
  end;
  for e: Entry do
    flag[e] := false;
    expected[e] := 0;
  end;
  stage_i.valid := false;
  undefine stage_i.item;
  stage_r.valid := false;
  undefine stage_r.item;
  undefine stage_r.data;
  undefine stage_r.flag;
  undefine stage_r.word_match;
  undefine stage_r.entry_match;
  stage_w.valid := false;
  undefine stage_w.item;
  undefine stage_w.data;
  epoch := OPEN;
  reads := 0;
end;

-- one rule is one clock cycle; offer 0 is an empty input, 1 a request and
-- 2 the marker that makes the row final
ruleset offer: 0..2 do
ruleset target: Target do
ruleset rec: 1..RECORDS do
rule "cycle"
  (offer = 0 & target = 0 & rec = 1)
  | (offer = 1 & (ours(target) -> epoch = OPEN) & (!ours(target) -> rec = 1))
  | (offer = 2 & epoch = OPEN & target = 0 & rec = 1)
==>
var w_bank: Bank;
var w_writes: boolean;
var w_word: Word;
var i_leaves: boolean;
var i_bank: Bank;
var i_reads: boolean;
var next_r: StageR;
var next_w: StageW;
var e: Entry;
var h: Half;
var data: Word;
var flagged: boolean;
var was_final: boolean;
begin
  was_final := epoch = FINAL;

  -- stage W
  w_writes := writes_request(stage_w.valid, stage_w.item);
  if w_writes then
    w_bank := bank_of(stage_w.item.target);
    if ours(stage_w.item.target) then
      w_word := stage_w.data;
    end;
  end;

  -- stage R: forward, compare, merge
  next_w.valid := stage_r.valid;
  if stage_r.valid then
    next_w.item := stage_r.item;
    if stage_r.item.kind = REQUEST & ours(stage_r.item.target) then
      data := stage_r.data;
      flagged := stage_r.flag;
      if stage_r.word_match then
        data := w_word;
      end;
      if stage_r.entry_match then
        flagged := true;
      end;
      h := stage_r.item.target % 2;
      if wins(stage_r.item.rec, data[h], flagged) then
        data[h] := stage_r.item.rec;
      end;
      next_w.data := data;
    else
      undefine next_w.data;
    end;
  else
    undefine next_w.item;
    undefine next_w.data;
  end;

  -- stage I: a request waits while W writes its bank
  i_leaves := false;
  i_reads := false;
  undefine next_r;
  next_r.valid := false;
  if stage_i.valid then
    if stage_i.item.kind = MARKER then
      i_leaves := true;
      next_r.valid := true;
      next_r.item := stage_i.item;
    elsif !(w_writes & bank_of(stage_i.item.target) = w_bank) then
      i_leaves := true;
      i_reads := true;
      i_bank := bank_of(stage_i.item.target);
      next_r.valid := true;
      next_r.item := stage_i.item;
      if ours(stage_i.item.target) then
        next_r.data := bank[i_bank];
        next_r.flag := flag[stage_i.item.target];
        next_r.word_match := stage_r.valid & stage_r.item.kind = REQUEST
          & ours(stage_r.item.target)
          & bank_of(stage_r.item.target) = i_bank;
        next_r.entry_match := next_r.word_match
          & stage_r.item.target = stage_i.item.target;
      end;
    end;
  end;

  -- readout reads: flag word, bank 0 word, bank 1 word, each behind I and W
  if was_final then
    if reads = 0 then
      if !i_reads then
        for e2: Entry do
          if flag[e2] != (expected[e2] != 0) then
            error "data: readout reads a flag that disagrees with the offers";
          end;
        end;
        reads := 1;
      end;
    else
      if !bank_busy(i_reads, i_bank, reads - 1) & !bank_busy(w_writes, w_bank, reads - 1) then
        for h2: Half do
          if flag[(reads - 1) * 2 + h2]
             & bank[reads - 1][h2] != expected[(reads - 1) * 2 + h2] then
            error "data: readout reads a record that is not the priority maximum";
          end;
        end;
        if reads = 2 then
          epoch := CLEARING;
          reads := 0;
        else
          reads := reads + 1;
        end;
      end;
    end;
  end;

  -- write at the end of the cycle
  if w_writes & ours(stage_w.item.target) then
    e := stage_w.item.target;
    h := e % 2;
    if bank[w_bank][1 - h] != w_word[1 - h] then
      error "lost update: the write changes the other half of its word";
    end;
    bank[w_bank] := w_word;
    flag[e] := true;
  end;
  if stage_w.valid & stage_w.item.kind = MARKER then
    epoch := FINAL;
  end;

  -- flag clear waits behind the write of stage W
  if epoch = CLEARING & !w_writes then
    for e2: Entry do
      flag[e2] := false;
      expected[e2] := 0;
    end;
    for b: Bank do
      for h2: Half do
        bank[b][h2] := 0;
      end;
    end;
    epoch := OPEN;
  end;

  -- pipeline advance and input
  stage_w := next_w;
  stage_r := next_r;
  if i_leaves then
    stage_i.valid := false;
    undefine stage_i.item;
  end;
  if !stage_i.valid & offer != 0 then
    stage_i.valid := true;
    if offer = 1 then
      stage_i.item.kind := REQUEST;
      stage_i.item.target := target;
      if ours(target) then
        stage_i.item.rec := rec;
        if wins(rec, expected[target], expected[target] != 0) then
          expected[target] := rec;
        end;
      else
        undefine stage_i.item.rec;
      end;
    else
      stage_i.item.kind := MARKER;
      undefine stage_i.item.target;
      undefine stage_i.item.rec;
      epoch := CLOSED;
    end;
  end;
end;
end;
end;
end;

-- an entry with no request in the pipeline holds the priority maximum of
-- every record offered to it, and its flag is set exactly when it has one
invariant "data: stored record is the priority maximum of the offers"
  forall e: Entry do
    in_flight(e) | (flag[e] -> bank[e / 2][e % 2] = expected[e])
  endforall;

invariant "data: flag agrees with content"
  forall e: Entry do
    in_flight(e) | flag[e] = (expected[e] != 0)
  endforall;
