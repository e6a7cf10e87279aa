# -----------------------------------------------------------------------------
# open_placed.tcl
# Placed database with aged libraries and constraints
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PROJECT)/flow/set_rc.tcl
estimate_parasitics -placement
