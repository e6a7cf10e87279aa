Run 38: make signoff of the RTL of 6fcd039, with a driver sizing ECO for two slew pins
======================================================================================

Run 38 is ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit e676825 with an empty build folder, on the RTL of 6fcd039
(specification section 9.1). It started at 11:51 UTC and pins 14 threads
(runs 31 and 37 pinned 8). Beside it ran a CI run on 5 cores (12:24 to
12:50 UTC) and, after its ECO, the release runs (section 4).

Three earlier starts in fresh clones were stopped, and nothing of them is
used:

* 11:05 at 347710a, stopped within a minute, before the mend of 6fcd039
  was made;
* 11:09 at 6fcd039, stopped after 10 min when the testbench's fabric reset
  check was found to judge hreadyout before the third hclk edge of a
  power-up reset (7fadd3e);
* 11:19 at 7fadd3e, stopped at global route when placement and the clock
  tree repair read -248.1 ps on hresetn to hresp. hresp selects its reset
  response with reset_n, which follows hresetn through the test-mode reset
  bypass, and the flow's view left test_mode free. The flow's false path
  from hresetn to hreadyout now covers hresp too (e676825). In func mode the
  sign-off holds test_mode at 0, so the path exists only in the test modes.

After the first sign-off (section 2) the clone was fast-forwarded to 76d99dc,
which adds the eco-slew stage and changes no input of an earlier stage, and
``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` was run again on the
same build (section 3). make rebuilt only eco-slew and what follows it.

Result: SIGNOFF PASS in the sign-off of make signoff at 76d99dc (28 checks)
and in the release run (29 checks, record 21 of 21 against run 38's
figures). The first sign-off, on
the ECO's database, failed on two slew pins of one net. The own checks pass
apart from routing-layers (236 of 432 trunk nets).

1 Stages
--------

=================================  ==========================================
Stage                              Figures
=================================  ==========================================
synthesis                          51,323 cells (signoff size); the outline
                                   is recomputed from the synthesized area:
                                   die 31,324 um2
placement repair                   setup WNS +2.1 ps (flow view)
clock tree                         WNS -36.9 ps before repair, +17.6 ps
                                   after; 2,661 + 38 hold buffers; hold
                                   +4.1 ps at FF with the clock derate
trunk session                      432 trunk nets of 1,601 clock nets,
                                   routed in 1,253 s and FIXED
global route                       setup WNS +20.0 ps; 40 hold buffers;
                                   22 trunk wires encoded again
route stage detailed route         56 min, 0 markers
route stage trunk repair           1 net: u_miss.g_mshr[0].field_clock
                                   short to _03817_, routed again (0
                                   markers, about 20 min)
ECO                                hold buffers 2,419 + 1,046 in the slow
                                   role, 511 in the fast role (FF hold
                                   -4.3 to +10.0 ps with the derate);
                                   62,372 signal wires routed again in
                                   2,520 s, 431 FIXED trunk wires kept;
                                   repair session found no short
eco_vt                             setup WNS -10.6 to +5.3 ps, 13 cells
                                   swapped; 2 slew pins left (place30316/A
                                   107.0 ps, _62359_/A2 101.2 ps)
eco-slew                           place30317 BUFx5 to BUFx8 SLVT (94.6 ps
                                   on the ECO's parasitics), moved 0.81 um
                                   east and one row down; net30308 and
                                   net42474 routed again, 0 markers, about
                                   20 min
=================================  ==========================================

The ECO's log lines:

::

    eco: placed  setup WNS    12.9 ps (0), hold WNS    17.0 ps (0), 1 slew, 0 capacitance
    eco: estimated setup WNS   -44.1 ps (20), hold WNS    -2.0 ps (10), 11 slew, 0 capacitance
    eco: hold WNS -4.3 ps at FF with the clock derate
    eco: hold WNS 10.0 ps at FF with the clock derate after repair
    eco: second  setup WNS   -62.2 ps (29), hold WNS    15.6 ps (0), 3 slew, 0 capacitance
    eco: full route, 62372 signal wires destroyed, 0 kept, 431 FIXED trunk wires kept
    eco: detailed route attempt 1 ended in 2520 s
    eco: after   setup WNS   -10.6 ps (4), hold WNS    14.0 ps (0), 16 slew, 0 capacitance
    eco_vt: after   setup WNS     5.3 ps (0), hold WNS    14.0 ps (0), 2 slew, 0 capacitance

2 First sign-off: the ECO's database
------------------------------------

make signoff at e676825 ran ``signoff run`` on eco/6_final.odb: SIGNOFF
FAIL. 26 checks pass, gatesim 24 of 24 among them (every run from three
random starts and from all ones, on the synthesized and the final netlist),
and frozen, antenna, rebuilt, levels, faults and record do not apply. Two
checks fail:

::

    fail slew/func/SS_aged: 2 pins over; worst place30316/A 0.107 ns (at most 0.1), _62359_/A2 0.1012 ns (at most 0.1)
    fail pending/rules/Corner_Spacing/M4: nothing fails under the pending row sapodilla_aqm:routing:rules/Corner_Spacing/M4: remove the row

The slew line stands for shift and capture too. Routing has no marker:
0 violations, 0 shorts and 0 opens of 67,542 signal nets. The corner-spacing
row of run 37 is removed from signoff/pending.

Both slew pins are loads of net30308, driven by place30317, a BUFx5 SLVT at
(172.0, 49.1) um, with loads at (165.5, 51.6), (132.4, 26.5) and (131.4,
54.0) um. eco_vt.tcl mends slew only with faster flavours, and the driver
had none left; the flavour of its own input driver did not serve either.

Worst slack of this reading (the eco-slew stage changes two nets):

=============  ================  ================  ================
Worst slack    SS_aged           TT                FF
=============  ================  ================  ================
func setup     +5.3 ps           +283.5 ps         +344.8 ps
func hold      +40.5 ps          +22.3 ps          +6.4 ps
shift setup    +7,534 ps         +7,659 ps         +7,714 ps
capture setup  +7,534 ps         +7,659 ps         +7,714 ps
=============  ================  ================  ================

Hold in shift and capture equals func at each corner. The worst hold at FF
is u_miss.response_data[123] to u_miss.g_mshr[12].line_q[123]. Own checks
on this database: reset-xcheck passes, slvt-share 8.29%, hold-ff +6.4 ps in
every mode, routing-layers fails on 236 of 432 trunk nets.

3 eco-slew and the second sign-off
----------------------------------

``make eco-slew NUM_CORES=14`` at 76d99dc on the run's build (make found
every earlier stage up to date), 15:26 to 15:48 UTC:

::

    eco_slew: before  setup WNS     5.3 ps (0), hold WNS    14.0 ps (0), 2 slew, 0 capacitance
    eco_slew: place30317 BUFx5_ASAP7_75t_SL -> BUFx8_ASAP7_75t_SL for place30316/A, slew 107.0 -> 94.6 ps, setup WNS 5.3 -> 5.3 ps, hold at its output 46.5 -> 45.3 ps
    eco_slew: sized   setup WNS     5.3 ps (0), hold WNS    14.0 ps (0), 0 slew, 0 capacitance
    eco_slew: place30317 at 172044 49140 -> 172854 48600
    eco_slew: 1 cells resized, 2 nets routed again

Its detailed router went from 58 markers after the first iteration to 0.
A first trial at f5e61af, without the 5 ps margin, took a BUFx6f at 99.9 ps
and was stopped during its route; 76d99dc asks for the margin.

``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` then built the views
and ran the sign-off on eco_slew/6_final.odb, 15:51 to about 16:10 UTC:
SIGNOFF PASS, 28 checks pass, and frozen, antenna, rebuilt, levels, faults
and record do not apply. Routing has 0 violations, 0 shorts and 0 opens of
67,542 signal nets. The worst slew is _68771_/A1 at 99.8 ps (limit 100 ps).
Gate-level simulation passes 24 of 24.

=============  ================  ================  ================
Worst slack    SS_aged           TT                FF
=============  ================  ================  ================
func setup     +5.3 ps           +252.4 ps         +309.7 ps
func hold      +40.5 ps          +22.3 ps          +6.4 ps
shift setup    +6,991 ps         +7,148 ps         +7,219 ps
capture setup  +6,991 ps         +7,148 ps         +7,219 ps
=============  ================  ================  ================

Setup counts output ports (the TT and FF func figures and the shift and
capture figures are output ports). Hold in shift and capture equals func at
each corner; the worst hold at FF is u_miss.response_data[123] to
u_miss.g_mshr[12].line_q[123]. Other figures: IR drop 0.96% on VDD and 1.0%
on VSS (6.3 mV), wire 443,526 um, power 52.06 mW on the workload, cell area
9,481 um2, die 209.412 x 149.580 um (31,324 um2), core 29,823 um2, 58.17%
utilization, 51,323 cells at synthesis and 67,336 placed, clock skew
38.9 ps, port skew 15.4 ps, clock slew 29.9 ps.

4 Release run
-------------

``signoff run signoff/sapodilla_aqm.toml --release -D
results=build/flow/orfs/results/asap7/sapodilla_aqm/eco_slew --out
build/signoff-release-38`` on the run's build, 16:26 to 16:43 UTC, after
make signoff had written runs/signoff.csv: SIGNOFF PASS. 29 checks pass,
lock 2 of 2 and record 21 of 21 among them (each figure against the value
that run 38 recorded), and frozen, antenna, rebuilt, levels and faults do
not apply.

Two earlier release runs on the same build are not the release reading:

* on eco/6_final.odb, 15:02 to 15:21 UTC, before eco-slew: SIGNOFF FAIL with
  27 checks passing; electrical on the two slew pins, and routing on the
  stale corner-spacing row;
* on eco_slew/6_final.odb, 15:51 to 16:06 UTC (--out
  build/signoff-release-slew), beside the second make signoff: SIGNOFF PASS
  with 29 checks, but its record check read the runs/signoff.csv of run 37,
  since run 38's figures were written at 16:11.

5 Own checks
------------

runs/38_own_checks.txt holds the lines, from make signoff at 76d99dc on the
final database of eco_slew. reset-xcheck, slvt-share (8.29%), hold-ff
(+6.4 ps in func, shift and capture), clock-tree, scan-sim (2,700 bits
through 8 chains) and views-check pass. clk skew is 38.9 ps at SS_aged
(300.4 to 339.3 ps) and 24.6 ps at FF (159.5 to 184.0 ps), against 58.8 ps.
routing-layers fails on 236 of 432 trunk nets (signoff/pending). The same
checks on the ECO's database, inside the first make signoff, gave the same
figures.

6 Before and after
------------------

=======================  =======================  =======================
Item                     Run 37 (63c4689)         Run 38 (76d99dc)
=======================  =======================  =======================
RTL                      044f926                  6fcd039
Threads                  8                        14
Routing markers          1 corner spacing on M4   none
Slew                     met                      met after eco-slew
                                                  (2 pins over before)
func setup at SS_aged    +6.0 ps                  +5.3 ps
func hold at FF          +1.2 ps                  +6.4 ps
make hold-ff             +1.2 / +1.0 ps           +6.4 / +6.4 ps
clk skew SS_aged / FF    45.2 / 26.8 ps           38.9 / 24.6 ps
routing-layers           245 of 410               236 of 432
ECO hold buffers         2,399 + 851 + 368        2,419 + 1,046 + 511
Cells placed             66,708                   67,336
Sign-off                 FAIL                     PASS
Release run              FAIL                     PASS
=======================  =======================  =======================

Not checked here: the failing trunk nets of run 38 were not sorted by cause.
The route-stage database was also read by a trial search for trunk conflicts
with the router's patches and a corner gap under 40 nm (not committed); it
marked 192 trunk nets, mostly in corner configurations that the sign-off
does not mark, and was not used.
