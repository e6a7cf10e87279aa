# -----------------------------------------------------------------------------
# clock_report.tcl
# Clock tree and timing of the block after CTS
# -----------------------------------------------------------------------------

set libs $::env(LIB_FILES)
if {[info exists ::env(TIMING_LIBS)]} {
    set libs $::env(TIMING_LIBS)
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PROJECT)/flow/set_rc.tcl
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

set file [open $::env(FLOW_REPORTS)/$::env(TIMING_REPORT) w]

# =============================================================================
# Slack
# =============================================================================
puts $file [format "%-24s %10.1f ps" setup_worst_slack [worst_slack -max]]
puts $file [format "%-24s %10.1f ps" setup_total_negative [total_negative_slack -max]]
puts $file [format "%-24s %10d" setup_violations [sta::endpoint_violation_count max]]
puts $file [format "%-24s %10.1f ps" hold_worst_slack [worst_slack -min]]
puts $file [format "%-24s %10.1f ps" hold_total_negative [total_negative_slack -min]]
puts $file [format "%-24s %10d" hold_violations [sta::endpoint_violation_count min]]

# =============================================================================
# Register and SRAM clock arrivals
# =============================================================================
# Arrivals are midway between early and late, as the port budgets count them.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
puts $file ""
puts $file [format "%-8s %8s %10s %10s %10s %10s" clock sinks "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
dict for {clock pins} $registers {
    set times {}
    dict for {pin corners} $pins {
        lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    puts $file [format "%-8s %8d %10.1f %10.1f %10.1f %10.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
}
puts $file ""
puts $file [format "%-28s %10s %12s" "SRAM clock pin" "arrival" "from mean"]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
            puts $file [format "%-28s %7.1f ps %9.1f ps" [get_full_name $pin] $arrival [expr {$arrival - [dict get $means $clock]}]]
        }
    }
}

# =============================================================================
# Tree cells and clock slew
# =============================================================================
set buffers 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            incr buffers
        }
    }
}
puts $file ""
puts $file [format "%-24s %10d" clock_tree_cells $buffers]
puts $file [format "%-24s %10d" slew_violations [sta::max_slew_violation_count]]
puts $file ""
close $file

report_clock_skew -setup -digits 1 >> $::env(FLOW_REPORTS)/$::env(TIMING_REPORT)
report_clock_skew -hold -digits 1 >> $::env(FLOW_REPORTS)/$::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 1 >> $::env(FLOW_REPORTS)/$::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $::env(FLOW_REPORTS)/$::env(TIMING_REPORT)
puts "clock_report: setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
