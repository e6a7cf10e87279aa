# -----------------------------------------------------------------------------
# post_detail_route.tcl
# Trunk wires short to signal wiring, routed again
# -----------------------------------------------------------------------------

# See trunk_shorts.tcl. The router's arguments repeat the stage's own.
source [file join [file dirname [info script]] global_route.tcl]
source [file join [file dirname [info script]] trunk_shorts.tcl]
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_trunk_shorts.rpt -droute_end_iter 64 -verbose 1]
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { lappend drt_args $flag $::env($name) }
}
set rerouted [trunk_shorts_repair [ord::get_db_block] {*}$drt_args]
utl::info FLW 931 "post_detail_route: $rerouted trunk nets routed again"
