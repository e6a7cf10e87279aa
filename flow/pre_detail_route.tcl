# -----------------------------------------------------------------------------
# pre_detail_route.tcl
# Global route guides read back before detailed routing
# -----------------------------------------------------------------------------

# The global router skips nets that already carry wires, so the FIXED trunk
# nets have no guides, and on such a database grt::have_routes reads false
# and the detailed route stage stops (run 30). The stage's guide file,
# written from the same routes, is read back.
read_guides $::env(RESULTS_DIR)/route.guide
