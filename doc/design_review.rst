================================
sapodilla-aqm Design Review
================================

The plan was reviewed before design work began, by reviewers who had no part
in it and were given only the requirements and the plan. Every finding came
with a concrete failing case, and the plan was then fixed. Tests named below are runs of the top-level
testbench with +test=NAME.

1 Findings on the plan
======================

The findings, their fixes and their coverage are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - An MSHR decides to retire, but its way write waits behind hit writes to
       that way. A lookup of its queue then finds no MSHR, reads the old line
       of the way, and a miss in the set can write that line back as the
       queue's context.
     - Serious
     - The MSHR stays active, matched in S and excluded from victim choice,
       until its way write. A lookup of its queue in that time is retried.
     - set_conflict, workload
   * - R2
     - With eight MSHRs each held about 110 cycles, one miss in eight keeps
       6.9 of them busy on average, and random bursts of misses hold the
       lookup stage (2.14 to 2.26 cycles per verdict).
     - Serious
     - MSHR_DEPTH equals PEB_DEPTH, planned at 16.
     - workload (cycles_per_verdict at most 2.0)
   * - R3
     - The counter SRAM is busy on every edge at full rate. After four misses
       in a row the engine loses slots for good, a small update FIFO runs out
       of credits, and an AHB-Lite counter read either costs rate or waits
       without bound.
     - Serious
     - A counter-update buffer of PEB_DEPTH + 8 entries merges updates by
       function. AHB-Lite reads use the freed slots, or the next slot after
       64 cycles.
     - workload, counters_poll
   * - R4
     - A replay issues on an odd edge, which belongs to AHB-Lite policy
       accesses, and neither its pending-event entry nor the MSHR line holds
       the policy.
     - Serious
     - Each pending-event entry keeps the policy word read at its own lookup.
     - policy_parked
   * - R5
     - At count 65,280 or more the truncating Newton step gives rec_inv_sqrt
       255, and at the minimum interval the increment is 15 ns, below the
       16 ns bound used for forwarding.
     - Minor
     - rec_inv_sqrt is clamped to [256, 65535] and count saturates.
     - law_corners, model self-test
   * - R6
     - Sixteen back-to-back events to one uncached queue take all verdict
       credits at intake. Their replays need a second credit that never
       returns, and evt_ready stays low for good.
     - Serious
     - The credits taken at intake travel with the event, and the replay
       uses them. Each pool holds PEB_DEPTH + 8.
     - credits
   * - R7
     - With toggle crossings, a core reset after a completed policy write
       makes the core repeat the write, and a fabric reset makes the core
       execute a request with reset data.
     - Serious
     - Four-phase request and acknowledge with idle levels equal to the reset
       values. The core serves no request before its sweep ends, and
       core_ready crosses to the fabric.
     - core_reset, fabric_reset
   * - R8
     - The peer holds responses through a core reset. A new miss of the same
       queue takes the old response, and its own fill later rolls the line
       back.
     - Serious
     - cm_rsp_ready is high during the 256-cycle sweep and every response is
       discarded.
     - core_reset
   * - R9
     - A time-base jump holds an event in S for an odd number of cycles, and
       its way write lands on a lookup edge.
     - Serious
     - No stage after the lookup stalls. The event is retried instead
       (second table, case 2).
     - time_jump
   * - R10
     - rst_n falls mid-cycle while evt_ready is a registered 1, and the next
       edge completes a transfer that the FIFO reset then discards.
     - Serious
     - evt_ready, cm_rsp_ready and hreadyout are gated by the asynchronously
       cleared synchronizer output.
     - core_reset, fabric_reset
   * - R11
     - A queue above target idles for 2.5 s. Its first_above then reads as
       lying ahead modulo 2^32, and the queue passes every frame for 1.8 s
       more.
     - Serious
     - A stored time more than I_MAX ahead of now counts as passed.
     - law_corners, time_jump
   * - R12
     - count wraps at 65,535 and the next Newton step scales rec_inv_sqrt by
       about 1.5.
     - Minor
     - count saturates.
     - law_corners
   * - R13
     - The queue engine sends each queue eight events in a row and the first
       misses. All eight park for about 100 cycles, which would need about 50
       entries, and the rate falls to about 6.4 cycles per verdict.
     - Serious
     - No fix. Per-queue order makes these events wait for the fill, and the
       accepted range of 8 to 32 entries bounds them. The rate is stated for
       one parked event in eight.
     - bursts (rate reported without a goal)
   * - R14
     - The stated utilization did not follow from its own inputs
       ((45,000 x 0.13 + 7,749) / (196 x 140) is 49.6%, not 52%).
     - Serious
     - The outline is sized from the trial synthesis cell area, with the die
       exactly 1.4:1.
     - Floorplan check in CI
   * - R15
     - About 3,900 hold buffers on the 776 SRAM inputs come after synthesis,
       so raising PEB_DEPTH to reach 50,000 cells at synthesis would land the
       routed block near 60,000.
     - Serious
     - The estimate is about 48,000 cells at synthesis, and PEB_DEPTH is set
       from the trial synthesis count.
     - Trial synthesis and routed cell counts in the run table

Four minor layout and power findings were fixed without a test. u_way1 and
u_way2 now stand 4.28 um apart, enough for two 2 um halos. The west channel is
19 um wide instead of 9 um. The macro power added for IR drop is stated as on
top of the Liberty clock energy. The die is exactly 1.4:1.

2 Findings on the fixed plan
============================

A second reading of the fixed plan found five more cases. They are listed in
the following table. Their fixes changed the architecture from holds and a
stall to retries, described in the sapodilla-aqm Specification, section 3.4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A miss that lacks a resource holds the lookup stage with the victim
       line it read at L. Hit writes and retirements change that way while it
       waits, and it then writes back a stale line.
     - Serious
     - The miss is retried and reads the tag word and the ways again.
     - set_conflict
   * - 2
     - Replays of a queue whose events were parked over tens of nanoseconds
       pass the lower bound in ordinary traffic and trigger the time-jump
       stall, which collides with lookups in S. The pending-event entry also
       had no field for now.
     - Serious
     - Such ops are retried, and every pending-event entry stores its
       event's now.
     - same_queue, time_jump, bursts
   * - 3
     - A fabric reset during a register request leaves the core's old
       acknowledge in flight, and the fabric pairs it with the next access.
     - Serious
     - After a fabric reset the slave sends no new request until the core has
       finished or dropped the old one. The request data flops are not reset.
     - fabric_reset
   * - 4
     - The first AHB-Lite access after hresetn rises is lost when another
       slave drives hready, because the slave is still held by its
       synchronized reset at that edge.
     - Serious
     - The address phase is captured from the first edge after hresetn rises,
       and wait states are inserted until the access is served.
     - fabric_reset
   * - 5
     - A queue that keeps receiving events after its first miss parks every
       event, so its MSHR never retires and the queue never becomes a cache
       hit again.
     - Serious
     - A lookup parks only while the fill has not returned. After the fill it
       proceeds as a hit on the MSHR line when its queue has no parked event,
       and it is retried, not parked, while its queue has parked events or one
       edge behind a replay of its queue. A queue sent one event every two or
       four cycles becomes a line hit once its parked events are replayed.
     - hit_latency (busy_queue_latency_cycles 6, queues at the lookup rate),
       same_queue
