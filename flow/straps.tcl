# -----------------------------------------------------------------------------
# straps.tcl
# M9 strap geometry of the core supply grid
# -----------------------------------------------------------------------------

# strap positions
# A via stack from M9 passes M7 as a single column of cuts on a free M7
# track. Every strap centre (pdngen's offset is to the centre) sits midway
# between two reserved tracks (index 2 modulo 3), so the stack lands on a
# free track next to the centre. Pitch and strap spacing are whole multiples
# of three M7 tracks, and the pitch is short enough for every channel between
# SRAMs to hold a strap of each net.
# Each stack is one cut on every via layer, about 46 ohm from M9 to M4, and
# the SRAMs draw their current through the stacks on their M4 pins. With a
# 5.376 um pitch the drop at u_tag.u_macro was 2.87% (run 09), so the straps
# stand at half that pitch. They are 0.48 um wide: along a full-height strap
# M9 needs 0.5 um of spacing from 0.5 um wide up (1.0 um from 1.0 um up), and
# the block pins feed each strap along its whole length, so its width adds
# little.
# The procs live in the global namespace, so that every hook can call them
# however ORFS sources it.
proc ::m9_strap_geometry {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set m7 [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
    lassign [$m7 getGridPatternX 0] m7_origin m7_count m7_step
    set track_group [expr {double($m7_step) / $dbu}]
    set reserved    [expr {double($m7_origin) / $dbu + 2.0 * $track_group / 3.0}]
    set free_centre [expr {$reserved + $track_group / 2.0}]

    set width   0.480
    set pitch   [expr {14 * $track_group}]
    set spacing [expr {7 * $track_group - $width}]
    set offset  [expr {$free_centre - double([$core xMin]) / $dbu}]
    while {$offset < 1.0} {
        set offset [expr {$offset + $track_group}]
    }
    return [dict create width $width pitch $pitch spacing $spacing offset $offset]
}

# strap spans
# Every strap of both nets that overlaps the core, as {xmin xmax} in database
# units. pdngen puts one net at the offset and the other a strap pitch
# (width plus spacing) east of it, then repeats the pair at the pitch.
proc ::m9_strap_spans {block} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set geometry [m9_strap_geometry $block]
    dict with geometry {}

    set spans {}
    set centre [expr {double([$core xMin]) / $dbu + $offset}]
    set step   [expr {$width + $spacing}]
    while {$centre - $width / 2.0 < double([$core xMax]) / $dbu} {
        foreach net_offset [list 0.0 $step] {
            set xmin [expr {round(($centre + $net_offset - $width / 2.0) * $dbu)}]
            set xmax [expr {round(($centre + $net_offset + $width / 2.0) * $dbu)}]
            if {$xmin < [$core xMax] && $xmax > [$core xMin]} {
                lappend spans [list $xmin $xmax]
            }
        }
        set centre [expr {$centre + $pitch}]
    }
    return $spans
}
