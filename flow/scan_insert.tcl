# -----------------------------------------------------------------------------
# scan_insert.tcl
# Scan flops in the synthesized database
# -----------------------------------------------------------------------------

# The flops are replaced here, before any stage reads the constraints into
# the database. An exception read earlier would lose the replaced flops.
read_db $::env(RESULTS_DIR)/1_synth.odb
source $::env(PROJECT)/flow/scan_flops.tcl
write_db $::env(RESULTS_DIR)/1_synth.odb
