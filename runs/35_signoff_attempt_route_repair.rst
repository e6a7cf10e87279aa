Run 35: make signoff stopped in the route stage by the trunk short repair
=========================================================================

Run 35 is `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` in a fresh
clone of commit 5b0d580 with an empty build folder, started at 12:44 UTC.
At 13:51, during its global route stage, the clone was brought forward to
commit 2500de6, which changes only flow/trunk_shorts.tcl, a file that no
stage before the route reads. The route stage had started at 13:42, and the
stamp of each stage holds the hash of its inputs taken at its start, so the
route stamp names the file of 5b0d580 while the stage ran the file of
2500de6. The run stopped in the route stage, so no sign-off and no release
run were made, and no figure of this run enters the README's table.

1 Stages
--------

::

    stage          stamp written (UTC)
    synth          12:46
    floorplan      12:47
    place          12:54
    place-repair   12:55
    cts            13:14
    global-route   13:42   (trunk route 1,360 s, 410 trunk nets FIXED; 49 trunk wires encoded again after repair)
    route          stopped 15:44

The detailed route followed run 31's exactly: 23,529, 2,639, 1,626, 41,
2, 2 markers, then 1 for 25 iterations and 0 at the end, as in run 31's
log. The flow up to the route is the same as run 31's (commit c598abb) apart
from the ECO's hold pass (23be795), which runs later.

2 The repair hook
-----------------

flow/post_detail_route.tcl, sourced by the stage after its detailed route,
found the short of run 31 again:

::

    [INFO FLW-0928] trunk_shorts: pass 1: 1 FIXED trunk nets short to other nets, found in 24 s
    [INFO FLW-0929] trunk_shorts: clock_balance_net_2239146 short to _03836_

It destroyed the trunk net's wire, made the net ROUTED, gave it guides on
M1 to M4 and called detailed_route again in the same session. The router
ran its first iteration over the whole block (12 min 45 s) and reported 0
markers, and the net had no wire afterwards:

::

    [ERROR FLW-0932] trunk_shorts: clock_balance_net_2239146 has no wire after the route
    Error: detail_route.tcl, 73 FLW-0932

The stage stopped there and wrote no database. In run 34's third trial the
same guides in a session of its own (read_db, read_guides, repair) gave the
net a route, with 3 markers after the first iteration. The difference is
the router's first call in the session: the second call did not route the
net.

3 Change after the run
----------------------

The repair now runs in an openroad session of its own
(flow/trunk_shorts_route.tcl): in the route stage between ORFS's detailed
route and fill, on 5_2_route.odb with the stage's route.guide, and in the
ECO between flow/eco.tcl, which now writes its guides, and flow/eco_vt.tcl.
It routes once and looks again. The result of that form on run 31's route
is in runs/36_trunk_short_session.rst.
