================================
sapodilla-aqm Integration Notes
================================

1 Description
=============

sapodilla-aqm is one flat hard block on ASAP7 with seven SRAM macros, placed
by the chip as a single macro. It is handed over as the views in the
following table, which ``make views`` writes into build/views from the final
database and ``make views-check`` reads back with the tool that the chip flow
uses for each.

===============================  =========  ==========================================
File                             Read by    Content
===============================  =========  ==========================================
sapodilla_aqm.gds                KLayout    Layout, copied from the final GDS
sapodilla_aqm.lef                OpenROAD   Abstract with pins and real obstructions
sapodilla_aqm.v                  OpenSTA    Gate netlist without physical-only cells
sapodilla_aqm.pg.v               ..         Gate netlist with supply connections
sapodilla_aqm.spef               OpenSTA    Extracted parasitics of every signal net
sapodilla_aqm_func.sdc           OpenSTA    Plain SDC of the functional mode
sapodilla_aqm_shift.sdc          ..         Plain SDC of the shift mode
sapodilla_aqm_capture.sdc        ..         Plain SDC of the capture mode
sapodilla_aqm_SS_aged.lib        OpenSTA    Timing model at SS_aged (setup)
sapodilla_aqm_SS_aged_early.lib  ..         Early clock-to-output at SS_aged
sapodilla_aqm_FF.lib             OpenSTA    Timing model at FF (hold)
sapodilla_aqm_FF_early.lib       ..         Early clock-to-output at FF
===============================  =========  ==========================================

The figures in these notes are from the final database of run 13 unless a
table or paragraph names run 20 (commit e7088c8), run 23 (commit bdaa8dc),
run 25 (commit f59dd40) or run 29, the release run (commit 90bd019), whose
views were built and read back by the same targets. The Liberty models,
abstract, netlist and SDC of run 29 equal those of run 25 byte for byte. The power netlist is written but
not read back.

2 Outline and pins
==================

The outline is a rectangle of 209.790 x 149.850 um with its origin at the
lower left corner (0, 0), as the abstract's SIZE and the GDS top cell give
it. The core is inset by 2.052 um east and west and 2.160 um north and south.

Every signal pin is a rectangle of 0.240 x 0.024 um on M4 on the west and
east edges, and 0.024 x 0.240 um on M5 on the north and south edges, abutting
the edge. The pins of one group are spread evenly over a stretch of the edge
and snapped to the 48 nm track grid with a 12 nm offset. The groups are given
in the following table, with the position along the edge measured from the
lower left corner.

=====  =====  ====  =================  ==========  ==========================================
Edge   Layer  Pins  Span (um)          Pitch (um)  Ports, in order
=====  =====  ====  =================  ==========  ==========================================
West   M4     88    y 88.476-147.372   0.672       evt_*, vrd_*
East   M4     285   y 2.412-147.420    0.480       cm_req_*, cm_rsp_*
North  M5     100   x 2.556-100.380    0.960       hclk, hresetn, AHB-Lite
North  M5     2     x 104.412-105.372  0.960       clk, rst_n
North  M5     32    x 109.404-140.412  1.008       time_ns
South  M5     18    x 166.860-206.556  2.304       scan_en, test_mode, scan_in, scan_out
=====  =====  ====  =================  ==========  ==========================================

Pins are given in port order within a group, buses from bit 0. The west
group sits above the SRAM row and the south group east of it. A pitch of
0.528, 0.720, 0.960, 1.008 or 2.352 um occurs where the snap to the track
grid rounds the other way.

3 Routing over the block
========================

Chip signals may cross the block on M7 only, on the reserved tracks. M7 is
vertical with a track pitch of 64 nm and its first track at x 0.016 um. Of
every three tracks the block uses the first two, so the reserved tracks lie
at x = 0.144 + 0.192 k um (1,092 tracks, k = 0 to 1,091). No block shape,
via stack, pin or fill is placed on them (routing-layers check, run 13).

The abstract carries the real shapes of the block as obstructions on every
layer. No M7 obstruction comes within 0.048 um of a reserved track centre
(half the 32 nm minimum width plus the 32 nm minimum spacing), so a
minimum-width wire on that track needs no further clearance. The writer's
default merging would cover these tracks, so the abstract is written without
bloat and is about 96 MB (run 13). M8 carries the block's straps over the
SRAM row and M9 over the whole block.

4 Power
=======

4.1 Supply pins
---------------

VDD and VSS are brought out as pins on M9 and M8, and the chip grid may land
on either. The straps that form the pins are given in the following table.

======  =====  =====  =========  ==============  ===============================================
Supply  Layer  Count  Width      Pitch           Extent
======  =====  =====  =========  ==============  ===============================================
VDD     M9     76     0.48 um    2.688 um        x 4.224-205.824 um, y 2.151-147.730 um
VSS     M9     77     0.48 um    2.688 um        x 2.880-207.168 um, y 2.120-147.699 um
VDD     M8     47     1.6 um     ..              y 8.76-85.96 um, over the SRAM row
VSS     M8     47     1.6 um     ..              y 3.36-80.56 um, over the SRAM row
======  =====  =====  =========  ==============  ===============================================

The M9 straps run north-south over the whole core. The M8 straps run
east-west in pieces over the SRAM row only, because M8 over the standard-cell
rows would cut the M2 rails of the other net off from M9. The chip grid
should connect to every M9 strap.

4.2 IR-drop budget
------------------

The limit is a static drop of 2% of the supply on each rail, 12.6 mV at
0.63 V. The block's own grid uses the part in the following table, as the
static IR analysis of the sign-off gives it.

======  =================  ==========================  =============  ==========
Rail    Drop in the block  Location                    Left for chip  Run
======  =================  ==========================  =============  ==========
VDD     7.02 mV (1.11%)    u_policy.u_macro            5.58 mV        20
VSS     6.68 mV (1.06%)    u_tag.u_macro               5.92 mV        20
======  =================  ==========================  =============  ==========

The chip grid's drop at the block's pins adds to these figures. Where the 2%
limit holds from the chip's supply to the cells, the chip grid may drop at
most the remaining figure at the block's pins. The block figures are
estimates, because the SRAM power rests on the additions of the
Specification, section 10.6, and on the typical-only SRAM Liberty.

5 Clocks
========

clk enters on the north edge at x 104.412 um and hclk at x 2.556 um. The
clocks are independent and no clock is generated inside the block. The
timing models carry the insertion delay of each clock from its pin to the
registers and SRAMs as a clock tree path. The values at each corner are given
in the following table, without derate.

=====  =======  ========  ========  ====================================
Clock  Corner   Earliest  Latest    Source
=====  =======  ========  ========  ====================================
clk    SS_aged  244.8 ps  318.2 ps  sapodilla_aqm_SS_aged.lib, run 13
clk    FF       141.9 ps  191.2 ps  sapodilla_aqm_FF.lib, run 13
hclk   SS_aged  70.8 ps   80.2 ps   sapodilla_aqm_SS_aged.lib, run 13
hclk   FF       40.2 ps   46.0 ps   sapodilla_aqm_FF.lib, run 13
=====  =======  ========  ========  ====================================

The clock tree check of run 13 gives an insertion delay of 352.6 ps for clk
at SS_aged and a skew of 65.2 ps (45.1 ps at FF). In runs 25 and 29 the clk sinks
arrive from 291.0 to 376.7 ps at SS_aged (skew 85.8 ps, mean 321.3 ps) and
from 160.7 to 214.9 ps at FF (54.2 ps, mean 175.5 ps), and the hclk sinks
from 92.9 to 96.2 ps and from 47.9 to 51.4 ps (clock tree check on the ECO's
final database, extracted parasitics, no derate). A chip session that
propagates its clocks takes the clock tree path from the model. A chip SDC
with ideal clocks should set the latency at the block's clock pins to about
the middle of the range, 282 ps for clk and 76 ps for hclk at SS_aged and
167 ps and 43 ps at FF, because the port budgets of section 6 refer to the
register nearest the mean clock arrival.

6 Port timing
=============

6.1 Budgets
-----------

The external delays of the Interface document, section 3.4, are budgets for
the neighbours. An input budget is the time from the capture edge at the
block's mean register arrival to the port, available to the neighbour's
clock-to-output and wire, and an output budget is the time from the port to
the neighbour's register. The minimum delay is 0 ps, so a neighbour must not
change an input before that edge. Each input is driven by a BUFx4_ASAP7_75t_R
and each output drives 5 fF. rst_n is bounded by one clk period with no hold
check, and scan_en and test_mode are static in each mode.

6.2 Timing model against the block
----------------------------------

The timing models were written with write_timing_model from the final
database with extracted parasitics, one corner per session. The drivers of
the ports are left out when the model is written (each data input gets the
slew of its BUFx4 instead), so that the chip's own driver is not counted
twice. The models hold neither the 5% derate on cells and nets nor the 10% on
the SRAMs nor the FF clock derate, which OpenSTA sets aside while writing.

``make check-timing-model`` times the flat block (netlist, SPEF and cell
libraries) and a wrapper around the model with the same port constraints
(zero port delays, no uncertainty, no derate) and compares the worst port of
each interface. The tolerance is the larger of 5 ps and 2% of the block's
figure. The results at SS_aged are given in the following table (ps, run 13).

===========  ============  =======  =======  ======  ========  =======
Interface    Figure        Block    Model    Diff    Derated   Verdict
===========  ============  =======  =======  ======  ========  =======
evt, vrd     setup         172.19   172.77   +0.58   206.72    ok
evt, vrd     hold          170.08   169.61   -0.47   189.01    ok
evt, vrd     clk to out    583.53   583.25   -0.28   612.70    ok
evt, vrd     early out     402.55   420.93   +18.38  382.42    miss
cm           setup         18.54    18.91    +0.37   45.74     ok
cm           hold          174.90   174.44   -0.46   194.65    ok
cm           clk to out    602.50   602.14   -0.36   632.62    ok
cm           early out     371.67   389.56   +17.89  353.09    miss
time_ns      setup         -98.54   -98.47   +0.07   -78.23    ok
time_ns      hold          164.01   163.49   -0.52   183.22    ok
AHB-Lite     setup         220.38   220.48   +0.10   237.78    ok
AHB-Lite     hold          -1.42    -1.85    -0.43   6.73      ok
AHB-Lite     clk to out    364.95   364.26   -0.69   383.19    ok
AHB-Lite     early out     228.56   239.04   +10.48  217.14    miss
scan 0-6     setup         -34.90   -34.67   +0.23   -11.96    ok
scan 0-6     hold          193.03   192.56   -0.47   213.16    ok
scan 0-6     clk to out    873.38   870.55   -2.83   917.05    ok
scan 0-6     early out     430.98   441.64   +10.66  409.43    miss
scan 7       setup         209.62   214.71   +5.09   226.31    miss
scan 7       hold          -172.06  -178.58  -6.52   -155.24   miss
scan 7       clk to out    467.73   463.15   -4.58   491.11    ok
scan 7       early out     443.82   457.54   +13.72  421.63    miss
===========  ============  =======  =======  ======  ========  =======

The results at FF are given in the following table (ps, run 13).

===========  ============  ======  ======  ======  ========  =======
Interface    Figure        Block   Model   Diff    Derated   Verdict
===========  ============  ======  ======  ======  ========  =======
evt, vrd     setup         45.09   45.54   +0.45   67.23     ok
evt, vrd     hold          110.26  110.06  -0.20   125.42    ok
evt, vrd     clk to out    310.29  310.04  -0.25   330.52    ok
evt, vrd     early out     220.89  229.07  +8.18   205.17    miss
cm           setup         -4.21   -3.94   +0.27   15.06     ok
cm           hold          116.27  116.07  -0.20   131.89    ok
cm           clk to out    324.84  324.51  -0.33   345.80    ok
cm           early out     200.77  208.75  +7.98   186.25    miss
time_ns      setup         -73.78  -73.72  +0.06   -58.57    ok
time_ns      hold          112.28  112.08  -0.20   127.34    ok
AHB-Lite     setup         100.47  100.55  +0.08   110.37    ok
AHB-Lite     hold          11.27   11.07   -0.20   16.76     ok
AHB-Lite     clk to out    181.63  181.01  -0.62   192.02    ok
AHB-Lite     early out     118.91  122.84  +3.93   111.73    ok
scan 0-6     setup         -28.05  -27.87  +0.18   -10.59    ok
scan 0-6     hold          114.03  113.83  -0.20   129.77    ok
scan 0-6     clk to out    482.18  478.58  -3.60   511.12    ok
scan 0-6     early out     239.91  240.02  +0.11   223.42    ok
scan 7       setup         112.47  116.89  +4.42   122.92    ok
scan 7       hold          -89.98  -94.54  -4.56   -79.46    ok
scan 7       clk to out    258.28  252.85  -5.43   272.56    miss
scan 7       early out     243.51  247.08  +3.57   230.04    ok
===========  ============  ======  ======  ======  ========  =======

Setup and hold are the margins at the port against the clock pin, which is
what the model's setup and hold arcs hold. The clock-to-output figures are the
latest (clk to out) and earliest (early out) arrival at the port, with 5 fF.
Derated is the block with the derates of the hand-off SDC, and at FF the
clock derate of 8%.

The comparison leads to three rules for the chip.

1. The model's setup and hold arcs are underated. A chip check must use the
   derated figure or add the difference to the model, which is up to 34.0 ps
   on setup and 23.3 ps on hold at SS_aged, and up to 21.7 ps and 15.9 ps at
   FF.
2. write_timing_model gives one clock-to-output arc per pin, taken from the
   latest path, so a hold check in the neighbour would see a late arrival.
   Each corner therefore has a second model, sapodilla_aqm_<corner>_early.lib,
   whose clock-to-output tables are moved by the block's early minus late
   arrival of each port, clock and edge at 5 fF. The chip reads it with
   ``read_liberty -min`` and the main model with ``read_liberty -max``, as
   check-timing-model does. The tables above (run 13) predate the early model
   and show the late arc against the early arrival.
3. The scan chain 7 ports have long wires to their flops, which the model
   lumps into one pin capacitance. It is 5.1 ps pessimistic on setup and
   6.5 ps optimistic on hold at SS_aged, and 5.4 ps optimistic on the
   clock-to-output at FF.

7 Resets
========

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, as the Specification, section 7.3, and the
Interface document, section 5, describe. The chip must meet the following
conditions.

* A reset pulse lasts at least one cycle of its clock, and both clocks run
  during reset.
* The clk period must not exceed the hclk period.
* hresetn is released on an hclk edge. The block times its release like the
  other AHB-Lite inputs (1.25 ns budget), because the address-phase flops take
  it directly.
* rst_n may be released at any time. Its release is retimed by the
  synchronizer and the port has a bound of one clk period.
* After rst_n is released the core runs a sweep of 256 clk cycles, during
  which evt_ready stays low, responses are accepted and discarded and core
  register accesses get ERROR. STATUS.core_ready rises when the sweep ends.
* Either domain can be reset alone, and the two releases may come in either
  order.

8 Test
======

There are eight scan chains of SDFH flops, seven on clk and one on hclk. The
chains and their lengths in run 13 are given in the following table.

=======  ========================  =====  ======
Chain    Ports                     Clock  Flops
=======  ========================  =====  ======
0 to 5   scan_in[c], scan_out[c]   clk    1,343
6        scan_in[6], scan_out[6]   clk    1,342
7        scan_in[7], scan_out[7]   hclk   106
=======  ========================  =====  ======

SDFH has an inverting output, so a chain of L flops delivers the bit shifted
in L clocks earlier, inverted when L is odd. The synchronizer flops are not on
a chain. The mode settings are given in the following table.

=======  ========  ========  =======  =========
Mode     clk       hclk      scan_en  test_mode
=======  ========  ========  =======  =========
func     1.176 ns  2.5 ns    0        0
shift    10 ns     10 ns     1        1
capture  10 ns     10 ns     0        1
=======  ========  ========  =======  =========

With test_mode high the reset synchronizers follow their reset port and the
clock gates are enabled. The scan ports have a budget of 20% of the clock
period in every mode, and scan_en and test_mode are budgeted against both
clocks. Chain order follows placement (flow/scan_chains.tcl) and the chain
list is in build/flow/reports/scan_chains.txt. ``make scan-sim`` shifts
through every chain of the final netlist (2,686 bits, run 13).

9 Protocols
===========

The event, verdict, context-memory and AHB-Lite transfers, their ordering
rules and the register map are specified in the sapodilla-aqm Interface
document, sections 3 and 4. A context-memory peer should return every fill
within 96 cycles. A later fill costs rate only, apart from fills requested
before a core reset, which must arrive before the sweep ends (Interface
document, sections 3.3 and 5.1).

10 Read-back of the views
=========================

``make views-check`` runs the following read-backs and fails on any miss,
including a read-back that cannot run. Each check was seen to fail on the bad
input named in the table.

==================  ==============================================  ========================================
Check               Holds                                           Bad input
==================  ==============================================  ========================================
check-abstract      pins, directions and boxes equal the ports,     tests/cases/abstract_missing_pins.lef
                    supply pins on M8 and M9, size, M7 tracks
check-gds           one top cell, size equal to the abstract,       tests/cases/abstract_missing_pins.lef
                    M1 to M9 and V1 to V8 drawn
check-timing-model  netlist links, SPEF annotates every loaded      tests/cases/timing_model_hold_zero.sed
                    driver, model within tolerance of the block
==================  ==============================================  ========================================

On run 13 check-abstract and check-gds pass. check-timing-model fails with
the misses of section 6.2 (7 at SS_aged, 3 at FF). On run 20 check-abstract
and check-gds pass, and check-timing-model fails on 5 of 22 figures at
SS_aged, every one an early clock-to-output (up to 18.84 ps on
cm_req_data[94]), and on 4 of 22 at FF (three early clock-to-outputs up to
8.64 ps, and the late clock-to-output of scan_out[6], 7.11 ps under the
block against a 7.00 ps tolerance).

On run 23, with the early models, check-abstract and check-gds pass, the
SS_aged model is within tolerance on 22 of 22 figures, and the FF model misses
on 4 of 22, every one a scan output: scan_core output_early 7.66 ps and
output_late 8.13 ps (against 5.00 and 7.38 ps), scan_fabric output_early
5.15 ps and output_late 5.18 ps (against 5.00 ps), the model faster than the
block in each. The tables of both corners are in runs/23_timing_models.txt.

On runs 25 and 29 check-abstract and check-gds pass, and both models are within
tolerance on 22 of 22 figures. The scan outputs now end in a repeater near
their pins, and the FF model's scan_core output_late is 1.46 ps under the
block (against 7.72 ps); the largest difference at either corner is 2.27 ps
(SS_aged, scan_fabric hold). The tables are in runs/25_timing_models.txt.

11 Library scripts
==================

The aged SS libraries are derived by flow/age_liberty.py, which ``make libs``
runs on the kit's SS libraries of the LVT, RVT and SLVT flavours. It scales
the values of every cell_rise, cell_fall, rise_transition and fall_transition
table by 1.06, renames each library from _SS_ to _SS_aged_ and writes the
result to build/flow/lib. Constraint, power and index tables are left as the
kit has them. The FF and TT views are the kit's own.

12 Estimates
============

The SRAM macros have a typical view only, which every corner uses with a 10%
derate. The following figures rest on it and are therefore estimates: the
clock tree path of clk (SRAM clock pins among its sinks), the IR drop, and
every internal path through an SRAM. The port figures of section 6.2 do not
pass through an SRAM, because every port has a register next to its pin.
