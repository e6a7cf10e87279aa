Run 03: first full-size placement
================================

The RTL of every unit was synthesized with the aged SS libraries (LVT, RVT
and SLVT, LVT first), an empty adder map and ``-noabc``, and placed at 52%
utilization with the clock at 1.176 ns, at PEB_DEPTH 16. The RTL was the
working tree's, all 24 files, while the lookup, law and top files were still
being written. Timing is at SS_aged with the 5% derates and the setup
uncertainty, ideal clocks and placement parasitics.

1 Synthesis
-----------

The synthesized netlist holds 52,843 cells, which the table divides.

===================  ========
item                 count
===================  ========
cells                52,843
flip-flops           9,958
buffers              4,885
inverters            3,962
SRAM macros          7
LVT / RVT / SLVT     10,699 / 34,469 / 7,675 (SLVT 14.5%)
cell area            7,260 um2
===================  ========

Every flip-flop but the four reset synchronizer flops is a DFFHQN.

2 Floorplan
-----------

The die is 206.010 x 147.150 um (exactly 1.4:1) and the core 201.906 x
142.830 um, inset 2.052 um east and west and 2.160 um north and south (2 um
rounded up to the site and the row). Cells and SRAMs fill 52.04% of the core.
The SRAM row follows the plan's table with the free space between columns
scaled to the core width. Its channels are 20.4 um (west) and 18.3 um (A and
B). The gaps beside u_tag and u_policy (5.4 um) and between u_way1 and u_way2
(4.5 um) first kept row pieces of 1.4 and 0.5 um that no M9 strap crossed::

    [WARNING PDN-0178] Remaining channel (49.6260, 45.6210) - (51.5160, 88.2990) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The rows are now cut with a minimum row width of 5 um, which removes such
pieces. flow/check_placed.tcl, scripts/check_floorplan.tcl and
``signoff run --early`` on the placed database passed (lock, placement, sdc
with 33 items, constrained with 26, exceptions with 3). 0 of 43,368 M7 shapes
lie on reserved tracks.

3 Placement timing
------------------

Global placement ended at an overflow of 0.0995 after 404 iterations (10
minutes on 4 threads). The table compares detailed placement with the setup
repair after it (ORFS step 3_6, 16 minutes).

===========================  ==================  ==================
figure                       detailed placement  after setup repair
===========================  ==================  ==================
WNS                          -296.5 ps           -190.3 ps
TNS                          -167.0 ns           -103.9 ns
violating endpoints          727                 727
cell area (taps included)    15,720 um2 (55%)    15,728 um2 (55%)
===========================  ==================  ==================

The target of -59 ps is missed by 131 ps. The worst paths are logic depth,
not placement. These lines are from reports/place_repair_paths_by_unit.txt
(worst slack, endpoints, start and end registers)::

    -190.3 ps   128 endpoints  u_miss.u_event_buffer.issued -> u_evt_fifo.now_q
    -186.9 ps   256 endpoints  u_miss.u_event_buffer.issued -> u_evt_fifo.event_q
    -177.5 ps     1 endpoints  u_miss.u_event_buffer.issued -> u_miss.can_allocate
    -172.9 ps    48 endpoints  u_miss.u_event_buffer.issued -> u_miss.mshr_inflight
    -166.8 ps   114 endpoints  u_lookup.lookup_queue -> u_law.stage_line
    -123.4 ps   109 endpoints  u_law.stage_now -> u_law.pipe_line
     -90.9 ps    16 endpoints  u_law.u_increment.estimate_two_e2 -> u_law.u_increment.rec_e3
     -68.6 ps    13 endpoints  u_law.u_increment.rec_e3 -> u_law.u_increment.drop_next_e4

The three worst paths have 38, 29 and 32 cells (9, 9 and 7 of them
buffers) and arrive at 1,316, 1,298 and 1,247 ps against 1,134 ps. The first
runs from the pending-event buffer's issued flags through the replay and
retry decision into the event FIFO's write and pop (stage S feeding the FIFO
in the same cycle). The second is the S-stage tag and MSHR compare into the
forwarding merge, the third the D-stage decision. The increment stages E2 to
E3 and E3 to E4 miss by 91 and 69 ps.

4 Not checked
-------------

Clock tree, hold, routing and the shift and capture modes were not run. The
SRAM timing rests on their typical-only view derated by 10%, so every figure
above that involves an SRAM is an estimate.
