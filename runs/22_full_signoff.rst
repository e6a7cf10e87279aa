Run 22: make signoff at 158ef01
===============================

Run 22 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 158ef01 with an empty build folder, started at 16:58 UTC. It
contains the fixes of run 21: leaf buffers moved to their registers, the
rec_e3 registers clocked one buffer late, SRAM columns shifted so that no row
end falls under an M9 strap, the ECO's slew repair 20% under the limits and
the early timing models. ``signoff run --release`` on the ECO's database
follows it. The later commit f699a1f adds only records and documents.

1 Stages
--------

The stage figures in the following table are from the run's log (SS_aged,
estimates up to the routed database), next to those of run 20.

=====================================  ==============  ==============
Stage                                  Run 20          Run 22
=====================================  ==============  ==============
Place repair, WNS                      +1.1 ps         +1.7 ps
Tree, rec_e3 skew buffer               none            BUFx4 on 12 leaf nets
Tree, WNS before repair                -39.9 ps        -35.9 ps
Tree, WNS after repair                 +19.1 ps        +20.5 ps
Tree, hold WNS after repair            +13.8 ps        +13.5 ps
Tree, clk sink spread                  45.5 ps         49.7 ps
Global route, WNS before repair        -134.7 ps       -120.9 ps
Global route, WNS after repair         +1.3 ps         +20.0 ps
Clock nets above leaves below M6 (GR)  44 of 396       25 of 398
Detailed route                         53 min, 0       70 min, 0
Routed, setup WNS (extracted)          +13.1 ps        +25.7 ps
Routed, hold WNS (extracted)           +5.2 ps         -4.2 ps (4)
Routed, slew violations                114             71
=====================================  ==============  ==============

The tree stage moved 45 leaf buffers to their registers, and the rec_e3
trial gave (worst setup slack into or out of rec_e3)::

    post_cts: rec_e3 skew buffers on 12 leaf nets, worst setup slack into or out of rec_e3 (ps)
              none -36.9, BUFx4 -8.0, BUFx8 -13.9, BUFx12 -15.4, BUFx4 kept

The floorplan shifted the SRAM columns by +0.073, -0.375, +0.228, +0.179,
0 and -0.285 um, as in run 21.

2 ECO and sign-off
------------------

The ECO ended, after its full reroute, at::

    eco: before  setup WNS    25.7 ps (0), hold WNS    -4.2 ps (4), 71 slew, 0 capacitance
    eco: after   setup WNS    -0.4 ps (3), hold WNS    10.4 ps (0), 18 slew, 0 capacitance

``signoff run signoff/sapodilla_aqm.toml --release -D
results=build/flow/orfs/results/asap7/sapodilla_aqm/eco --out
build/signoff-release`` was started on the ECO's database as soon as the ECO
ended, next to the sign-off run of make signoff. The checks that it had
ended at 20:35 UTC with SIGNOFF FAIL: 24 checks pass, and drc, slack, clocks,
electrical and record fail. Its checks are listed in the following table.

=============  ========  =====================================================
Check          Result    Detail
=============  ========  =====================================================
slack          FAIL      setup func SS_aged -0.4 ps on 3 of 19,930 endpoints, u_miss.u_event_buffer.issued[11] into u_miss.mshr_inflight[5][2]; 71 of 72 items pass
electrical     FAIL      slew 18 pins at SS_aged, 2 at TT, 2 at FF in every mode, worst the output cm_req_queue[2] (203 ps at SS_aged); no clock pin among them
clocks         FAIL      only the stale pending row slew/* (nothing fails under it)
drc            FAIL      only the stale pending rows M8.L.1 and M8.W.1 (nothing fails under them, 63 of 315 windows)
routing        PASS      6 of 6 items
record         FAIL      setup slack -0.4 ps against run 20's recorded -28.8 ps (runs/signoff.csv is still run 20's)
ir             PASS
lvs, gatesim   PASS
bench, equiv   PASS
=============  ========  =====================================================

The release run also gives hold +1.0 ps (worst of every mode and corner),
51,524 cells at synthesis, a die of 31,437 um2 and 52.04 mW.

The setup misses of run 20 in rec_e3 are gone, and the worst path is now in
the MSHR bookkeeping of u_miss. The clock transition misses are gone, and the
slew misses left are on output ports driven across the SRAM row, which the
ECO's port repeaters did not bring under 100 ps. The M8 rows and the clock
slew row were removed from signoff/pending.

3 Status at the stop
--------------------

At the stop the sign-off run of make signoff with its record to runs/signoff.csv, the own checks (clock
skew, routing layers, hold-ff and the rest) and the read-back of the views
had not finished, so none of their figures is given here. The README table
and the own checks' pending rows still give run 20's figures.
