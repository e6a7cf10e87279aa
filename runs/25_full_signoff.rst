Run 25: make signoff with the estimated ECO repair
==================================================

Run 25 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder, started at 02:56 UTC from commit 99775dd.
At 03:47 UTC, while its route stage ran and before its ECO stage began, the
clone was fast-forwarded to f59dd40, which changes flow/eco.tcl,
flow/eco_vt.tcl and comments (section 1). The ECO stage is the only stage
with either file among its inputs (``--inputs`` of each stage in the
Makefile), so the build is the one that a clean checkout of f59dd40 gives.
Its routed database before the ECO (base/5_route.odb) is byte for byte that
of run 23 (cmp), and its global and detailed route metrics equal run 23's.
The make call ended at 06:49 UTC (3 h 53 min). ``signoff run --release`` on
the ECO's database followed (section 4).

1 Causes and changes in the ECO
-------------------------------

The trial of run 24 (runs/24_incremental_eco_port_repeaters.rst) left 12 slew
pins, which were then read with ``signoff run --only slack,electrical`` on its
ECO database: setup +6.3 ps and hold +2.1 ps, and 12 pins at SS_aged in
every mode, 102.1 to 118.0 ps, all inside the block (worst place30797/A). The
pins lie on 6 nets, each driven by a BUFx2 repeater that the ECO's slew
repair had added (wire42502, wire42514, wire42519, wire42534, wire42627),
over 45 to 73 um of wire.

The ECO session of run 24 was repeated up to the route with its slews
printed after each step (the same input and code, NUM_CORES=4):

- After repair_design these pins read 11.2 to 27.2 ps, and they kept those
  values through the hold repair and legalization. The session holds the
  SPEF of the routed database only, and a net that the repair creates has no
  parasitics in it, so the repair sized its own repeaters on nets without
  wire. Setup read 18.0 ps before the route, and 0.2 ps after it.
- With ``estimate_parasitics -placement`` before the SPEF is read, the
  session's figures before repair stay the same (setup 25.7 ps, hold -4.2 ps,
  71 slew), and repair_design sizes these repeaters BUFx6f and BUFx12f instead
  of BUFx2.
- Legalization then moves repeaters that the repair put over an SRAM to its
  edge, wire42627 by 17.7 um, wire42514 by 10.8 um and wire42502 by 8.3 um,
  and the resizer does not estimate the moved cells' nets again. Placement
  estimates of every net after legalization read setup -5.9 ps, hold -7.7 ps
  on 16 endpoints and 17 slew pins.

On the routed and extracted database of run 24, placement estimates read 88
to 126 ps on the 12 pins against 102 to 118 ps extracted, and 24 slew pins
in all against 12.

Changes (f59dd40):

1. flow/eco.tcl makes placement estimates before it reads the SPEF, so that
   every routed net keeps its extracted parasitics and the resizer estimates
   each net that it touches.
2. After the first legalization, every net is estimated from the legalized
   placement, and the slew repair and the hold repair run once more before a
   second legalization.
3. flow/eco_vt.tcl, after the route, swaps the driver of each pin over the
   slew limit to the next faster flavour (R to L to SL), and the driver of
   its first input where the driver has none left. On run 24's database this
   took the 12 pins to 4 with 6 cells swapped, the last 4 at 100.7 to
   103.1 ps. In run 25 no pin was over the limit and nothing was swapped.

2 Stages
--------

The stage figures up to the routed database are those of run 23. Figures are
from the run's log (SS_aged; estimates up to the routed database).

=====================================  ==========================================
Stage                                  Run 25
=====================================  ==========================================
Cells at synthesis with scan           51,524 (9,611 flops, 7 macros)
Place repair (timing_report)           WNS -1.5 ps, TNS -3.5 ps
Tree, WNS before and after repair      -35.9 ps, +20.5 ps (hold +13.5 ps)
Global route, WNS before and after     -120.9 ps, +20.0 ps (0 overflow)
Detailed route                         03:33 to 04:39 UTC, 0 violations
Routed, before the ECO (extracted)     setup +25.7 ps, hold -4.2 ps (4), 71 slew
ECO slew repair (routed SPEF,          368 buffers in 238 nets, 37 resized;
placement estimates for touched nets)  60 port repeaters on 18 outputs
ECO hold repair                        2,642 endpoints, 2,356 hold buffers
After legalization, touched nets       setup +25.7 ps, hold +17.0 ps, 0 slew
estimated
Every net estimated                    setup -5.9 ps (1), hold -7.7 ps (16),
                                       17 slew
Second slew and hold repair            146 buffers in 86 nets, 11 resized;
                                       924 endpoints, 962 hold buffers
After it, every net estimated          setup -5.9 ps (1), hold +16.6 ps, 2 slew
Nets changed, route                    15,247; full route, 63,228 wires,
                                       3,883 s, 0 violations
ECO, after its route (extracted)       setup +10.0 ps, hold +15.5 ps, 0 slew
Flavour swaps (eco_vt.tcl)             none: setup over 5 ps, no slew pin
=====================================  ==========================================

The ECO's own view times func with the scan ports free, at SS_aged and FF,
without the fast corner's clock derate.

3 Sign-off
----------

``signoff run`` of make signoff (build/signoff-full, before the pending rows
were changed) gives SIGNOFF FAIL with 26 checks passing. slack and electrical
fail only on their pending rows: nothing fails under
``sapodilla_aqm:slack:setup/func/SS_aged`` and ``sapodilla_aqm:electrical:slew/*``,
and the command asks for the rows to be removed. Every other item of both
checks passes. The two rows are removed in ca45738 after this run.

=============  ========  =====================================================
Check          Result    Detail
=============  ========  =====================================================
slack          FAIL      72 of 73 items pass; the 73rd is the stale pending
                         row. setup func SS_aged +10.0 ps
electrical     FAIL      19 of 20 items pass; the 20th is the stale pending
                         row. 0 slew pins in every mode and corner, worst
                         clkbuf_leaf_10_clk/A 93.6 ps at SS_aged
drc            PASS      63 of 315 windows, 0 markers outside the 16 rules that
                         stock blocks break
clocks         PASS      24 of 24; clock slew 50.4 ps at TT
routing        PASS      6 of 6, 0 router violations
ir             PASS      VDD 0.95% (6.01 mV at u_policy.u_macro), VSS 1.00%
                         (6.3 mV at u_tag.u_macro)
lvs, gatesim   PASS      gatesim 24 of 24
bench, equiv   PASS      2.0 cycles a verdict, hit latency 6 cycles
mutants        PASS      29 of 30 and 19 of 20 (survivors 18 and 104)
power          PASS      52.13 mW on the workload
record         N/A       19 figures written to runs/signoff.csv
=============  ========  =====================================================

Worst slack of each mode and corner (the signoff command's figures, setup /
hold in ps):

=======  ===============  ===============  ===============
Mode     SS_aged          TT               FF
=======  ===============  ===============  ===============
func     +10.0 / +41.6    +240.5 / +24.0   +316.0 / +4.5
shift    +7105 / +41.6    +7218 / +24.0    +7270 / +4.5
capture  +7105 / +41.6    +7218 / +24.0    +7270 / +4.5
=======  ===============  ===============  ===============

Cells placed 67,023 (fill aside), cell area 9,487 um2, utilization 57.98%,
wire 458,004 um, 729,978 vias, die 209.790 x 149.850 um (31,437 um2).

4 Own checks and views
----------------------

The excerpts are in runs/25_own_checks.txt, and the model comparison in
runs/25_timing_models.txt.

==============  ========  ====================================================
Check           Result    Detail
==============  ========  ====================================================
reset-xcheck    PASS
slvt-share      PASS      8.34% SLVT (limit 28%)
hold-ff         PASS      +4.5 ps in func, shift and capture
routing-layers  FAIL      305 of 412 clock nets above the leaves carry metal
                          below M6 away from their pins; 0 M7 shapes on
                          reserved tracks
clock-tree      FAIL      clk skew 85.8 ps at SS_aged against 58.8 ps (291.0
                          to 376.7 ps, latest u_miss.g_mshr[0].line_q[28]);
                          54.2 ps at FF; hclk 3.4 ps
scan-sim        PASS      2,700 bits through 8 chains
views-check     PASS      GDS and abstract read back; both timing models
                          within tolerance on 22 of 22 figures
==============  ========  ====================================================

The FF model's scan outputs, which missed by up to 8.13 ps in run 23, are
now within 1.7 ps of the block: the ECO's repeater chains end each scan_out
wire at a BUFx12f near its pin, where run 23 drove 115 to 138 um of wire
across the SRAM row.

Insertion delay, latest sink: clk 376.7 ps at SS_aged and 214.9 ps at FF, hclk
96.2 ps and 51.4 ps. The mean clk arrival is 321.3 ps at SS_aged, 220.6 ps at
TT and 175.5 ps at FF (signoff's clock figures).

Views (build/views, bytes): sapodilla_aqm.gds 128,405,324; .lef 99,442,166;
.v 7,937,220; .pg.v 33,288,804; .spef 123,247,347; _SS_aged.lib 390,582 and
_early.lib 390,588; _FF.lib 389,087 and _early.lib 389,093; SDC func
252,294, shift 240,535, capture 240,539.

5 Release run
-------------

``signoff run signoff/sapodilla_aqm.toml --release -D
results=build/flow/orfs/results/asap7/sapodilla_aqm/eco --out
build/signoff-release`` on the ECO's database, in the run's clone at
ca45738 (the pending rows of slack and electrical removed, runs/signoff.csv of
this run), started at 06:49 UTC and gave SIGNOFF PASS after 20 min: 29 checks
pass, among them slack, electrical and record (21 of 21 items against
runs/signoff.csv), and frozen, antenna, rebuilt, levels and faults do not
apply. The incremental ECO trial of run 26 ran beside it on the same
machine.

6 Clock trunk layers: cause
---------------------------

The own check's shapes were read on run 23's ECO database (the same flow
apart from section 1) with the check's own rule: 3,554 metal boxes below M6
away from the pins of 307 trunk nets. 2,214 are the lower boxes of vias (M5
1,672, M4 489), and the wires are 874 on M5 (468 um), 317 on M4 (247 um),
102 on M3 and 47 on M2. Most are short: net clk runs along M6 at y 123.456 um
and drops to a 0.312 um piece of M4 every 2.688 um.

The supply grid has M9 straps every 1.344 um (VDD and VSS in turn), joined
to the M2 rails by a via stack at every rail that a strap crosses (every
0.54 um along each strap). Each stack has an M6 landing box of 0.082 x
0.054 um centred on the rail. With the M6 width and spacing of 0.032 um, an
M6 wire whose centre lies within about 0.075 um of a rail cannot pass a
strap, and a horizontal trunk crosses both kinds of strap, so it must keep
to the middle of a row or leave M6 at each stack. 764 of the 1,191 M4 and M5
wires (64%) are centred within 0.2 um of a strap's centre, against 30% if
they lay anywhere. Non-default rules are not the cause: 206 of the 307 nets
carry none.

A fix belongs to the grid or to the trunk's tracks: fewer stacks (straps
joined to the rails through an intermediate layer), or trunk wires held to
the middle of each row. Neither was run. The attempts so far are run 13
(layer range) and run 18 (trunk routed first); this reading of the cause is
not an attempt, and a third attempt is still to be made.

7 Not run
---------

- A clean checkout of f59dd40 was not built again from an empty folder: the
  stages before the ECO come from 99775dd, whose inputs to those stages equal
  f59dd40's.
- The second estimated repair adds 962 hold buffers on placement estimates,
  which read hold more pessimistically than extraction; whether fewer would
  do was not tried.
- The skew and the trunk layers were not changed in this run.
