# -----------------------------------------------------------------------------
# outline.tcl
# Die and core sized from the synthesized area
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# synthesized area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# site
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# outline
# The die is exactly DIE_ASPECT_RATIO times as wide as it is tall, with every
# corner on the manufacturing grid. The core starts on the first site and row
# at least CORE_INSET from the die edge, and its height is whole rows.
set utilization $::env(TARGET_UTILIZATION)
set aspect      $::env(DIE_ASPECT_RATIO)
set inset       $::env(CORE_INSET)
set inset_x [expr {ceil($inset / $site_width - 1e-6) * $site_width}]
set inset_y [expr {ceil($inset / $row_height - 1e-6) * $row_height}]

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $inset_y * $aspect + 2.0 * $inset_x}]
set c [expr {4.0 * $inset_x * $inset_y - $core_target}]
set height_guess [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows [expr {round(($height_guess - 2.0 * $inset_y) / $row_height)}]

set die_height_nm [expr {round(($rows * $row_height + 2.0 * $inset_y) * 1000)}]
set die_width_nm  [expr {round($die_height_nm * $aspect)}]
if {$die_width_nm * 10 != $die_height_nm * round($aspect * 10)} {
    error "outline: die $die_width_nm x $die_height_nm nm is not $aspect:1 on the grid"
}
set die_width  [expr {$die_width_nm / 1000.0}]
set die_height [expr {$die_height_nm / 1000.0}]
set sites      [expr {int(floor(($die_width - $inset_x - $inset) / $site_width + 1e-6))}]
set core_left  $inset_x
set core_right [expr {$inset_x + $sites * $site_width}]
set core_low   $inset_y
set core_high  [expr {$inset_y + $rows * $row_height}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_high - $core_low}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_left $core_low $core_right $core_high]

# report
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
file mkdir $::env(FLOW_REPORTS)
set report [open $::env(FLOW_REPORTS)/outline.rpt w]
foreach {key value} [list cell_area_um2 $cell_area macro_area_um2 $macro_area \
        die_width_um $die_width die_height_um $die_height core_width_um $core_width \
        core_height_um $core_height utilization_pct $utilization_pct] {
    puts $report [format "%-18s %10.3f" $key $value]
}
close $report
puts "outline: die $die_width x $die_height um, core $core_width x $core_height um, [format %.2f $utilization_pct]%"
