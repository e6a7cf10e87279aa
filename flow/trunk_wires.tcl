# -----------------------------------------------------------------------------
# trunk_wires.tcl
# Clock trunk wires saved by name and encoded again
# -----------------------------------------------------------------------------

# Shapes, summed half perimeter, patches and entries of a wire, to compare
# two encodings. ORFS sources its hooks inside a procedure, so the iterators
# are made here.
proc wire_signature {wire} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    set shapes 0
    set extent 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            incr shapes
            incr extent [expr {[$shape xMax] - [$shape xMin] + [$shape yMax] - [$shape yMin]}]
        }
    }
    set patches 0
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1F) == 14} { incr patches }
    }
    return [list $shapes $extent $patches [$wire length]]
}

# One line of a wire file: net name, signature and the wire's entries
proc trunk_wire_entry {net} {
    set wire [$net getWire]
    # The decoder gives no patch offsets in Tcl, so they are read from
    # the raw wire, in which a patch is opcode 14 and three operands.
    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1F) == 14} {
            lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$i + $offset}]}]
        }
    }
    set ops {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
        switch $op {
            0  { lappend ops [list path [[$decoder getLayer] getName]] }
            1  { lappend ops [list junction [$decoder getJunctionValue]] }
            2  { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName]] }
            3  { lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName]] }
            4  { lappend ops [list point {*}[$decoder getPoint]] }
            5  { lappend ops [list point {*}[$decoder getPoint_ext]] }
            6  { lappend ops [list via [[$decoder getVia] getName]] }
            7  { lappend ops [list tech_via [[$decoder getTechVia] getName]] }
            8  {
                set rects [lassign $rects rect]
                lappend ops [list rect {*}$rect]
            }
            9  {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
            11 {
                set rule [$decoder getRule]
                lset ops end [list {*}[lindex $ops end] [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
            }
            default { utl::error FLW 912 "trunk_wires: [$net getName] has wire opcode $op" }
        }
    }
    return [list [$net getName] [wire_signature $wire] $ops]
}

# Encodes the wires of a file again, FIXED. With the scope missing, only nets
# that have lost their wire are encoded, and every pin that the wire ends on
# must still be on the net. Returns the number of wires encoded.
proc trunk_wires_restore {file scope} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set channel [open $file]
    set fixed 0
    while {[gets $channel line] >= 0} {
        lassign $line name signature ops
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 913 "trunk_wires: no net $name" }
        if {$scope eq "missing"} {
            if {[$net getWire] ne "NULL"} continue
            foreach entry $ops {
                if {[lindex $entry 0] ne "iterm"} continue
                set inst [$block findInst [lindex $entry 1]]
                set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $entry 2]]}]
                if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
                    utl::error FLW 918 "trunk_wires: $name no longer holds [lindex $entry 1]/[lindex $entry 2]"
                }
            }
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach entry $ops {
            set args [lassign $entry kind]
            set rule {}
            if {$kind in {path junction} && [llength $args] == 3} {
                lassign $args start ndr layer
                set rule [[$block findNonDefaultRule $ndr] getLayerRule [$tech findLayer $layer]]
            }
            switch $kind {
                path     { $encoder newPath [$tech findLayer [lindex $args 0]] FIXED {*}$rule }
                junction { $encoder newPath [lindex $args 0] FIXED {*}$rule }
                short    { $encoder newPathShort [lindex $args 0] [$tech findLayer [lindex $args 1]] FIXED }
                vwire    { $encoder newPathVirtualWire [lindex $args 0] [$tech findLayer [lindex $args 1]] FIXED }
                point    { $encoder addPoint {*}$args }
                via      { $encoder addVia [$block findVia [lindex $args 0]] }
                tech_via { $encoder addTechVia [$tech findVia [lindex $args 0]] }
                rect     { $encoder addRect {*}$args }
                iterm    { $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]] }
                bterm    { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
            }
        }
        $encoder end
        $net setWireType FIXED
        if {[wire_signature $wire] ne $signature} {
            utl::error FLW 914 "trunk_wires: $name encoded to shapes and extent [wire_signature $wire], routed $signature"
        }
        incr fixed
    }
    close $channel
    return $fixed
}
