# -----------------------------------------------------------------------------
# scan.mk
# Scan shift simulation of the final netlist
# -----------------------------------------------------------------------------

# =============================================================================
# Scan shift simulation
# =============================================================================
# SCAN_NETLIST_EDIT and SCAN_CHAINS_EDIT name sed scripts that are applied to
# copies of the inputs, as the broken cases in tests/cases are.
SCAN_NETLIST      ?= build/flow/orfs/results/asap7/sapodilla_aqm/base/6_final.v
SCAN_CHAINS       ?= build/flow/reports/scan_chains.txt
SCAN_NETLIST_EDIT ?=
SCAN_CHAINS_EDIT  ?=

SCAN_OPTIONS = --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
               $(if $(SCAN_NETLIST_EDIT),--netlist-edit $(SCAN_NETLIST_EDIT)) \
               $(if $(SCAN_CHAINS_EDIT),--chains-edit $(SCAN_CHAINS_EDIT))

.PHONY: scan-sim
scan-sim:
	$(or $(PYTHON),python3) scripts/scan_shift_sim.py $(SCAN_OPTIONS)
