# -----------------------------------------------------------------------------
# eco_vt.tcl
# Threshold-voltage swaps on the repaired and routed block
# -----------------------------------------------------------------------------
# The ECO's route moves each path by a few picoseconds after its repair, and
# run 22's route left three endpoints of u_miss at -0.4 ps. The L, R and SL
# flavours of an ASAP7 cell have the same outline, pins and obstructions apart
# from the implant layers, so a swap between them needs no new wire. This
# session reads the ECO's routed database with its extracted parasitics and,
# where setup at SS_aged is under ECO_VT_MARGIN, lets the setup repair swap
# flavours only. The database is written back only if a cell changed.
# Extraction is not run here: it would drop the router's patches from the
# database in memory (run 11), and a flavour swap leaves every wire as it is.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS_aged FF
foreach lib $::env(SS_AGED_LIB_FILES) {
    read_liberty -corner SS_aged $lib
}
foreach lib $::env(FF_LIB_FILES) {
    read_liberty -corner FF $lib
}
read_db $::env(ECO_OUTPUT)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
# The repair needs wire RC values to run, though the parasitics are extracted.
source $::env(PROJECT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]
set spef [file rootname $::env(ECO_OUTPUT)]_extracted.spef
if {![file exists $spef]} {
    error "eco_vt: no extracted parasitics at $spef"
}
read_spef -corner SS_aged $spef
read_spef -corner FF $spef

proc summary {label} {
    puts [format "eco_vt: %-7s setup WNS %7.1f ps (%d), hold WNS %7.1f ps (%d), %d slew, %d capacitance" $label \
        [worst_slack -max] [sta::endpoint_violation_count max] \
        [worst_slack -min] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
summary before

set margin $::env(ECO_VT_MARGIN)

# Swaps
# repair_timing -sequence vt_swap stopped with a segmentation fault on this
# database (run 24), so the swaps are made here. The cells of the worst path
# are taken in turn from its start; each goes to the next faster flavour
# (R to L, L to SL) and keeps it only if the worst setup slack rises and the
# hold slack at its output stays at ECO_VT_HOLD ps or, if it was below that,
# does not fall. This repeats until setup meets the margin or no cell of the
# worst path gains.
set hold_floor $::env(ECO_VT_HOLD)
set db [ord::get_db]
proc faster {master_name} {
    if {[regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} faster]} { return $faster }
    if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} faster]} { return $faster }
    return ""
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
set swapped {}
set tried {}
if {[worst_slack -max] >= $margin} {
    puts "eco_vt: setup meets the ${margin} ps margin, no setup swap"
}
for {set round 0} {$round < 200 && [worst_slack -max] < $margin} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set gained 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $tried $inst_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set from [[$inst getMaster] getName]
        set to [faster $from]
        set master [expr {$to eq "" ? "NULL" : [$db findMaster $to]}]
        if {$master eq "NULL"} { dict set tried $inst_name 1; continue }
        set setup_before [worst_slack -max]
        set hold_before [output_hold $inst]
        $inst swapMaster $master
        set setup_after [worst_slack -max]
        set hold_after [output_hold $inst]
        if {$setup_after > $setup_before && ($hold_after >= $hold_floor || $hold_after >= $hold_before)} {
            dict set swapped $inst_name [list $from $to]
            puts [format "eco_vt: %s %s -> %s, setup WNS %.1f -> %.1f ps, hold at its output %.1f -> %.1f ps" \
                $inst_name $from $to $setup_before $setup_after $hold_before $hold_after]
            set gained 1
            break
        }
        $inst swapMaster [$db findMaster $from]
        dict set tried $inst_name 1
    }
    if {!$gained} break
}

# Slew
# A buffer that the ECO's slew repair adds is sized on estimated wires. In the
# trial of run 24, 12 pins on 6 nets of such buffers (BUFx2, 45 to 73 um of
# wire) read 102 to 118 ps once routed and extracted, against the SDC's
# 100 ps. A faster flavour of the driver lowers the transition on its net
# with the same outline, so the driver of each pin over the limit goes to
# the next faster flavour while the pin stays over it. A swap is kept only
# if the pin's slew falls, the worst setup slack does not fall below the
# lower of its value before and ECO_VT_MARGIN, and the hold slack at the
# driver's output stays at ECO_VT_HOLD ps or, if it was below, does not fall.
# Where the driver has no faster flavour left, the driver of its first input
# is tried once the same way, since the input transition also sets the
# output's.
proc slew_violators {} {
    # pins over their limit, from report_check_types; a line that is neither
    # a header nor a violation stops the session
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
        if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit]} {
            dict set pins $pin $limit
            continue
        }
        error "eco_vt: unparsed line of the slew report: $line"
    }
    if {[dict size $pins] != [sta::max_slew_violation_count]} {
        error "eco_vt: slew report lists [dict size $pins] pins, the count is [sta::max_slew_violation_count]"
    }
    return $pins
}
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc net_driver {pin} {
    if {[get_property $pin direction] eq "output"} { return $pin }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    foreach candidate [get_pins -quiet -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} { return $candidate }
    }
    return ""
}
# The driver of a cell's first input pin that has one
proc input_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        set driver [net_driver $pin]
        if {$driver ne ""} { return $driver }
    }
    return ""
}
proc try_swap {inst pin_name} {
    global db swapped margin hold_floor
    set from [[$inst getMaster] getName]
    set to [faster $from]
    set master [expr {$to eq "" ? "NULL" : [$db findMaster $to]}]
    if {$master eq "NULL"} { return 0 }
    set pin [get_pins $pin_name]
    set slew_before [pin_slew $pin]
    set setup_before [worst_slack -max]
    set hold_before [output_hold $inst]
    $inst swapMaster $master
    set pin [get_pins $pin_name]
    set slew_after [pin_slew $pin]
    set setup_after [worst_slack -max]
    set hold_after [output_hold $inst]
    if {$slew_after < $slew_before && $setup_after >= min($setup_before, $margin) \
            && ($hold_after >= $hold_floor || $hold_after >= $hold_before)} {
        dict set swapped [$inst getName] [list $from $to]
        puts [format "eco_vt: %s %s -> %s for %s, slew %.1f -> %.1f ps, setup WNS %.1f -> %.1f ps, hold at its output %.1f -> %.1f ps" \
            [$inst getName] $from $to $pin_name $slew_before $slew_after $setup_before $setup_after $hold_before $hold_after]
        return 1
    }
    $inst swapMaster [$db findMaster $from]
    return 0
}
dict for {pin_name limit} [slew_violators] {
    set pin [get_pins $pin_name]
    if {[pin_slew $pin] <= $limit} continue
    set driver [net_driver $pin]
    if {$driver eq ""} {
        puts "eco_vt: $pin_name has no driver, left as it is"
        continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    while {[pin_slew [get_pins $pin_name]] > $limit && [try_swap $inst $pin_name]} {}
    if {[pin_slew [get_pins $pin_name]] <= $limit} continue
    set upstream [input_driver $inst]
    if {$upstream eq ""} continue
    set up_inst [$block findInst [get_full_name [get_cells -of_objects $upstream]]]
    if {$up_inst eq "NULL" || [[$up_inst getMaster] isBlock]} continue
    while {[pin_slew [get_pins $pin_name]] > $limit && [try_swap $up_inst $pin_name]} {}
    if {[pin_slew [get_pins $pin_name]] > $limit} {
        puts [format "eco_vt: %s still at %.1f ps" $pin_name [pin_slew [get_pins $pin_name]]]
    }
}

summary after
puts "eco_vt: [dict size $swapped] cells swapped"
if {[dict size $swapped]} {
    write_db $::env(ECO_OUTPUT)
}
