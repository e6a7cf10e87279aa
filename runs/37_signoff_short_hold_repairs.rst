Run 37: make signoff with the trunk short repair and the ECO's fast-role hold pass
===================================================================================

Run 37 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 63c4689 with an empty build folder, on the RTL of 044f926.
It started at 05:11 UTC. The ECO's final database was written at 09:11, and
the own checks ended at about 10:00. No commit was changed in the clone
during the run. Beside it ran the testbench and mutant runs of the RTL
change of e502c5f and a CI run on 6 cores. The release run (section 4) ran
beside the run's own sign-off. The run tests two flow changes made since
run 31 (runs/31_release_signoff.rst):

* flow/trunk_shorts_route.tcl after the route stage's detailed route and
  after the ECO (commit 1664307)
* the ECO's hold pass in the fast role with a clock derate margin of 10 ps
  (commits 23be795 and 0a237c3)

Result: SIGNOFF FAIL. The short and the hold miss of run 31 are gone. The
signoff command now finds one corner-spacing marker on M4, between a FIXED
trunk wire and a signal wire, and reports the five pending rows of run 31 as
having nothing under them. routing-layers still fails on 245 of 410 trunk
nets. clock-tree and hold-ff pass.

1 Stages
--------

Synthesis, placement, clock tree, trunk session and global route repeated
run 31 exactly: 2,447 + 15 hold buffers in the tree stage, 54 at global
route, and a trunk route of 1,168 s (1,297 s in run 31, which had another
run beside it).
The route stage's detailed route took 1 h 19 min at a peak of 26.5 GB and
ended with 0 markers. The repair session then found run 31's short again
and routed the trunk net again:

::

    [INFO FLW-0928] trunk_shorts: pass 1: 1 FIXED trunk nets short to other nets, found in 23 s
    [INFO FLW-0929] trunk_shorts: clock_balance_net_2239146 short to _03836_
    [INFO FLW-0928] trunk_shorts: pass 2: 0 FIXED trunk nets short to other nets, found in 23 s
    [INFO FLW-0931] trunk_shorts_route: 1 trunk nets routed again

The repair ran from 07:21 to 07:48 UTC.

ECO (flow/eco.tcl, the repair session, flow/eco_vt.tcl):

::

    eco: placed  setup WNS     3.5 ps (0), hold WNS    17.0 ps (0), 1 slew, 0 capacitance
    eco: estimated setup WNS   -56.4 ps (4), hold WNS   -14.3 ps (48), 14 slew, 0 capacitance
    eco: hold WNS 3.4 ps at FF with the clock derate
    [INFO RSZ-0032] Inserted 368 hold buffers.
    eco: hold WNS 10.0 ps at FF with the clock derate after repair
    eco: second  setup WNS   -55.6 ps (5), hold WNS    16.1 ps (0), 2 slew, 0 capacitance
    eco: full route, 62179 signal wires destroyed, 0 kept, 409 FIXED trunk wires kept
    eco: detailed route attempt 1 ended in 4081 s
    eco: after   setup WNS   -13.3 ps (20), hold WNS     9.6 ps (0), 0 slew, 0 capacitance
    [INFO FLW-0928] trunk_shorts: pass 1: 0 FIXED trunk nets short to other nets, found in 22 s
    eco_vt: after   setup WNS     6.0 ps (0), hold WNS    14.0 ps (0), 0 slew, 0 capacitance
    eco_vt: 5 cells swapped

The trunk net that the route stage routed again is ROUTED, so the ECO
destroyed and routed it with the signal wires, and 409 trunk wires stayed
FIXED. The ECO's route ended with 0 markers, and its repair session found
no short. Hold buffers: 2,399 and 851 in the two slow-role repairs, as in
run 31, and 368 in the fast-role pass.

2 Sign-off inside make signoff
------------------------------

SIGNOFF FAIL: 25 checks pass, routing, lvs and slack fail, and frozen,
antenna, rebuilt, levels, faults and record do not apply.

=============  ================  ================  ================
Worst slack    SS_aged           TT                FF
=============  ================  ================  ================
func setup     +6.0 ps           +241.6 ps         +302.2 ps
func hold      +40.1 ps          +22.0 ps          +1.2 ps
shift setup    +7,109 ps         +7,221 ps         +7,272 ps
capture setup  +7,109 ps         +7,221 ps         +7,272 ps
=============  ================  ================  ================

Setup counts output ports (the TT and FF figures are cm_req_valid), and
hold in shift and capture equals func at each corner. The worst hold at FF
is cm_rsp_data[96] to u_miss.response_data[96] (run 31: cm_rsp_data[91],
-0.6 ps). Other figures of the report: IR drop 0.95% on VDD and 1.0% on
VSS (6.3 mV), wire 447,850 um, power 51.98 mW on the workload, cell area
9,446 um2, die 31,437 um2, 51,524 cells at synthesis and 66,708 placed,
clock skew 45.2 ps, port skew 17.9 ps, clock slew 34.8 ps.

The failures:

::

    fail rules/Corner_Spacing/M4: 1 ...: clknet_0_u_miss.u_event_buffer.g_entry[8].entry_clock and net34118 at 119.710 117.828 um
    fail pending/shorts: nothing fails under the pending row sapodilla_aqm:routing:shorts: remove the row
    fail pending/rules/Short/M2: nothing fails under the pending row sapodilla_aqm:routing:rules/Short/M2: remove the row
    fail pending/shorts: nothing fails under the pending row sapodilla_aqm:lvs:shorts: remove the row
    fail pending/hold/func/FF: nothing fails under the pending row sapodilla_aqm:slack:hold/func/FF: remove the row

The same line stands for hold in shift and capture. signoff/pending now
holds only the corner-spacing row and routing-layers. With it, ``signoff
run signoff/sapodilla_aqm.toml --only routing,lvs,slack`` on the same
build gives routing OPEN on that row (5 of 6 items pass) and lvs (7 of 7)
and slack (72 of 72) PASS. No full sign-off run was made with it.

3 Own checks
------------

runs/37_own_checks.txt holds the lines. reset-xcheck, slvt-share (7.97%),
hold-ff (worst 1.2 ps in func, 1.0 ps in shift and capture) and
clock-tree pass. clk skew is 45.2 ps at SS_aged (299.2 to 344.4 ps) and
26.8 ps at FF (159.7 to 186.5 ps), against 58.8 ps. Insertion delay is
344.4 ps at SS_aged. routing-layers fails on 245 of 410 trunk nets, as in
run 31.

4 Release run
-------------

``signoff run signoff/sapodilla_aqm.toml --release -D
results=build/flow/orfs/results/asap7/sapodilla_aqm/eco --out
build/signoff-release`` on the run's build, 09:14 to 09:38 UTC:
SIGNOFF FAIL. 26 checks pass, lock 2 of 2 and record 21 of 21 among them.
routing, lvs and slack fail with the lines of section 2. frozen, antenna,
rebuilt, levels and faults do not apply.

5 Cause of the marker
---------------------

clknet_0_u_miss.u_event_buffer.g_entry[8].entry_clock is a trunk net below
a clock gate and is kept FIXED from the trunk session through the ECO. Its
M4 via enclosure at x 119.617 to 119.657 um, y 117.840 to 117.864 um faces
the M4 enclosure of net34118 at x 119.761 to 119.801 um, y 117.792 to
117.816 um. The ECO's detailed router reported no marker, as it reported
none for run 31's short. The signoff command checks with every wire ROUTED.
The repair session looks for overlapping shapes only. A trial of the search
that widened each trunk shape by the layer's minimum spacing (24 nm on M4)
found nothing on this database: the two shapes as read from the wires lie
104 nm apart in x and 24 nm in y. The marker box of the tile report,
x 119.692 to 119.728 um and y 117.816 to 117.840 um, puts the facing edges
36 nm apart in x, under the corner spacing of 40 nm that M4's
LEF58_CORNERSPACING asks. The shapes that the repair reads from the wire
paths therefore end short of the drawn metal, so the search can miss a
conflict of either kind. The wire of net34118 holds RECT patches, which
dbWireDecoder shows and the path iterator does not return. Reading them
from Tcl was not finished (getRect takes reference arguments).

6 Before and after
------------------

=======================  =======================  =======================
Item                     Run 31 (c598abb)         Run 37 (63c4689)
=======================  =======================  =======================
Short (routing, lvs)     1 on M2                  none
Other routing markers    none                     1 corner spacing on M4
func hold at FF          -0.6 ps                  +1.2 ps
make hold-ff             -0.6 / -1.5 ps           +1.2 / +1.0 ps
func setup at SS_aged    +5.4 ps                  +6.0 ps
clk skew SS_aged / FF    44.7 / 27.1 ps           45.2 / 26.8 ps
routing-layers           245 of 410               245 of 410
ECO hold buffers         2,399 + 851              2,399 + 851 + 368
=======================  =======================  =======================

Not checked here: the breakdown of the 245 failing trunk nets was not read
again. The layout is of the RTL of 044f926, and the RTL of e502c5f has not
been laid out.
