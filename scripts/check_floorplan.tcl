# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed block and flow settings against the floorplan targets
# -----------------------------------------------------------------------------

set results  $::env(RESULTS_DIR)
set project  $::env(PROJECT)
set placed   [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# =============================================================================
# Outline
# =============================================================================
read_db $placed
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# utilization at floorplan
# The floorplan is sized from the synthesized cell and SRAM area, which the
# outline report records, over the core of the database.
set sizing {}
foreach line [split [read_text $::env(FLOW_REPORTS)/outline.rpt] "\n"] {
    if {[llength $line] == 2} { dict set sizing {*}$line }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ([dict get $sizing cell_area_um2] + [dict get $sizing macro_area_um2]) / $core_area}]
verdict utilization [expr {abs($utilization - 52.0) <= 1.0}] [format "%.2f%% of the core at floorplan (52 +- 1)" $utilization]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "     %.2f%% of the core after placement, taps and buffers included" [expr {100.0 * $placed_area / $core_area}]]

verdict aspect [expr {[$die dx] * 10 == [$die dy] * 14 && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set insets [list [microns [$core xMin]] [microns [$core yMin]] \
    [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
set inset_ok 1
foreach inset $insets {
    if {$inset < 2.0 || $inset >= 2.0 + $row_height} { set inset_ok 0 }
}
verdict core_inset $inset_ok "west south east north [format {%.3f %.3f %.3f %.3f} {*}$insets] um (2 um to the next site and row)"

# =============================================================================
# Macros
# =============================================================================
set orientation {u_counters MY u_policy R0 u_tag R0 u_way0 MY u_way1 R0 u_way2 MY u_way3 R0}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict macro_count [expr {[llength $macros] == 7}] "[llength $macros] SRAMs"

foreach {name wanted} $orientation {
    set found {}
    foreach inst $macros {
        if {[regexp "^${name}\[./\]" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        verdict orientation 0 "$name matches [llength $found] SRAMs"
        continue
    }
    set inst [lindex $found 0]
    verdict orientation [expr {[$inst getOrient] eq $wanted}] "$name [$inst getOrient] (plan $wanted)"
    if {$name ne "u_tag"} {
        verdict south_row [expr {[[$inst getBBox] yMin] == [$core yMin]}] \
            "$name at y [format %.3f [microns [[$inst getBBox] yMin]]] um"
    }
}

# u_tag on u_policy
# The stack gap must exceed the M4 wide-metal spacing (0.072 um) by a track,
# less the 0.048 um of u_tag's lowest pin, and stay on the 0.048 um M4 pitch.
set stack {}
foreach inst $macros {
    foreach name {u_policy u_tag} {
        if {[regexp "^${name}\[./\]" [$inst getName]]} { dict set stack $name [$inst getBBox] }
    }
}
if {[dict size $stack] == 2} {
    set gap [expr {[[dict get $stack u_tag] yMin] - [[dict get $stack u_policy] yMax]}]
    set m4_pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
    set least    [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
    verdict stack_gap [expr {$gap >= $least && $gap % $m4_pitch == 0}] \
        "u_tag [format %.3f [microns $gap]] um above u_policy (at least 0.072 um, on the M4 pitch)"
} else {
    verdict stack_gap 0 "u_policy and u_tag not both found"
}

# =============================================================================
# Keep-outs
# =============================================================================
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} { puts "     [$inst getName] lies within 2 um of [$macro getName]" }
        }
    }
}
verdict halo [expr {$intruders == 0}] "$intruders cells inside the 2 um SRAM halos"

# =============================================================================
# Pin sides
# =============================================================================
set sides {
    west  {evt_* vrd_*}
    east  {cm_*}
    north {clk rst_n hclk hresetn time_ns* hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata* hreadyout hresp hrdata*}
    south {scan_* test_mode}
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted $side }
        }
    }
    set box [$bterm getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] &&
                      [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
    set side [expr {!$inside ? "outside" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                    [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    if {$side ne $wanted} {
        incr misplaced
        if {$misplaced <= 5} { puts "     $name on the $side side, wanted $wanted" }
    }
}
verdict pin_sides [expr {$misplaced == 0 && $signal_pins > 0}] "$misplaced of $signal_pins signal pins off their side"

# =============================================================================
# Layers
# =============================================================================
set config  [read_text $project/flow/config.mk]
set routing [read_text $project/flow/routing_layers.tcl]
verdict signal_layers [expr {[regexp {MAX_ROUTING_LAYER\s*=\s*M7\s} $config] &&
                              [regexp {set_routing_layers -signal M\d-M7 } $routing]}] "flow routes signals up to M7"

set top_signal [[$tech findLayer M7] getRoutingLevel]
set bad_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {($supply && [[$box getTechLayer] getName] ne "M9") || (!$supply && $level > $top_signal)} {
                incr bad_pins
            }
        }
    }
}
verdict pin_layers [expr {$bad_pins == 0}] "$bad_pins pin shapes off their layers (signals M1 to M7, supplies M9)"

set supply_layers {M1 M2 M8 M9}
set stray 0
set m9_straps 0
set unpinned 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { lappend pins {*}[$pin getBoxes] }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [[$sbox getTechLayer] getName]
            set longest [microns [expr {max([$sbox getDX], [$sbox getDY])}]]
            if {$layer ni $supply_layers && $longest > 1.0} { incr stray }
            if {$layer ne "M9"} continue
            incr m9_straps
            set covered 0
            foreach pin $pins {
                if {[$pin xMin] <= [$sbox xMin] && [$pin xMax] >= [$sbox xMax] &&
                    [$pin yMin] <= [$sbox yMin] && [$pin yMax] >= [$sbox yMax]} { set covered 1 }
            }
            if {!$covered} { incr unpinned }
        }
    }
}
verdict supply_layers [expr {$stray == 0}] "$stray supply straps off M1, M2, M8 and M9 (via stack patches aside)"
verdict supply_pins [expr {$m9_straps > 0 && $unpinned == 0}] "$unpinned of $m9_straps M9 straps without a block pin"

# =============================================================================
# Row ends and M9 straps
# =============================================================================
# Every row end inside the core must lie at least 50 nm clear of every M9
# strap. Under a strap that only partly covers the rails, pdngen centres the
# via8_9 of the M2 to M9 stack on the covered part while via7_8 stays on its
# M7 track, and the M8 fill between the offset enclosures breaks M8.L.1 and
# M8.W.1. The verdict reads the straps and rows of the database itself.
set clearance [expr {round(0.050 * [$block getDbUnitsPerMicron])}]
set m9_spans {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                lappend m9_spans [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}

set row_ends 0
set covered {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        if {$x == [$core xMin] || $x == [$core xMax]} continue
        incr row_ends
        foreach span $m9_spans {
            lassign $span xmin xmax
            if {$x > $xmin - $clearance && $x < $xmax + $clearance} { dict incr covered "$x $xmin $xmax" }
        }
    }
}
set hits 0
dict for {where count} $covered {
    lassign $where x xmin xmax
    incr hits $count
    puts "     $count row ends at [microns $x] um, M9 strap from [microns $xmin] to [microns $xmax] um"
}
verdict strap_rows [expr {[llength $m9_spans] > 0 && $row_ends > 0 && $hits == 0}] \
    "$hits of $row_ends row ends within 50 nm of the [llength $m9_spans] M9 straps"

# =============================================================================
# M7 reservation
# =============================================================================
# Reserved tracks are index 2 modulo 3 from the origin of the M7 tracks. A
# reserved track needs its own wire width plus the spacing free on each side.
set m7     [$tech findLayer M7]
set grid   [$block findTrackGrid $m7]
set pitch  [$m7 getPitch]
set keep   [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set patterns {}
for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend patterns [$grid getGridPatternX $i]
}
set origin [tcl::mathfunc::min {*}[lmap pattern $patterns {lindex $pattern 0}]]
set grid_ok [expr {[llength $patterns] == 2}]
foreach pattern $patterns {
    lassign $pattern first count step
    if {$step != 3 * $pitch || ($first - $origin) % (3 * $pitch) == 2 * $pitch} { set grid_ok 0 }
}
verdict m7_router_grid $grid_ok "M7 tracks [join $patterns {, }] (origin, count, step)"

proc reserved_hits {xmin xmax} {
    global origin pitch keep
    set group [expr {3 * $pitch}]
    set first [expr {$origin + 2 * $pitch}]
    set index [expr {int(floor(double($xmin - $keep - $first) / $group))}]
    for {set k [expr {max($index, 0)}]} {$first + $k * $group - $keep < $xmax} {incr k} {
        set track [expr {$first + $k * $group}]
        if {$track + $keep > $xmin && $track - $keep < $xmax} { return $track }
    }
    return ""
}

set m7_shapes 0
set m7_hits 0
proc note_m7 {what xmin xmax} {
    global m7_shapes m7_hits
    incr m7_shapes
    set track [reserved_hits $xmin $xmax]
    if {$track ne ""} {
        incr m7_hits
        if {$m7_hits <= 5} { puts "     $what on M7 from [microns $xmin] to [microns $xmax] um covers the track at [microns $track] um" }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[[$sbox getTechLayer] getName] eq "M7"} { note_m7 [$net getName] [$sbox xMin] [$sbox xMax] }
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq "M7"} {
                    note_m7 "[$net getName] via" [expr {[$box xMin] + $x}] [expr {[$box xMax] + $x}]
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape getTechLayer] eq $m7} { note_m7 [$net getName] [$shape xMin] [$shape xMax] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m7} { note_m7 "pin [$bterm getName]" [$box xMin] [$box xMax] }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} { note_m7 obstruction [$box xMin] [$box xMax] }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $m7} { note_m7 "[$inst getName] obstruction" [[$inst getBBox] xMin] [[$inst getBBox] xMax] }
    }
}
verdict m7_reservation [expr {$m7_hits == 0}] "$m7_hits of $m7_shapes M7 shapes on reserved tracks"

# =============================================================================
# Scan chains
# =============================================================================
# A chain is followed from its scan_in port through SI pins, across any
# buffers and inverters that repair placed on the way, to its scan_out port.
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFF* $master] && ![regexp {stage1_q|stage2_q|u_fabric_sync\.data_out|u_request_sync\.data_out} [$inst getName]]} {
        incr plain_flops
        if {$plain_flops <= 5} { puts "     [$inst getName] is a $master off the chains" }
    }
}
verdict scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops plain flops beside the synchronizers"

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted_clock [expr {$chain < 7 ? "clk" : "hclk"}]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
    set length 0
    set problem ""
    while {$problem eq ""} {
        if {$net eq "NULL"} { set problem "breaks after $length flops"; break }
        set next [scan_successors $net]
        if {[llength $next] != 1} { set problem "forks or breaks after $length flops ([llength $next] successors)"; break }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { set problem "ends on $item" }
            break
        }
        set clock [clock_port [[$item findITerm CLK] getNet]]
        if {$clock ne $wanted_clock} { set problem "[$item getName] is clocked from '$clock'"; break }
        incr length
        if {$length > $scan_flops} { set problem "loops"; break }
        set net [[$item findITerm QN] getNet]
    }
    incr chained $length
    verdict scan_chain [expr {$problem eq "" && $length > 0}] [string trim "chain $chain on $wanted_clock, $length flops $problem"]
}
verdict scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the eight chains"

# =============================================================================
# Verdict
# =============================================================================
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
