Run 31: make signoff for release 1.1 and the release run
========================================================

Run 31 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit c598abb with an empty build folder. It started at 05:14 UTC
and ended at 09:44 UTC (4 h 30 min). No commit was changed during the run.
Beside it ran run 32 (runs/32_trunk_rounds.rst) at 4 threads and, once the
route stage had ended, make clock-tree and make routing-layers on the route
stage's database at 2 threads each. The clone lay outside the folder that
holds the specification's lock, so the sign-off run inside make signoff
reports lock as not applicable; the release run (section 4) was made with
the lock beside the clone, and lock passes there.

Result: SIGNOFF FAIL. clk skew now meets the specification (44.7 ps at
SS_aged against 58.8 ps), but the signoff command finds one short between a
signal net and a clock trunk net (routing and lvs) and a hold miss of 0.6 ps
at FF on an input port (slack). routing-layers still fails on 245 of 410
trunk nets. Release 1.1 is therefore not signed off, and release 1.0 stays
the hand-off.

1 Stages
--------

Clock tree stage (flow/post_cts.tcl), new in this release:

::

    post_cts: 1 registers of clknet_6_42_0_clk_regs, which drives 11 branches, on a leaf buffer at (175.0, 32.7) um
    post_cts: pass 1, u_miss.g_mshr[11].u_line_gate.u_cell branch (128 registers) 11.2 ps before the mean, 11.5 ps after with a buffer, none added
    post_cts: pass 1, u_miss.u_request_queue.g_buffer[0].u_gate.u_cell branch (114 registers) 18.3 ps before the mean, 2.7 ps after with a buffer, one buffer added
    post_cts: clk sinks spread 66.4 ps before the SRAM leaf buffers
    [INFO RSZ-0032] Inserted 2447 hold buffers.
    post_cts: hold WNS 4.3 ps at FF with the clock derate
    [INFO RSZ-0032] Inserted 15 hold buffers.
    post_cts: WNS 20.5 ps, hold WNS 13.5 ps after repair

Of the gated branches 10 to 19 ps before the mean, a balance buffer was
kept where it brought the branch nearer the mean and left out on 5 MSHR
line branches where it did not.

Trunk route (flow/clock_route.tcl, trunk session):

::

    [INFO FLW-0903] clock_route: 410 trunk nets of 1569 clock nets
    [INFO FLW-0917] clock_route: 2017 pin windows, 2985 obstructions on each of M2 to M5
    [INFO DRT-0199]   Number of violations = 916.   (then 83, 29, 1, 1, 0)
    [INFO FLW-0908] clock_route: trunk route took 1297 s
    [INFO FLW-0907] clock_route: 410 trunk nets routed and FIXED
    [INFO FLW-0919] post_global_route: 49 trunk wires encoded again

Global route: overflow 0 (trunk session and stage). Hold buffers of the
global route stage: 54. Detailed route of the stage: 0 markers, 1 h 21 min
at a peak of 26.6 GB.

On the route stage's database (base/6_final.odb), before the ECO:

=====================  ===============================  ==============
Check                  SS_aged                          FF
=====================  ===============================  ==============
clk skew               46.4 ps (299.3 to 345.7 ps)      27.0 ps
routing-layers         245 of 410 trunk nets off M6 and M7
=====================  ===============================  ==============

ECO (flow/eco.tcl and flow/eco_vt.tcl):

::

    eco: before  setup WNS     7.9 ps (0), hold WNS     1.9 ps (0), 54 slew, 0 capacitance
    eco: placed  setup WNS     3.5 ps (0), hold WNS    17.0 ps (0), 1 slew, 0 capacitance
    eco: estimated setup WNS   -56.4 ps (4), hold WNS   -14.3 ps (48), 14 slew, 0 capacitance
    eco: second  setup WNS   -55.6 ps (5), hold WNS    17.0 ps (0), 2 slew, 0 capacitance
    eco: 7315 nets changed
    eco: full route, 62178 signal wires destroyed, 0 kept, 410 FIXED trunk wires kept
    eco: 0 trunk wires encoded again after the global route
    eco: detailed route attempt 1 ended in 4316 s
    eco: after   setup WNS   -14.1 ps (17), hold WNS    15.2 ps (0), 0 slew, 0 capacitance
    eco_vt: after   setup WNS     5.4 ps (0), hold WNS    15.2 ps (0), 0 slew, 0 capacitance
    eco_vt: 5 cells swapped

The ECO kept all 410 trunk wires (run 30's ECO left 36 open): the per-pin
change test found no trunk net changed. Its detailed route held one marker
from the 4th to the 29th iteration and ended with 0 at the 30th, at a peak
of 29.1 GB. Hold buffers: 2,399 in the first repair and 851 in the second
(run 29: 2,356 and 962).

2 Sign-off inside make signoff
------------------------------

SIGNOFF FAIL: 24 checks pass, routing, lvs and slack fail, and lock,
frozen, antenna, rebuilt, levels, faults and record do not apply.

=============  ================  ================  ================
Worst slack    SS_aged           TT                FF
=============  ================  ================  ================
func setup     +5.4 ps           +242.9 ps         +301.7 ps
func hold      +42.2 ps          +24.0 ps          -0.6 ps
shift setup    +7,109 ps         +7,221 ps         +7,272 ps
capture setup  +7,109 ps         +7,221 ps         +7,272 ps
=============  ================  ================  ================

Hold in shift and capture equals func at each corner. Other figures of
report.json: clock skew 44.7 ps, port skew 17.9 ps, clock slew 34.3 ps,
IR drop 1.0% (6.3 mV), wire 447,467 um, power 51.95 mW, cells 51,524 at
synthesis and 66,340 placed, die 31,437 um2.

The failures:

::

    fail hold/func/FF: -0.000615 ns (at least 0), cm_rsp_data[91] to u_miss.response_data[91]$_DFF_P_/D; 1 of 19929 endpoints miss
    fail rules/Short/M2: 1 ... _03836_ and clock_balance_net_2239146 at 175.216 106.731 um
    fail shorts: 1 shorts: _03836_ to clock_balance_net_2239146 on M2 at 175.209 106.731 um

3 Own checks
------------

runs/31_own_checks.txt holds the lines. reset-xcheck, slvt-share (8.02%),
scan-sim and views-check pass. clock-tree passes for the first time: clk
skew 44.7 ps at SS_aged (299.6 to 344.3 ps; earliest
u_law.u_increment.interval_one_e3[5], latest u_miss.g_mshr[7].line_q[63])
and 27.1 ps at FF (159.6 to 186.7 ps). Insertion delay is 344.3 ps at
SS_aged and 186.7 ps at FF. routing-layers fails on 245 of 410 trunk nets,
the same count as before the ECO. hold-ff fails: -0.6 ps on 1 endpoint in
func and -1.5 ps on 4 in shift and capture, all from cm_rsp ports into
u_miss.response_data and u_miss.response_valid.

4 Release run
-------------

``signoff run signoff/sapodilla_aqm.toml --release -D
results=build/flow/orfs/results/asap7/sapodilla_aqm/eco --out
build/signoff-release`` on the run's build, 09:25 to 09:45 UTC: SIGNOFF
FAIL, 26 checks pass (lock 2 of 2 and record 21 of 21 among them), routing,
lvs and slack fail with the same lines as in section 2, and frozen,
antenna, rebuilt, levels and faults do not apply.

5 Causes read
-------------

Short. The trunk net clock_balance_net_2239146 (u_miss.g_mshr[1]'s field
gate to its balance buffer) runs on M2 at y 106.722 to 106.740 um across
the neighbouring cell _74550_, inside the pin windows of its own pins. The
signal net _03836_ reaches pin _74550_/A with a V1 via whose M2 enclosure
(106.720 to 106.742 um) overlaps that trunk wire. The route stage's
database holds the same short, so the ECO did not make it: the detailed
router, which reported 0 markers in both routes, does not flag a pin
access via of a routed net against a FIXED wire of another net. The trunk
session keeps the neighbour cells but not their nets, so it may run M2
over a neighbour's pin.

Hold. All failing paths start at cm_rsp input ports, whose budgets follow
the tree from the reference register u_regs_core.wdata_q[12] (154.9 ps at
FF), and end at u_miss.response_data and response_valid registers clocked
at 192.5 ps. The ECO session reads the SDC once with the slow role, so its
hold repair at FF has no fast-corner clock derate (0.92 early, 1.08 late)
and relies on HOLD_SLACK_MARGIN of 17 ps; here the derate on the 38 ps of
skew between the reference and the capturing register costs more than the
margin covers. In run 29 these registers were the earliest of the tree and
the paths had room. The tree stage's second hold repair applies the
derate, and the ECO has no such pass.

Fixes that follow: a hold pass in flow/eco.tcl with the fast clock derate,
as in the tree stage; and, in the trunk session, M2 obstructions over the
signal pins that no trunk net reaches, or a check after each detailed route
for overlaps between FIXED trunk wires and other nets' shapes with a
reroute of the trunk net concerned. Run 33 (runs/33_short_and_hold_fixes.rst)
tried the first two by hand.
