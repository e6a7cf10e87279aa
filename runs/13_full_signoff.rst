Run 13: make signoff from an empty build folder
===============================================

Run 13 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on a fresh
checkout of commit eba9578, on a new machine with an empty build folder. One
make call ran synthesis with scan, floorplan, placement, the clock tree,
global and detailed routing, fill and GDS, the scripted ECO, the hand-off
views, ``signoff run`` on the ECO's final database in every mode at SS_aged,
TT and FF, and the own checks. It took 219 minutes on 8 threads. The RTL is
the frozen RTL of cd7a7b4.

1 Flow
------

Every stage repeated run 11 to the figure, so the flow is repeatable at a
fixed thread count. The figures are given in the following table.

=========================  ============================================
Stage                      Run 13
=========================  ============================================
cells at synthesis         51,498
placement repair           setup -7.2 ps, TNS -0.10 ns
clock tree                 setup -25.6 ps at SS_aged, hold +0.3 ps at FF
global route               0 overflow, setup -55.8 ps after repair
detailed route             1 violation, 63 minutes, 25.6 GB peak
ECO                        setup -52.1 ps (32), hold +12.9 ps, 30 slew
=========================  ============================================

The ECO repaired as in run 11: 30 buffers on 40 nets for slew, 19 outputs
given a BUFx16f driver and a repeater, 125 cells resized and 112 pin swaps for
setup (-11.4 ps estimated), and 276 hold buffers. Its detailed routing left
one violation, the M4 marker that the flow's routing leaves too::

    eco: before  setup WNS   -52.1 ps (17), hold WNS     5.7 ps (0), 185 slew, 0 capacitance
    eco: after   setup WNS   -52.1 ps (32), hold WNS    12.9 ps (0), 30 slew, 0 capacitance

2 Sign-off
----------

The command gave SIGNOFF OPEN with 25 checks passed::

    SIGNOFF OPEN sapodilla_aqm (not signed off): 25 passed; open: routing, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that did not pass are listed in the following table.

============  ==============================================================
Check         Items that failed
============  ==============================================================
slack         setup func/SS_aged -52.1 ps, 32 of 19,834 endpoints, 0.48 ns in all
electrical    slew in every mode: 30 pins at SS_aged, 4 at TT, 8 at FF
              (worst u_law.u_increment.rec_e3[5] D, 166 ps)
routing       one M4 spacing marker between u_policy.u_macro and
              tag_rdata[0] at (39.869, 44.184) um
============  ==============================================================

Every failing item matched its row in signoff/pending. The slack at every
mode and corner is given in the following table (ps).

=======  ========  ========  ========  ========  ========  ========
Mode     SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
=======  ========  ========  ========  ========  ========  ========
func     -52.1     +33.0     +268.1    +20.9     +310.4    +0.9
shift    +7,045    +33.0     +7,184    +20.9     +7,248    +0.9
capture  +7,045    +33.0     +7,184    +20.9     +7,248    +0.9
=======  ========  ========  ========  ========  ========  ========

Other figures of the run are given in the following table.

=========================  ==================================================
Figure                     Value
=========================  ==================================================
die                        209.790 x 149.850 um, 31,437 um2
core                       205.686 x 145.530 um, 29,933 um2
utilization (routed)       56.86%
placed cells               63,365 (46,937 logic cells, buffers and ties aside)
wire                       431,192 um, 701,532 vias
IR drop                    VDD 1.14% (7.16 mV), VSS 1.06% (6.68 mV), both at
                           u_tag.u_macro
power at SS_aged           51.69 mW on the workload
DRC                        0 judged markers (deck on 63 of 315 windows);
                           55,438 markers in 16 rules that stock blocks break
antenna                    not applicable (the kit has no antenna rules)
LVS                        passes (0 opens of 63,597 nets, 0 shorts)
=========================  ==================================================

3 Own checks
------------

The own checks ran on the ECO's final database in the same make call
(excerpts in runs/13_own_checks.txt). reset-xcheck, slvt-share (8.48% SLVT)
and scan-sim (2,686 bits through 8 chains) pass. Hold at FF with the 3% clock
derate passes in func (+0.9 ps) and misses by 0.3 ps in shift and capture at
u_miss.response_data[81], an input port path. clock-tree gives clk skew
65.2 ps at SS_aged against 58.8 ps (45.1 ps at FF), with insertion delay
352.6 ps. routing-layers finds 325 of 433 clock nets above the leaves with
metal below M6 away from their pins, and no M7 shape on a reserved track.

4 Causes of the misses
----------------------

**Setup.** The worst path runs from factor_e2[12] through the 32x16 product
of u_estimate, the clamp and the select into rec_e3[5]. Its last gate,
AO222x2 _67814_, drives 22.8 fF (142 ps slew, 66.8 ps of delay and 31.6 ps of
wire). On the clock tree database both halves of the Newton step miss:
rec_e3 takes -22.4 ps from its inputs and drop_next_e4 -36.9 ps from
rec_e3, whose 16 bits feed every partial-product row of u_increment. Moving
rec_e3 toward its drivers would therefore move the miss into stage E4. Both
stages need less logic, for example the clamp and select moved out of E3,
which is an RTL change.

**Slew.** The 30 pins at SS_aged are the D pins of the Newton-step setup
misses, whose nets the ECO keeps out of the slew repair, because buffers on
them cost 29 ps of setup in run 10.

**Clock trunk layers.** The global router keeps the clock nets above the
leaves on M6 and M7. At global route, 410 of 433 have no guide below M6 away
from a pin. The detailed router then puts 3,933 shapes of 328 of these nets
on M2 to M5 away from their pins (2,903 of them on M5, short vertical runs
between M6 tracks), measured on the flow's 5_route.odb. In 85 nets every such
shape lies within 1 um of a pin, and in 58 nets one lies more than 5 um from
every pin. The ECO routes every wire again and ends at 325 nets. The flow
has no per-net layer limit for the detailed router, so a fix needs the clock
trunk routed before the signal nets, or a detailed route held to M6 and M7
for those nets.

**Clock skew.** The registers alone spread 54.8 ps at SS_aged (297.7 to
352.5 ps on the flow's final database). The SRAMs u_way0, u_way1 and u_way2
arrive at 287.2, 291.8 and 293.6 ps, up to 10.5 ps before the earliest
register, because their clock pins hang one level above the leaves. Their
read paths have over 450 ps of slack, so they can be clocked later.

**Hold in shift and capture.** The ECO repairs hold at FF in the functional
mode with 15 ps of margin and no clock derate. With the 3% derate the input
path to u_miss.response_data[81] keeps +0.9 ps in func and reads 1.2 ps less
in shift and capture. The cause of that difference between the modes was not
traced.

**M4 marker.** The detailed router leaves the same marker at the pin
tag_rdata[0] of u_policy.u_macro in the flow and in the ECO.

5 Not checked
-------------

The DRC deck ran on 63 of 315 windows, as the command draws them. The own
checks' bad inputs were not run again. Of the hand-off views, only the LEF was
read back (flow/check_abstract.tcl).
