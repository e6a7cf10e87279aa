Protocol models
===============

1 Models
--------

The cache, miss, replay and write-back protocol of ``aqm_lookup`` and ``aqm_miss`` is checked by two Murphi models
under ``model/``. Both are run by ``make model`` outside CI, with rumur and gcc (``-O2 -mcx16``, two threads), and
write their verifiers and logs to ``build/model/``.

``aqm_messages.m`` contains the messages between the lookup, the MSHR table, the pending-event buffer, the request
queue and the context-memory peer. Each lookup, replay, fill, request acceptance, retirement step and line write is
one atomic rule, and the rules interleave freely. A line write still in flight is held beside its way or MSHR line,
and later events take it from there as the pipeline forwards it.

``aqm_pipeline.m`` contains the pipeline cycle by cycle. One rule is one clock edge, with lookups at even edges,
replays at odd edges, and the registers S, D and E1 to E4 shared by both phases. The way and tag SRAMs, the MSHR lines,
the pending-event buffer, the request queue and the peer are updated on the edges given in sections 3 and 4 of the
specification. Only the stalls and bypasses stated there are present. Every stall is a retry, and the
bypasses are same-queue forwarding from the ops two, four and six edges ahead (from both phases for a hit on an MSHR
line) and tag-word forwarding from the lookup two edges ahead.

1.1 Data and order
~~~~~~~~~~~~~~~~~~

Every queue has a value counter that each decided event increments. Each copy of a context (way, MSHR line, context
memory, queued write-back, fill response, in-flight result) carries one bit that is set when its value equals the
number of events of its queue decided so far. A counter never decreases, so a copy that falls behind stays behind and
the bit holds the whole comparison. Every event carries its rank, the number of undecided events of its queue
accepted before it. An event must be decided with rank 0 and must see a copy whose bit is set.

1.2 Free choices
~~~~~~~~~~~~~~~~

The environment and the unstated parts of the design are left free, so the models cover every choice below.

* Events arrive for any queue whenever the event FIFO head is empty.
* The peer accepts the oldest request at any edge and returns read responses in any order.
* The victim is any way that is neither held by an MSHR nor awaiting a hit write, which covers every pseudo-LRU state.
* Among eligible replays of different queues any one may issue.
* In the pipeline model an op whose context comes from an op with a pending increment may be retried on any edge,
  which stands for the after() test against the lower bound.
* Retirement may be decided at any eligible edge that its rule allows and written at any later odd edge that the grant
  rule allows.
* In the pipeline model a hit of another set may write the way SRAM of a retiring MSHR on any odd edge.

2 Sizes
-------

Both models use the smallest configuration in which requests collide: three queues mapping to one set of two ways,
so that every third queue evicts. The table gives the sizes of each model.

==============================  ==========  ==========
Item                            Messages    Pipeline
==============================  ==========  ==========
Queues (one set)                3           3
Ways                            2           2
MSHRs                           2           2
Pending-event entries           3           2
Request queue entries           3           3
Write-back line buffers         1           1
Response slots                  2           2
Event FIFO entries              1           1
State vector (bits)             136         295
==============================  ==========  ==========

A miss needs two free request entries and, if its victim is valid, the free write-back line buffer. With one buffer a
queue's write-back and its own later fill read are never queued together, so the request queue depth beyond three adds
no collision.

3 Properties
------------

Every model checks the properties in the table. A violated assertion, a failed invariant, the read of an undefined
field or a state without a successor stops the run with a trace.

====================================  =========================================================  =========  =========
Property                              Check                                                      Messages   Pipeline
====================================  =========================================================  =========  =========
Ownership                             One way and one MSHR per queue, every MSHR holds a way     yes        yes
                                      tagged with its queue, and with nothing in flight the
                                      owner (MSHR line, else way, else context memory with its
                                      queued write-back) holds the newest context
Data                                  Every decided event sees the newest context                yes        yes
Order                                 Events of one queue are decided in acceptance order        yes        yes
Unexpected messages                   A response that matches no MSHR waiting for a fill (this   yes        yes
                                      includes a second fill), a write-back or accepted write
                                      of a line that is not the newest, more reads outstanding
                                      than MSHRs, a replay or line write on a retired MSHR
Progress                              From every reachable state a state with no accepted        yes        yes
                                      event outstanding can be reached (rumur liveness)
Stale way                             A way hit that reads the SRAM finds its own queue's line   no         yes
                                      and the newest value
Write edges                           Way writes (hit and retirement) and tag writes land on     no         yes
                                      odd edges
SRAM ports                            No two writes reach one way SRAM on one edge               no         yes
Retirement                            No event is parked on or in flight on an MSHR at W         no         yes
====================================  =========================================================  =========  =========

The progress check is reachability, not liveness under fairness. It finds deadlocks and retry loops that can never be
left, but not a loop that a fair schedule would leave.

4 Running
---------

``make model`` runs both models and ``make -C model faults`` runs the two fault variants, each of which undoes one fix
of section 6 and must fail. The table gives the results of the delivered models on a shared host.

==============================  ==========  ==============  =========  =====================================
Run                             States      Rules fired     Time (s)   Result
==============================  ==========  ==============  =========  =====================================
``aqm_messages``                893         2,774           < 1        no error, 4 of 4 covers hit
``aqm_pipeline``                35,615      752,384         71         no error, 4 of 4 covers hit
``retire_any_edge`` (fault)     1,465       17,626          < 1        fails, retirement under a line hit
``grant_own_set`` (fault)       1,153       13,067          < 1        fails, two writes on one way SRAM
==============================  ==========  ==============  =========  =====================================

About two thirds of the pipeline run is rumur's liveness pass, and run times are up to 1.7 times as long on a loaded
host. The counts of a fault run change from run to run, because it stops at the first failure that one of its threads
finds. The pipeline model with three pending-event entries finds no error in 65,436 states but takes 151 s. The
delivered model keeps two to leave margin to five minutes on a loaded host. Each cover statement names a collision
that the model must reach, so a model that is cut too far fails on an unreached cover.

5 Not modelled
--------------

The models check the protocol, not the law or the sizes of the RTL. The following is left out.

* The law, the time base, policy words, counters and credits. Values are reduced to the freshness bit and the pending
  increment to a free retry.
* More than one set. In the pipeline model other sets appear only as free hit writes on the way SRAM of a retiring
  MSHR.
* The RTL sizes (16 MSHRs and pending-event entries, 4 write-back line buffers, a 4-entry event FIFO). The pipeline
  model keeps two pending-event entries to stay within five minutes (section 4).
* The skipped lookup edge after refused retirement edges (specification, section 4.4). In the model W is never forced,
  so a retirement that is refused on every edge is not reported.
* Core reset and the sweep, and with them the discarding of responses that match no MSHR.
* The 96-cycle fill bound. Fills and request acceptance may take any time.
* In the message model, all timing. Its lookups and replays are atomic apart from their line writes.

6 Findings and decisions
------------------------

The table lists what the models found and what had to be decided. F1 and F2 are counterexamples and each is a
testbench case below. The rows marked as confirmed show the model failing when that rule is removed.

====  ==========================================  ===========================================================
Id    Case                                        Decision or fix
====  ==========================================  ===========================================================
F1    Retirement decided at the odd edge L+1      Retirement is decided only at lookup (even) edges. Deciding
      that registers a lookup's hit on the        at any edge while no S-stage query of a lookup matches the
      MSHR line. The line hit is not yet          MSHR passes as well. ``line_hit_valid`` alone is too late.
      counted as in flight, W follows at L+3
      and the hit writes a freed MSHR at L+7
F2    Retirement write W on an odd edge on        ``retire_grant`` is withheld on every odd edge on which a hit
      which a hit of another set writes the       write of any set is due on that way SRAM, as section 4.4 of
      same way SRAM                               the specification states. A grant that checks only its own
                                                  set fails
D1    Timing of a replay's pending-event entry    The entry stays until R+2 and counts as a parked event of its
                                                  queue for the lookup at R+1, and replay issue at R+2 ignores
                                                  it. That lookup is then retried by the parked test, which
                                                  covers the retry one edge after a replay of the queue. If
                                                  the entry is freed at R+1 that case must be tested on its
                                                  own, or the lookup reads the MSHR line before the replay
                                                  can be forwarded (confirmed)
D2    Event FIFO head after a lookup              The head is popped at L+1 from the S-stage decision, so the
                                                  lookup at L+2 takes the next event. A pop from the S register
                                                  at L+2 would look up the same event twice
D3    Forwarding phases                           A hit on an MSHR line forwards from D and E1 to E4 of both
                                                  phases (confirmed). Way hits and replays forward from their
                                                  own phase, and the model asserts that no op of their queue
                                                  is in flight in the other phase
D4    Tag word of the lookup two edges ahead      Forwarded from the D register. Without it the tag write at
                                                  L+3 erases the allocation made at L+1 (confirmed)
D5    Victim exclusion                            Ways awaiting a hit write are excluded. Without it the
                                                  write-back carries an older line (confirmed)
D6    Retry of a lookup on a retiring MSHR        Needed. Without it a lookup after the retirement decision
                                                  becomes a hit on the MSHR line and its line write lands
                                                  after W (confirmed in both models)
D7    Forwarding from E4                          The op six edges ahead is forwarded. Without it an event six
                                                  edges behind sees the line from before that op (confirmed)
D8    Lookup on a filled MSHR whose queue still   Retried until the replays of the queue have drained its
      has parked events                           parked events. A hit on the MSHR line would be decided
                                                  ahead of them (confirmed in both models). Progress holds
                                                  because replays never wait for the event FIFO head
====  ==========================================  ===========================================================

6.1 Testbench case for F1
~~~~~~~~~~~~~~~~~~~~~~~~~

The case needs one queue A and an otherwise idle block.

1. Event A1 misses into an empty way. Its fill returns and A1 replays at odd edge R, so its MSHR line is written at
   R+7.
2. Event A2 is accepted so that its lookup is at L = R+7, the first lookup edge that sees A1's line. A2 is a hit on the
   MSHR line, and no other event of A is parked or in flight.
3. With the faulty rule the MSHR is decided retiring at L+1 and written to the way at W = L+3 without A2's update.
   A2's line write at L+7 reaches a freed MSHR.
4. Event A3 at L+8 or later hits the way and is decided on the context from before A2. A miss of another queue of the
   same set that evicts A instead writes that context back to context memory.

A2 must change the line in a way that A3's verdict depends on, for example A2 as the first event above target and A3
one interval later above target, which must be dropped.

6.2 Testbench case for F2
~~~~~~~~~~~~~~~~~~~~~~~~~

The case needs queue A in set s and queue C in another set t, both cached in way 0.

1. Event A1 misses into way 0 of set s, fills, replays and leaves its MSHR idle, so retirement is decided.
2. Event C1 is looked up at W-7 and hits way 0 of set t, so its way write is due on ``u_way0`` at W.
3. With the faulty rule the retirement is granted at W as well, and two writes meet on ``u_way0``. Either A's context
   or C1's update is lost, and the next event of that queue sees the older line.

The testbench must keep a hit on way 0 of another set at every lookup edge while A retires, which also exercises the
skipped lookup edge of section 4.4 of the specification.
