Run 39: clock port buffers and clock transition repair in the clock tree stage
==============================================================================

Run 39 lays out the RTL of 6fcd039 again, with two changes to the clock tree
stage, and reads every clock pin against the specification's 75 ps with the
new own check make clock-slew. It pins 14 threads, as run 38 did.

The sign-off command reads clock pins against the 100 ps data limit only.
A rebuild of commit 964f4ed, read against the SDC's 75 ps on clock paths,
had two pins over the limit at SS_aged in func, shift and capture:
u_miss.u_request_queue.u_data_gate.u_cell/CLK at 83.97 ps and
clkbuf_0_clk/A at 82.15 ps. No project script read clock pins against
75 ps before this run.

1 Cause
-------

make cts in a fresh clone of 964f4ed, with an empty build folder from
11:10 UTC, gave the same clock tree stage as run 38 (WNS -36.9 ps before
repair and +17.6 ps after, 2,661 + 38 hold buffers). Its database, read
with the stage's own estimate (M6 and M7 wire on clock nets) at SS_aged:

::

     94.1 clkbuf_0_clk/A                 clk port net, 2 loads, 46.4 x 60.0 um
     89.8 delaybuf_9_clk/A               clk port net
     80.4 u_miss.u_request_queue.u_data_gate.u_cell/CLK   clknet_leaf_11_clk, 5 loads, 101.4 x 58.6 um
     71.0 u_miss.u_event_buffer.g_entry[2].u_gate.u_cell/CLK  clknet_leaf_11_clk
     63.3 clkbuf_4_10_0_hclk/A           clknet_0_hclk, BUFx8 driving 16 BUFx12

The SDC drives every input with a BUFx4. The tree builder hangs its root
buffers on the clk port net, and clkbuf_0_clk stood at (150.6, 89.4) um,
106 um from the pin at (104.2, 149.3) um. clknet_leaf_11_clk gathers three
clock gates, two at (100.8, 109.5) um and u_data_gate at (202.2, 51.0) um,
on one BUFx8 at (135.1, 90.2) um. The tree builder sizes its nets against
the 100 ps data limit.

2 Fix
-----

flow/post_cts.tcl (c13ed1a):

* Each clock port drives a BUFx12 placed 4 um inside its pin, which drives
  the roots.
* After the tree's own edits and before the stage's timing repair, a clock
  pin above 60 ps in the stage's estimate gets its driver raised to BUFx12,
  and where that is not enough, its loads over 60 ps get a BUFx12 halfway
  between the driver and their centre. Three passes at most, and the stage
  stops if a pin is still over.

The first make signoff at c13ed1a stopped in the trunk session: the global
router's third extra iteration crashed in the timer (SIGSEGV in
enqueueRefPinInputDelays). The session read the stage's whole SDC, whose
port budgets name u_miss.g_mshr[11].line_q[123] as reference register, and
the scratch block had removed that register. The session now reads only the
clock definitions (1b54aa0). The clock tree stage was not run again.

The clock tree stage with the fix:

::

    post_cts: clk drives clock_port38874 at (104.2, 145.3) um
    post_cts: hclk drives clock_port38875 at (2.6, 145.3) um
    post_cts: pass 1, clknet_0_hclk 62.8 ps, clkbuf_0_hclk from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
    post_cts: pass 1, clknet_leaf_11_clk 80.4 ps, clkbuf_leaf_11_clk from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
    post_cts: pass 2, clknet_leaf_11_clk 66.0 ps, 1 loads on clock_slew38956 at (168.7, 70.6) um
    post_cts: WNS -37.8 ps before repair
    post_cts: WNS 20.1 ps, hold WNS 14.5 ps after repair

3 Stages
--------

The stages up to placement repair come from the clone of 964f4ed
(11:10 UTC), whose inputs to them equal those of c13ed1a. ``make cts
NUM_CORES=14`` with the fix ran at 11:49 UTC on the files that c13ed1a
commits. ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` at c13ed1a
(12:04 UTC) found the clock tree stage up to date and started at global
route; after the crash it ran again from global route at 1b54aa0
(12:31 UTC), and from eco-slew at 2b1e65a (15:29 UTC).

=================================  ==========================================
Stage                              Figures
=================================  ==========================================
clock tree                         WNS -37.8 ps before repair, +20.1 ps
                                   after; 2,698 + 20 hold buffers; at most
                                   56.9 ps on a clock pin in the estimate
trunk session                      435 trunk nets of 1,604 clock nets,
                                   routed in 1,180 s and FIXED
global route                       setup WNS +20.3 ps, 0 overflow; 38 hold
                                   buffers; 15 trunk wires encoded again
route stage detailed route         1 h 14 min, 58 iterations, 0 markers at
                                   the end (1 to 7 from the 20th iteration
                                   on, _03817_ against the FIXED trunk wire
                                   of u_miss.g_mshr[0].field_clock on M2)
route stage trunk repair           1 net: u_miss.g_mshr[0].field_clock
                                   short to _03817_, _03827_ and _33976_,
                                   routed again
ECO                                hold buffers 2,419 + 895 in the slow
                                   role, 200 in the fast role (FF hold
                                   -6.4 to +10.0 ps with the derate);
                                   62,373 signal wires routed again in
                                   2,590 s, 434 FIXED trunk wires kept;
                                   repair session found no short
eco_vt                             setup WNS -5.4 to +6.4 ps, 7 cells
                                   swapped, among them the driver of the
                                   one slew pin left (hold46289 to LVT,
                                   120.2 to 99.0 ps); 0 slew pins
eco-slew                           no pin over the limit; the stage
                                   stopped on a top-level return after
                                   writing the unchanged database, and
                                   make signoff ran again from eco-slew at
                                   2b1e65a, which ends the session with
                                   exit (15:29 UTC)
=================================  ==========================================

4 Clock transition
------------------

make clock-slew on the route stage's final database (base/6_final.odb) at
937965f passes in all nine sessions (func, shift and capture at SS_aged, TT
and FF). It traces 13,430 pins on the clk network (9,459 sinks) and 166 on
hclk (115 sinks).

=========  ==========  ==========
Corner     clk         hclk
=========  ==========  ==========
SS_aged    54.9 ps     47.7 ps
TT         43.7 ps     37.4 ps
FF         42.0 ps     34.8 ps
=========  ==========  ==========

The worst pin at SS_aged is
clkbuf_4_5_0_u_miss.u_request_queue.g_buffer[1].buffer_clock/A. The pins of
section 1 on the same database at SS_aged (func): clkbuf_0_clk/A 45.7 ps,
u_miss.u_request_queue.u_data_gate.u_cell/CLK 31.1 ps, delaybuf_9_clk/A
32.4 ps, clock_port38874/A 18.0 ps, clock_slew38956/A 40.6 ps.

The first make clock-slew on that database stopped with STA-2204: the trace
met the outputs of the tree builder's dummy loads, which drive no net. The
check skips them since 937965f. With tests/cases/clock_slew_tight_limit.env
(20 ps) on the same database it fails in all nine sessions, as it must:

::

    check_clock_slew func SS_aged FAIL: 7653 clock pins over 20.0 ps, worst clkbuf_4_5_0_u_miss.u_request_queue.g_buffer[1].buffer_clock/A 54.9 ps
    check_clock_slew func TT FAIL: 1207 clock pins over 20.0 ps, worst clkbuf_leaf_130_clk_regs/A 43.7 ps
    check_clock_slew func FF FAIL: 582 clock pins over 20.0 ps, worst clkbuf_leaf_130_clk_regs/A 42.0 ps

5 Sign-off
----------

``signoff run signoff/sapodilla_aqm.toml -D
results=build/flow/orfs/results/asap7/sapodilla_aqm/eco --out
build/signoff-eco39`` on the ECO's database, 15:29 to 15:43 UTC, beside
make signoff's eco-slew stage: SIGNOFF PASS. 29 checks pass, record 21 of
21 among them (against run 38's figures), and frozen, antenna, rebuilt,
levels and faults do not apply. Routing has 0 violations. The worst data
slew is _68725_/A1 at 98.99 ps (limit 100 ps). Gate-level simulation passes
24 of 24.

=============  ================  ================  ================
Worst slack    SS_aged           TT                FF
=============  ================  ================  ================
func setup     +6.4 ps           +251.0 ps         +308.0 ps
func hold      +32.7 ps          +18.2 ps          +2.8 ps
shift setup    +6,993 ps         +7,149 ps         +7,221 ps
capture setup  +6,993 ps         +7,149 ps         +7,221 ps
=============  ================  ================  ================

Hold in shift and capture equals func at each corner. Other figures: IR
drop 1.0% (6.3 mV), power 52.07 mW on the workload, wire 441,774 um, die
209.412 x 149.580 um (31,324 um2), 58.14% utilization, 51,323 cells at
synthesis and 67,220 placed, clock skew 41.8 ps, port skew 16.3 ps, clock
slew at TT 30.1 ps.

make signoff from eco-slew at 2b1e65a then built the views and ran the
sign-off on eco_slew/6_final.odb (ending at 15:55 UTC): SIGNOFF PASS, 28
checks pass, and frozen, antenna, rebuilt, levels, faults and record do not
apply. Its figures equal those above; only the RTL simulation time differs.
No release run was made on run 39.

6 Own checks
------------

runs/39_own_checks.txt holds the lines, from make signoff at 2b1e65a on
eco_slew/6_final.odb. reset-xcheck, slvt-share (8.31%), hold-ff (+2.8 ps in
func, +1.6 ps in shift and capture), clock-tree, clock-slew, scan-sim and
views-check pass. clk skew is 41.8 ps at SS_aged (298.8 to 340.5 ps) and
24.3 ps at FF, against 58.8 ps. routing-layers fails on 242 of 435 trunk
nets, among them the new clock_port and clock_slew nets (signoff/pending).

make clock-slew on eco/6_final.odb, before make signoff reached it, read
54.9 ps on clk and 47.9 ps on hclk at SS_aged, 44.0 and 37.6 ps at TT and
42.2 and 34.9 ps at FF, and at SS_aged (func) 46.1 ps at clkbuf_0_clk/A and
30.6 ps at u_miss.u_request_queue.u_data_gate.u_cell/CLK.

7 Before and after
------------------

=======================  =======================  =======================
Item                     Run 38 (76d99dc)         Run 39 (2b1e65a)
=======================  =======================  =======================
Clock ports              SDC's BUFx4 drives the   BUFx12 4 um inside
                         roots                    each pin
clkbuf_0_clk/A SS_aged   82.15 ps (rebuild of     46.1 ps
                         964f4ed)
u_data_gate/CLK SS_aged  83.97 ps (same)          30.6 ps
Worst clock pin SS_aged  not read                 54.9 ps
func setup at SS_aged    +5.3 ps                  +6.4 ps
func hold at FF          +6.4 ps                  +2.8 ps
make hold-ff             +6.4 / +6.4 ps           +2.8 / +1.6 ps
clk skew SS_aged / FF    38.9 / 24.6 ps           41.8 / 24.3 ps
clk insertion SS_aged    339.3 ps                 340.5 ps
routing-layers           236 of 432               242 of 435
ECO hold buffers         2,419 + 1,046 + 511      2,419 + 895 + 200
Cells placed             67,336                   67,220
Sign-off                 PASS                     PASS
=======================  =======================  =======================

Not checked here: the ECO's database was not read by make clock-slew in
run 38, and release 1.1 keeps the two pins over 75 ps (README, Known
issues). The hold margin at FF is 3.6 ps lower than in run 38, and hold-ff
in shift and capture reads +1.6 ps; what took it down was not traced.
