Run 06: clock tree and global route
==================================

Run 06 takes the placed block of run 05 through clock tree synthesis and
global routing for the first time. The SRAM clock pins are taken off the clock
net before the tree is built and hung on the register tree afterwards. Once
the tree exists, the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean register arrival, and setup
is repaired at SS_aged. Hold is only measured. Global routing keeps every
clock net above the leaf level on M6 and M7.

1 Changes
---------

The new stages read ``flow/route.mk``, which includes ``flow/config.mk`` and
adds their own settings, so the stamps of synthesis, floorplan and placement
do not move. The new files are listed in the following table.

=========================  ==================================================
File                       Content
=========================  ==================================================
``flow/route.mk``          CTS and global-route settings (SKIP_CTS_REPAIR_TIMING
                           = 1, LVT BUFx4, BUFx8 and BUFx12 for the tree,
                           SKIP_INCREMENTAL_REPAIR = 1)
``flow/clock_tree.tcl``    PRE_CTS_TCL: SRAM clock pins off the net, clock wire
                           estimate from M6 and M7
``flow/post_cts.tcl``      POST_CTS_TCL: SRAM clock pins onto the nearest
                           register leaf net, SDC read again, setup repair,
                           detailed placement
``flow/global_route.tcl``  PRE_GLOBAL_ROUTE_TCL: clock layers M6 to M7
``flow/clock_report.tcl``  arrivals, skew, slack and slew after CTS
``flow/route_report.tcl``  layers of the clock nets above the leaves
=========================  ==================================================

The Makefile gains ``cts`` and ``route`` after the placement section.
``make -n`` prints the same commands for ``place-repair``, ``flow-check``,
``ci`` and ``all`` as the committed Makefile.

2 Result
--------

The run was made on commit 9e97dbe with the new files of this record (committed
afterwards), by ``make route
BUILD=build/route/flow NUM_CORES=4``, after a fresh ``make place-repair`` in
the same build folder. Placement reproduced run 05 (WNS +6.2 ps, no
violations). Timing below uses placement parasitics with M6 and M7 wire for
the clock nets above the leaves.

2.1 Clock tree
~~~~~~~~~~~~~~

The tree builder made 1,515 clock cells in 2 minutes 15 seconds. The
register tree of clk has 5,501 sinks, 567 leaf buffers and a depth of 5 to 6.
The 47 clock gates on clk went to a separate tree of 12 leaf buffers and
depth 3, and each gated branch got a small tree of its own. hclk has 119 sinks
and a depth of 2. Arrivals at the register clock pins, midway between early
and late, are given in the following table.

============  =========  ==========  ==========  ==========  =========
Clock         Corner     Minimum     Mean        Maximum     Skew
============  =========  ==========  ==========  ==========  =========
clk (9,404)   SS_aged    305.2 ps    329.6 ps    352.7 ps    47.5 ps
clk           FF         158.3 ps    174.2 ps    188.9 ps    30.5 ps
hclk (112)    SS_aged    109.9 ps    111.5 ps    114.1 ps    4.2 ps
hclk          FF         55.9 ps     57.5 ps     59.8 ps     3.9 ps
============  =========  ==========  ==========  ==========  =========

Each SRAM clock pin was joined to the leaf net whose driver was nearest
(3.9 to 12.1 um away). The SRAMs are clocked 15.8 to 28.0 ps after the
register mean at SS_aged and 8.0 to 18.1 ps after it at FF.

2.2 Timing after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Setup missed by 37.1 ps over 77 endpoints once the SDC was read with the
tree built. The setup repair swapped 27 cells to a faster Vt, added two
buffers and took 11 seconds. The figures are given in the following table.

=================================  ============  ============
Figure                             SS_aged       FF
=================================  ============  ============
setup WNS                          +0.5 ps       +288.0 ps
setup TNS                          0             0
hold WNS                           -73.6 ps      -61.4 ps
hold TNS                           -7.63 ns      -14.90 ns
hold violating endpoints           205           840
max slew violations                149           78
=================================  ============  ============

The worst setup path is still stage S, from the tag SRAM into the S
register, and it now carries 76 ps of clock skew against it::

    375.7  clock network delay (propagated)   u_tag.u_macro/clk
    299.8  clock network delay (propagated)   u_law.stage_line[21]$_DFF_P_/CLK
      0.5  slack (MET)

Every FF hold violation starts at an input port. 413 end on registers (worst
-61.4 ps, cm_rsp_data into u_miss.response_data) and 427 end on SRAM inputs
(worst -38.7 ps). No register-to-register path misses hold at FF.

2.3 Global route
~~~~~~~~~~~~~~~~

Global routing took 75 seconds after 9 minutes of pin access (12 minutes
for the step), and routed
56,956 nets with 486,750 um of wire. The first pass overflowed, and the
router needed 10 of its 30 extra iterations to clear it. The final usage of
each layer is given in the following table.

=======  ==========  ==========  =========  ========
Layer    Resource    Demand      Usage      Overflow
=======  ==========  ==========  =========  ========
M2       606,255     217,427     35.86%     0
M3       788,178     258,650     32.82%     0
M4       592,126     75,055      12.68%     0
M5       683,371     32,047      4.69%      0
M6       551,425     85,769      15.55%     0
M7       349,950     9,074       2.59%      0
Total    3,571,305   678,022     18.99%     0
=======  ==========  ==========  =========  ========

The overflow after 5 iterations lay in two places (105 congested cells). The
worst was a cluster of global-route cells at (102.0, 107.7 to 109.4) in the
event buffer, where the gated branches of the 16 event-buffer clock gates meet
(M6 capacity 18 to 25, usage 204 to 208). The other was a row of cells along
y = 34.8 over the SRAM row, where the gated branches of the MSHR line clocks
cross with the way read data (capacity 6, usage 7). Both come from clock
nets that are held to M6 and M7::

    violation type: Horizontal congestion
        srcs: net:clknet_0_u_miss.u_event_buffer.g_entry\[4\].entry_clock ...
        comment: capacity:18 usage:204 overflow:186
        bbox = (102.0300, 107.7300) - (102.6000, 108.3000) on Layer -

Of the 372 clock nets above the leaves, 343 have guides on M6 and M7 only,
apart from via stacks at their pins. The other 29 have guides on M5 longer
than two global-route cells (1.7 to 25.1 um, running north-south). Two of them
belong to the clock-gate tree of clk (clknet_1_0__leaf_clk and
clknet_1_1__leaf_clk), 26 to the gated branches of the MSHR lines and one to
an event-buffer entry, in the same gated trees that overflowed above. Each of them
is of type CLOCK and drives only tree buffers, so the router should have
kept it on M6 and M7.

3 Problems
----------

**SRAM on a gate leaf.** The first attempt joined u_way2 to a leaf of the
clock-gate tree, which would have clocked it about 150 ps early. Nets that
drive only clock gates are now left out of the choice, and the figures above
are from the second attempt.

**Clock gates on an early tree.** The tree builder treats clock gates as
macro sinks, so the 47 gates are clocked from their own tree at about 165 ps
at SS_aged, while the registers that launch their enables sit at 330 ps
(setup skew of 243 ps in ``report_clock_skew``). Every gating check met after
repair, but each starts with up to 243 ps against it. The gated registers themselves are
balanced with the others. Hanging the gates on the register tree in the same
way as the SRAMs would move their registers later by the gate and branch
delay, so the better fix is to keep the gates where they are and place the
enable registers next to their gates, or to clock the enable registers from
the gate tree.

**SRAMs clocked late.** The nearest leaf puts each SRAM 16 to 28 ps after the
register mean, which costs stage S about 76 ps against its early capture
registers. Joining each SRAM to the parent net of its nearest leaf buffer
would clock it about one buffer earlier. That also helps hold on the SRAM
inputs, which miss at FF.

**Slew on test nets.** The 149 slew violations lie on 40 data nets. test_mode
(51 pins) and the nets behind it are the largest, with slews up to 958 ps. They
are held constant by case analysis in the functional mode, so neither
placement nor the tree stage repairs them. They should be buffered with
``insert_buffer`` before CTS. They were not checked at placement.

**Clock nets on M5.** 29 clock nets above the leaves break the M6 and M7
rule at global route. They are the nets that overflowed in the first pass,
so the overflow removal most likely moved them off their layer range. The
cause was not confirmed. Two fixes should be tried: spread the 16
event-buffer gates and the MSHR line gates with placement padding so their
branches do not share one column of cells, and route the clock nets first
in a session of their own with the signal nets' capacity reserved. The
check in ``flow/route_report.tcl`` reads the guides, so a detailed route is
also needed to confirm what is left.

**Dry runs write stamps.** ``make -n place-repair`` runs ``flow/stage.py``,
because its recipe line holds ``$(MAKE)``. The wrapper then runs the inner
make as a dry run, finds the old outputs and writes a new stamp, so a dry run
can mark a stale build as up to date. It did so in ``build/flow`` during this
run, and those stamps were put back by hand. The stage recipes should call
the inner make through a variable that make does not treat as recursive, or
stage.py should refuse to stamp under ``-n``.

**Hold at FF.** All 840 misses are port paths, as expected with an input
minimum of 0 against the mean arrival and the 8% clock derate. Hold repair at
FF remains to be done, with room for about five buffers on each SRAM input.

4 Not checked
-------------

Detailed routing was started by hand (ORFS step 5_2_route) and stopped at the
end of the time box, halfway through its first iteration. At 50% it reported
3,381 violations after 13 minutes 46 seconds and used 14.9 GB, so a full
detailed route needs its own slot. Global route ran without its incremental
repair (SKIP_INCREMENTAL_REPAIR = 1), so timing after global route is not
given. Timing uses placement estimates only, with one corner in each session.
``make ci`` and ``signoff run`` were not run on the new stages. The shift and
capture modes were not timed.
