# -----------------------------------------------------------------------------
# trunk_cut_windows.tcl
# Run 30: overlapping pin windows cut apart (variant H2)
# -----------------------------------------------------------------------------
# Not part of the flow. For variant H2 this block was placed in the trunk
# session of flow/clock_route.tcl, between the list of windows and the
# obstructions (runs/30_trunk_pin_windows.rst, section 2). It reads pins
# (pin boxes), windows (the boxes grown by 0.5 um) and access, and cuts the
# windows in place.

# Where two windows overlap, the router ran from one pin's window into
# the other's, whether the other belonged to its own net or not, and
# 223 of 412 nets left their windows that way (run 30). Each pair of
# overlapping windows is therefore cut apart, across the axis on which
# their pins lie farther apart, with a wall of 0.04 um at the midpoint
# between the pins. Both windows of a pair are cut on the same line, so
# the holes are disjoint and each lies within its own pin's window.
set wall [expr {round(0.02 * [$block getDbUnitsPerMicron])}]
set bin  [expr {4 * $access}]
set cells {}
for {set i 0} {$i < [llength $windows]} {incr i} {
    lassign [lindex $windows $i] x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend cells "$bx $by" $i
        }
    }
}
set pairs {}
dict for {cell members} $cells {
    foreach i $members {
        foreach j $members {
            if {$j <= $i || [dict exists $pairs "$i $j"]} continue
            lassign [lindex $windows $i] a0 b0 a1 b1
            lassign [lindex $windows $j] c0 d0 c1 d1
            if {$a1 <= $c0 || $c1 <= $a0 || $b1 <= $d0 || $d1 <= $b0} continue
            dict set pairs "$i $j" 1
        }
    }
}
dict for {pair unused} $pairs {
    lassign $pair i j
    lassign [lindex $pins $i] p0 q0 p1 q1
    lassign [lindex $pins $j] r0 s0 r1 s1
    set gap_x [expr {max($r0 - $p1, $p0 - $r1)}]
    set gap_y [expr {max($s0 - $q1, $q0 - $s1)}]
    if {$gap_x >= $gap_y} {
        set axis x
        if {$p1 <= $r0} { set low $i; set high $j; set edge $p1; set other $r0 } else { set low $j; set high $i; set edge $r1; set other $p0 }
    } else {
        set axis y
        if {$q1 <= $s0} { set low $i; set high $j; set edge $q1; set other $s0 } else { set low $j; set high $i; set edge $s1; set other $q0 }
    }
    set middle [expr {($edge + $other) / 2}]
    set index [expr {$axis eq "x" ? 0 : 1}]
    set upper [expr {$index + 2}]
    # the low window keeps the side below the cut, never less than its pin
    set limit [expr {max([lindex $pins $low $upper], $middle - $wall)}]
    lset windows $low $upper [expr {min([lindex $windows $low $upper], $limit)}]
    set limit [expr {min([lindex $pins $high $index], $middle + $wall)}]
    lset windows $high $index [expr {max([lindex $windows $high $index], $limit)}]
}
