# -----------------------------------------------------------------------------
# post_cts.tcl
# SRAM clock pins on the tree, clock balance, timing repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# =============================================================================
# Clock port buffers
# =============================================================================
# The SDC drives each input with a BUFx4, and the tree builder hangs its root
# buffers on the port net where their trees begin. The clk port net reached
# clkbuf_0_clk 106 um from the pin, and a rebuild of commit 964f4ed read
# 82.15 ps at its input at SS_aged, against the clock limit of 75 ps. Each
# clock port drives one buffer 4 um inside its pin instead, which drives the
# roots.
set dbu [$block getDbUnitsPerMicron]
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                       [expr {double([$box yMin]) / $dbu - 4.0}]]
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -location $location -buffer_name clock_port -net_name clock_port_net]
    set output [get_pins -of_objects $buffer -filter "direction==output"]
    [sta::sta_to_db_net [get_nets -of_objects $output]] setSigType CLOCK
    puts [format "post_cts: %s drives %s at (%.1f, %.1f) um" $port [get_full_name $buffer] {*}$location]
}
detailed_placement

# =============================================================================
# Leaf buffers next to their registers
# =============================================================================
# The tree builder puts its buffers on the points of an H-tree and moves those
# that land on an SRAM to the nearest free site. The registers of the MSHR
# lines lie in the channel between u_way2 and u_way3, while the tree points
# fall on u_way3, so their leaf buffers stood east of u_way3 and drove their
# registers across it, 40 to 60 um away. The tree's wire estimate is the one
# of M6 and M7, but a leaf net routes on the lower layers, and after routing
# these leaves gave 150 ps of clock transition and the latest registers of
# the tree (run 20). A leaf buffer whose farthest register lies more than
# 20 um away moves, with the dummy loads of its net, to the centre of its
# registers, where that centre is clear of the SRAMs and their halo, and the
# moves are legalised before any arrival is measured.
# The rows stand 2 um clear of the SRAMs (MACRO_ROWS_HALO_X in config.mk,
# which ORFS clears before this stage).
set halo_dbu [expr {round(2.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                              [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
proc on_macro {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    # registers give the centre; the tree builder's dummy loads (clkload*,
    # cells that drive no net) go with the buffer
    set points {}
    set dummies {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { set points {}; break }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set drives 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set drives 1 }
            }
            # a load that drives a net of its own is a level of the tree
            if {$drives} { set points {}; break }
            lappend dummies $inst
            continue
        }
        if {[regexp {DFF|SDF} $master]} { lappend points [$inst getLocation] }
    }
    if {![llength $points]} continue
    lassign [$driver_inst getLocation] dx dy
    set sx 0
    set sy 0
    foreach point $points { lassign $point x y; incr sx $x; incr sy $y }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]
    set from_driver 0
    set from_centre 0
    foreach point $points {
        lassign $point x y
        set from_driver [expr {max($from_driver, abs($x - $dx) + abs($y - $dy))}]
        set from_centre [expr {max($from_centre, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$from_driver <= 20 * $dbu || $from_centre > $from_driver - 10 * $dbu} continue
    if {[on_macro $cx $cy $macro_boxes]} continue
    foreach inst [concat [list $driver_inst] $dummies] {
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
    }
    puts [format "post_cts: %s and %d dummy loads moved from (%.1f, %.1f) to (%.1f, %.1f) um, farthest register %.1f um, then %.1f um" \
        [$driver_inst getName] [llength $dummies] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
        [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
        [expr {double($from_driver) / $dbu}] [expr {double($from_centre) / $dbu}]]
    incr moved
}
puts "post_cts: $moved leaf buffers moved to their loads"
if {$moved} {
    detailed_placement
}

# =============================================================================
# Registers on the branch nets
# =============================================================================
# The tree builder can leave a register on a net that otherwise drives
# buffers of the next level (u_miss.response_data[24] on clknet_6_42_0_clk_regs
# in run 30), so that register is clocked a whole buffer before its
# neighbours. It was the earliest sink of runs 23 to 29. Such registers get a
# leaf buffer of their own, of the size the tree builder uses for its leaves,
# at their centre.
set leaf_cell BUFx8_ASAP7_75t_L
set short 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr branches }
            }
        } elseif {[regexp {DFF|SDF} $master]} {
            lappend registers $iterm
        }
    }
    if {!$branches || ![llength $registers]} continue
    set sx 0.0
    set sy 0.0
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set location [list [expr {$sx / [llength $registers] / $dbu}] [expr {$sy / [llength $registers] / $dbu}]]
    set pins [lmap iterm $registers {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $leaf_cell -load_pins $pins -location $location \
        -buffer_name clock_leaf -net_name clock_leaf_net
    [[lindex $registers 0] getNet] setSigType CLOCK
    puts [format "post_cts: %d registers of %s, which drives %d branches, on a leaf buffer at (%.1f, %.1f) um" \
        [llength $registers] [$net getName] $branches {*}$location]
    incr short
}
puts "post_cts: $short branch nets with registers"
if {$short} {
    detailed_placement
}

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
# 10 ps early is tried with one more buffer after it.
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

# A branch more than one buffer short is still early after the first pass,
# so a second pass measures again and adds another buffer where needed.
set delayed 0
for {set pass 1} {$pass <= 2} {incr pass} {
    dict for {pin time} $arrival_of {
        dict set arrival_of $pin [get_property $pin arrival_max_rise]
    }
    set clk_mean [expr {[tcl::mathop::+ {*}[dict values $arrival_of]] / [dict size $arrival_of]}]
    set added 0
    dict for {gate pins} $gate_of {
        if {$gate eq ""} continue
        set times [lmap pin $pins {dict get $arrival_of $pin}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$mean > $clk_mean - 10.0} continue
        set output [get_pins -of_objects [get_cells $gate] -filter "direction==output"]
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $output] \
            -buffer_name clock_balance_$delayed -net_name clock_balance_net_$delayed]
        if {$buffer eq ""} { error "post_cts: no balance buffer inserted after $gate" }
        estimate_parasitics -placement
        set later [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
        # A buffer adds about 29 ps once routed (run 30), so a branch 10 to
        # 15 ps early ended later than the mean by more than it had been
        # early. The buffer stays only where it brings the branch nearer.
        if {abs($later - $clk_mean) >= abs($mean - $clk_mean)} {
            remove_buffers $buffer
            estimate_parasitics -placement
            puts [format "post_cts: pass %d, %s branch (%d registers) %.1f ps before the mean, %.1f ps after with a buffer, none added" \
                $pass $gate [llength $pins] [expr {$clk_mean - $mean}] [expr {$later - $clk_mean}]]
            continue
        }
        puts [format "post_cts: pass %d, %s branch (%d registers) %.1f ps before the mean, %.1f ps after with a buffer, one buffer added" \
            $pass $gate [llength $pins] [expr {$clk_mean - $mean}] [expr {$later - $clk_mean}]]
        incr delayed
        incr added
    }
    if {!$added} break
    global_connect
    source $::env(FUNC_SDC)
    estimate_parasitics -placement
}

# =============================================================================
# SRAM leaf buffers
# =============================================================================
# An SRAM on the net above a leaf buffer is clocked a buffer early, and its
# pin and wire slow that net, which made the leaf buffers below it the latest
# of the tree. Each SRAM is tried with a leaf buffer of its own next to its
# clock pin, in every size of the tree, and keeps the choice that gives the
# least spread of all clk sinks at SS_aged, the nearest to the mean register
# arrival among equals. This runs before the hold repair, so that the repair
# sees the later SRAM clocks at the SRAM inputs.
set sram_pins [lmap entry $::sram_clock_pins {get_pins [lindex $entry 0]/[lindex $entry 1]}]
set register_pins [dict keys $arrival_of]
set sink_pins [concat $register_pins $sram_pins]

proc sink_spread {pins} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc register_mean {pins} {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
puts [format "post_cts: clk sinks spread %.1f ps before the SRAM leaf buffers" [sink_spread $sink_pins]]
foreach entry $::sram_clock_pins pin $sram_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                       [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set best ""
    set best_spread [format %.1f [sink_spread $sink_pins]]
    set best_offset [expr {abs([get_property $pin arrival_max_rise] - [register_mean $register_pins])}]
    set trials [list [format "none %.1f/%.1f" [get_property $pin arrival_max_rise] $best_spread]]
    foreach cell $::env(CTS_BUF_LIST) {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
            -buffer_name sram_clock -net_name sram_clock_net]
        estimate_parasitics -placement
        set spread [format %.1f [sink_spread $sink_pins]]
        set offset [expr {abs([get_property $pin arrival_max_rise] - [register_mean $register_pins])}]
        lappend trials [format "%s %.1f/%.1f" $cell [get_property $pin arrival_max_rise] $spread]
        if {$spread < $best_spread || ($spread == $best_spread && $offset < $best_offset)} {
            set best $cell
            set best_spread $spread
            set best_offset $offset
        }
        remove_buffers $buffer
        estimate_parasitics -placement
    }
    if {$best ne ""} {
        insert_buffer -buffer_cell $best -load_pins $pin -location $location \
            -buffer_name sram_clock -net_name sram_clock_net
        [$iterm getNet] setSigType CLOCK
        estimate_parasitics -placement
        incr sram_buffers
    }
    puts [format "post_cts: %s arrival/spread (ps) %s, %s" [get_full_name $pin] [join $trials {, }] \
        [expr {$best eq "" ? "none kept" : "$best kept"}]]
}
if {$sram_buffers} {
    global_connect
    source $::env(FUNC_SDC)
    estimate_parasitics -placement
}
# =============================================================================
# Useful skew at the Newton step's E3 registers
# =============================================================================
# The block's worst setup path runs from the E2 registers of the Newton step
# into rec_e3 (u_law.u_increment, specification 3.2), whose launching
# registers lie on a later branch of the tree. In run 20 at SS_aged that path
# missed by 28.8 ps after routing, while the paths out of rec_e3 into
# drop_next_e4 had 82.1 ps to spare and hold into rec_e3 had 140 ps. The
# registers of rec_e3 therefore take their clock through one more buffer on
# each leaf net that clocks them. Each size of the tree's buffers is tried,
# and the one that gives the best of the two setup slacks (into rec_e3 and
# out of it) is kept, or none if none is better. The hold repair below sees
# the later clock.
set skew_cells [get_cells -hierarchical u_law.u_increment.rec_e3_copy*]
set ::skew_clock [get_pins -of_objects $skew_cells -filter "lib_pin_name==CLK"]
set ::skew_data  [get_pins -of_objects $skew_cells -filter "lib_pin_name==D"]
set ::skew_output [get_pins -of_objects $skew_cells -filter "direction==output"]
if {![llength $::skew_clock]} {
    error "post_cts: no rec_e3 register found for the useful skew"
}
set skew_groups {}
foreach pin $::skew_clock {
    dict lappend skew_groups [get_full_name [get_nets -of_objects $pin]] $pin
}
# The slack of a pin is that of the worst path through it.
proc skew_slack {} {
    set slacks [lmap pin [concat $::skew_data $::skew_output] {get_property $pin slack_max}]
    return [tcl::mathfunc::min {*}$slacks]
}
set best_skew ""
set best_skew_slack [skew_slack]
set trials [list [format "none %.1f" $best_skew_slack]]
foreach cell $::env(CTS_BUF_LIST) {
    set added {}
    dict for {net pins} $skew_groups {
        set sx 0.0
        set sy 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set location [list [expr {$sx / [llength $pins] / $dbu}] [expr {$sy / [llength $pins] / $dbu}]]
        lappend added [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
            -buffer_name skew_e3 -net_name skew_e3_net]
    }
    estimate_parasitics -placement
    set slack [skew_slack]
    lappend trials [format "%s %.1f" $cell $slack]
    if {$slack > $best_skew_slack} {
        set best_skew $cell
        set best_skew_slack $slack
    }
    if {[llength $added]} {
        remove_buffers {*}$added
    }
    estimate_parasitics -placement
}
if {$best_skew ne ""} {
    dict for {net pins} $skew_groups {
        set sx 0.0
        set sy 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set location [list [expr {$sx / [llength $pins] / $dbu}] [expr {$sy / [llength $pins] / $dbu}]]
        insert_buffer -buffer_cell $best_skew -load_pins $pins -location $location \
            -buffer_name skew_e3 -net_name skew_e3_net
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    }
    global_connect
    source $::env(FUNC_SDC)
    estimate_parasitics -placement
}
puts [format "post_cts: rec_e3 skew buffers on %d leaf nets, worst setup slack into or out of rec_e3 (ps) %s, %s" \
    [dict size $skew_groups] [join $trials {, }] [expr {$best_skew eq "" ? "none kept" : "$best_skew kept"}]]

# =============================================================================
# Clock transition
# =============================================================================
# The tree builder sizes its nets for the design's 100 ps, and a leaf that
# gathers far-apart clock gates (clknet_leaf_11_clk, 101 um wide) gave a gate
# 83.97 ps at SS_aged in the same rebuild. A clock pin above 60 ps in this
# estimate, which leaves room for the routed wire, first gets its driver
# raised to BUFx12. Where that is not enough, its loads over the target take
# a BUFx12 of their own halfway between the driver and their centre.
set clock_slew_target 60.0
set largest_buffer BUFx12_ASAP7_75t_L

proc clock_pins_over {target} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $target} { dict lappend over [$net getName] [list $iterm $slew] }
        }
    }
    return $over
}

for {set pass 1} {$pass <= 3} {incr pass} {
    set over [clock_pins_over $clock_slew_target]
    if {![dict size $over]} break
    dict for {name loads} $over {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        set worst [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
        if {$driver eq "NULL"} {
            error [format "post_cts: %s, driven by a port, has a clock pin at %.1f ps" $name $worst]
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[string match BUF* $master] && $master ne $largest_buffer} {
            replace_cell [get_cells [$driver_inst getName]] $largest_buffer
            puts [format "post_cts: pass %d, %s %.1f ps, %s from %s to %s" $pass $name $worst \
                [$driver_inst getName] $master $largest_buffer]
            continue
        }
        lassign [$driver_inst getLocation] dx dy
        set sx 0.0
        set sy 0.0
        foreach load $loads {
            lassign [[[lindex $load 0] getInst] getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set location [list [expr {($sx / [llength $loads] + $dx) / 2 / $dbu}] \
                           [expr {($sy / [llength $loads] + $dy) / 2 / $dbu}]]
        set pins [lmap load $loads {
            set iterm [lindex $load 0]
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        set buffer [insert_buffer -buffer_cell $largest_buffer -load_pins $pins -location $location \
            -buffer_name clock_slew -net_name clock_slew_net]
        set output [get_pins -of_objects $buffer -filter "direction==output"]
        [sta::sta_to_db_net [get_nets -of_objects $output]] setSigType CLOCK
        puts [format "post_cts: pass %d, %s %.1f ps, %d loads on %s at (%.1f, %.1f) um" $pass $name $worst \
            [llength $pins] [get_full_name $buffer] {*}$location]
    }
    detailed_placement
    global_connect
    estimate_parasitics -placement
}
set over [clock_pins_over $clock_slew_target]
if {[dict size $over]} {
    error "post_cts: clock nets over $clock_slew_target ps after three passes: [dict keys $over]"
}

puts "post_cts: WNS [format %.1f [worst_slack -max]] ps before repair"

# =============================================================================
# Setup and hold repair
# =============================================================================
repair_timing_helper -setup
repair_timing_helper -hold
puts "post_cts: hold WNS [format %.1f [worst_slack -min]] ps after repair without the FF clock derate"

# hold at FF with the clock derate
# The session holds both corners, and the constraints' fast-corner clock
# derate (launch 0.92, capture 1.08) would apply to both, so the repair reads
# them in the fast role and SS_aged sees the derate too. That is pessimistic
# for hold and for the repair's setup guard. The layout flow's view with
# SCAN_PORTS_FREE times scan_en and test_mode as data, so its paths contain
# those of shift and capture. The constraints of those modes are not read
# here, because their port budgets would stay behind as second input delays
# on other reference registers, which OpenSTA can't remove. The margin covers
# their reference registers instead.
set ::env(SIGNOFF_ROLE) fast
source $::env(FUNC_SDC)
estimate_parasitics -placement
puts [format "post_cts: hold WNS %.1f ps at FF with the clock derate" [worst_slack -min]]
repair_timing -hold -hold_margin $::env(HOLD_DERATE_MARGIN) -verbose

# The repair's own view again, with the corners' derates.
unset ::env(SIGNOFF_ROLE)
source $::env(FUNC_SDC)
detailed_placement
global_connect
estimate_parasitics -placement
puts "post_cts: WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps after repair"
