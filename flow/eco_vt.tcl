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
if {[worst_slack -max] >= $margin} {
    puts "eco_vt: setup meets the ${margin} ps margin, no swap"
    return
}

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
summary after
puts "eco_vt: [dict size $swapped] cells swapped"
if {[dict size $swapped]} {
    write_db $::env(ECO_OUTPUT)
}
