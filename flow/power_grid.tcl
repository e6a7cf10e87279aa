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

# M9 straps
source [file join [file dirname [info script]] straps.tcl]
set m9 [m9_strap_geometry [ord::get_db_block]]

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
add_pdn_stripe -grid core -layer M9 -width [dict get $m9 width] -spacing [dict get $m9 spacing] \
    -pitch [dict get $m9 pitch] -offset [dict get $m9 offset]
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
