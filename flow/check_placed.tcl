# -----------------------------------------------------------------------------
# check_placed.tcl
# Constraints, SRAM placement and supplies of the placed block
# -----------------------------------------------------------------------------

set failures 0
proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

# =============================================================================
# Constraints that match nothing
# =============================================================================
# Every object query of the SDC is counted while it is read, so a name that
# matches nothing fails here and not only as a warning in a log.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
    rename ::$query ::sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::sdc_QUERY {*}$args]
        if {![llength $found]} { lappend ::empty_queries "QUERY $args" }
        return $found
    }]
}
source $::env(PROJECT)/flow/open_placed.tcl
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
    rename ::$query {}
    rename ::sdc_$query ::$query
}
foreach query $::empty_queries {
    puts "     matches nothing: $query"
}
verdict sdc_matches [expr {![llength $::empty_queries]}] "[llength $::empty_queries] SDC queries match nothing"

# =============================================================================
# Unconstrained endpoints
# =============================================================================
# The asynchronous reset ports carry a maximum delay and no input delay.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set setup_text [sta::redirect_string_end]
set problems {}
set section ""
foreach line [split $setup_text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set item [string trim $line]
    if {$item eq ""} continue
    if {[string match "*missing set_input_delay*" $section] && $item in {rst_n hresetn}} continue
    lappend problems "$section $item"
}
foreach problem [lrange $problems 0 9] {
    puts "     $problem"
}
verdict constrained [expr {![llength $problems]}] "[llength $problems] unconstrained endpoints, unclocked registers, loops or inputs"

# =============================================================================
# SRAM placement
# =============================================================================
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    set problems {}
    if {$x % $grid || $y % $grid} { lappend problems "off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend problems "outside the core" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} { lappend problems "overlaps [$other getName]" }
    }
    if {[llength $problems]} {
        incr illegal
        puts "     [$inst getName]: [join $problems {, }]"
    }
}
verdict macros [expr {[llength $macros] == 7 && $illegal == 0}] "$illegal of [llength $macros] SRAMs illegal"

set placement_ok [expr {![catch {check_placement} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "check_placement clean" : $message}]

# =============================================================================
# Supplies
# =============================================================================
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 5} { puts "     [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
        }
    }
}
verdict supply_pins [expr {$floating == 0}] "$floating supply pins without a net"

foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    verdict grid_$net $connected [expr {$connected ? "every shape and supply pin reaches the block pins" : $message}]
}

# =============================================================================
# Verdict
# =============================================================================
if {$failures} {
    puts "check_placed: $failures failed"
    exit 1
}
puts "check_placed: all passed"
