# -----------------------------------------------------------------------------
# timing_report.tcl
# Setup timing of the placed block at SS_aged
# -----------------------------------------------------------------------------

source $::env(PROJECT)/flow/open_placed.tcl

set name place_timing.rpt
if {[info exists ::env(TIMING_REPORT)]} {
    set name $::env(TIMING_REPORT)
}
set report $::env(FLOW_REPORTS)/$name
set file [open $report w]
puts $file [format "%-24s %10.1f ps" worst_slack [worst_slack -max]]
puts $file [format "%-24s %10.1f ps" total_negative_slack [total_negative_slack -max]]
puts $file [format "%-24s %10d" violating_endpoints [sta::endpoint_violation_count max]]

# violating paths by start and end register
# Bit indices and cell suffixes are dropped, so each line gathers the paths
# between two registers (or a port and a register) of the RTL. The clock
# source that an ideal clock path starts from is skipped.
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set start ""
    foreach pin [lreverse [[$path_end path] pins]] {
        set name [get_full_name $pin]
        if {$name ni {clk hclk}} {
            set start $name
            break
        }
    }
    regsub {[\[$/].*$} $start {} start
    regsub {[\[$/].*$} [get_full_name [$path_end pin]] {} end
    set slack [expr {[$path_end slack] * 1e12}]
    set key "$start -> $end"
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $key [list 1 $slack]
    }
}
puts $file ""
puts $file [format "%10s %9s  %s" "slack (ps)" endpoints "start -> end"]
foreach {key value} [lsort -stride 2 -index {1 1} -real $groups] {
    lassign $value count worst
    puts $file [format "%10.1f %9d  %s" $worst $count $key]
}
puts $file ""
close $file

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 200 >> $report
puts "timing_report: WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
