Run 26: incremental ECO route with the router's patches kept
============================================================

Run 26 tries the incremental ECO route again (routing only the nets that the
repair touches) after its cause was found. It is ``make do-eco
ECO_ROUTE=incremental`` in
the main checkout on copies of run 23's routed database (base/5_route.odb,
its SDC and base/6_final.spef, aged libraries), which is byte for byte the
routed database of run 25 (runs/25_full_signoff.rst). It is a trial: no
signoff run was made on its result, and the default ECO stays the full route.

1 Cause
-------

Run 24's incremental route met 729,052 markers at 30% of its first
iteration, and run 19's ended with 32 M2 markers at 43.8 GB. The markers of
run 24 that the router printed are boxes of 0.018 to 0.036 um on M2 and M3 of
nets that the ECO had not touched.

The ECO session extracts parasitics at its start. Extraction rewrites every
wire of the database in memory and drops the detailed router's patches: the
first 20,000 nets of run 23's routed database hold 25,840 patch rectangles in
1,050,778 wire items before ``extract_parasitics`` and none in 483,572 after
it (an openroad session with odb::dbWireDecoder, counting RECT items). The
full route routes every wire again, so it does not care, but the incremental
route keeps most wires and then finds each kept wire without its patches.

2 Changes
---------

- dcdb8e9: with ECO_ROUTE=incremental the session reads the SPEF that the
  route stage's final report extracted from the same wires
  (ECO_INPUT_SPEF = base/6_final.spef) and extracts nothing before its
  database is written. Its figures before the repair equal those of the
  session's own extraction: setup 25.7 ps, hold -4.2 ps on 4 endpoints, 71
  slew pins.
- 5fb5864: the retry after DRT-1231 reads the pin from the router's log. The
  Tcl error of detailed_route holds only the message id, so the retry of run
  24's ECO, never exercised before, could not find the net (section 3).

3 First attempt (ECO at f59dd40 with dcdb8e9, NUM_CORES=6)
---------------------------------------------------------

Run beside the release run of run 25, from 05:57 UTC.

====================================  ==========================================
Step                                  Figure
====================================  ==========================================
Nets changed                          15,247 (as run 25)
Wires destroyed, kept                 11,318 and 51,910
First iteration                       20,507 markers, 22 min 19 s, 25.7 GB peak
Second iteration                      1,678 markers, 23 min 01 s, 26.5 GB peak
Third iteration                       stopped at 20% by DRT-1231 on pin
                                      u_miss.u_event_buffer.g_entry[10].
                                      mshr_q[1]/D (net30368), a net that the
                                      ECO did not change
====================================  ==========================================

The markers of the first iteration by type (M1 to M7): 7,634 shorts, 4,974
end-of-line keep-out, 2,092 spacing, 4,084 rechecks, 891 end-of-line and 832
cut spacing. Run 25's full route of the same repair had 23,389 markers after
its first iteration (16 min 25 s at 8 threads), 3,817 after the second and
2,585 after the third, and ended at 0 in 3,883 s.

4 Second attempt (5fb5864, NUM_CORES=8)
---------------------------------------

Started at 07:10 UTC on the same input with the mended retry, at 8 threads.
The first route attempt stopped on DRT-1231 at the same pin after 2,238 s;
the retry read net30368 from the router's log, destroyed its wire and ran
the route again, which ended in 2817 s. The ECO's own view after the route:
setup 8.7 ps, hold 14.8 ps, 1 slew pins. eco_vt.tcl then swapped one
driver (wire38902 to SLVT, place32158/A 100.4 to 94.8 ps) and read setup
+8.7 ps, hold +14.8 ps and 0 slew pins. The router's marker count at the
end, the wire kept and the signoff run on this result were not read before
the session's records were written.

5 Not run
---------

- No signoff run, final stages or views on the incremental result.
- The incremental route's time per iteration equals the full route's in the
  first two iterations, since the router's workers still cover the whole
  die; whether it ends sooner was not known when this record was written.
