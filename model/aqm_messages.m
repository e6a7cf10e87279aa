-- -----------------------------------------------------------------------------
-- aqm_messages.m
-- Miss, replay and write-back messages
-- -----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  QUEUE_COUNT    : 3;
  WAY_COUNT      : 2;
  MSHR_COUNT     : 2;
  PEB_DEPTH      : 3;
  REQUEST_DEPTH  : 3;
  RESPONSE_SLOTS : 2;

type
  queue_t    : scalarset(QUEUE_COUNT);
  way_t      : scalarset(WAY_COUNT);
  mshr_t     : scalarset(MSHR_COUNT);
  entry_t    : scalarset(PEB_DEPTH);
  response_t : scalarset(RESPONSE_SLOTS);
  request_t  : 0..REQUEST_DEPTH - 1;
  level_t    : 0..REQUEST_DEPTH;
  rank_t     : 0..PEB_DEPTH;
  count_t    : 0..PEB_DEPTH + 1;

  -- A copy of a context is fresh when its value counter equals the number of
  -- events of its queue decided so far. Counters only grow, so a copy that
  -- falls behind once stays behind, and one bit holds the whole comparison.

  -- A write still in flight to a way or MSHR line is held in next, so that
  -- later events see it the way the pipeline forwards it.
  way_line : record
    valid   : boolean;
    queue   : queue_t;
    fresh   : boolean;
    pending : boolean;
    next    : boolean;
  end;

  mshr_line : record
    active   : boolean;
    queue    : queue_t;
    way      : way_t;
    filled   : boolean;
    retiring : boolean;
    fresh    : boolean;
    pending  : boolean;
    next     : boolean;
  end;

  -- rank counts the undecided events of the same queue accepted earlier
  event_entry : record
    valid : boolean;
    queue : queue_t;
    rank  : rank_t;
    mshr  : mshr_t;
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
  head          : event_entry;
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

function has_mshr(q : queue_t) : boolean;
begin
  return exists m : mshr_t do mshrs[m].active & mshrs[m].queue = q endexists;
end;

function is_tagged(q : queue_t) : boolean;
begin
  return exists w : way_t do ways[w].valid & ways[w].queue = q endexists;
end;

function is_held(w : way_t) : boolean;
begin
  return exists m : mshr_t do mshrs[m].active & mshrs[m].way = w endexists;
end;

function way_value(w : way_t) : boolean;
begin
  if ways[w].pending then
    return ways[w].next;
  endif;
  return ways[w].fresh;
end;

function line_value(m : mshr_t) : boolean;
begin
  if mshrs[m].pending then
    return mshrs[m].next;
  endif;
  return mshrs[m].fresh;
end;

function is_parked(q : queue_t) : boolean;
begin
  return exists e : entry_t do peb[e].valid & peb[e].queue = q endexists;
end;

function free_mshr() : boolean;
begin
  return exists m : mshr_t do !mshrs[m].active endexists;
end;

function free_entry() : boolean;
begin
  return exists e : entry_t do !peb[e].valid endexists;
end;

function write_pending() : boolean;
begin
  return exists i : request_t do i < request_level & requests[i].write endexists;
end;

function oldest_parked(e : entry_t) : boolean;
begin
  return !exists f : entry_t do
    peb[f].valid & peb[f].queue = peb[e].queue & peb[f].rank < peb[e].rank
  endexists;
end;

-- ============================================================================
-- Actions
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
      peb[e].valid := true;
      peb[e].queue := q;
      peb[e].rank  := r;
      peb[e].mshr  := m;
      placed := true;
    endif;
  endfor;
  assert placed "pending-event buffer overflow";
end;

-- The caller removes the decided event first and then stores the new line
-- as the only fresh copy of its queue.
procedure decide(q : queue_t; r : rank_t; seen : boolean);
begin
  assert r = 0 "event decided ahead of an earlier event of its queue";
  assert seen "event saw a context older than the newest of its queue";

  -- older copies
  for w : way_t do
    if ways[w].valid & ways[w].queue = q & !isundefined(ways[w].fresh) then
      ways[w].fresh := false;
      if ways[w].pending then
        ways[w].next := false;
      endif;
    endif;
  endfor;
  for m : mshr_t do
    if mshrs[m].active & mshrs[m].queue = q & mshrs[m].filled then
      mshrs[m].fresh := false;
      if mshrs[m].pending then
        mshrs[m].next := false;
      endif;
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
  memory[q] := false;

  -- younger events move up
  if head.valid & head.queue = q then
    head.rank := head.rank - 1;
  endif;
  for e : entry_t do
    if peb[e].valid & peb[e].queue = q then
      peb[e].rank := peb[e].rank - 1;
    endif;
  endfor;
  outstanding[q] := outstanding[q] - 1;
end;

procedure pop_head();
begin
  undefine head;
  head.valid := false;
end;

-- ============================================================================
-- Events
-- ============================================================================

ruleset q : queue_t do
  rule "event accepted"
    !head.valid
  ==>
  begin
    head.valid := true;
    head.queue := q;
    head.rank  := outstanding[q];
    outstanding[q] := outstanding[q] + 1;
  end;
endruleset;

-- ============================================================================
-- Lookup
-- ============================================================================

-- A lookup that cannot proceed is retried, which here means the rule is not
-- enabled and the event stays at the head. Once the fill is in, a lookup of a
-- queue that still has parked events is retried until their replays drain.

ruleset w : way_t do
  rule "lookup hit"
    head.valid & ways[w].valid & ways[w].queue = head.queue & !is_held(w)
  ==>
  var q : queue_t; r : rank_t;
  begin
    q := head.queue;
    r := head.rank;
    pop_head();
    decide(q, r, way_value(w));
    ways[w].pending := true;
    ways[w].next    := true;
  end;
endruleset;

ruleset m : mshr_t do
  rule "lookup parks behind fill"
    head.valid & mshrs[m].active & mshrs[m].queue = head.queue &
    !mshrs[m].retiring & !mshrs[m].filled & free_entry()
  ==>
  begin
    park(head.queue, head.rank, m);
    pop_head();
  end;

  rule "lookup hits MSHR line"
    head.valid & mshrs[m].active & mshrs[m].queue = head.queue &
    !mshrs[m].retiring & mshrs[m].filled & !is_parked(head.queue)
  ==>
  var q : queue_t; r : rank_t;
  begin
    q := head.queue;
    r := head.rank;
    pop_head();
    decide(q, r, line_value(m));
    mshrs[m].pending := true;
    mshrs[m].next    := true;
  end;
endruleset;

-- Victim choice is left free among the ways that no MSHR holds, which covers
-- every pseudo-LRU state.
ruleset w : way_t; m : mshr_t do
  rule "lookup misses and allocates"
    head.valid & !has_mshr(head.queue) & !is_tagged(head.queue) &
    !is_held(w) & !ways[w].pending & !mshrs[m].active & free_entry() &
    request_level + 2 <= REQUEST_DEPTH &
    (!ways[w].valid | !write_pending())
  ==>
  begin
    -- write-back ahead of fill
    if ways[w].valid then
      assert ways[w].fresh "write-back of a line that is not the newest";
      push_request(true, ways[w].queue, ways[w].fresh);
    endif;
    push_request(false, head.queue, false);

    ways[w].valid   := true;
    ways[w].queue   := head.queue;
    ways[w].pending := false;
    undefine ways[w].fresh;

    mshrs[m].active   := true;
    mshrs[m].queue    := head.queue;
    mshrs[m].way      := w;
    mshrs[m].filled   := false;
    mshrs[m].retiring := false;
    mshrs[m].pending  := false;
    undefine mshrs[m].fresh;

    park(head.queue, head.rank, m);
    pop_head();
  end;
endruleset;

-- ============================================================================
-- Replay
-- ============================================================================

ruleset e : entry_t do
  rule "replay"
    peb[e].valid & mshrs[peb[e].mshr].filled & oldest_parked(e)
  ==>
  var q : queue_t; r : rank_t; m : mshr_t;
  begin
    q := peb[e].queue;
    r := peb[e].rank;
    m := peb[e].mshr;
    assert mshrs[m].active & mshrs[m].queue = q "replay on a foreign MSHR";
    undefine peb[e];
    peb[e].valid := false;
    decide(q, r, line_value(m));
    mshrs[m].pending := true;
    mshrs[m].next    := true;
  end;
endruleset;

-- ============================================================================
-- Retirement
-- ============================================================================

ruleset m : mshr_t do
  rule "retirement decided"
    mshrs[m].active & mshrs[m].filled & !mshrs[m].retiring & !mshrs[m].pending &
    !exists e : entry_t do peb[e].valid & peb[e].mshr = m endexists
  ==>
  begin
    mshrs[m].retiring := true;
  end;

  rule "retirement write"
    mshrs[m].active & mshrs[m].retiring
  ==>
  var w : way_t;
  begin
    w := mshrs[m].way;
    assert ways[w].valid & ways[w].queue = mshrs[m].queue & !ways[w].pending
      "retirement into a way that lost its tag or awaits a write";
    ways[w].fresh := mshrs[m].fresh;
    undefine mshrs[m];
    mshrs[m].active := false;
  end;
endruleset;

-- ============================================================================
-- Line writes
-- ============================================================================

ruleset w : way_t do
  rule "way write"
    ways[w].pending
  ==>
  begin
    ways[w].fresh   := ways[w].next;
    ways[w].pending := false;
    undefine ways[w].next;
  end;
endruleset;

ruleset m : mshr_t do
  rule "MSHR line write"
    mshrs[m].active & mshrs[m].pending
  ==>
  begin
    mshrs[m].fresh   := mshrs[m].next;
    mshrs[m].pending := false;
    undefine mshrs[m].next;
  end;
endruleset;

-- ============================================================================
-- Context-memory peer
-- ============================================================================

rule "peer accepts request"
  request_level > 0
==>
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

-- Responses return in any order.
ruleset s : response_t do
  rule "fill response"
    responses[s].valid
  ==>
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
endruleset;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  undefine head;
  head.valid := false;
  for w : way_t do
    undefine ways[w];
    ways[w].valid   := false;
    ways[w].pending := false;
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
    (w != v & ways[w].valid & ways[v].valid) -> ways[w].queue != ways[v].queue
  endforall endforall;

invariant "one MSHR per queue"
  forall m : mshr_t do forall n : mshr_t do
    (m != n & mshrs[m].active & mshrs[n].active) -> mshrs[m].queue != mshrs[n].queue
  endforall endforall;

invariant "MSHR holds a way tagged with its queue"
  forall m : mshr_t do
    mshrs[m].active ->
      (ways[mshrs[m].way].valid & ways[mshrs[m].way].queue = mshrs[m].queue)
  endforall;

-- The owner of the newest context is the MSHR line, else the way, else the
-- context memory with any write-back still in the request queue.
invariant "newest context has its owner"
  forall q : queue_t do
    (exists m : mshr_t do mshrs[m].active & mshrs[m].queue = q & mshrs[m].filled &
                          line_value(m) endexists)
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
    (!has_mshr(q) & exists w : way_t do ways[w].valid & ways[w].queue = q &
                                        way_value(w) endexists)
    |
    (!has_mshr(q) & !is_tagged(q) &
     (memory[q] |
      exists i : request_t do i < request_level & requests[i].write &
                              requests[i].queue = q & requests[i].fresh endexists))
  endforall;

liveness "every accepted event gets its verdict"
  forall q : queue_t do outstanding[q] = 0 endforall;

cover "write-back and fill queued together"
  request_level = REQUEST_DEPTH - 1 & requests[0].write;

cover "both MSHRs waiting for fills"
  forall m : mshr_t do mshrs[m].active & !mshrs[m].filled endforall;

cover "lookup waits on a retiring MSHR"
  exists m : mshr_t do mshrs[m].active & mshrs[m].retiring & head.valid & head.queue = mshrs[m].queue endexists;

cover "buffer full behind one queue"
  head.valid & forall e : entry_t do peb[e].valid & peb[e].queue = head.queue endforall;
