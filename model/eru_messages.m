-- Destination and context protocol of the error-recovery unit, message level

const
  -- Set by the quiesce runs, which make room for QUIESCE with a tracker of
  -- two entries and a core reset that empties the network
  QUIESCE_MODEL : false;

  AGE_ALIAS : 4;
  AGE_OLD_EPOCH : 5;
  NUM_DEST : 2;
  NUM_CTX : 2;
  NUM_DESC : 3;
  TRACKER_DEPTH : QUIESCE_MODEL ? 2 : 3;
  HOST_LIMIT : 1;
  NET_SLOTS : 1;
  WALK_SLOTS : 2;
  MAX_RETRY : 1;

  -- Set by the negative variant in model.mk, which must fail
  YOUNGEST_ONLY : false;

  -- An enqueue does not issue while the free map is empty and a candidate
  -- is still claimed; false restores the rule as first written
  WAIT_FOR_CANDIDATE : true;

  RESET_KEEPS_NETWORK : !QUIESCE_MODEL;

  -- Set by the drain run: once set, QUIESCE stays and no core reset comes,
  -- so the liveness property below must find QUIESCED on the path
  QUIESCE_HELD : false;

  -- Set by negative variants in model.mk, which must fail: QUIESCED rises
  -- without the term that every accepted enqueue has left, the intake
  -- ignores QUIESCE, or the sweeper stops under QUIESCE
  QUIESCED_WITHOUT_LEFT : false;
  INTAKE_IGNORES_QUIESCE : false;
  SWEEPER_STOPS_UNDER_QUIESCE : false;

type
  dest_t : scalarset(NUM_DEST);
  ctx_t : scalarset(NUM_CTX);
  desc_t : scalarset(NUM_DESC);
  entry_t : 0..TRACKER_DEPTH-1;
  fill_t : 0..TRACKER_DEPTH;
  net_t : 0..NET_SLOTS-1;
  net_fill_t : 0..NET_SLOTS;
  walk_t : 0..WALK_SLOTS-1;
  walk_fill_t : 0..WALK_SLOTS;
  len_t : 0..NUM_DESC;
  gen_count_t : 0..3;
  epoch_t : 0..3;
  retry_t : 0..MAX_RETRY;
  stream_t : 0..1;

  -- ghost: generation advances since a message was sent; AGE_ALIAS means the
  -- 2-bit count has come round to it again, AGE_OLD_EPOCH that a core reset passed
  age_t : 0..5;

  ctx_state_t : enum { CTX_FREE, CTX_CONNECTING, CTX_CONNECTED };
  dest_state_t : enum { DEST_IDLE, DEST_CONNECTING, DEST_CONNECTED };
  kind_t : enum { K_ENQ, K_ACK, K_ERR, K_TMO };
  phase_t : enum { P_WAIT, P_ISSUED, P_DEST_WAIT, P_WALK };
  action_t : enum { A_ACK, A_RECONNECT, A_TEARDOWN, A_ENQ };
  net_kind_t : enum { N_REQ, N_LIVE };
  decision_t : enum { D_DROP, D_ACK, D_RECONNECT, D_TEARDOWN };

  gen_t : record
    epoch : epoch_t;
    count : gen_count_t;
  end;

  context_t : record
    state : ctx_state_t;
    dest : dest_t;
    count : gen_count_t;
    retry : retry_t;
    armed : boolean;
    armed_count : gen_count_t;
    armed_age : age_t;
    claimed : boolean;
  end;

  destination_t : record
    state : dest_state_t;
    head : desc_t;
    tail : desc_t;
    count : len_t;
  end;

  entry_rec_t : record
    kind : kind_t;
    phase : phase_t;
    action : action_t;
    ctx_valid : boolean;
    ctx : ctx_t;
    dest_valid : boolean;
    dest_known : boolean;
    dest : dest_t;
    gen : gen_t;
    retryable : boolean;
    age : age_t;
    ctx_dep : array [entry_t] of boolean;
    dest_dep : array [entry_t] of boolean;
  end;

  net_rec_t : record
    kind : net_kind_t;
    ctx : ctx_t;
    gen : gen_t;
    age : age_t;
  end;

  walk_rec_t : record
    head : desc_t;
    count : len_t;
    entry : entry_t;
    dest : dest_t;
  end;

  walker_t : record
    active : boolean;
    stream : stream_t;
    head : desc_t;
    count : len_t;
    ptr : desc_t;
    remaining : len_t;
    entry : entry_t;
    dest : dest_t;
  end;

  order_t : record
    count : len_t;
    item : array [0..NUM_DESC-1] of desc_t;
  end;

var
  -- core state
  epoch : epoch_t;
  context : array [ctx_t] of context_t;
  destination : array [dest_t] of destination_t;
  next : array [desc_t] of desc_t;
  free_head : desc_t;
  free_count : len_t;
  credit : len_t;
  tracker : array [entry_t] of entry_rec_t;
  tracker_fill : fill_t;
  walk_queue : array [stream_t] of array [walk_t] of walk_rec_t;
  walk_fill : array [stream_t] of walk_fill_t;
  walker : walker_t;

  -- quiesce: CONTROL bit 0 as the core holds it, the STATUS bit 4 register,
  -- and host enqueues accepted less descriptors left on TX or completion
  quiesce : boolean;
  quiesced : boolean;
  outstanding : len_t;

  -- environment
  net : array [net_t] of net_rec_t;
  net_fill : net_fill_t;

  -- ghost: enqueue order per destination
  order : array [dest_t] of order_t;

-- Helpers

function host_entries() : fill_t;
var n : fill_t;
begin
  n := 0;
  for i : entry_t do
    if i < tracker_fill & tracker[i].kind = K_ENQ then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function admitted_not_popped() : len_t;
var n : len_t;
begin
  n := 0;
  for i : entry_t do
    if i < tracker_fill & tracker[i].kind = K_ENQ & (tracker[i].phase = P_WAIT | tracker[i].phase = P_ISSUED) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function any_claimed() : boolean;
begin
  return exists c : ctx_t do context[c].claimed end;
end;

function free_context_exists() : boolean;
begin
  return exists c : ctx_t do context[c].state = CTX_FREE & !context[c].claimed end;
end;

-- The three terms of QUIESCED; the seven-cycle hold covers the intake's
-- latency to the counter, which is one step here
function quiesced_terms() : boolean;
begin
  return quiesce & free_count = NUM_DESC & (outstanding = 0 | QUIESCED_WITHOUT_LEFT);
end;

function teardown_pending(d : dest_t) : boolean;
begin
  for i : entry_t do
    if i < tracker_fill & (tracker[i].phase = P_DEST_WAIT | tracker[i].phase = P_WALK)
       & tracker[i].action = A_TEARDOWN & tracker[i].dest_valid & tracker[i].dest = d then
      return true;
    endif;
  endfor;
  return false;
end;

function ready_dest(i : entry_t) : boolean;
begin
  return forall j : entry_t do !tracker[i].dest_dep[j] end;
end;

function ready_ctx(i : entry_t) : boolean;
begin
  return forall j : entry_t do !tracker[i].ctx_dep[j] end;
end;

-- Outcome of an event's context work
function decision(i : entry_t) : decision_t;
var c : ctx_t;
begin
  c := tracker[i].ctx;
  switch tracker[i].kind
  case K_ACK:
    if context[c].state = CTX_CONNECTING & tracker[i].gen.epoch = epoch & tracker[i].gen.count = context[c].count then
      return D_ACK;
    endif;
    return D_DROP;
  case K_ERR:
    if context[c].state = CTX_FREE | tracker[i].gen.epoch != epoch | tracker[i].gen.count != context[c].count then
      return D_DROP;
    endif;
    if tracker[i].retryable & context[c].retry < MAX_RETRY then
      return D_RECONNECT;
    endif;
    return D_TEARDOWN;
  case K_TMO:
    if context[c].state != CTX_CONNECTING | tracker[i].gen.count != context[c].count then
      return D_DROP;
    endif;
    if context[c].retry < MAX_RETRY then
      return D_RECONNECT;
    endif;
    return D_TEARDOWN;
  else
    error "context work for an enqueue";
  endswitch;
end;

-- Tracker key updates

procedure release_ctx(i : entry_t);
begin
  tracker[i].ctx_valid := false;
  undefine tracker[i].ctx;
  for k : entry_t do
    if k > i & k < tracker_fill then
      tracker[k].ctx_dep[i] := false;
    endif;
  endfor;
end;

procedure release_dest(i : entry_t);
begin
  tracker[i].dest_valid := false;
  tracker[i].dest_known := false;
  undefine tracker[i].dest;
  for k : entry_t do
    if k > i & k < tracker_fill then
      tracker[k].dest_dep[i] := false;
    endif;
  endfor;
end;

procedure resolve_dest(i : entry_t; d : dest_t);
begin
  tracker[i].dest_known := true;
  tracker[i].dest := d;

  -- younger known entries of another destination stop waiting
  for k : entry_t do
    if k > i & k < tracker_fill then
      if tracker[k].dest_valid & tracker[k].dest_known & tracker[k].dest != d then
        tracker[k].dest_dep[i] := false;
      endif;
    endif;
  endfor;

  -- compare at once against every older entry
  for j : entry_t do
    if j < i then
      if tracker[j].dest_valid & tracker[j].dest_known & tracker[j].dest != d then
        tracker[i].dest_dep[j] := false;
      endif;
    endif;
  endfor;
end;

procedure renumber_walks(i : entry_t);
begin
  for s : stream_t do
    for w : walk_t do
      if w < walk_fill[s] & walk_queue[s][w].entry > i then
        walk_queue[s][w].entry := walk_queue[s][w].entry - 1;
      endif;
    endfor;
  endfor;
  if walker.active & walker.entry > i then
    walker.entry := walker.entry - 1;
  endif;
end;

procedure retire(i : entry_t);
begin
  assert !tracker[i].ctx_valid & !tracker[i].dest_valid "entry retires holding a key";
  for k : entry_t do
    if k >= i & k < tracker_fill - 1 then
      tracker[k] := tracker[k + 1];
      for j : entry_t do
        if j >= i & j < TRACKER_DEPTH - 1 then
          tracker[k].ctx_dep[j] := tracker[k].ctx_dep[j + 1];
          tracker[k].dest_dep[j] := tracker[k].dest_dep[j + 1];
        endif;
      endfor;
      tracker[k].ctx_dep[TRACKER_DEPTH - 1] := false;
      tracker[k].dest_dep[TRACKER_DEPTH - 1] := false;
    endif;
  endfor;
  tracker_fill := tracker_fill - 1;
  undefine tracker[tracker_fill];
  renumber_walks(i);
end;

-- Hit check: every older entry that holds the same context key, or a
-- destination key that is the same or unknown
procedure hit_check();
var n : entry_t;
var youngest : entry_t;
var found : boolean;
begin
  n := tracker_fill;
  tracker[n].phase := P_WAIT;

  for j : entry_t do
    tracker[n].ctx_dep[j] := false;
    tracker[n].dest_dep[j] := false;
    if j < n then
      if tracker[n].ctx_valid & tracker[j].ctx_valid then
        tracker[n].ctx_dep[j] := tracker[j].ctx = tracker[n].ctx;
      endif;
      if tracker[j].dest_valid then
        if !tracker[j].dest_known | !tracker[n].dest_known then
          tracker[n].dest_dep[j] := true;
        else
          tracker[n].dest_dep[j] := tracker[j].dest = tracker[n].dest;
        endif;
      endif;
    endif;
  endfor;

  -- the faulty variant keeps only its youngest match of each kind
  if YOUNGEST_ONLY then
    found := false;
    for j : entry_t do
      if tracker[n].dest_dep[j] then
        youngest := j;
        found := true;
      endif;
    endfor;
    if found then
      for j : entry_t do
        tracker[n].dest_dep[j] := j = youngest;
      endfor;
    endif;
    found := false;
    for j : entry_t do
      if tracker[n].ctx_dep[j] then
        youngest := j;
        found := true;
      endif;
    endfor;
    if found then
      for j : entry_t do
        tracker[n].ctx_dep[j] := j = youngest;
      endfor;
    endif;
  endif;

  tracker_fill := tracker_fill + 1;
end;

procedure admit_enqueue(d : dest_t);
begin
  assert tracker_fill < TRACKER_DEPTH "admission into a full tracker";
  undefine tracker[tracker_fill];
  tracker[tracker_fill].kind := K_ENQ;
  tracker[tracker_fill].action := A_ENQ;
  tracker[tracker_fill].ctx_valid := false;
  tracker[tracker_fill].dest_valid := true;
  tracker[tracker_fill].dest_known := true;
  tracker[tracker_fill].dest := d;
  hit_check();
end;

procedure admit_event(kind : kind_t; c : ctx_t; g : gen_t; retryable : boolean; age : age_t);
begin
  assert tracker_fill < TRACKER_DEPTH "admission into a full tracker";
  undefine tracker[tracker_fill];
  tracker[tracker_fill].kind := kind;
  tracker[tracker_fill].ctx_valid := true;
  tracker[tracker_fill].ctx := c;
  tracker[tracker_fill].dest_valid := true;
  tracker[tracker_fill].dest_known := false;
  tracker[tracker_fill].gen := g;
  if kind = K_ERR then
    tracker[tracker_fill].retryable := retryable;
  endif;
  tracker[tracker_fill].age := age;
  hit_check();
end;

-- Messages of a context age when its generation moves on
procedure age_context(c : ctx_t);
begin
  for n : net_t do
    if n < net_fill & net[n].ctx = c & net[n].age < AGE_ALIAS then
      net[n].age := net[n].age + 1;
    endif;
  endfor;
  for i : entry_t do
    if i < tracker_fill & tracker[i].kind != K_ENQ & tracker[i].phase = P_WAIT & tracker[i].ctx = c then
      if tracker[i].age < AGE_ALIAS then
        tracker[i].age := tracker[i].age + 1;
      endif;
    endif;
  endfor;
end;

-- A request that finds the network full is lost
procedure send_request(c : ctx_t);
begin
  assert !teardown_pending(context[c].dest) "connect request while a teardown of its destination is unfinished";
  if net_fill < NET_SLOTS then
    net[net_fill].kind := N_REQ;
    net[net_fill].ctx := c;
    net[net_fill].gen.epoch := epoch;
    net[net_fill].gen.count := context[c].count;
    net[net_fill].age := 0;
    net_fill := net_fill + 1;
  endif;

  context[c].armed := true;
  context[c].armed_count := context[c].count;
  context[c].armed_age := 0;
end;

procedure net_remove(n : net_t);
begin
  for k : net_t do
    if k >= n & k < net_fill - 1 then
      net[k] := net[k + 1];
    endif;
  endfor;
  net_fill := net_fill - 1;
  undefine net[net_fill];
end;

procedure queue_walk(s : stream_t; i : entry_t; d : dest_t);
var w : walk_t;
begin
  assert walk_fill[s] < WALK_SLOTS "walk queue overflow";
  w := walk_fill[s];
  walk_queue[s][w].head := destination[d].head;
  walk_queue[s][w].count := destination[d].count;
  walk_queue[s][w].entry := i;
  walk_queue[s][w].dest := d;
  walk_fill[s] := walk_fill[s] + 1;
  destination[d].count := 0;
  undefine destination[d].head;
  undefine destination[d].tail;
end;

procedure core_init();
var previous : desc_t;
begin
  for c : ctx_t do
    undefine context[c];
    context[c].state := CTX_FREE;
    context[c].count := 0;
    context[c].armed := false;
    context[c].claimed := false;
  endfor;
  for d : dest_t do
    undefine destination[d];
    destination[d].state := DEST_IDLE;
    destination[d].count := 0;
    undefine order[d];
    order[d].count := 0;
  endfor;
  undefine next;
  undefine free_head;
  for p : desc_t do
    if isundefined(free_head) then
      free_head := p;
    else
      next[previous] := p;
    endif;
    previous := p;
  endfor;
  free_count := NUM_DESC;
  credit := NUM_DESC;
  undefine tracker;
  tracker_fill := 0;
  undefine walk_queue;
  for s : stream_t do
    walk_fill[s] := 0;
  endfor;
  undefine walker;
  walker.active := false;
  quiesce := false;
  quiesced := false;
  outstanding := 0;
end;

startstate "reset"
begin
  epoch := 0;
  core_init();
  undefine net;
  net_fill := 0;
end;

-- Host enqueue through the intake
ruleset d : dest_t do
  rule "host enqueue"
    credit > 0 & tracker_fill < TRACKER_DEPTH & host_entries() < HOST_LIMIT & (!quiesce | INTAKE_IGNORES_QUIESCE)
  ==>
  begin
    credit := credit - 1;
    outstanding := outstanding + 1;
    admit_enqueue(d);
  end;
endruleset;

-- Enqueue issue: destination read and candidate claim
-- Enqueue: the message level takes issue and write-back as one step, and any
-- free context stands for the lowest one, so contexts stay symmetric. The
-- window between claim and write-back is checked in the pipeline model.
ruleset i : entry_t; candidate : ctx_t; use_candidate : boolean do
  rule "enqueue"
    i < tracker_fill & tracker[i].kind = K_ENQ & tracker[i].phase = P_WAIT & ready_dest(i)
    & (use_candidate -> (context[candidate].state = CTX_FREE & !context[candidate].claimed))
    & (!use_candidate -> !free_context_exists())
  ==>
  var d : dest_t;
  var c : ctx_t;
  var p : desc_t;
  begin
    d := tracker[i].dest;
    if use_candidate then
      context[candidate].claimed := true;
      tracker[i].ctx_valid := true;
      tracker[i].ctx := candidate;
    endif;

    -- pop the free head
    assert free_count > 0 "pop from an empty free list";
    p := free_head;
    if free_count > 1 then
      free_head := next[p];
    else
      undefine free_head;
    endif;
    free_count := free_count - 1;
    undefine next[p];

    -- append
    if destination[d].count = 0 then
      destination[d].head := p;
    else
      next[destination[d].tail] := p;
    endif;
    destination[d].tail := p;
    destination[d].count := destination[d].count + 1;
    order[d].item[order[d].count] := p;
    order[d].count := order[d].count + 1;

    switch destination[d].state
    case DEST_IDLE:
      assert tracker[i].ctx_valid "enqueue to an idle destination without a context";
      c := tracker[i].ctx;
      assert context[c].state = CTX_FREE & context[c].claimed "candidate context not free";
      age_context(c);
      context[c].claimed := false;
      context[c].state := CTX_CONNECTING;
      context[c].dest := d;
      context[c].count := (context[c].count + 1) % 4;
      context[c].retry := 0;
      destination[d].state := DEST_CONNECTING;
      send_request(c);
      release_ctx(i);
      release_dest(i);
      retire(i);
    case DEST_CONNECTING:
      if tracker[i].ctx_valid then
        context[tracker[i].ctx].claimed := false;
        release_ctx(i);
      endif;
      release_dest(i);
      retire(i);
    case DEST_CONNECTED:
      if tracker[i].ctx_valid then
        context[tracker[i].ctx].claimed := false;
        release_ctx(i);
      endif;
      queue_walk(0, i, d);
      tracker[i].phase := P_WALK;
    endswitch;
  end;
endruleset;

-- Context work of acknowledgments, errors and timeouts
ruleset i : entry_t do
  rule "context work"
    i < tracker_fill & tracker[i].kind != K_ENQ & tracker[i].phase = P_WAIT & ready_ctx(i)
  ==>
  var c : ctx_t;
  var outcome : decision_t;
  var d : dest_t;
  begin
    c := tracker[i].ctx;

    -- context work follows arrival order on each context
    for j : entry_t do
      if j < i then
        assert !(tracker[j].kind != K_ENQ & tracker[j].phase = P_WAIT & tracker[j].ctx_valid & tracker[j].ctx = c)
          "context work overtakes an older event on the same context";
      endif;
    endfor;

    outcome := decision(i);

    -- transport work goes on after QUIESCED
    cover "late acknowledgment dropped after QUIESCED" !QUIESCE_MODEL | (quiesced & tracker[i].kind = K_ACK & outcome = D_DROP);
    cover "acknowledgment taken after QUIESCED" !QUIESCE_MODEL | (quiesced & tracker[i].kind = K_ACK & outcome = D_ACK);
    cover "timeout taken after QUIESCED" !QUIESCE_MODEL | (quiesced & tracker[i].kind = K_TMO & outcome != D_DROP);
    cover "retryable error on a connected context after QUIESCED"
      !QUIESCE_MODEL | (quiesced & tracker[i].kind = K_ERR & outcome = D_RECONNECT & context[c].state = CTX_CONNECTED);

    if outcome = D_DROP then
      release_ctx(i);
      release_dest(i);
      retire(i);
    else
      assert tracker[i].age = 0 | tracker[i].age = AGE_ALIAS "event of an older generation or epoch taken";
      d := context[c].dest;
      if tracker[i].kind = K_ACK then
        context[c].state := CTX_CONNECTED;
        tracker[i].action := A_ACK;
      else
        if outcome = D_RECONNECT then
          age_context(c);
          context[c].state := CTX_CONNECTING;
          context[c].count := (context[c].count + 1) % 4;
          context[c].retry := context[c].retry + 1;
          send_request(c);
          tracker[i].action := A_RECONNECT;
        else
          context[c].state := CTX_FREE;
          undefine context[c].dest;
          undefine context[c].retry;
          tracker[i].action := A_TEARDOWN;
        endif;
      endif;
      undefine tracker[i].gen;
      undefine tracker[i].retryable;
      undefine tracker[i].age;
      release_ctx(i);
      resolve_dest(i, d);
      tracker[i].phase := P_DEST_WAIT;
    endif;
  end;
endruleset;

-- Destination work after the context read named the destination
ruleset i : entry_t do
  rule "destination work"
    i < tracker_fill & tracker[i].phase = P_DEST_WAIT & ready_dest(i)
  ==>
  var d : dest_t;
  begin
    d := tracker[i].dest;
    switch tracker[i].action
    case A_ACK:
      assert destination[d].state = DEST_CONNECTING "acknowledgment for a destination that is not connecting";
      destination[d].state := DEST_CONNECTED;
      if destination[d].count > 0 then
        queue_walk(0, i, d);
        tracker[i].phase := P_WALK;
      else
        release_dest(i);
        retire(i);
      endif;
    case A_RECONNECT:
      assert destination[d].state != DEST_IDLE "reconnect for an idle destination";
      cover "reconnect after QUIESCED" !QUIESCE_MODEL | (quiesced);
      destination[d].state := DEST_CONNECTING;
      release_dest(i);
      retire(i);
    case A_TEARDOWN:
      assert destination[d].state != DEST_IDLE "teardown of an idle destination";
      cover "teardown after QUIESCED" !QUIESCE_MODEL | (quiesced);
      destination[d].state := DEST_IDLE;
      if destination[d].count > 0 then
        queue_walk(1, i, d);
        tracker[i].phase := P_WALK;
      else
        release_dest(i);
        retire(i);
      endif;
    else
      error "unexpected destination work";
    endswitch;
  end;
endruleset;

procedure walk_step();
var d : dest_t;
var i : entry_t;
begin
  d := walker.dest;

  -- order check against the enqueue order of the destination
  assert order[d].count > 0 & order[d].item[0] = walker.ptr "descriptor leaves out of enqueue order";
  for k : 0..NUM_DESC-1 do
    if k < order[d].count - 1 then
      order[d].item[k] := order[d].item[k + 1];
    endif;
  endfor;
  order[d].count := order[d].count - 1;
  undefine order[d].item[order[d].count];
  assert outstanding > 0 "descriptor leaves that was never accepted";
  outstanding := outstanding - 1;

  if walker.remaining > 1 then
    walker.ptr := next[walker.ptr];
    walker.remaining := walker.remaining - 1;
  else
    -- push the chain whole at the free head
    if free_count > 0 then
      next[walker.ptr] := free_head;
    else
      undefine next[walker.ptr];
    endif;
    free_head := walker.head;
    free_count := free_count + walker.count;
    credit := credit + walker.count;

    -- walk done
    i := walker.entry;
    assert i < tracker_fill & tracker[i].phase = P_WALK "walk done for an entry that does not wait for one";
    release_dest(i);
    retire(i);
    undefine walker;
    walker.active := false;
  endif;
end;

-- Flush engine: takes the next chain whose stream is ready, one
-- descriptor a step, returns the chain whole at the end
ruleset s : stream_t do
  rule "walk start"
    !walker.active & walk_fill[s] > 0
  ==>
  begin
    walker.active := true;
    walker.stream := s;
    walker.head := walk_queue[s][0].head;
    walker.count := walk_queue[s][0].count;
    walker.ptr := walk_queue[s][0].head;
    walker.remaining := walk_queue[s][0].count;
    walker.entry := walk_queue[s][0].entry;
    walker.dest := walk_queue[s][0].dest;
    walk_step();
    for w : walk_t do
      if w < walk_fill[s] - 1 then
        walk_queue[s][w] := walk_queue[s][w + 1];
      endif;
    endfor;
    walk_fill[s] := walk_fill[s] - 1;
    undefine walk_queue[s][walk_fill[s]];
  end;
endruleset;

rule "walk descriptor"
  walker.active
==>
begin
  walk_step();
end;

-- Sweeper: a deadline may expire at any time after it is armed, and stays
-- armed while no timeout can enter
ruleset c : ctx_t do
  rule "deadline expires"
    context[c].armed & tracker_fill < TRACKER_DEPTH & !(SWEEPER_STOPS_UNDER_QUIESCE & quiesce)
  ==>
  var g : gen_t;
  begin
    g.epoch := epoch;
    g.count := context[c].armed_count;
    admit_event(K_TMO, c, g, false, context[c].armed_age);
    context[c].armed := false;
    undefine context[c].armed_count;
    undefine context[c].armed_age;
  end;
endruleset;

-- Remote targets and network: a request is answered by an acknowledgment or
-- an error, a live connection may fail later, and anything may be lost. A
-- live connection's error is retryable only in the quiesce runs, to keep
-- the first run short.
ruleset n : net_t do
  rule "acknowledgment arrives"
    n < net_fill & net[n].kind = N_REQ & tracker_fill < TRACKER_DEPTH
  ==>
  begin
    admit_event(K_ACK, net[n].ctx, net[n].gen, false, net[n].age);
    net[n].kind := N_LIVE;
  end;

  ruleset r : boolean do
    rule "target error arrives"
      n < net_fill & tracker_fill < TRACKER_DEPTH & (r -> (net[n].kind = N_REQ | QUIESCE_MODEL))
    ==>
    begin
      admit_event(K_ERR, net[n].ctx, net[n].gen, r, net[n].age);
      net_remove(n);
    end;
  endruleset;

  rule "message lost or connection quiet"
    n < net_fill
  ==>
  begin
    net_remove(n);
  end;
endruleset;

-- Core reset alone: the epoch moves on, messages in the network stay. The
-- model keeps the current epoch at 0 and marks messages of any older epoch
-- with epoch 3, so the state after a reset is an ordinary state and resets
-- may repeat. Epoch wrap after four resets is left out.
rule "core reset"
  !(QUIESCE_HELD & quiesce)
==>
begin
  core_init();
  if RESET_KEEPS_NETWORK then
    for n : net_t do
      if n < net_fill then
        net[n].gen.epoch := 3;
        net[n].age := AGE_OLD_EPOCH;
      endif;
    endfor;
  else
    undefine net;
    net_fill := 0;
  endif;
end;

-- CONTROL write as the core receives it. A write of the value already held
-- changes nothing, so only changes are modelled.
rule "QUIESCE set"
  QUIESCE_MODEL & !quiesce
==>
begin
  quiesce := true;
end;

rule "QUIESCE cleared"
  quiesce & !QUIESCE_HELD
==>
begin
  quiesce := false;
  quiesced := false;
end;

-- The design computes the terms every cycle; the register may take its time
rule "QUIESCED rises"
  !quiesced & quiesced_terms()
==>
begin
  quiesced := true;
end;

-- Invariants

function occurrences(p : desc_t) : 0..8;
var n : 0..8;
var q : desc_t;
begin
  n := 0;

  -- free list
  if free_count > 0 then
    q := free_head;
    for k : 1..NUM_DESC do
      if k <= free_count then
        if q = p then n := n + 1; endif;
        if k < free_count then q := next[q]; endif;
      endif;
    endfor;
  endif;

  -- destination chains
  for d : dest_t do
    if destination[d].count > 0 then
      q := destination[d].head;
      for k : 1..NUM_DESC do
        if k <= destination[d].count then
          if q = p then n := n + 1; endif;
          if k < destination[d].count then q := next[q]; endif;
        endif;
      endfor;
    endif;
  endfor;

  -- queued walks
  for s : stream_t do
    for w : walk_t do
      if w < walk_fill[s] then
        q := walk_queue[s][w].head;
        for k : 1..NUM_DESC do
          if k <= walk_queue[s][w].count then
            if q = p then n := n + 1; endif;
            if k < walk_queue[s][w].count then q := next[q]; endif;
          endif;
        endfor;
      endif;
    endfor;
  endfor;

  -- the chain being walked, sent or not
  if walker.active then
    q := walker.head;
    for k : 1..NUM_DESC do
      if k <= walker.count then
        if q = p then n := n + 1; endif;
        if k < walker.count then q := next[q]; endif;
      endif;
    endfor;
  endif;
  return n;
end;

invariant "every descriptor in exactly one place"
  forall p : desc_t do occurrences(p) = 1 end;

invariant "free list length matches credits"
  free_count = credit + admitted_not_popped();

invariant "a live destination has at most one context"
  forall a : ctx_t do forall b : ctx_t do
    (a != b & context[a].state != CTX_FREE & context[b].state != CTX_FREE) -> context[a].dest != context[b].dest
  end end;

invariant "a live context belongs to a live destination"
  forall c : ctx_t do
    context[c].state != CTX_FREE -> destination[context[c].dest].state != DEST_IDLE
  end;

invariant "a live destination without a context is being torn down"
  forall d : dest_t do
    (destination[d].state != DEST_IDLE & !exists c : ctx_t do context[c].state != CTX_FREE & context[c].dest = d end)
    -> teardown_pending(d)
  end;

invariant "a claimed context is free"
  forall c : ctx_t do context[c].claimed -> context[c].state = CTX_FREE end;

invariant "late events never wait behind a flush"
  forall i : entry_t do
    (i < tracker_fill & (tracker[i].phase = P_WALK | tracker[i].phase = P_DEST_WAIT)) -> !tracker[i].ctx_valid
  end;

invariant "one walk per destination"
  forall i : entry_t do forall j : entry_t do
    (i < tracker_fill & j < tracker_fill & i != j & tracker[i].phase = P_WALK & tracker[j].phase = P_WALK)
    -> tracker[i].dest != tracker[j].dest
  end end;

-- Progress: with no walk left to finish, some tracker entry can always move.
-- Walks always move, and a state with no move at all is a deadlock error.
invariant "the tracker never stalls"
  (tracker_fill > 0 & !walker.active & walk_fill[0] = 0 & walk_fill[1] = 0)
  -> exists i : entry_t do
       i < tracker_fill
       & ((tracker[i].phase = P_WAIT & tracker[i].kind = K_ENQ & ready_dest(i))
          | (tracker[i].phase = P_WAIT & tracker[i].kind != K_ENQ & ready_ctx(i))
          | (tracker[i].phase = P_DEST_WAIT & ready_dest(i)))
     end;

-- Quiesce
invariant "QUIESCED only under QUIESCE"
  quiesced -> quiesce;

invariant "QUIESCED implies every descriptor free"
  quiesced -> free_count = NUM_DESC;

invariant "QUIESCED implies every accepted enqueue has left"
  quiesced -> (host_entries() = 0 & free_count = NUM_DESC & !walker.active);

-- The design's terms, wherever they hold, mean that nothing is held, and
-- under QUIESCE nothing can bring a descriptor back, so STATUS bit 4 never
-- falls before QUIESCE is cleared or the core is reset
invariant "the quiesce terms imply that nothing is held"
  (quiesce & free_count = NUM_DESC & outstanding = 0) -> host_entries() = 0;

invariant "QUIESCED never falls while QUIESCE is held"
  quiesced -> quiesced_terms();

-- Drain run only: with QUIESCE held, QUIESCED is reachable from every state
liveness "QUIESCED is reachable under QUIESCE"
  !QUIESCE_HELD | !quiesce | quiesced;
