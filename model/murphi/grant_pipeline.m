-- Grant pipeline of mfib, cycle by cycle, at two pipes and two shards

const
  PIPES: 2;
  SHARDS: 2;
  HOLD: 4;
  READY_LIMIT: 3;

  -- The block has DEPTH 8, RESULT_STAGES 4, RELEASE 18 and SLOTS 20.
  -- RELEASE is 2 + (DEPTH - 1) + RESULT_STAGES + 1 + margin, with a margin
  -- of 4 in the block and none here, so that any late result shows up.
  DEPTH: 2;
  RESULT_STAGES: 1;
  RELEASE: 5;
  SLOTS: RELEASE + 2;

  -- Longest stay at the head of a holding buffer, found by the model
  HEAD_WAIT_LIMIT: 2;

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

  -- Reorder slots are kept by age, the number of cycles since the issue
  -- that owns the slot. Slot (t - age) mod SLOTS of the block is age here.
  age_t: 0..SLOTS-1;

  loop_t: enum { CREDIT_LOOP, PORT_LOOP };
  beat_t: enum { IDLE, LOOKUP, STAGE };
  slot_state_t: enum { FREE, OWNED, WRITTEN };

  entry_t: record
    pipe: pipe_t;
    age: age_t;
  end;

  result_t: record
    valid: boolean;
    pipe: pipe_t;
    age: age_t;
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

  -- reorder buffers
  rob: array [pipe_t] of array [age_t] of slot_state_t;

function free_credits(s: shard_t): 0..DEPTH;
var
  free: -PIPES..DEPTH + 1;
begin
  free := DEPTH - last_grants[s] - occupancy[s];
  if occupancy[s] > 0 then
    free := free + 1;
  end;
  if free < 0 | free > DEPTH then
    error "free credits out of range";
  end;
  return free;
end;

function older(a: age_t): age_t;
begin
  if a = SLOTS - 1 then
    error "age beyond the reorder buffer";
  end;
  return a + 1;
end;

-- The port loop and the credit loop meet only at the head of the holding
-- buffer, so we check them apart. The port loop takes its grants as a free
-- input and the credit loop its heads. Joined, the two pipes never delay a
-- head more than two cycles, and the model had seven times the states.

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
    for a: age_t do
      rob[p][a] := FREE;
    end;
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
  undefine rob;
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

  -- release reads the slot issued RELEASE cycles ago
  for q: pipe_t do
    switch rob[q][RELEASE]
    case OWNED:
      error "result missing at its release";
    case WRITTEN:
      rob[q][RELEASE] := FREE;
    case FREE:
    end;
  end;

  -- reorder-buffer writes at the end of the cycle
  for s: shard_t do
    if result[s][RESULT_STAGES].valid then
      alias r: result[s][RESULT_STAGES] do
        if rob[r.pipe][r.age] != OWNED then
          error "result for a slot that does not expect it";
        end;
        rob[r.pipe][r.age] := WRITTEN;
      end;
    end;
  end;

  -- slots age by one cycle, and this cycle's issue owns its slot
  for q: pipe_t do
    if rob[q][SLOTS - 1] != FREE then
      error "slot comes round still owned";
    end;
    for a := SLOTS - 1 to 1 by -1 do
      rob[q][a] := rob[q][a - 1];
    end;
    rob[q][0] := FREE;
    if grant[q] then
      rob[q][1] := OWNED;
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
    room := DEPTH - count[s];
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

    -- Enqueue in the shard's own pointer order. The lanes must find room
    -- without the entry that leaves in the same cycle, as the credit formula
    -- promises, so the queue needs no path from its read side to its write.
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

liveness "every request is released"
  loop = PORT_LOOP |
  forall p: pipe_t do
    !head_valid[p] & forall a: age_t do rob[p][a] = FREE end
  end;

-- Each hazard that a check above is about must be reached
cover "two lanes into one queue"
  loop = CREDIT_LOOP &
  exists s: shard_t do lane_valid[s][0] & lane_valid[s][1] end;

cover "head waits with no credit"
  loop = CREDIT_LOOP &
  exists p: pipe_t do head_valid[p] & free_credits(head[p]) = 0 end;

cover "queue full"
  loop = CREDIT_LOOP &
  exists s: shard_t do count[s] = DEPTH end;

cover "head of queue waited DEPTH - 1 cycles"
  loop = CREDIT_LOOP &
  exists s: shard_t do count[s] > 0 & queue[s][0].age = DEPTH + 1 end;

cover "result written in the cycle before its release"
  loop = CREDIT_LOOP &
  exists s: shard_t do
    result[s][RESULT_STAGES].valid & result[s][RESULT_STAGES].age = RELEASE - 1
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
