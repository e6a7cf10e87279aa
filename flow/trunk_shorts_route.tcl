# -----------------------------------------------------------------------------
# trunk_shorts_route.tcl
# Trunk wires short to signal wiring, routed again in a session of their own
# -----------------------------------------------------------------------------

# See trunk_shorts.tcl. A detailed route that follows another in the same
# session left the rerouted net without a wire and reported no marker (run 35,
# in the route stage's session), while in a session of its own the router
# routed it (run 34). This session reads a routed database and the guides
# of its route, repairs, and writes the database back if a net was routed
# again.
#   TRUNK_SHORTS_DB      routed database, read and written back
#   TRUNK_SHORTS_GUIDES  guides of its detailed route
#   TRUNK_SHORTS_DRC     the router's marker report
foreach name {TRUNK_SHORTS_DB TRUNK_SHORTS_GUIDES TRUNK_SHORTS_DRC} {
    if {![info exists ::env($name)]} { error "trunk_shorts_route: $name is not set" }
}
read_db $::env(TRUNK_SHORTS_DB)
read_guides $::env(TRUNK_SHORTS_GUIDES)
source [file join [file dirname [info script]] global_route.tcl]
source [file join [file dirname [info script]] trunk_shorts.tcl]
set rerouted [trunk_shorts_repair [ord::get_db_block] -output_drc $::env(TRUNK_SHORTS_DRC) -droute_end_iter 64 -verbose 1]
if {$rerouted} {
    write_db $::env(TRUNK_SHORTS_DB)
}
utl::info FLW 931 "trunk_shorts_route: $rerouted trunk nets routed again"
