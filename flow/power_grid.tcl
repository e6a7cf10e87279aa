# -----------------------------------------------------------------------------
# power_grid.tcl
# Supply grid on M1, M2, M8 and M9
# -----------------------------------------------------------------------------

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 strap positions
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
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set m7    [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$m7 getGridPatternX 0] m7_origin m7_count m7_step
set track_group [expr {double($m7_step) / $dbu}]
set reserved    [expr {double($m7_origin) / $dbu + 2.0 * $track_group / 3.0}]
set free_centre [expr {$reserved + $track_group / 2.0}]

set m9_width   0.480
set m9_pitch   [expr {14 * $track_group}]
set m9_spacing [expr {7 * $track_group - $m9_width}]
set m9_offset  [expr {$free_centre - double([$core xMin]) / $dbu}]
while {$m9_offset < 1.0} {
    set m9_offset [expr {$m9_offset + $track_group}]
}

# M8 straps
# M8 runs parallel to the rails, and pdngen cuts the rails of the other net
# beneath an M8 strap off from M9. The M8 straps therefore stand over the
# SRAMs, where there are no rows, and tie the M9 straps together across them.
set m8_width   1.600
set m8_pitch   10.800
set m8_spacing 3.800
set m8_offset  2.000

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -ongrid M7

# SRAM grid
# The SRAM supply pins run east-west on M4. The M9 straps that cross them
# take a single column of cuts down to M4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32 fakeram7_256x34} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1 -ongrid M7
