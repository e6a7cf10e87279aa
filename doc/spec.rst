================================
sapodilla-aqm Specification
================================

1 Description
=============

sapodilla-aqm gives each dequeue event of a SmartNIC's queue engine a pass,
ECN-mark or drop verdict from a CoDel-style sojourn law. One instance serves
the 4,096 transmit queues of 256 virtual functions, and queue q belongs to
function q[11:4]. Each queue's law state is a 128-bit context line kept in the
NIC's context memory and cached on chip in a 4-way, 1,024-entry context cache.
Each function has its own target, interval, ECN and law enable, and counters,
reached over a 32-bit AHB-Lite slave.

The block decides one event every two core cycles (425 M events/s at
850 MHz). A hit gets its verdict at most six cycles after its event. Misses
are served by up to PEB_DEPTH miss status holding registers (MSHRs), while
later events go on. Verdicts of one queue keep their order.

The block is one flat level on ASAP7, about 50,000 cells and seven SRAM macros,
closed at 850 MHz on aged SS libraries. Its ports, words, registers and
ordering rules are given in the sapodilla-aqm Interface document.

The block has one sizing parameter. The sizes that follow from it are listed
in the following table.

=============================  ==================  =====================================
Quantity                       Value               Note
=============================  ==================  =====================================
PEB_DEPTH                      14                  Set from the trial synthesis (8 to 32)
MSHRs                          PEB_DEPTH
Pending-event buffer entries   PEB_DEPTH
Verdict FIFO entries           PEB_DEPTH + 8
Counter-update buffer entries  PEB_DEPTH + 8
Verdict and counter credits    PEB_DEPTH + 8       Each pool
Event FIFO entries             4
Write-back line buffers        4
=============================  ==================  =====================================

2 Control law
=============

The law follows the pseudocode of RFC 8289, section 5, as Linux applies it, with
rec_inv_sqrt updated by one Newton step for each increment of count. The
reference model (model/aqm_reference.py) implements this section bit for
bit. Every value is an unsigned integer, and time arithmetic is modulo 2^32.

2.1 Policy word
---------------

Each function has one 34-bit policy word in u_policy. Its fields are given in
the following table.

=======  =============  ===============================================
Bits     Field          Meaning
=======  =============  ===============================================
[15:0]   target_ns      Sojourn target (ns)
[31:16]  interval       Interval in units of 32 ns, stored value >= 128
[32]     ecn_enable     1 to mark in place of drop
[33]     law_enable     0 to pass every event and leave the state alone
=======  =============  ===============================================

An interval written below 128 is stored as 128 (4,096 ns). The largest
interval, 65,535 units, is I_MAX = 2,097,120 ns.

2.2 Context line
----------------

Each queue has one 128-bit context line. An all-zero line is an idle queue,
and context memory holds all-zero lines for queues never written. The fields
are given in the following table.

==========  ============  ===================================================
Bits        Field         Meaning
==========  ============  ===================================================
[31:0]      first_above   Time from which a sojourn above target can drop
[63:32]     drop_next     Time of the next drop while dropping
[79:64]     count         Drop count of the law, saturating at 65,535
[95:80]     last_count    count when dropping was last entered
[111:96]    rec_inv_sqrt  1/sqrt(count) in Q0.16, kept in [256, 65535]
[112]       dropping      Dropping state
[113]       above         first_above is set
[127:114]   zero          Written as zero, ignored on read
==========  ============  ===================================================

Linux marks an unset first_above with the value zero. The block uses the
separate bit above because zero is an ordinary time on a wrapping time base.

2.3 Arithmetic
--------------

The law uses three functions. after(t) tells whether the stored time t
lies ahead of now. newton(r, c) is one Newton step of 1/sqrt(c) from r, as in
the Linux codel_Newton_step, with a clamp. incr(I, r) scales the interval by
r, equal to the Linux reciprocal_scale of I*32 by r.

::

    after(t)     = 0 < ((t - now) mod 2^32) <= I_MAX

    newton(r, c):
        p1 = r * r                                    16 x 16 -> 32 bits
        p2 = c * p1                                   16 x 32 -> 48 bits
        v  = 0 if p2 >= 3 * 2^32 else (3 * 2^32 - p2) >> 2
        p3 = v * r                                    32 x 16 -> 48 bits
        return min(max(p3 >> 31, 256), 65535)

    incr(I, r)   = (I * r) >> 11

2.4 Law for one event
---------------------

The event gives now (section 3.1 of the Interface document) and its
timestamp. The policy word is the one read at the event's lookup. With
law_enable at 0 the verdict is pass and the line is left exactly as it was.
Otherwise the new line and the verdict follow from the old line as shown
below. A field not assigned keeps its value.

::

    I    = interval                       (>= 128)
    I_ns = I * 32
    s    = (now - timestamp) mod 2^32      sojourn

    above-target tracking
    if s[31] == 1 or s < target_ns:
        above' = 0                          ok = 0
    elif above == 0:
        above' = 1
        first_above' = (now + I_ns) mod 2^32
                                            ok = 0
    else:
        above' = 1                          ok = not after(first_above)

    drop state
    drop = 0
    if dropping == 1:
        if ok == 0:
            dropping' = 0
        elif not after(drop_next):
            drop = 1
            count'     = min(count + 1, 65535)
            rec'       = newton(rec_inv_sqrt, count')
            drop_next' = (now + incr(I, rec')) mod 2^32
    elif ok == 1:
        drop = 1
        dropping' = 1
        delta  = (count - last_count) mod 2^16
        recent = after(drop_next) or ((now - drop_next) mod 2^32) < 16 * I_ns
        if delta > 1 and recent:
            count' = delta                  rec' = newton(rec_inv_sqrt, delta)
        else:
            count' = 1                      rec' = 65535
        last_count' = count'
        drop_next'  = (now + incr(I, rec')) mod 2^32

    verdict = pass if drop == 0, mark if ecn_enable == 1, else drop

A sojourn with bit 31 set comes from a timestamp ahead of now and counts as
below target, also when target_ns is zero.

2.5 Deviations from RFC 8289 and Linux
--------------------------------------

The block differs from RFC 8289 and the Linux codel in five places, each on
purpose.

1. There is one verdict per dequeue event and no inner drop loop. A drop while
   dropping sets drop_next from now, not from the old drop_next, which is
   already at or before now there. A queue that fell behind then drops one
   frame per increment instead of a burst.
2. count is 16 bits and saturates, and rec_inv_sqrt is clamped to
   [256, 65535], with v = 0 when p2 >= 3 * 2^32. At count 65,280 and above the
   truncating Linux step gives 255, which would break the lower bound of
   section 3.3. A wrapping count would make the next step scale rec_inv_sqrt
   by about 1.5.
3. A stored time more than I_MAX ahead of now counts as passed (after()). A
   queue that idles for more than 2^31 ns would otherwise read its old
   first_above as lying ahead and pass every frame for up to 2.1 s more.
4. There is no backlog (MTU) test, because the block does not see the backlog.
5. With ecn_enable set every drop of the function becomes a mark, with the
   same state change.

3 Pipeline
==========

3.1 Slot schedule
-----------------

Every SRAM is single-ported, so its use is fixed by the parity of the core
edge. A free-running parity flop, reset to 0, makes the first edge after reset
an even edge. The use of each SRAM is given in the following table.

===========  ========================================  ===========================================
SRAM         Even edge (lookup)                        Odd edge (replay and write)
===========  ========================================  ===========================================
u_tag        Read of the looked-up set                 Write of the tag word looked up 3 edges earlier
u_way0..3    Read of the looked-up set, all four ways  One line write per way (hit write or retirement)
u_policy     Read of the looked-up function            AHB-Lite read or write
u_counters   Counter engine                            Counter engine
===========  ========================================  ===========================================

The counter engine owns u_counters and performs one read-modify-write every
two cycles. During the initialization sweep every SRAM port belongs to the
sweep.

3.2 Stages
----------

An event accepted at edge k is looked up at the next even edge L (k+1 or
k+2). Replays issue on odd edges R from the pending-event buffer and pass
through the same stage registers one cycle out of phase with lookups. The
stages of a lookup are listed in the following table. A replay has the same
stages at R+1 to R+7 and reads no SRAM.

=====  =====  ====================================================================
Stage  Edge   Work
=====  =====  ====================================================================
L      L      SRAM reads (tag, four ways, policy)
S      L+1    Tag compare, 4:1 select of 128 bits, MSHR compare, forwarding merge,
              resource checks, accept, park or retry
D      L+2    Law decision, verdict, counter update, new line with the drop_next
              bound when a drop needs an increment
E1     L+3    Verdict into the verdict FIFO and onto vrd_*, tag word write,
              p1 = r * r
E2     L+4    p2 = c * p1, and v
E3     L+5    p3 = v * r and the clamp, giving rec_inv_sqrt
E4     L+6    incr(I, rec_inv_sqrt) and drop_next
W      L+7    Line write into the way (hit) or into the MSHR line
=====  =====  ====================================================================

The multiplies are radix-4 Booth multipliers with trees of 4:2 compressors, as
in Design and Implementation of Multiplication Circuit in RV32IM Processor,
section 2. Each takes one new operation per cycle.

In E3 and E4 the carry-propagate add of the tree's two rows is split at the
lowest bit that is kept (bit 31 of p3, bit 11 of the increment). The kept bits
are added for a carry of 0 and of 1, and in E3 each sum is clamped, so the
carry from the low bits only selects a finished result. rec_inv_sqrt leaves E3
in four equal registers. Three of them each feed three Booth rows of the
increment and the fourth feeds E4, which divides the load of rec_inv_sqrt.

The event FIFO computes the sojourn (now - timestamp) when it takes an event,
so the FIFO, the stage registers and the pending-event entries carry the
sojourn in place of the timestamp. Stage S also prepares now + I_ns, now + 16
and the ends of the windows used by after() and by the re-entry test, so that
stage D holds only compares and multiplexers.

3.3 Same-queue forwarding
-------------------------

Two events of one queue can be looked up two cycles apart, and the second must
see the first's update. Stage S of an op issued at edge X takes the newest
line of its queue from the ops of its own phase issued at X-2 (in D), X-4 (in
E2) and X-6 (in E4), youngest first. The op issued at X-8 has written its line
at X-1, so the read at X sees it. The tag word of a set is forwarded in the
same way to a lookup of the same set two edges later. The loop from one
decision to the next on the same queue is two cycles long and holds only
compares, adds and multiplexers.

A drop needs an increment that is known only in E3 (rec_inv_sqrt) and E4
(drop_next). Until then the line carries the lower bound now + 16 for
drop_next (section 10.4) and a pending flag. A later event of the queue whose now
still has after(now_of_drop + 16) true also sees after(drop_next) true, and
the bound decides it exactly. An op that decides from the bound inherits the
pending flag, and every stage register holding such an op takes rec_inv_sqrt
and drop_next from the source op when the source reaches E4. At most one
source per queue is in flight.

3.4 Retry in place of holds and stalls
--------------------------------------

No stage after L ever holds or stalls. When S finds that an op cannot
proceed, the op is cancelled in S, with no verdict, no tag write and no state
change, and is issued again later. A lookup is retried by leaving its event
at the head of the event FIFO, where it is looked up again on the next lookup
edge with fresh tag, way and policy reads. A replay is retried by leaving its
pending-event entry in place. An op is retried for one of these reasons:

a. A miss finds no free MSHR, no allowed way in its set, no free
   pending-event entry, or no room in the request queue (two entries, and a
   write-back line buffer when the victim is valid).
b. The forwarded line of its queue has an increment pending and is above
   target, and either after(now_of_drop + 16) is false for the op's now or
   the line is not dropping. In the second case the op might enter dropping
   and need the pending rec_inv_sqrt. An op that meets a pending line below
   target cannot enter dropping, so it proceeds and inherits the pending
   flag.
c. A lookup whose queue's MSHR is retiring (section 4.4).
d. A lookup whose queue has a filled MSHR and still has parked events, or
   which is one edge after a replay of the same queue (section 4.3).

The head of the event FIFO is never bypassed, and replays of one queue issue
oldest first, so a retry never reorders a queue. Because the head is never
bypassed, lookups also take place in acceptance order across queues.

The plan held the lookup stage on a miss that lacked a resource, and stalled
an event in S when the time base jumped past the lower bound. Both were
replaced for these reasons:

- A held miss kept the victim line it had read at L. Hit writes and
  retirements could change that way while it waited, and the miss then wrote
  back a stale line as the victim's context. A retried lookup reads the tag
  word and the ways again.
- Replays of a queue whose events were parked over tens of nanoseconds pass
  the lower bound in ordinary traffic, not only on time-base jumps. The stall
  then blocked S for the lookup phase as well, and the pending-event entry
  held no field for now. A retry leaves the other phase alone, and every
  pending-event entry now stores its event's now.
- A stall of odd length moved a way write onto a lookup edge. With no stall
  the schedule of section 3.1 holds by construction.

A retry costs one slot of its phase. Reason b arises only when the time base
jumps, when events of one queue were accepted more than 16 ns apart and meet
within six cycles in the pipeline, or once when a queue leaves dropping after
2^32 - I_MAX ns (about 4.3 s) above target, where first_above reads as ahead.
A queue leaves dropping in every other case with above cleared, and the next
event that sets above puts first_above at least 4,096 ns ahead, so no op on
that line can enter dropping while the increment is pending. The rate of
section 4.6 assumes none of these.

4 Misses
========

4.1 Miss and allocation
-----------------------

A lookup misses when no way of its set holds its tag and no MSHR holds its
queue. It then takes a free MSHR, a pending-event entry and a way. The way is
the pseudo-LRU choice among the ways of the set that are not held by an MSHR,
not awaiting a hit write and not taken by a lookup of the set two edges
earlier. Invalid ways are chosen first. When the tree's
choice is excluded, the lowest allowed way is taken. The new tag is written
with the tag word at L+3. When the victim way is valid, its line, already read
at L, enters the request queue as a write-back ahead of the fill read for the
new queue. The event enters the pending-event buffer with its MSHR index, the
34-bit policy word read at its own lookup, and its now. It keeps the verdict
and counter credits it took at intake.

While an MSHR is active its line is the only live copy of the queue's
context. A fill response, matched by queue, is written into the MSHR line, and
the MSHR is then filled. A response that matches no MSHR waiting for a fill
is discarded, which happens only after a core reset.

4.2 Parking and replay
----------------------

A lookup whose queue has an active MSHR that is not retiring parks in the
pending-event buffer, behind the queue's earlier events, while the fill has
not returned. Parking accepts the event, and a lookup that must park is
retried only when no entry is free.

One replay issues on each odd edge. It is the oldest pending-event entry whose
MSHR is filled and which is the oldest entry of its queue. Its context is the
MSHR line, with forwarding from its own phase as in section 3.3, its policy is
the word stored in its entry, and its result is written into the MSHR line at
R+7.

4.3 Lookup on an MSHR line
--------------------------

A lookup whose queue has an active, filled MSHR proceeds as a hit on the MSHR
line when the pending-event buffer holds no event of the queue and no replay
of the queue issued on the preceding edge. Its context is the MSHR line, with
forwarding from every in-flight op of the queue in both phases (D, E1, E2, E3
and E4), and its result is written into the MSHR line at L+7. The op one edge
ahead, which is still in S, cannot be forwarded from, so a lookup one edge
behind a replay of its queue is retried (reason d of section 3.4). Two edges
later the replay is in E1 and can be forwarded from.

After the fill a lookup whose queue still has parked events is retried as
well, and not parked (reason d of section 3.4). The head of the event FIFO
then waits while the replays, one per odd edge, drain the queue's parked
events, and the next lookup is a line hit. Parking after the fill would give
the queue a new parked event for each replay when it sends one event on every
lookup edge, and would park each event three edges before its own replay when
it sends one event every four cycles. The queue would never become a hit
again after its first miss, and it would hold an MSHR and pending-event
entries for as long as its traffic lasts.

4.4 Retirement
--------------

An MSHR retires when it is filled, no pending-event entry refers to it and no
op on it is in flight. The decision is taken only on a lookup edge, and an
MSHR whose line takes a line hit in that cycle is skipped, so a lookup that is
still in S is counted as in flight. Retirement chooses an odd edge W at which no hit write
uses the same way SRAM, in any set, writes the MSHR line into its way there,
and frees the MSHR at W. From the decision until W the MSHR is retiring, and a
lookup of its queue is retried (reason c). Hit writes have priority. When a
retirement has been refused on 16 consecutive odd edges, the lookup stage
skips its next lookup edge, so the odd edge after it carries no hit write.

4.5 Request queue
-----------------

The request queue holds requests in order, each a write or a read with its
queue and, for a write, one of four write-back line buffers. A miss needs two
free entries and, when its victim is valid, a free line buffer. Requests leave
on cm_req_* in queue order, which gives the ordering of section 6.2 of the
Interface document.

4.6 Rate
--------

Each lookup edge takes one new event and each odd edge can take one replay,
so a missed event gives its compute slot to a replay and takes none from the
next event. The rate of one verdict every two cycles therefore holds as long
as MSHRs and pending-event entries do not run out. Section 10.5 estimates
their occupancy. An event that arrives behind a miss of its own queue is
parked as well, so the rate is stated for one parked event in eight. That
ratio belongs to a PEB_DEPTH of 16 and scales with the depth. At a depth
from 8 to 32 the rate holds for one parked event in 128 / PEB_DEPTH events
(one in about 9.1 at a depth of 14). A workload that sends each queue in
bursts parks more and runs slower, and its rate is reported without a goal.

5 Credits, verdicts and counters
================================

An event is accepted only when one verdict credit and one counter credit are
free. The credits travel with the event through retries and parking. The
verdict credit returns when the verdict leaves vrd_*, and the counter credit
when the counter update has been applied or merged. No stage after the lookup
waits for vrd_ready, and the verdict FIFO and the counter-update buffer never
overflow.

Every op that is decided (a hit, a replay or a lookup on an MSHR line)
produces exactly one verdict and one counter update, in D. A parked event
produces them at its replay.
The counter-update buffer merges an update into the entry of its function when
one is waiting. The counter engine applies one entry every two cycles. An
AHB-Lite counter read uses a slot that merging has freed, or the next slot
after it has waited 64 cycles. The read returns the SRAM value together with
the entry of its function that is waiting or being applied, so every update
is either in the value or after it (section 6.3 of the Interface document).

Policy accesses from AHB-Lite use odd edges. A write is a read-modify-write of
the 34-bit word, read on one odd edge and written on the next. An event uses
the policy as it stood at its lookup.

6 Memories
==========

The seven macros are kit fakerams. Each has its pins on its west edge on M4 in
R0 orientation. Read data is valid only in the cycle after a read with the
chip enable high. The macros are listed in the following table.

============  ===============  ==============  ========  ==================================================
Instance      Macro            Size (um)       um2       Contents
============  ===============  ==============  ========  ==================================================
u_way0..3     fakeram_256x128  16.72 x 84.00   4 x 1404  Context lines, one way each, set = queue[7:0]
u_tag         fakeram7_256x32  8.36 x 42.00    351       Per set, 4 x (valid, tag) and 3 pseudo-LRU bits
u_policy      fakeram7_256x34  8.93 x 42.00    375       Per function, the policy word
u_counters    fakeram_256x128  16.72 x 84.00   1404      Per function, passed, marked, dropped, dropped bytes
============  ===============  ==============  ========  ==================================================

The macro area is 7,749 um2. The SRAMs have only a typical timing view, so
every figure that rests on them is an estimate.

7 Clocks, resets and modes
==========================

7.1 Clocks and crossings
------------------------

The core clock clk runs at 850 MHz (1.176 ns) and clocks everything but the
AHB-Lite front end. The fabric clock hclk runs at 400 MHz (2.5 ns) and is
asynchronous to clk. Setup uncertainty is 35 ps on clk and 75 ps on hclk, and
hold uncertainty is 8 ps on both.

Three signals cross between the domains. A register request and its response
use a four-phase request and acknowledge, each level passing through a two-flop
synchronizer, with the data held stable in the sending domain until the
acknowledge. The third crossing carries core_ready to the fabric. Both idle
levels equal the reset values, so a reset of one side during idle creates no
edge. A reset of one side during a request can leave the other side's level
raised, which section 7.3 covers for each domain. Each crossing is bounded by set_max_delay -ignore_clock_latency of one clk
period with set_false_path -hold. No clock groups are used.

7.2 Modes and corners
---------------------

Three modes are signed off, each with its own constraint file. They are given
in the following table.

=======  ========  ========  =======  =========
Mode     clk       hclk      scan_en  test_mode
=======  ========  ========  =======  =========
func     1.176 ns  2.5 ns    0        0
shift    10 ns     10 ns     1        1
capture  10 ns     10 ns     0        1
=======  ========  ========  =======  =========

In test mode the reset synchronizers follow their reset port and the clock
gates are enabled. There are eight scan chains, seven on clk and one on hclk,
each ordered by placement. The synchronizer flops are not on a chain.

Scan is inserted by the layout flow. Every flop of the synthesized netlist
except the synchronizer stages is replaced by an SDFH scan flop with its scan
enable on scan_en. After the first global placement the clk flops are split
into seven vertical strips of equal count, each strip is ordered in 4 um
bands that run alternately west to east and back, and chain c runs from
scan_in[c] through the SI pins of its strip to scan_out[c]. Chain 7 holds
the hclk flops in the same band order. SDFH has only an inverting output, so
a chain of L flops delivers the bit shifted in L clocks earlier, inverted
when L is odd. The scan shift simulation (make scan-sim) checks this for
every chain of the final netlist.

hresetn is asserted asynchronously and released on an hclk edge, as AMBA
AHB-Lite specifies. The address-phase flops take the port directly so that
the first edge after release can start a transfer (section 5.2 of the
Interface document), so the constraints time its release like the other
AHB-Lite inputs. rst_n has no such use and is asynchronous in both
directions.

The corners are SS_aged, TT and FF. SS_aged uses the kit's SS libraries at
0.63 V and 100 C with the delay and output transition tables scaled by 1.06,
derived by a build script, and it is used for every setup check. Every timing
check carries a 5% early and late derate on cells and nets. At FF the clock
paths carry 8%, the 5% plus 3% between launch and capture clocks. The SRAMs
carry 10%. Maximum transition is 100 ps on data and 75 ps on clocks.

7.3 Reset of one domain
-----------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain (aqm_reset_sync). Every other flop that needs a
reset uses a synchronous reset from the synchronized reset, because no ASAP7 scan flop has
an asynchronous reset. The ready outputs are gated by the asynchronously
cleared synchronizer output. The effects at the ports are given in section 5
of the Interface document.

A core reset alone clears every core-side flop. Events in flight, MSHRs,
pending-event entries, queued requests and their write-back lines are lost.
After release the sweep clears u_tag and u_counters and writes the policy
defaults in 256 cycles, and no lookup issues until it ends. During the sweep
every fill response is discarded, because a fill requested before the reset
can still arrive and must not be taken by a new MSHR of the same queue. The
core serves no register request until the sweep ends.

A fabric reset alone clears the AHB-Lite slave and the fabric side of the
crossing, and the core keeps processing events. The request data flops are not
reset, and the fabric side sends no new request until the core has returned to
idle for the old one. Otherwise an acknowledge of the old request could be
paired with the next access. The address-phase register is not held by the
synchronized reset, so the first access after release is captured and served
with wait states. While hresetn is low, three flops without reset give the
two-cycle ERROR response to a transfer taken, or in progress, during the
reset. They follow the ports and settle within three edges, so no power-up
state can start an access. hreadyout is low while the first of them is set,
so the response to a transfer taken at any edge of the reset has both cycles
from any power-up state.

8 Floorplan
===========

The outline is a 1.4:1 rectangle, wider than tall, sized for 52% utilization
of standard cells and macros over the core at the trial synthesis. The die is
exactly 1.4:1 and the core is inset 2 um on each side, rounded up to the site
and row grid (2.052 um east and west, 2.160 um north and south). The outline
is recomputed from the synthesized cell area at every run (section 10.1).

The macros stand in a row flush with the south edge, so that the band north
of them carries the logic across the whole width. Pins face the logic that
uses them, so the ways stand in mirrored pairs around channels. The first
placement is given in the following table, with x measured from the west edge
of the core.

==================================  ======  ===========  ========================
Instance                            x (um)  Orientation  Pins face
==================================  ======  ===========  ========================
u_counters                          0       MY           East, west channel
u_policy (south), u_tag (north)     36      R0           West, west channel
u_way0                              50      MY           East, channel A
u_way1                              84      R0           West, channel A
u_way2                              105     MY           East, channel B
u_way3                              139     R0           West, channel B
==================================  ======  ===========  ========================

The table's x positions are for a core of 196 um. The flow keeps the order,
orientation and widths and scales the free space between columns to the real
core width, which gave channels of 20.4 um (west) and 18.3 um (A and B) on a
core of 203.8 um. Gaps narrower than 5 um lose their rows, so no short row
piece is left without a strap above it. The west channel holds the counter
engine and the lookup issue. Channels A and B are 17 um wide and hold each pair's tag compare, half
of the select and the write-data drivers. u_way1 and u_way2 stand 4.28 um
apart, which leaves room for both 2 um halos. u_tag stands 0.144 um (three
M4 pitches) above u_policy, because flush on it the wire to u_tag's lowest
pin (rd_out[0], 0.048 um above its edge) breaks the 0.072 um M4 spacing to
u_policy's obstruction (run 13). The control law sits in the
north band above the ways, the event and verdict FIFOs in the north-west
corner, and the AHB-Lite front end north-west beside its pins. The MSHR lines,
the pending-event buffer and the request queue fill the east region next to
the context memory pins. Each macro has a 2 um halo, rows start flush with it,
and soft blockages keep the placer from crowding the channel mouths.

Events and verdicts are on the west edge, the context memory port on the east
edge, AHB-Lite, the time base, clocks and resets on the north edge, and the
test ports on the south edge.

Signals route on M1 to M7 and power on M8 and M9 only. M1 and M2 carry the
follow-pin rails. M9 straps (0.48 um wide, each net at a pitch of 2.688 um) run
north-south and reach the rails through single-column via stacks. The pitch
follows the SRAMs' static drop: each single-cut stack to their M4 pins is
about 46 ohm, and at twice this pitch the drop reached 2.87% (run 09). M8 straps
run east-west over the SRAM row only, with via stacks to the macros' M4 pins.
M8 is parallel to the M2 rails, so an M8 strap over the rows would cut the
rails of the other net beneath it off from M9. Every M9 strap is a block pin.
One M7 track in three, index 2 modulo 3 from the track origin, is kept free of
every block shape, via stacks included, for the chip's host-interface buses.
The flow builds the M7 routing grid from the other two tracks of every three,
so the router and its global-route capacity see only those, and the via
stacks are placed on that grid.

clk enters at the middle of the north edge. A trunk on M6 and M7 feeds leaf
buffers spread over the logic, and clock nets above the leaf level use only
M6 and M7 apart from pin access. The SRAM clock pins hang on the register
tree.

9 Verification
==============

The reference model (model/aqm_reference.py) implements section 2 and keeps
one context line per queue, applying events in order. Queues are independent,
so the cache does not appear in it. Its self-test checks hand-worked values of
newton, incr, after, the context layout, the interval clamp, entry into
dropping and the count ceiling. model/make_vectors.py writes the vector and
policy files in tests/cases/ that the top-level testbench reads. The
testbench has its own scoreboard, written from this specification, so the
model and the scoreboard check each other.

A vector file NAME.vec holds 128-bit hex words for $readmemh after one
comment line. Word 0 holds the number of events N in bits [31:0]. Words 1 to
N hold one event each, laid out as in the following table. The events are in
acceptance order and their now values never decrease. NAME.pol holds the 256
policy words, function 0 first, as 34-bit hex words that the testbench writes
over AHB-Lite before the traffic.

==========  =================================================
Bits        Content
==========  =================================================
[127:96]    now, the value of time_ns at the transfer edge
[95:32]     Event word
[31:2]      Zero
[1:0]       Expected verdict
==========  =================================================

The cases are listed in the following table, with the verdict mix of each as
written by the generator.

============  ======  ======  ====  ======  ================================================
Case          Events  Pass    Mark  Drop    Content
============  ======  ======  ====  ======  ================================================
law_corners   69,246  3,337   7     65,902  Section 2 corners, count ceiling, time jumps
time_jump     53      31      0     22      Jumps of 2.5 s and 4.3 s, and during drops
same_queue    1,531   1,475   0     56      One queue back to back through drops
set_conflict  2,480   2,346   36    98      Sixteen queues of each of two sets
workload      6,512   6,211   82    219     512 cached queues, about one miss in eight
bursts        4,000   3,976   3     21      Bursts of eight events per queue
credits       176     175     0     1       More events to one uncached queue than entries
intervals     1,352   761     142   449     Random intervals over the stored range, drops
============  ======  ======  ====  ======  ================================================

The count ceiling needs one event for each of 65,535 drops at the minimum
interval, which is why law_corners is the largest case. Its events are
spaced by the increment, up to 4.1 us apart, and most of them are drops. The
first 512 events of workload touch every cached queue once, and the steady
state starts after them.

The model's self-test and a recomputation of every vector file from its
policy file pass. Both checks were seen to fail on a wrong value. The
verdicts of every case were also recomputed with the testbench's own law
functions (tb/aqm_tb_law.sv) in a standalone Verilator run, without a
mismatch. The RTL passes every case in the testbench's vectors runs.

The RTL ties scan_out low until the layout flow stitches the chains. The
testbench also runs on the netlist after scan insertion, where scan_out
carries the ends of the chains, so it does not judge that port. A second
bench of the RTL top, aqm_scan_tie_tb (tests/scan/scan_tie_tb.sv), checks
that scan_out is low at every clk and hclk edge, first in functional mode
and then in test mode with scan_en and scan_in random. The sign-off runs it
with coverage and mutants, and not on netlists. With
tests/cases/scan_out_tied_high.sed, which ties scan_out to 8'd1, it fails at
the first clk edge (tests/scan/run_scan_tie.sh).

The mutant draw follows the RTL. On the RTL of commit e502c5f two mutants
survive the top-level testbench, 18 and 106 (make bench at that commit).

Mutant 18 holds rec_e2[13] at 1 on the carry-one input of the rec_e3 select
when no Newton step is taken. The increment unit test kills it. In the block,
rec_e4 and drop_next_e4 are used only by an op that drops, and a drop without
a Newton step enters dropping with rec_inv_sqrt = 65,535 (count 1), whose bit
13 is set. Ops that pass reach the increment with any rec_inv_sqrt, so the
mutant changes rec_e3 there, but that value is never used. A temporal
induction proof (tests/formal/run_mutant18.sh) shows that, with the mutant
beside the real increment, rec_e3 and rec_e4 agree for every op that drops,
and it refutes the stronger statement that rec_in is 65,535 whenever no
Newton step is taken. drop_next_e4 is not compared by the proof, because that
comparison through both E4 trees did not finish in 30 minutes. It follows
because equal copies of rec_e3 give equal rows to the E4 tree. The proof fails
on tests/cases/mutant18_law_bad.sed.

Mutant 106 holds merge at 1 in the buffer update of the counter engine
(aqm_counters.sv), so that a matched entry takes the merged delta without the
update valid. update_valid_q and match_q are written on the same edge with
the same reset, and match_q is cleared whenever no update is valid, so after
the first edge a set match_q bit always comes with merge. No input sequence
reaches the state that tells the mutant apart, and no test can kill it.
tests/formal/run_mutant106.sh proves by induction, from free registers and
checked from the first edge, that neither the design nor the mutant ever
holds a matched entry without a merge, and it refutes the same claim at the
free power-up state. Its last step, an induction that the two copies agree
register by register from reset, ends undecided, so the script reports FAIL
and stays a listed miss.

The draw of the RTL before 044f926 left one survivor, the first XOR of the
4:2 compressor in column 8 of the first tree level of u_estimate, which an
exhaustive simulation of that RTL over every rec_inv_sqrt and count showed to
change no verdict. That simulation was not repeated on 044f926.

The miss, replay and write-back protocol is also model-checked by two Murphi
models in model/, run by make model and described in the sapodilla-aqm
Protocol Models document. The pipeline model found two retirement races,
which set two rules of section 4.4: a retirement is decided only on a lookup
edge, so a lookup that is in S as a line hit is counted first, and a
retirement write is refused when a hit write uses the same way SRAM in any
set. The testbench has a case for each (same_queue and set_conflict).

9.1 RTL freeze
--------------

The RTL in rtl/ is frozen as of commit 6fcd039, the last commit that
changed it. Its reason is a fault shown by a testbench case (fabric_reset):
a read taken at the first hclk edge of a power-up reset of the block alone
ended with ERROR without its first cycle on some power-up states, since
hreadyout followed the second of the reset-response flops alone and both
could be set in the same cycle. hreadyout now also needs the first flop
clear (section 7.3). The case fails on the RTL before it from the all-ones
start and from random starts, and passes on 6fcd039.

The commit before, e502c5f, mended three faults, each shown by a testbench
case that fails on the RTL before it and passes at PEB_DEPTH 14 and 32.

* An op on a pending line that had left dropping was retried although it
  could not enter dropping. The next hit of the queue took 7 edges, and the
  rate fell below one verdict every two cycles (hit_latency). The retry now
  needs the line to be above target (section 3.4, reason b).
* A lookup whose queue still had parked events after the fill was parked,
  so a queue sent at the lookup rate never became a line hit (hit_latency).
  It is now retried (sections 4.2 and 4.3).
* A transfer taken while hresetn was low for this block alone ended OKAY
  without its effect (fabric_reset). It now ends with ERROR (Interface
  document, section 5.2).

Commit 044f926 restructured the Newton step for the setup
report of the sign-off of run 13, which missed by 52.1 ps on 32 rec_e3
endpoints of stage E3 (Run 13: make signoff from an empty build folder,
section 4). Any later change to rtl/ must name its reason, which is a
sign-off or timing report, a review finding or a failing test, and must pass
the full testbench, coverage and mutant runs before it lands.

10 Sizes and margins
====================

10.1 Area and outline
---------------------

With 50,000 cells at about 0.13 um2 each, the cell area is about 6,500 um2.
With 7,749 um2 of macros the total is 14,249 um2, and 52% utilization needs a
core of 27,400 um2. A die of exactly 1.4:1 with the core inset 2 um on each
side gives a die of about 200.7 x 143.3 um and a core of 196.7 x 139.3 um.
These figures rest on the cell estimate and are recomputed from the trial
synthesis.

The units and their estimated cell counts are given in the following table.
None of them has been synthesized yet.

=====================================  ======
Unit                                   Cells
=====================================  ======
aqm_evt_fifo                           1,200
aqm_lookup                             3,500
aqm_law with the multipliers           15,000
aqm_miss                               17,500
aqm_counters                           5,000
aqm_vrd_fifo                           1,800
aqm_ahb and aqm_regs_core              2,500
aqm_init, wrappers, clocking           1,500
Total at synthesis                     48,000
=====================================  ======

Placement, hold repair on the 776 SRAM inputs, the clock tree and setup repair
add roughly 10 to 20% after synthesis. Hold repair at about five buffers per
SRAM input alone is about 3,900 cells. PEB_DEPTH is therefore set from the
trial synthesis count so that the routed block stays near 50,000 cells, and
not raised to reach 50,000 at synthesis.

10.2 Pins
---------

The pins on each edge and the edge length per pin are given in the following
table, for the die of section 10.1.

=====  ====  ===========  ============================================
Edge   Pins  um per pin   Ports
=====  ====  ===========  ============================================
West   88    1.6          evt_*, vrd_*
East   285   0.50         cm_req_*, cm_rsp_*
North  134   1.5          clk, rst_n, hclk, hresetn, time_ns, AHB-Lite
South  18    11           scan_*, test_mode
=====  ====  ===========  ============================================

The east edge is the densest. At 0.50 um per pin it has about ten M4 tracks
(48 nm pitch) for each pin.

10.3 Port budgets
-----------------

The time left inside the block for a port path is the clock period less the
external delay and the setup uncertainty. The derate, the setup time of the
port register and the wire to it come out of that. The budgets are given in
the following table. The last column is an estimate of derate and setup and
has not been measured.

==========  ======  ========  ===========  ====================  ======================
Interface   Period  External  Uncertainty  Left before setup     Left after derate
==========  ======  ========  ===========  ====================  ======================
evt, vrd    1176    530       35           611                   about 550
cm          1176    640       35           501                   about 440
time_ns     1176    470       35           671                   about 610
AHB-Lite    2500    1250      75           1175                  about 1,100
==========  ======  ========  ===========  ====================  ======================

All figures are in ps. Every input goes straight into a register at its pin
and every output comes straight from one, so each budget holds one wire and
one flop.

The longest internal paths are stage S (SRAM clock-to-output of about 240 ps
with derate, the tag compare, the 4:1 select over 128 bits and the forwarding
multiplexer) and the multiplier stages. Each must close in one 1.176 ns cycle
at SS_aged with scan flops, clock gates, derate and uncertainty included.

10.4 Lower bound on the increment
---------------------------------

With I >= 128 and rec_inv_sqrt >= 256, incr(I, r) >= (128 * 256) >> 11 = 16,
so drop_next lies at least 16 ns after the now of the drop that set it. At
count 65,535 and I = 128 the clamp holds rec_inv_sqrt at exactly 256 and the
increment is exactly 16 ns, so the bound is tight. With rec_inv_sqrt <= 65,535
the increment is at most (65,535 * 65,535) >> 11 = 2,097,088 ns, below I_MAX,
so a new drop_next always lies ahead of the now that produced it.

The exact increment is in E4 six edges after the lookup, 7.1 ns later. A
time base that advances one per nanosecond cannot move a later event of the
queue past the bound of 16 ns in that time, unless the two events were
accepted far apart (section 3.4).

10.5 Buffers and MSHR occupancy
-------------------------------

An MSHR and its pending-event entry are held about 110 cycles. The request
leaves at L+3, the fill takes at most 96 cycles, the replay passes the
increment stages and retirement writes the line. At one miss in eight events
and one event every two cycles, misses arrive at 1/16 per cycle, so about
110 / 16 = 6.9 MSHRs are busy on average. If misses arrive at random, more
than 16 are needed at once with a probability of about 0.08% (Poisson tail),
and more than 8 with about 25%. This is why MSHR_DEPTH equals PEB_DEPTH and
PEB_DEPTH is planned at 16.

An accepted event holds its two credits until its verdict leaves and its
counter update is applied. Outside the pending-event buffer it can be in the
event input register, in one of the four event FIFO entries, in S or D as a
lookup, or in D as a replay, which is eight places. Pools of PEB_DEPTH + 8
therefore cover a full pending-event buffer and every place between intake
and the FIFOs, and the verdict FIFO and the counter-update buffer of the same
size never overflow.

The counter engine performs one read-modify-write every two cycles, which
equals the highest average verdict rate, so its SRAM is busy on every edge at
full load. Merged updates free slots for AHB-Lite reads, and a read that has
waited 64 cycles takes the next slot.

10.6 Power
----------

Static IR drop must stay within 2% of the supply on each rail, which is
12.6 mV at 0.63 V. The block is flat, so the whole limit belongs to this
level. For IR drop the sign-off adds 3.0 mW to each fakeram_256x128 and 1.5 mW
to each of the other two macros, on top of the clock energy in the fakerams'
Liberty (about 2 mW each at 850 MHz). The counter SRAM is a fakeram_256x128
and so counts 3.0 mW, 1.5 mW above the requirement for a non-way macro. Both
additions err toward more drop. None of these figures has been measured on the
layout.

10.7 Clock tree
---------------

The clock tree is held to the limits in the following table, which the
clock tree check (make clock-tree) measures at the clock pins of every
register and SRAM on the final database with extracted parasitics.

================  ================  ===============================================
Quantity          Limit             Reason
================  ================  ===============================================
Skew, clk         58.8 ps           5% of the period, at SS_aged and at FF
Skew, hclk        125 ps            5% of the period, at SS_aged and at FF
Insertion delay   400 ps            At SS_aged, on both clocks
Clock transition  75 ps             Specification limit, on every cell pin of the
                                    clock networks in every mode and corner (make
                                    clock-slew)
================  ================  ===============================================

Port registers take their budgets from the mean clock arrival, so insertion
delay does not enter the port budgets. It enters every internal path through
the 5% derate on the unshared part of the launch and capture branches, which
at 400 ps costs at most 40 ps. Skew within 5% of the period keeps the hold
repair near the estimate of section 10.1.

Each clock port drives one BUFx12 placed 4 um inside its pin, and that
buffer drives the roots of the trees. The SDC drives every input with a BUFx4,
which cannot drive the wire from the north edge to roots that the tree
builder places at the centre of their trees. clkbuf_0_clk stood 106 um from
the clk pin, and a rebuild of commit 964f4ed read 82.15 ps at its input at
SS_aged. The tree builder sizes its nets against the
100 ps data limit, so the clock tree stage then raises to BUFx12 the driver
of any clock pin above 60 ps in its estimate, and gives the loads still over
that figure a BUFx12 of their own halfway between the driver and their
centre. The 15 ps between the estimate's target and the limit is left for
the routed wires of the leaf nets, which are slower than the M6 and M7 wire
of the estimate.

An SRAM clock pin can be driven by a leaf buffer of its own. Hung on the net
above the leaves, the SRAM is clocked a buffer early, and its pin and wire
slow the leaf buffers on that net, whose registers then arrive latest. The
clock tree stage keeps for each SRAM the buffer size, or none, that gives the
least spread of all clk sinks.

The tree builder places its buffers on the points of an H-tree, and a point
that falls on an SRAM moves to the nearest free site. A leaf buffer whose
farthest register then lies more than 20 um away is placed at the centre of
its registers, together with the dummy loads of its net. The wire estimate of
the clock tree stage is that of M6 and M7, which leaf nets do not use, so such
a leaf looks fast until it is routed. In run 20 the leaves of the MSHR lines
stood east of u_way3 with their registers west of it, and gave 152 ps of
clock transition and the latest arrivals of the tree.

The registers of rec_e3 (section 3.2) take their clock one buffer late. The
path into them from the E2 registers was the worst of the block in run 20
(-28.8 ps at SS_aged), while the paths out of them had 82.1 ps and hold into
them 140 ps to spare. The clock tree stage keeps the buffer size, or none,
that gives the best setup slack into and out of rec_e3.

10.8 Hold margin
----------------

Hold is signed off at FF with the hold uncertainty of section 7.1 and a clock
derate of 0.92 early and 1.08 late, which is 3% beyond the 0.95 and 1.05 of
the cell and net derates. The extra derate costs a hold path 3% of the clock
latency that its launch and capture branches do not share. An input port
shares none, because its launch is the clock arrival at the reference
register of its budget (section 10.3), so it pays on both latencies in full.

The flow repairs hold in sessions that hold the SS_aged and FF corners
together, and a derate cannot be given to one corner alone. Such a repair
works to a margin that contains the derate. The clock tree stage then repairs
hold a second time with the fast-corner constraints read for both corners. It
reads them in the layout flow's view, which times scan_en and test_mode as
data and so contains the paths of shift and capture, and works to the last
two terms. The terms are given in the following table, with the FF latencies
of run 13 (clock tree check on the final database, extracted parasitics).

=========================  =======  ==============================================
Term                       Figure   Derivation
=========================  =======  ==============================================
Derate                     12.1 ps  0.03 x 2 x 201.0 ps, the latest clk sink at FF
Reference register         1.2 ps   cm_rsp_data[81] launched at 153.9 ps in func,
                                    152.7 ps in shift and capture
Routing after the repair   3.0 ps   2.1 ps lost in the ECO's routing of run 13,
                                    1.0 ps more on the same path in run 14
Total                      16.3 ps  ECO margin 17 ps
=========================  =======  ==============================================

The reference register differs between modes because test_mode enables the
clock gates, and OpenSTA passes no rising edge through a gate whose enable is
held at 1. The mean arrival is taken when the constraints are read, before
the gates are timed open, and so counts only the 4,970 ungated registers in
shift and capture against 9,404 in func.

The repair settings are given in the following table.

==================  ==========  =====  ==========================================
Setting             Stage       Value  Constraints
==================  ==========  =====  ==========================================
HOLD_SLACK_MARGIN   clock tree  15 ps  func, both corners, no clock derate
HOLD_DERATE_MARGIN  clock tree  5 ps   func, both corners, fast-corner derate
HOLD_SLACK_MARGIN   ECO         17 ps  func, both corners, no clock derate
==================  ==========  =====  ==========================================

HOLD_DERATE_MARGIN is the sum of the reference register and routing terms
(4.2 ps) rounded up.
