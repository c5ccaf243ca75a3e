-- Grant pipeline of mfib, cycle by cycle, at two pipes and two shards

const
  PIPES: 2;
  SHARDS: 2;
  HOLD: 4;
  READY_LIMIT: 3;

  -- The block has DEPTH 8, RESULT_STAGES 5 and RELEASE 18. RELEASE is
  -- 2 + (DEPTH - 1) + RESULT_STAGES + 2 + margin, with a margin of 2 in the
  -- block and none here, so that any late result shows up.
  DEPTH: 2;
  RESULT_STAGES: 1;
  RELEASE: 6;

  -- Store writes come between FIRST_WRITE and LAST_WRITE cycles after the
  -- issue. The entry written first holds its result up to the release and
  -- can be written again in the release cycle. The block has 13 entries,
  -- two more than this rule asks.
  FIRST_WRITE: 2 + RESULT_STAGES;
  LAST_WRITE: RELEASE - 2;
  ENTRIES: RELEASE - FIRST_WRITE;

  -- A shard has at least one free credit in every cycle, so round-robin
  -- order keeps a head waiting no longer than the other pipes' turns.
  HEAD_WAIT_LIMIT: PIPES - 1;

type
  pipe_t: 0..PIPES-1;
  shard_t: 0..SHARDS-1;
  request_t: 0..SHARDS;
  occupancy_t: 0..DEPTH;
  grants_t: 0..PIPES;
  position_t: 0..DEPTH-1;
  hold_t: 0..HOLD;
  head_wait_t: 0..HEAD_WAIT_LIMIT;
  stage_t: 1..RESULT_STAGES;

  -- Slot tags are kept as age, the number of cycles since the issue. Slot
  -- (t - age) mod 20 of the block is age here.
  age_t: 0..RELEASE;
  issue_age_t: 1..RELEASE;
  write_age_t: FIRST_WRITE..LAST_WRITE;
  write_time_t: 0..LAST_WRITE;

  -- Store entries are kept in turn order rather than by write cycle mod
  -- ENTRIES. Entry 0 is the one that the write pointer selects in this cycle
  -- and entry k was selected k cycles ago.
  turn_t: 0..ENTRIES-1;

  loop_t: enum { CREDIT_LOOP, PORT_LOOP, RESULT_PATH };
  beat_t: enum { IDLE, LOOKUP, STAGE };

  entry_t: record
    pipe: pipe_t;
    age: age_t;
  end;

  result_t: record
    valid: boolean;
    pipe: pipe_t;
    age: age_t;
  end;

  store_entry_t: record
    valid: boolean;
    pipe: pipe_t;
    age: age_t;
    releasing: boolean;
  end;

var
  loop: loop_t;

  -- port register, ready and holding buffer of one pipe
  ready: boolean;
  port: beat_t;
  hold: hold_t;
  stalled: boolean;

  -- requests at the heads of the holding buffers
  head_valid: array [pipe_t] of boolean;
  head: array [pipe_t] of shard_t;
  head_wait: array [pipe_t] of head_wait_t;

  -- credit copy and grant pointers
  occupancy: array [shard_t] of occupancy_t;
  last_grants: array [shard_t] of grants_t;
  pointer: array [shard_t] of pipe_t;

  -- issue lanes
  lane_valid: array [shard_t] of array [pipe_t] of boolean;
  lane_rank: array [pipe_t] of pipe_t;

  -- shard queues and result stages
  queue: array [shard_t] of array [position_t] of entry_t;
  count: array [shard_t] of occupancy_t;
  shard_pointer: array [shard_t] of pipe_t;
  result: array [shard_t] of array [stage_t] of result_t;

  -- result path: requests not yet released, the writes planned for the
  -- coming cycles (0 for this one) and the result store
  issued: array [pipe_t] of array [issue_age_t] of boolean;
  write: array [write_time_t] of result_t;
  store: array [turn_t] of store_entry_t;

-- The grants of this cycle may count on the entry that the next cycle's
-- dequeue frees.
function free_credits(s: shard_t): 0..DEPTH;
var
  next: 0..DEPTH + PIPES;
  free: -PIPES..DEPTH + 1;
begin
  next := occupancy[s] + last_grants[s];
  if occupancy[s] > 0 then
    next := next - 1;
  end;
  free := DEPTH - next;
  if next > 0 then
    free := free + 1;
  end;
  if free < 0 | free > DEPTH then
    error "free credits out of range";
  end;
  return free;
end;

function heads_on(s: shard_t): 0..PIPES;
var
  heads: 0..PIPES;
begin
  heads := 0;
  for p: pipe_t do
    if head_valid[p] then
      if head[p] = s then
        heads := heads + 1;
      end;
    end;
  end;
  return heads;
end;

function older(a: age_t): age_t;
begin
  if a = RELEASE then
    error "result kept past its release";
  end;
  return a + 1;
end;

procedure empty(var e: store_entry_t);
begin
  e.valid := false;
  undefine e.pipe;
  undefine e.age;
  e.releasing := false;
end;

-- The port loop and the credit loop meet only at the head of the holding
-- buffer, so we check them apart. The port loop takes its grants as a free
-- input and the credit loop its heads. Joined, the model had seven times the
-- states.
-- The result path is one shard's result store, which meets the credit loop
-- only at the shard's results. It takes them as a free input within the
-- write window that the credit loop checks.

startstate "credit loop"
begin
  loop := CREDIT_LOOP;
  undefine ready;
  undefine port;
  undefine hold;
  undefine stalled;

  for p: pipe_t do
    head_valid[p] := false;
    undefine head[p];
    head_wait[p] := 0;
    undefine lane_rank[p];
  end;

  for s: shard_t do
    occupancy[s] := 0;
    last_grants[s] := 0;
    pointer[s] := 0;
    shard_pointer[s] := 0;
    count[s] := 0;
    for p: pipe_t do
      lane_valid[s][p] := false;
    end;
    undefine queue[s];
    for j: stage_t do
      result[s][j].valid := false;
      undefine result[s][j].pipe;
      undefine result[s][j].age;
    end;
  end;

  undefine issued;
  undefine write;
  undefine store;
end;

startstate "port loop"
begin
  loop := PORT_LOOP;
  ready := true;
  port := IDLE;
  hold := 0;
  stalled := false;

  undefine head_valid;
  undefine head;
  undefine head_wait;
  undefine occupancy;
  undefine last_grants;
  undefine pointer;
  undefine lane_valid;
  undefine lane_rank;
  undefine queue;
  undefine count;
  undefine shard_pointer;
  undefine result;
  undefine issued;
  undefine write;
  undefine store;
end;

startstate "result path"
begin
  loop := RESULT_PATH;
  undefine ready;
  undefine port;
  undefine hold;
  undefine stalled;
  undefine head_valid;
  undefine head;
  undefine head_wait;
  undefine occupancy;
  undefine last_grants;
  undefine pointer;
  undefine lane_valid;
  undefine lane_rank;
  undefine queue;
  undefine count;
  undefine shard_pointer;
  undefine result;

  for p: pipe_t do
    for a: issue_age_t do
      issued[p][a] := false;
    end;
  end;
  for d: write_time_t do
    write[d].valid := false;
    undefine write[d].pipe;
    undefine write[d].age;
  end;
  for k: turn_t do
    empty(store[k]);
  end;
end;

-- One clock cycle of the credit loop. A request of SHARDS means that the
-- holding buffer has nothing for an empty head at the end of the cycle.
ruleset request0: request_t; request1: request_t do
rule "credit cycle"
  loop = CREDIT_LOOP
==>
var
  request: array [pipe_t] of request_t;
  grant: array [pipe_t] of boolean;
  rank: array [pipe_t] of pipe_t;
  grants: array [shard_t] of grants_t;
  next_pointer: array [shard_t] of pipe_t;
  free: 0..DEPTH;
  p: pipe_t;
  last: pipe_t;
  room: occupancy_t;
  enqueued: grants_t;
  stages: array [stage_t] of result_t;
begin
  request[0] := request0;
  request[1] := request1;

  -- grant in round-robin order up to the free credits
  for q: pipe_t do
    grant[q] := false;
    undefine rank[q];
  end;
  for s: shard_t do
    grants[s] := 0;
    next_pointer[s] := pointer[s];
    free := free_credits(s);
    for step := 0 to PIPES - 1 do
      p := (pointer[s] + step) % PIPES;
      if head_valid[p] then
        if head[p] = s & grants[s] < free then
          grant[p] := true;
          rank[p] := grants[s];
          grants[s] := grants[s] + 1;
          next_pointer[s] := (p + 1) % PIPES;
        end;
      end;
    end;
  end;

  -- Results are written into the stores at the end of the cycle. The result
  -- path takes them from there as a free input, so their window is checked
  -- here.
  for s: shard_t do
    if result[s][RESULT_STAGES].valid then
      if result[s][RESULT_STAGES].age < FIRST_WRITE then
        error "result written before the result path expects it";
      end;
      if result[s][RESULT_STAGES].age > LAST_WRITE then
        error "result written too late to be found before its release";
      end;
    end;
  end;

  for s: shard_t do

    -- result stages
    stages := result[s];
    for j: stage_t do
      if j > 1 then
        result[s][j] := stages[j - 1];
        if result[s][j].valid then
          result[s][j].age := older(result[s][j].age);
        end;
      end;
    end;
    result[s][1].valid := false;
    undefine result[s][1].pipe;
    undefine result[s][1].age;

    -- dequeue one entry when not empty
    if count[s] > 0 then
      if queue[s][0].age - 2 > DEPTH - 1 then
        error "queue wait longer than DEPTH - 1 cycles";
      end;
      result[s][1].valid := true;
      result[s][1].pipe := queue[s][0].pipe;
      result[s][1].age := older(queue[s][0].age);
      for j := 1 to DEPTH - 1 do
        queue[s][j - 1] := queue[s][j];
      end;
      undefine queue[s][DEPTH - 1];
      count[s] := count[s] - 1;
    end;
    for j: position_t do
      if j < count[s] then
        queue[s][j].age := older(queue[s][j].age);
      end;
    end;

    -- Enqueue in the shard's own pointer order. A lane may take the entry
    -- that leaves in this cycle, since the head register already holds its
    -- request, but no more.
    room := DEPTH - count[s];
    enqueued := 0;
    last := shard_pointer[s];
    for step := 0 to PIPES - 1 do
      p := (shard_pointer[s] + step) % PIPES;
      if lane_valid[s][p] then
        if enqueued = room then
          error "queue overflow";
        end;
        if lane_rank[p] != enqueued then
          error "enqueue order differs from grant order";
        end;
        queue[s][count[s]].pipe := p;
        queue[s][count[s]].age := 2;
        count[s] := count[s] + 1;
        enqueued := enqueued + 1;
        last := p;
      end;
    end;
    if enqueued > 0 then
      shard_pointer[s] := (last + 1) % PIPES;
    end;
    if shard_pointer[s] != pointer[s] then
      error "shard pointer differs from the top's";
    end;

    -- credit copy
    if occupancy[s] > 0 then
      occupancy[s] := occupancy[s] - 1;
    end;
    if occupancy[s] + last_grants[s] > DEPTH then
      error "credit copy above the queue depth";
    end;
    occupancy[s] := occupancy[s] + last_grants[s];
    last_grants[s] := grants[s];
    pointer[s] := next_pointer[s];
  end;

  -- issue lanes, valid in the next cycle
  for q: pipe_t do
    for s: shard_t do
      lane_valid[s][q] := false;
    end;
    if grant[q] then
      lane_valid[head[q]][q] := true;
      lane_rank[q] := rank[q];
    else
      undefine lane_rank[q];
    end;
  end;

  -- heads
  for q: pipe_t do
    if head_valid[q] & !grant[q] then
      if head_wait[q] = HEAD_WAIT_LIMIT then
        error "request waits too long at the head";
      end;
      head_wait[q] := head_wait[q] + 1;
    elsif request[q] < SHARDS then
      head_valid[q] := true;
      head[q] := request[q];
      head_wait[q] := 0;
    else
      head_valid[q] := false;
      undefine head[q];
      head_wait[q] := 0;
    end;
  end;
end;
end;

-- One clock cycle of the port loop
ruleset offer: beat_t; granted: boolean do
rule "port cycle"
  loop = PORT_LOOP & (granted -> hold > 0)
==>
var
  accept: boolean;
  filled: 0..HOLD + 2;
  next_hold: 0..HOLD + 1;
begin
  accept := ready & offer != IDLE;

  -- a head that does not issue at once ends the uncontended stream
  if hold > 0 & !granted then
    stalled := true;
  end;

  filled := hold;
  if port != IDLE then
    filled := filled + 1;
  end;
  if accept then
    filled := filled + 1;
  end;
  ready := filled <= READY_LIMIT;

  next_hold := hold;
  if granted then
    next_hold := next_hold - 1;
  end;
  if port = LOOKUP then
    next_hold := next_hold + 1;
  end;
  if next_hold > HOLD then
    error "holding buffer overflow";
  end;
  hold := next_hold;

  if accept then
    port := offer;
  else
    port := IDLE;
  end;
end;
end;

invariant "credit copy equals the queue"
  loop = CREDIT_LOOP ->
  forall s: shard_t do occupancy[s] = count[s] end;

invariant "pointer copies agree with no lane in flight"
  loop = CREDIT_LOOP ->
  forall s: shard_t do
    (forall p: pipe_t do !lane_valid[s][p] end) -> shard_pointer[s] = pointer[s]
  end;

invariant "ready stays high on an uncontended stream"
  loop = PORT_LOOP & !stalled -> ready;

-- One clock cycle of the result path. Each pipe may issue a request to the
-- shard in every cycle, with its store write planned FIRST_WRITE to
-- LAST_WRITE cycles ahead, and the shard writes at most one result a cycle.
-- A pipe that does not issue takes only the first write age, so that no
-- rule is repeated.
ruleset issue0: boolean; write0: write_age_t; issue1: boolean; write1: write_age_t do
rule "result cycle"
  loop = RESULT_PATH &
  (issue0 -> !write[write0].valid) &
  (issue1 -> !write[write1].valid & !(issue0 & write0 = write1)) &
  (!issue0 -> write0 = FIRST_WRITE) &
  (!issue1 -> write1 = FIRST_WRITE)
==>
var
  issue: array [pipe_t] of boolean;
  planned: array [pipe_t] of write_age_t;
  found: array [turn_t] of boolean;
  matches: 0..ENTRIES;
  last_entry: store_entry_t;
begin
  issue[0] := issue0;
  issue[1] := issue1;
  planned[0] := write0;
  planned[1] := write1;

  -- The store finds the results of the next cycle's release. An entry
  -- written in this cycle is not seen until the next.
  for k: turn_t do
    found[k] := false;
  end;
  for q: pipe_t do
    matches := 0;
    for k: turn_t do
      if store[k].valid then
        if store[k].pipe = q & store[k].age = RELEASE - 1 then
          found[k] := true;
          matches := matches + 1;
        end;
      end;
    end;
    if issued[q][RELEASE - 1] then
      if matches = 0 then
        error "result missing a cycle ahead of its release";
      end;
      if matches > 1 then
        error "result of one slot held twice";
      end;
    elsif matches > 0 then
      error "result held for a slot with no request";
    end;
  end;

  -- release of the entries found in the last cycle
  for k: turn_t do
    if store[k].releasing then
      empty(store[k]);
    end;
  end;

  -- store write at the end of the cycle, into the entry of this turn
  if store[0].valid then
    if write[0].valid then
      error "store entry overwritten before its release";
    end;
    error "result held longer than ENTRIES cycles";
  end;
  if write[0].valid then
    store[0].valid := true;
    store[0].pipe := write[0].pipe;
    store[0].age := write[0].age;
  end;

  -- flags for the next cycle, then the turn moves on and the tags age
  for k: turn_t do
    store[k].releasing := found[k];
  end;
  last_entry := store[ENTRIES - 1];
  for k := ENTRIES - 1 to 1 by -1 do
    store[k] := store[k - 1];
  end;
  store[0] := last_entry;
  for k: turn_t do
    if store[k].valid then
      store[k].age := older(store[k].age);
    end;
  end;

  -- this cycle's issues join the planned writes, which come one cycle closer
  for q: pipe_t do
    if issue[q] then
      write[planned[q]].valid := true;
      write[planned[q]].pipe := q;
      write[planned[q]].age := 0;
    end;
  end;
  for d := 0 to LAST_WRITE - 1 do
    write[d] := write[d + 1];
    if write[d].valid then
      write[d].age := older(write[d].age);
    end;
  end;
  write[LAST_WRITE].valid := false;
  undefine write[LAST_WRITE].pipe;
  undefine write[LAST_WRITE].age;

  -- issue history
  for q: pipe_t do
    for a := RELEASE to 2 by -1 do
      issued[q][a] := issued[q][a - 1];
    end;
    issued[q][1] := issue[q];
  end;
end;
end;

liveness "every result reaches its store"
  loop = CREDIT_LOOP ->
  (forall p: pipe_t do !head_valid[p] end &
   forall s: shard_t do
     count[s] = 0 &
     (forall p: pipe_t do !lane_valid[s][p] end) &
     (forall j: stage_t do !result[s][j].valid end)
   end);

liveness "every request is released"
  loop = RESULT_PATH ->
  forall p: pipe_t do forall a: issue_age_t do !issued[p][a] end end;

-- Each hazard that a check above is about must be reached
cover "two lanes into one queue"
  loop = CREDIT_LOOP &
  exists s: shard_t do lane_valid[s][0] & lane_valid[s][1] end;

cover "more heads than credits"
  loop = CREDIT_LOOP &
  exists s: shard_t do heads_on(s) > free_credits(s) end;

-- Two lanes fill an empty queue at this size, so the cover asks for a queue
-- that is full after a dequeue (a valid first result stage), as a full queue
-- in the block must be.
cover "queue full after a dequeue"
  loop = CREDIT_LOOP &
  exists s: shard_t do count[s] = DEPTH & result[s][1].valid end;

cover "lane arrives at a full queue in the cycle of its dequeue"
  loop = CREDIT_LOOP &
  exists s: shard_t do
    count[s] = DEPTH & exists p: pipe_t do lane_valid[s][p] end
  end;

cover "head of queue waited DEPTH - 1 cycles"
  loop = CREDIT_LOOP &
  exists s: shard_t do count[s] > 0 & queue[s][0].age = DEPTH + 1 end;

cover "result written in the cycle before the stores find it"
  loop = CREDIT_LOOP &
  exists s: shard_t do
    result[s][RESULT_STAGES].valid & result[s][RESULT_STAGES].age = LAST_WRITE
  end;

-- At DEPTH 2 a later request can catch up with an earlier one of its pipe
-- but never pass it.
cover "two results of one pipe in one cycle"
  loop = CREDIT_LOOP &
  exists p: pipe_t do
    forall s: shard_t do
      result[s][RESULT_STAGES].valid & result[s][RESULT_STAGES].pipe = p
    end
  end;

cover "head wait at its limit"
  loop = CREDIT_LOOP &
  exists p: pipe_t do head_wait[p] = HEAD_WAIT_LIMIT end;

cover "holding buffer full"
  loop = PORT_LOOP & hold = HOLD;

cover "entry written in the cycle of its release"
  loop = RESULT_PATH & write[0].valid & store[0].valid & store[0].releasing;

cover "two pipes release from one store"
  loop = RESULT_PATH &
  exists j: turn_t do exists k: turn_t do
    j < k & store[j].valid & store[j].releasing & store[k].valid & store[k].releasing
  end end;
