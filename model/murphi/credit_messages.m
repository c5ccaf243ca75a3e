-- Credit, lane, result and release messages of mfib at two pipes and two shards

const
  PIPES: 2;
  SHARDS: 2;

  -- Requests per pipe over the whole run. Three let both pipes exhaust the
  -- credits of one shard and still have one left for the other.
  REQUESTS: 3;

  -- Scaled as in the grant pipeline model: queue depth 2, one result stage,
  -- release six cycles after issue and three store entries. The earliest
  -- result arrives three cycles after its issue.
  DEPTH: 2;
  RELEASE: 6;
  ENTRIES: RELEASE - 3;

type
  pipe_t: 0..PIPES-1;
  shard_t: 0..SHARDS-1;
  sequence_t: 0..REQUESTS-1;
  sent_t: 0..REQUESTS;
  occupancy_t: 0..DEPTH;
  grants_t: 0..PIPES;
  request_t: 0..SHARDS;
  age_t: 0..RELEASE;

  -- A lane that finds a full queue before the dequeue of its cycle waits in
  -- place DEPTH, which that dequeue frees.
  count_t: 0..DEPTH + 1;
  position_t: 0..DEPTH;

  -- Store entries are kept in turn order, as in the grant pipeline model.
  -- Entry 0 is the one written in this cycle.
  turn_t: 0..ENTRIES-1;

  -- An entry is FOUND in the cycle before its release and LEAVING in the
  -- release cycle, in which a result can be written into it again.
  entry_state_t: enum { FREE, HELD, FOUND, LEAVING };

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

  store_entry_t: record
    state: entry_state_t;
    pipe: pipe_t;
    age: age_t;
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
  count: array [shard_t] of count_t;
  dequeued: array [shard_t] of boolean;

  -- requests not yet released, by age, and the result stores
  issued: array [pipe_t] of array [age_t] of boolean;
  store: array [shard_t] of array [turn_t] of store_entry_t;
  release_sequence: array [pipe_t] of sent_t;

-- Credits left in this cycle. The grants may count on the entry that the
-- next cycle's dequeue frees.
function free_credits(s: shard_t): 0..DEPTH;
var
  next: 0..DEPTH + PIPES;
  free: -2 * PIPES..DEPTH + 1;
begin
  next := occupancy[s] + last_grants[s];
  if occupancy[s] > 0 then
    next := next - 1;
  end;
  free := DEPTH - next - grants[s];
  if next > 0 then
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
  if a = RELEASE then
    error "result kept past its release";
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

procedure empty(var e: store_entry_t; state: entry_state_t);
begin
  e.state := state;
  undefine e.pipe;
  undefine e.age;
  undefine e.sequence;
end;

function stored(p: pipe_t; a: age_t): boolean;
begin
  return exists s: shard_t do exists k: turn_t do
    (store[s][k].state = HELD | store[s][k].state = FOUND) &
    store[s][k].pipe = p & store[s][k].age = a
  end end;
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
      issued[p][a] := false;
    end;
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
    for k: turn_t do
      empty(store[s][k], FREE);
    end;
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
    issued[p][0] := true;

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
    if count[s] > DEPTH | (count[s] = DEPTH & (dequeued[s] | !head_ready(s))) then
      error "queue overflow";
    end;
    queue[s][count[s]].pipe := p;
    queue[s][count[s]].age := lane_due[p].age;
    queue[s][count[s]].sequence := lane_due[p].sequence;
    queue[s][count[s]].fresh := true;
    count[s] := count[s] + 1;
    drop(lane_due[p]);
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
    for j := 1 to DEPTH do
      queue[s][j - 1] := queue[s][j];
    end;
    undefine queue[s][DEPTH];
    count[s] := count[s] - 1;
    dequeued[s] := true;
  end;

  -- a result is written into the entry of this cycle's turn
  rule "result arrives"
    result_due[s].valid
  ==>
  begin
    alias r: result_due[s] do
      if !issued[r.pipe][r.age] then
        error "result for a request that was not issued";
      end;
      if store[s][0].state = HELD | store[s][0].state = FOUND then
        error "no free store entry for a result";
      end;
      store[s][0].state := HELD;
      store[s][0].pipe := r.pipe;
      store[s][0].age := r.age;
      store[s][0].sequence := r.sequence;
    end;
    drop(result_due[s]);
  end;

end;

-- The clock edge waits for every message due in the cycle, the dequeue of
-- every non-empty queue and all grants that the credits allow. The release
-- side of the stores works on registered flags, so it is done at the edge.
-- A choice of SHARDS means no new request at that pipe.
ruleset choice0: request_t; choice1: request_t do
rule "clock"
  forall p: pipe_t do
    !lane_due[p].valid & (head_valid[p] -> free_credits(head[p]) = 0)
  end &
  forall s: shard_t do
    !result_due[s].valid & (dequeued[s] | !head_ready(s))
  end
==>
var
  choice: array [pipe_t] of request_t;
  matches: 0..SHARDS * ENTRIES;
  last_entry: store_entry_t;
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

  -- Entries released in this cycle become free, and those found in this
  -- cycle are released in the next.
  for s: shard_t do
    for k: turn_t do
      alias e: store[s][k] do
        switch e.state
        case LEAVING:
          empty(e, FREE);
        case FOUND:
          if e.sequence != release_sequence[e.pipe] then
            error "release out of issue order";
          end;
          release_sequence[e.pipe] := release_sequence[e.pipe] + 1;
          empty(e, LEAVING);
        case HELD:
          e.age := older(e.age);
        else
        end;
      end;
    end;
  end;

  -- issue history ages
  for p: pipe_t do
    for a := RELEASE to 1 by -1 do
      issued[p][a] := issued[p][a - 1];
    end;
    issued[p][0] := false;
  end;

  -- The stores find the results of the next cycle's release, by pipe and
  -- age, among the entries written up to this edge.
  for p: pipe_t do
    matches := 0;
    for s: shard_t do
      for k: turn_t do
        alias e: store[s][k] do
          if e.state = HELD then
            if e.pipe = p & e.age = RELEASE - 1 then
              e.state := FOUND;
              matches := matches + 1;
            end;
          end;
        end;
      end;
    end;
    if issued[p][RELEASE - 1] then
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

  -- the turn moves on
  for s: shard_t do
    last_entry := store[s][ENTRIES - 1];
    for k := ENTRIES - 1 to 1 by -1 do
      store[s][k] := store[s][k - 1];
    end;
    store[s][0] := last_entry;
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
    forall a: age_t do !issued[p][a] end
  end;

-- Each hazard that a check above is about must be reached
cover "queue full after its dequeue"
  exists s: shard_t do count[s] = DEPTH & dequeued[s] end;

cover "lane arrives at a full queue before its dequeue"
  exists s: shard_t do count[s] = DEPTH + 1 end;

cover "head waits with no credit"
  exists p: pipe_t do head_valid[p] & free_credits(head[p]) = 0 end;

cover "head of queue waited DEPTH - 1 cycles"
  exists s: shard_t do head_ready(s) & queue[s][0].age = DEPTH + 1 end;

cover "result arrives in the cycle before the stores find it"
  exists s: shard_t do result_due[s].valid & result_due[s].age = RELEASE - 2 end;

cover "later request written first"
  exists p: pipe_t do exists a: age_t do exists b: age_t do
    a < b & b < RELEASE - 1 & issued[p][a] & issued[p][b] &
    stored(p, a) & !stored(p, b)
  end end end;

cover "result written into the entry released in the same cycle"
  exists s: shard_t do result_due[s].valid & store[s][0].state = LEAVING end;

cover "two pipes release from one store"
  exists s: shard_t do exists j: turn_t do exists k: turn_t do
    j < k & store[s][j].state = LEAVING & store[s][k].state = LEAVING
  end end end;
