# -----------------------------------------------------------------------------
# trunk_shape_classes.tcl
# Runs 31 and 32: where the failing trunk shapes lie
# -----------------------------------------------------------------------------
# Not part of the flow and not a check. Reads ROUTED_DB with the trunk
# tracing and window rule of scripts/check_routing_layers.tcl (its text up to
# the M7 part is evaluated here, so the rule is the check's own), then sorts
# each shape below M6 that lies within no single window of its net:
# "union" when every point of it lies within some window of its own net
# (it joins two of the net's own pins), "outside" otherwise, with the
# distance beyond the nearest own window. PROJECT is the checkout.

set channel [open $::env(PROJECT)/scripts/check_routing_layers.tcl]
set text [read $channel]
close $channel
set cut [string first "# Reserved M7 tracks" $text]
if {$cut < 0} { error "trunk_shape_classes: the check has no M7 part to stop at" }
eval [string range $text 0 [expr {$cut - 1}]]

proc inside {x y windows} {
    foreach w $windows {
        lassign $w a b c d
        if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} { return 1 }
    }
    return 0
}

set classes {}
set netclass {}
set dist {}
set open_nets 0
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} { incr open_nets; continue }
    set windows [pin_windows $net]
    set worst ""
    foreach shape [wire_shapes $wire] {
        lassign $shape layer xmin ymin xmax ymax
        if {$layer in $trunk_layers} continue
        set single 0
        foreach w $windows {
            lassign $w a b c d
            if {$xmin >= $a && $ymin >= $b && $xmax <= $c && $ymax <= $d} { set single 1; break }
        }
        if {$single} continue
        # every point of the shape on a 5 nm grid, and its far corner
        set covered [inside $xmax $ymax $windows]
        for {set x $xmin} {$covered && $x <= $xmax} {incr x 5} {
            for {set y $ymin} {$y <= $ymax} {incr y 5} {
                if {![inside $x $y $windows]} { set covered 0; break }
            }
        }
        set class [expr {$covered ? "union" : "outside"}]
        dict incr classes "$layer $class"
        if {!$covered} {
            set best 1e9
            foreach w $windows {
                lassign $w a b c d
                set dx [expr {max(0, max($a - $xmin, $xmax - $c))}]
                set dy [expr {max(0, max($b - $ymin, $ymax - $d))}]
                set best [expr {min($best, max($dx, $dy))}]
            }
            dict lappend dist $layer [expr {double($best) / $dbu}]
        }
        if {$worst ne "outside"} { set worst $class }
    }
    if {$worst ne ""} { dict incr netclass $worst }
}
puts "trunk nets [llength $trunks], without wire $open_nets"
dict for {class count} $netclass { puts "nets $class $count" }
dict for {key count} $classes { puts "shapes $key $count" }
dict for {layer values} $dist {
    set values [lsort -real $values]
    puts [format "outside %s: %d shapes, median %.3f um, largest %.3f um beyond the nearest own window" \
        $layer [llength $values] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}
exit 0
