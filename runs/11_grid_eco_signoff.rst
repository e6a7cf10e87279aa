Run 11: denser M9 straps, ECO without buffers on setup misses, make signoff
=========================================================================

Run 11 is the first ``make signoff NUM_CORES=8`` from an empty build folder:
every stage from synthesis to GDS, the ECO, the hand-off views, the sign-off
command and the own checks, in one make call on a fresh checkout of commit
6cfa130 (the flow stages of fcd553f are the same files). The RTL is the frozen
RTL of cd7a7b4. Two things changed against run 09: the power grid and the ECO.

1 Power grid
------------

Run 09 dropped 2.87% (18.1 mV) at u_tag.u_macro against a limit of 2%. The
solver's currents (ir/VDD.current.csv of that run) put 0.367 mA through each
via stack from an M9 strap to an SRAM's M4 supply pin. Each stack is one cut
on every via layer (checked on the floorplan database: via8_9 1x1, via7_8 1x1,
via6_7 1x1, via5_6 1x1, VIA45), about 46 ohm by the kit's cut resistances, so
one stack gives 17 mV.

Two columns of cuts (``-max_columns 2``) doubled every cut but V5, but put
3,339 M7 shapes on reserved tracks (check_routing_layers on the floorplan
database), so it was not kept. The M9 straps now stand at half the pitch,
2.688 um for each net, which doubles the stacks on every SRAM pin row. They are
0.48 um wide, since from 0.5 um up M9 needs 0.5 um of spacing along a
full-height strap (1.0 um from 1.0 um up). At the floorplan the via stacks
put no M7 shape on a reserved track, and pdngen left out 86 stacks beside the
halos of u_counters and u_policy (PDN-0195).

2 Flow
------

======================  ==========================  ==========================
Stage                   Run 09                      Run 11
======================  ==========================  ==========================
cells at synthesis      51,498                      51,498
placement repair        -6.2 ps, TNS -0.03 ns       -7.2 ps, TNS -0.10 ns
clock tree, SS_aged     setup -18.1 ps,             setup -25.6 ps,
                        clk skew 56.9 ps            clk skew 55.1 ps
clock tree, FF hold     +4.3 ps                     +0.3 ps
global route            0 overflow, -67.4 ps        0 overflow, -55.8 ps
                        after repair                after repair
detailed route          1 violation                 1 violation, 57 min on 8
                                                    threads (24.7 GB)
======================  ==========================  ==========================

Global routing capacity fell by 1.6% on M3 and by 0.5 to 3.8% on M4 to M7 (the
doubled stacks); usage stayed at 20%.

3 ECO
-----

Run 10 showed that the ECO's slew repair put buffers on the D nets of the
Newton step's setup misses, and that the setup repair, which sees new nets
with wire load models, could not judge them (runs/10_eco_reroute.rst).
eco.tcl now keeps the D nets of the setup misses out of the slew repair
(set_dont_touch for that step), lets the setup repair only resize, swap Vt and
swap pins, so that every net keeps its extracted parasitics, and gives each
output over the slew limit the strongest buffer as driver and a repeater
midway. On run 09's database that repair estimated setup -0.6 ps (run 10:
-23.3 ps). In run 11::

    eco: before  setup WNS   -52.1 ps (17), hold WNS     5.7 ps (0), 185 slew, 0 capacitance
    eco: 17 D nets of setup misses kept out of the slew repair
    eco: 2219 nets changed
    eco: 62438 signal wires to route again

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
repair_design                          30 buffers on 40 nets, 4 cells resized
outputs over the slew limit            19 (cm_req_queue, cm_req_write,
                                       hrdata[23], scan_out): driver to
                                       BUFx16f, repeater midway
repair_timing -setup                   125 cells resized (95 Vt swaps), 112 pin
                                       swaps; WNS -11.4 ps estimated
repair_timing -hold (15 ps margin)     276 buffers, hold +15.0 ps
=====================================  ===========================================

After detailed routing of the whole block along its guides (about 50 minutes)
the ECO read::

    eco: after   setup WNS   -52.1 ps (32), hold WNS    12.9 ps (0), 30 slew, 0 capacitance

The worst path is the one before the ECO, cell for cell, at the same slack: the
setup repair's -11.4 ps did not survive routing. Its last gate, AO222x2
_67814_, drives 22.8 fF on the D net of rec_e3[5] (142 ps of slew, 65.6 ps of
delay), a net kept out of the slew repair, and no larger AO222 exists.

4 Sign-off of run 11
--------------------

``make signoff`` ran the sign-off command on the ECO's database and gave
SIGNOFF FAIL. What it showed:

- ir passes: VDD 1.14% (7.16 mV) and VSS 1.06% (6.68 mV) at u_tag.u_macro,
  against 2.87% in run 09. The pending row is to be removed.
- size, equiv and gatesim could not run: the configuration took the
  synthesized netlist from the folder of the database it judged, and the ECO's
  folder has none. [files] synth now names the flow's folder.
- routing (32,918 router markers, 21,558 of them M2 minimum area), drc
  (20,053 V1 enclosure markers, 1,931 M3 and 262 M2 corner spacing) and lvs
  (5 M2 shapes of the database missing from the GDS) fail. The detailed router
  adds patches to the wires, and extract_parasitics drops them; eco.tcl had
  extracted before it wrote the database ('signoff help layout', routing). It
  now writes the database first. Run 10's database has the same fault; only
  its slack and slew were judged.
- record fails only because synth_cells was not measured.
- slack: setup -52.1 ps at SS_aged (32 endpoints, TNS -0.48 ns); hold +33.0 ps
  SS_aged, +20.9 ps TT, +0.9 ps FF; shift and capture setup +7.04 ns or more.
- electrical: 30 pins over the slew limit at SS_aged, 4 at TT, 8 at FF. All
  outputs now pass; the worst pins are the D pins of rec_e3 (166 ps), whose
  nets were kept out of the repair.

The own checks, run by the same make call on that database: reset-xcheck
and slvt-share (8.48%) pass; hold-ff misses by 0.3 ps in capture mode
(u_miss.response_data[81]); routing-layers finds 325 of 433 clock nets above
the leaves with metal below M6 away from their pins (run 09, without an ECO:
297 of 429; the ECO routes the clock nets again too, and run 11 was not
counted before it); clock-tree gives clk skew 65.2 ps at
SS_aged against 58.8 ps and 45.1 ps at FF, insertion delay 352.6 ps.

5 Run 12: the ECO again, and make signoff
-----------------------------------------

Run 12 is the ECO stage of run 11 again with eco.tcl of commit eba9578, then
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, whose stages up to the
final database of run 11 were up to date.

The ECO repeated run 11's exactly up to detailed routing (same repair, 2,219
nets changed, 62,438 wires routed again) and ended at the same figures::

    eco: after   setup WNS   -52.1 ps (32), hold WNS    12.9 ps (0), 30 slew, 0 capacitance

The database is now written before extraction. The sign-off command wrote its
record (setup -52.1 ps, hold +0.9 ps, 51.69 mW, 431,192 um of wire), and the
own checks repeated run 11's figures, but the machine was replaced before the
command's report and the own checks' output were copied out of the build
folder. Run 13 (runs/13_full_signoff.rst) therefore repeats ``make signoff``
from an empty build folder.
