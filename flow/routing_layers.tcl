# -----------------------------------------------------------------------------
# routing_layers.tcl
# Signal layers and global route capacity
# -----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

# The global router counts the tracks of each layer's grid, and M7 keeps two
# tracks in three (track pitch 0.096 um), so its capacity is already two
# thirds of a full M7. It gets the same adjustment as the other layers on top.
set_global_routing_layer_adjustment M2-M7 0.25
