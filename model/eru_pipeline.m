-- Tracker, context pipeline and destination-word pipeline, cycle by cycle

const
  NUM_DEST : 2;
  NUM_CTX : 2;
  TRACKER_DEPTH : 3;
  HOST_LIMIT : 2;
  -- no retries: a timeout or error tears down, and a reconnect is left out
  MAX_RETRY : 0;
  WRITE_DELAY : 4;

  -- Set by the negative variant in model.mk, which must fail
  YOUNGEST_ONLY : false;

  -- An enqueue does not issue while the free map is empty and a candidate
  -- is still claimed; false restores the rule as first written
  WAIT_FOR_CANDIDATE : true;

type
  dest_t : 0..NUM_DEST-1;
  ctx_t : 0..NUM_CTX-1;
  entry_t : 0..TRACKER_DEPTH-1;
  fill_t : 0..TRACKER_DEPTH;
  stage_t : 1..WRITE_DELAY;
  gen_count_t : 0..3;
  retry_t : 0..MAX_RETRY;
  -- chain length only as empty or not
  len_t : 0..1;

  ctx_state_t : enum { CTX_FREE, CTX_CONNECTING, CTX_CONNECTED };
  dest_state_t : enum { DEST_IDLE, DEST_CONNECTING, DEST_CONNECTED };
  kind_t : enum { K_ENQ, K_ACK, K_ERR, K_TMO };
  phase_t : enum { P_WAIT, P_CTX, P_DEST_WAIT, P_DEST, P_WALK, P_DONE };
  action_t : enum { A_DROP, A_ACK, A_RECONNECT, A_TEARDOWN, A_ENQ };
  -- a retryable error takes the timeout's path, so it is left out
  arrival_t : enum { AR_NONE, AR_ENQ, AR_ACK, AR_ERR, AR_TMO };

  context_t : record
    state : ctx_state_t;
    dest : dest_t;
    count : gen_count_t;
    retry : retry_t;
    claimed : boolean;
  end;

  destination_t : record
    state : dest_state_t;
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
    count : gen_count_t;
    retryable : boolean;
    ctx_dep : array [entry_t] of boolean;
    dest_dep : array [entry_t] of boolean;
  end;

  -- one issued operation; the read data are taken at issue
  free_map_t : array [ctx_t] of boolean;

  op_t : record
    valid : boolean;
    entry : entry_t;
    ctx_op : boolean;
    ctx : ctx_t;
    ctx_read : context_t;
    ctx_writes : boolean;
    dest_op : boolean;
    dest : dest_t;
    dest_read : destination_t;
    action : action_t;
  end;

var
  context : array [ctx_t] of context_t;
  destination : array [dest_t] of destination_t;
  tracker : array [entry_t] of entry_rec_t;
  tracker_fill : fill_t;
  pipe : array [stage_t] of op_t;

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

function free_context_exists() : boolean;
begin
  return exists c : ctx_t do context[c].state = CTX_FREE & !context[c].claimed end;
end;

function any_claimed() : boolean;
begin
  return exists c : ctx_t do context[c].claimed end;
end;

function teardown_pending(d : dest_t) : boolean;
begin
  return exists i : entry_t do
    i < tracker_fill & (tracker[i].phase = P_DEST_WAIT | tracker[i].phase = P_DEST | tracker[i].phase = P_WALK)
    & tracker[i].action = A_TEARDOWN & tracker[i].dest_valid & tracker[i].dest = d
  end;
end;

-- Outcome of an event's context work on the word it read
function decide(kind : kind_t; count : gen_count_t; retryable : boolean; word : context_t) : action_t;
begin
  switch kind
  case K_ACK:
    if word.state = CTX_CONNECTING & word.count = count then
      return A_ACK;
    endif;
  case K_ERR:
    if word.state != CTX_FREE & word.count = count then
      if retryable & word.retry < MAX_RETRY then
        return A_RECONNECT;
      endif;
      return A_TEARDOWN;
    endif;
  case K_TMO:
    if word.state = CTX_CONNECTING & word.count = count then
      if word.retry < MAX_RETRY then
        return A_RECONNECT;
      endif;
      return A_TEARDOWN;
    endif;
  endswitch;
  return A_DROP;
end;

-- Both model contexts sit in one bank and both destinations in one bank, so
-- every read competes with every write-back
function ready(i : entry_t) : boolean;
begin
  if !(i < tracker_fill) then
    return false;
  endif;
  switch tracker[i].phase
  case P_WAIT:
    if tracker[i].kind = K_ENQ then
      if pipe[WRITE_DELAY].valid & pipe[WRITE_DELAY].dest_op then
        return false;
      endif;
      if free_context_exists() & pipe[WRITE_DELAY].valid & pipe[WRITE_DELAY].ctx_op then
        return false;
      endif;
      if WAIT_FOR_CANDIDATE & !free_context_exists() & any_claimed() then
        return false;
      endif;
      return forall j : entry_t do !tracker[i].dest_dep[j] end;
    endif;
    if pipe[WRITE_DELAY].valid & pipe[WRITE_DELAY].ctx_op then
      return false;
    endif;
    return forall j : entry_t do !tracker[i].ctx_dep[j] end;
  case P_DEST_WAIT:
    if pipe[WRITE_DELAY].valid & pipe[WRITE_DELAY].dest_op then
      return false;
    endif;
    return forall j : entry_t do !tracker[i].dest_dep[j] end;
  else
    return false;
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
  for k : entry_t do
    if k > i & k < tracker_fill then
      if tracker[k].dest_valid & tracker[k].dest_known & tracker[k].dest != d then
        tracker[k].dest_dep[i] := false;
      endif;
    endif;
  endfor;
  for j : entry_t do
    if j < i then
      if tracker[j].dest_valid & tracker[j].dest_known & tracker[j].dest != d then
        tracker[i].dest_dep[j] := false;
      endif;
    endif;
  endfor;
end;

-- Hit check against the keys as they stand after this cycle's releases but
-- before this cycle's issue
procedure admit(kind : kind_t; c : ctx_t; d : dest_t; count : gen_count_t; retryable : boolean);
var n : entry_t;
var youngest : entry_t;
var found : boolean;
begin
  n := tracker_fill;
  undefine tracker[n];
  tracker[n].kind := kind;
  tracker[n].phase := P_WAIT;
  tracker[n].dest_valid := true;
  if kind = K_ENQ then
    tracker[n].action := A_ENQ;
    tracker[n].ctx_valid := false;
    tracker[n].dest_known := true;
    tracker[n].dest := d;
  else
    tracker[n].ctx_valid := true;
    tracker[n].ctx := c;
    tracker[n].dest_known := false;
    tracker[n].count := count;
    tracker[n].retryable := kind = K_ERR & retryable;
  endif;

  for j : entry_t do
    tracker[n].ctx_dep[j] := false;
    tracker[n].dest_dep[j] := false;
    if j < n then
      if tracker[n].ctx_valid & tracker[j].ctx_valid then
        tracker[n].ctx_dep[j] := tracker[j].ctx = c;
      endif;
      if tracker[j].dest_valid then
        if !tracker[j].dest_known | !tracker[n].dest_known then
          tracker[n].dest_dep[j] := true;
        else
          tracker[n].dest_dep[j] := tracker[j].dest = d;
        endif;
      endif;
    endif;
  endfor;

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

-- A write lands: every younger operation that read the same word before it
-- is stale, and must neither write nor have dropped an event it would take
procedure check_stale_ctx(s : stage_t; c : ctx_t);
begin
  for k : stage_t do
    if k < s & pipe[k].valid & pipe[k].ctx_op & pipe[k].ctx = c then
      assert !pipe[k].ctx_writes "context written by a stale operation";
      if pipe[k].action = A_DROP & tracker[pipe[k].entry].kind != K_ENQ then
        assert decide(tracker[pipe[k].entry].kind, tracker[pipe[k].entry].count,
                      tracker[pipe[k].entry].retryable, context[c]) = A_DROP
          "event dropped on a stale context word";
      endif;
    endif;
  endfor;
end;

procedure check_stale_dest(s : stage_t; d : dest_t);
begin
  for k : stage_t do
    if k < s & pipe[k].valid & pipe[k].dest_op & pipe[k].dest = d then
      error "destination word update lost";
    endif;
  endfor;
end;

-- Write-back of the operation issued WRITE_DELAY cycles ago
procedure write_back();
var i : entry_t;
var c : ctx_t;
var d : dest_t;
var word : context_t;
var dword : destination_t;
begin
  if pipe[WRITE_DELAY].valid then
    i := pipe[WRITE_DELAY].entry;

    -- context word
    if pipe[WRITE_DELAY].ctx_op then
      c := pipe[WRITE_DELAY].ctx;
      if pipe[WRITE_DELAY].ctx_writes then
        word := pipe[WRITE_DELAY].ctx_read;
        switch pipe[WRITE_DELAY].action
        case A_ENQ:
          word.state := CTX_CONNECTING;
          word.dest := pipe[WRITE_DELAY].dest;
          word.count := (word.count + 1) % 4;
          word.retry := 0;
          assert !teardown_pending(pipe[WRITE_DELAY].dest) "connect request while a teardown of its destination is unfinished";
        case A_ACK:
          word.state := CTX_CONNECTED;
        case A_RECONNECT:
          word.state := CTX_CONNECTING;
          word.count := (word.count + 1) % 4;
          word.retry := word.retry + 1;
          assert !teardown_pending(word.dest) "connect request while a teardown of its destination is unfinished";
        case A_TEARDOWN:
          word.state := CTX_FREE;
          undefine word.dest;
          undefine word.retry;
        endswitch;
        word.claimed := false;
        context[c] := word;
        check_stale_ctx(WRITE_DELAY, c);
      endif;
      if tracker[i].kind = K_ENQ then
        context[c].claimed := false;
      endif;
      release_ctx(i);
      undefine tracker[i].count;
      undefine tracker[i].retryable;
      if tracker[i].phase = P_CTX & (pipe[WRITE_DELAY].action = A_DROP) then
        tracker[i].phase := P_DONE;
      endif;
    endif;

    -- destination word
    if pipe[WRITE_DELAY].dest_op then
      d := pipe[WRITE_DELAY].dest;
      dword := pipe[WRITE_DELAY].dest_read;
      switch pipe[WRITE_DELAY].action
      case A_ENQ:
        dword.count := 1;
        if dword.state = DEST_IDLE then
          dword.state := DEST_CONNECTING;
        elsif dword.state = DEST_CONNECTED then
          dword.count := 0;
        endif;
      case A_ACK:
        dword.state := DEST_CONNECTED;
        dword.count := 0;
      case A_RECONNECT:
        dword.state := DEST_CONNECTING;
      case A_TEARDOWN:
        dword.state := DEST_IDLE;
        dword.count := 0;
      endswitch;
      destination[d] := dword;
      check_stale_dest(WRITE_DELAY, d);
      if tracker[i].phase = P_DEST_WAIT | tracker[i].phase = P_DEST | tracker[i].phase = P_CTX then
        if pipe[WRITE_DELAY].action != A_RECONNECT & pipe[WRITE_DELAY].action != A_ENQ
           & pipe[WRITE_DELAY].dest_read.count > 0 then
          tracker[i].phase := P_WALK;
        elsif pipe[WRITE_DELAY].action = A_ENQ & pipe[WRITE_DELAY].dest_read.state = DEST_CONNECTED then
          tracker[i].phase := P_WALK;
        else
          release_dest(i);
          tracker[i].phase := P_DONE;
        endif;
      else
        error "destination write-back for an entry that does not expect it";
      endif;
    endif;
  endif;
end;

-- Decode two cycles after issue: the context read names the destination
procedure decode();
var i : entry_t;
begin
  if pipe[2].valid & pipe[2].ctx_op & tracker[pipe[2].entry].kind != K_ENQ then
    i := pipe[2].entry;
    if pipe[2].action = A_DROP then
      release_dest(i);
    else
      resolve_dest(i, pipe[2].ctx_read.dest);
      tracker[i].action := pipe[2].action;
      tracker[i].phase := P_DEST_WAIT;
    endif;
  endif;
end;

-- Issue to the pipelines; the read data are those of this cycle
procedure issue(i : entry_t; free_map : free_map_t);
var found : boolean;
begin
  undefine pipe[1];
  pipe[1].valid := true;
  pipe[1].entry := i;
  pipe[1].ctx_op := false;
  pipe[1].dest_op := false;
  pipe[1].ctx_writes := false;

  if tracker[i].phase = P_WAIT & tracker[i].kind = K_ENQ then
    pipe[1].action := A_ENQ;
    pipe[1].dest_op := true;
    pipe[1].dest := tracker[i].dest;
    pipe[1].dest_read := destination[tracker[i].dest];

    -- lowest free context claimed as candidate
    found := false;
    for c : ctx_t do
      if !found & free_map[c] then
        found := true;
        context[c].claimed := true;
        tracker[i].ctx_valid := true;
        tracker[i].ctx := c;
        pipe[1].ctx_op := true;
        pipe[1].ctx := c;
        pipe[1].ctx_read := context[c];
      endif;
    endfor;
    if destination[tracker[i].dest].state = DEST_IDLE then
      assert found "enqueue to an idle destination without a free context";
      pipe[1].ctx_writes := true;
    elsif found then
      undefine pipe[1].ctx_read;
    endif;
    tracker[i].phase := P_CTX;
  elsif tracker[i].phase = P_WAIT then
    pipe[1].ctx_op := true;
    pipe[1].ctx := tracker[i].ctx;
    pipe[1].ctx_read := context[tracker[i].ctx];
    pipe[1].action := decide(tracker[i].kind, tracker[i].count, tracker[i].retryable, context[tracker[i].ctx]);
    pipe[1].ctx_writes := pipe[1].action != A_DROP;
    if !pipe[1].ctx_writes then
      undefine pipe[1].ctx_read;
    endif;
    tracker[i].phase := P_CTX;
  else
    -- destination work of an acknowledgment, reconnect or teardown
    pipe[1].dest_op := true;
    pipe[1].dest := tracker[i].dest;
    pipe[1].dest_read := destination[tracker[i].dest];
    pipe[1].action := tracker[i].action;
    switch tracker[i].action
    case A_ACK:
      assert destination[tracker[i].dest].state = DEST_CONNECTING "acknowledgment for a destination that is not connecting";
    case A_RECONNECT:
      assert destination[tracker[i].dest].state != DEST_IDLE "reconnect for an idle destination";
    case A_TEARDOWN:
      assert destination[tracker[i].dest].state != DEST_IDLE "teardown of an idle destination";
    endswitch;
    tracker[i].phase := P_DEST;
  endif;
end;

-- Drop finished entries and renumber the pipeline's references
procedure compact();
var i : fill_t;
begin
  i := 0;
  while i < tracker_fill do
    if tracker[i].phase = P_DONE then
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
      for s : stage_t do
        if pipe[s].valid then
          assert pipe[s].entry != i "retired entry still in the pipeline";
          if pipe[s].entry > i then
            pipe[s].entry := pipe[s].entry - 1;
          endif;
        endif;
      endfor;
    else
      i := i + 1;
    endif;
  endwhile;
end;

startstate "initialized"
begin
  for c : ctx_t do
    undefine context[c];
    context[c].state := CTX_FREE;
    context[c].count := 0;
    context[c].claimed := false;
  endfor;
  for d : dest_t do
    destination[d].state := DEST_IDLE;
    destination[d].count := 0;
  endfor;
  undefine tracker;
  tracker_fill := 0;
  for s : stage_t do
    undefine pipe[s];
    pipe[s].valid := false;
  endfor;
end;

-- One clock cycle: write-back, decode, hit check of the arrival, issue of the
-- oldest ready entry, walk done, pipeline shift
ruleset arrival : arrival_t; d : dest_t; c : ctx_t; stale : boolean; walk_done : 0..TRACKER_DEPTH do
  rule "cycle"
    (arrival = AR_NONE -> (d = 0 & c = 0 & !stale))
    & (arrival = AR_ENQ -> (c = 0 & !stale & host_entries() < HOST_LIMIT))
    & (arrival != AR_ENQ & arrival != AR_NONE -> d = 0)
    & (arrival != AR_NONE -> tracker_fill < TRACKER_DEPTH)
    & (walk_done < TRACKER_DEPTH -> (walk_done < tracker_fill & tracker[walk_done].phase = P_WALK))
  ==>
  var chosen : boolean;
  var pick : entry_t;
  var count : gen_count_t;
  var free_map : free_map_t;
  begin
    for k : ctx_t do
      free_map[k] := context[k].state = CTX_FREE & !context[k].claimed;
    endfor;

    -- issue choice on this cycle's registered state
    chosen := false;
    for i : entry_t do
      if !chosen & ready(i) then
        chosen := true;
        pick := i;
      endif;
    endfor;

    write_back();
    decode();

    if walk_done < TRACKER_DEPTH then
      release_dest(walk_done);
      tracker[walk_done].phase := P_DONE;
    endif;

    -- arrival in its hit check
    count := context[c].count;
    if stale then
      count := (count + 3) % 4;
    endif;
    switch arrival
    case AR_ENQ:
      admit(K_ENQ, c, d, count, false);
    case AR_ACK:
      admit(K_ACK, c, d, count, false);
    case AR_ERR:
      admit(K_ERR, c, d, count, false);
    case AR_TMO:
      admit(K_TMO, c, d, count, false);
    endswitch;

    -- shift, then issue into stage 1
    for s : stage_t do
      if s > 1 then
        pipe[WRITE_DELAY + 2 - s] := pipe[WRITE_DELAY + 1 - s];
      endif;
    endfor;
    undefine pipe[1];
    pipe[1].valid := false;
    if chosen then
      issue(pick, free_map);
    endif;

    compact();
  end;
endruleset;

invariant "a live destination has at most one context"
  forall a : ctx_t do forall b : ctx_t do
    (a != b & context[a].state != CTX_FREE & context[b].state != CTX_FREE) -> context[a].dest != context[b].dest
  end end;

invariant "a live context belongs to a live destination"
  forall c : ctx_t do
    context[c].state != CTX_FREE -> destination[context[c].dest].state != DEST_IDLE
  end;

invariant "one operation per context in flight when it writes"
  forall a : stage_t do forall b : stage_t do
    (a != b & pipe[a].valid & pipe[b].valid & pipe[a].ctx_op & pipe[b].ctx_op & pipe[a].ctx = pipe[b].ctx)
    -> !(pipe[a].ctx_writes & pipe[b].ctx_writes)
  end end;

invariant "one operation per destination in flight"
  forall a : stage_t do forall b : stage_t do
    (a != b & pipe[a].valid & pipe[b].valid & pipe[a].dest_op & pipe[b].dest_op) -> pipe[a].dest != pipe[b].dest
  end end;

-- Progress: with the pipeline empty and no walk to wait for, some entry can
-- issue. Walks may end in any cycle, so nothing else can hold the tracker.
invariant "the tracker never stalls"
  (tracker_fill > 0 & (forall s : stage_t do !pipe[s].valid end)
   & !(exists i : entry_t do i < tracker_fill & tracker[i].phase = P_WALK end))
  -> exists i : entry_t do ready(i) end;
