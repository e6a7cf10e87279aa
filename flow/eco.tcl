# -----------------------------------------------------------------------------
# eco.tcl
# Repair of the routed block
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS_aged FF
foreach lib $::env(SS_AGED_LIB_FILES) {
    read_liberty -corner SS_aged $lib
}
foreach lib $::env(FF_LIB_FILES) {
    read_liberty -corner FF $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
# The flow's cell exclusions hold here too: without them repair_design strung
# HB1xp67 cells as wire repeaters (322 ps of slew into u_law.u_increment).
set_dont_use $::env(DONT_USE_CELLS)

# constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PROJECT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]
source $::env(PROJECT)/flow/routing_layers.tcl
source $::env(PROJECT)/flow/global_route.tcl

# Extracted parasitics reach only the first corner of the session, which left
# the slow corner without wire load (setup +79 ps against sign-off's -44 ps).
# They go through a SPEF that each corner reads.
set spef [file rootname $::env(ECO_OUTPUT)]_extracted.spef
file mkdir [file dirname $spef]
proc extract_corners {} {
    global spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner SS_aged $spef
    read_spef -corner FF $spef
}
define_process_corner -ext_model_index 0 X
# A net that the repair creates or changes has no extracted parasitics. With
# the SPEF alone, the repair saw such nets without wire: in the trial of run
# 24 the slew repair's own BUFx2 repeaters on 45 to 73 um of wire read 11 to
# 27 ps in this session and 102 to 118 ps once routed, and setup read 18.0 ps
# before the route and 0.2 ps after it. Placement estimates are made first
# and the SPEF is read over them, so that every net as routed keeps its
# extracted parasitics and the resizer estimates each net that it touches
# from its placement (runs/25_full_signoff.rst).
estimate_parasitics -placement
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$eco_route ni {full incremental}} {
    error "eco: ECO_ROUTE is '$eco_route', not full or incremental"
}
# Extraction rewrites every wire in the session and drops the detailed
# router's patches: on run 23's routed database the first 20,000 nets held
# 25,840 patch rectangles before extract_parasitics and none after it. The
# incremental route keeps most wires, and in run 24 it met 729,052 markers in
# its first iteration, small M2 and M3 boxes on kept nets. The full route
# keeps the FIXED clock trunk wires. Both therefore read the SPEF that the
# route stage's final report extracted from the same wires (ECO_INPUT_SPEF)
# and extract nothing until the database is written.
set input_spef $::env(ECO_INPUT_SPEF)
if {![file isfile $input_spef]} {
    error "eco: no SPEF of the routed input at $input_spef"
}
read_spef -corner SS_aged $input_spef
read_spef -corner FF $input_spef

proc summary {label} {
    puts [format "eco: %-7s setup WNS %7.1f ps (%d), hold WNS %7.1f ps (%d), %d slew, %d capacitance" $label \
        [worst_slack -max] [sta::endpoint_violation_count max] \
        [worst_slack -min] [sta::endpoint_violation_count min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
summary before

# cells as routed
# Pin swapping changes the nets on a cell without moving it, so the nets of
# every pin are kept too.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [cell_state $inst]
}

# repair
# Fillers leave first, so that repair buffers find free sites, and the
# global router keeps the routed nets as they are.
remove_fillers

# trunk wires as routed
# The incremental global route destroys the wire of each net that it takes
# as changed, FIXED trunk wires too (55 of 412 in the global route stage of
# run 30, with no cell on them changed). They are saved here and those not
# changed by the repair are encoded again after the global route.
source $::env(PROJECT)/flow/trunk_wires.tcl
set trunk_file [file rootname $::env(ECO_OUTPUT)]_trunk_wires.tcl
file mkdir [file dirname $trunk_file]
set channel [open $trunk_file w]
foreach net [$block getNets] {
    if {[$net getWireType] ne "FIXED" || [$net getWire] eq "NULL"} continue
    puts $channel [trunk_wire_entry $net]
}
close $channel

global_route -start_incremental

# A net that repair creates has no extracted parasitics, so the setup repair
# sees it with wire load models. In run 10 the setup repair saw -23 ps on the
# Newton step and ended at -65 ps once routed. The setup repair therefore only
# resizes cells, swaps Vt and swaps pins, which leaves every net's extracted
# parasitics in place.
# A buffer that the slew repair adds is sized on estimated wires, and the one
# it put on a D net of rec_e3 in run 20 drove 112 ps once routed, so the
# repair aims 20% under the limits.
repair_design -slew_margin 20 -cap_margin 20

# Outputs that the slew repair leaves over 80 ps are driven over
# long wires across the SRAM row: cm_req_queue from channel A to the east
# edge beside u_way3, and scan_out from the top of a chain's strip to the
# south edge east of the row (runs/24_incremental_eco_port_repeaters.rst). A
# repeater that the slew repair puts over an SRAM is legalized beside it, and
# the wire over the macros stays unbuffered. Such a net gets a chain of
# repeaters along a path that keeps to the rows: an L from driver to pin if
# it crosses no SRAM, otherwise up to a corridor above the SRAM row, along
# it, and down the east region to the pin. A repeater stands every
# port_repeater_step um along the path, none on an SRAM or its halo.
set port_buffer BUFx12f_ASAP7_75t_R
# The same 20% margin under the SDC's 100 ps as the slew repair
set port_slew_limit 80.0
set port_repeater_step 30.0
set port_repeater_hop  55.0
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
set row_top 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo $::env(MACRO_ROWS_HALO_X)
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    set row_top [expr {max($row_top, [$box yMax] / double($dbu) + $halo)}]
}
set core [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_low   [expr {[$core yMin] / double($dbu)}]
set core_high  [expr {[$core yMax] / double($dbu)}]
set corridor_y [expr {$row_top + 3.0}]

# A gap under 5 um between two halos has no rows (tapcell.tcl), so a point
# within 2.5 um of a halo in x counts as on the SRAM.
proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 2.5 && $x < $x1 + 2.5 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}
# points every um along a polyline
proc path_points {corners} {
    set points {}
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set steps [expr {max(1, int(ceil($length)))}]
        for {set i 0} {$i < $steps} {incr i} {
            lappend points [list [expr {$x0 + ($x1 - $x0) * $i / double($steps)}] \
                                 [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]]
        }
    }
    lappend points [lindex $corners end]
    return $points
}
# Repeater sites every port_repeater_step um along a path and just before
# each SRAM that it crosses, none on an SRAM or its halo, and the longest stretch of the path between two repeaters (the
# driver and the pin count as ends).
proc repeater_sites {corners} {
    set points [path_points $corners]
    set sites {}
    set last 0
    set hop 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        if {[on_macro {*}[lindex $points $i]] || $count - $i < $::port_repeater_step / 2} continue
        # one at the step, and one where the path is about to cross an SRAM
        set entering [expr {$i + 1 < $count && [on_macro {*}[lindex $points [expr {$i + 1}]]]}]
        if {$i - $last < ($entering ? 5 : $::port_repeater_step)} continue
        lappend sites [lindex $points $i]
        set hop [expr {max($hop, $i - $last)}]
        set last $i
    }
    return [list $sites [expr {max($hop, [llength $points] - 1 - $last)}]]
}
# The path is the first L (along x first, then along y first) whose
# stretches between repeaters are at most port_repeater_hop um; a stretch
# over an SRAM column and its halos is about 26 um, and over u_way1 and
# u_way2 side by side 47 um. Otherwise it is the
# corridor above the SRAM row. The pin's end of the path lies inside the
# core, where the rows are.
proc repeater_path {xd yd xp yp} {
    set xc [expr {min(max($xp, $::core_left + 1.0), $::core_right - 1.0)}]
    set yc [expr {min(max($yp, $::core_low + 1.0), $::core_high - 1.0)}]
    foreach corners [list [list [list $xd $yd] [list $xc $yd] [list $xc $yc] [list $xp $yp]] \
                          [list [list $xd $yd] [list $xd $yc] [list $xc $yc] [list $xp $yp]]] {
        if {[lindex [repeater_sites $corners] 1] <= $::port_repeater_hop} { return $corners }
    }
    set xe [expr {min($xc, $::core_right - 2.0)}]
    return [list [list $xd $yd] [list $xd $::corridor_y] [list $xe $::corridor_y] [list $xe $yc] [list $xp $yp]]
}

set port_repeaters 0
foreach port [all_outputs] {
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    # A driver more than two steps from its pin gets the chain too, whatever
    # its slew on the routed database: the ECO routes every net again, and
    # run 23's route took cm_req_queue[2] from under 80 ps to 202.6 ps.
    set far 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] xd yd
        set box [$bterm getBBox]
        set far [expr {(abs($xd - ([$box xMin] + [$box xMax]) / 2.0) + abs($yd - ([$box yMin] + [$box yMax]) / 2.0)) / $dbu > 2 * $port_repeater_step}]
    }
    if {$slew <= $port_slew_limit && !$far} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
        puts "eco: [get_full_name $port] slew [format %.1f $slew] ps left as it is ([llength [$net getITerms]] cell pins on its net)"
        continue
    }
    lassign [[[lindex $drivers 0] getInst] getLocation] xd yd
    set box [$bterm getBBox]
    set xp [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set yp [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set corners [repeater_path [expr {$xd / double($dbu)}] [expr {$yd / double($dbu)}] $xp $yp]
    set sites [lindex [repeater_sites $corners] 0]
    foreach site $sites {
        set net [$bterm getNet]
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $site \
            -buffer_name port_repeater_$port_repeaters
        incr port_repeaters
    }
    puts [format "eco: %s slew %.1f ps, %d repeaters along %s" [get_full_name $port] $slew [llength $sites] \
        [join [lmap c $corners {format "(%.1f, %.1f)" {*}$c}] " "]]
}

repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Cells that repair left as routed are LOCKED while the new and resized ones
# are legalized, so that only those move.
proc legalize_repair {} {
    global block routed
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
legalize_repair
summary placed

# Legalization moves a repeater that the slew repair put over an SRAM to the
# SRAM's edge, and the resizer does not estimate the moved cell's nets again.
# In the trial of run 24 such BUFx2 repeaters read 29 to 50 ps in this
# session after legalization, 95 to 126 ps on placement estimates of the
# final database and 102 to 118 ps once routed and extracted. Every net is
# therefore estimated from the legalized placement, and the slew repair and
# the hold repair run once more on that view before a second legalization.
# Placement estimates read more slew than extraction on some routed nets
# (24 pins against 12 on run 24's final database), so this pass may buffer
# a few nets that did not need it.
estimate_parasitics -placement
summary estimated
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# hold at FF with the clock derate
# The session reads the constraints in the slow role, so its FF view has no
# fast-corner clock derate (launch 0.92, capture 1.08), and HOLD_SLACK_MARGIN
# stands in for it. In run 31 the cm_rsp input ports, whose budgets follow
# the tree from a register 38 ps earlier than the registers that capture
# them, missed hold at FF by 0.6 ps in the sign-off while this view read
# +15.2 ps. As in the clock tree stage, the constraints are read again in the
# fast role, which puts the derate on SS_aged too (pessimistic for hold and
# for the repair's setup guard), and hold is repaired to HOLD_DERATE_MARGIN.
# That margin covers the step from placement estimates to extraction: at 5 ps
# the extracted fast-role view read -0.11 ps after the route (run 36, on run
# 31's route), so the ECO passes 10 ps.
# unset_timing_derate clears the clock derate before the slow role's
# constraints are read back.
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts [format "eco: hold WNS %.1f ps at FF with the clock derate" [worst_slack -min]]
repair_timing -hold -hold_margin $::env(HOLD_DERATE_MARGIN) -verbose
puts [format "eco: hold WNS %.1f ps at FF with the clock derate after repair" [worst_slack -min]]
unset ::env(SIGNOFF_ROLE)
unset_timing_derate
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
legalize_repair
estimate_parasitics -placement
summary second

# changed cells
# A net that a new, resized or moved cell is on, now or as routed, or that a
# removed cell was on, has changed. On a cell that kept its master and place,
# only the nets of pins that changed net have changed. A repair buffer on a
# clock gate's other input took the gate's trunk nets with it in run 30.
set changed {}
set names {}
foreach inst [$block getInsts] {
    set now [cell_state $inst]
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
    if {[dict exists $routed $name] && [lrange [dict get $routed $name] 0 2] eq [lrange $now 0 2]} {
        foreach before [lindex [dict get $routed $name] 3] after [lindex $now 3] {
            if {$before ne $after} { lappend names $before $after }
        }
        continue
    }
    lappend names {*}[lindex $now 3]
    if {[dict exists $routed $name]} { lappend names {*}[lindex [dict get $routed $name] 3] }
}
dict for {name state} $routed {
    if {![dict exists $present $name]} { lappend names {*}[lindex $state 3] }
}
foreach name [lsort -unique $names] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed $name $net
}
puts "eco: [dict size $changed] nets changed"
# wires
# ECO_ROUTE=full (the default) destroys every signal wire and routes each net
# again along its guide. ECO_ROUTE=incremental destroys only the wires of the
# changed nets, so that the result is a repair of the routed database and a
# later metal-only ECO has a route to start from. The detailed router skips a
# net with a wire in its incremental passes and rips up a kept net only next
# to a marker. On run 23's routed database, with the 2,386 hold buffers of
# this ECO, the incremental route reported 729,052 violations at 30% of its
# first iteration at 29.7 GB and was stopped
# (runs/24_incremental_eco_port_repeaters.rst), so it is not the default.
# A net keeps its wire type when its wire is destroyed, and the detailed
# router leaves a FIXED net without a wire unrouted (36 trunk nets in run 30).
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    odb::dbWire_destroy $wire
    $net setWireType ROUTED
    return 1
}
# The clock trunk wires that the global route stage drew on M6 and M7
# (clock_route.tcl) are FIXED and stay, unless the repair changed the net.
set destroyed 0
set kept 0
set trunks_kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWireType] eq "FIXED" && [$net getWire] ne "NULL" && ![dict exists $changed [$net getName]]} {
        incr trunks_kept
        continue
    }
    if {$eco_route eq "full" || [dict exists $changed [$net getName]]} {
        incr destroyed [destroy_wire $net]
    } elseif {[$net getWire] ne "NULL"} {
        incr kept
    }
}
puts "eco: $eco_route route, $destroyed signal wires destroyed, $kept kept, $trunks_kept FIXED trunk wires kept"

# With the wires of the changed nets gone, the global router routes those
# nets again and writes their guides. Congestion left here is the detailed router's to clear, and the sign-off
# routing check judges the result.
global_route -end_incremental -allow_congestion
# The guides, for the trunk short repair after this session
# (trunk_shorts_route.tcl).
write_guides [file rootname $::env(ECO_OUTPUT)].guide

set kept_file [file rootname $::env(ECO_OUTPUT)]_trunk_kept.tcl
set input  [open $trunk_file]
set output [open $kept_file w]
while {[gets $input line] >= 0} {
    if {![dict exists $changed [lindex $line 0]]} { puts $output $line }
}
close $input
close $output
puts "eco: [trunk_wires_restore $kept_file missing] trunk wires encoded again after the global route"

# routing
# On a routed block the router can stop in pin access (DRT-1231) on a pin of
# a net that the repair did not touch, where a kept wire now blocks the only
# access point. That net loses its wire too, and the route is run again, at
# most ECO_ROUTE_ATTEMPTS times.
# The error that detailed_route raises holds only the message id, so the
# router's log is kept (utl::teeStringBegin) and the pin is read from the
# line "Pin INSTANCE/TERMINAL does not have access point", in which the
# instance name may keep the escapes of its brackets (run 26).
proc pin_net {block text} {
    if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name term_name]} { return "" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { return "" }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} { return "" }
    return [$iterm getNet]
}
file mkdir $::env(FLOW_REPORTS)
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 4}]
for {set attempt 1} {1} {incr attempt} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $::env(FLOW_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        puts "eco: detailed route attempt $attempt ended in [expr {[clock seconds] - $start}] s"
        break
    }
    set net "NULL"
    if {[string match *DRT-1231* $message] || [string match "*DRT-1231*" $route_log]} {
        set net [pin_net $block $route_log]
    }
    if {$net eq "" || $net eq "NULL" || $attempt >= $attempts} {
        error "eco: detailed route attempt $attempt stopped: $message"
    }
    puts "eco: detailed route attempt $attempt stopped on [$net getName] after [expr {[clock seconds] - $start}] s, its wire destroyed"
    destroy_wire $net
    dict set changed [$net getName] $net
}
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} { lappend fillers [$master getName] }
    }
}
filler_placement $fillers
global_connect

# The database is written before extraction, which drops the detailed
# router's patches (run 11 lost them: 20,053 V1 enclosure markers in the GDS).
file mkdir [file dirname $::env(ECO_OUTPUT)]
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc

extract_corners
summary after
