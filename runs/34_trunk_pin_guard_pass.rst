Run 34: M2 guards over signal pins that trunk M2 covers, in the trunk session
==========================================================================

Run 34 tries a fix for run 31's short (runs/31_release_signoff.rst,
section 5) in the trunk session. It was run alone on run 31's input
(5_0_clock_input.odb, its SDC and trunk list) at 8 threads, with the
trunk session of flow/clock_route.tcl at commit b1821b4. The change was
taken out of the flow again once this run showed that it does not move the
trunk wires.

1 Cause of run 31's short
-------------------------

Read on run 31's route stage database (base/5_2_route.odb): the pin
_74550_/A (XNOR2x2, MX, origin 175.068, 106.920 um) has six M1 shapes. The
only M2 track that crosses one of them with room for a V1 via is the one at
y = 106.731 um, and the pin's access points all lie on it. The trunk net
clock_balance_net_2239146 (ICG GCLK to BUFx4 A, 1.6 um apart) runs an M2
wire on that track from x = 175.032 to 175.698 um, over the whole pin. The
signal route of _03836_ then ends in a V1 and V2 stack at (175.221,
106.731), on the trunk wire. The cell did not move between the trunk
session and the route (5_0_clock_input, 5_0_clock_route, 5_1_grt and
5_2_route all place it at 175.068, 106.650 um). The detailed router
reported no marker for the short.

In that database 214 signal pins have an M1 shape under a trunk shape on
M2 (an M2 wire or a via with an M2 layer). All but _74550_/A have another
access.

2 The trial
-----------

After the trunk route, the session looked for signal pins of the scratch
block (pins on no net there, not supplies) with an M1 shape under trunk M2,
obstructed M2 over those M1 shapes, destroyed the wires of the trunk nets
within M2 spacing of the new obstructions, and routed again, up to three
times:

::

    detailed route 1: 0 markers after 19 min 37 s
    [INFO FLW-0923] clock_route: pass 1: M2 obstructed over 678 pin shapes, 137 trunk nets routed again
    detailed route 2: 498 markers at iteration 0, 0 after 28 min 27 s
    [INFO FLW-0923] clock_route: pass 2: M2 obstructed over 35 pin shapes, 6 trunk nets routed again
    detailed route 3: 0 markers after 18 min 39 s
    [INFO FLW-0922] clock_route: signal pins under trunk M2 cleared in 2 reroute passes

The wires were then encoded again in run 31's full input database and the
count of section 1 repeated: 194 signal pins under trunk M2, 187 of them
the same as before, _74550_/A among them. The rerouted trunk nets were
laid through the new obstructions again (for example clknet_6_48_0_clk_regs
over clkbuf_leaf_41_clk_regs/Y, both in the scratch block and in the full
database), and the router reported no marker for them. The router does not
hold its wires off these obstructions, which are as narrow as the pin
shapes (18 nm), while it does hold them off the wide obstructions outside
the pin windows. Wider guards over every signal pin did not converge
(run 33).

The trunk session took 67 min in place of 20, for no change at the pin
that failed. The change was taken out of flow/clock_route.tcl.

3 Repair after the detailed route
--------------------------------

The short is repaired where the signal wiring is known: after the detailed
route of the route stage (then a hook, flow/post_detail_route.tcl) and of
the ECO,
flow/trunk_shorts.tcl finds each FIXED trunk net with a shape that
overlaps another net's shape on the same layer (via shapes taken layer by
layer), destroys its wire and routes it again as an ordinary net. On run
31's route stage database (base/5_2_route.odb with its route.guide) it finds
the one short that the sign-off found, in 26 s:

::

    [INFO FLW-0928] trunk_shorts: pass 1: 1 FIXED trunk nets short to other nets, found in 26 s
    [INFO FLW-0929] trunk_shorts: clock_balance_net_2239146 short to _03836_

Three trials of the reroute on that database, at 8 and 6 threads:

- Wire destroyed between global_route -start_incremental and
  -end_incremental, as the ECO does for changed nets, then detailed_route:
  13 min, 0 markers, and the second search found no short. Read afterwards,
  the net had no wire at all: an open in place of the short.
- The same with the net's wire type set to ROUTED: 16 min 26 s, 0 markers,
  and the stage's new test stopped it (FLW-0932, no wire after the route).
  The incremental global router gave the net no guides, and the detailed
  router routes no net without guides.
- The net gets its own guides on M1 to M4 over its pins, one gcell beyond
  them on each side, and no global route: the detailed router routed it (3
  markers after its first iteration, 17 min 11 s). The trial was stopped in
  its second iteration to free memory for run 35's detailed route; its end
  was not read.

The flow had the third form at commit 2500de6, as a hook in the route
stage's session. Run 35 stopped there (runs/35_signoff_attempt_route_repair.rst),
and the repair now runs in a session of its own (run 36).
