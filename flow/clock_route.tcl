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
    # Only the clock definitions are read. The port budgets and exceptions
    # name registers that the scratch block below removes, and the timer
    # then crashed in the router's extra iterations (run 39, a reference pin
    # of the port budgets, SIGSEGV in enqueueRefPinInputDelays).
    set channel [open $trunk_sdc]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock) } $line]} {
            eval $line
        }
    }
    close $channel
    if {![llength [all_clocks]]} { utl::error FLW 934 "clock_route: no clock in $trunk_sdc" }
}
source [file join [file dirname $this_script] global_route.tcl]
set block [ord::get_db_block]

source [file join [file dirname $this_script] trunk_wires.tcl]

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
