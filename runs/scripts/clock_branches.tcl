# -----------------------------------------------------------------------------
# clock_branches.tcl
# Run 30: clk tree branches to the latest and earliest sinks
# -----------------------------------------------------------------------------
# Not part of the flow. Run as in runs/30_trunk_pin_windows.rst:
#   env PLATFORM_DIR=... PROJECT=<checkout> DB=<odb> LIB_FILES="<one corner>" \
#       SIGNOFF_ROLE=slow|fast [SPEF=<spef>] [COUNT=5] \
#       openroad -no_init -exit runs/scripts/clock_branches.tcl
# Without SPEF the wires are estimated from placement with the flow's RC.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PROJECT)/flow/set_rc.tcl
    set_wire_rc -clock -layers {M6 M7}
    estimate_parasitics -placement
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]

# sink arrivals of clk, rising edge, late
worst_slack -max
set sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_property $c name}] clk] < 0} continue
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF"} continue
    lappend sinks [list [get_full_name $pin] $time]
}
set sinks [lsort -real -index 1 $sinks]
puts [format "clk sinks %d, earliest %.1f ps, latest %.1f ps, spread %.1f ps" [llength $sinks] \
    [lindex $sinks 0 1] [lindex $sinks end 1] [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]]

# wire of a net: half perimeter of its pins, or routed length
proc net_length {net} {
    global dbu
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set step  [odb::dbWirePathShape]
        set total 0
        set low 0
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} continue
                set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
                incr total $length
                if {[[$shape getTechLayer] getName] ni {M6 M7}} { incr low $length }
            }
        }
        return [format "routed %.1f (%.1f below M6)" [expr {double($total) / $dbu}] [expr {double($low) / $dbu}]]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    if {![llength $xs]} { return "-" }
    return [format "hpwl %.1f" [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
}

# one branch, root first
proc branch {sink} {
    set rows {}
    set pin [get_pins $sink]
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set dbnet [sta::sta_to_db_net $net]
        set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
        set arrival [get_property $pin arrival_max_rise]
        if {$driver eq ""} {
            set rows [linsert $rows 0 [format "    %-52s %-22s fanout %4d  %-30s at %7.1f" "port" [get_full_name [get_ports -of_objects $net]] $fanout [net_length $dbnet] $arrival]]
            break
        }
        set cell [$driver instance]
        set location [[sta::sta_to_db_inst $cell] getLocation]
        set rows [linsert $rows 0 [format "    %-52s %-22s fanout %4d  %-30s at %7.1f  cell (%.1f, %.1f)" [get_full_name $cell] \
            [get_property $cell ref_name] $fanout [net_length $dbnet] $arrival \
            [expr {double([lindex $location 0]) / $::dbu}] [expr {double([lindex $location 1]) / $::dbu}]]]
        set pin [get_pins -quiet -of_objects $cell -filter "direction==input && (lib_pin_name==A || lib_pin_name==CLK)"]
        if {[llength $pin] != 1} break
    }
    return $rows
}

foreach {label list} [list latest [lreverse [lrange $sinks end-[expr {$count - 1}] end]] earliest [lrange $sinks 0 [expr {$count - 1}]]] {
    foreach entry $list {
        lassign $entry name time
        puts [format "%s %s %.1f ps" $label $name $time]
        puts [join [branch $name] \n]
    }
}
