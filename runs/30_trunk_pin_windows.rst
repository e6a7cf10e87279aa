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

Windows of different nets overlap at every tree cell (the input and output
pins of a buffer lie 0.2 to 0.4 um apart) and wherever tree cells are
neighbours, and the holes join into larger regions. The router then runs
M4 and M5 (1,590 of the 1,720 shapes) through another pin's window.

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
