# -----------------------------------------------------------------------------
# check_routing_layers.tcl
# Clock trunk layers and M7 reservation, routed block
# -----------------------------------------------------------------------------

proc give_up {reason} {
    puts "check_routing_layers FAIL: $reason"
    exit 1
}

if {![info exists ::env(ROUTED_DB)] || $::env(ROUTED_DB) eq ""} { give_up "ROUTED_DB is not set" }
set database $::env(ROUTED_DB)
if {![file isfile $database]} { give_up "no database at $database" }
if {[catch {read_db $database} message]} { give_up "read_db: $message" }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_text {layer xmin ymin xmax ymax} {
    return "$layer ([microns $xmin] [microns $ymin]) ([microns $xmax] [microns $ymax])"
}

# Every shape of a routed net, as {layer xmin ymin xmax ymax}. A via gives
# one entry per metal box, on its own layer.
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set step  [odb::dbWirePathShape]

proc wire_shapes {wire} {
    global paths path step
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            lappend shapes {*}[via_boxes $via $x $y]
        }
    }
    return $shapes
}

proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

# =============================================================================
# Clock nets above the leaf level
# =============================================================================
# The clock network is traced from the clock ports through buffers,
# inverters and clock gates. A net whose loads are all such cells is above
# the leaf level.
#
# Pin access rule: a wire or via metal below M6 is pin access only when it
# lies wholly within 0.5 um of the pin box of the net's driver or of one of
# its loads. Any other metal below M6, and any metal above M7, is a
# violation, as is a net with no routing.
set access_margin [expr {round(0.5 * $dbu)}]
set trunk_layers  {M6 M7}
set roots         {clk hclk}

proc tree_cell {inst} {
    return [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

set pending {}
foreach name $roots {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { give_up "no clock port $name" }
    lappend pending [$port getNet]
}

set trunks {}
set leaves 0
set traced {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $traced [$net getName]]} continue
    dict set traced [$net getName] 1

    set leaf [expr {[llength [$net getBTerms]] > 1}]
    set tree_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {![tree_cell $inst] || ([string match ICG* [[$inst getMaster] getName]] && $pin ne "CLK")} {
            set leaf 1
            continue
        }
        incr tree_loads
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    if {$leaf} {
        incr leaves
    } elseif {$tree_loads} {
        lappend trunks $net
    }
}

proc pin_windows {net} {
    global access_margin
    set windows {}
    foreach iterm [$net getITerms] {
        lappend windows [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend windows [$bterm getBBox]
    }
    return [lmap box $windows {
        list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
             [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]
    }]
}

set trunk_shapes 0
set trunk_faults {}
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend trunk_faults "[$net getName] has no routing"
        continue
    }
    set windows [pin_windows $net]
    set below 0
    set above 0
    set first ""
    foreach shape [wire_shapes $wire] {
        incr trunk_shapes
        lassign $shape layer xmin ymin xmax ymax
        if {$layer in $trunk_layers} continue
        if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
            incr above
            if {$first eq ""} { set first [box_text {*}$shape] }
            continue
        }
        set access 0
        foreach window $windows {
            lassign $window wxmin wymin wxmax wymax
            if {$xmin >= $wxmin && $ymin >= $wymin && $xmax <= $wxmax && $ymax <= $wymax} {
                set access 1
                break
            }
        }
        if {!$access} {
            incr below
            if {$first eq ""} { set first [box_text {*}$shape] }
        }
    }
    if {$below || $above} {
        lappend trunk_faults "[$net getName]: $below shapes below M6 away from its pins, $above above M7, first $first"
    }
}

# =============================================================================
# Reserved M7 tracks
# =============================================================================
# The flow builds the M7 grid from tracks 0 and 1 of every three, as two
# patterns one pitch apart with three pitches between tracks. Track 2 of
# every three is reserved. It covers its centre line plus half the M7 minimum
# width on each side, and a shape that reaches into that band overlaps it.
set m7 [$tech findLayer M7]
if {[$m7 getDirection] ne "VERTICAL"} { give_up "M7 is [$m7 getDirection], tracks are expected north-south" }
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} { give_up "no M7 track grid" }
set patterns {}
for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend patterns [$grid getGridPatternX $i]
}
set patterns [lsort -integer -index 0 $patterns]
if {[llength $patterns] != 2} { give_up "M7 has [llength $patterns] vertical track patterns, the flow makes two" }
lassign [lindex $patterns 0] origin
lassign [lindex $patterns 1] second
set pitch [expr {$second - $origin}]
foreach pattern $patterns {
    if {[lindex $pattern 2] != 3 * $pitch} { give_up "M7 track patterns [join $patterns {, }] are not two in three" }
}
set group [expr {3 * $pitch}]
set first_reserved [expr {$origin + 2 * $pitch}]
set half_width [expr {[$m7 getMinWidth] / 2.0}]

proc on_reserved_track {xmin xmax} {
    global group first_reserved half_width
    set index [expr {max(0, int(floor(($xmin - $half_width - $first_reserved) / double($group))) + 1)}]
    set centre [expr {$first_reserved + $index * $group}]
    if {$centre - $half_width < $xmax && $centre + $half_width > $xmin} { return $centre }
    return ""
}

set m7_shapes 0
set m7_faults {}
proc judge_m7 {what xmin ymin xmax ymax} {
    global m7_shapes m7_faults
    incr m7_shapes
    set centre [on_reserved_track $xmin $xmax]
    if {$centre ne ""} {
        lappend m7_faults "$what [box_text M7 $xmin $ymin $xmax $ymax] on the track at x [microns $centre]"
    }
}

proc judge_master_box {inst what box} {
    set master [$inst getMaster]
    set bbox   [$inst getBBox]
    set width  [$master getWidth]
    set height [$master getHeight]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    switch [$inst getOrient] {
        R0   { judge_m7 $what [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}] }
        MX   { judge_m7 $what [expr {$x0 + [$box xMin]}] [expr {$y0 + $height - [$box yMax]}] [expr {$x0 + [$box xMax]}] [expr {$y0 + $height - [$box yMin]}] }
        MY   { judge_m7 $what [expr {$x0 + $width - [$box xMax]}] [expr {$y0 + [$box yMin]}] [expr {$x0 + $width - [$box xMin]}] [expr {$y0 + [$box yMax]}] }
        R180 { judge_m7 $what [expr {$x0 + $width - [$box xMax]}] [expr {$y0 + $height - [$box yMax]}] [expr {$x0 + $width - [$box xMin]}] [expr {$y0 + $height - [$box yMin]}] }
        default { give_up "[$inst getName] has M7 shapes and orientation [$inst getOrient]" }
    }
}

# signal wires and vias
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "M7"} { judge_m7 "[$net getName]" {*}[lrange $shape 1 end] }
    }
}

# special wires and via stacks
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[$sbox getTechLayer] eq $m7} { judge_m7 "[$net getName] strap" [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] }
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            lassign [$sbox getViaXY] x y
            foreach box [via_boxes $via $x $y] {
                if {[lindex $box 0] eq "M7"} { judge_m7 "[$net getName] via stack" {*}[lrange $box 1 end] }
            }
        }
    }
}

# block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7} { judge_m7 "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }
    }
}

# obstructions and fill
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { judge_m7 obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
}
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $m7} {
        set rect [$fill getRect]
        judge_m7 fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# cell and SRAM geometry
set m7_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set boxes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $m7} { lappend boxes [list "pin [$mterm getName]" $box] }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $m7} { lappend boxes [list obstruction $box] }
        }
        if {[llength $boxes]} { dict set m7_masters [$master getName] $boxes }
    }
}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $m7_masters $name]} continue
    foreach entry [dict get $m7_masters $name] {
        lassign $entry what box
        judge_master_box $inst "[$inst getName] $what" $box
    }
}

# =============================================================================
# Verdict
# =============================================================================
puts "database  $database"
puts "rule      clock nets above the leaf level on M6 and M7 only. Metal below M6 is pin access"
puts "          when it lies wholly within 0.5 um of the pin box of the driver or a load."
puts [format "rule      M7 track 2 of 3 from x %s um every %s um is reserved, %s um either side of its centre" \
    [microns $first_reserved] [microns $group] [microns $half_width]]
puts ""
puts [format "%-34s %10d" "clock nets traced" [dict size $traced]]
puts [format "%-34s %10d" "leaf nets" $leaves]
puts [format "%-34s %10d" "nets above the leaf level checked" [llength $trunks]]
puts [format "%-34s %10d" "their shapes checked" $trunk_shapes]
puts [format "%-34s %10d" "nets off M6 and M7" [llength $trunk_faults]]
puts [format "%-34s %10d" "M7 shapes checked" $m7_shapes]
puts [format "%-34s %10d" "M7 shapes on reserved tracks" [llength $m7_faults]]
foreach fault [lrange $trunk_faults 0 19] {
    puts "    clock  $fault"
}
foreach fault [lrange $m7_faults 0 19] {
    puts "    M7     $fault"
}

set reasons {}
if {![llength $trunks]} { lappend reasons "no clock net above the leaf level found" }
if {$m7_shapes == 0} { lappend reasons "no M7 shape found" }
if {[llength $trunk_faults]} { lappend reasons "[llength $trunk_faults] clock nets above the leaves off M6 and M7" }
if {[llength $m7_faults]} { lappend reasons "[llength $m7_faults] M7 shapes on reserved tracks" }
if {[llength $reasons]} { give_up [join $reasons {, }] }
puts "check_routing_layers PASS: [llength $trunks] clock nets above the leaves on M6 and M7, $m7_shapes M7 shapes off the reserved tracks"
