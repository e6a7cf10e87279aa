Run 27: trunk nets routed alone, stock and mid-row M6 tracks
============================================================

Run 27 tests the cause found in runs/25_full_signoff.rst, section 6 (the
supply via stacks block M6 tracks near the rails). The 412 trunk nets of
run 25's clock tree database (base/4_cts.odb) were routed alone, global and
detailed, on a scratch block of the tree cells, their row neighbours, the
macros and the supplies (as flow/clock_route.tcl does), with
runs/scripts/trunk_tracks.tcl at 4 threads. Variant midrow replaces the M6
track grid by one track in the middle of each row (y 0.135 um + k * 0.270
um, 555 tracks), clear of every stack's M6 box. Both routes ended with 0
router markers. The count uses the rule of make routing-layers.

=============================  ================  ================
Figure                         stock M6 tracks   mid-row M6 tracks
=============================  ================  ================
global route demand M4 / M5    236 / 652         5,853 / 6,631
global route demand M6 / M7    11,266 / 9,117    2,872 / 3,785
wire M4 / M5 (um)              520 / 694         3,397 / 3,674
wire M6 / M7 (um)              4,605 / 4,876     1,561 / 2,042
trunk nets with metal below    306 of 412        306 of 412
M6 away from pins              (4,331 shapes)    (5,595 shapes)
=============================  ================  ================

Routed alone, with no signal net in the way, the trunk nets still fail the
rule on 306 of 412 nets with the stock tracks, so congestion from the signal
nets is not the cause. One mid-row track per row leaves M6 a sixth of its
capacity, and the global router moves the trunks to M4 and M5. Neither is a
fix. A grid with fewer stacks, or two M6 tracks per row placed clear of the
stacks, was not run.
