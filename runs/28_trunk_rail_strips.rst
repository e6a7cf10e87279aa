Run 28: trunk nets routed alone, rail strips and an M6 to M7 layer range
=======================================================================

Run 28 is the third attempt at the clock trunk layers. Run 25 (section 6 of
its record) put the lower metal of the trunk nets down to the supply via
stacks, whose M6 boxes (rail +-0.027 um) block the M6 tracks beside every
rail at each strap. Run 28 tests that reading and, with it, a router held to
M6 and M7. As in run 27, the 412 trunk nets of run 25's clock tree database
(base/4_cts.odb) were routed alone, global and detailed, on a scratch block
of the tree cells, their row neighbours, the macros and the supplies, with
runs/scripts/trunk_strips.tcl at 3 or 4 threads. The count uses the rule of
make routing-layers (every shape below M6 must lie inside a pin's box grown
by 0.5 um).

1 Variants
----------

The strips are 646 M6 obstructions, one for each rail or SRAM pin row that
carries stacks, from its first stack to its last and as tall as the stacks'
M6 boxes. They leave free only the M6 tracks that pass every stack. The
upper layer range is ``set_routing_layers -signal M6-M7 -clock M6-M7``,
which the detailed router also takes as its own range (its
``-bottom_routing_layer`` option is gone, DRT-0509).

=======  =========  ======  ============  ===========================================
Variant  M6 tracks  Strips  Layer range   Result
=======  =========  ======  ============  ===========================================
B        stock      yes     flow          routed, 0 markers, 326 of 412 nets fail
A        stock      yes     M6 to M7      DRT-0255 on 112 nets (171 errors), stopped
F        stock      no      M6 to M7      DRT-0255 on 78 nets (129 errors), stopped
G        stock      yes     M6 to M7,     as A (112 nets), ``-via_access_layer M2``
                            access M2     changes nothing
C        mid-row    no      M6 to M7      global route overflow 1 on M6, GRT-0116
=======  =========  ======  ============  ===========================================

Variants A and G ended with DRT-0255 as the script's error. Variant F was
killed by the kernel at 25.6 GB, out of memory beside run 29, before its
route returned, so its count of DRT-0255 is that of its log at that time.

2 Figures
---------

The table compares variant B with run 27's route of the same nets on stock
tracks without strips.

=============================  ================  ================
Figure                         run 27 stock      run 28 B
=============================  ================  ================
global route demand M6 / M7    11,266 / 9,117    11,526 / 9,860
global route M6 resource       573,187           449,170
wire M2 / M3 (um)              not read          257 / 441
wire M4 / M5 (um)              520 / 694         1,250 / 844
wire M6 / M7 (um)              4,605 / 4,876     3,718 / 4,689
trunk nets that fail           306 of 412        326 of 412
shapes below M6 away from      4,331             3,306
pins
=============================  ================  ================

In variant B, 2,540 shapes lie more than 0.5 um from every pin of their net
(M5 1,433, M4 745, M3 277, M2 85). By the worst shape of each net, 61 nets
lie within 1 um of a pin, 61 within 1 to 2 um, 89 within 2 to 5 um and 34
farther. The other 81 failing nets have shapes that reach across the edge
of a pin's window.

3 Diagnosis
-----------

With every track that a stack blocks taken from M6, the router still
leaves M6 and M7 on 326 nets, so the stacks are not the main cause. Most of
the lower metal lies within a few um of the tree cells' pins. The router
reaches the M1 pins with short runs on M2 to M5 and joins nearby pins on
those layers as well. Held to M6 and M7, it cannot reach some pins at all
(DRT-0255 on 78 to 112 nets), because each pin then needs a straight stack
from its access point to a free M6 spot. The mid-row track grid leaves M6
too little room even for the trunks alone.

4 Result
--------

The trunk layer rule is still missed. Its best figure is 305 of 412 nets
(run 25). The three attempts are run 13 (layer range in the global router),
run 18 (trunk nets routed first and fixed), and this run, which covers the
supply stacks and a detailed router held to M6 and M7. A fix would need
trunk wiring that the flow draws itself, with a stack to M6 placed at each
tree cell pin, and that was not written. The flow is unchanged by this run.
