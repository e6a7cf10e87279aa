# -----------------------------------------------------------------------------
# trunk_pin_guards.tcl
# Run 33: M2 obstructed over the signal pins in the trunk session
# -----------------------------------------------------------------------------
# Not part of the flow. For run 33 this block was placed in the trunk
# session of flow/clock_route.tcl, after the M2 to M5 obstructions outside
# the pin windows (runs/33_short_and_hold_fixes.rst, section 2). It reads
# block, the scratch block, in which only the trunk nets and the supplies
# are left.

# The scratch block keeps the tree cells' neighbours but no net other than
# the trunk nets, so the router may run trunk M2 over a pin that the signal
# route must reach later (run 31's short at _74550_/A). M2 is obstructed
# over each signal pin that is on no trunk net, grown by 0.03 um, the reach
# of a V1 via's M2 enclosure.
set grow [expr {round(0.03 * [$block getDbUnitsPerMicron])}]
set m2 [[ord::get_db_tech] findLayer M2]
set guarded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        odb::dbObstruction_create $block $m2 \
            [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
        incr guarded
    }
}
utl::info FLW 920 "clock_route: M2 obstructed over $guarded signal pins on no trunk net"
