# -----------------------------------------------------------------------------
# post_global_route.tcl
# Clock trunk wires back after the global route repair
# -----------------------------------------------------------------------------

# The incremental global route after the repair destroys the wire of each
# net that it takes as changed. In run 30 it took 55 of the 412 FIXED trunk
# wires, on nets whose cells had neither moved nor changed, so they are
# encoded again from the trunk session's file.
source [file join [file dirname [info script]] trunk_wires.tcl]
set restored [trunk_wires_restore $::env(RESULTS_DIR)/5_0_clock_wires.tcl missing]
utl::info FLW 919 "post_global_route: $restored trunk wires encoded again"
