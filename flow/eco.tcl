# -----------------------------------------------------------------------------
# eco.tcl
# Repair of the routed block
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS_aged FF
foreach lib $::env(SS_AGED_LIB_FILES) {
    read_liberty -corner SS_aged $lib
}
foreach lib $::env(FF_LIB_FILES) {
    read_liberty -corner FF $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
# The flow's cell exclusions hold here too: without them repair_design strung
# HB1xp67 cells as wire repeaters (322 ps of slew into u_law.u_increment).
set_dont_use $::env(DONT_USE_CELLS)

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PROJECT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]
source $::env(PROJECT)/flow/routing_layers.tcl
source $::env(PROJECT)/flow/global_route.tcl

# Extracted parasitics reach only the first corner of the session, which left
# the slow corner without wire load (setup +79 ps against sign-off's -44 ps).
# They go through a SPEF that each corner reads.
set spef [file rootname $::env(ECO_OUTPUT)]_extracted.spef
file mkdir [file dirname $spef]
proc extract_corners {} {
    global spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner SS_aged $spef
    read_spef -corner FF $spef
}
define_process_corner -ext_model_index 0 X
extract_corners

proc summary {label} {
    puts [format "eco: %-7s setup WNS %7.1f ps (%d), hold WNS %7.1f ps (%d), %d slew, %d capacitance" $label \
        [worst_slack -max] [sta::endpoint_violation_count max] \
        [worst_slack -min] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
summary before

# cells as routed
# Pin swapping changes the nets on a cell without moving it, so the nets of
# every pin are kept too.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [cell_state $inst]
}

# repair
# Fillers leave first, so that repair buffers find free sites, and the
# global router keeps the routed nets as they are.
remove_fillers
global_route -start_incremental

# A net that repair creates has no extracted parasitics, so the setup repair
# sees it with wire load models. In run 10 the setup repair saw -23 ps on the
# Newton step and ended at -65 ps once routed. The setup repair therefore only
# resizes cells, swaps Vt and swaps pins, which leaves every net's extracted
# parasitics in place.
# A buffer that the slew repair adds is sized on estimated wires, and the one
# it put on a D net of rec_e3 in run 20 drove 112 ps once routed, so the
# repair aims 20% under the limits.
repair_design -slew_margin 20 -cap_margin 20

# Outputs that the slew repair leaves over the SDC's limit are driven over
# long wires past the SRAM row (cm_req_queue from the channel at x 80 um to
# the east edge). Their driver becomes the strongest buffer and a second one
# stands midway, where detailed placement finds it a site.
set port_buffer BUFx16f_ASAP7_75t_R
set port_slew_limit 100.0
set dbu [$block getDbUnitsPerMicron]
set port_repeaters 0
foreach port [all_outputs] {
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    if {$slew <= $port_slew_limit} continue
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    set driver_master ""
    if {[llength $drivers] == 1} { set driver_master [[[[lindex $drivers 0] getInst] getMaster] getName] }
    if {[llength [$net getITerms]] != 1 || ![string match BUF* $driver_master]} {
        puts "eco: [get_full_name $port] slew [format %.1f $slew] ps left as it is (driver $driver_master)"
        continue
    }
    set inst [[lindex $drivers 0] getInst]
    replace_cell [$inst getName] $port_buffer
    lassign [$inst getLocation] x0 y0
    set box [$bterm getBBox]
    set x [expr {($x0 + ([$box xMin] + [$box xMax]) / 2.0) / 2.0 / $dbu}]
    set y [expr {($y0 + ([$box yMin] + [$box yMax]) / 2.0) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
        -buffer_name port_repeater_$port_repeaters
    puts [format "eco: %s slew %.1f ps, driver %s to %s, repeater at (%.1f, %.1f) um" \
        [get_full_name $port] $slew [$inst getName] $port_buffer $x $y]
    incr port_repeaters
}

repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Cells that repair left as routed are LOCKED while the new and resized ones
# are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# changed cells
# A net that a new, resized, moved or pin-swapped cell is on, now or as
# routed, or that a removed cell was on, has changed.
set changed {}
set names {}
foreach inst [$block getInsts] {
    set now [cell_state $inst]
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
    lappend names {*}[lindex $now 3]
    if {[dict exists $routed $name]} { lappend names {*}[lindex [dict get $routed $name] 3] }
}
dict for {name state} $routed {
    if {![dict exists $present $name]} { lappend names {*}[lindex $state 3] }
}
foreach name [lsort -unique $names] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed $name $net
}
puts "eco: [dict size $changed] nets changed"
# The global router routes the changed nets and writes their guides.
# Congestion left here is the detailed router's to clear, and the sign-off
# routing check judges the result.
global_route -end_incremental -allow_congestion

# wires
# The detailed router, run on the changed nets alone, stopped with broken
# nets and a crash (checkConnectivity on nets it had not been given), so every
# signal wire goes and each net is routed again along its guide.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $destroyed signal wires to route again"

# routing
detailed_route -output_drc $::env(FLOW_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} { lappend fillers [$master getName] }
    }
}
filler_placement $fillers
global_connect

# The database is written before extraction, which drops the detailed
# router's patches (run 11 lost them: 20,053 V1 enclosure markers in the GDS).
file mkdir [file dirname $::env(ECO_OUTPUT)]
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc

extract_corners
summary after
