const
  SLICES: 2;              -- one message ID hashed to each slice
  HANDLES: 2;
  LINES: 3;               -- message length of an accepted post
  EXTENTS: 1;
  MAX_PACKET: 2;
  REQUEST_DEPTH: 2;
  STAGED_DEPTH: 2;
  ENGINE_DEPTH: 2;
  RECORD_DEPTH: 2;
  BUDGET: 8;              -- posts and packets that the host and the fabric send in all

  GENERATION_CHECK: 0;    -- 1 for the stale-packet ECO
  STALE_PACKETS: 0;       -- 1 lets the fabric deliver a packet of the previous generation at any time
  DUPLICATE_POST_RACE: 0; -- 1 lets the host post a live message at any time

  FAULT: 0;
  FAULT_RELEASE_WITHOUT_TOKEN: 1;
  FAULT_TOKEN_FOR_REJECT: 2;
  FAULT_VERDICT_ANY_ORDER: 3;
  FAULT_POST_OVERWRITES: 4;
  FAULT_NO_OVERLAP_CHECK: 5;

type
  slice_t: scalarset(SLICES);
  handle_t: scalarset(HANDLES);
  line_t: 0..LINES-1;
  size_t: 1..MAX_PACKET;
  generation_t: 0..1;
  lineset_t: array [line_t] of boolean;

  reason_t: enum { ACCEPT, DUPLICATE, OVERFLOW, IDLE, OUT_OF_RANGE };
  kind_t: enum { COMPLETE, REJECTED_ACTIVE, REJECTED_LENGTH };

  request_t: record
    post: boolean;
    offset: line_t;       -- header
    lines: size_t;        -- header
    length: 0..LINES;     -- post, 0 or LINES
    handle: handle_t;     -- post
    generation: generation_t;
  end;

  packet_t: record
    slice: slice_t;
    offset: line_t;
    lines: size_t;
    generation: generation_t;
  end;

  verdict_t: record
    packet: packet_t;
    reason: reason_t;
    handle: handle_t;
    last: boolean;
  end;

  write_t: record
    packet: packet_t;
    handle: handle_t;
    last: boolean;
  end;

  completion_t: record
    kind: kind_t;
    generation: generation_t;
    handle: handle_t;
  end;

  context_t: record
    active: boolean;
    handle: handle_t;
    generation: generation_t;
    received: lineset_t;
  end;

  host_message_t: record
    live: boolean;
    generation: generation_t;
    handle: handle_t;
    written: array [line_t] of 0..2;
    error_seen: boolean;
    writes_pending: 0..STAGED_DEPTH+ENGINE_DEPTH;
    duplicate_pending: boolean;
    zero_pending: boolean;
  end;

var
  -- SLICES
  requests: array [slice_t] of record
    count: 0..REQUEST_DEPTH;
    entry: array [0..REQUEST_DEPTH-1] of request_t;
  end;
  context: array [slice_t] of context_t;
  verdicts: array [slice_t] of record
    count: 0..STAGED_DEPTH;
    entry: array [0..STAGED_DEPTH-1] of verdict_t;
  end;

  -- PLACEMENT
  staged: record
    count: 0..STAGED_DEPTH;
    entry: array [0..STAGED_DEPTH-1] of packet_t;
  end;
  engine: record
    count: 0..ENGINE_DEPTH;
    entry: array [0..ENGINE_DEPTH-1] of write_t;
  end;
  handle_error: array [handle_t] of boolean;

  -- COMPLETION ARBITER
  records: array [slice_t] of record
    count: 0..RECORD_DEPTH;
    entry: array [0..RECORD_DEPTH-1] of completion_t;
  end;
  tokens: array [slice_t] of record
    count: 0..RECORD_DEPTH;
    faulty: array [0..RECORD_DEPTH-1] of boolean;
  end;

  -- HOST
  host: array [slice_t] of host_message_t;
  budget: 0..BUDGET;

-- HELPERS

function runs(received: lineset_t): 0..LINES;
var total: 0..LINES;
begin
  total := 0;
  for l: line_t do
    if received[l] & (l = 0 | !received[l-1]) then
      total := total + 1;
    end;
  end;
  return total;
end;

function handle_owned(h: handle_t): boolean;
begin
  return exists s: slice_t do host[s].live & host[s].handle = h end;
end;

function complete_records(s: slice_t): 0..RECORD_DEPTH;
var total: 0..RECORD_DEPTH;
begin
  total := 0;
  for i := 0 to RECORD_DEPTH - 1 do
    if i < records[s].count & records[s].entry[i].kind = COMPLETE then
      total := total + 1;
    end;
  end;
  return total;
end;

-- A duplicate post is only sent while it will meet the active context, unless the race is enabled.
function meets_active(s: slice_t): boolean;
var post_ahead: boolean;
var header_ahead: boolean;
begin
  post_ahead := false;
  header_ahead := false;
  for i := 0 to REQUEST_DEPTH - 1 do
    if i < requests[s].count then
      if requests[s].entry[i].post then
        post_ahead := true;
      else
        header_ahead := true;
      end;
    end;
  end;
  return !header_ahead & (context[s].active | post_ahead);
end;

procedure push_request(s: slice_t; r: request_t);
begin
  requests[s].entry[requests[s].count] := r;
  requests[s].count := requests[s].count + 1;
end;

procedure pop_request(s: slice_t);
begin
  for i := 0 to REQUEST_DEPTH - 2 do
    if i + 1 < requests[s].count then
      requests[s].entry[i] := requests[s].entry[i+1];
    end;
  end;
  requests[s].count := requests[s].count - 1;
  undefine requests[s].entry[requests[s].count];
end;

procedure push_verdict(s: slice_t; v: verdict_t);
begin
  assert verdicts[s].count < STAGED_DEPTH "verdict FIFO overflow";
  verdicts[s].entry[verdicts[s].count] := v;
  verdicts[s].count := verdicts[s].count + 1;
end;

procedure pop_verdict(s: slice_t);
begin
  for i := 0 to STAGED_DEPTH - 2 do
    if i + 1 < verdicts[s].count then
      verdicts[s].entry[i] := verdicts[s].entry[i+1];
    end;
  end;
  verdicts[s].count := verdicts[s].count - 1;
  undefine verdicts[s].entry[verdicts[s].count];
end;

procedure push_record(s: slice_t; k: kind_t; r: request_t);
begin
  assert records[s].count < RECORD_DEPTH "record FIFO overflow";
  records[s].entry[records[s].count].kind := k;
  records[s].entry[records[s].count].generation := r.generation;
  if isundefined(r.handle) then
    undefine records[s].entry[records[s].count].handle;
  else
    records[s].entry[records[s].count].handle := r.handle;
  end;
  records[s].count := records[s].count + 1;
end;

procedure pop_record(s: slice_t);
begin
  for i := 0 to RECORD_DEPTH - 2 do
    if i + 1 < records[s].count then
      records[s].entry[i] := records[s].entry[i+1];
    end;
  end;
  records[s].count := records[s].count - 1;
  undefine records[s].entry[records[s].count];
end;

procedure push_token(s: slice_t; e: boolean);
begin
  assert tokens[s].count < complete_records(s) "token without a record waiting for it";
  tokens[s].faulty[tokens[s].count] := e;
  tokens[s].count := tokens[s].count + 1;
end;

procedure pop_token(s: slice_t);
begin
  for i := 0 to RECORD_DEPTH - 2 do
    if i + 1 < tokens[s].count then
      tokens[s].faulty[i] := tokens[s].faulty[i+1];
    end;
  end;
  tokens[s].count := tokens[s].count - 1;
  undefine tokens[s].faulty[tokens[s].count];
end;

-- SLICE REQUESTS

procedure slice_post(s: slice_t; r: request_t);
begin
  if r.length = 0 then
    push_record(s, REJECTED_LENGTH, r);
  elsif context[s].active & FAULT != FAULT_POST_OVERWRITES then
    push_record(s, REJECTED_ACTIVE, r);
  else
    context[s].active := true;
    context[s].handle := r.handle;
    context[s].generation := r.generation;
    for l: line_t do
      context[s].received[l] := false;
    end;
  end;
end;

procedure slice_header(s: slice_t; r: request_t);
var v: verdict_t;
var merged: lineset_t;
var overlap: boolean;
var done: boolean;
var finished: request_t;
begin
  v.packet.slice := s;
  v.packet.offset := r.offset;
  v.packet.lines := r.lines;
  v.packet.generation := r.generation;
  v.last := false;
  undefine v.handle;

  if !context[s].active then
    v.reason := IDLE;
  elsif GENERATION_CHECK = 1 & r.generation != context[s].generation then
    v.reason := DUPLICATE;
  elsif r.offset + r.lines > LINES then
    v.reason := OUT_OF_RANGE;
  else
    merged := context[s].received;
    overlap := false;
    for l: line_t do
      if l >= r.offset & l < r.offset + r.lines then
        overlap := overlap | merged[l];
        merged[l] := true;
      end;
    end;
    if FAULT = FAULT_NO_OVERLAP_CHECK then
      overlap := false;
    end;

    if overlap then
      v.reason := DUPLICATE;
    elsif runs(merged) > EXTENTS then
      v.reason := OVERFLOW;
    else
      v.reason := ACCEPT;
      v.handle := context[s].handle;
      host[s].writes_pending := host[s].writes_pending + 1;
      context[s].received := merged;
      done := forall l: line_t do merged[l] end;
      if done then
        v.last := true;
        finished.generation := context[s].generation;
        finished.handle := context[s].handle;
        push_record(s, COMPLETE, finished);
        context[s].active := false;
        undefine context[s].handle;
        undefine context[s].generation;
        undefine context[s].received;
      end;
    end;
  end;
  push_verdict(s, v);
end;

-- HOST AND FABRIC

ruleset s: slice_t; h: handle_t do
  rule "host posts a message"
    !host[s].live & !handle_owned(h) & requests[s].count < REQUEST_DEPTH
    & budget > 0
  ==>
  var r: request_t;
  begin
    budget := budget - 1;
    host[s].live := true;
    host[s].generation := 1 - host[s].generation;
    host[s].handle := h;
    for l: line_t do
      host[s].written[l] := 0;
    end;
    host[s].error_seen := false;

    r.post := true;
    undefine r.offset;
    undefine r.lines;
    r.length := LINES;
    r.handle := h;
    r.generation := host[s].generation;
    push_request(s, r);
  end;
end;

ruleset s: slice_t do
  rule "host posts length zero"
    !host[s].live & !host[s].zero_pending & requests[s].count < REQUEST_DEPTH
    & budget > 0
  ==>
  var r: request_t;
  begin
    budget := budget - 1;
    host[s].zero_pending := true;
    r.post := true;
    undefine r.offset;
    undefine r.lines;
    r.length := 0;
    undefine r.handle;
    r.generation := host[s].generation;
    push_request(s, r);
  end;

  rule "host posts a live message again"
    host[s].live & !host[s].duplicate_pending & requests[s].count < REQUEST_DEPTH
    & (DUPLICATE_POST_RACE = 1 | meets_active(s))
    & budget > 0
  ==>
  var r: request_t;
  begin
    budget := budget - 1;
    host[s].duplicate_pending := true;
    r.post := true;
    undefine r.offset;
    undefine r.lines;
    r.length := LINES;
    r.handle := host[s].handle;
    r.generation := 1 - host[s].generation;
    push_request(s, r);
  end;
end;

ruleset s: slice_t; offset: line_t; lines: size_t; stale: boolean do
  rule "fabric delivers a packet"
    (!stale | STALE_PACKETS = 1)
    & requests[s].count < REQUEST_DEPTH & staged.count < STAGED_DEPTH
    & budget > 0
  ==>
  var r: request_t;
  begin
    budget := budget - 1;
    r.post := false;
    r.offset := offset;
    r.lines := lines;
    undefine r.length;
    undefine r.handle;
    r.generation := host[s].generation;
    if stale then
      r.generation := 1 - r.generation;
    end;
    push_request(s, r);

    staged.entry[staged.count].slice := s;
    staged.entry[staged.count].offset := offset;
    staged.entry[staged.count].lines := lines;
    staged.entry[staged.count].generation := r.generation;
    staged.count := staged.count + 1;
  end;
end;

-- SLICE

ruleset s: slice_t do
  rule "slice takes a request"
    requests[s].count > 0 & records[s].count < RECORD_DEPTH
  ==>
  var r: request_t;
  begin
    r := requests[s].entry[0];
    pop_request(s);
    if r.post then
      slice_post(s, r);
    else
      slice_header(s, r);
    end;
  end;
end;

-- VERDICT RETURN

ruleset s: slice_t do
  rule "verdict returns to placement"
    staged.count > 0 & verdicts[s].count > 0 & engine.count < ENGINE_DEPTH
    & (staged.entry[0].slice = s | FAULT = FAULT_VERDICT_ANY_ORDER)
  ==>
  var v: verdict_t;
  begin
    v := verdicts[s].entry[0];
    assert v.packet = staged.entry[0] "verdict out of header order";
    pop_verdict(s);
    for i := 0 to STAGED_DEPTH - 2 do
      if i + 1 < staged.count then
        staged.entry[i] := staged.entry[i+1];
      end;
    end;
    staged.count := staged.count - 1;
    undefine staged.entry[staged.count];

    if v.reason = ACCEPT then
      engine.entry[engine.count].packet := v.packet;
      engine.entry[engine.count].handle := v.handle;
      engine.entry[engine.count].last := v.last;
      engine.count := engine.count + 1;
    end;
  end;
end;

-- HOST WRITES

ruleset okay: boolean do
  rule "host write B response"
    engine.count > 0
  ==>
  var w: write_t;
  var s: slice_t;
  begin
    w := engine.entry[0];
    s := w.packet.slice;
    for i := 0 to ENGINE_DEPTH - 2 do
      if i + 1 < engine.count then
        engine.entry[i] := engine.entry[i+1];
      end;
    end;
    engine.count := engine.count - 1;
    undefine engine.entry[engine.count];
    host[s].writes_pending := host[s].writes_pending - 1;

    if okay then
      assert host[s].live & host[s].handle = w.handle "write into a buffer that its message does not own";
      assert host[s].generation = w.packet.generation "write of a previous generation into a reposted message";
      for l: line_t do
        if l >= w.packet.offset & l < w.packet.offset + w.packet.lines then
          assert host[s].written[l] = 0 "line written twice";
          host[s].written[l] := host[s].written[l] + 1;
        end;
      end;
    else
      handle_error[w.handle] := true;
      host[s].error_seen := true;
    end;

    if w.last then
      push_token(s, handle_error[w.handle]);
      handle_error[w.handle] := false;
    end;
  end;
end;

-- COMPLETION ARBITER

ruleset s: slice_t do
  rule "arbiter releases a record"
    records[s].count > 0
    & (tokens[s].count > 0
       | (records[s].entry[0].kind != COMPLETE & FAULT != FAULT_TOKEN_FOR_REJECT)
       | FAULT = FAULT_RELEASE_WITHOUT_TOKEN)
  ==>
  var c: completion_t;
  var faulty: boolean;
  begin
    c := records[s].entry[0];
    pop_record(s);
    faulty := false;
    if tokens[s].count > 0 & (c.kind = COMPLETE | FAULT = FAULT_TOKEN_FOR_REJECT) then
      faulty := tokens[s].faulty[0];
      pop_token(s);
    end;

    switch c.kind
    case COMPLETE:
      assert host[s].live & host[s].generation = c.generation & host[s].handle = c.handle
        "completion for a message that the host does not have live";
      assert host[s].writes_pending = 0 "completion before its data";
      if faulty then
        assert host[s].error_seen "error status without an error";
      else
        assert !host[s].error_seen "error lost";
        assert forall l: line_t do host[s].written[l] = 1 end "line of a completed message not written";
      end;
      host[s].live := false;
      undefine host[s].handle;
      undefine host[s].written;
      host[s].error_seen := false;
    case REJECTED_ACTIVE:
      assert host[s].duplicate_pending "unexpected rejection of an active message";
      host[s].duplicate_pending := false;
    case REJECTED_LENGTH:
      assert host[s].zero_pending "unexpected rejection of length zero";
      host[s].zero_pending := false;
    end;
  end;
end;

-- START

startstate
begin
  for s: slice_t do
    requests[s].count := 0;
    undefine requests[s].entry;
    context[s].active := false;
    undefine context[s].handle;
    undefine context[s].generation;
    undefine context[s].received;
    verdicts[s].count := 0;
    undefine verdicts[s].entry;
    records[s].count := 0;
    undefine records[s].entry;
    tokens[s].count := 0;
    undefine tokens[s].faulty;

    host[s].live := false;
    host[s].generation := 0;
    undefine host[s].handle;
    undefine host[s].written;
    host[s].error_seen := false;
    host[s].writes_pending := 0;
    host[s].duplicate_pending := false;
    host[s].zero_pending := false;
  end;
  budget := BUDGET;
  staged.count := 0;
  undefine staged.entry;
  engine.count := 0;
  undefine engine.entry;
  for h: handle_t do
    handle_error[h] := false;
  end;
end;

-- PROPERTIES

invariant "one live message per context"
  forall s: slice_t do
    context[s].active ->
      (host[s].live & host[s].generation = context[s].generation & host[s].handle = context[s].handle)
  end;

invariant "one live message per handle"
  forall s: slice_t do forall t: slice_t do
    (s != t & host[s].live & host[t].live) -> host[s].handle != host[t].handle
  end end;

-- Every request must drain once the host and the fabric stop, so a state with nothing enabled is a deadlock.
rule "all sent and drained"
  budget = 0 & staged.count = 0 & engine.count = 0
  & forall s: slice_t do requests[s].count = 0 & verdicts[s].count = 0 & records[s].count = 0 end
==>
begin
end;
