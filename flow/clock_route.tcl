# -----------------------------------------------------------------------------
# clock_route.tcl
# Clock trunk routing ahead of the signal nets
# -----------------------------------------------------------------------------

# The global router keeps a net list given to it for every later call in the
# session, and has no command to drop it. The trunk nets are therefore routed
# in a session of their own (CLOCK_ROUTE_STEP=trunks), which writes their
# wires to a file, and the stage's session encodes them again as FIXED.

set trunk_names $::env(RESULTS_DIR)/5_0_clock_trunks.txt
set trunk_wires $::env(RESULTS_DIR)/5_0_clock_wires.tcl
set trunk_input $::env(RESULTS_DIR)/5_0_clock_input.odb
set trunk_db    $::env(RESULTS_DIR)/5_0_clock_route.odb
set trunk_sdc   $::env(RESULTS_DIR)/5_0_clock_input.sdc
set trunk_step  [expr {[info exists ::env(CLOCK_ROUTE_STEP)] && $::env(CLOCK_ROUTE_STEP) eq "trunks"}]
set this_script [file normalize [info script]]

# The global router finds the clock nets through the timer, which needs the
# libraries and the constraints for it.
if {$trunk_step} {
    read_db $trunk_input
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    read_sdc $trunk_sdc
}
source [file join [file dirname $this_script] global_route.tcl]
set block [ord::get_db_block]

source [file join [file dirname $this_script] trunk_wires.tcl]

# =============================================================================
# Trunk M2 over signal pins
# =============================================================================
# The trunk shapes that reach M2: M2 wires and the vias with an M2 layer,
# each as its box, with the net it belongs to.
proc trunk_m2_shapes {trunks} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    set shapes {}
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} continue
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {"M2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
                } elseif {[[$shape getTechLayer] getName] ne "M2"} {
                    continue
                }
                lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
            }
        }
    }
    return $shapes
}

# M1 shapes of a cell's pin in block coordinates. Standard cells stand in
# R0, MX, MY or R180 about their origin.
proc pin_m1_rects {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} continue
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            switch $orient {
                R0   { lappend rects [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
                MX   { lappend rects [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
                MY   { lappend rects [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
                R180 { lappend rects [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
                default { utl::error FLW 920 "clock_route: [$inst getName] stands in $orient" }
            }
        }
    }
    return $rects
}

# Obstructs M2 over each signal pin (a pin on no net in the scratch block,
# not a supply) whose M1 shapes a trunk M2 shape overlaps, destroys the wire
# of each trunk net that reaches within M2 spacing of the new obstructions,
# and routes those nets again. Repeats until no such pin is left, at most
# three times, and warns of the pins left; returns the number of reroutes.
proc trunk_pin_guard {block trunks} {
    set m2      [[ord::get_db_tech] findLayer M2]
    set spacing [$m2 getSpacing]
    set bin     2000
    set guarded {}
    for {set pass 0} {1} {incr pass} {
        set grid {}
        foreach shape [trunk_m2_shapes $trunks] {
            lassign $shape x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    dict lappend grid "$bx $by" $shape
                }
            }
        }
        set guards {}
        set reroute {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set key "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[dict exists $guarded $key]} continue
                set rects [pin_m1_rects $iterm]
                set hit 0
                foreach rect $rects {
                    lassign $rect x0 y0 x1 y1
                    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$hit} {incr bx} {
                        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$hit} {incr by} {
                            if {![dict exists $grid "$bx $by"]} continue
                            foreach shape [dict get $grid "$bx $by"] {
                                lassign $shape a b c d
                                if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} { set hit 1; break }
                            }
                        }
                    }
                    if {$hit} break
                }
                if {!$hit} continue
                dict set guarded $key 1
                lappend guards {*}$rects
            }
        }
        if {![llength $guards]} { return $pass }
        if {$pass == 3} {
            utl::warn FLW 921 "clock_route: [llength $guards] M2 shapes of signal pins still under trunk M2 after 3 reroutes"
            return $pass
        }
        foreach rect $guards {
            lassign $rect x0 y0 x1 y1
            odb::dbObstruction_create $block $m2 $x0 $y0 $x1 $y1
            for {set bx [expr {($x0 - $spacing) / $bin}]} {$bx <= ($x1 + $spacing) / $bin} {incr bx} {
                for {set by [expr {($y0 - $spacing) / $bin}]} {$by <= ($y1 + $spacing) / $bin} {incr by} {
                    if {![dict exists $grid "$bx $by"]} continue
                    foreach shape [dict get $grid "$bx $by"] {
                        lassign $shape a b c d net
                        if {$a < $x1 + $spacing && $c > $x0 - $spacing && $b < $y1 + $spacing && $d > $y0 - $spacing} {
                            dict set reroute [$net getName] $net
                        }
                    }
                }
            }
        }
        dict for {name net} $reroute {
            odb::dbWire_destroy [$net getWire]
        }
        utl::info FLW 923 "clock_route: pass [expr {$pass + 1}]: M2 obstructed over [llength $guards] pin shapes, [dict size $reroute] trunk nets routed again"
        detailed_route -droute_end_iter 64 -verbose 1 \
            -output_drc $::env(REPORTS_DIR)/5_0_clock_route_drc_[expr {$pass + 1}].rpt
    }
}

# =============================================================================
# Trunk session
# =============================================================================
if {$trunk_step} {
    set channel [open $trunk_names]
    set trunks {}
    foreach name [split [string trim [read $channel]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 910 "clock_route: no net $name" }
        lappend trunks $net
        grt::add_net_to_route $net
    }
    close $channel

    # Scratch block
    # The detailed router's memory follows the block, not the nets: with
    # every cell in place the trunk route passed 12.5 GB at 45% of its first
    # iteration. Only the tree cells, the cells within 0.3 um of them (their
    # neighbours in the row), the macros and the supplies are kept here.
    # Trunk vias to M1 land on the tree cells' own pins, and the cells that
    # were removed have no shapes above M1.
    set margin [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
    set bin    [expr {100 * $margin}]
    set tree   {}
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            dict lappend tree "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" \
                [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set keep {}
    foreach net $trunks {
        dict set keep [$net getName] 1
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
        odb::dbNet_destroy $net
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set bx [expr {[$box xMin] / $bin}]
        set by [expr {[$box yMin] / $bin}]
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {![dict exists $tree "[expr {$bx + $dx}] [expr {$by + $dy}]"]} continue
                foreach window [dict get $tree "[expr {$bx + $dx}] [expr {$by + $dy}]"] {
                    lassign $window wxmin wymin wxmax wymax
                    if {[$box xMax] >= $wxmin && [$box xMin] <= $wxmax && [$box yMax] >= $wymin && [$box yMin] <= $wymax} {
                        set near 1
                        break
                    }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {!$near} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    utl::info FLW 916 "clock_route: $removed cells removed from the scratch block, [llength [$block getInsts]] kept"

    # Lower metal outside the pin windows
    # Left to itself the router joins nearby pins of a trunk net on M2 to M5
    # and reaches its M6 and M7 wire there (run 27: 306 of 412 nets, with no
    # signal net in the way). Obstructions on M2 to M5 cover the scratch
    # block apart from a window of 0.5 um round each pin of a trunk net,
    # which is the pin access that the trunk rule allows. The complement of
    # the windows is cut into bands between the windows' edges in y, and a
    # gap that stays the same from one band to the next grows upward.
    set access [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    set pins {}
    foreach net $trunks {
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set windows [lmap pin $pins {
        lassign $pin x0 y0 x1 y1
        list [expr {$x0 - $access}] [expr {$y0 - $access}] [expr {$x1 + $access}] [expr {$y1 + $access}]
    }]

    set die [$block getDieArea]
    set edges [list [$die yMin] [$die yMax]]
    foreach window $windows {
        lappend edges [expr {max([$die yMin], min([$die yMax], [lindex $window 1]))}]
        lappend edges [expr {max([$die yMin], min([$die yMax], [lindex $window 3]))}]
    }
    set edges   [lsort -integer -unique $edges]
    set windows [lsort -integer -index 1 $windows]
    set next    0
    set active  {}
    set open    {}
    set gaps    {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        while {$next < [llength $windows] && [lindex $windows $next 1] <= $low} {
            lappend active [lindex $windows $next]
            incr next
        }
        set current {}
        foreach window $active {
            if {[lindex $window 3] > $low} { lappend current $window }
        }
        set active $current
        set spans [lsort -integer -index 0 [lmap window $active {list [lindex $window 0] [lindex $window 2]}]]
        set band {}
        set x [$die xMin]
        foreach span $spans {
            lassign $span from to
            if {$from > $x} { lappend band [list $x $from] }
            set x [expr {max($x, $to)}]
        }
        if {$x < [$die xMax]} { lappend band [list $x [$die xMax]] }
        set still {}
        foreach gap $band {
            if {[dict exists $open $gap]} {
                dict set still $gap [dict get $open $gap]
                dict unset open $gap
            } else {
                dict set still $gap $low
            }
        }
        dict for {gap bottom} $open {
            lappend gaps [list [lindex $gap 0] $bottom [lindex $gap 1] $low]
        }
        set open $still
    }
    dict for {gap bottom} $open {
        lappend gaps [list [lindex $gap 0] $bottom [lindex $gap 1] [$die yMax]]
    }
    foreach name {M2 M3 M4 M5} {
        set layer [[ord::get_db_tech] findLayer $name]
        foreach gap $gaps {
            odb::dbObstruction_create $block $layer {*}$gap
        }
    }
    utl::info FLW 917 "clock_route: [llength $windows] pin windows, [llength $gaps] obstructions on each of M2 to M5"

    global_route -congestion_iterations 30 -verbose
    detailed_route -droute_end_iter 64 -verbose 1 \
        -output_drc $::env(REPORTS_DIR)/5_0_clock_route_drc.rpt

    # Signal pins under trunk M2
    # The scratch block has no signal net, so the router may lay trunk M2
    # over a neighbour's M1 pin. Where that pin is reached from one M2 track
    # only, the signal route cannot reach it without a short: run 31's short
    # at _74550_/A, whose only access track carried the trunk wire of
    # clock_balance_net_2239146, and which the detailed router did not
    # report. M2 is obstructed over the M1 shapes of each signal pin that a
    # trunk shape on M2 overlaps, the trunk nets that reach into those
    # obstructions lose their wire, and the router routes them again.
    # Obstructing every signal pin in advance did not converge (run 33).
    set passes [trunk_pin_guard $block $trunks]
    utl::info FLW 922 "clock_route: signal pins under trunk M2 cleared in $passes reroute passes"

    write_db $trunk_db

    # wires by name
    set channel [open $trunk_wires w]
    foreach net $trunks {
        if {[$net getWire] eq "NULL"} { utl::error FLW 911 "clock_route: trunk net [$net getName] is not routed" }
        puts $channel [trunk_wire_entry $net]
    }
    close $channel
    exit 0
}

# =============================================================================
# Trunk nets
# =============================================================================
# A clock net whose loads are all tree buffers, inverters or clock gate CLK
# pins is a trunk net. Leaf nets are routed with the signal nets.
proc tree_cell {inst} {
    return [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

set pending {}
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 901 "clock_route: no clock port $port" }
    lappend pending [$bterm getNet]
}

set trunks {}
set seen   {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    set leaf  [expr {[llength [$net getBTerms]] > 1}]
    set loads 0
    set next  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![tree_cell $inst] || ([string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK")} {
            set leaf 1
            continue
        }
        incr loads
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
    }
    lappend pending {*}$next
    if {!$leaf && $loads} { lappend trunks $net }
}
if {![llength $trunks]} { utl::error FLW 902 "clock_route: no trunk net found" }
utl::info FLW 903 "clock_route: [llength $trunks] trunk nets of [dict size $seen] clock nets"

# =============================================================================
# Tree cells
# =============================================================================
# The repair steps after global route legalise with detailed_placement, which
# would move a tree cell off its routed pins. FIRM holds every cell on a trunk
# net where the clock tree stage placed it.
set held 0
foreach net $trunks {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
}
utl::info FLW 904 "clock_route: $held tree cells set FIRM"

# =============================================================================
# Trunk route
# =============================================================================
set channel [open $trunk_names w]
puts $channel [join [lmap net $trunks {$net getName}] \n]
close $channel
write_db $trunk_input
write_sdc -no_timestamp $trunk_sdc

set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set threads  [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
set started  [clock seconds]
exec env CLOCK_ROUTE_STEP=trunks $openroad -no_init -threads $threads -exit $this_script >@ stdout 2>@ stderr
utl::info FLW 908 "clock_route: trunk route took [expr {[clock seconds] - $started}] s"

# =============================================================================
# Wire type FIXED
# =============================================================================
# The detailed router reads a net whose wire is encoded FIXED as fixed. It
# never rips such a net up and routes the signal nets round its shapes.
set fixed [trunk_wires_restore $trunk_wires all]
if {$fixed != [llength $trunks]} { utl::error FLW 915 "clock_route: $fixed wires read for [llength $trunks] trunk nets" }
utl::info FLW 907 "clock_route: $fixed trunk nets routed and FIXED"
