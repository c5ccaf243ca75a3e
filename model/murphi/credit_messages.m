-- Credit, lane, result and release messages of mfib at two pipes and two shards

const
  PIPES: 2;
  SHARDS: 2;

  -- Requests per pipe over the whole run. Three let both pipes exhaust the
  -- credits of one shard and still have one left for the other.
  REQUESTS: 3;

  -- Scaled as in the grant pipeline model: queue depth 2, one result stage,
  -- release five cycles after issue and seven reorder slots.
  DEPTH: 2;
  RELEASE: 5;
  SLOTS: RELEASE + 2;

type
  pipe_t: 0..PIPES-1;
  shard_t: 0..SHARDS-1;
  sequence_t: 0..REQUESTS-1;
  sent_t: 0..REQUESTS;
  occupancy_t: 0..DEPTH;
  grants_t: 0..PIPES;
  position_t: 0..DEPTH-1;
  request_t: 0..SHARDS;
  age_t: 0..SLOTS-1;

  slot_state_t: enum { FREE, OWNED, WRITTEN };

  message_t: record
    valid: boolean;
    pipe: pipe_t;
    shard: shard_t;
    age: age_t;
    sequence: sequence_t;
  end;

  entry_t: record
    pipe: pipe_t;
    age: age_t;
    sequence: sequence_t;
    fresh: boolean;
  end;

  rob_slot_t: record
    state: slot_state_t;
    sequence: sequence_t;
  end;

var
  -- pipe heads
  sent: array [pipe_t] of sent_t;
  head_valid: array [pipe_t] of boolean;
  head: array [pipe_t] of shard_t;

  -- credit copy in the top
  occupancy: array [shard_t] of occupancy_t;
  last_grants: array [shard_t] of grants_t;
  grants: array [shard_t] of grants_t;

  -- messages sent this cycle and due this cycle
  lane_sent: array [pipe_t] of message_t;
  lane_due: array [pipe_t] of message_t;
  result_sent: array [shard_t] of message_t;
  result_due: array [shard_t] of message_t;

  -- shard queues
  queue: array [shard_t] of array [position_t] of entry_t;
  count: array [shard_t] of occupancy_t;
  dequeued: array [shard_t] of boolean;

  -- reorder buffers, slots kept by age as in the grant pipeline model
  rob: array [pipe_t] of array [age_t] of rob_slot_t;
  released: array [pipe_t] of boolean;
  release_sequence: array [pipe_t] of sent_t;

function free_credits(s: shard_t): 0..DEPTH;
var
  free: -2 * PIPES..DEPTH + 1;
begin
  free := DEPTH - last_grants[s] - occupancy[s] - grants[s];
  if occupancy[s] > 0 then
    free := free + 1;
  end;
  if free < 0 | free > DEPTH then
    error "free credits out of range";
  end;
  return free;
end;

function head_ready(s: shard_t): boolean;
begin
  return count[s] > 0 & !queue[s][0].fresh;
end;

function older(a: age_t): age_t;
begin
  if a = SLOTS - 1 then
    error "age beyond the reorder buffer";
  end;
  return a + 1;
end;

procedure drop(var m: message_t);
begin
  m.valid := false;
  undefine m.pipe;
  undefine m.shard;
  undefine m.age;
  undefine m.sequence;
end;

procedure age_message(var m: message_t);
begin
  if m.valid then
    m.age := older(m.age);
  end;
end;

startstate
begin
  for p: pipe_t do
    sent[p] := 0;
    head_valid[p] := false;
    undefine head[p];
    drop(lane_sent[p]);
    drop(lane_due[p]);
    for a: age_t do
      rob[p][a].state := FREE;
      undefine rob[p][a].sequence;
    end;
    released[p] := false;
    release_sequence[p] := 0;
  end;

  for s: shard_t do
    occupancy[s] := 0;
    last_grants[s] := 0;
    grants[s] := 0;
    drop(result_sent[s]);
    drop(result_due[s]);
    undefine queue[s];
    count[s] := 0;
    dequeued[s] := false;
  end;
end;

ruleset p: pipe_t do

  -- grant takes one credit and sends a lane message
  rule "grant"
    head_valid[p] & free_credits(head[p]) > 0
  ==>
  var
    s: shard_t;
  begin
    s := head[p];
    if rob[p][0].state != FREE then
      error "issue into a slot that is still owned";
    end;
    rob[p][0].state := OWNED;
    rob[p][0].sequence := sent[p];

    lane_sent[p].valid := true;
    lane_sent[p].pipe := p;
    lane_sent[p].shard := s;
    lane_sent[p].age := 0;
    lane_sent[p].sequence := sent[p];

    grants[s] := grants[s] + 1;
    sent[p] := sent[p] + 1;
    head_valid[p] := false;
    undefine head[p];
  end;

  rule "lane arrives"
    lane_due[p].valid
  ==>
  var
    s: shard_t;
  begin
    s := lane_due[p].shard;
    if count[s] = DEPTH then
      error "lane arrives at a full queue";
    end;
    queue[s][count[s]].pipe := p;
    queue[s][count[s]].age := lane_due[p].age;
    queue[s][count[s]].sequence := lane_due[p].sequence;
    queue[s][count[s]].fresh := true;
    count[s] := count[s] + 1;
    drop(lane_due[p]);
  end;

  -- release reads the slot issued RELEASE cycles ago
  rule "release"
    !released[p]
  ==>
  begin
    switch rob[p][RELEASE].state
    case OWNED:
      error "result missing at its release";
    case WRITTEN:
      if rob[p][RELEASE].sequence != release_sequence[p] then
        error "release out of issue order";
      end;
      rob[p][RELEASE].state := FREE;
      undefine rob[p][RELEASE].sequence;
      release_sequence[p] := release_sequence[p] + 1;
    case FREE:
    end;
    released[p] := true;
  end;

end;

ruleset s: shard_t do

  -- one dequeue per cycle, never of an entry that arrived this cycle
  rule "dequeue"
    !dequeued[s] & head_ready(s)
  ==>
  begin
    if queue[s][0].age - 2 > DEPTH - 1 then
      error "queue wait longer than DEPTH - 1 cycles";
    end;
    result_sent[s].valid := true;
    result_sent[s].pipe := queue[s][0].pipe;
    result_sent[s].shard := s;
    result_sent[s].age := queue[s][0].age;
    result_sent[s].sequence := queue[s][0].sequence;
    for j := 1 to DEPTH - 1 do
      queue[s][j - 1] := queue[s][j];
    end;
    undefine queue[s][DEPTH - 1];
    count[s] := count[s] - 1;
    dequeued[s] := true;
  end;

  rule "result arrives"
    result_due[s].valid
  ==>
  begin
    alias r: result_due[s] do
      if rob[r.pipe][r.age].state != OWNED then
        error "result for a slot that does not expect it";
      end;
      if rob[r.pipe][r.age].sequence != r.sequence then
        error "result of another request";
      end;
      rob[r.pipe][r.age].state := WRITTEN;
    end;
    drop(result_due[s]);
  end;

end;

-- The clock edge waits for every message due in the cycle, the release, the
-- dequeue of every non-empty queue and all grants that the credits allow.
-- A choice of SHARDS means no new request at that pipe.
ruleset choice0: request_t; choice1: request_t do
rule "clock"
  forall p: pipe_t do
    !lane_due[p].valid & released[p] &
    (head_valid[p] -> free_credits(head[p]) = 0)
  end &
  forall s: shard_t do
    !result_due[s].valid & (dequeued[s] | !head_ready(s))
  end
==>
var
  choice: array [pipe_t] of request_t;
begin
  choice[0] := choice0;
  choice[1] := choice1;

  -- credit copy
  for s: shard_t do
    if occupancy[s] > 0 then
      occupancy[s] := occupancy[s] - 1;
    end;
    occupancy[s] := occupancy[s] + last_grants[s];
    last_grants[s] := grants[s];
    grants[s] := 0;
    if occupancy[s] != count[s] then
      error "credit copy differs from the queue";
    end;
  end;

  -- messages move on by one cycle
  for p: pipe_t do
    lane_due[p] := lane_sent[p];
    age_message(lane_due[p]);
    drop(lane_sent[p]);
    released[p] := false;
  end;
  for s: shard_t do
    result_due[s] := result_sent[s];
    age_message(result_due[s]);
    drop(result_sent[s]);
    dequeued[s] := false;
    for j: position_t do
      if j < count[s] then
        queue[s][j].fresh := false;
        queue[s][j].age := older(queue[s][j].age);
      end;
    end;
  end;

  -- slots age, and the slot of the next cycle comes round
  for p: pipe_t do
    if rob[p][SLOTS - 1].state != FREE then
      error "slot comes round still owned";
    end;
    for a := SLOTS - 1 to 1 by -1 do
      rob[p][a] := rob[p][a - 1];
    end;
    rob[p][0].state := FREE;
    undefine rob[p][0].sequence;
  end;

  -- new requests at empty heads
  for p: pipe_t do
    if !head_valid[p] & choice[p] < SHARDS & sent[p] < REQUESTS then
      head_valid[p] := true;
      head[p] := choice[p];
    end;
  end;
end;
end;

liveness "every request is issued and released"
  forall p: pipe_t do
    sent[p] = REQUESTS & !head_valid[p] &
    forall a: age_t do rob[p][a].state = FREE end
  end;

-- Each hazard that a check above is about must be reached
cover "lane arrives before the dequeue of a full queue"
  exists s: shard_t do count[s] = DEPTH & !dequeued[s] & queue[s][DEPTH - 1].fresh end;

cover "head waits with no credit"
  exists p: pipe_t do head_valid[p] & free_credits(head[p]) = 0 end;

cover "head of queue waited DEPTH - 1 cycles"
  exists s: shard_t do head_ready(s) & queue[s][0].age = DEPTH + 1 end;

cover "result arrives in the cycle before its release"
  exists s: shard_t do result_due[s].valid & result_due[s].age = RELEASE - 1 end;

cover "later request written first"
  exists p: pipe_t do exists a: age_t do exists b: age_t do
    a < b & rob[p][a].state = WRITTEN & rob[p][b].state = OWNED
  end end end;
