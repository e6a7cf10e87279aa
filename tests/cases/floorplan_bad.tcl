# -----------------------------------------------------------------------------
# floorplan_bad.tcl
# Placed database broken against the floorplan targets
# -----------------------------------------------------------------------------
# Reads the placed database named by GOOD_DB, breaks one rule of each kind
# and writes BAD_DB, on which check_floorplan.tcl must fail.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# way 1 mirrored
foreach inst [$block getInsts] {
    if {[string match u_way1* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        set way1 $inst
    }
}

# u_tag flush on u_policy
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match u_policy* [$inst getName]]} { set policy $inst }
    if {[string match u_tag* [$inst getName]]} { set tag $inst }
}
$tag setPlacementStatus PLACED
$tag setLocation [lindex [$tag getLocation] 0] [[$policy getBBox] yMax]
$tag setPlacementStatus FIRM

# a cell inside the way 1 halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        set box [$way1 getBBox]
        $inst setLocation [expr {[$box xMax] + $dbu / 2}] [$box yMin]
        break
    }
}

# an event pin on the east side
set pin [lindex [[$block findBTerm evt_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 240}] 20000 [$die xMax] 20024

# a supply strap on a reserved M7 track
set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
set reserved [expr {16 + 2 * 64 + 100 * 192}]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M7] [expr {$reserved - 16}] 10000 [expr {$reserved + 16}] 30000 STRIPE

# a row ending under an M9 strap
# The topmost row is cut short so that its east end lands in the middle of
# the last VDD strap that lies wholly over it.
set top_row ""
foreach row [$block getRows] {
    if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} { set top_row $row }
}
set row_box [$top_row getBBox]
set last_strap ""
foreach swire [$vdd getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9" || [$sbox xMax] >= [$row_box xMax]} continue
        if {$last_strap eq "" || [$sbox xMin] > [lindex $last_strap 0]} { set last_strap [list [$sbox xMin] [$sbox xMax]] }
    }
}
set site    [$top_row getSite]
set spacing [$top_row getSpacing]
lassign [$top_row getOrigin] origin_x origin_y
set sites [expr {(([lindex $last_strap 0] + [lindex $last_strap 1]) / 2 - $origin_x) / $spacing}]
set orient [$top_row getOrient]
set name [$top_row getName]
odb::dbRow_destroy $top_row
odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing

# scan chain 3 cut after its first flop
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}
set first [next_scan_input [[$block findBTerm "scan_in\[3\]"] getNet]]
[next_scan_input [[[$first getInst] findITerm QN] getNet]] disconnect

write_db $::env(BAD_DB)
