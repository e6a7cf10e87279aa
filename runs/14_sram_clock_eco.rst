Run 14: SRAM clock buffers in the ECO (not kept)
================================================

Run 14 tried a fix for the clk skew of run 13 (65.2 ps at SS_aged against
58.8 ps) in the ECO stage. It ran the ECO on the routed database of run 13
with one addition to flow/eco.tcl, then ``signoff run`` and the own checks on
its final database. The sign-off got worse, so the change is not in the flow.

1 Change
--------

Before the repair, the ECO read the late clock arrival of every clk register
and SRAM clock pin at SS_aged. Each SRAM clocked before the earliest register
got one BUFx4_ASAP7_75t_L in front of its clock pin, placed 2 um west of the
pin. The cause is given in runs/13_full_signoff.rst, section 4: u_way0 to
u_way2 arrived up to 10.5 ps before the earliest register, and their read
paths had over 450 ps of slack. In the ECO's session::

    eco: clk registers arrive from 317.2 to 375.3 ps at SS_aged
    eco: u_way0.u_macro/clk at 305.4 ps, 11.8 ps before the earliest register, buffered at (69.0, 85.7) um
    eco: u_way1.u_macro/clk at 310.1 ps, 7.1 ps before the earliest register, buffered at (87.9, 85.7) um
    eco: u_way2.u_macro/clk at 312.4 ps, 4.8 ps before the earliest register, buffered at (126.0, 85.7) um
    eco: u_way0.u_macro/clk now at 353.5 ps

The later SRAM clocks cost hold at the SRAM inputs: the hold repair inserted
331 buffers (run 13: 276), and 3,223 nets changed (run 13: 2,219).

2 Result
--------

The results of both runs are compared in the following table.

=================================  ======================  ======================
Figure                             Run 13                  Run 14
=================================  ======================  ======================
sign-off verdict                   SIGNOFF OPEN            SIGNOFF FAIL
setup func SS_aged                 -52.1 ps, 32 endpoints  -55.6 ps, 30 endpoints
hold func FF (sign-off)            +0.9 ps                 -0.09 ps, 1 endpoint
slew pins SS_aged / TT / FF        30 / 4 / 8              30 / 4 / 1
clk skew SS_aged / FF (own check)  65.2 / 45.1 ps          54.2 / 40.2 ps
hold-ff with 3% derate             +0.9 / -0.3 / -0.3 ps   -0.1 / -1.1 / -1.1 ps
(func / shift / capture)
routing-layers                     325 of 433 nets         329 of 436 nets
=================================  ======================  ======================

The skew fix works: clock-tree passes at both corners. The worst setup path is
the same Newton-step path into rec_e3[5], 3.5 ps slower after every wire was
routed again (22.9 fF on its D net against 22.8 fF). The hold miss is the
input path from cm_rsp_data[81] to u_miss.response_data[81], the one that the
own hold check found short in run 13. The ECO repairs hold at FF to 15 ps
without the 3% clock derate that sign-off applies at FF, which leaves this
path under 1 ps in sign-off, and the new routing took it below zero.

3 Next attempt
--------------

The SRAM clock buffers should come back together with a hold margin that
covers the 3% derate on the FF clock paths (about 10 ps at 170 ps of
insertion), so that the input paths keep a margin after the ECO's routing.
That attempt was not run.
