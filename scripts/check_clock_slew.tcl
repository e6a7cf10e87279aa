# -----------------------------------------------------------------------------
# check_clock_slew.tcl
# Clock pin transition against the clock limit, one mode
# -----------------------------------------------------------------------------

set project [file dirname [file dirname [file normalize [info script]]]]
set corner  [expr {[info exists ::env(CLOCK_SLEW_CORNER)] ? $::env(CLOCK_SLEW_CORNER) : ""}]
set mode    [expr {[info exists ::env(CLOCK_SLEW_MODE)] ? $::env(CLOCK_SLEW_MODE) : ""}]

proc give_up {reason} {
    global corner mode
    puts "check_clock_slew $mode $corner FAIL: $reason"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { give_up "$name is not set" }
    return $default
}

if {$corner ni {SS_aged TT FF}} { give_up "CLOCK_SLEW_CORNER must be SS_aged, TT or FF" }
if {$mode ni {func shift capture}} { give_up "CLOCK_SLEW_MODE must be func, shift or capture" }
set database  [setting CLOCK_SLEW_DB]
set libraries [setting CLOCK_SLEW_LIBS]
set platform  [setting PLATFORM_DIR]
set spef      [setting CLOCK_SLEW_SPEF]
# The specification's clock limit; CLOCK_SLEW_LIMIT_PS overrides it for a test only.
set limit_ps  [setting CLOCK_SLEW_LIMIT_PS 75.0]
if {![string is double -strict $limit_ps]} { give_up "limit $limit_ps is not a number" }

set work "$project/build/layout-checks/clock_slew"
file mkdir $work

# =============================================================================
# Libraries of the corner
# =============================================================================
set view [dict get {SS_aged _SS_aged_ TT _TT_ FF _FF_} $corner]
foreach needed [list _LVT$view _RVT$view _SLVT$view fakeram_256x128.lib fakeram7_256x32.lib fakeram7_256x34.lib] {
    if {![llength [lsearch -all -glob $libraries "*$needed*"]]} { give_up "CLOCK_SLEW_LIBS holds no *$needed*" }
}
source $platform/liberty_suppressions.tcl
foreach library $libraries {
    set name [file tail $library]
    if {![string match *$view* $name] && ![string match fakeram* $name]} { give_up "$name is not a $corner view" }
    if {![file isfile $library]} { give_up "no library at $library" }
    if {[catch {read_liberty $library} message]} { give_up "read_liberty $name: $message" }
}

# =============================================================================
# Database, parasitics and constraints
# =============================================================================
# The first session of a make run extracts and writes CLOCK_SLEW_SPEF, and
# the later ones read it, since extraction does not depend on the corner.
if {![file isfile $database]} { give_up "no database at $database" }
if {[catch {read_db $database} message]} { give_up "read_db: $message" }

if {[catch {
    if {![file isfile $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
} message]} { give_up "parasitics: $message" }

unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::env(SIGNOFF_ROLE) [dict get {SS_aged slow TT typical FF fast} $corner]
set ::clock_tree_built 1
if {[catch {read_sdc $project/constraints/$mode.sdc} message]} { give_up "read_sdc $mode.sdc: $message" }
set_propagated_clock [all_clocks]

# =============================================================================
# Clock network
# =============================================================================
# The network runs from each clock port through buffers, inverters and the
# clock gates' CLK to GCLK arcs, to the clock pins of registers and SRAMs.
# Every cell pin on it is held to the limit, drivers and loads alike.
proc clock_network {port_name} {
    set pins {}
    set sinks 0
    set seen {}
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { give_up "no net on port $port_name" }
    set pending [list [get_nets [[$bterm getNet] getName]]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set cell   [$pin instance]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK")} {
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    # the tree builder's dummy loads drive no net
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne "" && $next ne "NULL"} { lappend pending $next }
                }
            } else {
                incr sinks
            }
        }
    }
    return [list $pins $sinks]
}

# timing update before the slews are read
worst_slack -max
set rows {}
set misses 0
set worst {}
foreach clock {clk hclk} {
    lassign [clock_network $clock] pins sinks
    if {!$sinks} { give_up "no sink on the $clock network" }
    foreach pin $pins {
        set name [get_full_name $pin]
        set slews {}
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} { give_up "$name has no $property ('$value')" }
            lappend slews $value
        }
        # OpenSTA gives slews in the SDC's time unit, ps here.
        set slew [tcl::mathfunc::max {*}$slews]
        lappend rows [list $clock $name $slew]
        if {$slew > $limit_ps} { incr misses }
    }
    dict set worst $clock [list [llength $pins] $sinks]
}

# =============================================================================
# Table and verdict
# =============================================================================
set report [open "$work/${mode}_$corner.rpt" w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

note "database      $database"
note "mode, corner  $mode, $corner, parasitics extracted with [file tail $platform/rcx_patterns.rules]"
note "limit         $limit_ps ps on every cell pin of the clock networks"
note ""
note [format "%-6s %8s %8s %12s" clock pins sinks "worst ps"]
foreach clock {clk hclk} {
    lassign [dict get $worst $clock] count sinks
    set slews [lmap row $rows {expr {[lindex $row 0] eq $clock ? [lindex $row 2] : 0.0}}]
    note [format "%-6s %8d %8d %12.1f" $clock $count $sinks [tcl::mathfunc::max {*}$slews]]
}
note ""
note "worst pins"
set order [lsort -real -decreasing -index 2 $rows]
foreach row [lrange $order 0 9] {
    lassign $row clock name slew
    note [format "  %-6s %-60s %8.1f ps %s" $clock $name $slew [expr {$slew > $limit_ps ? "over" : ""}]]
}
close $report

if {$misses} {
    lassign [lindex $order 0] clock name slew
    give_up [format "%d clock pins over %.1f ps, worst %s %.1f ps" $misses $limit_ps $name $slew]
}
puts "check_clock_slew $mode $corner PASS"
