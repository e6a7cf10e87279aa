-- -----------------------------------------------------------------------------
-- aqm_pipeline.m
-- Lookup, replay and write pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  QUEUE_COUNT    : 3;
  WAY_COUNT      : 2;
  MSHR_COUNT     : 2;
  PEB_DEPTH      : 2;
  REQUEST_DEPTH  : 3;
  RESPONSE_SLOTS : 2;

  -- Retirement rule: 0 decides at any edge, 1 only at lookup edges, 2 at any
  -- edge but not while the S-stage query of a lookup matches the MSHR. Rule 0
  -- retires under a lookup that becomes a hit on the MSHR line in that cycle.
  RETIRE_RULE : 1;

  -- The retirement write must find its way SRAM free of hit writes from every
  -- set. Checking only hit writes of its own set (false) lets a hit of another
  -- set write the same SRAM at W.
  GRANT_CHECKS_ALL_SETS : true;

  -- pipeline registers by distance from the issue edge
  S_STAGE  : 1;
  D_STAGE  : 2;
  E1_STAGE : 3;
  E2_STAGE : 4;
  E3_STAGE : 5;
  E4_STAGE : 6;

type
  queue_t    : scalarset(QUEUE_COUNT);
  way_t      : scalarset(WAY_COUNT);
  mshr_t     : scalarset(MSHR_COUNT);
  entry_t    : scalarset(PEB_DEPTH);
  response_t : scalarset(RESPONSE_SLOTS);
  request_t  : 0..REQUEST_DEPTH - 1;
  level_t    : 0..REQUEST_DEPTH;
  stage_t    : S_STAGE..E4_STAGE;
  source_t   : 0..E4_STAGE;
  rank_t     : 0..PEB_DEPTH + 1;
  count_t    : 0..PEB_DEPTH + 2;

  -- A copy of a context is fresh when its value counter equals the number of
  -- events of its queue decided so far. Counters only grow, so one bit holds
  -- the comparison.

  tag_entry : record
    valid : boolean;
    queue : queue_t;
  end;

  tag_word : array [way_t] of tag_entry;

  way_line : record
    queue : queue_t;
    fresh : boolean;
  end;

  mshr_line : record
    active   : boolean;
    queue    : queue_t;
    way      : way_t;
    filled   : boolean;
    retiring : boolean;
    fresh    : boolean;
  end;

  -- rank counts the undecided events of the same queue accepted earlier
  event_entry : record
    valid   : boolean;
    queue   : queue_t;
    rank    : rank_t;
    mshr    : mshr_t;
    leaving : boolean;
  end;

  issue_kind : enum { issue_idle, issue_lookup, issue_replay };

  issue_entry : record
    kind  : issue_kind;
    entry : entry_t;
  end;

  op_kind : enum { op_idle, op_way_hit, op_line_hit, op_replay, op_miss, op_park };

  op_entry : record
    kind         : op_kind;
    queue        : queue_t;
    way          : way_t;
    mshr         : mshr_t;
    rank         : rank_t;
    fresh        : boolean;
    tags         : tag_word;
    victim       : boolean;
    victim_queue : queue_t;
    victim_fresh : boolean;
  end;

  request_entry : record
    write : boolean;
    queue : queue_t;
    fresh : boolean;
  end;

  response_entry : record
    valid : boolean;
    queue : queue_t;
    fresh : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  odd           : boolean;
  head          : event_entry;
  issue         : issue_entry;
  stages        : array [stage_t] of op_entry;
  tags          : tag_word;
  ways          : array [way_t] of way_line;
  mshrs         : array [mshr_t] of mshr_line;
  peb           : array [entry_t] of event_entry;
  requests      : array [request_t] of request_entry;
  request_level : level_t;
  responses     : array [response_t] of response_entry;
  memory        : array [queue_t] of boolean;
  outstanding   : array [queue_t] of count_t;

-- ============================================================================
-- Queries
-- ============================================================================

function is_lookup(k : op_kind) : boolean;
begin
  return k = op_way_hit | k = op_line_hit | k = op_miss | k = op_park;
end;

function has_result(k : op_kind) : boolean;
begin
  return k = op_way_hit | k = op_line_hit | k = op_replay;
end;

function is_held(w : way_t) : boolean;
begin
  return exists m : mshr_t do mshrs[m].active & mshrs[m].way = w endexists;
end;

function awaits_write(w : way_t) : boolean;
begin
  return exists k : stage_t do stages[k].kind = op_way_hit & stages[k].way = w endexists;
end;

function is_parked(q : queue_t) : boolean;
begin
  return exists e : entry_t do peb[e].valid & peb[e].queue = q endexists;
end;

function free_entries() : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if !peb[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function write_pending() : boolean;
begin
  return exists i : request_t do i < request_level & requests[i].write endexists;
end;

function mshr_busy(m : mshr_t) : boolean;
begin
  return (exists e : entry_t do peb[e].valid & peb[e].mshr = m endexists) |
         (exists k : stage_t do
            (stages[k].kind = op_line_hit | stages[k].kind = op_replay) & stages[k].mshr = m
          endexists);
end;

function retire_eligible(m : mshr_t) : boolean;
begin
  return mshrs[m].active & mshrs[m].filled & !mshrs[m].retiring & !mshr_busy(m) &
         (RETIRE_RULE != 1 | odd) &
         !(RETIRE_RULE = 2 & issue.kind = issue_lookup & head.queue = mshrs[m].queue);
end;

-- Youngest in-flight result of queue q. Lookups on a way and replays forward
-- from their own phase only (D, E2, E4), lookups on an MSHR line from both.
function source_stage(q : queue_t; both_phases : boolean) : source_t;
var found : source_t;
begin
  found := 0;
  for k := E4_STAGE to D_STAGE by -1 do
    if (both_phases | k % 2 = 0) & has_result(stages[k].kind) & stages[k].queue = q then
      found := k;
    endif;
  endfor;
  return found;
end;

-- Tag word seen by a lookup: the lookup two edges earlier writes at L+3, so
-- its word is taken from the D register.
function lookup_tags() : tag_word;
begin
  if is_lookup(stages[D_STAGE].kind) then
    return stages[D_STAGE].tags;
  endif;
  return tags;
end;

function tagged(w : way_t; q : queue_t) : boolean;
var word : tag_word;
begin
  word := lookup_tags();
  return word[w].valid & word[w].queue = q;
end;

function other_phase(q : queue_t) : boolean;
begin
  return exists k : stage_t do k % 2 = 1 & has_result(stages[k].kind) & stages[k].queue = q endexists;
end;

function is_pending(k : source_t) : boolean;
begin
  return k = D_STAGE | k = E1_STAGE | k = E2_STAGE | k = E3_STAGE;
end;

-- ============================================================================
-- Verdict
-- ============================================================================

-- The decided event has already left the head or is marked leaving. Every
-- other copy of its queue becomes stale, and the caller keeps the new line.
procedure decide(q : queue_t; r : rank_t; seen : boolean);
begin
  assert r = 0 "event decided ahead of an earlier event of its queue";
  assert seen "event saw a context older than the newest of its queue";

  -- older copies
  for w : way_t do
    if !isundefined(ways[w].queue) then
      if ways[w].queue = q then
        ways[w].fresh := false;
      endif;
    endif;
  endfor;
  for m : mshr_t do
    if mshrs[m].active & mshrs[m].queue = q & mshrs[m].filled then
      mshrs[m].fresh := false;
    endif;
  endfor;
  for i : request_t do
    if i < request_level & requests[i].write & requests[i].queue = q then
      requests[i].fresh := false;
    endif;
  endfor;
  for s : response_t do
    if responses[s].valid & responses[s].queue = q then
      responses[s].fresh := false;
    endif;
  endfor;
  for k : stage_t do
    if has_result(stages[k].kind) & stages[k].queue = q then
      stages[k].fresh := false;
    endif;
    if stages[k].kind = op_miss & stages[k].victim & stages[k].victim_queue = q then
      stages[k].victim_fresh := false;
    endif;
  endfor;
  memory[q] := false;

  -- younger events move up
  if head.valid & head.queue = q then
    head.rank := head.rank - 1;
  endif;
  for e : entry_t do
    if peb[e].valid & !peb[e].leaving & peb[e].queue = q then
      peb[e].rank := peb[e].rank - 1;
    endif;
  endfor;
  for k : stage_t do
    if (stages[k].kind = op_miss | stages[k].kind = op_park) & stages[k].queue = q then
      stages[k].rank := stages[k].rank - 1;
    endif;
  endfor;
  outstanding[q] := outstanding[q] - 1;
end;

-- ============================================================================
-- Storage
-- ============================================================================

procedure push_request(write : boolean; q : queue_t; fresh : boolean);
begin
  assert request_level < REQUEST_DEPTH "request queue overflow";
  requests[request_level].write := write;
  requests[request_level].queue := q;
  if write then
    requests[request_level].fresh := fresh;
  endif;
  request_level := request_level + 1;
end;

procedure park(q : queue_t; r : rank_t; m : mshr_t);
var placed : boolean;
begin
  placed := false;
  for e : entry_t do
    if !placed & !peb[e].valid then
      peb[e].valid   := true;
      peb[e].queue   := q;
      peb[e].rank    := r;
      peb[e].mshr    := m;
      peb[e].leaving := false;
      placed := true;
    endif;
  endfor;
  assert placed "pending-event buffer overflow";
end;

procedure clear_op(var op : op_entry);
begin
  undefine op;
  op.kind := op_idle;
end;

procedure peer_accept();
var placed : boolean;
begin
  if requests[0].write then
    assert requests[0].fresh "write-back of a line that is not the newest";
    memory[requests[0].queue] := requests[0].fresh;
  else
    placed := false;
    for s : response_t do
      if !placed & !responses[s].valid then
        responses[s].valid := true;
        responses[s].queue := requests[0].queue;
        responses[s].fresh := memory[requests[0].queue];
        placed := true;
      endif;
    endfor;
    assert placed "more reads outstanding than MSHRs";
  endif;

  for i : request_t do
    if i + 1 < request_level then
      requests[i] := requests[i + 1];
    endif;
  endfor;
  request_level := request_level - 1;
  undefine requests[request_level];
end;

-- ============================================================================
-- Stage S
-- ============================================================================

-- Returns the op for the S register. A retried op returns op_idle and leaves
-- its event at the FIFO head or in its pending-event entry.
procedure stage_s(var decided : op_entry; victim_last : boolean; retry : boolean);
var
  q      : queue_t;
  r      : rank_t;
  m      : mshr_t;
  e      : entry_t;
  w      : way_t;
  word   : tag_word;
  source : source_t;
  found  : boolean;
  hit    : boolean;
  seen   : boolean;
  pick   : boolean;
begin
  clear_op(decided);

  -- lookup
  if issue.kind = issue_lookup then
    q := head.queue;
    r := head.rank;
    word := lookup_tags();

    found := false;
    for n : mshr_t do
      if mshrs[n].active & mshrs[n].queue = q then
        m := n;
        found := true;
      endif;
    endfor;

    hit := false;
    for v : way_t do
      if word[v].valid & word[v].queue = q then
        w := v;
        hit := true;
      endif;
    endfor;

    if found then
      if mshrs[m].retiring then
        return;
      endif;

      -- park behind the fill
      if !mshrs[m].filled then
        if free_entries() = 0 then
          return;
        endif;
        decided.kind  := op_park;
        decided.queue := q;
        decided.rank  := r;
        decided.mshr  := m;
        decided.tags  := word;
        undefine head;
        head.valid := false;
        return;
      endif;

      -- Retry while events of the queue are parked behind the filled MSHR,
      -- until their replays drain. The entry of a replay issued one edge
      -- earlier still counts, which gives the retry after a replay.
      if is_parked(q) then
        return;
      endif;

      -- hit on the MSHR line
      source := source_stage(q, true);
      if retry & is_pending(source) then
        return;
      endif;
      if source = 0 then
        seen := mshrs[m].fresh;
      else
        seen := stages[source].fresh;
      endif;
      undefine head;
      head.valid := false;
      decide(q, r, seen);
      decided.kind  := op_line_hit;
      decided.queue := q;
      decided.mshr  := m;
      decided.fresh := true;
      decided.tags  := word;
      return;
    endif;

    -- hit on a way
    if hit then
      assert !other_phase(q) "way hit with an op of its queue in the other phase";
      source := source_stage(q, false);
      if retry & is_pending(source) then
        return;
      endif;
      if source = 0 then
        assert !isundefined(ways[w].queue) "lookup read a way that was never written";
        assert ways[w].queue = q "lookup read a way holding another queue's line";
        seen := ways[w].fresh;
      else
        seen := stages[source].fresh;
      endif;
      undefine head;
      head.valid := false;
      decide(q, r, seen);
      decided.kind  := op_way_hit;
      decided.queue := q;
      decided.way   := w;
      decided.fresh := true;
      decided.tags  := word;
      return;
    endif;

    -- miss
    if free_entries() = 0 | request_level + 2 > REQUEST_DEPTH then
      return;
    endif;
    found := false;
    for n : mshr_t do
      if !mshrs[n].active then
        m := n;
        found := true;
      endif;
    endfor;
    if !found then
      return;
    endif;

    -- Victim choice is left free between the first and the last eligible
    -- way, which covers every pseudo-LRU state.
    found := false;
    for v : way_t do
      if !is_held(v) & !awaits_write(v) & (!word[v].valid | !write_pending()) then
        pick := !found | victim_last;
        if pick then
          w := v;
        endif;
        found := true;
      endif;
    endfor;
    if !found then
      return;
    endif;

    decided.kind   := op_miss;
    decided.queue  := q;
    decided.rank   := r;
    decided.mshr   := m;
    decided.way    := w;
    decided.victim := word[w].valid;
    if word[w].valid then
      assert !isundefined(ways[w].queue) & ways[w].queue = word[w].queue
        "victim way holds another queue's line";
      assert ways[w].fresh "write-back of a line that is not the newest";
      decided.victim_queue := word[w].queue;
      decided.victim_fresh := ways[w].fresh;
    endif;
    word[w].valid := true;
    word[w].queue := q;
    decided.tags  := word;
    undefine head;
    head.valid := false;
    return;
  endif;

  -- replay
  if issue.kind = issue_replay then
    e := issue.entry;
    assert peb[e].valid & !peb[e].leaving "replay of a removed entry";
    q := peb[e].queue;
    r := peb[e].rank;
    m := peb[e].mshr;
    assert mshrs[m].active & mshrs[m].queue = q & mshrs[m].filled
      "replay on an MSHR that is not filled";

    assert !other_phase(q) "replay with an op of its queue in the other phase";
    source := source_stage(q, false);
    if retry & is_pending(source) then
      return;
    endif;
    if source = 0 then
      seen := mshrs[m].fresh;
    else
      seen := stages[source].fresh;
    endif;
    peb[e].leaving := true;
    decide(q, r, seen);
    decided.kind  := op_replay;
    decided.queue := q;
    decided.mshr  := m;
    decided.fresh := true;
  endif;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- A foreign hit is a hit of another set whose way write falls on this edge,
-- on the way of each retiring MSHR. Its line is outside the model.
procedure edge(accept, victim_last, replay_last, retry, retire, grant, foreign : boolean);
var
  next_odd    : boolean;
  decided     : op_entry;
  next_issue  : issue_entry;
  was_leaving : array [entry_t] of boolean;
  retiring    : array [mshr_t] of boolean;
  granted     : array [mshr_t] of boolean;
  found       : boolean;
  pick        : boolean;
  blocked     : boolean;
  oldest      : boolean;
  old         : op_entry;
  w           : way_t;
begin
  next_odd := !odd;

  -- decisions on the registered state
  for m : mshr_t do
    retiring[m] := retire & retire_eligible(m);
    granted[m]  := false;
    if grant & next_odd & mshrs[m].active & mshrs[m].retiring then
      blocked := (stages[E4_STAGE].kind = op_way_hit & stages[E4_STAGE].way = mshrs[m].way) |
                 (GRANT_CHECKS_ALL_SETS & foreign);
      granted[m] := !blocked;
    endif;
  endfor;
  for e : entry_t do
    was_leaving[e] := peb[e].valid & peb[e].leaving;
  endfor;

  -- issue at the closing edge
  undefine next_issue;
  next_issue.kind := issue_idle;
  if next_odd then
    found := false;
    for e : entry_t do
      if peb[e].valid & !peb[e].leaving & mshrs[peb[e].mshr].filled then
        oldest := !exists f : entry_t do
          peb[f].valid & !peb[f].leaving & peb[f].queue = peb[e].queue &
          peb[f].rank < peb[e].rank
        endexists;
        if oldest then
          pick := !found | replay_last;
          if pick then
            next_issue.kind  := issue_replay;
            next_issue.entry := e;
          endif;
          found := true;
        endif;
      endif;
    endfor;
  elsif head.valid then
    next_issue.kind := issue_lookup;
  endif;

  stage_s(decided, victim_last, retry);

  -- peer takes the oldest request
  if accept & request_level > 0 then
    peer_accept();
  endif;

  -- pending-event entries leave two edges after their replay issued
  for e : entry_t do
    if was_leaving[e] then
      undefine peb[e];
      peb[e].valid := false;
    endif;
  endfor;

  -- command from the S register
  old := stages[S_STAGE];
  if old.kind = op_miss then
    if old.victim then
      push_request(true, old.victim_queue, old.victim_fresh);
    endif;
    push_request(false, old.queue, false);
    assert !mshrs[old.mshr].active "allocation of a busy MSHR";
    mshrs[old.mshr].active   := true;
    mshrs[old.mshr].queue    := old.queue;
    mshrs[old.mshr].way      := old.way;
    mshrs[old.mshr].filled   := false;
    mshrs[old.mshr].retiring := false;
    undefine mshrs[old.mshr].fresh;
    park(old.queue, old.rank, old.mshr);
  elsif old.kind = op_park then
    park(old.queue, old.rank, old.mshr);
  endif;

  -- line writes at L+7 and R+7
  old := stages[E4_STAGE];
  if old.kind = op_way_hit then
    assert next_odd "way write on a lookup edge";
    w := old.way;
    assert tagged(w, old.queue) "way write after the way changed its tag";
    ways[w].queue := old.queue;
    ways[w].fresh := old.fresh;
  elsif old.kind = op_line_hit | old.kind = op_replay then
    assert mshrs[old.mshr].active & mshrs[old.mshr].queue = old.queue
      "line write to an MSHR that has retired";
    mshrs[old.mshr].fresh := old.fresh;
  endif;

  -- retirement write at W
  for m : mshr_t do
    if granted[m] then
      w := mshrs[m].way;
      assert next_odd "retirement write on a lookup edge";
      assert !(stages[E4_STAGE].kind = op_way_hit & stages[E4_STAGE].way = w) & !foreign
        "two writes to one way SRAM in one edge";
      assert !mshr_busy(m) "retirement with an event still on the MSHR";
      ways[w].queue := mshrs[m].queue;
      ways[w].fresh := mshrs[m].fresh;
      undefine mshrs[m];
      mshrs[m].active := false;
    endif;
  endfor;
  for m : mshr_t do
    if retiring[m] then
      mshrs[m].retiring := true;
    endif;
  endfor;

  -- tag word at L+3
  if is_lookup(stages[D_STAGE].kind) then
    assert next_odd "tag write on a lookup edge";
    tags := stages[D_STAGE].tags;
  endif;

  -- advance
  stages[E4_STAGE] := stages[E3_STAGE];
  stages[E3_STAGE] := stages[E2_STAGE];
  stages[E2_STAGE] := stages[E1_STAGE];
  if has_result(stages[D_STAGE].kind) then
    stages[E1_STAGE] := stages[D_STAGE];
    undefine stages[E1_STAGE].tags;
  else
    clear_op(stages[E1_STAGE]);
  endif;
  stages[D_STAGE] := stages[S_STAGE];
  stages[S_STAGE] := decided;
  issue := next_issue;
  odd := next_odd;
end;

-- ============================================================================
-- Environment
-- ============================================================================

procedure arrive(q : queue_t);
begin
  head.valid := true;
  head.queue := q;
  head.rank  := outstanding[q];
  outstanding[q] := outstanding[q] + 1;
end;

procedure fill(s : response_t);
var matched : boolean;
begin
  matched := false;
  for m : mshr_t do
    if mshrs[m].active & mshrs[m].queue = responses[s].queue & !mshrs[m].filled then
      mshrs[m].filled := true;
      mshrs[m].fresh  := responses[s].fresh;
      matched := true;
    endif;
  endfor;
  assert matched "response matches no MSHR waiting for a fill";
  undefine responses[s];
  responses[s].valid := false;
end;

-- Free choices only where they matter, to keep duplicate successors down.
function choices_used(accept, victim_last, replay_last, retry, retire, grant, foreign : boolean) : boolean;
begin
  return (!accept | request_level > 0) &
         (!victim_last | issue.kind = issue_lookup) &
         (!replay_last | !odd) &
         (!retry | issue.kind != issue_idle) &
         (!retire | exists m : mshr_t do retire_eligible(m) endexists) &
         (!grant | (!odd & exists m : mshr_t do mshrs[m].active & mshrs[m].retiring endexists)) &
         (!foreign | (!odd & exists m : mshr_t do mshrs[m].active & mshrs[m].retiring endexists));
end;

ruleset accept : boolean; victim_last : boolean; replay_last : boolean;
        retry : boolean; retire : boolean; grant : boolean; foreign : boolean do

  rule "edge"
    choices_used(accept, victim_last, replay_last, retry, retire, grant, foreign)
  ==>
  begin
    edge(accept, victim_last, replay_last, retry, retire, grant, foreign);
  end;

  ruleset q : queue_t do
    rule "edge with event"
      choices_used(accept, victim_last, replay_last, retry, retire, grant, foreign)
    ==>
    begin
      edge(accept, victim_last, replay_last, retry, retire, grant, foreign);
      if !head.valid then
        arrive(q);
      endif;
    end;
  endruleset;

  ruleset s : response_t do
    rule "edge with fill"
      choices_used(accept, victim_last, replay_last, retry, retire, grant, foreign) &
      responses[s].valid
    ==>
    begin
      edge(accept, victim_last, replay_last, retry, retire, grant, foreign);
      fill(s);
    end;

    ruleset q : queue_t do
      rule "edge with event and fill"
        choices_used(accept, victim_last, replay_last, retry, retire, grant, foreign) &
        responses[s].valid
      ==>
      begin
        edge(accept, victim_last, replay_last, retry, retire, grant, foreign);
        fill(s);
        if !head.valid then
          arrive(q);
        endif;
      end;
    endruleset;
  endruleset;
endruleset;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  odd := true;
  undefine head;
  head.valid := false;
  undefine issue;
  issue.kind := issue_idle;
  for k : stage_t do
    clear_op(stages[k]);
  endfor;
  for w : way_t do
    tags[w].valid := false;
    undefine tags[w].queue;
    undefine ways[w];
  endfor;
  for m : mshr_t do
    undefine mshrs[m];
    mshrs[m].active := false;
  endfor;
  for e : entry_t do
    undefine peb[e];
    peb[e].valid := false;
  endfor;
  undefine requests;
  request_level := 0;
  for s : response_t do
    undefine responses[s];
    responses[s].valid := false;
  endfor;
  for q : queue_t do
    memory[q] := true;
    outstanding[q] := 0;
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one way per queue"
  forall w : way_t do forall v : way_t do
    w != v -> !exists q : queue_t do tagged(w, q) & tagged(v, q) endexists
  endforall endforall;

invariant "one MSHR per queue"
  forall m : mshr_t do forall n : mshr_t do
    (m != n & mshrs[m].active & mshrs[n].active) -> mshrs[m].queue != mshrs[n].queue
  endforall endforall;

invariant "MSHR holds a way tagged with its queue"
  forall m : mshr_t do
    mshrs[m].active -> tagged(mshrs[m].way, mshrs[m].queue)
  endforall;

-- Checked for queues with nothing in flight. The owner is the MSHR line,
-- else the way, else the context memory with any queued write-back.
invariant "newest context has its owner"
  forall q : queue_t do
    (exists k : stage_t do
       (stages[k].kind != op_idle & stages[k].queue = q) |
       (stages[k].kind = op_miss & stages[k].victim & stages[k].victim_queue = q)
     endexists)
    |
    (exists m : mshr_t do mshrs[m].active & mshrs[m].queue = q & mshrs[m].filled &
                          mshrs[m].fresh endexists)
    |
    (exists m : mshr_t do mshrs[m].active & mshrs[m].queue = q & !mshrs[m].filled &
       ((exists s : response_t do responses[s].valid & responses[s].queue = q &
                                  responses[s].fresh endexists)
        |
        (exists i : request_t do i < request_level & !requests[i].write &
                                 requests[i].queue = q endexists &
         (memory[q] |
          exists i : request_t do i < request_level & requests[i].write &
                                  requests[i].queue = q & requests[i].fresh endexists))) endexists)
    |
    (!exists m : mshr_t do mshrs[m].active & mshrs[m].queue = q endexists &
     exists w : way_t do tagged(w, q) & !isundefined(ways[w].queue) & ways[w].queue = q &
                         ways[w].fresh endexists)
    |
    (!exists m : mshr_t do mshrs[m].active & mshrs[m].queue = q endexists &
     !exists w : way_t do tagged(w, q) endexists &
     (memory[q] |
      exists i : request_t do i < request_level & requests[i].write &
                              requests[i].queue = q & requests[i].fresh endexists))
  endforall;

liveness "every accepted event gets its verdict"
  forall q : queue_t do outstanding[q] = 0 endforall;

cover "lookup hits the MSHR line"
  stages[S_STAGE].kind = op_line_hit;

cover "retirement while a hit waits on the other way"
  exists m : mshr_t do mshrs[m].active & mshrs[m].retiring endexists &
  exists k : stage_t do stages[k].kind = op_way_hit endexists;

cover "replay forwarded from the replay two edges ahead"
  stages[S_STAGE].kind = op_replay & stages[E1_STAGE].kind = op_replay &
  stages[S_STAGE].queue = stages[E1_STAGE].queue;

cover "write-back queued behind a fill"
  request_level >= 2 & !requests[0].write & requests[1].write;
