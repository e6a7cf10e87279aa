Run 32: clock trunk nets routed in rounds whose windows do not overlap
======================================================================

Run 32 is a trial of the trunk route alone, a fifth attempt at the clock
trunk rule of make routing-layers (metal below M6 only within 0.5 um of a
pin of the net). It ran by hand on run 30's trunk session input
(5_0_clock_input.odb, its SDC and 5_0_clock_trunks.txt of a build of
2c94b5b up to the clock tree, 412 trunk nets), with
runs/scripts/trunk_rounds.tcl at 4 threads, beside run 31 on the same
machine. It is not part of the flow, and no global or detailed route of the
signal nets was made on its result.

1 Method
--------

In run 30 every pin window was open on M2 to M5 at once, and 1,720 of the
failing shapes lay in the window of another net's pin
(runs/30_trunk_pin_windows.rst, section 2). Here two trunk nets conflict
when a window of one overlaps a window of the other. A greedy colouring,
most conflicts first, puts the nets into rounds without a conflict inside
a round, and each round is routed in an openroad session of its own, since
the global router keeps the net list of a session. A round's session
builds the scratch block of the trunk session, encodes the wires of the
earlier rounds again as FIXED, obstructs M2 to M5 outside the windows of
the round's own nets, and routes them with the global and detailed
routers.

::

    [INFO FLW-0932] trunk_rounds: 2816 pairs of nets with overlapping windows, 14 rounds
    rounds 0 to 13: 88, 61, 52, 42, 34, 24, 20, 19, 22, 18, 13, 10, 4 and 5 nets

Two faults of the script were met and fixed before the first round ran
through: names with escaped brackets were written to the round file
without list quoting, and destroying the nets of later rounds in the
scratch block stopped the global router's search for clock nets
(ORD-2008, unknown master term type). The nets of later rounds now stay in
the block without wire or guide, and the detailed router leaves them
alone.

2 Result
--------

Each round took 15 to 28 min at 4 threads (916, 1,067, 1,366, 1,665,
1,441 and 1,541 s for rounds 0 to 5), whatever its size: each detailed
route iteration spent 26 to 44 CPU minutes over the whole scratch block,
and a round of 5 nets with 39 obstructions a layer, run alone, took 2 min.
Round 6 held one marker (M5 spacing to an obstruction) to the 64th
iteration and took 5,930 s. The trial was stopped after round 6, with 321
of the 412 nets routed and 91 left without a wire; the remaining seven
rounds would have taken about three more hours.

Each round session writes its database. runs/scripts/trunk_shape_classes.tcl
evaluates the trunk part of make routing-layers' script (its tracing and
its window rule) on a database and sorts each failing shape: one that lies
within the union of its own net's windows but within no single window is
"across own windows", any other is "outside". It read the database after
rounds 0 to 4, after rounds 0 to 6, and run 31's final database.

===========================  ==============  ==============  ==============
Database                     nets routed     nets failing    of them outside
===========================  ==============  ==============  ==============
rounds 0 to 4                277             78              20
rounds 0 to 6                321             86              24
run 31, all windows at once  410             245             187
===========================  ==============  ==============  ==============

In run 31, 187 of the 245 failing nets have shapes outside their own
windows (1,255 on M5, 470 on M4, 91 on M3, 40 on M2), mostly in the open
windows of other nets. Routed in rounds, only 24 of 321 nets do, and those
run through a window of another net of the same round, which the colouring
does not keep apart (windows that do not overlap can still lie side by
side). The other 62 failing nets of the rounds have only shapes across two
of their own overlapping windows: M2 and M3 joining two pins of the same
net, each point within 0.5 um of one of its pins but the shape within no
single window. Run 31 has 58 such nets, so neither method touches them.

3 Reading
---------

Routing in rounds removes most of the lower metal in other nets' windows,
but the trial shows two limits: its run time (about 25 min a round, 14
rounds) rules it out as a flow stage on this machine, and about 60 nets
join two of their own pins on M2 or M3 through overlapping windows of the
same net. A fix for the second needs the same-net windows cut apart, as
variant H2 did between different nets, which did not converge in run 30.
The trial ran on run 30's tree, not on run 31's.
