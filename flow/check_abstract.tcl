# -----------------------------------------------------------------------------
# check_abstract.tcl
# Abstract LEF pins against the block's ports
# -----------------------------------------------------------------------------

proc give_up {reason} {
    puts "check_abstract FAIL: $reason"
    exit 1
}

foreach name {ABSTRACT_LEF VIEWS_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set lef      $::env(ABSTRACT_LEF)
set database $::env(VIEWS_ODB)
if {![file isfile $lef]} { give_up "no LEF at $lef" }
if {![file isfile $database]} { give_up "no database at $database" }
if {[catch {read_db $database} message]} { give_up "read_db $database: $message" }
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Ports and supply straps of the database
# =============================================================================
set ports  [dict create]
set straps [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set ports $name [list [$bterm getIoType] [$bterm getSigType]]
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    dict set straps $name [dict create M8 0 M9 0]
    foreach wire [[$bterm getNet] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M8 M9}} {
                dict set straps $name $layer [expr {[dict get $straps $name $layer] + 1}]
            }
        }
    }
}
if {![dict size $straps]} { give_up "$database has no supply port" }

# =============================================================================
# LEF pins
# =============================================================================
# Each pin keeps its direction, use and shape count by layer. A line that
# is not understood counts as a problem, so a format change cannot pass.
set pins     [dict create]
set macros   {}
set size     {}
set problems {}
set section  top
set pin      ""
set number   0
set file [open $lef]
while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words   [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]

    switch -- $section {
        top {
            switch -glob -- $keyword {
                MACRO {
                    lappend macros [lindex $words 1]
                    set section macro
                }
                VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE - DATABASE - UNITS - PROPERTYDEFINITIONS {}
                END {}
                default { lappend problems "line $number not understood: $line" }
            }
        }
        macro {
            switch -- $keyword {
                FOREIGN - CLASS - ORIGIN - SYMMETRY - SITE {}
                SIZE {
                    set size [list [lindex $words 1] [lindex $words 3]]
                }
                PIN {
                    set pin [lindex $words 1]
                    if {[dict exists $pins $pin]} {
                        lappend problems "pin $pin is given twice"
                    }
                    dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
                    set section pin
                }
                OBS {
                    set section obstruction
                }
                END {
                    set section top
                }
                default { lappend problems "line $number not understood: $line" }
            }
        }
        pin - port {
            switch -glob -- $keyword {
                DIRECTION { dict set pins $pin direction [lindex $words 1] }
                USE       { dict set pins $pin use [lindex $words 1] }
                PORT      { set section port }
                LAYER     { set layer [lindex $words 1] }
                RECT - POLYGON {
                    if {$section ne "port"} {
                        lappend problems "line $number: shape outside a PORT of pin $pin"
                    } else {
                        dict set pins $pin shapes $layer [expr {[dict exists $pins $pin shapes $layer] ? [dict get $pins $pin shapes $layer] + 1 : 1}]
                    }
                }
                VIA {
                    if {$section eq "port"} {
                        dict set pins $pin shapes VIA 1
                    }
                }
                END {
                    set section [expr {$section eq "port" ? "pin" : "macro"}]
                }
                SHAPE - CLASS - MUSTJOIN - TAPERRULE - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY - ANTENNA* {}
                default {
                    if {![string is double -strict $keyword]} {
                        lappend problems "line $number not understood: $line"
                    }
                }
            }
        }
        obstruction {
            if {$keyword eq "END"} {
                set section macro
            }
        }
    }
}
close $file
if {$section ne "top"} {
    lappend problems "the LEF ends inside a $section section"
}

# =============================================================================
# Comparison
# =============================================================================
set name [$block getName]
if {$macros ne [list $name]} {
    lappend problems "the LEF holds macros {$macros}, expected exactly $name"
}
set die [$block getDieArea]
set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {[llength $size] != 2 || abs([lindex $size 0] - [lindex $die_size 0]) > 1.0 / $dbu
    || abs([lindex $size 1] - [lindex $die_size 1]) > 1.0 / $dbu} {
    lappend problems "SIZE {$size} differs from the die {$die_size}"
}

set missing {}
dict for {port value} $ports {
    lassign $value direction use
    if {![dict exists $pins $port]} {
        lappend missing $port
        continue
    }
    set lef_direction [dict get $pins $port direction]
    set lef_use       [dict get $pins $port use]
    if {$lef_direction ne $direction} {
        lappend problems "pin $port is $lef_direction, the port is $direction"
    }
    if {$lef_use ne $use} {
        lappend problems "pin $port has use $lef_use, the port $use"
    }
    if {![dict size [dict get $pins $port shapes]]} {
        lappend problems "pin $port has no shape"
    }
}
foreach pin [dict keys $pins] {
    if {![dict exists $ports $pin]} {
        lappend problems "pin $pin is no port of $name"
    }
}
if {[llength $missing]} {
    lappend problems "[llength $missing] ports have no pin ([join [lrange [lsort -dictionary $missing] 0 4] {, }] ...)"
}

# Every M8 and M9 strap of a supply must be one of its pin shapes.
set supply_counts {}
dict for {supply layers} $straps {
    set counts {}
    dict for {layer count} $layers {
        set shapes 0
        if {[dict exists $pins $supply shapes $layer]} {
            set shapes [dict get $pins $supply shapes $layer]
        }
        if {!$count} {
            lappend problems "$supply has no $layer strap in the database"
        } elseif {$shapes != $count} {
            lappend problems "$supply has $shapes $layer pin shapes for $count straps"
        }
        lappend counts "$layer $shapes"
    }
    lappend supply_counts "$supply [join $counts { }]"
}

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "    $problem"
    }
    give_up "[llength $problems] problems in $lef"
}
puts "check_abstract: [dict size $pins] pins match the ports of $name ([join $supply_counts {, }])"
