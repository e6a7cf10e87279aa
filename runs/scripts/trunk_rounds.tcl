# -----------------------------------------------------------------------------
# trunk_rounds.tcl
# Run 31: clock trunk nets routed in rounds whose pin windows do not overlap
# -----------------------------------------------------------------------------
# Not part of the flow. A variant of the trunk session of
# flow/clock_route.tcl, run by hand on that session's input
# (5_0_clock_input.odb, .sdc and 5_0_clock_trunks.txt of a global route
# stage). The scratch block and the obstructions are built as in the trunk
# session; the code is repeated here so that the flow file stays as it was
# run.
#
# In run 30 every pin window was open at once, and 1,720 lower-metal shapes
# of one trunk net lay in the window of another net's pin. Here the trunk
# nets are coloured so that no two nets of one round have overlapping
# windows, and each round is routed in a session of its own (the global
# router keeps its net list for the session) with only that round's windows
# open on M2 to M5. The wires of earlier rounds are encoded again FIXED.
#
# Environment: TRUNK_INPUT (folder with the three input files), ROUNDS_DIR
# (output folder), LIB_FILES, PROJECT (the checkout), TRUNK_THREADS. Without TRUNK_ROUND the
# script colours the nets, writes ROUNDS_DIR/rounds.txt and runs one session
# per round; each session appends its nets' wires to ROUNDS_DIR/wires.tcl
# and writes ROUNDS_DIR/rounds_route.odb for make routing-layers.

set input  $::env(TRUNK_INPUT)
set out    $::env(ROUNDS_DIR)
set rounds_file $out/rounds.txt
set wires_file  $out/wires.tcl
set this_script [file normalize [info script]]
set dbu_access 0.5

read_db $input/5_0_clock_input.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set access [expr {round($dbu_access * [$block getDbUnitsPerMicron])}]
source $::env(PROJECT)/flow/trunk_wires.tcl

set channel [open $input/5_0_clock_trunks.txt]
set names [split [string trim [read $channel]] \n]
close $channel

proc net_windows {net access} {
    set windows {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend windows [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
                              [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    }
    return $windows
}

# =============================================================================
# Colouring (driver)
# =============================================================================
if {![info exists ::env(TRUNK_ROUND)]} {
    file mkdir $out
    set bin [expr {8 * $access}]
    set cells {}
    set boxes {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 930 "trunk_rounds: no net $name" }
        foreach window [net_windows $net $access] {
            lassign $window x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    dict lappend cells "$bx $by" [list $name $window]
                }
            }
        }
    }
    set conflicts {}
    foreach name $names { dict set conflicts $name {} }
    dict for {cell members} $cells {
        foreach a $members {
            lassign $a name_a wa
            lassign $wa a0 b0 a1 b1
            foreach b $members {
                lassign $b name_b wb
                if {$name_a eq $name_b} continue
                lassign $wb c0 d0 c1 d1
                if {$a1 <= $c0 || $c1 <= $a0 || $b1 <= $d0 || $d1 <= $b0} continue
                dict set conflicts $name_a [lsort -unique [concat [dict get $conflicts $name_a] [list $name_b]]]
            }
        }
    }
    # Greedy colouring, most conflicts first
    set order [lsort -decreasing -command {apply {{a b} {
        upvar conflicts c
        expr {[llength [dict get $c $a]] - [llength [dict get $c $b]]}
    }}} $names]
    set colour {}
    foreach name $order {
        set used {}
        foreach other [dict get $conflicts $name] {
            if {[dict exists $colour $other]} { dict set used [dict get $colour $other] 1 }
        }
        set c 0
        while {[dict exists $used $c]} { incr c }
        dict set colour $name $c
    }
    set count 0
    set pairs 0
    dict for {name others} $conflicts {
        set count [expr {max($count, [dict get $colour $name] + 1)}]
        incr pairs [llength $others]
    }
    set channel [open $rounds_file w]
    foreach name $names { puts $channel [list $name [dict get $colour $name]] }
    close $channel
    for {set r 0} {$r < $count} {incr r} {
        set n 0
        dict for {name c} $colour { if {$c == $r} { incr n } }
        utl::info FLW 931 "trunk_rounds: round $r has $n nets"
    }
    utl::info FLW 932 "trunk_rounds: [expr {$pairs / 2}] pairs of nets with overlapping windows, $count rounds"
    if {[info exists ::env(TRUNK_ROUNDS_DRY)]} { exit 0 }
    file delete -force $wires_file
    close [open $wires_file w]
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    for {set r 0} {$r < $count} {incr r} {
        set started [clock seconds]
        exec env TRUNK_ROUND=$r TRUNK_ROUNDS=$count $openroad -no_init -threads $::env(TRUNK_THREADS) -exit $this_script >@ stdout 2>@ stderr
        utl::info FLW 933 "trunk_rounds: round $r took [expr {[clock seconds] - $started}] s"
    }
    exit 0
}

# =============================================================================
# Round session
# =============================================================================
set round $::env(TRUNK_ROUND)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_sdc $input/5_0_clock_input.sdc
source $::env(PROJECT)/flow/global_route.tcl

set colour {}
set channel [open $rounds_file]
while {[gets $channel line] >= 0} { dict set colour [lindex $line 0] [lindex $line 1] }
close $channel
set trunks {}
set now {}
foreach name $names {
    set net [$block findNet $name]
    lappend trunks $net
    if {[dict get $colour $name] == $round} { lappend now $net }
}

# Scratch block, as in the trunk session of flow/clock_route.tcl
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
# The nets of later rounds stay, without wire or guide, so the detailed
# router leaves them alone. Destroying them stopped the global router's
# search for clock nets (ORD-2008, unknown master term type).
set keep {}
foreach name $names { dict set keep $name 1 }
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
    odb::dbNet_destroy $net
}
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
    if {!$near} { odb::dbInst_destroy $inst }
}

# Wires of the earlier rounds, FIXED
set restored [trunk_wires_restore $wires_file all]
utl::info FLW 934 "trunk_rounds: round $round, [llength $now] nets to route, $restored wires of earlier rounds FIXED"

# Obstructions on M2 to M5 outside this round's windows (band sweep of the
# trunk session)
set windows {}
foreach net $now { lappend windows {*}[net_windows $net $access] }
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
    set layer [$tech findLayer $name]
    foreach gap $gaps {
        odb::dbObstruction_create $block $layer {*}$gap
    }
}
utl::info FLW 935 "trunk_rounds: round $round, [llength $windows] pin windows, [llength $gaps] obstructions on each of M2 to M5"

foreach net $now { grt::add_net_to_route $net }
global_route -congestion_iterations 30 -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $out/round_${round}_drc.rpt

set channel [open $wires_file a]
set open_nets 0
foreach net $now {
    if {[$net getWire] eq "NULL"} {
        incr open_nets
        utl::warn FLW 936 "trunk_rounds: [$net getName] not routed"
        continue
    }
    puts $channel [trunk_wire_entry $net]
}
close $channel
utl::info FLW 937 "trunk_rounds: round $round routed, $open_nets nets without a wire"
# Each round writes the database with the wires so far, so that make
# routing-layers can read the rounds that are done. The obstructions go
# first.
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_db $out/rounds_route.odb
exit 0
