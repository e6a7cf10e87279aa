Run 29: make signoff from a clean checkout and the release run
==============================================================

Run 29 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 90bd019 with an empty build folder. It started at 10:53 UTC
and ended at 14:19 UTC (3 h 26 min). Unlike run 25, no commit was changed
during the run, and signoff/pending held only the two rows of the own checks
(clock-tree and routing-layers). The trunk route trials of run 28 ran beside
it on the same machine at up to 7 threads.

1 Stages
--------

Every stage figure equals run 25's (runs/25_full_signoff.rst, section 2).
The ECO lines of the log:

::

    eco: before  setup WNS    25.7 ps (0), hold WNS    -4.2 ps (4), 71 slew, 0 capacitance
    eco: placed  setup WNS    25.7 ps (0), hold WNS    17.0 ps (0), 0 slew, 0 capacitance
    eco: estimated setup WNS    -5.9 ps (1), hold WNS    -7.7 ps (16), 17 slew, 0 capacitance
    eco: second  setup WNS    -5.9 ps (1), hold WNS    16.6 ps (0), 2 slew, 0 capacitance
    eco: 15247 nets changed
    eco: full route, 63228 signal wires destroyed, 0 kept
    eco: detailed route attempt 1 ended in 3327 s
    eco: after   setup WNS    10.0 ps (0), hold WNS    15.5 ps (0), 0 slew, 0 capacitance

The detailed route of the base flow took 3,621 s at a peak of 25.5 GB. The
databases differ from run 25's byte for byte, and what differs was not
read. The 19 figures that the sign-off run wrote to runs/signoff.csv equal
those of run 25, so the file is unchanged.

2 Sign-off
----------

The sign-off run inside make signoff gave SIGNOFF PASS: 28 checks pass, and
frozen, antenna, rebuilt, levels, faults and record do not apply (record
writes runs/signoff.csv with --record and compares nothing).

=============  ================  ================  ================
Worst slack    SS_aged           TT                FF
=============  ================  ================  ================
func setup     +10.0 ps          +240.5 ps         +316.0 ps
func hold      +41.6 ps          +24.0 ps          +4.5 ps
shift setup    +7,105 ps         +7,218 ps         +7,270 ps
capture setup  +7,105 ps         +7,218 ps         +7,270 ps
=============  ================  ================  ================

Hold in shift and capture equals func at each corner. Other figures of
build/signoff-full/report.json: clock skew 85.8 ps, port skew 30.3 ps,
clock slew 50.4 ps, IR drop 1.0% (6.3 mV), wire 458,004 um, power 52.13 mW,
cells 51,524 at synthesis, die 31,437 um2.

The own checks (runs/29_own_checks.txt) give the same lines as run 25's.
reset-xcheck, slvt-share (8.34%), hold-ff (+4.5 ps in every mode), scan-sim
and views-check pass. clock-tree fails at 85.8 ps against 58.8 ps, and
routing-layers fails on 305 of 412 trunk nets. make signoff therefore ends
with an error.

3 Release run
-------------

``signoff run signoff/sapodilla_aqm.toml --release -D
results=build/flow/orfs/results/asap7/sapodilla_aqm/eco --out
build/signoff-release`` followed on the run's build from 14:42 to 15:05 UTC
and gave SIGNOFF PASS. 29 checks pass, and frozen, antenna, rebuilt, levels
and faults do not apply.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sapodilla_aqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views are those of run 25 byte for byte (Liberty models, abstract, gate
netlist, func SDC), and so are the model comparison reports of make
views-check (runs/25_timing_models.txt). Release 1.0 is therefore signed
off by the signoff command but misses the two exit criteria of section 2,
which stay in signoff/pending.

4 Not run
---------

- The trunk layers and the clk skew were not changed in this run. Run 28
  (runs/28_trunk_rail_strips.rst) is the third attempt at the trunk layers,
  made on run 25's clock tree database.
- The incremental ECO (ECO_ROUTE=incremental) is not the default and was
  not run here.
