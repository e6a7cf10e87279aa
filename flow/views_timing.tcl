# -----------------------------------------------------------------------------
# views_timing.tcl
# Timing model of the final block at one corner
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
# Constraints without drivers
# =============================================================================
# write_timing_model adds the delay of a port's driving cell to every arc
# from that port, and the chip adds its own driver's delay on top. The plain
# func SDC is read with every set_driving_cell line taken out. A clock port
# is left with an ideal edge, and each data input gets the slew of its BUFx4
# drive as an input transition instead (views_input_slew.tcl).
set slews $work/input_slew_$corner.sdc
if {![file isfile $slews]} {
    error "views: no input slews at $slews"
}
set file [open $slews]
set slew_text [read $file]
close $file
set file [open $func]
set text [read $file]
close $file
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{(\S+)\}\]$} $text]
set clock_ports [lmap {line port} $clock_ports {set port}]
if {![llength $clock_ports]} {
    error "views: $func creates no clock on a port"
}

set model_sdc $work/func_model_$corner.sdc
set output [open $model_sdc w]
set removed {}
set drivers 0
foreach line [split $text "\n"] {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
        if {$port in $clock_ports} {
            lappend removed $port
        }
        incr drivers
        continue
    }
    puts $output $line
}
puts $output $slew_text

# The hand-off SDC is written for the slow role, so the FF session adds the
# fast-corner clock derate of the sign-off. write_timing_model sets every
# derate aside all the same, and the chip applies them to the model.
if {$corner eq "FF"} {
    puts $output "set_timing_derate -early -clock 0.92"
    puts $output "set_timing_derate -late  -clock 1.08"
}
close $output
if {[lsort $removed] ne [lsort $clock_ports]} {
    error "views: driving cells removed from {$removed}, expected one on each of {$clock_ports}"
}
set transitions [llength [regexp -all -inline -line {^set_input_transition } $slew_text]]
if {$transitions != 2 * ($drivers - [llength $clock_ports])} {
    error "views: $slews sets $transitions input transitions for [expr {$drivers - [llength $clock_ports]}] driven data inputs"
}

# =============================================================================
# Model
# =============================================================================
# write_timing_model sets the port delays, loads and derates aside, so the
# model holds the delays of the corner's libraries without the 5% derate on
# cells and nets, the 10% on the SRAMs and, at FF, the 8% on clocks. The SRAM
# arcs come from their typical views. A session loads one corner only,
# because the clock-to-output arcs are taken from late paths and with a slow
# corner loaded as well the fast model would get the slow values.
read_spef $spef
read_sdc $model_sdc

set library $views/sapodilla_aqm_$corner.lib
write_timing_model -library_name sapodilla_aqm_$corner -cell_name sapodilla_aqm $library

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
# Early model
# =============================================================================
# write_timing_model builds every clock-to-output arc from the late path. At
# one corner the early path is faster, because the cell libraries give each
# input pin a capacitance range and early analysis takes its low end. A
# Liberty arc holds one delay, so the early arcs go into a second library,
# which the chip reads with read_liberty -min. Its cell_rise and cell_fall
# tables are those of the late model, moved by the early minus the late
# arrival at the port, taken without derates and with the func SDC loads.
unset_timing_derate

set port_clocks [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set port_clocks [get_full_name $source] $clock
    }
}

# clocked output arcs
set arcs {}
set pin ""
set direction ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^\s*direction : (\w+);$} $line -> value]} {
        set direction $value
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
        set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type] && $direction eq "output"} {
        if {$type ni {rising_edge falling_edge}} {
            error "views: $type arc to output $pin, the early model takes clocked outputs only"
        }
        if {![dict exists $port_clocks $related]} {
            error "views: arc to $pin is related to $related, which carries no clock"
        }
        lappend arcs [list $pin $related $type]
    }
}
if {![llength $arcs]} {
    error "views: $library has no clock-to-output arc"
}

# early and late arrivals
set offsets [dict create]
foreach arc $arcs {
    lassign $arc pin related type
    set clock  [dict get $port_clocks $related]
    set period [get_property $clock period]
    set edge   [expr {$type eq "rising_edge" ? "-rise_from" : "-fall_from"}]
    foreach transition {rise fall} {
        set arrivals {}
        foreach delay {min max} {
            set paths [find_timing_paths $edge $clock -${transition}_to [get_ports $pin] \
                -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] != 1} {
                error "views: [llength $paths] $delay paths from $related to $pin ($transition)"
            }
            set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
            if {![string is double -strict $arrival] || $arrival < 0 || $arrival > $period} {
                error "views: $delay arrival $arrival at $pin ($transition) is outside one $related period"
            }
            lappend arrivals $arrival
        }
        lassign $arrivals early late
        if {$early > $late} {
            error "views: early arrival $early above late $late at $pin ($transition)"
        }
        dict set offsets "$pin $related $transition" [expr {$early - $late}]
    }
}

# tables moved
set early_lines {}
set moved 0
set pin ""
set kind ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^\s*direction : (\w+);$} $line -> value]} {
        set direction $value
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> kind]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]
              && $direction eq "output" && $type in {rising_edge falling_edge}
              && $kind in {cell_rise cell_fall}} {
        set offset [dict get $offsets "$pin $related [string range $kind 5 end]"]
        set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $offset}]}]
        set line "$head[join $values ,]$tail"
        incr moved
    }
    lappend early_lines $line
}
if {$moved != 2 * [llength $arcs]} {
    error "views: $moved delay tables moved for [llength $arcs] clock-to-output arcs"
}
set early_text [join $early_lines "\n"]
if {![regsub "^library \\(sapodilla_aqm_$corner\\) \\\{" $early_text \
        "library (sapodilla_aqm_${corner}_early) \{" early_text]} {
    error "views: $library does not open with library (sapodilla_aqm_$corner)"
}
set early_library $views/sapodilla_aqm_${corner}_early.lib
set file [open $early_library w]
puts -nonewline $file $early_text
close $file

set shifts [lsort -real [dict values $offsets]]

# =============================================================================
# Summary
# =============================================================================
set model_pins [llength [regexp -all -inline {\n\s+pin\("[^"]+"\)} $text]]
set timing     [llength [regexp -all -inline {timing\(\)} $text]]
set types      [dict create]
foreach {match type} [regexp -all -inline {timing_type : (\w+);} $text] {
    dict incr types $type
}
if {$model_pins != [llength $signals]} {
    error "views: $library has $model_pins pins for [llength $signals] signal ports"
}
puts "views_timing: $corner, $model_pins pins, $timing arcs ([join [lmap {type count} $types {list $type $count}] {, }]), $drivers driving cells replaced (clocks [join $removed {, }])"
puts [format "views_timing: %s early model, %d clock-to-output arcs moved by %.2f to %.2f ps" \
    $corner [llength $arcs] [lindex $shifts 0] [lindex $shifts end]]
