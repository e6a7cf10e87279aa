# -----------------------------------------------------------------------------
# tapcell.tcl
# Rows cut around the SRAM halos, then taps and endcaps
# -----------------------------------------------------------------------------

set tap   $::env(TAP_CELL_NAME)
set halo  $::env(MACRO_ROWS_HALO_X)

# Row pieces left in a gap between two SRAMs narrower than 5 um would get no
# supply strap and hold no useful logic, so they are removed with the halos.
cut_rows -endcap_master $tap -halo_width_x $halo -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 5.0

tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $halo -halo_width_y $::env(MACRO_ROWS_HALO_Y)
