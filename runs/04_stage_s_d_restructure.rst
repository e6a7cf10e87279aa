Run 04: stages S and D restructured
===================================

Run 03 missed the period by 296.5 ps at detailed placement. Its worst groups
were logic depth in the RTL, not placement::

    -296.5 ps   256 endpoints  u_miss.u_event_buffer.issued -> u_evt_fifo.event_q
    -264.4 ps   114 endpoints  u_lookup.lookup_queue -> u_law.stage_line
    -251.7 ps   113 endpoints  u_law.stage_now -> u_law.pipe_line

The first came from the accept decision of stage S, which reached the event
FIFO's storage through head_pop in the same cycle. The second is the tag and
MSHR compare into the forwarding merge, the third the law decision in D.

1 Changes
---------

- The event FIFO writes every accepted event, so the pop no longer reaches its
  storage. The pop is registered and applied one edge later, and the head
  shows the next entry meanwhile.
- The FIFO computes the sojourn at intake, so no later stage subtracts.
- The lookup and the replay have separate same-queue compares, which takes
  the replay issue flags off the lookup's accept. The forwarding select of a
  lookup is computed one cycle early from the FIFO head and registered at
  the lookup edge.
- Stage S prepares the below-target test, now + I_ns, now + 16 and the window
  ends of after() and of the re-entry test, so stage D is compares and
  multiplexers. The window formulas were compared with the original ones on
  400,000 random cases without a difference.

These add about 370 flip-flops. The testbench passed after every change with
unchanged figures (2.0 cycles per verdict, hit latency 6).

2 Result
--------

The table gives detailed placement without setup repair, same flow settings.

========================  ============  ============
figure                    run 03        run 04
========================  ============  ============
WNS                       -296.5 ps     -155.7 ps
TNS                       -167.0 ns     -3.7 ns
violating endpoints       727           107
========================  ============  ============

The worst group left is u_lookup.lookup_queue -> u_law.stage_line (-155.7 ps,
101 endpoints): the set compare of the MSHR table gives the held ways, which
feed the victim choice, which drives the 114-bit way select. Port paths from
cm_req_ready into the request queue miss by up to 81 ps. The increment stages
E2 to E3 and E3 to E4 missed by 91 and 69 ps after setup repair in run 03.

Not checked: clock tree, hold, routing. The RTL was the working tree later
committed as 2d594d0.
