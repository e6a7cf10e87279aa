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
signal wire destroyed, 4 threads): it wrote an 18 MB guide file. The ECO
with the repair after it was started on run 31's route at 16:19; its result
is in section 2 when it has one.

2 ECO
-----

Not yet read.
