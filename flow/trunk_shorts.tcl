# -----------------------------------------------------------------------------
# trunk_shorts.tcl
# Signal wiring on a FIXED trunk wire, found and routed again
# -----------------------------------------------------------------------------

# The trunk session routes the trunk nets in a scratch block without the
# signal nets, so a trunk wire can lie on the only access of a signal pin. In
# run 31 the M2 wire of clock_balance_net_2239146 lay on the one M2 track that
# reaches _74550_/A. The detailed router put the signal via on it and reported
# no marker; the sign-off found the short. M2 obstructed over such pins in
# the trunk session did not move the trunk wires (run 34). After a detailed
# route (trunk_shorts_route.tcl), each FIXED trunk net with a shape that overlaps another net's shape
# on the same layer therefore loses its wire, the global router gives it
# guides, and the detailed router routes it again as an ordinary net, round
# the signal wiring that is now in place.

# Shapes of a net's wire as {layer xmin ymin xmax ymax}; a via gives one
# shape for each of its layers.
proc wire_layer_shapes {net} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    set shapes {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {$via eq "NULL"} { utl::error FLW 925 "trunk_shorts: [$net getName] has a via of no kind" }
            # The shape's box is the union of the via's boxes, which stand
            # about the via's origin.
            set ux0 {}
            set uy0 {}
            foreach box [$via getBoxes] {
                if {$ux0 eq "" || [$box xMin] < $ux0} { set ux0 [$box xMin] }
                if {$uy0 eq "" || [$box yMin] < $uy0} { set uy0 [$box yMin] }
            }
            set ox [expr {[$shape xMin] - $ux0}]
            set oy [expr {[$shape yMin] - $uy0}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend shapes [list [$layer getName] [expr {$ox + [$box xMin]}] [expr {$oy + [$box yMin]}] \
                                    [expr {$ox + [$box xMax]}] [expr {$oy + [$box yMax]}]]
            }
        }
    }
    return $shapes
}

# FIXED trunk nets whose shapes overlap a shape of another net on the same
# layer: a dict of trunk net name to the names of the nets it shorts to.
proc trunk_shorts_find {block} {
    set bin 2000
    set grid {}
    set trunks 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWireType] ne "FIXED"} continue
        incr trunks
        foreach shape [wire_layer_shapes $net] {
            lassign $shape layer x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    dict lappend grid "$layer $bx $by" [list $x0 $y0 $x1 $y1 [$net getName]]
                }
            }
        }
    }
    if {!$trunks} { utl::error FLW 927 "trunk_shorts: no FIXED trunk net in the block" }
    set shorts {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getWireType] eq "FIXED"} continue
        foreach shape [wire_layer_shapes $net] {
            lassign $shape layer x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    if {![dict exists $grid "$layer $bx $by"]} continue
                    foreach trunk [dict get $grid "$layer $bx $by"] {
                        lassign $trunk a b c d name
                        if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
                            dict set shorts $name [$net getName] 1
                        }
                    }
                }
            }
        }
    }
    return $shorts
}

# Guides for a net over the box of its pins and ports, one gcell beyond it on each
# side, on M1 to M4, on the gcell grid.
proc trunk_guides {block net} {
    set grid  [$block getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set xstep [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set ystep [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set die   [$block getDieArea]
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
        if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
        if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
        if {$y1 eq "" || [$box yMax] > $y1} { set y1 [$box yMax] }
    }
    if {$x0 eq ""} { utl::error FLW 933 "trunk_shorts: [$net getName] has no pin" }
    set gx0 [expr {max([$die xMin], [lindex $xs 0] + (($x0 - [lindex $xs 0]) / $xstep - 1) * $xstep)}]
    set gy0 [expr {max([$die yMin], [lindex $ys 0] + (($y0 - [lindex $ys 0]) / $ystep - 1) * $ystep)}]
    set gx1 [expr {min([$die xMax], [lindex $xs 0] + (($x1 - [lindex $xs 0]) / $xstep + 2) * $xstep)}]
    set gy1 [expr {min([$die yMax], [lindex $ys 0] + (($y1 - [lindex $ys 0]) / $ystep + 2) * $ystep)}]
    set box [odb::Rect]
    $box init $gx0 $gy0 $gx1 $gy1
    foreach name {M1 M2 M3 M4} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbGuide_create $net $layer $layer $box 0
    }
}

# Finds the shorts, routes the trunk nets in them again once, and looks
# again. Returns the number of trunk nets routed again; warns of any short
# left, which the sign-off then reports. A second route in the same session
# would not route a net (trunk_shorts_route.tcl), so there is one.
proc trunk_shorts_repair {block args} {
    set rerouted 0
    for {set pass 1} {1} {incr pass} {
        set start  [clock seconds]
        set shorts [trunk_shorts_find $block]
        utl::info FLW 928 "trunk_shorts: pass $pass: [dict size $shorts] FIXED trunk nets short to other nets, found in [expr {[clock seconds] - $start}] s"
        if {![dict size $shorts]} { return $rerouted }
        dict for {name others} $shorts {
            utl::info FLW 929 "trunk_shorts: $name short to [join [dict keys $others] {, }]"
        }
        if {$pass > 1} {
            utl::warn FLW 930 "trunk_shorts: [dict size $shorts] trunk nets still short after the reroute"
            return $rerouted
        }
        # In two trials on run 31's route the incremental global router gave
        # such a net no guides (it skips the FIXED nets it starts with), and
        # the detailed router routes no net without guides, so the net was
        # left with no wire. Each net is made ROUTED and gets guides on M1 to
        # M4 over its pins, one gcell beyond them on each side.
        dict for {name others} $shorts {
            set net [$block findNet $name]
            odb::dbWire_destroy [$net getWire]
            $net setWireType ROUTED
            trunk_guides $block $net
        }
        detailed_route {*}$args
        dict for {name others} $shorts {
            if {[[$block findNet $name] getWire] eq "NULL"} {
                utl::error FLW 932 "trunk_shorts: $name has no wire after the route"
            }
        }
        incr rerouted [dict size $shorts]
    }
}
