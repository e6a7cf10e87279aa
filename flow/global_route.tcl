# -----------------------------------------------------------------------------
# global_route.tcl
# Clock layers for global routing
# -----------------------------------------------------------------------------

# Clock nets above the leaf level route on M6 and M7, apart from pin access.
# The global router applies the clock range to those nets only, and leaf
# nets, which reach register and SRAM clock pins, keep the signal layers.
set_routing_layers -signal M2-M7 -clock M6-M7
