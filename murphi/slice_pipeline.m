const
  INDICES: 2;
  VALUES: 2;              -- context contents, counted modulo this
  WB_ENTRIES: 6;
  CQ_DEPTH: 5;
  STALL_LIMIT: 8;         -- cycles a request may wait in I for the buffer before we call it a deadlock

  SCHEDULE: 0;            -- 0 any arrivals, else one request every SCHEDULE cycles to a new index
  RUN_CYCLES: 60;         -- length of a scheduled run

  FAULT: 0;
  FAULT_NO_RESERVATION: 1;
  FAULT_NO_DIRTY: 2;
  FAULT_EARLY_RELEASE: 3;
  FAULT_NO_OWN_FORWARD: 4;
  FAULT_NO_CQ_RESERVATION: 5;

type
  index_t: 0..INDICES-1;
  value_t: 0..VALUES-1;
  entry_t: 0..WB_ENTRIES-1;
  kind_t: enum { NONE, READ, WRITE };

  operation_t: record
    kind: kind_t;
    index: index_t;
    value: value_t;       -- write data, or the value a read must see (from the reference)
    data: value_t;        -- read data, from stage R on
    reports: boolean;     -- the request queues a completion record
  end;

  wb_entry_t: record
    valid: boolean;
    index: index_t;
    value: value_t;
    dirty: boolean;       -- contents newer than the last write issued
    written: boolean;     -- a write has been issued
    hold: 0..2;           -- cycles until the last write and the reads issued before it are done
  end;

var
  -- PIPELINE
  stage_i: operation_t;
  stage_a: operation_t;
  stage_s: operation_t;
  stage_r: operation_t;
  stage_m: operation_t;
  result_valid: boolean;
  result_index: index_t;
  result_value: value_t;

  -- TABLES
  sram: array [index_t] of value_t;
  wb: array [entry_t] of wb_entry_t;
  cq_count: 0..CQ_DEPTH;

  -- CHECKING
  reference: array [index_t] of value_t;
  stall: 0..STALL_LIMIT;
  cycle: 0..RUN_CYCLES;
  next_index: index_t;

-- HELPERS

function holds(o: operation_t; x: index_t): boolean;
begin
  return o.kind = READ & o.index = x;
end;

function in_flight(x: index_t): boolean;
begin
  return holds(stage_a, x) | holds(stage_s, x) | holds(stage_r, x) | holds(stage_m, x)
         | (result_valid & result_index = x);
end;

function buffered(x: index_t): boolean;
begin
  return exists e: entry_t do wb[e].valid & wb[e].index = x end;
end;

-- An index holds one entry from the read that reserves it until the entry leaves.
function reserved_with(x: index_t): 0..INDICES;
var total: 0..INDICES;
begin
  total := 0;
  for y: index_t do
    if y = x | in_flight(y) | buffered(y) then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Every read may end in a record, so each one holds a slot until it leaves M.
function reads_in_flight(): 0..4;
var total: 0..4;
begin
  total := 0;
  if stage_a.kind = READ then total := total + 1; end;
  if stage_s.kind = READ then total := total + 1; end;
  if stage_r.kind = READ then total := total + 1; end;
  if stage_m.kind = READ then total := total + 1; end;
  return total;
end;

function read_can_issue(): boolean;
begin
  if stage_i.kind != READ then
    return false;
  end;
  if FAULT != FAULT_NO_CQ_RESERVATION & cq_count + reads_in_flight() + 1 > CQ_DEPTH then
    return false;
  end;
  if FAULT != FAULT_NO_RESERVATION & reserved_with(stage_i.index) > WB_ENTRIES then
    return false;
  end;
  return true;
end;

-- A write issued now reaches the SRAM in two cycles. A read now in A reads the old contents and
-- leaves M one cycle after that, so the entry stays one cycle longer.
function write_hold(): 0..2;
begin
  if stage_a.kind = READ & FAULT != FAULT_EARLY_RELEASE then
    return 2;
  end;
  return 1;
end;

procedure empty(var o: operation_t);
begin
  o.kind := NONE;
  undefine o.index;
  undefine o.value;
  undefine o.data;
  undefine o.reports;
end;

-- CLOCK

procedure clock(arrival: boolean; index: index_t; reports: boolean; credit: boolean);
var next_a: operation_t;
var input: value_t;
var merged: boolean;
var write_entry: 0..WB_ENTRIES;
var issue_read: boolean;
var new_wb: array [entry_t] of wb_entry_t;
var found: boolean;
var releasable: boolean;
var cq_full: boolean;
begin
  new_wb := wb;
  cq_full := cq_count + reads_in_flight() + 1 > CQ_DEPTH;

  -- stage A choice
  empty(next_a);
  issue_read := read_can_issue();
  write_entry := WB_ENTRIES;
  if issue_read then
    next_a := stage_i;
  else
    for f: entry_t do
      if write_entry = WB_ENTRIES & wb[f].valid & wb[f].dirty then
        write_entry := f;
      end;
    end;
    if write_entry < WB_ENTRIES then
      next_a.kind := WRITE;
      next_a.index := wb[write_entry].index;
      next_a.value := wb[write_entry].value;
      next_a.reports := false;
      new_wb[write_entry].dirty := false;
      new_wb[write_entry].written := true;
      new_wb[write_entry].hold := write_hold();
    end;
  end;

  -- stage M merge
  if stage_m.kind = READ then
    if FAULT != FAULT_NO_OWN_FORWARD & result_valid & result_index = stage_m.index then
      input := result_value;
    else
      found := false;
      for f: entry_t do
        if !found & wb[f].valid & wb[f].index = stage_m.index then
          input := wb[f].value;
          found := true;
        end;
      end;
      if !found then
        input := stage_m.data;
      end;
    end;
    assert input = stage_m.value "request does not see an earlier request to its index";
    if stage_m.reports then
      assert cq_count < CQ_DEPTH "completion queue overflow";
      cq_count := cq_count + 1;
    end;
  end;

  -- write-back from the result register
  if result_valid then
    merged := false;
    for f: entry_t do
      if !merged & new_wb[f].valid & new_wb[f].index = result_index then
        new_wb[f].value := result_value;
        new_wb[f].dirty := true;
        merged := true;
      end;
    end;
    for f: entry_t do
      if !merged & !wb[f].valid then
        new_wb[f].valid := true;
        new_wb[f].index := result_index;
        new_wb[f].value := result_value;
        new_wb[f].dirty := true;
        new_wb[f].written := false;
        new_wb[f].hold := 0;
        merged := true;
      end;
    end;
    assert merged "write-back buffer overflow, merge result lost";
  end;

  -- entry release
  for f: entry_t do
    if wb[f].valid & write_entry != f then
      if FAULT = FAULT_NO_DIRTY then
        releasable := wb[f].written & wb[f].hold = 0;
      else
        releasable := !new_wb[f].dirty & wb[f].hold = 0;
      end;
      if releasable then
        undefine new_wb[f];
        new_wb[f].valid := false;
      elsif wb[f].hold > 0 then
        new_wb[f].hold := wb[f].hold - 1;
      end;
    end;
  end;

  -- result register
  if stage_m.kind = READ then
    result_valid := true;
    result_index := stage_m.index;
    result_value := (input + 1) % VALUES;
  else
    result_valid := false;
    undefine result_index;
    undefine result_value;
  end;

  -- stages S to M
  stage_m := stage_r;
  stage_r := stage_s;
  if stage_r.kind = WRITE then
    sram[stage_r.index] := stage_r.value;
  elsif stage_r.kind = READ then
    stage_r.data := sram[stage_r.index];
  end;
  stage_s := stage_a;
  stage_a := next_a;
  wb := new_wb;

  if credit & cq_count > 0 then
    cq_count := cq_count - 1;
  end;

  -- stage I intake
  if issue_read then
    empty(stage_i);
    stall := 0;
  elsif stage_i.kind = READ & !cq_full then
    assert stall < STALL_LIMIT "request waits in stage I without end";
    stall := stall + 1;
  end;
  if stage_i.kind = NONE & arrival then
    stage_i.kind := READ;
    stage_i.index := index;
    stage_i.value := reference[index];
    stage_i.reports := reports;
    reference[index] := (reference[index] + 1) % VALUES;
  end;
end;

-- RULES

ruleset arrival: boolean; index: index_t; reports: boolean; credit: boolean do
  rule "clock"
    SCHEDULE = 0 & (arrival | (index = 0 & !reports))
  ==>
  begin
    clock(arrival, index, reports, credit);
  end;
end;

rule "clock with scheduled arrivals"
  SCHEDULE > 0 & cycle < RUN_CYCLES
==>
var arrival: boolean;
begin
  arrival := cycle % SCHEDULE = 0;
  if arrival then
    assert stage_i.kind = NONE | read_can_issue() "scheduled request refused";
  end;
  clock(arrival, next_index, false, true);
  if arrival then
    next_index := (next_index + 1) % INDICES;
  end;
  cycle := cycle + 1;
end;

rule "scheduled run over"
  SCHEDULE > 0 & cycle = RUN_CYCLES
==>
begin
end;

-- START

startstate
begin
  empty(stage_i);
  empty(stage_a);
  empty(stage_s);
  empty(stage_r);
  empty(stage_m);
  result_valid := false;
  undefine result_index;
  undefine result_value;
  for x: index_t do
    sram[x] := 0;
    reference[x] := 0;
  end;
  for e: entry_t do
    undefine wb[e];
    wb[e].valid := false;
  end;
  cq_count := 0;
  stall := 0;
  cycle := 0;
  next_index := 0;
end;
