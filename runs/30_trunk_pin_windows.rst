Run 30: trunk failures per pin, trunk route inside the pin windows
=================================================================

Run 30 is the fourth attempt at the clock trunk layers. It first reads the
failures of run 28's variants per pin, on a fresh build of commit 2c94b5b
up to the clock tree (``make cts NUM_CORES=8``, 412 trunk nets of 1,571
clock nets, as in runs 25 and 29), and then routes the trunk nets inside
the pin windows of the trunk rule and carries them, FIXED, through the
signal route of the flow. The scripts are runs/scripts/trunk_strips.tcl
(variants B and F of run 28, run again at 3 threads), runs/scripts/
trunk_pins.tcl (the tables of section 1) and the flow's own
flow/clock_route.tcl.

1 Failures per pin
------------------

Variant F (router held to M6 and M7, no strips) ended again with DRT-0255,
now with the whole first iteration: 170 searches without a path on 111
nets. In 115 of them the search starts at a pin on M1 and finds no way up,
and in 55 it starts at the net's M6 and M7 wire at the edge of a 4 um
worker and finds no way down to the named load pin. Every failing pin was
tested with a straight stack of vias V1 to V5 at its access point, each
landing a square of the layer's minimum width, against every shape of the
scratch block closer than the layer's minimum spacing.

=====================================================  ==========
Straight stack at the access point of a failing pin    Pins
=====================================================  ==========
Pins of the failing nets inside the failing workers    209
Blocked by a supply rail or via stack                  0
Blocked by a macro or its halo                         0
Blocked by a neighbour's pin or obstruction            0
Blocked by another trunk net's wire (as in variant B)  0
Access point on an M6 track and an M5 track            0
=====================================================  ==========

No shape blocks the stack, and no access point of any trunk pin lies on an
M6 or an M5 track, on routed nets (1,152 points) as on failing ones (209).
What stops the router held to M6 and M7 is therefore not a shape that a
placement or a blockage could move. A stack that cannot leave the pin's
column below M6 must meet M6 and M5 on their tracks, and the access points
do not, so the pin needs some planar metal on M2 to M5 near the pin. The
trunk rule allows it within 0.5 um of the pin.

On the nets that fail in variant B (strips, flow layers), each shape below
M6 was measured by how far its farthest edge lies beyond the nearest window
of its net. The following table gives the shapes, and the nets by their
worst shape.

==============  ==========  ==========
Beyond (um)     Shapes      Nets
==============  ==========  ==========
0 to 0.25       485         43
0.25 to 0.5     298         33
0.5 to 1        514         50
1 to 2          766         52
2 to 5          881         90
5 to 10         266         39
over 10         96          19
==============  ==========  ==========

Of the 3,306 shapes, 1,645 are on M5, 1,032 on M4, 434 on M3 and 195 on
M2. Three quarters of the failing nets reach more than 0.5 um beyond their
windows, so the router's lower metal is planar routing, not an access via
placed a little too far out.

2 Trunk route inside the windows
--------------------------------

The trunk session of flow/clock_route.tcl (the separate openroad session of
run 18, on the scratch block of the tree cells, their row neighbours, the
macros and the supplies) now covers M2 to M5 with routing obstructions,
apart from the window of each pin of a trunk net (its pin box grown by
0.5 um, the window of make routing-layers). The complement of the 2,010
windows was cut into 2,958 rectangles a layer. The router keeps its own pin
access and its full layer range.

::

    [INFO FLW-0917] clock_route: 2010 pin windows, 2958 obstructions on each of M2 to M5
    [INFO GRT-0018] Total wirelength: 13304 um
    [INFO DRT-0199]   Number of violations = 841.   (then 86, 31, 11, 9, 9, 0)
    [INFO DRT-0267] cpu time = 03:24:02, elapsed time = 00:33:21, memory = 10998.96 (MB), peak = 12311.68 (MB)

Every pin was reached (no DRT-0255) and the route ended with 0 markers in 33
min at 8 threads. make routing-layers on the trunk session's database
(5_0_clock_route.odb) gives 223 of 412 nets off M6 and M7, against 306 of
run 27 and 326 of variant B on the same nets alone. The shapes that still
fail were sorted by where they lie.

=================================================  ==========
Shape below M6 outside its own windows             Shapes
=================================================  ==========
Wholly inside another trunk net's window           1,720
Across the edge of one of its own windows          120
Across two of its own windows                      103
Elsewhere                                          64
=================================================  ==========

Windows of different nets overlap at every tree cell, whose input and
output pins lie less than 1 um apart, and wherever tree cells are
neighbours, so the holes join into larger regions. The router then runs M4
and M5 (1,590 of the 1,720 shapes) through another pin's window.

Variant H2 cut every pair of overlapping windows apart, across the axis on
which their pins lie farther apart, with a wall of 0.04 um at the midpoint
(runs/scripts/trunk_cut_windows.tcl, 4,671 pairs, 4,952 obstructions a
layer). It reached every pin, but its route did not converge: 2,370
markers after the first iteration and 902 after the eleventh, 5 min an
iteration at 6 threads, mostly spacing and shorts on M2 to M5, where the
cut windows are narrow. It was stopped there. Which objects the markers
involve was not read.

3 Trunk wires through the flow
------------------------------

The routed trunk wires are encoded again as FIXED in the global route
stage, where three faults showed up and were fixed:

- The trunk session is a main script, in which ``return`` is an error. It
  now ends with ``exit 0``.
- The incremental global route after the stage's repair destroyed the
  wires of 55 of the 412 FIXED trunk nets, with no cell on them moved or
  changed. flow/post_global_route.tcl encodes them again from the trunk
  session's file (``post_global_route: 55 trunk wires encoded again``).
  flow/eco.tcl saves the FIXED wires before its incremental global route
  and encodes again those that its repair did not change.
- The global router skips nets that carry wires, so the trunk nets have no
  guides, and on that database ``grt::have_routes`` reads false. The
  antenna repair after global route then stops with ANT-0008, and the
  detailed route stage with "Global routing failed". The antenna repair
  after global route is skipped (the platform has no diode cell,
  GRT-0246), and flow/pre_detail_route.tcl reads the stage's guide file
  back.

The ECO's full route kept every signal wire of no net before. It now keeps
the FIXED trunk wires, and reads the SPEF of the route stage's final report
instead of extracting in its session, since extraction drops the patches
of every wire that the session keeps.

4 Route and ECO
---------------

The stages after the clock tree were run by hand on the same build with
``make do-global-route``, ``do-route``, ``do-final`` and ``do-eco`` at 8
threads, with the trunk wires of section 2. The trunk session was not run
again for the global route stage after the first two faults of section 3
were fixed: its wire file was read back, and the 55 lost wires were
encoded again by hand with flow/post_global_route.tcl before the detailed
route. No make signoff and no signoff run was made on this build. The
following table compares the stages with run 29's.

========================================  ================  ================
Figure                                    Run 29            Run 30
========================================  ================  ================
global route overflow                     0                 0
detailed route markers / time             0 / 3,621 s       0 / 4,877 s
detailed route peak memory                25.5 GB           26.3 GB
routed, extracted (ECO's first line)      setup +25.7 ps,   setup +10.8 ps,
                                          hold -4.2 ps,     hold -0.2 ps,
                                          71 slew pins      63 slew pins
trunk nets off M6 and M7                  305 (after ECO)   223 (before ECO)
========================================  ================  ================

The trunk count on the routed database equals the trunk session's (223
nets, 40,377 shapes checked), so the signal route left every FIXED trunk
wire as it was.

The ECO kept 376 of the 412 trunk wires and took the other 36 as changed.
None of their cells moved or changed master. The three that were read are
each on a clock gate whose other input moved to a new net (net37881 became
net42182, a repair buffer), and the ECO counted every net of a cell whose
pin nets differ as changed. Their
wires were destroyed, but the nets kept the wire type FIXED, and the
detailed router left them unrouted without a marker. The ECO's final
database is therefore open on 36 trunk nets, and its own checks read them
without parasitics:

::

    eco: full route, 62203 signal wires destroyed, 0 kept, 376 FIXED trunk wires kept
    eco: detailed route attempt 1 ended in 4522 s
    eco: after   setup WNS   -18.8 ps (11), hold WNS     7.2 ps (0), 2 slew, 0 capacitance
    eco_vt: after   setup WNS     5.1 ps (0), hold WNS     7.2 ps (0), 1 slew, 0 capacitance
    check_routing_layers FAIL: 235 clock nets above the leaves off M6 and M7
    check_clock_tree SS_aged FAIL: clk skew 67.3 ps over 58.8 ps
    check_hold_ff func FAIL: 36 loaded nets without parasitics, first clkbuf_leaf_10_clk/Y

Of the 235 nets, 36 have no wire and 199 carry lower metal. The skew of
67.3 ps has its earliest sink (u_miss.g_mshr[10].line_q[1]) behind one of
the open nets, so it is not a figure of the tree. flow/eco.tcl now counts
only the nets of the pins that changed on a cell that kept its master and
place, and sets a net whose wire it destroys back to ROUTED. Neither change
has been run.

=======================================  ================  ================
Hold buffers                             Run 29            Run 30
=======================================  ================  ================
tree stage, first and second repair      2,457 + 9         2,457 + 9
ECO, first and second repair             2,356 + 962       2,349 + 1,030
=======================================  ================  ================

The ECO's view reads setup 18.8 ps worse after its route than run 29's
(+10.0 ps), and eco_vt ends at +5.1 ps with one pin over the slew limit
(wire41845/A, 103.2 ps). Whether that comes from the ECO now reading the
route stage's SPEF, from the different route, or from the open nets was
not read.

5 Clock skew
------------

make clock-tree on the routed database before the ECO (base/6_final.odb)
reads clk skew 54.9 ps at SS_aged, against 85.8 ps in run 29 and a limit of
58.8 ps, and 34.3 ps at FF.

::

    clk    SS_aged    9459     300.0     319.8     354.9      54.9      58.8     ok
           earliest u_miss.u_request_queue.cm_req_valid$_SDFF_PN0_/CLK, latest u_miss.g_mshr[3].line_q[41]$_DFF_P_/CLK
    clk    FF         9459     163.3     172.7     197.6      34.3      58.8     ok

runs/scripts/clock_branches.tcl read the two branches at SS_aged with the
route stage's SPEF (late arrivals, derates included). The latest sinks hang
on a gated MSHR line branch with one balance buffer, the earliest on the
register tree.

=========================================  =========  ===========  ========
Latest branch, u_miss.g_mshr[3] line       Cell       Net (um)     At (ps)
=========================================  =========  ===========  ========
clkbuf_0_clk                               BUFx8      41.1         83.9
clkbuf_1_1__f_clk                          BUFx8      128.2        138.4
clkbuf_leaf_10_clk                         BUFx8      3.2          184.1
u_miss.g_mshr[3].u_line_gate.u_cell        ICGx1      0.4          210.0
clock_balance_2539152                      BUFx4      1.1          238.9
clkbuf_0_u_miss.g_mshr[3].line_clock       BUFx8      93.4         280.9
clkbuf_2_0_0_u_miss.g_mshr[3].line_clock   BUFx12     93.7         331.0
clkbuf_4_0__f_u_miss.g_mshr[3].line_clock  BUFx8      48.7         379.3
=========================================  =========  ===========  ========

=========================================  =========  ===========  ========
Earliest branch, register tree             Cell       Net (um)     At (ps)
=========================================  =========  ===========  ========
delaybuf_8_clk                             BUFx8      30.0         74.0
clkbuf_regs_0_clk                          BUFx8      2.4          102.3
clkbuf_0_clk_regs                          BUFx8      77.1         139.0
clkbuf_1_0_0_clk_regs                      BUFx12     52.8         177.2
clkbuf_2_0_0_clk_regs                      BUFx12     76.8         218.0
clkbuf_4_2_0_clk_regs                      BUFx12     35.0         256.3
clkbuf_6_11_0_clk_regs                     BUFx12     18.2         289.4
clkbuf_leaf_564_clk_regs                   BUFx8      4.7          319.6
=========================================  =========  ===========  ========

Each row gives the cell that drives the net, the net's routed length and
the arrival at the net's loads. The trunk nets of the gated branch run 93 um
from the gate at x 165 um across u_way3 to the MSHR lines in the channel at
x 135 um, and its leaf net is 48.7 um, all below M6 as a leaf may be. The
balance buffer after the gate adds 29 ps once routed, while the tree stage
added it to branches that it estimated 10 to 16 ps early, so those branches
ended later than the mean by more than they had been early.

Two changes to the tree stage follow from the reading. They were run only
at the tree stage of a copy of this build (``make do-cts NUM_CORES=4``), on
placement estimates, and no route was made with them:

- A register on a net that otherwise drives the next level's buffers gets
  a leaf buffer of its own. The tree builder left one such register,
  u_miss.response_data[24] on clknet_6_42_0_clk_regs, which was the
  earliest sink of runs 23 to 29.
- A balance buffer stays only where it brings its branch nearer the mean.
  5 of the 36 branches tried keep no buffer, u_miss.g_mshr[0]'s line among
  them (10.3 ps early, 13.6 ps late with the buffer).

==========================================  ============  ===========  ===========
Tree stage, estimates at SS_aged            As run        Leaf buffer  Both
==========================================  ============  ===========  ===========
clk sinks spread after the SRAM buffers     46.7 ps       39.9 ps      35.5 ps
hold buffers (first and second repair)      2,457 + 9     2,446 + 5    2,447 + 15
hold WNS at FF with the clock derate        +4.5 ps       +4.5 ps      +4.3 ps
==========================================  ============  ===========  ===========

6 Result and not run
--------------------

The trunk layer rule is still missed. Its best figure is 199 of 412 nets
with lower metal on the 376 nets that the ECO kept (223 of 412 on the
routed database before the ECO), against 305 in run 29. This is its fourth
attempt. Run 30 shows that the router can reach every trunk pin with its
lower metal held inside the pin windows, and that the FIXED trunk wires
survive the signal route. What is left is lower metal that runs through
the windows of neighbouring pins. Routing the trunk nets in rounds, each
round with only the windows of nets whose windows do not overlap left open
and the earlier rounds' wires fixed, would keep every net in its own
windows, and was not tried.

The clk skew passes on the routed database before the ECO (54.9 ps), with
3.9 ps to spare. It was not measured on a closed ECO result, and the tree
stage changes of section 5 were not routed. No make signoff and no signoff
run was made on run 30, so signoff/pending keeps both rows.
