Run 09: gated branch balance, routing and the first full sign-off
=================================================================

Run 09 takes the scanned block of run 07 through the flow again with one
change to the clock tree, and is the first run that the sign-off command
judged in full. The machine was new, so run 08 first rebuilt run 07 from
commit 5ccfc81 up to global routing. It reproduced run 07 exactly (placement
repair WNS -6.2 ps, clock tree setup -18.1 ps, clk skew 78.8 ps) and was
stopped in detailed routing once the cause of the skew was found.

1 Clock skew
------------

Run 08's clock report gave the clk register arrivals below (SS_aged, midway
between early and late, placement parasitics)::

    clock       sinks   min (ps)  mean (ps)   max (ps)  skew (ps)
    clk          9404      296.9      335.4      375.7       78.8

The early end of the spread was the registers behind clock gates. The tree
builder gives each gated branch a tree of its own and balances it only
coarsely against the free tree. The branches of four MSHR lines, eight
event-buffer entries and the request queue ended a buffer level short and
clocked their registers 11 to 37 ps before the mean (128 registers of MSHR
line 4 were 37.0 ps early). The late end (up to 399 ps late arrival) is the
counter engine at the west edge and was left alone.

post_cts.tcl now measures the mean arrival of each gate's registers after the
SRAM pins are hung on the tree. Each gate whose registers arrive more than
10 ps before the clk mean drives its branch through one BUFx4. Run 09 added 14
such buffers. The figures after the tree are given in the following table.

==========================  ==============  ==============
Figure (after the tree)     Run 08          Run 09
==========================  ==============  ==============
clk skew, SS_aged           78.8 ps         56.9 ps
clk skew, FF                51.6 ps (07)    39.2 ps
clk minimum arrival         296.9 ps        318.8 ps
setup WNS, SS_aged          -18.1 ps        -18.1 ps
hold WNS, SS_aged           +36.5 ps        +36.5 ps
hold WNS, FF                not read        +4.3 ps
clock tree cells            1,555           1,568
==========================  ==============  ==============

Run 08's FF report was overwritten before it was read, so its FF skew is run
07's, which run 08 reproduced at SS_aged. The SRAM clock pins are still clocked 7.6 to 26.0 ps before the register mean
(u_way2 earliest at 312.7 ps), so over registers and SRAMs together the spread
is about 63 ps at this stage.

2 Routing
---------

Global routing ended with no overflow. Its repair left setup at -67.4 ps over
23 endpoints (run 07: -42.2 ps), all in the Newton step of
u_law.u_increment. Of the 415 clock nets above the leaf level, 15 still have
global-route guides on M2 to M5 longer than two routing cells (up to 14.8 um).
A plain global route of the same tree, without repair, left 12 such nets, so
the global router itself places these stretches. They are short runs of the
gated-branch nets and of one upper net of the free tree.

Detailed routing took 57 minutes on 8 threads (24.7 GB) and ended with one
violation, a M4 spacing marker between u_policy.u_macro and the net
tag_rdata[0] at (39.869, 44.184) um. Filler cells and GDS followed.

3 Sign-off
----------

``signoff run signoff/sapodilla_aqm.toml --record`` on the final database took
11 minutes. It passed lock, placement, size, grid, design, equiv, bench,
parasitics, crossings, corners, coverage, macros, lvs, power, constrained,
clocks, exceptions, sdc, rtl, drc, mutants and goals. It failed the checks in
the following table.

============  ======================================================================
Check         Items that failed
============  ======================================================================
slack         setup func/SS_aged -44.3 ps, 14 of 19,834 endpoints, 416 ps in all
electrical    slew in every mode, 220 pins at SS_aged (worst cm_req_queue[4] 233 ps)
ir            VDD 2.87% (18.1 mV) at u_tag.u_macro, limit 2%
routing       one M4 spacing marker (as detailed routing left it)
structure     14 constant outputs, cm_req_data[127:114]
gatesim       every run, on both netlists, from random starts and from all ones
============  ======================================================================

The worst setup path runs from u_law.u_increment.estimate_two_e2[6] through
29 cells to rec_e3[5]. Its last gate, an AO222x2, drives 22.0 fF with a
115 ps slew into the flop, which is placement spread rather than logic depth::

    1   21.9852    0.1145    0.0771    1.4274 v _67814_/Y (AO222x2_ASAP7_75t_SL)
                   0.1356    0.0268    1.4542 v u_law.u_increment.rec_e3[5]$_DFF_P_/D
                                      -0.0443   slack (VIOLATED)

The slack at every mode and corner is given in the following table (ps).

=======  ========  ========  ========  ========  ========  ========
Mode     SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
=======  ========  ========  ========  ========  ========  ========
func     -44.3     +33.7     +268.2    +18.4     +314.0    +1.0
shift    +7,130    +33.7     +7,238    +18.4     +7,287    +1.0
capture  +7,130    +33.7     +7,238    +18.4     +7,287    +1.0
=======  ========  ========  ========  ========  ========  ========

The constant outputs are the reserved bits of the context line (section 2.2 of
the specification) and are now listed under [[allow]] with that reason. The
gate-level runs also fail on the RTL once flops and memories start from random
values, so that failure is not the netlist's (section 4). The slack, slew and
routing misses went to the ECO stage (section 5). The IR drop needs a change to
the power grid, which is not made yet.

4 Random starts
---------------

The gatesim check starts every bench run from three random states and from all
ones. The sign-off's own RTL build of the bench (Verilator with
``--x-initial unique``) failed the same way when run with
``+verilator+rand+reset+2``, and passed without it, so the netlists were not
the cause. Both faults were in the testbench.

The context-memory peer returned a line with
``memory.exists(queue) ? memory[queue] : '0``. For a 128-bit value Verilator
reads the array before the test, and that read adds the missing key with the
array's default, which a random start fills with random bits. Every fill of a
never-written queue then returned the same random line (for example
977adbe8369386ea381784f394b0c552 with seed 1), and the block computed mark
and drop verdicts from it. The scoreboard's mirror used the same form. Both
now test the key with an if statement first. A comparison of every block
signal after the sweep, from a zero and a random start, differed only in data
flops, and zeroing the seven SRAM arrays changed nothing.

The testbench also judged the verdict port at the first clk edge, before the
reset had cleared it, and from all ones accepted a context-memory write that
the block presented before its reset synchronizer had cleared. Those port
checks now start once the first reset has acted (checks_armed), and the peer's
image is cleared at that point. Later resets are checked as before.

After the fix (commit 6e67157) all 12 bench runs pass on the RTL from zero,
from three random starts and from all ones, and ``signoff run --only
gatesim,structure`` passes 24 of 24 gate-level runs on the synthesized and the
final netlist of run 09, with the reserved context-line bits allowed.

5 ECO
-----

The ECO stage (``make eco``, flow/eco.tcl) reads the routed database
5_route.odb, repairs it at SS_aged and FF and routes the changed nets again.
It did not produce a database in this run.

The first attempt found no setup miss (+79.4 ps) because the extracted
parasitics reached only the first corner of its session, and then stopped in
incremental global routing on congestion (GRT-0116), without the flow's layer
settings. eco.tcl now reads its SPEF into both corners, sources the flow's
routing layer settings and leaves any congestion to the detailed router. The
second and third attempts started from the sign-off's figures::

    eco: before  setup WNS   -44.3 ps (14), hold WNS     9.1 ps (0), 220 slew, 0 capacitance

Their repair, with estimated parasitics on the changed nets, gave the
following result.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
repair_design                          43 buffers on 40 nets with slew misses
repair_timing -setup                   262 cells resized (174 Vt swaps), 163 pin
                                       swaps, 6 clones, WNS -9.1 ps on 4 endpoints
repair_timing -hold (15 ps margin)     233 buffers, hold +15.0 ps
=====================================  ===========================================

Detailed routing of the changed nets then failed both times. In the second
attempt (1,643 nets without their wires) the router reported broken nets after
its first pass and stopped with a segmentation fault. The pin swaps had moved
nets between pins of cells that kept their place and master, so their old
wires were left on the wrong pins. The third attempt also removed the wires of
every net that a changed cell was on before the repair (3,158 nets), and ended
the same way, with 10,233 'pin not visited' errors on repair nets and on nets
that the repair did not touch, and 1,677 broken nets. The cause is not found.

A fourth attempt, not committed, removed the wires of every signal and clock
net after the repair and routed the whole block again on a fresh global route.
Detailed routing finished (58 minutes, one violation left), but with
extracted parasitics the result was much worse than the routed database it
started from::

    eco: after   setup WNS  -199.0 ps (61), hold WNS    11.5 ps (0), 114 slew, 0 capacitance

The fresh global route had neither the flow's timing repair nor its
incremental history, so the long nets of the Newton step took poorer routes.
That database was not signed off and the change was dropped. The slack, slew
and routing misses therefore stand as run 09's final database gives them.

6 Sign-off with the open list
-----------------------------

With the testbench fix, the [[allow]] entry for the reserved bits and
signoff/pending in place, ``signoff run signoff/sapodilla_aqm.toml --record``
on the same final database at commit bcc3226 took 12 minutes and ended::

    SIGNOFF OPEN sapodilla_aqm (not signed off): 24 passed; open: routing, ir, slack, electrical

gatesim passed 24 of 24 runs and structure 7 of 7. Every other figure equals
that of section 3.

7 Not run
---------

``make signoff`` was not run end to end, because its ECO stage fails. The
stages were run one at a time as described above. The IR drop was not worked
on.
