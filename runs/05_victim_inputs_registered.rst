Run 05: victim choice from registered inputs
============================================

Run 04 left stage S 155.7 ps short at detailed placement. The set compare of
the MSHR table gave the held ways of the set, which fed the victim choice,
which drove the 114-bit way select and three more multiplexer levels into
the S register. Port paths from cm_req_ready into the request queue missed by
up to 81 ps.

1 Changes
---------

- Every input of the victim choice is registered at the lookup edge from the
  queue at the head of the event FIFO: the MSHR match of the queue, the held
  ways of its set, the tag forwarding select and the ways with a hit write in
  flight. The match is taken against the MSHR state after that edge, so an
  allocation on the same edge is seen. No MSHR is freed on a lookup edge.
- The lookup gives the hit line and the victim line separately, and the
  victim line is merged at the last level of the S multiplexer.
- cm_req_ready feeds only the cm_req_valid register. A request is loaded only
  into an empty port register, so requests leave at most one every two
  cycles. The testbench rate figures did not move (9.13 events per miss,
  2.218 cycles per verdict in bursts).

The testbench passed all runs with 2.0 cycles per verdict and a hit latency
of 6 cycles.

2 Result
--------

The run was made from a clean clone of commit 6ce55a4 with ``make
place-repair flow-check NUM_CORES=4``. Timing is at SS_aged with the 5%
derates and the setup uncertainty, ideal clocks and placement parasitics. The
table compares run 04, run 05 at detailed placement and run 05 after the
setup repair.

========================  ============  ============  ============
figure                    run 04        run 05 dp     run 05 repair
========================  ============  ============  ============
cells at synthesis        55,078        51,665        51,665
PEB_DEPTH                 16            14            14
WNS                       -155.7 ps     -18.6 ps      +6.2 ps
TNS                       -3.69 ns      -0.18 ns      0
violating endpoints       107           24            0
========================  ============  ============  ============

The setup repair resized six instances (five by Vt) and took 1 minute 40
seconds. The worst path before it ran from the tag SRAM through the tag
compare and the way select into the S register::

    u_tag.u_macro/rd_out[0] (fakeram7_256x32)   239.8 ps
    ...
    u_law.stage_line[78]$_DFF_P_/D               -18.6 ps slack

The die is 205.254 x 146.610 um and the core 201.150 x 142.290 um, with
51.93% utilization at the floorplan. After placement 54,545 cell instances
stand in the core (taps and SRAMs aside), 9.1% of them SLVT.
flow/check_placed.tcl and scripts/check_floorplan.tcl passed (0 of 42,462 M7
shapes on reserved tracks), and ``signoff run --early`` passed
placement, sdc (33 items), constrained (26) and exceptions (3).

3 Not checked
-------------

Clock tree, hold, routing, scan, and the shift and capture timing were not
run. Every path through an SRAM rests on its typical-only view derated by
10%, so those figures are estimates.
