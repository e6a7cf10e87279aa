# -----------------------------------------------------------------------------
# post_cts.tcl
# SRAM clock pins back on the tree, setup repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# leaf nets of each tree
# A leaf net drives at least one register. Nets that drive only clock gates
# are left out, because the tree builder clocks the gates early on a tree of
# their own.
set leaves {}
foreach root [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 2}]] {
    set pending [list [$block findNet $root]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![string match ICG* [[$inst getMaster] getName]]} {
                set leaf 1
            }
        }
        # An inverting driver would put the SRAM on the other edge one level up.
        set driver [$net getFirstOutput]
        if {$leaf && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lassign [[$driver getInst] getLocation] x y
            dict lappend leaves $root [list $net $x $y]
        }
    }
}

# SRAM clock pins
# Each pin joins the net that drives the nearest leaf buffer, one buffer ahead
# of the registers around it. The SRAM read is the start of stage S, and a
# pin on the leaf net itself was clocked 16 to 28 ps after the registers.
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance -1
    foreach leaf [dict get $leaves $root] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent [[[$best getFirstOutput] getInst] findITerm A]
    $iterm connect [$parent getNet]
    puts [format "post_cts: %s/%s on %s, leaf driver %.1f um away" $inst_name $pin_name \
        [[$parent getNet] getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# supplies of the tree buffers
global_connect

# constraints with the built tree
# Port budgets count from the mean arrival at the registers, which the SDC
# takes from the tree once this flag is set. ORFS sources this file inside a
# procedure, so the flag is global.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# =============================================================================
# Gated branch balance
# =============================================================================
# The tree builder balances the branches behind clock gates coarsely, and
# those a level shorter than the free tree clocked their registers up to 40 ps
# before the mean. Each gate whose registers arrive on average more than
# 10 ps early drives its branch through one more buffer.
set gate_of {}
set arrival_of {}
foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [$pin instance] ref_name]
    if {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} continue
    set gate ""
    set root ""
    set load $pin
    while {$load ne ""} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction==output"]
        if {$driver eq ""} {
            set root [get_full_name [get_ports -quiet -of_objects [get_nets -of_objects $load]]]
            break
        }
        set cell [$driver instance]
        set load ""
        if {[string match ICG* [get_property $cell ref_name]]} {
            if {$gate eq ""} { set gate [get_full_name $cell] }
            set load [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
        } elseif {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
            set load [get_pins -of_objects $cell -filter "lib_pin_name==A"]
        }
    }
    if {$root ne "clk"} continue
    dict set arrival_of $pin [get_property $pin arrival_max_rise]
    dict lappend gate_of $gate $pin
}
set clk_mean [expr {[tcl::mathop::+ {*}[dict values $arrival_of]] / [dict size $arrival_of]}]

set delayed 0
dict for {gate pins} $gate_of {
    if {$gate eq ""} continue
    set times [lmap pin $pins {dict get $arrival_of $pin}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean > $clk_mean - 10.0} continue
    set output [get_pins -of_objects [get_cells $gate] -filter "direction==output"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $output] \
        -buffer_name clock_balance_$delayed -net_name clock_balance_net_$delayed
    puts [format "post_cts: %s branch (%d registers) %.1f ps before the mean, one buffer added" \
        $gate [llength $pins] [expr {$clk_mean - $mean}]]
    incr delayed
}
if {$delayed} {
    global_connect
    source $::env(FUNC_SDC)
    estimate_parasitics -placement
}
puts "post_cts: WNS [format %.1f [worst_slack -max]] ps before repair"

# setup and hold repair
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_connect
estimate_parasitics -placement
puts "post_cts: WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps after repair"
