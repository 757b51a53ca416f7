const
  -- 0 is A0 (same-set stall), 1 is B0 (forwarding from stage M), 2 has neither
  FORM: 0;
  CORE_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  LOCK_LIMIT: 1;
  LB_COUNT: 1;
  REPLAY_DEPTH: 3;
  TWB_DEPTH: 2;
  WRITE_LINES: 1;
  FULL_CHECKS: true;
  -- 1 or 2 leaves only an acquire behind a release, by the same core or by another
  ISOLATE_RELEASE: 0;

type
  core_t: 0..CORE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..LB_COUNT-1;
  replay_t: 0..REPLAY_DEPTH-1;
  twb_t: 0..TWB_DEPTH-1;
  ticket_t: 0..REPLAY_DEPTH;
  count_t: 0..CORE_COUNT;
  value_t: 0..1;

  op_t: enum { READ, WRITE, ACQUIRE, RELEASE };
  kind_t: enum { DATA, ACK };
  outcome_t: enum { A1, A2, A3, A4, A5, A6, R1, R2, R3 };

  request_t: record
    valid: boolean;
    core: core_t;
    op: op_t;
    line: line_t;
    value: value_t;
    replay: boolean;
    ticket: ticket_t;
  end;

  tag_t: record
    line: line_t;
    lock: boolean;
    owner: core_t;
  end;

  tag_write_t: record
    way: way_t;
    tag: tag_t;
  end;

  response_t: record
    valid: boolean;
    core: core_t;
    kind: kind_t;
  end;

  lock_entry_t: record
    valid: boolean;
    line: line_t;
    owner: core_t;
    waiters: array [core_t] of boolean;
  end;

  line_buffer_t: record
    busy: boolean;
    filled: boolean;
    line: line_t;
    way: way_t;
    count: 0..REPLAY_DEPTH;
    queue: array [replay_t] of request_t;
  end;

  core_state_t: record
    busy: boolean;
    sent: boolean;
    op: op_t;
    line: line_t;
    value: value_t;
    owns: array [line_t] of boolean;
  end;

var
  cores: array [core_t] of core_state_t;

  -- pipeline registers
  stage_x: request_t;
  stage_t: request_t;
  stage_m: response_t;
  stage_m_write: boolean;
  stage_m_tag: tag_write_t;
  stage_d: response_t;

  -- tag macros, tag write buffer, flops
  tags: array [way_t] of tag_t;
  twb: array [twb_t] of tag_write_t;
  twb_count: 0..TWB_DEPTH;
  valid: array [way_t] of boolean;
  dirty: array [way_t] of boolean;
  data: array [way_t] of value_t;
  memory: array [line_t] of value_t;

  lock_buffer: array [entry_t] of lock_entry_t;
  grant_table: array [core_t] of boolean;
  line_buffer: line_buffer_t;

  -- reference state
  spec_held: array [line_t] of boolean;
  spec_owner: array [line_t] of core_t;
  spec_parked: array [core_t] of boolean;
  spec_parked_line: array [core_t] of line_t;
  spec_value: array [line_t] of value_t;

-- reference outcome

function spec_contended(line: line_t): boolean;
begin
  return exists c: core_t do spec_parked[c] & spec_parked_line[c] = line end;
end;

function spec_entries_used(): count_t;
var used: count_t;
begin
  used := 0;
  for l: line_t do
    if spec_contended(l) then
      used := used + 1;
    endif;
  end;
  return used;
end;

function spec_held_others(line: line_t): count_t;
var held: count_t;
begin
  held := 0;
  for l: line_t do
    if l != line & spec_held[l] then
      held := held + 1;
    endif;
  end;
  return held;
end;

function spec_acquire(core: core_t; line: line_t): outcome_t;
begin
  if spec_held[line] & spec_owner[line] = core then
    return A1;
  elsif spec_held[line] & spec_parked[core] then
    return A2;
  elsif !spec_held[line] & spec_held_others(line) >= LOCK_LIMIT then
    return A3;
  elsif !spec_held[line] then
    return A4;
  elsif spec_contended(line) | spec_entries_used() < LB_COUNT then
    return A5;
  else
    return A6;
  endif;
end;

function spec_release(core: core_t; line: line_t): outcome_t;
begin
  if spec_held[line] & spec_owner[line] = core then
    if spec_contended(line) then
      return R1;
    else
      return R2;
    endif;
  else
    return R3;
  endif;
end;

-- tag view of a lookup in stage T

function committed_tag(way: way_t): tag_t;
var result: tag_t;
begin
  result := tags[way];
  for e: twb_t do
    if e < twb_count & twb[e].way = way then
      result := twb[e].tag;
    endif;
  end;
  return result;
end;

function lookup_tag(way: way_t): tag_t;
begin
  if FORM = 1 & stage_m_write & stage_m_tag.way = way then
    return stage_m_tag.tag;
  endif;
  return committed_tag(way);
end;

-- the tag as it will be once stage M has written it
function true_tag(way: way_t): tag_t;
begin
  if stage_m_write & stage_m_tag.way = way then
    return stage_m_tag.tag;
  endif;
  return committed_tag(way);
end;

function seen_line(way: way_t): line_t;
var tag: tag_t;
begin
  tag := lookup_tag(way);
  return tag.line;
end;

function seen_lock(way: way_t): boolean;
var tag: tag_t;
begin
  tag := lookup_tag(way);
  return tag.lock;
end;

function true_holds(way: way_t; line: line_t): boolean;
var tag: tag_t;
begin
  tag := true_tag(way);
  return valid[way] & tag.line = line & tag.lock;
end;

function hits(line: line_t; way: way_t): boolean;
begin
  return valid[way] & seen_line(way) = line;
end;

function resident(line: line_t): boolean;
begin
  return exists w: way_t do hits(line, w) end;
end;

function hit_way(line: line_t): way_t;
begin
  for w: way_t do
    if hits(line, w) then
      return w;
    endif;
  end;
  error "line not resident";
  return 0;
end;

function has_entry(line: line_t): boolean;
begin
  return exists e: entry_t do lock_buffer[e].valid & lock_buffer[e].line = line end;
end;

function entry_of(line: line_t): entry_t;
begin
  for e: entry_t do
    if lock_buffer[e].valid & lock_buffer[e].line = line then
      return e;
    endif;
  end;
  error "no lock-buffer entry";
  return 0;
end;

function entry_next(e: entry_t): core_t;
var candidate: core_t;
begin
  for step: 1..CORE_COUNT-1 do
    candidate := (lock_buffer[e].owner + step) % CORE_COUNT;
    if lock_buffer[e].waiters[candidate] then
      return candidate;
    endif;
  end;
  error "entry without waiters";
  return 0;
end;

function waiter_count(e: entry_t): count_t;
var count: count_t;
begin
  count := 0;
  for c: core_t do
    if lock_buffer[e].waiters[c] then
      count := count + 1;
    endif;
  end;
  return count;
end;

function locked_others(way: way_t): count_t;
var locked: count_t;
begin
  locked := 0;
  for w: way_t do
    if w != way & valid[w] & seen_lock(w) then
      locked := locked + 1;
    endif;
  end;
  return locked;
end;

-- hazards and choices

function same_set_stall(): boolean;
begin
  return FORM = 0 & stage_t.valid & stage_m_write;
end;

function joins_queue(): boolean;
begin
  return line_buffer.busy & !stage_t.replay & line_buffer.line = stage_t.line;
end;

function allocates(): boolean;
begin
  return stage_t.valid & !same_set_stall() & !joins_queue()
         & !resident(stage_t.line) & !line_buffer.busy;
end;

function eligible(way: way_t): boolean;
begin
  return !valid[way] | !seen_lock(way);
end;

-- a fill's tag write waits for a free entry after this edge's drain and stage m's write
function fill_room(): boolean;
var used: 0..TWB_DEPTH + 1;
begin
  used := twb_count;
  if used > 0 then
    used := used - 1;
  endif;
  if stage_m_write then
    used := used + 1;
  endif;
  return used < TWB_DEPTH;
end;

function replay_ready(): boolean;
begin
  return line_buffer.busy & line_buffer.filled & line_buffer.count > 0;
end;

-- x is free at the coming edge unless it is held behind stage T
function x_free(): boolean;
begin
  return !stage_x.valid | !same_set_stall();
end;

-- order tickets count the earlier unperformed requests to the same line

procedure retire_ticket(line: line_t);
begin
  if stage_x.valid & stage_x.line = line then
    assert stage_x.ticket > 0 "request in x older than the one performed";
    stage_x.ticket := stage_x.ticket - 1;
  endif;
  if line_buffer.busy & line_buffer.line = line then
    for r: replay_t do
      if r < line_buffer.count then
        assert line_buffer.queue[r].ticket > 0 "queued request older than the one performed";
        line_buffer.queue[r].ticket := line_buffer.queue[r].ticket - 1;
      endif;
    end;
  endif;
end;

function open_tickets(line: line_t): ticket_t;
var count: ticket_t;
begin
  count := 0;
  if stage_t.valid & stage_t.line = line then
    count := count + 1;
  endif;
  if stage_x.valid & stage_x.line = line then
    count := count + 1;
  endif;
  if line_buffer.busy & line_buffer.line = line then
    count := count + line_buffer.count;
  endif;
  return count;
end;

-- perform the request in stage t on its hit way

procedure perform(request: request_t; way: way_t; var response: response_t;
                  var tag_write: boolean; var new_tag: tag_write_t);
var
  tag: tag_t;
  owner: core_t;
  outcome: outcome_t;
  expected: outcome_t;
  entry: entry_t;
  next: core_t;
  free: boolean;
begin
  assert request.ticket = 0 "request performed ahead of an earlier one to its line";
  retire_ticket(request.line);
  tag := lookup_tag(way);
  response.core := request.core;

  switch request.op
  case READ:
    assert data[way] = spec_value[request.line] "read does not return the last write";
    response.valid := true;
    response.kind := DATA;

  case WRITE:
    data[way] := request.value;
    dirty[way] := true;
    undefine memory[request.line];
    spec_value[request.line] := request.value;
    response.valid := true;
    response.kind := ACK;

  case ACQUIRE:
    expected := spec_acquire(request.core, request.line);
    if tag.lock then
      if has_entry(request.line) then
        owner := lock_buffer[entry_of(request.line)].owner;
      else
        owner := tag.owner;
      endif;
    endif;

    if tag.lock & owner = request.core then
      outcome := A1;
    elsif tag.lock & grant_table[request.core] then
      outcome := A2;
    elsif !tag.lock & locked_others(way) >= LOCK_LIMIT then
      outcome := A3;
    elsif !tag.lock then
      outcome := A4;
      tag_write := true;
      new_tag.way := way;
      new_tag.tag.line := request.line;
      new_tag.tag.lock := true;
      new_tag.tag.owner := request.core;
    elsif has_entry(request.line) then
      outcome := A5;
      lock_buffer[entry_of(request.line)].waiters[request.core] := true;
    else
      outcome := A6;
      free := false;
      for e: entry_t do
        if !free & !lock_buffer[e].valid then
          free := true;
          outcome := A5;
          lock_buffer[e].valid := true;
          lock_buffer[e].line := request.line;
          lock_buffer[e].owner := tag.owner;
          for c: core_t do
            lock_buffer[e].waiters[c] := false;
          end;
          lock_buffer[e].waiters[request.core] := true;
        endif;
      end;
    endif;

    if FULL_CHECKS then
      assert outcome = expected "acquire outcome differs from the case table";
    endif;

    if outcome = A4 then
      cores[request.core].owns[request.line] := true;
      spec_held[request.line] := true;
      spec_owner[request.line] := request.core;
    elsif outcome = A5 then
      grant_table[request.core] := true;
      spec_parked[request.core] := true;
      spec_parked_line[request.core] := request.line;
    endif;
    if outcome != A5 then
      cores[request.core].busy := false;
      cores[request.core].sent := false;
      undefine cores[request.core].line;
      undefine cores[request.core].op;
    endif;

  case RELEASE:
    expected := spec_release(request.core, request.line);
    outcome := R3;
    if tag.lock & has_entry(request.line) then
      entry := entry_of(request.line);
      if lock_buffer[entry].owner = request.core then
        outcome := R1;
      endif;
    elsif tag.lock & tag.owner = request.core then
      outcome := R2;
    endif;

    if FULL_CHECKS then
      assert outcome = expected "release outcome differs from the case table";
    endif;

    if outcome = R1 then
      next := entry_next(entry);
      lock_buffer[entry].waiters[next] := false;
      lock_buffer[entry].owner := next;
      if waiter_count(entry) = 0 then
        tag_write := true;
        new_tag.way := way;
        new_tag.tag.line := request.line;
        new_tag.tag.lock := true;
        new_tag.tag.owner := next;
        undefine lock_buffer[entry];
        lock_buffer[entry].valid := false;
      endif;
      grant_table[next] := false;
      cores[next].owns[request.line] := true;
      cores[next].busy := false;
      cores[next].sent := false;
      undefine cores[next].line;
      undefine cores[next].op;
      if spec_held[request.line] then
        spec_owner[request.line] := next;
      endif;
      spec_parked[next] := false;
      undefine spec_parked_line[next];
    elsif outcome = R2 then
      tag_write := true;
      new_tag.way := way;
      new_tag.tag.line := request.line;
      new_tag.tag.lock := false;
      undefine new_tag.tag.owner;
      spec_held[request.line] := false;
      undefine spec_owner[request.line];
    endif;
  endswitch;
end;

startstate
begin
  for c: core_t do
    undefine cores[c];
    cores[c].busy := false;
    cores[c].sent := false;
    for l: line_t do
      cores[c].owns[l] := false;
    end;
    grant_table[c] := false;
    spec_parked[c] := false;
    undefine spec_parked_line[c];
  end;

  undefine stage_x;
  stage_x.valid := false;
  undefine stage_t;
  stage_t.valid := false;
  undefine stage_m;
  stage_m.valid := false;
  stage_m_write := false;
  undefine stage_m_tag;
  undefine stage_d;
  stage_d.valid := false;

  undefine twb;
  twb_count := 0;
  for w: way_t do
    undefine tags[w];
    valid[w] := false;
    dirty[w] := false;
    undefine data[w];
  end;

  for l: line_t do
    memory[l] := 0;
    spec_value[l] := 0;
    spec_held[l] := false;
    undefine spec_owner[l];
  end;

  for e: entry_t do
    undefine lock_buffer[e];
    lock_buffer[e].valid := false;
  end;

  undefine line_buffer;
  line_buffer.busy := false;
  line_buffer.filled := false;
  line_buffer.count := 0;
end;

-- one clock edge, with the request that enters x, the victim way and the fill as choices

function may_send(c: core_t; op: op_t; l: line_t; v: value_t): boolean;
begin
  return x_free() & !replay_ready()
         & (op != WRITE | l < WRITE_LINES)
         & (ISOLATE_RELEASE = 0 | op = ACQUIRE | op = RELEASE)
         & ((op = RELEASE & cores[c].owns[l] & !(cores[c].busy & cores[c].op = WRITE))
            | (op != RELEASE & !cores[c].busy & (op != ACQUIRE | !cores[c].owns[l]))
            | (op != RELEASE & cores[c].busy & !cores[c].sent
               & op = cores[c].op & l = cores[c].line
               & (op != WRITE | v = cores[c].value)));
end;

function choices_used(victim: way_t; fill: boolean): boolean;
begin
  return (victim = 0 | allocates())
         & (!fill | (line_buffer.busy & !line_buffer.filled & fill_room()));
end;

procedure clock(request: boolean; c: core_t; op: op_t; l: line_t; v: value_t;
                victim: way_t; fill: boolean);
var
  response: response_t;
  tag_write: boolean;
  new_tag: tag_write_t;
  hold: boolean;
  way: way_t;
  last_replay: boolean;
begin
  undefine response;
  response.valid := false;
  tag_write := false;
  undefine new_tag;
  hold := same_set_stall();
  last_replay := false;

  -- stage t resolves against the tags it can see
  if stage_t.valid & !hold then
    if joins_queue() then
      assert line_buffer.count < REPLAY_DEPTH "replay queue overflow";
      line_buffer.queue[line_buffer.count] := stage_t;
      line_buffer.count := line_buffer.count + 1;
    elsif resident(stage_t.line) then
      way := hit_way(stage_t.line);
      perform(stage_t, way, response, tag_write, new_tag);
      if stage_t.replay & line_buffer.count = 0 & !(stage_x.valid & stage_x.replay) then
        last_replay := true;
      endif;
    elsif stage_t.replay then
      error "replayed request misses";
    elsif !line_buffer.busy & eligible(victim) then
      -- the victim's valid flop clears now, and a dirty victim is written back first
      if valid[victim] & dirty[victim] then
        memory[seen_line(victim)] := data[victim];
      endif;
      valid[victim] := false;
      dirty[victim] := false;
      undefine data[victim];
      line_buffer.busy := true;
      line_buffer.filled := false;
      line_buffer.line := stage_t.line;
      line_buffer.way := victim;
      line_buffer.queue[0] := stage_t;
      line_buffer.count := 1;
    else
      -- with no free line buffer or way the request goes back to its core
      assert stage_t.op != RELEASE "release bounced";
      assert stage_t.ticket = 0 "bounced request is not the oldest to its line";
      retire_ticket(stage_t.line);
      cores[stage_t.core].sent := false;
    endif;
  endif;

  if last_replay then
    undefine line_buffer;
    line_buffer.busy := false;
    line_buffer.filled := false;
    line_buffer.count := 0;
  endif;

  -- stage d answers its core
  if stage_d.valid then
    cores[stage_d.core].busy := false;
    cores[stage_d.core].sent := false;
    undefine cores[stage_d.core].op;
    undefine cores[stage_d.core].line;
    undefine cores[stage_d.core].value;
  endif;
  stage_d := stage_m;

  -- tag write buffer drains one entry an edge, then takes stage m's write
  if twb_count > 0 then
    tags[twb[0].way] := twb[0].tag;
    for e: twb_t do
      if e < TWB_DEPTH - 1 then
        twb[e] := twb[e + 1];
      endif;
    end;
    undefine twb[TWB_DEPTH - 1];
    twb_count := twb_count - 1;
  endif;
  if stage_m_write then
    assert twb_count < TWB_DEPTH "tag write buffer overflow";
    twb[twb_count] := stage_m_tag;
    twb_count := twb_count + 1;
  endif;

  stage_m := response;
  stage_m_write := tag_write;
  stage_m_tag := new_tag;
  if !stage_m_write then
    undefine stage_m_tag;
  endif;
  if !stage_m.valid then
    undefine stage_m;
    stage_m.valid := false;
  endif;

  -- fill returns with the line's memory value
  if fill then
    assert twb_count < TWB_DEPTH "no tag write buffer entry for the fill";
    twb[twb_count].way := line_buffer.way;
    twb[twb_count].tag.line := line_buffer.line;
    twb[twb_count].tag.lock := false;
    undefine twb[twb_count].tag.owner;
    twb_count := twb_count + 1;
    valid[line_buffer.way] := true;
    data[line_buffer.way] := memory[line_buffer.line];
    line_buffer.filled := true;
  endif;

  -- stages advance unless held
  if !hold then
    stage_t := stage_x;
    undefine stage_x;
    stage_x.valid := false;
  endif;
  if !stage_t.valid then
    undefine stage_t;
    stage_t.valid := false;
  endif;

  if !stage_x.valid & replay_ready() then
    stage_x := line_buffer.queue[0];
    stage_x.replay := true;
    for r: replay_t do
      if r < REPLAY_DEPTH - 1 then
        line_buffer.queue[r] := line_buffer.queue[r + 1];
      endif;
    end;
    undefine line_buffer.queue[REPLAY_DEPTH - 1];
    line_buffer.count := line_buffer.count - 1;
  elsif request then
    stage_x.ticket := open_tickets(l);
    stage_x.valid := true;
    stage_x.core := c;
    stage_x.op := op;
    stage_x.line := l;
    stage_x.value := v;
    stage_x.replay := false;
    if op != RELEASE then
      cores[c].busy := true;
      cores[c].sent := true;
      cores[c].op := op;
      cores[c].line := l;
      cores[c].value := v;
    else
      cores[c].owns[l] := false;
    endif;
  endif;
end;

ruleset victim: way_t; fill: boolean do

  rule "edge without a request"
    choices_used(victim, fill)
  ==>
  begin
    clock(false, 0, READ, 0, 0, victim, fill);
  end;

end;

ruleset c: core_t; l: line_t; victim: way_t; fill: boolean do

  rule "edge with a read"
    may_send(c, READ, l, 0) & choices_used(victim, fill)
  ==>
  begin
    clock(true, c, READ, l, 0, victim, fill);
  end;

  rule "edge with an acquire"
    may_send(c, ACQUIRE, l, 0) & choices_used(victim, fill)
  ==>
  begin
    clock(true, c, ACQUIRE, l, 0, victim, fill);
  end;

  rule "edge with a release"
    may_send(c, RELEASE, l, 0) & choices_used(victim, fill)
  ==>
  begin
    clock(true, c, RELEASE, l, 0, victim, fill);
  end;

end;

ruleset c: core_t; l: line_t; v: value_t; victim: way_t; fill: boolean do

  rule "edge with a write"
    may_send(c, WRITE, l, v) & choices_used(victim, fill)
  ==>
  begin
    clock(true, c, WRITE, l, v, victim, fill);
  end;

end;

-- properties

invariant "at most one owner per line"
  forall l: line_t do
    forall c: core_t do
      forall d: core_t do
        (c != d & cores[c].owns[l]) -> !cores[d].owns[l]
      end
    end
  end;

invariant "owner known to the case tables"
  forall l: line_t do
    forall c: core_t do
      cores[c].owns[l] -> (spec_held[l] & spec_owner[l] = c)
    end
  end;

invariant "held line stays resident and locked"
  FULL_CHECKS
  -> forall l: line_t do
    spec_held[l]
    -> exists w: way_t do
         true_holds(w, l)
       end
  end;

invariant "no lost waiter"
  forall c: core_t do
    spec_parked[c]
    -> (grant_table[c]
        & has_entry(spec_parked_line[c])
        & lock_buffer[entry_of(spec_parked_line[c])].waiters[c])
  end;

assume "acquires apart"
  ISOLATE_RELEASE = 0
  | !(stage_t.valid & stage_t.op = ACQUIRE & stage_x.valid & stage_x.op = ACQUIRE);

assume "acquire by another core behind a release"
  ISOLATE_RELEASE != 2
  | !(stage_t.valid & stage_t.op = RELEASE & stage_x.valid & stage_x.op = ACQUIRE
      & stage_t.core = stage_x.core);

ruleset c: core_t do

  liveness "every parked core is granted"
    !spec_parked[c];

  liveness "every request completes"
    !cores[c].busy;

end;
