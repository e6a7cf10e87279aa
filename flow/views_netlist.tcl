# -----------------------------------------------------------------------------
# views_netlist.tcl
# Netlists and parasitics of the final block
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_open.tcl]

# =============================================================================
# Netlists
# =============================================================================
set netlist       $views/sapodilla_aqm.v
set power_netlist $views/sapodilla_aqm.pg.v

write_verilog -remove_cells $physical_only $netlist
write_verilog -include_pwr_gnd $power_netlist

# =============================================================================
# Parasitics
# =============================================================================
set spef $views/sapodilla_aqm.spef

# signal nets with two or more terminals
set connected 0
set unrouted  {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr connected
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

if {$parasitics eq "extract"} {
    if {[llength $unrouted]} {
        error "views: [llength $unrouted] of $connected nets have no routing (first [lindex $unrouted 0]), so extraction would miss them"
    }
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    if {![file isfile $rules]} {
        error "views: no extraction rules at $rules"
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
} else {
    source $project/flow/set_rc.tcl
    estimate_parasitics -placement -spef_file $spef
}

# =============================================================================
# Summary
# =============================================================================
set spef_nets 0
set file [open $spef]
while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr spef_nets
    }
}
close $file
if {!$spef_nets} {
    error "views: $spef holds no net"
}
puts [format "views_netlist: %d connected signal nets, %d in the SPEF (%s), %d physical-only masters left out of %s" \
    $connected $spef_nets $parasitics [llength $physical_only] [file tail $netlist]]
