================================
sapodilla-aqm Interface
================================

The block takes dequeue events from the queue engine on the west edge and
returns one verdict for each. It keeps the law state of 4,096 queues in the
NIC's context memory, reached through a request and a response port on the
east edge, and caches it on chip. The time base and an AHB-Lite slave for
policy and counters enter on the north edge. This document states everything
that can be seen at the ports. The law that turns an event into a verdict is
given in the sapodilla-aqm Specification, section 2.

1 Ports
=======

Every input is captured into a register next to its pin and every output is
driven from a register, apart from the gating of the three ready outputs
described in section 5 and the verdict port's vrd_ready. vrd_ready advances
the verdict FIFO in the cycle it is sampled, because a registered vrd_ready
would either drop vrd_valid for a cycle after every transfer, which leaves no
headroom over the sustained rate, or add a cycle to the hit latency. Its paths
meet the 530 ps budget. The ports are listed in the following table.

================  ===  =====  =====  =====  =================================================
Name              Dir  Width  Clock  Side   Description
================  ===  =====  =====  =====  =================================================
clk               in   1      ..     north  Core clock, 850 MHz
rst_n             in   1      ..     north  Core reset, active low, asynchronous assertion
hclk              in   1      ..     north  Fabric clock, 400 MHz, asynchronous to clk
hresetn           in   1      ..     north  Fabric reset, active low, asynchronous assertion
evt_valid         in   1      clk    west   Event valid
evt_ready         out  1      clk    west   Event ready
evt_data          in   64     clk    west   Event word (section 2.1)
vrd_valid         out  1      clk    west   Verdict valid
vrd_ready         in   1      clk    west   Verdict ready
vrd_data          out  20     clk    west   Verdict word (section 2.2)
cm_req_valid      out  1      clk    east   Context memory request valid
cm_req_ready      in   1      clk    east   Context memory request ready
cm_req_write      out  1      clk    east   1 for a write-back, 0 for a fill read
cm_req_queue      out  12     clk    east   Queue of the request
cm_req_data       out  128    clk    east   Context line of a write-back, not defined for a read
cm_rsp_valid      in   1      clk    east   Fill response valid
cm_rsp_ready      out  1      clk    east   Fill response ready
cm_rsp_queue      in   12     clk    east   Queue of the response
cm_rsp_data       in   128    clk    east   Context line read from context memory
time_ns           in   32     clk    north  Time base in nanoseconds, wrapping at 2^32
hsel              in   1      hclk   north  AHB-Lite slave select
haddr             in   16     hclk   north  AHB-Lite address (byte address)
htrans            in   2      hclk   north  AHB-Lite transfer type
hwrite            in   1      hclk   north  AHB-Lite write
hsize             in   3      hclk   north  AHB-Lite size, only 2 (32 bits) is legal
hburst            in   3      hclk   north  AHB-Lite burst, ignored
hprot             in   4      hclk   north  AHB-Lite protection, ignored
hmastlock         in   1      hclk   north  AHB-Lite locked transfer, ignored
hready            in   1      hclk   north  AHB-Lite bus ready
hwdata            in   32     hclk   north  AHB-Lite write data
hreadyout         out  1      hclk   north  AHB-Lite slave ready
hresp             out  1      hclk   north  AHB-Lite response, 1 for ERROR
hrdata            out  32     hclk   north  AHB-Lite read data
scan_en           in   1      ..     south  Scan shift enable
test_mode         in   1      ..     south  Test mode (reset synchronizers bypassed, clock gates enabled)
scan_in           in   8      ..     south  Scan chain inputs, seven chains on clk, one on hclk
scan_out          out  8      ..     south  Scan chain outputs, tied low until scan insertion
================  ===  =====  =====  =====  =================================================

2 Words
=======

2.1 Event word
--------------

The queue engine sends one event word for each frame it dequeues. The
timestamp is the enqueue time that the queue engine read from the host ring
beside the descriptor, on the same time base as time_ns.

=========  =========  ================================================
Bits       Field      Meaning
=========  =========  ================================================
[63:52]    queue      Transmit queue, 0 to 4,095
[51:46]    tag        Returned unchanged in the verdict
[45:32]    length     Frame length in bytes
[31:0]     timestamp  Enqueue time (ns)
=========  =========  ================================================

Queue q belongs to function q[11:4]. Its cache set is q[7:0] and its cache tag
is q[11:8].

2.2 Verdict word
----------------

The verdict word carries the queue and tag of its event.

=========  =======  ================================================
Bits       Field    Meaning
=========  =======  ================================================
[19:8]     queue    Queue of the event
[7:2]      tag      Tag of the event
[1:0]      verdict  0 pass, 1 mark, 2 drop (3 is never sent)
=========  =======  ================================================

2.3 Context line
----------------

A context memory request or response carries one 128-bit context line. Its
layout is given in the sapodilla-aqm Specification, section 2.2. Context
memory must hold an all-zero line for a queue that the block has never
written.

3 Transfers and timing
======================

3.1 Handshakes
--------------

The event, verdict, request and response ports use valid and ready. A
transfer takes place at a clk edge at which both are high. Once valid is
asserted, the sender must keep valid high and the data unchanged until the
transfer. The block keeps this rule on vrd_* and cm_req_* and needs it of its
peers on evt_* and cm_rsp_*. evt_ready may be low at any time, because intake
stops when the event FIFO or a credit pool is full.

The time of an event (now) is the value of time_ns at the edge at which the
event is transferred. The block stores it with the event and never samples it
again. time_ns advances by one per nanosecond and wraps at 2^32. It may also
jump in either direction, which delays verdicts by a few cycles (section 6.1)
and changes none. The latency and rate of section 3.2 assume no jump.

3.2 Order, latency and rate
---------------------------

Verdicts of one queue leave in the order their events were accepted. Verdicts
of different queues may leave in any order.

The hit latency is counted in clk edges from the edge that transfers an event
to the edge that transfers its verdict. It is at most 6 for an event whose
queue is cached (a hit) when the event FIFO is empty, vrd_ready is high and
time_ns advances one per nanosecond. The sustained rate is one verdict every
two clk cycles with misses spaced evenly at up to one in 128 / PEB_DEPTH
events (one in 9.1 at the PEB_DEPTH of 14) and fills that return within 96
cycles. Misses that arrive at random at the same mean cost a small part of the
rate (Specification, section 10.5).

3.3 Context memory
------------------

Requests leave in the order the block issues them, at most one every two
cycles, because cm_req_ready is captured into a single register and a request
is loaded only into an empty port register. The peer must perform them
in the order it accepts them, so that a read returns the line of the last
write to that queue accepted before it. A write-back has no response. A fill
read gets exactly one response, which may come back in any order relative to
other responses and is matched by cm_rsp_queue. A response should arrive
within 96 clk cycles of its request. A longer delay costs rate but is never
wrong, apart from the case of section 5.1.

3.4 External delays
-------------------

The ports are timed against the external delays in the following table. The
delays are part of the sign-off limits and hold in every mode.

==========================  =====  ======================  ===============
Interface                   Clock  Input and output delay  Driver and load
==========================  =====  ======================  ===============
evt_*, vrd_*                clk    530 ps                  BUFx4, 5 fF
cm_req_*, cm_rsp_*          clk    640 ps                  BUFx4, 5 fF
time_ns                     clk    470 ps (input only)     BUFx4
AHB-Lite                    hclk   1.25 ns                 BUFx4, 5 fF
scan_*, test_mode           clk    20% of the period       BUFx4, 5 fF
==========================  =====  ======================  ===============

4 Registers
===========

4.1 Register map
----------------

The AHB-Lite slave accepts 32-bit, word-aligned accesses (hsize = 2). hburst,
hprot and hmastlock are ignored. IDLE and BUSY transfers get an OKAY response
with no wait state. Any other size, an unaligned or unmapped address, and a
write to a read-only register get the two-cycle ERROR response. ID, STATUS and
CONFIG are fabric-side registers that answer after exactly one wait state,
because hrdata and hreadyout come from registers at the block's edge. The others
are core-side registers, reached across the clock crossing, and hreadyout
stays low until the core has answered. The registers are listed in the
following table, with f the function (0 to 255).

=====================  ==================  ====  ==============================================
Address                Name                Type  Content
=====================  ==================  ====  ==============================================
0x0000                 ID                  RO    0x41514D01
0x0004                 STATUS              RO    [0] core_ready, other bits zero
0x0008                 CONFIG              RO    [7:0] PEB_DEPTH, other bits zero
0x1000 + 8f            POLICY_TIME(f)      RW    [15:0] target_ns, [31:16] interval (32 ns units)
0x1004 + 8f            POLICY_CTRL(f)      RW    [0] ecn_enable, [1] law_enable, other bits zero
0x2000 + 16f           PASSED(f)           RO    Frames passed
0x2004 + 16f           MARKED(f)           RO    Frames marked
0x2008 + 16f           DROPPED(f)          RO    Frames dropped
0x200C + 16f           DROPPED_BYTES(f)    RO    Bytes of dropped frames
=====================  ==================  ====  ==============================================

core_ready is 1 once the core is out of reset and its initialization sweep
has finished. It reaches STATUS through a synchronizer, so it can read 0 for a
few hclk cycles after the core has become ready.

A write of an interval below 128 stores 128, and a read returns the stored
value. After the sweep every function holds target 5,000 ns, interval 3,125
(100,000 ns), ecn_enable 0 and law_enable 1. The two policy registers of a
function are written separately, so an event looked up between the two writes
uses the new value of one and the old value of the other.

The four counters of a function start at zero after the sweep and wrap at
2^32. They are read by four separate accesses.

4.2 Wait states
---------------

A policy access waits for two crossings and one odd core edge for a read or
two for a write. A counter read waits for the crossings and for a slot of the
counter engine, which is at most 64 core cycles at full load. These waits are not fixed in hclk cycles, and a master
must accept any number of wait states.

The fabric side adds exactly four wait states of its own: the registered
request, the two-flop acknowledge synchronizer and the registered hreadyout.
When hclk is slow enough that the core answers within one hclk cycle (hclk at
40 ns, for example), a policy access that ends with OKAY therefore completes
its data phase exactly five hclk edges after its address phase.

5 Reset
=======

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A reset pulse must last at least one cycle of
its clock, and both clocks must run during reset. The clk period must not
exceed the hclk period. evt_ready and cm_rsp_ready fall as soon as rst_n
falls, and hreadyout falls as soon as hresetn falls unless an ERROR response
is in its second cycle, so no transfer completes at the next edge apart from
that response. At power-up, hreadyout and hresp are not defined before the
third hclk edge with hresetn low, apart from the response to a transfer that
addresses the block (section 5.2). vrd_valid and cm_req_valid are registers that clear at the
first clk edge after rst_n falls, so a verdict or a request that is already on
the port can still be transferred at that edge. It is then a correct verdict
of an accepted event, or a correct request.

AMBA AHB-Lite asks a slave to hold HREADYOUT high during reset. This block
holds hreadyout low while hresetn is low, apart from the second cycle of an
ERROR response. A master outside this reset can still complete an address
phase to the block when another slave owns the data phase before it, and that
transfer ends with ERROR (section 5.2). A master that shares hresetn drives
IDLE during reset and loses nothing.

5.1 Core reset alone
--------------------

While rst_n is low, evt_ready and cm_rsp_ready are low. After release the core
runs its initialization sweep for 256 cycles, and evt_ready rises at the 259th
clk edge after the release (two synchronizer edges, the sweep and one
register). During the sweep evt_ready stays low and cm_rsp_ready is high, and
every response is accepted and discarded. Responses to requests accepted
before the reset must reach the port before the sweep ends, which a peer that
meets the 96-cycle bound does.

Every event in flight is discarded and no verdict is sent for it, apart from
the one already on vrd_* (section 5). The counters restart at zero and the
policy returns to its defaults. Context lines held in the cache, or waiting
in the block for the request port, are lost. Write-backs that context memory
accepted before the reset are kept. After the sweep a queue continues from the
line that context memory holds for it.

The fabric side keeps running. ID, STATUS and CONFIG answer normally, with
STATUS.core_ready at 0. A core-side access that arrives during the reset or the
sweep gets ERROR. One that was in progress when rst_n fell ends with OKAY or
ERROR, and its effect is lost in either case because the sweep restores the
policy and the counters.

5.2 Fabric reset alone
----------------------

While hresetn is low, the core keeps accepting events and sending verdicts,
and the policy and counters keep their contents. A transfer whose data phase
is in progress when hresetn falls, and one whose address phase is taken while
hresetn is low, end with the two-cycle ERROR response. The response starts at
the first edge with hresetn low, or at the edge after the address phase, and
can end up to two hclk edges after hresetn rises. A transfer taken during the
reset has no effect. A core-side access that was in progress when hresetn fell
is either completed or dropped by the core, so a policy write in progress may
or may not take effect, although it ends with ERROR. After release the slave
sends no new request to the core until the core has finished or dropped the
old one.

The address phase at the first hclk edge after hresetn rises is captured, even
though the synchronized reset is still asserted at that edge. hreadyout stays
low until the access can be served, then the access completes normally. The
address-phase flops take hresetn directly for this, so its release must be
synchronous to hclk, as AMBA AHB-Lite specifies for HRESETn. The constraints
time the release like the other AHB-Lite inputs. For six hclk cycles after
hresetn rises, any transfer can get wait states, IDLE and BUSY included, and a
read of ID, STATUS or CONFIG up to six.

5.3 Both resets
---------------

When both resets are asserted, each domain behaves as in sections 5.1 and 5.2.
The two releases may come in either order.

6 Requests that meet
====================

The outcome where requests meet on one address or resource is stated here.
Where the order is free, any of the listed outcomes is correct.

6.1 One queue back to back
--------------------------

Events of one queue may arrive on consecutive transfer edges, also while the
queue is missing in the cache. Every event is decided on the state that the
previous event of its queue left, in acceptance order, and verdicts of the
queue leave in that order. A time base that jumps between two such events
delays the second by a few cycles but does not change its verdict.

6.2 One cache set
-----------------

Any number of queues of one set may be active at once. When no way of the set
can be allocated, the lookup is repeated until one frees, and later events
wait behind it. The verdicts are those of each queue decided alone, because
only one copy of a queue's line is live at a time, in the cache, in the
block's miss buffers or in context memory. Verdicts of different queues of the
set may leave in any order.

When a miss evicts a valid line, the write-back of that line is always sent
before the fill read of the queue that replaced it. A queue whose write-back
is still waiting in the block, or that context memory has not yet performed,
can miss again. Its fill read is then sent after its write-back, and context
memory returns the written-back line.

While a queue has a fill outstanding the block never sends a second fill read
for it. After a core reset a response to a read sent before the reset can
still arrive, and it is discarded (section 5.1).

6.3 One function's counters
---------------------------

Every verdict adds to the counters of its function. An AHB-Lite read of a
counter returns the count over a prefix of the verdict stream seen on vrd_*.
The prefix holds at least every verdict transferred before the read's address
phase, and at most the verdicts of events accepted before the edge that ends
its data phase. An update is never split between a read and the next one.
DROPPED_BYTES adds the length of every dropped frame, marked frames excluded.
A verdict that a later core reset discards (section 5.1) can already be
counted by a read made before the reset.

6.4 Policy write and events of the function
-------------------------------------------

Every event uses the policy word as it stood at its lookup. Lookups take place
in acceptance order, so a policy write takes effect at one point in the
acceptance order of events. Events accepted after the write's response use
the new value, and events whose verdicts were transferred before the write's
address phase used the old one. An event that waits for a fill, parked behind
a miss, keeps the word read at its own lookup, even if the policy is written
before its verdict.

6.5 Fill and write-back of one queue
------------------------------------

The block sends requests in the order of section 6.2, and the peer performs
them in acceptance order, so a fill read of a queue always returns the latest
line that the block wrote back for it.

6.6 AHB-Lite access and core reset
----------------------------------

An access to POLICY_TIME, POLICY_CTRL or a counter gets ERROR while the core
is in reset or sweeping. ID, STATUS and CONFIG get OKAY at all times outside
the fabric reset. An access whose address phase comes within three hclk cycles
after evt_ready rises can still get ERROR, because core_ready reaches the
fabric side through a synchronizer.

6.7 Resets and transfers
------------------------

Each reset alone is described in sections 5.1 and 5.2. A transfer offered in
the first cycle after a reset ends is handled as follows. An event waits,
because evt_ready is low until the sweep ends. An AHB-Lite access after
hresetn rises is captured and served with wait states, and a core-side access
after rst_n rises gets ERROR until the sweep ends.
