Run 33: trials of fixes for run 31's short and hold miss
========================================================

Run 33 tries fixes for the two faults that failed run 31's sign-off
(runs/31_release_signoff.rst, section 5), on run 31's build, by hand. No
make signoff run was made with either.

1 Hold at FF with the clock derate
----------------------------------

A probe session loaded both corners as flow/eco.tcl does, read run 31's
final database and SPEF, and read the constraints in the slow role, then in
the fast role, then in the slow role again after unset_timing_derate:

::

    probe slow: hold WNS 15.19 ps, setup WNS 5.41 ps
    probe fast: hold WNS -1.24 ps, setup WNS -6.58 ps
    u_miss.response_data[91]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  204.85  203.61   -1.24 (VIOLATED)
    probe slow_again: hold WNS 9.14 ps, setup WNS 5.41 ps

The slow role reads +15.19 ps, the ECO's own figure, where the sign-off
read -0.6 ps. In the fast role the session finds the same endpoint, at
-1.24 ps. flow/eco.tcl now reads the constraints in the fast role after its
second hold repair, repairs hold to HOLD_DERATE_MARGIN (5 ps), as the clock
tree stage does, and reads them back in the slow role.

flow/eco.tcl of commit 23be795 was then run by hand on run 31's route stage
database at 6 threads, up to its global route:

::

    eco: estimated setup WNS   -56.4 ps (4), hold WNS   -14.3 ps (48), 14 slew, 0 capacitance
    eco: hold WNS 3.4 ps at FF with the clock derate
    eco: hold WNS 5.0 ps at FF with the clock derate after repair
    eco: second  setup WNS   -55.6 ps (5), hold WNS    17.0 ps (0), 2 slew, 0 capacitance
    eco: 7442 nets changed

The pass runs, and on placement estimates it reads +3.4 ps where the
extracted view read -1.24 ps. It changed 127 more nets than run 31's ECO
(7,315). Whether the routed result meets hold at FF in the sign-off was not
read: no routed result of this trial was signed off.

The slow role read a second time gives 9.14 ps, not 15.19 ps. The first
read came before the SPEF, the second after it, and the port budgets follow
the tree from a reference register that the constraints pick from the
timing at the time they are read. Which reference register the sign-off
picks was not read.

2 M2 over the signal pins in the trunk session
----------------------------------------------

The trunk session was run alone on run 31's input (5_0_clock_input.odb, its
SDC and trunk list) at 8 threads, with M2 obstructed over every signal pin
that is on no trunk net (runs/scripts/trunk_pin_guards.tcl):

::

    [INFO FLW-0917] clock_route: 2017 pin windows, 2985 obstructions on each of M2 to M5
    [INFO FLW-0920] clock_route: M2 obstructed over 46021 signal pins on no trunk net
    [INFO DRT-0199]   Number of violations = 1381.   (then 534, 478, 413, 406)

Run 31's trunk session, without the guards, went 916, 83, 29, 1, 1, 0. With
them the route did not converge: 406 markers after the fifth iteration, at
about 5 min an iteration. It was stopped there, and the flow was left as it
was. Which objects the markers involve was not read, since the router
writes its report only at the end. The guard may be too wide near the tree
cells' own pins (0.03 um round each pin of a clock gate's enable, next to
its clock pin).

3 Not run
---------

- A make signoff run with the ECO's new hold pass. Its margin of 5 ps on
  placement estimates may not cover the gap to extraction seen here.
- A fix for the short that leaves the trunk route free: a narrower guard,
  or a check after each detailed route for overlaps between FIXED trunk
  wires and other nets' shapes, with a reroute of the trunk net concerned.
