const
  CORE_COUNT: 3;
  LINE_COUNT: 3;
  WAY_COUNT: 3;
  LOCK_LIMIT: 2;
  LB_COUNT: 1;
  BUFFER_COUNT: 2;
  PORT_DEPTH: 1;
  REPLAY_DEPTH: 2;
  READS: false;
  RESIDENT: true;
  WRONG_REQUESTS: true;
  LATE_RELEASE: false;

type
  core_t: 0..CORE_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..LB_COUNT-1;
  buffer_t: 0..BUFFER_COUNT-1;
  slot_t: 0..PORT_DEPTH-1;
  replay_t: 0..REPLAY_DEPTH-1;
  count_t: 0..CORE_COUNT;

  -- tag 1 is used only by a deliberate second acquire
  tag_t: 0..1;
  op_t: enum { READ, ACQUIRE, RELEASE };
  kind_t: enum { DATA, GRANT, REFUSED };
  outcome_t: enum { A1, A2, A3, A4, A5, A6, R1, R2, R3 };

  request_t: record
    op: op_t;
    line: line_t;
    tag: tag_t;
  end;

  core_state_t: record
    owns: array [line_t] of boolean;
    acquiring: array [tag_t] of boolean;
    acquire_line: array [tag_t] of line_t;
    reading: boolean;
    read_line: line_t;
    port: array [slot_t] of request_t;
    port_count: 0..PORT_DEPTH;
    acquire_response: array [tag_t] of kind_t;
    acquire_response_line: array [tag_t] of line_t;
    read_response: boolean;
  end;

  way_state_t: record
    valid: boolean;
    line: line_t;
    lock: boolean;
    owner: core_t;
    reserved: boolean;
  end;

  lock_entry_t: record
    valid: boolean;
    line: line_t;
    owner: core_t;
    waiters: array [core_t] of boolean;
  end;

  grant_entry_t: record
    valid: boolean;
    tag: tag_t;
  end;

  replay_entry_t: record
    core: core_t;
    request: request_t;
  end;

  line_buffer_t: record
    busy: boolean;
    line: line_t;
    way: way_t;
    count: 0..REPLAY_DEPTH;
    queue: array [replay_t] of replay_entry_t;
  end;

var
  cores: array [core_t] of core_state_t;
  ways: array [way_t] of way_state_t;
  lock_buffer: array [entry_t] of lock_entry_t;
  grant_table: array [core_t] of grant_entry_t;
  line_buffers: array [buffer_t] of line_buffer_t;

  -- reference state of the case tables
  spec_held: array [line_t] of boolean;
  spec_owner: array [line_t] of core_t;
  spec_parked: array [core_t] of boolean;
  spec_parked_line: array [core_t] of line_t;
  spec_overtaken: array [core_t] of count_t;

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

-- first parked core after the owner
function spec_next(line: line_t; owner: core_t): core_t;
var candidate: core_t;
begin
  candidate := owner;
  for step: 1..CORE_COUNT-1 do
    candidate := (owner + step) % CORE_COUNT;
    if spec_parked[candidate] & spec_parked_line[candidate] = line then
      return candidate;
    endif;
  end;
  error "no parked core to hand to";
  return owner;
end;

-- bank lookups

function hit_way(line: line_t): way_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = line then
      return w;
    endif;
  end;
  error "line not resident";
  return 0;
end;

function resident(line: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].line = line end;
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

function has_entry(line: line_t): boolean;
begin
  return exists e: entry_t do lock_buffer[e].valid & lock_buffer[e].line = line end;
end;

function locked_ways(): count_t;
var locked: count_t;
begin
  locked := 0;
  for w: way_t do
    if ways[w].valid & ways[w].lock then
      locked := locked + 1;
    endif;
  end;
  return locked;
end;

function filling(line: line_t): boolean;
begin
  return exists b: buffer_t do line_buffers[b].busy & line_buffers[b].line = line end;
end;

function buffer_of(line: line_t): buffer_t;
begin
  for b: buffer_t do
    if line_buffers[b].busy & line_buffers[b].line = line then
      return b;
    endif;
  end;
  error "no line buffer";
  return 0;
end;

-- each entry picks its own next owner, scanning up from the owner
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

-- responses

procedure send_acquire_response(core: core_t; tag: tag_t; line: line_t; kind: kind_t);
begin
  assert cores[core].acquiring[tag] "response to an acquire that is not outstanding";
  assert isundefined(cores[core].acquire_response[tag]) "second response to one acquire";
  cores[core].acquire_response[tag] := kind;
  cores[core].acquire_response_line[tag] := line;
end;

-- perform one request in the bank

procedure perform_acquire(core: core_t; tag: tag_t; line: line_t);
var
  way: way_t;
  expected: outcome_t;
  outcome: outcome_t;
  owner: core_t;
  free: boolean;
begin
  way := hit_way(line);
  expected := spec_acquire(core, line);

  if ways[way].lock then
    if has_entry(line) then
      owner := lock_buffer[entry_of(line)].owner;
    else
      owner := ways[way].owner;
    endif;
  endif;

  if ways[way].lock & owner = core then
    outcome := A1;
    send_acquire_response(core, tag, line, REFUSED);
  elsif ways[way].lock & grant_table[core].valid then
    outcome := A2;
    send_acquire_response(core, tag, line, REFUSED);
  elsif !ways[way].lock & locked_ways() >= LOCK_LIMIT then
    outcome := A3;
    send_acquire_response(core, tag, line, REFUSED);
  elsif !ways[way].lock then
    outcome := A4;
    ways[way].lock := true;
    ways[way].owner := core;
    send_acquire_response(core, tag, line, GRANT);
  elsif has_entry(line) then
    outcome := A5;
    lock_buffer[entry_of(line)].waiters[core] := true;
    grant_table[core].valid := true;
    grant_table[core].tag := tag;
  else
    free := false;
    for e: entry_t do
      if !free & !lock_buffer[e].valid then
        free := true;
        lock_buffer[e].valid := true;
        lock_buffer[e].line := line;
        lock_buffer[e].owner := ways[way].owner;
        for c: core_t do
          lock_buffer[e].waiters[c] := false;
        end;
        lock_buffer[e].waiters[core] := true;
      endif;
    end;
    if free then
      outcome := A5;
      grant_table[core].valid := true;
      grant_table[core].tag := tag;
    else
      outcome := A6;
      send_acquire_response(core, tag, line, REFUSED);
    endif;
  endif;

  assert outcome = expected "acquire outcome differs from the case table";
  cover "A1 owner acquires" outcome = A1 | !WRONG_REQUESTS;
  cover "A2 parked core acquires" outcome = A2 | !WRONG_REQUESTS;
  cover "A3 full set" outcome = A3 | LINE_COUNT <= LOCK_LIMIT;
  cover "A4 free line granted" outcome = A4;
  cover "A5 parked" outcome = A5;
  cover "A6 full lock buffer" outcome = A6 | LOCK_LIMIT <= LB_COUNT;

  if outcome = A4 then
    spec_held[line] := true;
    spec_owner[line] := core;
  elsif outcome = A5 then
    spec_parked[core] := true;
    spec_parked_line[core] := line;
    spec_overtaken[core] := 0;
  endif;
end;

procedure perform_release(core: core_t; line: line_t);
var
  way: way_t;
  entry: entry_t;
  next: core_t;
  expected: outcome_t;
  outcome: outcome_t;
begin
  outcome := R3;
  if resident(line) then
    way := hit_way(line);
    if ways[way].lock & has_entry(line) then
      entry := entry_of(line);
      if lock_buffer[entry].owner = core then
        outcome := R1;
      endif;
    elsif ways[way].lock & ways[way].owner = core then
      outcome := R2;
    endif;
  endif;

  expected := spec_release(core, line);
  assert outcome = expected "release outcome differs from the case table";
  cover "R1 hand-off" outcome = R1;
  cover "R2 line freed" outcome = R2;
  cover "R3 wrong release" outcome = R3 | !WRONG_REQUESTS;

  if outcome = R1 then
    next := entry_next(entry);
    assert next = spec_next(line, core) "hand-off out of round-robin order";
    assert grant_table[next].valid "hand-off to a core without a grant-table entry";

    -- the entry is freed with its last waiter and the tag then takes the owner
    lock_buffer[entry].waiters[next] := false;
    lock_buffer[entry].owner := next;
    if waiter_count(entry) = 0 then
      ways[way].owner := next;
      undefine lock_buffer[entry];
      lock_buffer[entry].valid := false;
    endif;
    send_acquire_response(next, grant_table[next].tag, line, GRANT);
    undefine grant_table[next];
    grant_table[next].valid := false;

    for c: core_t do
      if spec_parked[c] & spec_parked_line[c] = line & c != next then
        spec_overtaken[c] := spec_overtaken[c] + 1;
        assert spec_overtaken[c] <= CORE_COUNT - 2 "waiter overtaken more often than round-robin allows";
      endif;
    end;
    spec_owner[line] := next;
    spec_parked[next] := false;
    undefine spec_parked_line[next];
    spec_overtaken[next] := 0;
  elsif outcome = R2 then
    ways[way].lock := false;
    undefine ways[way].owner;
    spec_held[line] := false;
    undefine spec_owner[line];
  endif;
end;

procedure perform(core: core_t; request: request_t);
begin
  switch request.op
  case READ:
    assert cores[core].reading "read data for a read that is not outstanding";
    assert !cores[core].read_response "second response to one read";
    cores[core].read_response := true;
  case ACQUIRE:
    perform_acquire(core, request.tag, request.line);
  case RELEASE:
    perform_release(core, request.line);
  endswitch;
end;

procedure pop_port(core: core_t);
begin
  for s: slot_t do
    if s < PORT_DEPTH - 1 then
      cores[core].port[s] := cores[core].port[s + 1];
    endif;
  end;
  undefine cores[core].port[PORT_DEPTH - 1];
  cores[core].port_count := cores[core].port_count - 1;
end;

procedure push_port(core: core_t; op: op_t; line: line_t; tag: tag_t);
begin
  alias slot: cores[core].port[cores[core].port_count] do
    slot.op := op;
    slot.line := line;
    slot.tag := tag;
  end;
  cores[core].port_count := cores[core].port_count + 1;
end;

function release_waiting(): boolean;
begin
  return exists c: core_t do
    cores[c].port_count > 0 & cores[c].port[0].op = RELEASE
  end;
end;

function acquire_outstanding(core: core_t; line: line_t): boolean;
begin
  return exists t: tag_t do
    cores[core].acquiring[t] & cores[core].acquire_line[t] = line
  end;
end;

startstate
begin
  for c: core_t do
    undefine cores[c];
    for l: line_t do
      cores[c].owns[l] := false;
    end;
    for t: tag_t do
      cores[c].acquiring[t] := false;
    end;
    cores[c].reading := false;
    cores[c].port_count := 0;
    cores[c].read_response := false;
    undefine grant_table[c];
    grant_table[c].valid := false;
    spec_parked[c] := false;
    undefine spec_parked_line[c];
    spec_overtaken[c] := 0;
  end;

  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].reserved := false;
  end;

  -- lines can start resident when the set has room for all of them
  if RESIDENT then
    for l: line_t do
      ways[l].valid := true;
      ways[l].line := l;
      ways[l].lock := false;
    end;
  endif;

  for e: entry_t do
    undefine lock_buffer[e];
    lock_buffer[e].valid := false;
  end;

  for b: buffer_t do
    undefine line_buffers[b];
    line_buffers[b].busy := false;
    line_buffers[b].count := 0;
  end;

  for l: line_t do
    spec_held[l] := false;
    undefine spec_owner[l];
  end;
end;

-- cores

ruleset c: core_t; l: line_t do

  rule "core reads"
    READS & !cores[c].reading & cores[c].port_count < PORT_DEPTH
  ==>
  begin
    cores[c].reading := true;
    cores[c].read_line := l;
    push_port(c, READ, l, 0);
  end;

  rule "core acquires"
    !cores[c].reading & !cores[c].acquiring[0] & !cores[c].acquiring[1]
    & !cores[c].owns[l] & cores[c].port_count < PORT_DEPTH
  ==>
  begin
    cores[c].acquiring[0] := true;
    cores[c].acquire_line[0] := l;
    push_port(c, ACQUIRE, l, 0);
  end;

  rule "core releases"
    !cores[c].reading & cores[c].owns[l] & cores[c].port_count < PORT_DEPTH
  ==>
  begin
    cores[c].owns[l] := false;
    push_port(c, RELEASE, l, 0);
  end;

  -- protocol errors, from core 0 only to keep the state space small
  rule "core acquires a line it owns"
    WRONG_REQUESTS & c = 0 & !cores[c].reading & !cores[c].acquiring[0] & !cores[c].acquiring[1]
    & cores[c].owns[l] & cores[c].port_count < PORT_DEPTH
  ==>
  begin
    cores[c].acquiring[0] := true;
    cores[c].acquire_line[0] := l;
    push_port(c, ACQUIRE, l, 0);
  end;

  rule "core sends a second acquire"
    WRONG_REQUESTS & c = 0 & !cores[c].reading & cores[c].acquiring[0] & !cores[c].acquiring[1]
    & cores[c].port_count < PORT_DEPTH
  ==>
  begin
    cores[c].acquiring[1] := true;
    cores[c].acquire_line[1] := l;
    push_port(c, ACQUIRE, l, 1);
  end;

  rule "core releases a line it does not own"
    WRONG_REQUESTS & c = 0 & !cores[c].reading & !cores[c].owns[l]
    & (LATE_RELEASE | !acquire_outstanding(c, l))
    & cores[c].port_count < PORT_DEPTH
  ==>
  begin
    push_port(c, RELEASE, l, 0);
  end;

end;

ruleset c: core_t; t: tag_t do

  rule "core takes an acquire response"
    !isundefined(cores[c].acquire_response[t])
  ==>
  begin
    assert cores[c].acquiring[t] "unexpected acquire response";
    assert cores[c].acquire_response_line[t] = cores[c].acquire_line[t] "response for another line";
    if cores[c].acquire_response[t] = GRANT then
      assert !cores[c].owns[cores[c].acquire_line[t]] "grant of a line the core owns";
      cores[c].owns[cores[c].acquire_line[t]] := true;
    endif;
    cores[c].acquiring[t] := false;
    undefine cores[c].acquire_line[t];
    undefine cores[c].acquire_response[t];
    undefine cores[c].acquire_response_line[t];
  end;

end;

ruleset c: core_t do

  rule "core takes read data"
    cores[c].read_response
  ==>
  begin
    assert cores[c].reading "unexpected read data";
    cores[c].reading := false;
    undefine cores[c].read_line;
    cores[c].read_response := false;
  end;

end;

-- bank

ruleset c: core_t; w: way_t do

  rule "bank accepts a request"
    cores[c].port_count > 0
    & (cores[c].port[0].op = RELEASE | !release_waiting())
  ==>
  var
    request: request_t;
    line: line_t;
    accepted: boolean;
    buffer: buffer_t;
    allocated: boolean;
  begin
    request := cores[c].port[0];
    line := request.line;
    accepted := false;

    -- a release never waits for a fill, and one that misses is an R3
    if request.op = RELEASE | resident(line) then
      perform(c, request);
      accepted := true;

    elsif filling(line) then
      buffer := buffer_of(line);
      if line_buffers[buffer].count < REPLAY_DEPTH then
        alias queue: line_buffers[buffer] do
          queue.queue[queue.count].core := c;
          queue.queue[queue.count].request := request;
          queue.count := queue.count + 1;
        end;
        accepted := true;
      endif;

    elsif !ways[w].reserved & !(ways[w].valid & ways[w].lock) then
      allocated := false;
      for b: buffer_t do
        if !allocated & !line_buffers[b].busy then
          allocated := true;
          line_buffers[b].busy := true;
          line_buffers[b].line := line;
          line_buffers[b].way := w;
          line_buffers[b].queue[0].core := c;
          line_buffers[b].queue[0].request := request;
          line_buffers[b].count := 1;
          undefine ways[w];
          ways[w].valid := false;
          ways[w].reserved := true;
        endif;
      end;
      accepted := allocated;
    endif;

    if accepted then
      pop_port(c);
    endif;
  end;

end;

ruleset b: buffer_t do

  rule "fill returns and its requests replay"
    line_buffers[b].busy
  ==>
  var
    way: way_t;
    entry: replay_entry_t;
  begin
    way := line_buffers[b].way;
    ways[way].valid := true;
    ways[way].reserved := false;
    ways[way].line := line_buffers[b].line;
    ways[way].lock := false;

    for r: replay_t do
      if r < line_buffers[b].count then
        entry := line_buffers[b].queue[r];
        perform(entry.core, entry.request);
      endif;
    end;

    undefine line_buffers[b];
    line_buffers[b].busy := false;
    line_buffers[b].count := 0;
  end;

end;

-- properties

invariant "at most one owner per line"
  forall l: line_t do
    forall c: core_t do
      (cores[c].owns[l]
       | exists t: tag_t do
           !isundefined(cores[c].acquire_response[t])
           & cores[c].acquire_response[t] = GRANT
           & cores[c].acquire_response_line[t] = l
         end)
      -> (spec_held[l] & spec_owner[l] = c)
    end
  end;

invariant "bank lock state matches the case tables"
  forall l: line_t do
    (resident(l) -> (ways[hit_way(l)].lock = spec_held[l]))
    & (spec_held[l] -> resident(l))
    & (has_entry(l) = spec_contended(l))
    & (has_entry(l) -> lock_buffer[entry_of(l)].owner = spec_owner[l])
    & ((spec_held[l] & !has_entry(l)) -> ways[hit_way(l)].owner = spec_owner[l])
  end;

invariant "no lost waiter"
  forall c: core_t do
    spec_parked[c]
    -> (grant_table[c].valid
        & has_entry(spec_parked_line[c])
        & lock_buffer[entry_of(spec_parked_line[c])].waiters[c])
  end;

invariant "grant table holds only parked cores"
  forall c: core_t do
    grant_table[c].valid = spec_parked[c]
  end;

invariant "at most the limit of ways locked"
  locked_ways() <= LOCK_LIMIT;

ruleset c: core_t do

  liveness "every parked core is granted"
    !spec_parked[c];

  liveness "every read completes"
    !cores[c].reading;

end;
