-- Towanda-TRENC dictionary stages 4 to 7

const
  SETS: 2;
  WAYS: 2;
  KEYS: 4;
  DATA_WINDOW: 3;
  STATE_WINDOW: 2;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  -- KEYS stands for power-on contents, equal to no key
  word_t: 0..KEYS;
  age_t: 1..3;
  operation_t: enum { NONE, SEGMENT, FLUSH };
  outcome_t: enum { IDLE, HIT, INSERT, FLUSHED };
  request_t: record
    operation: operation_t;
    key: key_t;
  end;
  decision_t: record
    outcome: outcome_t;
    row: set_t;
    way: way_t;
    key: key_t;
  end;
  read_t: record
    request: request_t;
    data: array [way_t] of word_t;
  end;
  history_t: array [age_t] of decision_t;
  compare_t: record
    request: request_t;
    data: array [way_t] of word_t;
    valid: array [way_t] of boolean;
    pointer: way_t;
  end;

var
  -- macros and flops
  memory: array [way_t] of array [set_t] of word_t;
  valid: array [set_t] of array [way_t] of boolean;
  pointer: array [set_t] of way_t;

  -- pipeline registers
  stage4: request_t;
  stage5: read_t;
  stage6: compare_t;
  recent: history_t;

  -- sequential table that every decision is held to
  table_valid: array [set_t] of array [way_t] of boolean;
  table_data: array [set_t] of array [way_t] of key_t;
  table_pointer: array [set_t] of way_t;

-- Every key but the last shares set 0, so set 0 overflows its ways.
function row_of(key: key_t): set_t;
begin
  if key = KEYS - 1 then
    return SETS - 1;
  end;
  return 0;
end;

function next_way(way: way_t): way_t;
begin
  if way = WAYS - 1 then
    return 0;
  end;
  return way + 1;
end;

-- Stage 6 decision with the pending-insert bypass

function decide(compare: compare_t; pending: history_t): decision_t;
var
  decision: decision_t;
  row: set_t;
  seen_valid: array [way_t] of boolean;
  seen_pointer: way_t;
  bypass: array [way_t] of boolean;
  bypass_key: array [way_t] of key_t;
  found: boolean;
begin
  undefine decision;
  if compare.request.operation = NONE then
    decision.outcome := IDLE;
    return decision;
  end;
  if compare.request.operation = FLUSH then
    decision.outcome := FLUSHED;
    return decision;
  end;
  row := row_of(compare.request.key);

  -- correct valid and pointer for the newest decisions, oldest first
  seen_valid := compare.valid;
  seen_pointer := compare.pointer;
  for age := STATE_WINDOW to 1 by -1 do
    if pending[age].outcome = FLUSHED then
      for w: way_t do
        seen_valid[w] := false;
      end;
      seen_pointer := 0;
    elsif pending[age].outcome = INSERT & pending[age].row = row then
      seen_valid[pending[age].way] := true;
      seen_pointer := next_way(pending[age].way);
    end;
  end;

  -- compare with pending inserts, newest last, and mask the ways they overwrite
  for w: way_t do
    bypass[w] := false;
    undefine bypass_key[w];
  end;
  for age := DATA_WINDOW to 1 by -1 do
    if pending[age].outcome = FLUSHED then
      for w: way_t do
        bypass[w] := false;
        undefine bypass_key[w];
      end;
    elsif pending[age].outcome = INSERT & pending[age].row = row then
      bypass[pending[age].way] := true;
      bypass_key[pending[age].way] := pending[age].key;
    end;
  end;

  found := false;
  for w: way_t do
    if !found then
      if bypass[w] then
        found := bypass_key[w] = compare.request.key;
      else
        found := seen_valid[w] & compare.data[w] = compare.request.key;
      end;
      if found then
        decision.way := w;
      end;
    end;
  end;
  decision.row := row;
  decision.key := compare.request.key;
  if found then
    decision.outcome := HIT;
  else
    decision.outcome := INSERT;
    decision.way := seen_pointer;
  end;
  return decision;
end;

-- Sequential reference

procedure check_and_apply(decision: decision_t);
var
  expected_way: way_t;
  hit: boolean;
begin
  if decision.outcome = FLUSHED then
    for s: set_t do
      for w: way_t do
        table_valid[s][w] := false;
        undefine table_data[s][w];
      end;
      table_pointer[s] := 0;
    end;
  elsif decision.outcome = HIT | decision.outcome = INSERT then
    hit := false;
    for w: way_t do
      if !hit & table_valid[decision.row][w] & table_data[decision.row][w] = decision.key then
        hit := true;
        expected_way := w;
      end;
    end;
    if hit then
      if decision.outcome != HIT then
        error "miss where the sequential table hits";
      end;
      if decision.way != expected_way then
        error "hit on the wrong way";
      end;
    else
      if decision.outcome != INSERT then
        error "hit where the sequential table misses";
      end;
      if decision.way != table_pointer[decision.row] then
        error "insert into a way other than the pointer's";
      end;
      table_data[decision.row][decision.way] := decision.key;
      table_valid[decision.row][decision.way] := true;
      table_pointer[decision.row] := next_way(decision.way);
    end;
  end;
end;

ruleset contents: word_t do
  startstate "reset"
    for w: way_t do
      for s: set_t do
        memory[w][s] := contents;
      end;
    end;
    for s: set_t do
      for w: way_t do
        valid[s][w] := false;
        table_valid[s][w] := false;
        undefine table_data[s][w];
      end;
      pointer[s] := 0;
      table_pointer[s] := 0;
    end;
    undefine stage4;
    stage4.operation := NONE;
    undefine stage5;
    stage5.request.operation := NONE;
    undefine stage6;
    stage6.request.operation := NONE;
    for age: age_t do
      undefine recent[age];
      recent[age].outcome := IDLE;
    end;
  end;
end;

-- One clk_core cycle with the queue head issuing the next request

ruleset operation: operation_t; key: key_t do
  rule "cycle"
    operation = SEGMENT | key = 0
  ==>
  var
    decision: decision_t;
    next5: read_t;
    next6: compare_t;
    row: set_t;
  begin
    -- stage 6 decision, held to the sequential table
    decision := decide(stage6, recent);
    check_and_apply(decision);

    -- stage 5 registers read data with valid and pointer as the flops hold them now
    undefine next6;
    next6.request := stage5.request;
    if stage5.request.operation = SEGMENT then
      row := row_of(stage5.request.key);
      next6.data := stage5.data;
      next6.valid := valid[row];
      next6.pointer := pointer[row];
    end;

    -- stage 4 reads the macros before this edge's write
    undefine next5;
    next5.request := stage4;
    if stage4.operation = SEGMENT then
      row := row_of(stage4.key);
      for w: way_t do
        next5.data[w] := memory[w][row];
      end;
    end;

    -- stage 7 writes the insert, valid and pointer
    alias writing: recent[1] do
      if writing.outcome = INSERT then
        memory[writing.way][writing.row] := writing.key;
        valid[writing.row][writing.way] := true;
        pointer[writing.row] := next_way(writing.way);
      elsif writing.outcome = FLUSHED then
        for s: set_t do
          for w: way_t do
            valid[s][w] := false;
          end;
          pointer[s] := 0;
        end;
      end;
    end;

    -- advance the pipeline
    recent[3] := recent[2];
    recent[2] := recent[1];
    recent[1] := decision;
    stage6 := next6;
    stage5 := next5;
    undefine stage4;
    stage4.operation := operation;
    if operation = SEGMENT then
      stage4.key := key;
    end;
  end;
end;

-- Flops agree with the sequential table once no decision waits in stage 7

invariant "flops match the sequential table"
  (recent[1].outcome = IDLE | recent[1].outcome = HIT) ->
  forall s: set_t do
    table_pointer[s] = pointer[s] &
    forall w: way_t do
      table_valid[s][w] = valid[s][w] &
      (valid[s][w] -> memory[w][s] = table_data[s][w])
    end
  end;
