Run 01: flow bring-up on a stand-in netlist
===========================================

The flow was first taken through placement on a stand-in of the block under
build/flow/stub, with the real port list, the seven SRAM wrappers, both reset
synchronizers, the register crossing and one clock gate, and about 6,800 cells
of stand-in logic. The stand-in is not part of the repository.

1 Power grid and M7 reservation
-------------------------------

The first grid put M8 straps east-west across the rows. pdngen then stopped::

    [WARNING PDN-0178] Remaining channel (2.0520, 88.0110) - (155.9520, 89.1090) on M2 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

M8 runs parallel to the M2 rails, so an M8 strap cuts every rail of the other
net beneath it off from M9, whatever the strap width (0.1 um failed as 1.6 um
did). The M8 straps now stand over the SRAMs only, where there are no rows,
and the M9 straps alone reach the rails through via stacks.

The first via stacks from M9 put 627 of 18,573 M7 shapes on reserved tracks.
pdngen's offset is to the strap centre, not its edge, and a stack clipped by
a row end or an SRAM edge is centred on the clipped piece. With the offset
taken as the centre and the stacks placed with ``-ongrid M7`` on the rebuilt
M7 grid, which has no reserved track, none is left.

2 Supply pins of late cells
---------------------------

flow/check_placed.tcl failed on the first placed stand-in with 6,264 supply
pins without a net, because the port and repair buffers come after the grid.
A global_connect after detailed placement fixed it.

3 Figures
---------

The table gives the stand-in's placed figures before and after the fixes.

=====================  ==========  ==========
figure                 first run   fixed
=====================  ==========  ==========
M7 shapes on reserved  627         0
supply pins floating   6,264       0
=====================  ==========  ==========

4 Checks seen to fail
---------------------

scripts/check_floorplan.tcl was run on the placed stand-in as altered by
tests/cases/floorplan_bad.tcl (u_way1 mirrored, a cell moved into the u_way1
halo, evt_valid moved to the east edge, a VDD strap laid on a reserved M7
track). It failed five items (orientation, halo, pin_sides, supply_layers,
m7_reservation) and exited 1. flow/check_placed.tcl failed on
tests/cases/func_unmatched.sdc (one get_cells that matches nothing) and, as
said above, on the floating supply pins.

Not checked: timing (the stand-in's logic is made up), routing.
