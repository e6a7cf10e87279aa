# -----------------------------------------------------------------------------
# macros.tcl
# SRAM row along the south edge of the core
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
source [file join [file dirname [info script]] straps.tcl]

# plan
# The row follows the first placement in the Specification, section 8, which
# is drawn for a core 196 um wide. Ways stand in mirrored pairs so that each pair's pins face a shared
# channel, and u_tag stands on top of u_policy. Macro widths are fixed, so the
# free space between columns is scaled to the real core width.
set plan_width 196.0
set plan {
    u_counters fakeram_256x128 MY   0 south
    u_policy   fakeram7_256x34 R0  36 south
    u_tag      fakeram7_256x32 R0  36 u_policy
    u_way0     fakeram_256x128 MY  50 south
    u_way1     fakeram_256x128 R0  84 south
    u_way2     fakeram_256x128 MY 105 south
    u_way3     fakeram_256x128 R0 139 south
}

proc find_macro {block name master_name} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] ne $master_name} continue
        if {[regexp "^${name}\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $master_name under $name"
    }
    return [lindex $found 0]
}

# column widths
set columns {}
foreach {name master_name orientation plan_x below} $plan {
    set inst  [find_macro $block $name $master_name]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {![dict exists $columns $plan_x] || [dict get $columns $plan_x] < $width} {
        dict set columns $plan_x $width
    }
}
set plan_free 0.0
set plan_end  0.0
foreach plan_x [lsort -real [dict keys $columns]] {
    set plan_free [expr {$plan_free + $plan_x - $plan_end}]
    set plan_end  [expr {$plan_x + [dict get $columns $plan_x]}]
}
set used [expr {$plan_end - $plan_free}]
set scale [expr {($core_width - $used) / ($plan_width - $used)}]

# column positions
set column_x {}
set plan_end 0.0
set real_end 0.0
foreach plan_x [lsort -real [dict keys $columns]] {
    set x [expr {$real_end + ($plan_x - $plan_end) * $scale}]
    dict set column_x $plan_x $x
    set plan_end [expr {$plan_x + [dict get $columns $plan_x]}]
    set real_end [expr {$x + [dict get $columns $plan_x]}]
}

# u_tag on u_policy
# u_tag stands three M4 pitches (0.144 um) above u_policy. Flush on it, the
# wire to u_tag's lowest pin (rd_out[0], 0.048 um above its edge) came within
# the 0.072 um wide-metal spacing of u_policy's M4 obstruction. The gap keeps
# that pin a track beyond the spacing and every pin on its M4 track.
set stack_gap 0.144

# strap clearance
# Every row end next to an SRAM must lie at least 50 nm clear of the M9
# straps. Where a strap covers a row end, pdngen centres the via8_9 of the M2
# to M9 stack on the part of the strap over the rails while via7_8 stays on
# its M7 track, and the M8 fill between the two offset enclosures breaks
# M8.L.1 and M8.W.1. Each column is moved by the fewest nanometres (east
# first at equal distance) that clear the row ends of its own SRAMs. The row
# ends are found as cut_rows in tapcell.tcl will find them, from the uncut
# rows, the SRAM halos and the 5 um shortest row.
# ORFS sources this file in the scope of its own halo_x and halo_y, which
# it passes to rtl_macro_placer afterwards, so the row halos go by other names.
set row_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set row_halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set row_min    [expr {round(5.0 * $dbu)}]
set clearance  [expr {round(0.050 * $dbu)}]
set shift_most [expr {round(0.672 * $dbu)}]
set straps     [m9_strap_spans $block]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$row getOrigin] 0] [$row getSpacing]]
}

proc macro_boxes {block plan sizes column_x shifts stack_gap} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set boxes {}
    foreach {name master_name orientation plan_x below} $plan {
        lassign [dict get $sizes $name] width height
        set xmin [expr {round(([$core xMin] + [dict get $column_x $plan_x] * $dbu)) + [dict get $shifts $plan_x]}]
        if {$below eq "south"} {
            set ymin [$core yMin]
        } else {
            set ymin [expr {[lindex [dict get $boxes $below] 3] + round($stack_gap * $dbu)}]
        }
        dict set boxes $name [list $xmin $ymin [expr {$xmin + $width}] [expr {$ymin + $height}]]
    }
    return $boxes
}

proc row_ends {rows boxes halo_x halo_y row_min} {
    set ends {}
    foreach row $rows {
        lassign $row row_xmin row_ymin row_xmax row_ymax origin site

        # blocked spans on the site grid
        set blocked {}
        dict for {name box} $boxes {
            lassign $box xmin ymin xmax ymax
            if {$ymax + $halo_y <= $row_ymin || $ymin - $halo_y >= $row_ymax} continue
            set left  [expr {$origin + $site * int(floor(double($xmin - $halo_x - $origin) / $site))}]
            set right [expr {$origin + $site * int(ceil(double($xmax + $halo_x - $origin) / $site))}]
            lappend blocked [list $left $right $name]
        }

        # remaining pieces
        set start $row_xmin
        set start_owner ""
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span left right name
            if {$left > $start && $left - $start >= $row_min} {
                if {$start_owner ne ""} { lappend ends [list $start $start_owner] }
                lappend ends [list $left $name]
            }
            if {$right > $start} {
                set start $right
                set start_owner $name
            }
        }
        if {$start_owner ne "" && $row_xmax - $start >= $row_min} {
            lappend ends [list $start $start_owner]
        }
    }
    return [lsort -unique $ends]
}

proc strap_conflicts {ends straps clearance owners} {
    set conflicts {}
    foreach end $ends {
        lassign $end x owner
        if {$owner ni $owners} continue
        foreach strap $straps {
            lassign $strap xmin xmax
            if {$x > $xmin - $clearance && $x < $xmax + $clearance} { lappend conflicts $end }
        }
    }
    return $conflicts
}

set members {}
set shifts {}
set sizes {}
foreach {name master_name orientation plan_x below} $plan {
    set master [[find_macro $block $name $master_name] getMaster]
    dict set sizes $name [list [$master getWidth] [$master getHeight]]
    dict lappend members $plan_x $name
    dict set shifts $plan_x 0
}
foreach plan_x [lsort -real [dict keys $columns]] {
    set found 0
    for {set step 0} {$step <= 2 * $shift_most && !$found} {incr step} {
        set shift [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
        dict set shifts $plan_x $shift
        set boxes [macro_boxes $block $plan $sizes $column_x $shifts $stack_gap]
        set inside 1
        foreach name [dict get $members $plan_x] {
            lassign [dict get $boxes $name] xmin ymin xmax ymax
            if {$xmin < [$core xMin] || $xmax > [$core xMax]} { set inside 0 }
        }
        if {!$inside} continue
        set ends [row_ends $rows $boxes $row_halo_x $row_halo_y $row_min]
        if {![llength [strap_conflicts $ends $straps $clearance [dict get $members $plan_x]]]} { set found 1 }
    }
    if {!$found} {
        error "macros: no shift up to [expr {double($shift_most) / $dbu}] um clears the row ends of [dict get $members $plan_x]"
    }
    puts [format "macros: column %-19s shifted %+.3f um" [join [dict get $members $plan_x] /] [expr {double($shift) / $dbu}]]
}
set conflicts [strap_conflicts [row_ends $rows $boxes $row_halo_x $row_halo_y $row_min] $straps $clearance [dict keys $boxes]]
if {[llength $conflicts]} {
    error "macros: row ends under M9 straps after the shifts: $conflicts"
}

# placement
set placed {}
foreach {name master_name orientation plan_x below} $plan {
    set inst [find_macro $block $name $master_name]
    lassign [dict get $boxes $name] xmin ymin
    place_macro -macro_name [$inst getName] -location [list [expr {double($xmin) / $dbu}] [expr {double($ymin) / $dbu}]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $xmin || [$box yMin] != $ymin} {
        error "macros: $name placed at [$box xMin] [$box yMin], wanted $xmin $ymin"
    }
    dict set placed $name $inst
}

# channels
# Each gap between neighbouring macros in the row is a channel. A channel
# wide enough for logic gets a soft blockage at its mouth, so that the placer
# leaves room for the wires that leave it. Narrower gaps lose their rows when
# the rows are cut.
set halo        $::env(MACRO_ROWS_HALO_X)
set narrowest   [expr {2.0 * $halo + 5.0}]
set mouth_depth 6.0
set mouth_above 4.0

set edges {}
foreach inst [dict values $placed] {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        lappend edges [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set edges [lsort -integer -index 0 $edges]
for {set i 1} {$i < [llength $edges]} {incr i} {
    lassign [lindex $edges [expr {$i - 1}]] left_min left_max left_top
    lassign [lindex $edges $i] right_min right_max right_top
    set gap [expr {double($right_min - $left_max) / $dbu}]
    if {$gap < $narrowest} continue
    set top [expr {min($left_top, $right_top)}]
    set blockage [odb::dbBlockage_create $block $left_max [expr {$top - round($mouth_depth * $dbu)}] \
        $right_min [expr {$top + round($mouth_above * $dbu)}]]
    $blockage setSoft
    puts "macros: soft blockage at the mouth of a channel [format %.2f $gap] um wide"
}
