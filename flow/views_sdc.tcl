# -----------------------------------------------------------------------------
# views_sdc.tcl
# Plain SDC of one mode on the final block
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_open.tcl]

if {![info exists ::env(VIEWS_MODE)] || $::env(VIEWS_MODE) eq ""} {
    error "views: VIEWS_MODE is not set"
}
set mode        $::env(VIEWS_MODE)
set constraints $project/constraints/$mode.sdc
set spef        $views/sapodilla_aqm.spef
foreach input [list $constraints $spef] {
    if {![file isfile $input]} {
        error "views: no file at $input"
    }
}

# =============================================================================
# Constraints on the final block
# =============================================================================
# The port budgets refer to the register nearest the mean clock arrival, so
# the parasitics are read before the constraints. A placed database has no
# clock tree yet and keeps ideal clocks.
read_spef $spef
set ::clock_tree_built [expr {$parasitics eq "extract"}]
read_sdc $constraints

set written $work/${mode}_written.sdc
write_sdc -no_timestamp $written

# =============================================================================
# Hand-off file
# =============================================================================
set plain $views/sapodilla_aqm_$mode.sdc
set input  [open $written]
set output [open $plain w]
puts $output "# sapodilla_aqm $mode mode, written from constraints/$mode.sdc on [file tail $database]"
puts $output "# Times in ps and capacitances in fF. The derates are those of SS_aged and TT. At FF"
puts $output "# the launch and capture clocks differ by another 3%, which must be added there:"
puts $output "#   set_timing_derate -early -clock 0.92"
puts $output "#   set_timing_derate -late  -clock 1.08"
puts $output "set_units -time ps -capacitance fF"
fcopy $input $output
close $input
close $output

set clocks [llength [all_clocks]]
puts [format "views_sdc: %s, %d clocks (%s), written to %s" $mode $clocks \
    [expr {$::clock_tree_built ? "propagated" : "ideal"}] [file tail $plain]]
