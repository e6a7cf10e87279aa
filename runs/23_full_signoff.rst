Run 23: make signoff at bdaa8dc
===============================

Run 23 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit bdaa8dc with an empty build folder, started at 20:59 UTC on a
new machine of the same kind. bdaa8dc differs from 158ef01, the commit of run
22, in records and documents only, and run 22's build was lost with its
machine before its own checks had ended. The make call ended at 01:00 UTC
(4 h 01 min). It was paused for 22 min 25 s in its ECO (22:44 to 23:07 UTC,
by SIGSTOP and SIGCONT of its process group) while the trial of run 24 used
the memory, so the ECO's elapsed time includes the pause. ``signoff run
--release`` on the ECO's database followed (section 4).

1 Stages
--------

The stage figures are from the run's log (SS_aged, estimates up to the routed
database). Every figure that run 22 recorded is repeated exactly, as the
flow is pinned to eight threads.

=====================================  ==========================================
Stage                                  Run 23
=====================================  ==========================================
Cells at synthesis with scan           51,524 (9,611 flops, 7 macros)
Place repair (timing_report)           WNS -1.5 ps, TNS -3.5 ps
Tree, leaf buffers moved               45
Tree, rec_e3 skew buffer               BUFx4 on 12 leaf nets (-36.9 to -8.0 ps)
Tree, WNS before and after repair      -35.9 ps, +20.5 ps (hold +13.5 ps)
Tree, hold at FF with the clock derate +4.5 ps
Global route, WNS before and after     -120.9 ps, +20.0 ps (0 overflow)
Clock nets above leaves below M6 (GR)  25 of 398
Detailed route                         58 min, 0 violations
Routed, before the ECO (extracted)     setup +25.7 ps, hold -4.2 ps (4), 71 slew
ECO repair                             362 slew buffers in 238 nets, 37 resized,
                                       2,386 hold buffers (17 ps margin),
                                       11,548 nets changed, 60,581 wires routed
ECO, after its full route              setup -0.4 ps (3), hold +10.4 ps, 18 slew
=====================================  ==========================================

2 Sign-off
----------

``signoff run`` of make signoff gives SIGNOFF OPEN: 26 checks pass, slack and
electrical are open under their signoff/pending rows, and nothing fails.

=============  ========  =====================================================
Check          Result    Detail
=============  ========  =====================================================
slack          OPEN      setup func SS_aged -0.4 ps on 3 of 19,930 endpoints,
                         u_miss.u_event_buffer.issued[11] into
                         u_miss.mshr_inflight[5][2], [2][2] and [2][1]
electrical     OPEN      slew: 18 pins at SS_aged, 2 at TT and 2 at FF in each
                         mode; worst cm_req_queue[2] 202.6 ps and
                         cm_req_queue[6] 183.9 ps at SS_aged
drc            PASS      63 of 315 windows, 0 markers outside the 16 rules that
                         stock blocks break
clocks         PASS      24 of 24
routing        PASS      6 of 6, 0 router violations
ir             PASS      VDD 0.95% (6.01 mV at u_policy.u_macro), VSS 1.00%
                         (6.3 mV at u_tag.u_macro)
lvs, gatesim   PASS      gatesim 24 of 24
bench, equiv   PASS      2.0 cycles a verdict, hit latency 6 cycles
mutants        PASS      29 of 30 and 19 of 20 (survivors 18 and 104)
power          PASS      52.04 mW on the workload
record         N/A       19 figures written to runs/signoff.csv
=============  ========  =====================================================

Worst slack of each mode and corner (the signoff command's figures):

=======  ===============  ===============  ===============
Mode     SS_aged          TT               FF
=======  ===============  ===============  ===============
func     -0.4 / +37.2     +249.2 / +19.6   +309.3 / +1.0
shift    +7103 / +37.2    +7217 / +19.6    +7269 / +1.0
capture  +7103 / +37.2    +7217 / +19.6    +7269 / +1.0
=======  ===============  ===============  ===============

(setup / hold in ps.) Cells placed 65,891 (fill aside), cell area 9,383 um2,
utilization 57.63%, wire 456,329 um, 723,874 vias, die 209.790 x 149.850 um
(31,437 um2).

3 Own checks and views
----------------------

The excerpts are in runs/23_own_checks.txt.

==============  ========  ====================================================
Check           Result    Detail
==============  ========  ====================================================
reset-xcheck    PASS
slvt-share      PASS      8.51% SLVT (limit 28%)
hold-ff         PASS      +1.0 ps in func, shift and capture
routing-layers  FAIL      307 of 412 clock nets above the leaves carry metal
                          below M6 away from their pins (25 of 398 at global
                          route); 0 M7 shapes on reserved tracks
clock-tree      FAIL      clk skew 87.7 ps at SS_aged against 58.8 ps (288.8
                          to 376.5 ps, latest u_miss.g_mshr[0].line_q[28]);
                          54.7 ps at FF; hclk 3.3 ps
scan-sim        PASS      2,700 bits through 8 chains
views-check     FAIL      GDS and abstract read back; the SS_aged model is
                          within tolerance on 22 of 22 figures; the FF model
                          misses on 4 scan-output figures, up to 8.13 ps
                          against 7.38 ps (scan_core output_late)
==============  ========  ====================================================

Insertion delay, latest sink: clk 376.5 ps at SS_aged and 214.3 ps at FF, hclk
96.3 ps and 51.3 ps. The mean clk arrival is 320.7 ps at SS_aged, 220.2 ps at
TT and 175.2 ps at FF (signoff's clock figures).

The clock transition misses of run 20 stay away, but skew at SS_aged is
worse than run 20's 82.2 ps. The earliest sink is now an ordinary register of
u_miss.response_data and the latest an MSHR line register, so moving the
leaf buffers to their registers narrowed the transitions and left the spread
between branches.

4 Release run
-------------

``signoff run signoff/sapodilla_aqm.toml --release -D
results=build/flow/orfs/results/asap7/sapodilla_aqm/eco --out
build/signoff-release`` on the ECO's database, started at 01:00 UTC after the
make call, gives SIGNOFF FAIL: 27 checks pass, and slack and electrical fail
with the same figures as in section 2, since the release bars allow nothing
open. record passes (21 of 21 items against runs/signoff.csv of this run).
The run was paused for about 8 min (01:02 to 01:10 UTC, SIGSTOP and SIGCONT
of its processes) while the trial of run 24 was near the machine's memory,
and no check reported a time-out.

5 Not run
---------

- The incremental ECO and the ECO changes after bdaa8dc are not part of this
  run; they were tried on copies of its routed database (run 24).
