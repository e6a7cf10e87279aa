Run 10: ECO of run 09 with every signal wire routed again
==========================================================

Run 10 is the ECO stage (``make eco NUM_CORES=8``, flow/eco.tcl of commit
d1a65e8) on the routed database of run 09 (5_route.odb, flow of commit
4025757). It is the first ECO that produced a routed database, and sign-off
judged its slack and slew.

1 Cause of the -199 ps of run 09's last attempt
-----------------------------------------------

Run 09's fourth ECO attempt (not committed) ended at setup -199.0 ps on 61
endpoints. Its worst path, read again with the SS_aged libraries, the func SDC
and the SPEF of that database, ends in two repeaters that repair_design had
put on the D net of u_law.u_increment.rec_e3[4]::

     1    3.6   63.9   48.8 1403.6 ^ wire41350/Y (HB1xp67_ASAP7_75t_SL)
     1   13.2  321.9  179.8 1583.4 ^ wire41349/Y (HB1xp67_ASAP7_75t_R)
               322.4    8.1 1591.5 ^ u_law.u_increment.rec_e3[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)

HB1xp67 matches the flow's dont-use pattern ``*xp*_ASAP7*``, but eco.tcl reads
the database in a session of its own and never applied DONT_USE_CELLS. That
netlist held 35 cells of the excluded sizes, the routed database of run 09
two (NAND2x1p5 from synthesis). The -199 ps came from those cells, not from
the new routing, as the run 09 record had assumed.

2 Changes
---------

- eco.tcl applies ``set_dont_use $::env(DONT_USE_CELLS)``, as the flow does.
- Cells whose master is unchanged after repair are LOCKED during
  detailed_placement and PLACED again after it, so that only new and resized
  cells move.
- After the incremental global route every signal wire is removed and the
  detailed router routes the whole block along the guides in the database.
  Routing only the changed nets had stopped with broken nets and a
  segmentation fault in run 09 (twice).

3 Result
--------

The ECO log gives::

    eco: before  setup WNS   -44.3 ps (14), hold WNS     9.1 ps (0), 220 slew, 0 capacitance
    eco: 2421 nets changed
    eco: 62316 signal wires to route again
    eco: after   setup WNS   -65.1 ps (15), hold WNS    14.0 ps (0), 21 slew, 0 capacitance

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
repair_design                          44 buffers on 40 nets, 2 cells resized
repair_timing -setup                   187 cells resized (152 Vt swaps), 148 pin
                                       swaps, 2 clones; WNS -23.3 ps estimated
repair_timing -hold (15 ps margin)     232 buffers, hold +15.0 ps
detailed_placement                     318.8 um in all, 16.6 um at most
detailed_route                         47 min 34 s on 8 threads, peak 26.2 GB,
                                       one violation left, 686,722 vias
                                       (run 09: 685,769)
=====================================  ===========================================

``signoff run --only slack,electrical -D results=...eco`` on the ECO's final
database agrees with the ECO's own figure:

=============================  ===================  ===================
Figure                         Run 09               Run 10 (ECO)
=============================  ===================  ===================
setup WNS, func SS_aged        -44.3 ps (14)        -65.1 ps (15)
hold WNS, all modes            +1.0 ps (FF)         +2.5 ps (FF)
slew, pins over 100 ps         220 / 129 / 125      21 / 13 / 12
(SS_aged / TT / FF)
=============================  ===================  ===================

4 Diagnosis
-----------

The ECO trades setup for slew. On the worst path (estimate_two_e2[6] to
rec_e3[13]) the Newton step is the same cell for cell up to its last gate,
AO21x2 _67743_. In run 09 that gate drove the 17.2 fF D net alone (arrival
1453.4 ps). repair_design found the net over the slew limit at SS_aged, which
sign-off confirms (_14630_ is among its 220 pins), and put two BUFx3 on it
(wire41342, wire41341); the arrival became 1482.9 ps. The setup repair that
followed judged the new nets with wire load models (EST-0027, no estimated
parasitics), saw -23.3 ps and kept the buffers.

Of the 21 pins still over the limit at SS_aged, 15 are outputs: cm_req_queue,
cm_req_write and scan_out. Their drivers stand in the channel at x 80 um or in
the logic far from the pins, and the wire runs past the SRAM row to the pins at
the bottom of the east edge (cm_req_queue[4]: BUFx5 at (86.9, 6.2) um, pin at
(209.6, 6.0) um, 232.5 ps). repair_design did not touch them.

An attempt to route only the changed nets with the dont-use list in place was
started alongside run 11's detailed routing and was killed by the kernel for
memory at 25.5 GB, 20% into the router's first pass with no violation. One
detailed router needs about 26 GB on this block whatever the number of nets,
so two cannot run side by side on this machine (47 GB).
