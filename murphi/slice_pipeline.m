const
  INDICES: 3;
  VALUES: 2;              -- context contents, counted modulo this
  WB_ENTRIES: 5;
  RECORDS: 1;             -- 0 leaves out the completion queue, whose stalls add no new order of requests
  CQ_DEPTH: 5;
  STALL_LIMIT: 8;         -- cycles a request may wait at the head with a slot free before we call it a deadlock

  SCHEDULE: 0;            -- 0 any arrivals, else a new index every SCHEDULE cycles
  REPEATS: 0;             -- 1 spaces new indices at least SCHEDULE cycles apart and repeats the last one in between

  FAULT: 0;
  FAULT_VICTIM_BUSY: 1;
  FAULT_VICTIM_DIRTY: 2;
  FAULT_NO_RESULT_FORWARD: 3;
  FAULT_NO_OWN_FORWARD: 4;
  FAULT_NO_CQ_RESERVATION: 5;

type
  index_t: scalarset(INDICES);
  value_t: 0..VALUES-1;
  entry_t: 0..WB_ENTRIES-1;
  choice_t: 0..WB_ENTRIES;   -- WB_ENTRIES for none
  memory_kind_t: enum { IDLE, READ, WRITE };

  request_t: record
    valid: boolean;
    read: boolean;        -- missed at A and reads the memory
    entry: entry_t;
    index: index_t;
    expected: value_t;    -- what the request must find, from the reference at arrival
    changes: boolean;     -- the merge changes the word (false for a duplicate or a drop)
    reports: boolean;     -- the request queues a completion record
    data: value_t;        -- read data in R, operand in M, result in W
  end;

  memory_t: record
    kind: memory_kind_t;
    index: index_t;
    data: value_t;
  end;

  wb_entry_t: record
    in_use: boolean;      -- holds a tag, kept after the write-back until a read takes the entry
    tag: index_t;
    dirty: boolean;
    data: value_t;
  end;

var
  -- PIPELINE
  head: request_t;
  stage_s: request_t;
  stage_r: request_t;
  stage_m: request_t;
  stage_w: request_t;
  memory: memory_t;       -- operation in the registers beside the macros

  -- TABLES
  sram: array [index_t] of value_t;
  wb: array [entry_t] of wb_entry_t;
  cq_fill: 0..CQ_DEPTH;

  -- CHECKING
  reference: array [index_t] of value_t;
  stall: 0..STALL_LIMIT;

  -- SCHEDULE
  since_new: 1..SCHEDULE+1;   -- cycles since the last new index, saturating
  last_index: index_t;

-- HELPERS

procedure empty(var o: request_t);
begin
  undefine o;
  o.valid := false;
end;

function busy(e: entry_t): boolean;
begin
  return (stage_s.valid & stage_s.entry = e) | (stage_r.valid & stage_r.entry = e)
         | (stage_m.valid & stage_m.entry = e) | (stage_w.valid & stage_w.entry = e);
end;

function in_flight(): 0..4;
var total: 0..4;
begin
  total := 0;
  if stage_s.valid then total := total + 1; end;
  if stage_r.valid then total := total + 1; end;
  if stage_m.valid then total := total + 1; end;
  if stage_w.valid then total := total + 1; end;
  return total;
end;

function hit_entry(x: index_t): choice_t;
var found: choice_t;
begin
  found := WB_ENTRIES;
  for e: entry_t do
    if found = WB_ENTRIES & wb[e].in_use then
      if wb[e].tag = x then
        found := e;
      end;
    end;
  end;
  return found;
end;

function victim(e: entry_t): boolean;
begin
  if !wb[e].in_use then
    return true;
  end;
  return (!wb[e].dirty | FAULT = FAULT_VICTIM_DIRTY) & (!busy(e) | FAULT = FAULT_VICTIM_BUSY);
end;

function lowest_victim(): choice_t;
var found: choice_t;
begin
  found := WB_ENTRIES;
  for e: entry_t do
    if found = WB_ENTRIES & victim(e) then
      found := e;
    end;
  end;
  return found;
end;

function write_candidate(): choice_t;
var found: choice_t;
begin
  found := WB_ENTRIES;
  for e: entry_t do
    if found = WB_ENTRIES & wb[e].in_use then
      if wb[e].dirty & !busy(e) then
        found := e;
      end;
    end;
  end;
  return found;
end;

-- Every request in S to W holds a completion queue slot until it leaves W.
function slot_free(): boolean;
begin
  return FAULT = FAULT_NO_CQ_RESERVATION | cq_fill + in_flight() < CQ_DEPTH;
end;

function can_issue(): boolean;
begin
  return head.valid & slot_free() & (hit_entry(head.index) < WB_ENTRIES | lowest_victim() < WB_ENTRIES);
end;

-- CLOCK

procedure clock(arrival: boolean; x: index_t; changes: boolean; reports: boolean; credit: boolean);
var issue: boolean;
var issue_read: boolean;
var issue_entry: choice_t;
var write_entry: choice_t;
var operand: value_t;
var own_next: boolean;
var from_result: boolean;
var next_wb: array [entry_t] of wb_entry_t;
var next_memory: memory_t;
var next_s: request_t;
var next_r: request_t;
var next_m: request_t;
var next_w: request_t;
var free: boolean;
begin
  next_wb := wb;
  free := slot_free();

  -- STAGE A
  issue := can_issue();
  issue_read := false;
  issue_entry := WB_ENTRIES;
  if issue then
    issue_entry := hit_entry(head.index);
    if issue_entry = WB_ENTRIES then
      issue_read := true;
      issue_entry := lowest_victim();
    end;
  end;

  write_entry := WB_ENTRIES;
  if !issue_read then
    write_entry := write_candidate();
  end;

  undefine next_memory;
  next_memory.kind := IDLE;
  if issue_read then
    next_memory.kind := READ;
    next_memory.index := head.index;
    next_wb[issue_entry].in_use := true;
    next_wb[issue_entry].tag := head.index;
    next_wb[issue_entry].dirty := false;
    undefine next_wb[issue_entry].data;
  elsif write_entry < WB_ENTRIES then
    next_memory.kind := WRITE;
    next_memory.index := wb[write_entry].tag;
    next_memory.data := wb[write_entry].data;
    next_wb[write_entry].dirty := false;
  end;

  empty(next_s);
  if issue then
    next_s := head;
    next_s.read := issue_read;
    next_s.entry := issue_entry;
  end;

  -- STAGE S, THE MEMORY ACCESS
  next_r := stage_s;
  if memory.kind = WRITE then
    sram[memory.index] := memory.data;
  elsif memory.kind = READ then
    assert stage_s.valid & stage_s.read & stage_s.index = memory.index "read without its request";
    next_r.data := sram[memory.index];
  end;

  -- STAGE R, FORWARDING
  next_m := stage_r;
  if stage_r.valid then
    own_next := FAULT != FAULT_NO_OWN_FORWARD & stage_m.valid & stage_m.entry = stage_r.entry;
    from_result := FAULT != FAULT_NO_RESULT_FORWARD & !own_next & stage_w.valid & stage_w.entry = stage_r.entry;
    if stage_r.read then
      assert !(stage_m.valid & stage_m.entry = stage_r.entry)
             & !(stage_w.valid & stage_w.entry = stage_r.entry) "read with an older request of its entry in flight";
      operand := stage_r.data;
    elsif own_next then
      if stage_m.changes then
        operand := (stage_m.data + 1) % VALUES;
      else
        operand := stage_m.data;
      end;
    elsif from_result then
      operand := stage_w.data;
    else
      operand := wb[stage_r.entry].data;
    end;
    next_m.data := operand;
  end;

  -- STAGE M, MERGE
  next_w := stage_m;
  if stage_m.valid then
    assert stage_m.data = stage_m.expected "request does not see an earlier request to its index";
    if stage_m.changes then
      next_w.data := (stage_m.data + 1) % VALUES;
    end;
  end;

  -- STAGE W, LANDING AND RECORD
  if credit & cq_fill > 0 then
    cq_fill := cq_fill - 1;
  end;
  if stage_w.valid then
    assert wb[stage_w.entry].in_use & wb[stage_w.entry].tag = stage_w.index "result lands in an entry of another index";
    next_wb[stage_w.entry].data := stage_w.data;
    if stage_w.changes then
      next_wb[stage_w.entry].dirty := true;
    end;
    if stage_w.reports then
      assert cq_fill < CQ_DEPTH "completion queue overflow";
      cq_fill := cq_fill + 1;
    end;
  end;

  -- REGISTERS
  stage_s := next_s;
  stage_r := next_r;
  stage_m := next_m;
  stage_w := next_w;
  memory := next_memory;
  wb := next_wb;

  -- HEAD OF THE QUEUE
  if issue then
    empty(head);
    stall := 0;
  elsif head.valid & free then
    assert stall < STALL_LIMIT "request waits at the head without end";
    stall := stall + 1;
  end;
  if !head.valid & arrival then
    head.valid := true;
    head.index := x;
    head.expected := reference[x];
    head.changes := changes;
    head.reports := reports;
    if changes then
      reference[x] := (reference[x] + 1) % VALUES;
    end;
  end;
end;

-- RULES

ruleset x: index_t; arrival: boolean; changes: boolean; reports: boolean; credit: boolean do
  rule "clock"
    SCHEDULE = 0 & (arrival & (!head.valid | can_issue()) | !arrival & changes & !reports)
    & (RECORDS = 1 | !reports & !credit)
  ==>
  begin
    clock(arrival, x, changes, reports, credit);
  end;
end;

-- Scheduled runs offer requests that never queue a record. A new index is one that
-- no entry holds, so every new request reads the memory and needs a write-back.
ruleset x: index_t; kind: 0..2 do
  rule "scheduled clock"
    SCHEDULE > 0
    & (kind != 0 | REPEATS = 1 | since_new < SCHEDULE)
    & (kind != 1 | since_new >= SCHEDULE & hit_entry(x) = WB_ENTRIES & !(head.valid & head.index = x))
    & (kind != 2 | REPEATS = 1 & !isundefined(last_index) & x = last_index)
  ==>
  begin
    if kind != 0 then
      assert !head.valid | can_issue() "scheduled request refused";
    end;
    clock(kind != 0, x, true, false, true);
    if kind = 1 then
      since_new := 1;
    elsif since_new <= SCHEDULE then
      since_new := since_new + 1;
    end;
    if kind != 0 then
      last_index := x;
    end;
  end;
end;

-- START

startstate
begin
  empty(head);
  empty(stage_s);
  empty(stage_r);
  empty(stage_m);
  empty(stage_w);
  undefine memory;
  memory.kind := IDLE;
  for x: index_t do
    sram[x] := 0;
    reference[x] := 0;
  end;
  for e: entry_t do
    undefine wb[e];
    wb[e].in_use := false;
    wb[e].dirty := false;
  end;
  cq_fill := 0;
  stall := 0;
  since_new := SCHEDULE + 1;
  undefine last_index;
end;
