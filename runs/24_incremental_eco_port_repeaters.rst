Run 24: ECO trials on the routed database of run 23
===================================================

Run 24 is ``make do-eco NUM_CORES=8`` in the main checkout on copies of run
23's routed database (5_route.odb and 5_route.sdc of the base variant, commit
bdaa8dc) and its aged libraries, with flow/eco.tcl changed as below. Run 23
itself is ``make signoff`` at bdaa8dc (runs/23_full_signoff.rst), whose ECO
is that of run 22 and gives the same figures before its repair::

    eco: before  setup WNS    25.7 ps (0), hold WNS    -4.2 ps (4), 71 slew, 0 capacitance

Run 22's ECO left three misses: setup -0.4 ps on 3 endpoints in u_miss, 18
slew pins on output ports, and a full route of every signal net, so that the
result is a new route and not a repair of the routed one (item 7 of the
closure plan).

1 Causes
--------

Output slew. The drivers of the outputs that miss were read on run 23's
placed database (3_place.odb). cm_req_queue[0] to [11] are driven from
channel A (x 77 to 88 um, y 4 to 20 um) and their pins lie on the east edge
at y 4 to 10 um, beside u_way3, 122 to 140 um away. The wire crosses u_way1,
u_way2 and u_way3 on M5 and above, where no repeater can stand. scan_out[2],
[4], [5] and [7] are driven from the top of their chain's strip (y 89 to 132
um) to pins on the south edge east of the SRAM row, 115 to 138 um away, and
scan_out[0] from channel A under the row to x 190 um. The ECO of run 22 put
the driver's strongest buffer and one repeater midway, which detailed
placement moved off the SRAM it fell on, so one stretch stayed 67 to 84 um
long. The signal wire of the flow's estimate (32.3 ohm and 0.193 fF per um)
gives a stretch of 130 um about 4.2 kohm and 25 fF, whose RC alone is about
70 ps, against about 16 ps for 50 um.

Setup. The ECO's hold repair (17 ps margin, specification section 10.8)
found 2,621 endpoints under its margin on run 23's database and inserted
2,386 buffers. repair_timing -hold inserts a buffer where the setup slack,
less the buffer's delay, stays above its setup margin, which the flow left at
0 ps. The route after the repair then moves each path by a few picoseconds,
and run 22's worst path, issued[11] into mshr_inflight[5][2], ended at
-0.4 ps.

2 Changes
---------

- Output repeaters (flow/eco.tcl). An output whose slew after the slew repair
  is over 80 ps (the repair's 20% margin under 100 ps), or whose driver stands
  more than 60 um from its pin, gets a chain of BUFx12f repeaters: one every
  30 um along the path and one just before each SRAM column that the path
  crosses, none on an SRAM, its halo or a gap under 5 um beside it. The path
  is an L from driver to pin if no stretch between repeaters is over 55 um,
  and otherwise goes up to a corridor 3 um above the SRAM row and down the
  east region. The distance rule was added after the first trials, because
  run 23's full route took cm_req_queue[2] and [6], under 80 ps on the routed
  database, to 202.6 and 183.9 ps.
- Flavour swaps after the route (flow/eco_vt.tcl, a second session of make
  eco). Where setup at SS_aged is under 5 ps on the ECO's routed and
  extracted database, the cells of the worst path go in turn to the next
  faster flavour (R to L, L to SL); a swap stays only if the worst setup
  slack rises and the hold slack at the cell's output stays at 17 ps (the
  ECO's hold margin) or does not fall. The flavours of an ASAP7 cell differ
  only in their implant layers (their LEF macros differ in the LVTN/RVTN and
  LVTP/RVTP obstruction layers alone), so no wire changes.
  ``repair_timing -setup -sequence vt_swap`` stopped with a segmentation
  fault on run 23's ECO database, so the swaps are made by the script.
- ECO_ROUTE=incremental destroys only the wires of the changed nets, and
  ECO_ROUTE=full (the default) all signal wires, as before. The detailed
  route is retried, at most four times, when it stops with DRT-1231 on a pin,
  after the wire of that pin's net is destroyed. This retry has not been
  exercised.
- A setup margin of 10 ps for the hold repair (``repair_timing -hold
  -setup_margin``) was tried in the second trial and removed: it gave the
  same 2,386 hold buffers as no margin, so no hold buffer of this ECO sits on
  a path within 10 ps of setup.

3 Incremental route
-------------------

The first trial ran with ECO_ROUTE=incremental, the output repeaters, and no
setup margin in the hold repair. The repair gave::

    repair_design: 362 buffers in 238 nets, 37 cells resized
    output repeaters: 46 on cm_req_queue[0,1,3,4,5,7,8,9,10,11], scan_out[2,4,7]
    repair_timing -setup: no setup violation
    repair_timing -hold: 2,386 hold buffers, hold 17.0 ps
    eco: 11584 nets changed
    eco: 8762 signal wires destroyed, 54466 kept

Pin access took 3 min 19 s. The first iteration of the detailed route
reported 0 violations at 10% and 20% and 729,052 from 30% on, with the
router's own figure at 26.9 GB at 30% and 28.2 GB at 50% (the resident set
29.7 GB). Its warnings name markers on M2 of new nets, such as net33046 at
(99.43, 113.81) um. The run was stopped at 50% of the first iteration, 10
min in, since it would not end within the memory beside run 23. With more
than 11,000 changed nets, 18% of the block's nets, the hold repair makes the
ECO a large change in the first place, and the kept wires crowd the new cells
on M1 and M2.

4 Flavour swaps on run 23's ECO database
---------------------------------------

flow/eco_vt.tcl was run on a copy of run 23's eco/5_route.odb with its
extracted SPEF (4 threads)::

    eco_vt: before  setup WNS    -0.4 ps (3), hold WNS    10.4 ps (0), 18 slew, 0 capacitance
    eco_vt: rebuffer42036 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, setup WNS -0.4 -> 3.7 ps, hold at its output 118.6 -> 116.9 ps
    eco_vt: place34108 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, setup WNS 3.7 -> 5.3 ps, hold at its output 81.4 -> 79.8 ps
    eco_vt: after   setup WNS     5.3 ps (0), hold WNS    10.4 ps (0), 18 slew, 0 capacitance

The ECO's own extraction read the same -0.4 ps on the same three endpoints as
sign-off (u_miss.mshr_inflight[5][2], [2][2] and [2][1] from
u_miss.u_event_buffer.issued[11]), so the 5 ps margin covers rounding only.
signoff run was not run on the swapped database, whose GDS and final files
were not written.

5 Full route with the output repeaters
--------------------------------------

The second trial (ECO_ROUTE=full, output repeaters by slew alone, the hold
repair's setup margin of 10 ps) routed every signal net to 0
violations, 70 min into the session, and then stopped in writing the
router's marker report, because
the main checkout's build had no reports folder (ODB-0269). The database was
not written. eco.tcl now makes that folder itself. The third trial, with the
distance rule and without the setup margin, put 60 repeaters on 18 outputs
(cm_req_queue[0] to [11], scan_out[0], [2], [4] to [7]) and changed 11,604
nets.
Its detailed route ended with 0 violations in 3,569 s, and make eco went on
to the flavour swaps::

    eco: after   setup WNS     0.2 ps (0), hold WNS     8.3 ps (0), 12 slew, 0 capacitance
    eco_vt: before  setup WNS     0.2 ps (0), hold WNS     8.3 ps (0), 12 slew, 0 capacitance
    eco_vt: rebuffer42036 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, setup WNS 0.2 -> 6.3 ps, hold at its output 118.6 -> 116.9 ps
    eco_vt: after   setup WNS     6.3 ps (0), hold WNS     8.3 ps (0), 12 slew, 0 capacitance

Against run 23's ECO (-0.4 ps, hold +10.4 ps, 18 slew) setup meets with 6.3
ps and the slew misses fall from 18 to 12, all in the ECO's own view (func
with the scan ports free, SS_aged and FF, no FF clock derate). Which pins the
12 are was not read by the stop, and the ORFS final steps, the GDS and
signoff run on this result had not ended.

6 Not run
---------

- make signoff with these ECO changes, and signoff run on any trial's result.
- The DRT-1231 retry of the detailed route.
- The incremental route to its end.
