# -----------------------------------------------------------------------------
# tracks.tcl
# Routing tracks with every third M7 track reserved
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M7 reservation
# Track index 2 modulo 3 from the M7 track origin stays free for the chip's
# host-interface buses. The vertical M7 grid is rebuilt as two patterns of
# three times the pitch, which leaves those tracks out of the router's grid.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set grid  [$block findTrackGrid $layer]

lassign [$grid getGridPatternX 0] origin count step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
if {[$grid getNumGridPatternsX] != 1} {
    error "tracks: M7 has [$grid getNumGridPatternsX] vertical patterns, expected one"
}

odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
foreach index {0 1} {
    set first [expr {$origin + $index * $step}]
    set kept  [expr {($count - $index + 2) / 3}]
    $grid addGridPatternX $first $kept [expr {3 * $step}]
}
$grid addGridPatternY $y_origin $y_count $y_step
