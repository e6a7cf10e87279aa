Run 21: clock leaves, rec_e3 clock, strap row ends and early timing models
=============================================================================

Run 21 traces four misses of run 20 on that run's databases and tries each
fix there before the full run 22. The clock tree and global route figures
come from ``make do-cts do-global-route NUM_CORES=8`` on run 20's placed
database (3_place.odb and 3_place.sdc, with its aged libraries) and are
estimates. The floorplan figures come from ``make do-floorplan do-place
NUM_CORES=4`` on run 20's synthesized netlist. The timing model figures come
from ``make check-timing-model`` on copies of run 20's views. No detailed
route, GDS or sign-off was run on these trial databases.

1 Clock transition and skew
---------------------------

Run 20 ended with 82.2 ps of clk skew at SS_aged and 69 pins over the slew
limit. The clock pins among them all hang on one leaf net of MSHR lines 3,
4, 5 and 12 each, and the latest registers of the tree are on the same nets.
The earlier reading of run 20, that the second balance pass put a BUFx4 on
128 registers, was wrong: every balance buffer drives one BUFx8 at the head
of the gated branch. The leaf net of line 4 at SS_aged, with extracted
parasitics::

    clkbuf_4_2__f_u_miss.g_mshr[4].line_clock/Y    165.834  32.67  slew  42.9
    u_miss.g_mshr[4].line_q[55]$_DFF_P_/CLK        137.052  47.79  slew 146.7
    u_miss.g_mshr[4].line_q[60]$_DFF_P_/CLK        142.884  58.86  slew 152.4

The tree builder places its buffers on the points of an H-tree and moves
those that land on an SRAM to the nearest free site. The points of the MSHR
line trees fall on u_way3 (x 146.967 to 163.687 um), so 41 leaf buffers
stood at its east edge with their registers in the channel west of it, 40 to
62 um away. The tree stage estimates clock wires as M6 and M7, which leaf
nets do not use, so the spread it measured (62.7 ps before the SRAM
buffers, 45.5 ps at the end) did not show these leaves.

post_cts.tcl now moves a leaf buffer whose farthest register lies more than
20 um away to the centre of its registers, with the dummy loads of its net,
and legalizes before any arrival is measured. On run 20's placement the 41
leaves moved, and the farthest register of each then lay 4.6 to 20.3 um
away. Their clock transition after routing is measured in run 22.

2 Setup into rec_e3
-------------------

Run 20's three setup misses (-28.8 ps) run from estimate_negative_e2[2]
into rec_e3_copy[0..2].rec[8]. The capture clock arrives 62 ps before the
launch clock (276 ps early and 337 ps late at SS_aged, the derates
included), and the last wire of the path is a BUFx2 that the ECO's slew
repair added, which drove 15.9 fF with 112 ps of slew. Read on run 20's
final database at SS_aged:

==================================  ===========
Paths                               Worst slack
==================================  ===========
Into rec_e3 (setup)                 -28.8 ps
Out of rec_e3 into drop_next_e4     +82.1 ps
Into rec_e3 (hold)                  +140.3 ps
==================================  ===========

The registers of rec_e3 now take their clock through one more buffer on each
of their 10 leaf nets, of the size that gives the best of the setup slacks
into and out of them. At the tree stage::

    post_cts: rec_e3 skew buffers on 10 leaf nets, worst setup slack into or out of rec_e3 (ps)
              none -39.9, BUFx4 -13.5, BUFx8 -16.8, BUFx12 -18.7, BUFx4 kept

The ECO's slew repair now aims 20% under the slew and capacitance limits,
since a buffer it adds is sized on estimated wires.

The following table compares the trial with run 20 at the same placement.

==================================  ==============  ==============
Stage (SS_aged, estimates)          Run 20          Run 21
==================================  ==============  ==============
Tree, WNS before repair             -39.9 ps        -33.4 ps
Tree, WNS after repair              +19.1 ps        +17.8 ps
Tree, hold WNS after repair         +13.8 ps        +13.8 ps
Tree, clk sink spread               45.5 ps         45.9 ps
Global route, WNS before repair     -134.7 ps       -111.9 ps
Global route, WNS after repair      +1.3 ps         +20.0 ps
Global route overflow               0               0
Clock nets above leaves below M6    44 of 396       37 of 398
==================================  ==============  ==============

3 M8 markers at x 165.95 um
---------------------------

The 113 M8.L.1 and M8.W.1 markers of run 20 lie on a column of supply via
stacks at x 165.95 um. The M9 VDD strap at x 165.504 to 165.984 um crosses
the east end of the rows beside u_way3, which start at 165.726 um. The M2 to
M9 stack then fits into the part of the strap over the rails, with via8_9
at x 165.855 um, while the M7 track rule puts via7_8 at 165.904 um. The two
M8 enclosures overlap 49 nm apart, and the M8 fill between them leaves 4 nm
slivers and 73 nm jogs. Row ends also fell inside straps at u_counters,
u_policy, u_tag, u_way0 and u_way1. The DRC ran on 63 of 315 windows, so
those were not seen.

macros.tcl now shifts each SRAM column by the fewest nanometres that put every
row end at least 50 nm clear of every M9 strap. The strap geometry is shared
with power_grid.tcl in flow/straps.tcl. The floorplan check gains the
strap_rows verdict. On run 20's netlist the columns moved by +0.073 um
(u_counters), -0.375 um (u_policy and u_tag), +0.228 um (u_way0), +0.179 um
(u_way1), 0 (u_way2) and -0.285 um (u_way3).

==================================  ===================  ===================
Floorplan                           Run 20               Run 21
==================================  ===================  ===================
strap_rows (check_floorplan)        FAIL, 1597 of 2235   ok, 0 of 2235
M9 straps                           153                  153, same x
Straps with an offset via7_8 pair   9                    4
4 nm M8 fill shapes at x 165.761    318                  0
Channel widths (um)                 21.09, 18.90, 18.90  20.64, 18.85, 18.61
==================================  ===================  ===================

The four offset pairs left stand where a strap crosses an SRAM edge, on the
stacks down to the SRAM's M4 supply pins. Their M8 fill has the normal width.
tests/cases/floorplan_bad.tcl now also ends the top row inside a VDD strap,
which strap_rows fails. IR drop of the shifted grid is measured in run 22.

4 Early clock-to-output of the timing models
--------------------------------------------

views-check failed in run 20 because the models' early clock-to-output was
9 to 19 ps larger than the block's. write_timing_model builds each
clock-to-output arc from the late path alone. At one corner without derates
the block's early path is still faster, since early analysis takes the low
end of each input pin's capacitance range and, where several registers drive
one output, the fastest of them. Read on run 20's database at SS_aged for
cm_req_data[94]::

    flat, min path:  ... $_DFF_P_/CLK 281.69 ... cm_req_data[94] (out) v  389.21
    flat, max path:  ... $_DFF_P_/CLK 295.37 ... cm_req_data[94] (out) ^  410.23
    model arc:       clk -> cm_req_data[94] v  408.05

The views now include sapodilla_aqm_<corner>_early.lib, the late model whose
clock-to-output tables are moved by the block's early minus late arrival of
each port, clock and edge, read with read_liberty -min next to the late
model. check-timing-model reads the pair the same way.

===========  ============  ======  ============  ===========
Corner       Interface     Block   Model before  Model after
===========  ============  ======  ============  ===========
SS_aged      ahb           218.14  227.62        217.68
SS_aged      context       389.21  408.05        388.96
SS_aged      events        377.97  393.79        376.44
SS_aged      scan_core     421.59  431.42        415.80
SS_aged      scan_fabric   422.85  438.68        419.59
FF           context       214.42  223.06        214.15
FF           events        208.62  215.38        207.21
FF           scan_fabric   229.81  234.97        225.91
===========  ============  ======  ============  ===========

At SS_aged every figure is then within tolerance (22 of 22). At FF one late
figure stays out, scan_core clock-to-output at scan_out[6] (349.92 ps
against 342.81, 7.11 ps over a 7.00 ps limit), as in run 20. The early model
is exact at the 5 fF load of the constraints and approximate elsewhere on
the load axis, and its transition tables and pin capacitances are the late
ones.
