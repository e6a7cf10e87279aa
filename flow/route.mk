# -----------------------------------------------------------------------------
# route.mk
# ORFS settings of the clock tree and routing stages
# -----------------------------------------------------------------------------
# The stages up to placement read config.mk alone, so that their stamps do not
# move when a setting below changes.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# =============================================================================
# Corners
# =============================================================================
# Repair sees the aged SS corner for setup and FF for hold. The top Makefile
# passes both library lists. One session cannot hold the SDC's fast-corner
# clock derate for FF alone, so the first hold repair after the clock tree
# takes HOLD_SLACK_MARGIN, which covers the 3% between launch and capture
# clocks. post_cts.tcl then repairs hold again with the derate applied to
# both corners, to HOLD_DERATE_MARGIN, which covers the reference registers
# of the test modes and the routing after the repair.
export CORNERS                = SS_aged FF
export HOLD_SLACK_MARGIN      = 15
export HOLD_DERATE_MARGIN     = 5

# =============================================================================
# Clock tree
# =============================================================================
export PRE_CTS_TCL            = $(FLOW)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# ORFS unsets SDC_FILE before this stage, and post_cts.tcl reads the
# constraints again once the tree is built.
export FUNC_SDC               = $(PROJECT)/constraints/func.sdc

# =============================================================================
# Global route
# =============================================================================
# clock_route.tcl sets the layer ranges (global_route.tcl) and routes the
# clock trunks on M6 and M7 in a session of their own, ahead of the signal
# nets, as FIXED wires.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW)/clock_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW)/post_global_route.tcl

# Repair after global route runs with the global-route parasitics.
export SKIP_INCREMENTAL_REPAIR = 0

# The platform has no antenna diode (GRT-0246), so antenna repair after global
# route cannot insert one, and with the FIXED trunk wires in the block its
# checker stops with ANT-0008.
export SKIP_ANTENNA_REPAIR    = 1

# =============================================================================
# Detailed route and finish
# =============================================================================
export SKIP_REPORT_METRICS    = 1
export PRE_DETAIL_ROUTE_TCL   = $(FLOW)/pre_detail_route.tcl
