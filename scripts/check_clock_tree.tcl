# -----------------------------------------------------------------------------
# check_clock_tree.tcl
# Clock skew, insertion delay and utilization, one corner
# -----------------------------------------------------------------------------

set project [file dirname [file dirname [file normalize [info script]]]]
set corner  [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]

proc give_up {reason} {
    global corner
    puts "check_clock_tree $corner FAIL: $reason"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { give_up "$name is not set" }
    return $default
}

if {$corner ni {SS_aged FF}} { give_up "CLOCK_CORNER must be SS_aged or FF" }
set database  [setting CLOCK_DB]
set libraries [setting CLOCK_LIBS]
set platform  [setting PLATFORM_DIR]
set skew_pct  [setting CLOCK_SKEW_PCT 5.0]
set insertion_ps [setting CLOCK_INSERTION_PS 400.0]
foreach limit [list $skew_pct $insertion_ps] {
    if {![string is double -strict $limit]} { give_up "limit $limit is not a number" }
}

set work "$project/build/layout-checks/clock_tree"
file mkdir $work

# =============================================================================
# Libraries of the corner
# =============================================================================
set view [dict get {SS_aged _SS_aged_ FF _FF_} $corner]
foreach needed [list _LVT$view _RVT$view _SLVT$view fakeram_256x128.lib fakeram7_256x32.lib fakeram7_256x34.lib] {
    if {![llength [lsearch -all -glob $libraries "*$needed*"]]} { give_up "CLOCK_LIBS holds no *$needed*" }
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
if {![file isfile $database]} { give_up "no database at $database" }
if {[catch {read_db $database} message]} { give_up "read_db: $message" }

set spef "$work/$corner.spef"
file delete $spef
if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} message]} { give_up "extraction: $message" }

unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::env(SIGNOFF_ROLE) [dict get {SS_aged slow FF fast} $corner]
set ::clock_tree_built 1
if {[catch {read_sdc $project/constraints/func.sdc} message]} { give_up "read_sdc func.sdc: $message" }
set_propagated_clock [all_clocks]

# =============================================================================
# Sink arrivals
# =============================================================================
# Each register and SRAM clock pin is timed at the edge that its launch and
# check arcs use. Its arrival is taken midway between the early and the late
# arrival, so the symmetric derates of the corner drop out.
proc active_edges {pin} {
    set found {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" setup hold}} continue
        foreach arc [$edge timing_arcs] { lappend found [$arc from_edge_name] }
    }
    $edges finish
    return [lsort -unique $found]
}

# {clock {min seconds max seconds}} at one edge of a pin
proc arrivals {pin edge} {
    set found {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
            if {$kind eq "ideal"} { give_up "ideal clock at [get_full_name $pin]" }
            set source [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set time [expr {[$path arrival] - $source}]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    return $found
}

# timing update before the arrivals are read
worst_slack -max
set sinks {}
set unclocked {}
set sram_pins 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set edges [active_edges $pin]
    if {[llength $edges] != 1} { give_up "$name has active edges '$edges'" }
    set found [arrivals $pin [lindex $edges 0]]
    if {![dict size $found]} {
        lappend unclocked $name
        continue
    }
    dict for {clock sides} $found {
        if {![dict exists $sides min] || ![dict exists $sides max]} { give_up "$name lacks an early or a late arrival of $clock" }
        set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2 * 1e12}]
        dict set sinks $clock $name $middle
    }
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} { incr sram_pins }
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$sram_pins != $macros} { give_up "$sram_pins SRAM clock pins among the sinks, $macros SRAMs placed" }

# =============================================================================
# Utilization
# =============================================================================
# Fill is left out. Taps count as standard cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# =============================================================================
# Table and verdict
# =============================================================================
set report [open "$work/$corner.rpt" w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

note "database      $database"
note "corner        $corner, func.sdc, parasitics extracted with [file tail $platform/rcx_patterns.rules]"
note "limits        skew $skew_pct% of the period, insertion delay (the latest sink) $insertion_ps ps at SS_aged"
note "sinks         register and SRAM clock pins ($sram_pins SRAM), arrival midway between early and late"
note ""
note [format "%-6s %-8s %6s %9s %9s %9s %9s %9s %6s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps" "limit ps" result]
set misses {}
foreach clock {clk hclk} {
    if {![dict exists $sinks $clock]} { give_up "no sink of $clock is clocked" }
    set times [dict values [dict get $sinks $clock]]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set period [expr {[[sta::find_clock $clock] period] * 1e12}]
    set skew_limit [expr {$period * $skew_pct / 100.0}]
    set result ok
    if {$skew > $skew_limit} {
        set result FAIL
        lappend misses [format "%s skew %.1f ps over %.1f ps" $clock $skew $skew_limit]
    }
    if {$corner eq "SS_aged" && $high > $insertion_ps} {
        set result FAIL
        lappend misses [format "%s insertion delay %.1f ps over %.1f ps" $clock $high $insertion_ps]
    }
    note [format "%-6s %-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %6s" $clock $corner [llength $times] $low $mean $high $skew $skew_limit $result]
    set order [lsort -real -stride 2 -index 1 [dict get $sinks $clock]]
    note [format "       earliest %s, latest %s" [lindex $order 0] [lindex $order end-1]]
}
note ""
note [format "%-24s %10.1f um2" "standard cells" $cell_area]
note [format "%-24s %10.1f um2" "SRAMs" $macro_area]
note [format "%-24s %10.1f um2" "core" $core_area]
note [format "%-24s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach name [lrange $unclocked 0 19] {
    note "    unclocked  $name"
}
close $report

if {[llength $unclocked]} { lappend misses "[llength $unclocked] sinks unclocked" }
if {[llength $misses]} { give_up [join $misses {, }] }
puts "check_clock_tree $corner PASS"
