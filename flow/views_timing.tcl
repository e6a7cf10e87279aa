# -----------------------------------------------------------------------------
# views_timing.tcl
# Timing model of the final block at SS_aged
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] views_open.tcl]

set spef $views/sapodilla_aqm.spef
set func $views/sapodilla_aqm_func.sdc
foreach input [list $spef $func] {
    if {![file isfile $input]} {
        error "views: no file at $input"
    }
}

# =============================================================================
# Constraints without clock drivers
# =============================================================================
# write_timing_model adds the delay of a clock port's driving cell to the
# clock latency and so to every arc of the model. The plain func SDC is read
# with the set_driving_cell lines of the clock ports taken out. The data
# inputs keep their BUFx4 drive.
set file [open $func]
set text [read $file]
close $file
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} $text]
set clock_ports [lmap {line port} $clock_ports {set port}]
if {![llength $clock_ports]} {
    error "views: $func creates no clock on a port"
}

set model_sdc $work/func_model.sdc
set output [open $model_sdc w]
set removed {}
foreach line [split $text "\n"] {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        lappend removed $port
        continue
    }
    puts $output $line
}
close $output
if {[lsort $removed] ne [lsort $clock_ports]} {
    error "views: driving cells removed from {$removed}, expected one on each of {$clock_ports}"
}

# =============================================================================
# Model
# =============================================================================
# write_timing_model sets the port delays, loads and derates aside, so the
# model holds the aged SS delays without the 5% derate on cells and nets and
# the 10% on the SRAMs. The SRAM arcs come from their typical views.
read_spef $spef
read_sdc $model_sdc

set library $views/sapodilla_aqm_SS_aged.lib
write_timing_model -library_name sapodilla_aqm_SS_aged -cell_name sapodilla_aqm $library

# =============================================================================
# Supply pins
# =============================================================================
# OpenSTA lists the supply ports as signal inputs without arcs. They are
# dropped, because the abstract carries them as supply pins and the logical
# netlist has no such ports.
set supplies {}
set signals  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    } else {
        lappend signals [$bterm getName]
    }
}

set file [open $library]
set text [read $file]
close $file
foreach supply $supplies {
    set pattern "\n    pin\\(\"$supply\"\\) \\{\n\[^\{\}\]*\n    \\}"
    if {[regsub $pattern $text {} text] != 1} {
        error "views: pin $supply of $library is not a plain input without arcs"
    }
}
set file [open $library w]
puts -nonewline $file $text
close $file

# =============================================================================
# Summary
# =============================================================================
set model_pins [llength [regexp -all -inline {\n\s+pin\("[^"]+"\)} $text]]
set arcs       [llength [regexp -all -inline {timing\(\)} $text]]
set types      [dict create]
foreach {match type} [regexp -all -inline {timing_type : (\w+);} $text] {
    dict incr types $type
}
if {$model_pins != [llength $signals]} {
    error "views: $library has $model_pins pins for [llength $signals] signal ports"
}
puts "views_timing: $model_pins pins, $arcs arcs ([join [lmap {type count} $types {list $type $count}] {, }]), clock drivers removed on [join $removed {, }]"
