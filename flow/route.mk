# -----------------------------------------------------------------------------
# route.mk
# ORFS settings of the clock tree and routing stages
# -----------------------------------------------------------------------------
# The stages up to placement read config.mk alone, so that their stamps do not
# move when a setting below changes.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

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
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW)/global_route.tcl

# Repair after global route is left out until the tree and the clock layers
# are settled, so this stage judges congestion only.
export SKIP_INCREMENTAL_REPAIR = 1
