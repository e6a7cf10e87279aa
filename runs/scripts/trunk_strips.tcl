# -----------------------------------------------------------------------------
# trunk_strips.tcl
# Run 28: trunk nets routed alone beside M6 strips over the supply rails
# -----------------------------------------------------------------------------
# Not part of the flow. Run as in runs/28_trunk_rail_strips.rst:
#   env PLATFORM_DIR=... PROJECT=<checkout> CTS_DB=<base>/4_cts.odb CTS_SDC=<base>/4_cts.sdc \
#       LIB_FILES="<aged SS libraries and SRAM views>" M6_TRACKS=stock|midrow STRIPS=0|1 \
#       GR_LAYERS=flow|upper DR_ARGS="<extra detailed_route options>" END_ITER=64 OUT=<dir> \
#       openroad -no_init -threads 4 -exit runs/scripts/trunk_strips.tcl
# The last part counts, with the rule of scripts/check_routing_layers.tcl, the
# trunk nets that carry metal below M6 more than 0.5 um from their pins.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_db $::env(CTS_DB)
foreach library $::env(LIB_FILES) { read_liberty $library }
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# M6 tracks
if {$::env(M6_TRACKS) eq "midrow"} {
    set layer [$tech findLayer M6]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] xo xc xs
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX $xo $xc $xs
    set die [$block getDieArea]
    set yo [expr {round(0.135 * $dbu)}]
    set ys [expr {round(0.270 * $dbu)}]
    set yc [expr {([$die yMax] - $yo) / $ys + 1}]
    $grid addGridPatternY $yo $yc $ys
    puts "trunk28: M6 tracks from y 0.135 um every 0.270 um, $yc tracks"
}

# M6 strips
# Each rail that has supply via stacks gets one M6 obstruction as tall as
# the stacks' M6 boxes (rail +-0.027 um), from its first stack to its last,
# so that no track beside a rail looks free between two stacks.
if {$::env(STRIPS)} {
    set m6 [$tech findLayer M6]
    set spans {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getName] ne "M6"} continue
                    set key $y
                    set y0 [expr {[$shape yMin] + $y}]; set y1 [expr {[$shape yMax] + $y}]
                    set x0 [expr {[$shape xMin] + $x}]; set x1 [expr {[$shape xMax] + $x}]
                    if {[dict exists $spans $key]} {
                        lassign [dict get $spans $key] a b c d
                        dict set spans $key [list [expr {min($a,$x0)}] [expr {min($b,$y0)}] [expr {max($c,$x1)}] [expr {max($d,$y1)}]]
                    } else {
                        dict set spans $key [list $x0 $y0 $x1 $y1]
                    }
                }
            }
        }
    }
    dict for {key box} $spans { odb::dbObstruction_create $block $m6 {*}$box }
    puts "trunk28: [dict size $spans] M6 strips"
}

# routing layers
# With upper, set_routing_layers holds the global and the detailed router to
# M6 and M7 (detailed_route takes its layer range from that command).
if {$::env(GR_LAYERS) eq "upper"} {
    set_routing_layers -signal M6-M7 -clock M6-M7
}

proc tree_cell {inst} { return [regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]] }
set pending {}
foreach port {clk hclk} { lappend pending [[$block findBTerm $port] getNet] }
set trunks {}; set seen {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf [expr {[llength [$net getBTerms]] > 1}]
    set loads 0; set next {}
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
puts "trunk28: [llength $trunks] trunk nets"
if {$::env(GR_LAYERS) eq "flow"} {
    source $::env(PROJECT)/flow/global_route.tcl
}
foreach net $trunks { grt::add_net_to_route $net }

# scratch block (as flow/clock_route.tcl)
set margin [expr {round(0.3 * $dbu)}]
set bin [expr {100 * $margin}]
set tree {}
foreach net $trunks {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        dict lappend tree "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" \
            [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set keep {}
foreach net $trunks { dict set keep [$net getName] 1 }
foreach net [$block getNets] { if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue; odb::dbNet_destroy $net }
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]; set bx [expr {[$box xMin] / $bin}]; set by [expr {[$box yMin] / $bin}]; set near 0
    foreach dx {-1 0 1} { foreach dy {-1 0 1} {
        if {![dict exists $tree "[expr {$bx + $dx}] [expr {$by + $dy}]"]} continue
        foreach w [dict get $tree "[expr {$bx + $dx}] [expr {$by + $dy}]"] {
            lassign $w a b c d
            if {[$box xMax] >= $a && [$box xMin] <= $c && [$box yMax] >= $b && [$box yMin] <= $d} { set near 1; break }
        }
    } }
    if {!$near} { odb::dbInst_destroy $inst; incr removed }
}
puts "trunk28: $removed cells removed, [llength [$block getInsts]] kept"
global_route -congestion_iterations 30 -verbose
detailed_route {*}$::env(DR_ARGS) -droute_end_iter $::env(END_ITER) -verbose 1 -output_drc $::env(OUT)/drc.rpt
write_db $::env(OUT)/trunk.odb

# the own check's rule on the trunk nets
set paths [odb::dbWirePathItr]; set path [odb::dbWirePath]; set step [odb::dbWirePathShape]
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}
set am [expr {round(0.5 * $dbu)}]
set bad 0; set shapes_below 0; set len {}
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} { incr bad; continue }
    set windows {}
    foreach it [$net getITerms] { set b [$it getBBox]; lappend windows [list [expr {[$b xMin]-$am}] [expr {[$b yMin]-$am}] [expr {[$b xMax]+$am}] [expr {[$b yMax]+$am}]] }
    foreach bt [$net getBTerms] { set b [$bt getBBox]; lappend windows [list [expr {[$b xMin]-$am}] [expr {[$b yMin]-$am}] [expr {[$b xMax]+$am}] [expr {[$b yMax]+$am}]] }
    set below 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]; if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                set list [via_boxes $via $x $y]
            } else {
                set list [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                dict incr len [[$shape getTechLayer] getName] [expr {max([$shape xMax]-[$shape xMin],[$shape yMax]-[$shape yMin])}]
            }
            foreach s $list {
                lassign $s l x0 y0 x1 y1
                if {$l in {M6 M7}} continue
                set ok 0
                foreach w $windows { lassign $w a b c d; if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} { set ok 1; break } }
                if {!$ok} { incr below }
            }
        }
    }
    if {$below} { incr bad; incr shapes_below $below }
}
puts "trunk28: $::env(M6_TRACKS) strips $::env(STRIPS) $::env(GR_LAYERS): $bad of [llength $trunks] trunk nets with metal below M6 away from their pins ($shapes_below shapes)"
dict for {l v} $len { puts [format "trunk28: %s wire %.1f um" $l [expr {$v / double($dbu)}]] }
