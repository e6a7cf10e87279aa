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

2 Status at the stop
--------------------

At 19:48 UTC the ECO's detailed route was in its fourth iteration (2,662
violations), later than run 20's, since the routed database before the ECO
took 70 minutes against 53. The ECO, the sign-off run, the own checks, the
views and their read-back, and the release run had not finished when this
record was written, so none of their figures is given here. README,
runs/runs.csv and signoff/pending still give run 20's figures.
