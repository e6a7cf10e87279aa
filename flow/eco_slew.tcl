# -----------------------------------------------------------------------------
# eco_slew.tcl
# Driver sizing for pins still over the slew limit after the ECO
# -----------------------------------------------------------------------------
# eco_vt.tcl mends a pin over the slew limit only by a faster flavour of its
# driver, or of the driver's own input driver, which keeps every wire. In
# run 38 the driver of net30308 was already a BUFx5 SLVT, and two of its
# loads stayed at 107.0 and 101.2 ps against 100 ps at SS_aged. This session
# reads the ECO's routed database with its extracted parasitics and gives
# the driver of each such pin the smallest larger drive of the same cell and
# flavour that brings the pin ECO_SLEW_MARGIN ps under the limit on those
# parasitics, with the setup and hold guards of eco_vt.tcl. The margin
# covers the new wires of the resized cell, which move its pins. The larger cell is legalized with
# every other cell locked, and the nets of each resized cell lose their
# wires and are routed again by the detailed router, along their guides and
# a box of guides over their pins, as in trunk_shorts.tcl.
#   ECO_SLEW_INPUT   the ECO's routed database (eco_vt.tcl's output)
#   ECO_SLEW_SPEF    its extracted parasitics
#   ECO_SLEW_GUIDES  the guides of its detailed route
#   ECO_SLEW_OUTPUT  the database written
#   ECO_SLEW_DRC     the router's marker report
foreach name {ECO_SLEW_INPUT ECO_SLEW_SPEF ECO_SLEW_GUIDES ECO_SLEW_OUTPUT ECO_SLEW_DRC ECO_SLEW_MARGIN FUNC_SDC
              SS_AGED_LIB_FILES FF_LIB_FILES ECO_VT_MARGIN ECO_VT_HOLD} {
    if {![info exists ::env($name)]} { error "eco_slew: $name is not set" }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS_aged FF
foreach lib $::env(SS_AGED_LIB_FILES) {
    read_liberty -corner SS_aged $lib
}
foreach lib $::env(FF_LIB_FILES) {
    read_liberty -corner FF $lib
}
read_db $::env(ECO_SLEW_INPUT)
read_guides $::env(ECO_SLEW_GUIDES)
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PROJECT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]
read_spef -corner SS_aged $::env(ECO_SLEW_SPEF)
read_spef -corner FF $::env(ECO_SLEW_SPEF)

source [file join [file dirname [info script]] global_route.tcl]
source [file join [file dirname [info script]] trunk_shorts.tcl]

proc summary {label} {
    puts [format "eco_slew: %-7s setup WNS %7.1f ps (%d), hold WNS %7.1f ps (%d), %d slew, %d capacitance" $label \
        [worst_slack -max] [sta::endpoint_violation_count max] \
        [worst_slack -min] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Pins over their limit, from report_check_types; a line that is neither a
# header nor a violation stops the session.
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
        if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit]} {
            dict set pins $pin $limit
            continue
        }
        error "eco_slew: unparsed line of the slew report: $line"
    }
    if {[dict size $pins] != [sta::max_slew_violation_count]} {
        error "eco_slew: slew report lists [dict size $pins] pins, the count is [sta::max_slew_violation_count]"
    }
    return $pins
}
proc pin_slew {pin_name} {
    set pin [get_pins $pin_name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc output_hold {inst} {
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
    return $slack
}
# Masters of the same cell and flavour with a larger drive, by width: the
# name with its drive (x5, x6f, ...) taken out must match.
proc larger_masters {master} {
    global db
    set name [$master getName]
    if {![regexp {^(.*)x[0-9]+[a-z]*(_ASAP7_75t_[A-Z]+)$} $name -> cell flavour]} { return {} }
    set found {}
    foreach lib [$db getLibs] {
        foreach other [$lib getMasters] {
            set other_name [$other getName]
            if {![regexp {^(.*)x[0-9]+[a-z]*(_ASAP7_75t_[A-Z]+)$} $other_name -> other_cell other_flavour]} continue
            if {$other_cell ne $cell || $other_flavour ne $flavour || [$other getWidth] <= [$master getWidth]} continue
            set excluded 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $other_name]} { set excluded 1 }
            }
            if {$excluded} continue
            lappend found [list [$other getWidth] $other_name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

summary before
set margin $::env(ECO_VT_MARGIN)
set hold_floor $::env(ECO_VT_HOLD)
set resized {}
dict for {pin_name limit} [slew_violators] {
    if {[pin_slew $pin_name] <= $limit} continue
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} { set driver $candidate }
    }
    if {$driver eq ""} {
        puts "eco_slew: $pin_name has no cell driver, left as it is"
        continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set from [[$inst getMaster] getName]
    set kept 0
    foreach to [larger_masters [$inst getMaster]] {
        set slew_before [pin_slew $pin_name]
        set setup_before [worst_slack -max]
        set hold_before [output_hold $inst]
        set current [[$inst getMaster] getName]
        $inst swapMaster [$db findMaster $to]
        set slew_after [pin_slew $pin_name]
        set setup_after [worst_slack -max]
        set hold_after [output_hold $inst]
        if {$slew_after <= $limit - $::env(ECO_SLEW_MARGIN) && $setup_after >= min($setup_before, $margin) \
                && ($hold_after >= $hold_floor || $hold_after >= $hold_before)} {
            dict set resized [$inst getName] [list $from $to]
            puts [format "eco_slew: %s %s -> %s for %s, slew %.1f -> %.1f ps, setup WNS %.1f -> %.1f ps, hold at its output %.1f -> %.1f ps" \
                [$inst getName] $from $to $pin_name $slew_before $slew_after $setup_before $setup_after $hold_before $hold_after]
            set kept 1
            break
        }
        $inst swapMaster [$db findMaster $current]
    }
    if {!$kept} {
        puts [format "eco_slew: %s still at %.1f ps, no larger %s serves" $pin_name [pin_slew $pin_name] $from]
    }
}
summary sized

if {![dict size $resized]} {
    puts "eco_slew: no cell resized"
    write_db $::env(ECO_SLEW_OUTPUT)
    exit
}

# Legalization: fillers out, every cell but the resized ones locked.
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $resized [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
        dict set statuses [$inst getName] $status
        $inst setPlacementStatus LOCKED
    }
}
set before {}
dict for {name change} $resized {
    dict set before $name [[$block findInst $name] getLocation]
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement
dict for {name change} $resized {
    puts "eco_slew: $name at [dict get $before $name] -> [[$block findInst $name] getLocation]"
}

# Each net of a resized cell loses its wire and is routed again.
set nets {}
dict for {name change} $resized {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] 1
    }
}
dict for {name flag} $nets {
    set net [$block findNet $name]
    if {[$net getWireType] eq "FIXED"} { error "eco_slew: $name is a FIXED trunk net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setWireType ROUTED
    trunk_guides $block $net
    puts "eco_slew: $name routed again"
}

set fillers {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} { lappend fillers [$master getName] }
    }
}
filler_placement $fillers
global_connect

detailed_route -output_drc $::env(ECO_SLEW_DRC) -droute_end_iter 64 -verbose 1
dict for {name flag} $nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "eco_slew: $name has no wire after the route"
    }
}
puts "eco_slew: [dict size $resized] cells resized, [dict size $nets] nets routed again"
write_db $::env(ECO_SLEW_OUTPUT)
