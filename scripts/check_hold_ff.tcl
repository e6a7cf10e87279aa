# -----------------------------------------------------------------------------
# check_hold_ff.tcl
# Hold at FF with the clock derate, one mode
# -----------------------------------------------------------------------------

set project [file dirname [file dirname [file normalize [info script]]]]
set mode    [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : ""}]

proc give_up {reason} {
    global mode
    puts "check_hold_ff $mode FAIL: $reason"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
    return $::env($name)
}

if {$mode ni {func shift capture}} { give_up "HOLD_MODE must be func, shift or capture" }
set database  [setting HOLD_DB]
set libraries [setting HOLD_LIBS]
set platform  [setting PLATFORM_DIR]
set sdc       "$project/constraints/$mode.sdc"
if {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne ""} { set sdc [file normalize $::env(HOLD_SDC)] }

set work "$project/build/layout-checks/hold_ff"
set run  [file rootname [file tail $sdc]]
file mkdir $work
set report [open "$work/$run.rpt" w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# =============================================================================
# FF libraries
# =============================================================================
# Only the kit's FF views and the typical SRAM views may be read, so that no
# slow cell can stand in for a fast one.
foreach needed {_LVT_FF_ _RVT_FF_ _SLVT_FF_ fakeram_256x128.lib fakeram7_256x32.lib fakeram7_256x34.lib} {
    if {![llength [lsearch -all -glob $libraries "*$needed*"]]} { give_up "HOLD_LIBS holds no *$needed*" }
}
source $platform/liberty_suppressions.tcl
foreach library $libraries {
    set name [file tail $library]
    if {![string match *_FF_* $name] && ![string match fakeram* $name]} { give_up "$name is neither an FF view nor an SRAM view" }
    if {![file isfile $library]} { give_up "no library at $library" }
    if {[catch {read_liberty $library} message]} { give_up "read_liberty $name: $message" }
}

# =============================================================================
# Database and parasitics
# =============================================================================
if {![file isfile $database]} { give_up "no database at $database" }
if {[catch {read_db $database} message]} { give_up "read_db: $message" }

set spef "$work/$run.spef"
file delete $spef
if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} message]} { give_up "extraction: $message" }

# annotation
# Outputs without a net (unused sum outputs, dummy clock loads) are listed
# as unannotated too, and so are drivers of a net without any load (unread
# input ports, unused SRAM read bits, spare tie cells), because such a net has
# no routing to extract. Both are counted in the report and left out. Any
# other unannotated driver fails the check.
proc load_count {pin} {
    set count 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load]} { incr count }
    }
    $pins finish
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated {}
set unloaded 0
set listed 0
foreach line $annotation {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set listed 1
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        set listed 0
        if {$partial} { give_up "$partial drivers partially unannotated" }
    } elseif {$listed && [regexp {^\s+(\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { give_up "annotation report names $name, which is not a pin" }
        if {![$pin is_top_level_port] && [$pin net] eq "NULL"} {
            incr unloaded
            continue
        }
        if {[catch {load_count $pin} loads]} { give_up "loads of $name not read: $loads" }
        if {$loads} {
            lappend unannotated $name
        } else {
            incr unloaded
        }
    } elseif {[string trim $line] ne ""} {
        give_up "annotation report line not understood: $line"
    }
}
if {![info exists count] || ![info exists partial]} { give_up "annotation report without its counts" }
if {[llength $unannotated]} { give_up "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]" }

# =============================================================================
# Constraints
# =============================================================================
# The flow's own SCAN_PORTS_FREE frees the test ports. This check holds them
# to the mode, as sign-off does.
unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::env(SIGNOFF_ROLE) fast
set ::clock_tree_built 1
if {![file isfile $sdc]} { give_up "no constraints at $sdc" }
if {[catch {read_sdc $sdc} message]} { give_up "read_sdc [file tail $sdc]: $message" }
set_propagated_clock [all_clocks]

# =============================================================================
# Clock gates held open
# =============================================================================
# OpenSTA passes no rising edge through an ICG whose ENA or SE carries a
# constant 1, so in shift and capture (test_mode drives every SE) the
# registers behind the gates would be left unclocked. Such a gate is open for
# the whole mode and is timed as a buffer: the constant on the pin is replaced
# by 0, so that CLK to GCLK passes both edges, and its gating checks are
# disabled because a gate held open has none.
suppress_message STA 1521
set opened 0
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set held {}
    foreach pin {ENA SE} {
        if {[sta::pin_sim_logic_value [get_pins $name/$pin]] eq "1"} { lappend held $pin }
    }
    if {![llength $held]} continue
    foreach pin $held {
        set_case_analysis 0 [get_pins $name/$pin]
    }
    set_disable_timing -from CLK -to ENA $gate
    set_disable_timing -from CLK -to SE $gate
    incr opened
}


# =============================================================================
# Register clock pins
# =============================================================================
# A clock pin counts as clocked only when a propagated clock reaches it with
# the edge that its launch and check arcs use. A falling edge alone is what
# the gate trap above leaves behind.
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

proc clocked_by {pin edge} {
    set found 0
    set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
    while {[$paths has_next]} {
        set tag [[$paths next] tag]
        if {[string match "*(clock prop)*" $tag]} { set found 1 }
        if {[string match "*(clock ideal)*" $tag]} { give_up "ideal clock at [get_full_name $pin]" }
    }
    $paths finish
    return $found
}

set worst [worst_slack -min]
set clock_pins 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
    incr clock_pins
    set edges [active_edges $pin]
    if {![llength $edges]} { give_up "no launch or check arc at [get_full_name $pin]" }
    foreach edge $edges {
        if {![clocked_by $pin $edge]} {
            lappend unclocked "[get_full_name $pin] ($edge)"
            break
        }
    }
}

set no_clock {}
set unconstrained {}
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set message [lindex $problem 0]
    if {[string match "*unconstrained endpoint*" $message]} {
        set unconstrained [lrange $problem 1 end]
    } elseif {[string match "*with no clock*" $message]} {
        set no_clock [lrange $problem 1 end]
    } else {
        give_up "check_timing reports: $message"
    }
}

# =============================================================================
# Report
# =============================================================================
note "database      $database"
note "constraints   [file tail $sdc] (SIGNOFF_ROLE=fast, clock tree built)"
note "parasitics    extracted with [file tail $platform/rcx_patterns.rules], $unloaded drivers without loads left unannotated"
note [format "%-32s %10d" "clock gates timed as buffers" $opened]
note [format "%-32s %10d" "register clock pins" $clock_pins]
note [format "%-32s %10d" "unclocked at the active edge" [llength $unclocked]]
note [format "%-32s %10d" "register pins with no clock" [llength $no_clock]]
note [format "%-32s %10d" "unconstrained endpoints" [llength $unconstrained]]
foreach name [lrange [concat $unclocked $no_clock] 0 19] {
    note "    unclocked      $name"
}
foreach name [lrange $unconstrained 0 19] {
    note "    unconstrained  $name"
}

set endpoints [sta::endpoint_count]
set failing   [sta::endpoint_violation_count min]
note [format "%-32s %10d" "endpoints" $endpoints]
note [format "%-32s %10.1f ps" "worst hold slack" $worst]
note [format "%-32s %10d" "failing hold endpoints" $failing]

set ends [lrange [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
note ""
note [format "%10s  %s" "slack (ps)" "endpoint"]
foreach end $ends {
    note [format "%10.1f  %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}
close $report
sta::redirect_file_append_begin "$work/$run.rpt"
sta::report_path_ends $ends
sta::redirect_file_end

# =============================================================================
# Verdict
# =============================================================================
set reasons {}
if {$endpoints == 0 || ![llength $ends]} { lappend reasons "no hold path timed" }
if {[llength $unclocked] || [llength $no_clock]} { lappend reasons "[expr {[llength $unclocked] + [llength $no_clock]}] register clock pins unclocked" }
if {$failing || $worst < 0} { lappend reasons [format "hold misses by %.1f ps on %d endpoints" [expr {-$worst}] $failing] }
if {[llength $reasons]} { give_up "[join $reasons {, }] (paths in $work/$run.rpt)" }
puts [format "check_hold_ff %s PASS: worst hold slack %.1f ps, %d unconstrained endpoints listed" $mode $worst [llength $unconstrained]]
