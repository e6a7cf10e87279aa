# -----------------------------------------------------------------------------
# trunk_pins.tcl
# Run 30: per-pin causes of the trunk layer misses
# -----------------------------------------------------------------------------
# Not part of the flow. Run as in runs/30_trunk_pin_windows.rst:
#   env ROUTED_DB=<variant B trunk.odb> F_LOG=<variant F log> OUT=<dir> \
#       openroad -no_init -threads 4 -exit runs/scripts/trunk_pins.tcl
# Part 1 reads the DRT-0255 lines of variant F (router held to M6 and M7),
# takes the pins of each failing net inside the failing worker's box, and
# tests a straight stack from each of the pin's access points to M6 against
# the scratch block's shapes. Part 2 measures, on the nets that fail in
# variant B, how far each shape below M6 lies beyond the 0.5 um window.
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set access [expr {round(0.5 * $dbu)}]

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# =============================================================================
# Trunk nets
# =============================================================================
proc tree_cell {inst} { return [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]] }
set pending {}
foreach port {clk hclk} { lappend pending [[$block findBTerm $port] getNet] }
set trunks {}
set seen {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf [expr {[llength [$net getBTerms]] > 1}]
    set loads 0
    set next {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![tree_cell $inst] || ([string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK")} { set leaf 1; continue }
        incr loads
        foreach output [$inst getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] } }
    }
    lappend pending {*}$next
    if {!$leaf && $loads} { lappend trunks $net }
}
puts "trunk30: [llength $trunks] trunk nets"

# =============================================================================
# Shapes of the scratch block, by layer, with their source
# =============================================================================
# Each entry is {source owner xmin ymin xmax ymax}. Sources: supply rail,
# supply stack, macro, cell (a neighbour's pin or obstruction), trunk (a
# shape of another trunk net as routed in variant B).
set shapes {}
proc add_shape {layer source owner x0 y0 x1 y1} {
    global shapes
    dict lappend shapes $layer [list $source $owner $x0 $y0 $x1 $y1]
}
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                add_shape [[$sbox getTechLayer] getName] rail $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            lassign [$sbox getViaXY] x y
            foreach box [via_boxes $via $x $y] { add_shape {*}[lindex $box 0] stack $name {*}[lrange $box 1 end] }
        }
    }
}
proc transform {inst box} {
    set master [$inst getMaster]
    set bbox   [$inst getBBox]
    set w [$master getWidth]
    set h [$master getHeight]
    set x [$bbox xMin]
    set y [$bbox yMin]
    switch [$inst getOrient] {
        R0   { return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] }
        MX   { return [list [expr {$x + [$box xMin]}] [expr {$y + $h - [$box yMax]}] [expr {$x + [$box xMax]}] [expr {$y + $h - [$box yMin]}]] }
        MY   { return [list [expr {$x + $w - [$box xMax]}] [expr {$y + [$box yMin]}] [expr {$x + $w - [$box xMin]}] [expr {$y + [$box yMax]}]] }
        R180 { return [list [expr {$x + $w - [$box xMax]}] [expr {$y + $h - [$box yMax]}] [expr {$x + $w - [$box xMin]}] [expr {$y + $h - [$box yMin]}]] }
        default { error "trunk30: [$inst getName] has orientation [$inst getOrient]" }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set source [expr {[$master isBlock] ? "macro" : "cell"}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                add_shape [$layer getName] $source "[$inst getName]/[$mterm getName]" {*}[transform $inst $box]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        add_shape [$layer getName] $source "[$inst getName] obs" {*}[transform $inst $box]
    }
}
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set step  [odb::dbWirePathShape]
proc wire_boxes {wire} {
    global paths path step tech
    set boxes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach box [via_boxes $via $x $y] {
                    if {[[$tech findLayer [lindex $box 0]] getType] eq "ROUTING"} { lappend boxes $box }
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}
set trunk_boxes {}
foreach net $trunks {
    if {[$net getWire] eq "NULL"} continue
    set boxes [wire_boxes [$net getWire]]
    dict set trunk_boxes [$net getName] $boxes
    foreach box $boxes { add_shape [lindex $box 0] trunk [$net getName] {*}[lrange $box 1 end] }
}

# =============================================================================
# Part 1: pins of the nets without a path in variant F
# =============================================================================
# A straight stack at an access point has a via on each of V1 to V5 and a
# landing on each of M2 to M6, taken as a square of the layer's minimum
# width. A shape of another owner blocks it when it lies closer than the
# layer's minimum spacing.
set failures {}
set channel [open $::env(F_LOG)]
while {[gets $channel line] >= 0} {
    if {[regexp {DRT-0255\].*net (\S+) in worker of routeBox \( *(-?\d+) (-?\d+) *\) \( *(-?\d+) (-?\d+) *\)} $line -> name x0 y0 x1 y1]} {
        dict lappend failures $name [list $x0 $y0 $x1 $y1]
    }
}
close $channel
puts "trunk30: F has DRT-0255 on [dict size $failures] nets"
if {![dict size $failures]} { error "trunk30: no DRT-0255 line in $::env(F_LOG)" }

pin_access
set layers {M2 M3 M4 M5 M6}
proc blockers_at {x y owner_net owner_inst} {
    global shapes tech layers
    set found {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set half [expr {[$layer getMinWidth] / 2}]
        set space [$layer getSpacing]
        set x0 [expr {$x - $half - $space}]
        set x1 [expr {$x + $half + $space}]
        set y0 [expr {$y - $half - $space}]
        set y1 [expr {$y + $half + $space}]
        if {![dict exists $shapes $name]} continue
        foreach entry [dict get $shapes $name] {
            lassign $entry source owner a b c d
            if {$c <= $x0 || $a >= $x1 || $d <= $y0 || $b >= $y1} continue
            if {$source eq "trunk" && $owner eq $owner_net} continue
            if {$source eq "cell" && [string match "$owner_inst/*" $owner]} continue
            lappend found "$source $name"
        }
    }
    return [lsort -unique $found]
}

set pin_rows {}
set cause_count {}
dict for {name boxes} $failures {
    set net [$block findNet $name]
    if {$net eq "NULL"} { puts "trunk30: no net $name"; continue }
    foreach iterm [$net getITerms] {
        set pbox [$iterm getBBox]
        set inside 0
        foreach box $boxes {
            lassign $box a b c d
            if {[$pbox xMax] >= $a && [$pbox xMin] <= $c && [$pbox yMax] >= $b && [$pbox yMin] <= $d} { set inside 1 }
        }
        if {!$inside} continue
        set inst [$iterm getInst]
        set points [$iterm getPrefAccessPoints]
        set causes {}
        set free 0
        foreach point $points {
            set xy [$point getPoint]
            if {[llength $xy] == 2} { lassign $xy x y } else { set x [$xy getX]; set y [$xy getY] }
            set found [blockers_at $x $y $name [$inst getName]]
            if {![llength $found]} { incr free }
            lappend causes {*}$found
        }
        set causes [lsort -unique $causes]
        # the pin as a whole: every kind of shape that blocks one of its points
        foreach cause $causes { dict incr cause_count $cause }
        if {![llength $points]} { dict incr cause_count "no access point" }
        lappend pin_rows [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName] [llength $points] $free [join $causes ", "]]
    }
}
# Track alignment of the access points. Held to M6 and M7, the router can
# leave an access point only by a straight stack, whose M6 via must sit on an
# M6 track and whose M5 via on an M5 track.
proc on_tracks {layer_name coordinate axis} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set count [expr {$axis eq "y" ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [expr {$axis eq "y" ? [$grid getGridPatternY $i] : [$grid getGridPatternX $i]}] origin lines step
        if {$coordinate >= $origin && ($coordinate - $origin) % $step == 0 && ($coordinate - $origin) / $step < $lines} { return 1 }
    }
    return 0
}
set failing_pins {}
foreach row $pin_rows { dict set failing_pins [lindex $row 0] 1 }
set alignment {}
foreach net $trunks {
    set failed [dict exists $failures [$net getName]]
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set group [expr {[dict exists $failing_pins $name] ? "failing pins" : ($failed ? "other pins of failing nets" : "pins of routed nets")}]
        foreach point [$iterm getPrefAccessPoints] {
            set xy [$point getPoint]
            if {[llength $xy] == 2} { lassign $xy x y } else { set x [$xy getX]; set y [$xy getY] }
            set key "[expr {[on_tracks M6 $y y] ? "M6 track" : "off M6"}], [expr {[on_tracks M5 $x x] ? "M5 track" : "off M5"}]"
            dict incr alignment "$group: $key"
        }
    }
}
set channel [open $::env(OUT)/pins_f.txt w]
puts $channel "pins of the DRT-0255 nets inside their workers' boxes, variant F"
foreach row $pin_rows { puts $channel [format "%-60s %-22s %2d points %2d free  %s" {*}$row] }
puts $channel ""
puts $channel "pins blocked at one or more access points, by kind of shape and layer"
dict for {cause count} [lsort -stride 2 -index 0 $cause_count] { puts $channel [format "  %-20s %5d" $cause $count] }
puts $channel ""
puts $channel "access points by track alignment"
dict for {key count} [lsort -stride 2 -index 0 $alignment] { puts $channel [format "  %-56s %5d" $key $count] }
close $channel
puts "trunk30: [llength $pin_rows] pins of failing nets in their boxes"
dict for {cause count} [lsort -stride 2 -index 0 $cause_count] { puts [format "trunk30:   %-20s %5d" $cause $count] }

# =============================================================================
# Part 2: distance beyond the window, nets that fail in variant B
# =============================================================================
# The distance of a shape is how far its farthest edge lies outside the
# nearest window of its net (0 for a shape inside one).
set buckets {0.25 0.5 1 2 5 10 1e9}
set shape_hist {}
set net_hist {}
set failing 0
set layer_count {}
dict for {name boxes} $trunk_boxes {
    set net [$block findNet $name]
    set windows {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend windows [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    }
    set worst 0
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer in {M6 M7}} continue
        set best -1
        foreach window $windows {
            lassign $window a b c d
            set out [expr {max(0, $a - $x0, $x1 - $c, $b - $y0, $y1 - $d)}]
            if {$best < 0 || $out < $best} { set best $out }
        }
        if {$best <= 0} continue
        set distance [expr {double($best) / $dbu}]
        foreach limit $buckets { if {$distance <= $limit} break }
        dict incr shape_hist $limit
        dict incr layer_count $layer
        set worst [expr {max($worst, $distance)}]
    }
    if {$worst > 0} {
        incr failing
        foreach limit $buckets { if {$worst <= $limit} break }
        dict incr net_hist $limit
    }
}
set channel [open $::env(OUT)/distance_b.txt w]
puts $channel "variant B: $failing of [llength $trunks] trunk nets with metal below M6 beyond their windows"
puts $channel "shapes beyond the window by layer: [join [lmap {l c} [lsort -stride 2 -index 0 $layer_count] {format "%s %d" $l $c}] {, }]"
puts $channel [format "%-16s %8s %8s" "beyond (um)" shapes nets]
set low 0
foreach limit $buckets {
    set shapes_in [expr {[dict exists $shape_hist $limit] ? [dict get $shape_hist $limit] : 0}]
    set nets_in [expr {[dict exists $net_hist $limit] ? [dict get $net_hist $limit] : 0}]
    puts $channel [format "%-16s %8d %8d" [expr {$limit > 100 ? "> $low" : "$low to $limit"}] $shapes_in $nets_in]
    set low $limit
}
close $channel
puts "trunk30: variant B $failing nets fail, table in $::env(OUT)/distance_b.txt"
