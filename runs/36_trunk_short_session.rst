Run 36: the trunk short repair in a session of its own
======================================================

Run 36 runs flow/trunk_shorts_route.tcl, as the route stage now calls it,
on a copy of run 31's route stage database (base/5_2_route.odb) with the
stage's route.guide, at 8 threads, by hand (15:45 to 16:15 UTC):

::

    [INFO FLW-0928] trunk_shorts: pass 1: 1 FIXED trunk nets short to other nets, found in 25 s
    [INFO FLW-0929] trunk_shorts: clock_balance_net_2239146 short to _03836_
    detailed route: 3 markers after the first iteration, 0 after the second; 25 min 6 s, peak 25.0 GB
    [INFO FLW-0928] trunk_shorts: pass 2: 0 FIXED trunk nets short to other nets, found in 26 s
    [INFO FLW-0931] trunk_shorts_route: 1 trunk nets routed again

The net is ROUTED now and runs round the signal via of _03836_ at
(175.221, 106.731) um: M2 on the track at y = 106.695 um from the clock
gate's GCLK, up to M3, along y = 106.569 um on M2, up again, and on the
track at y = 106.731 um from x = 175.284 um to the buffer's input, on M2 and
M3 only, as its old wire was on M2 only. No sign-off was run on the result.
Whether the route stage's own session gives the same route is for the next
make signoff run.

The incremental global route with write_guides, which the ECO now runs
ahead of the same repair, was tried on its own on the same database (one
signal wire destroyed, 4 threads): it wrote an 18 MB guide file.

2 ECO
-----

flow/eco.tcl of commit 1664307 (HOLD_DERATE_MARGIN 5) was run by hand on
run 31's route stage database and SPEF at 8 threads from 16:19, followed by
flow/trunk_shorts_route.tcl on its output, as make eco now runs them.
flow/eco_vt.tcl and the final stages were not run. The input still holds
run 31's short, since its route predates the repair.

::

    eco: hold WNS 3.4 ps at FF with the clock derate
    eco: hold WNS 5.0 ps at FF with the clock derate after repair
    eco: 7442 nets changed
    eco: full route, 62178 signal wires destroyed, 0 kept, 410 FIXED trunk wires kept
    eco: detailed route attempt 1 ended in 5379 s          (0 markers)
    eco: after   setup WNS   -12.2 ps (17), hold WNS     8.4 ps (0), 0 slew, 0 capacitance
    [INFO FLW-0928] trunk_shorts: pass 1: 1 FIXED trunk nets short to other nets, found in 22 s
    [INFO FLW-0929] trunk_shorts: clock_balance_net_2239146 short to _03836_

The ECO's full route put the same short back: the kept FIXED trunk wire
and the signal via at _74550_/A, again with 0 markers. Run 31's ECO read
-14.1 ps of setup (17 endpoints) and +15.2 ps of hold at this point; its
eco_vt.tcl then swapped flavours to +5.4 ps at sign-off.

The hold probe of run 33 (both corners, the constraints read in the slow
role, then the fast role, then the slow role again) on the ECO's output and
its extracted SPEF, before the trunk repair:

::

    probe slow: hold WNS 14.66 ps, setup WNS -12.17 ps
    probe fast: hold WNS -0.11 ps, setup WNS -24.14 ps
    u_miss.response_data[91]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  204.89  204.96    0.07 (MET)
    probe slow_again: hold WNS 10.26 ps, setup WNS -12.17 ps

The fast-role pass moved response_data[91] from -1.24 ps (run 31) to
+0.07 ps after extraction, but the worst hold in the fast role is still
-0.11 ps (endpoint not read): 5 ps on placement estimates left about 5 ps
less once routed and extracted. make eco now passes HOLD_DERATE_MARGIN=10.
That value has not been run.

The repair session on the ECO's output (8 threads, with the guides that
flow/eco.tcl now writes):

::

    [INFO FLW-0928] trunk_shorts: pass 1: 1 FIXED trunk nets short to other nets, found in 22 s
    [INFO FLW-0929] trunk_shorts: clock_balance_net_2239146 short to _03836_
    detailed route: 3 markers after the first iteration, 0 after the second; 22 min 37 s, peak 25.9 GB
    [INFO FLW-0928] trunk_shorts: pass 2: 0 FIXED trunk nets short to other nets, found in 22 s
    [INFO FLW-0931] trunk_shorts_route: 1 trunk nets routed again

The ECO's SPEF, which flow/eco_vt.tcl reads, was extracted before this
repair, so it holds the old wire of that one net. No sign-off was run on
the result.
