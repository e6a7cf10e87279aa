# -----------------------------------------------------------------------------
# route_report.tcl
# Layers of the clock nets after global routing
# -----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# clock nets above the leaf level
# Such a net drives only tree buffers and inverters. Leaf nets reach
# registers, clock gates or SRAMs.
set upper {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} { dict set upper [$net getName] 1 }
}

# guide lengths by layer
# A guide on M2 to M5 longer than two global-route cells is wiring and not
# pin access. The cell size is the smallest guide side.
set boxes {}
set gcell -1
set guides [open $::env(RESULTS_DIR)/route.guide]
set name ""
while {[gets $guides line] >= 0} {
    if {$line eq "(" || $line eq ")"} continue
    if {[llength $line] == 1} {
        set name $line
        continue
    }
    lassign $line x1 y1 x2 y2 layer
    set side [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$gcell < 0 || $side < $gcell} { set gcell $side }
    if {[dict exists $upper $name]} {
        lappend boxes [list $name $layer [expr {max($x2 - $x1, $y2 - $y1)}]]
    }
}
close $guides

set length {}
set wiring {}
foreach box $boxes {
    lassign $box name layer span
    dict incr length $layer $span
    if {$layer in {M2 M3 M4 M5} && $span > 2 * $gcell} {
        if {![dict exists $wiring $name] || [dict get $wiring $name] < $span} {
            dict set wiring $name $span
        }
    }
}

set file [open $::env(FLOW_REPORTS)/global_route.rpt w]
puts $file [format "%-32s %8d" "clock nets above the leaves" [dict size $upper]]
puts $file [format "%-32s %8d" "of them wired below M6" [dict size $wiring]]
puts $file ""
puts $file [format "%-8s %12s" layer "guides (um)"]
foreach layer [lsort [dict keys $length]] {
    puts $file [format "%-8s %12.1f" $layer [expr {double([dict get $length $layer]) / $dbu}]]
}
puts $file ""
puts $file [format "%-60s %14s" "net wired below M6" "longest (um)"]
foreach {name span} $wiring {
    puts $file [format "%-60s %14.1f" $name [expr {double($span) / $dbu}]]
}
close $file
puts "route_report: [dict size $wiring] of [dict size $upper] clock nets above the leaves wired below M6"
