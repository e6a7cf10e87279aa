# -----------------------------------------------------------------------------
# connect_supplies.tcl
# Supply pins of cells added since the grid
# -----------------------------------------------------------------------------

# Port buffers and repair buffers arrive after the power grid, so their
# supply pins are tied here by the rules stored with the grid.
global_connect
