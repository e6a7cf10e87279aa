# -----------------------------------------------------------------------------
# Makefile
# Build flow of the sapodilla_aqm block
# -----------------------------------------------------------------------------

PYTHON    ?= python3
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

BUILD     := $(CURDIR)/build/flow
STAMPS    := $(BUILD)/stamps
REPORTS   := $(BUILD)/reports
RESULTS   := $(BUILD)/orfs/results/asap7/sapodilla_aqm/base
STAGE     := $(PYTHON) flow/stage.py --stamps $(STAMPS)

.PHONY: all ci bench unit vectors model picture libs synth do-synth floorplan do-floorplan place do-place place-repair do-place-repair cts do-cts \
        global-route do-global-route route do-route final do-final eco do-eco flow-check signoff-early clean-flow
all: place

# =============================================================================
# Design sources
# =============================================================================
# The flow runs on a stub under build/flow/stub until every file that
# design.json lists exists (RTL=stub or RTL=design forces either).
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MISSING      := $(filter-out $(wildcard $(DESIGN_FILES)),$(DESIGN_FILES))
RTL          ?= $(if $(MISSING),stub,design)

ifeq ($(RTL),design)
VERILOG_FILES := $(addprefix $(CURDIR)/,$(DESIGN_FILES))
else
VERILOG_FILES := $(BUILD)/stub/aqm_stub.sv
endif
SDC_FILE      := $(CURDIR)/constraints/func.sdc

# =============================================================================
# Aged libraries
# =============================================================================
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_FLAVOURS := LVT RVT SLVT
KIT_SS_LIBS := $(filter-out %FAKE.lib,$(foreach vt,$(VT_FLAVOURS),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
AGED_LIBS   := $(foreach lib,$(KIT_SS_LIBS),$(BUILD)/lib/$(subst _SS_,_SS_aged_,$(notdir $(lib:.gz=))))
MACRO_LIBS  := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_256x34,$(KIT_LIB_DIR)/$(macro).lib)
AGING       := 1.06

libs:
	@$(STAGE) libs --text "$(AGING)" --inputs flow/age_liberty.py $(KIT_SS_LIBS) --outputs $(AGED_LIBS) -- \
	  $(PYTHON) flow/age_liberty.py --scale $(AGING) --out $(BUILD)/lib $(KIT_SS_LIBS)

# =============================================================================
# ORFS driver
# =============================================================================
# The platform overwrites DONT_USE_CELLS, LIB_FILES and MAKE_TRACKS, so they
# go on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_SETTINGS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                 WORK_HOME=$(BUILD)/orfs \
                 NUM_CORES=$(NUM_CORES) \
                 VERILOG_FILES="$(VERILOG_FILES)" \
                 SDC_FILE=$(SDC_FILE) \
                 LIB_FILES="$(AGED_LIBS) $(MACRO_LIBS)" \
                 DONT_USE_CELLS="$(DONT_USE_CELLS)" \
                 MAKE_TRACKS=$(CURDIR)/flow/tracks.tcl \
                 FLOW_REPORTS=$(REPORTS)

ORFS     := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(ORFS_SETTINGS)
OPENROAD_RUN := env $(ORFS_SETTINGS) RESULTS_DIR=$(RESULTS) PROJECT=$(CURDIR) \
                PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                $(OPENROAD) -no_init -threads $(NUM_CORES) -exit

# =============================================================================
# Synthesis
# =============================================================================
synth: libs
	@$(STAGE) synth --text '$(ORFS_SETTINGS)' \
	  --inputs $(STAMPS)/libs $(VERILOG_FILES) $(SDC_FILE) flow/config.mk flow/scan_insert.tcl flow/scan_flops.tcl \
	    flow/cell_count.tcl \
	  --outputs $(RESULTS)/1_synth.odb $(REPORTS)/synth_cells.rpt -- $(MAKE) --no-print-directory do-synth

do-synth:
	mkdir -p $(REPORTS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(OPENROAD_RUN) flow/scan_insert.tcl
	$(OPENROAD_RUN) flow/cell_count.tcl

# =============================================================================
# Floorplan
# =============================================================================
FLOORPLAN_SCRIPTS := flow/outline.tcl flow/tracks.tcl flow/routing_layers.tcl flow/macros.tcl \
                     flow/pins.tcl flow/tapcell.tcl flow/power_grid.tcl flow/straps.tcl

floorplan: synth
	@$(STAGE) floorplan --text '$(ORFS_SETTINGS)' \
	  --inputs $(STAMPS)/synth $(FLOORPLAN_SCRIPTS) $(SDC_FILE) flow/config.mk \
	  --outputs $(RESULTS)/2_floorplan.odb -- $(MAKE) --no-print-directory do-floorplan

do-floorplan:
	$(ORFS) do-floorplan

# =============================================================================
# Placement
# =============================================================================
place: floorplan
	@$(STAGE) place --text '$(ORFS_SETTINGS)' \
	  --inputs $(STAMPS)/floorplan $(SDC_FILE) flow/config.mk flow/scan_chains.tcl flow/connect_supplies.tcl flow/set_rc.tcl \
	    flow/open_placed.tcl flow/timing_report.tcl \
	  --outputs $(RESULTS)/3_place.odb $(REPORTS)/place_timing.rpt -- $(MAKE) --no-print-directory do-place

do-place:
	$(ORFS) do-place
	$(OPENROAD_RUN) flow/timing_report.tcl

# Setup repair after detailed placement (ORFS step 3_6) takes about as long as
# placement, so CI stops before it. Its result becomes the placed database.
place-repair: place
	@$(STAGE) place-repair --text '$(ORFS_SETTINGS)' \
	  --inputs $(STAMPS)/place flow/connect_supplies.tcl \
	  --outputs $(RESULTS)/3_6_place_repair_timing.odb $(REPORTS)/place_repair_timing.rpt -- $(MAKE) --no-print-directory do-place-repair

do-place-repair:
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	TIMING_REPORT=place_repair_timing.rpt $(OPENROAD_RUN) flow/timing_report.tcl

# =============================================================================
# Clock tree
# =============================================================================
# The stages from here on read flow/route.mk, which adds their own settings
# to config.mk. Hold is read at FF with the kit's libraries of the same Vt
# flavours and the SDC's fast-corner derates.
KIT_FF_LIBS := $(subst _SS_,_FF_,$(KIT_SS_LIBS))
ORFS_ROUTE  := $(subst flow/config.mk,flow/route.mk,$(ORFS)) \
               SS_AGED_LIB_FILES="$(AGED_LIBS) $(MACRO_LIBS)" FF_LIB_FILES="$(KIT_FF_LIBS) $(MACRO_LIBS)"
CTS_SCRIPTS := flow/route.mk flow/clock_tree.tcl flow/post_cts.tcl flow/clock_report.tcl

cts: place-repair
	@$(STAGE) cts --text '$(ORFS_SETTINGS)' \
	  --inputs $(STAMPS)/place-repair $(SDC_FILE) flow/config.mk $(CTS_SCRIPTS) \
	  --outputs $(RESULTS)/4_cts.odb $(REPORTS)/cts_timing.rpt $(REPORTS)/cts_hold_ff.rpt -- $(MAKE) --no-print-directory do-cts

do-cts:
	$(ORFS_ROUTE) do-cts
	TIMING_REPORT=cts_timing.rpt $(OPENROAD_RUN) flow/clock_report.tcl
	TIMING_REPORT=cts_hold_ff.rpt SIGNOFF_ROLE=fast TIMING_LIBS="$(KIT_FF_LIBS) $(MACRO_LIBS)" \
	  $(OPENROAD_RUN) flow/clock_report.tcl

# =============================================================================
# Routing
# =============================================================================
global-route: cts
	@$(STAGE) global-route --text '$(ORFS_SETTINGS)' \
	  --inputs $(STAMPS)/cts flow/route.mk flow/global_route.tcl flow/clock_route.tcl flow/trunk_wires.tcl flow/post_global_route.tcl \
	    flow/route_report.tcl \
	  --outputs $(RESULTS)/5_1_grt.odb $(REPORTS)/global_route.rpt -- $(MAKE) --no-print-directory do-global-route

do-global-route:
	$(ORFS_ROUTE) do-5_1_grt
	$(OPENROAD_RUN) flow/route_report.tcl

# Detailed route, antenna repair and filler cells
route: global-route
	@$(STAGE) route --text '$(ORFS_SETTINGS)' \
	  --inputs $(STAMPS)/global-route flow/route.mk flow/pre_detail_route.tcl flow/trunk_shorts_route.tcl flow/trunk_shorts.tcl flow/global_route.tcl \
	  --outputs $(RESULTS)/5_route.odb -- $(MAKE) --no-print-directory do-route

do-route:
	$(ORFS_ROUTE) do-5_2_route
	env TRUNK_SHORTS_DB=$(RESULTS)/5_2_route.odb TRUNK_SHORTS_GUIDES=$(RESULTS)/route.guide \
	  TRUNK_SHORTS_DRC=$(REPORTS)/5_route_drc_trunk_shorts.rpt $(OPENROAD_RUN) flow/trunk_shorts_route.tcl
	$(ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc

# =============================================================================
# Final database and GDS
# =============================================================================
final: route
	@$(STAGE) final --text '$(ORFS_SETTINGS)' \
	  --inputs $(STAMPS)/route flow/route.mk flow/set_rc.tcl \
	  --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.gds -- $(MAKE) --no-print-directory do-final

do-final:
	$(ORFS_ROUTE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ROUTE) do-gds

# =============================================================================
# ECO
# =============================================================================
# Repair of the last violations on the routed database, written as the
# routed database of the ORFS variant eco, which then runs its own final
# stages and GDS.
# eco_vt.tcl then swaps cell flavours on the routed and extracted result where
# setup is under 5 ps (ECO_VT_MARGIN), and on the drivers of pins over the
# slew limit, keeping 17 ps of hold (the ECO's hold margin) at each swapped
# cell's output. The ECO's own extraction read the
# same setup slack as sign-off on run 23 (-0.4 ps), so the margin covers only
# rounding.
RESULTS_ECO := $(BUILD)/orfs/results/asap7/sapodilla_aqm/eco
RCX_RULES   := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# The SRAM halo of the floorplan, which the ECO's port repeaters keep off
MACRO_HALO_X := $(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' flow/config.mk)

eco: final
	@$(STAGE) eco --text '$(ORFS_SETTINGS)' \
	  --inputs $(STAMPS)/final flow/eco.tcl flow/trunk_wires.tcl flow/trunk_shorts.tcl flow/trunk_shorts_route.tcl flow/eco_vt.tcl flow/set_rc.tcl flow/config.mk constraints/func.sdc \
	  --outputs $(RESULTS_ECO)/6_final.odb $(RESULTS_ECO)/6_final.gds -- $(MAKE) --no-print-directory do-eco

do-eco:
	env ECO_INPUT=$(RESULTS)/5_route.odb ECO_INPUT_SPEF=$(RESULTS)/6_final.spef ECO_OUTPUT=$(RESULTS_ECO)/5_route.odb FUNC_SDC=$(SDC_FILE) \
	  SCAN_PORTS_FREE=1 HOLD_SLACK_MARGIN=17 HOLD_DERATE_MARGIN=10 RCX_RULES=$(RCX_RULES) MACRO_ROWS_HALO_X=$(MACRO_HALO_X) \
	  SS_AGED_LIB_FILES="$(AGED_LIBS) $(MACRO_LIBS)" FF_LIB_FILES="$(KIT_FF_LIBS) $(MACRO_LIBS)" \
	  $(OPENROAD_RUN) flow/eco.tcl
	env TRUNK_SHORTS_DB=$(RESULTS_ECO)/5_route.odb TRUNK_SHORTS_GUIDES=$(RESULTS_ECO)/5_route.guide \
	  TRUNK_SHORTS_DRC=$(REPORTS)/eco_route_drc_trunk_shorts.rpt $(OPENROAD_RUN) flow/trunk_shorts_route.tcl
	env ECO_OUTPUT=$(RESULTS_ECO)/5_route.odb FUNC_SDC=$(SDC_FILE) SCAN_PORTS_FREE=1 ECO_VT_MARGIN=5 ECO_VT_HOLD=17 \
	  SS_AGED_LIB_FILES="$(AGED_LIBS) $(MACRO_LIBS)" FF_LIB_FILES="$(KIT_FF_LIBS) $(MACRO_LIBS)" \
	  $(OPENROAD_RUN) flow/eco_vt.tcl
	$(ORFS_ROUTE) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ROUTE) FLOW_VARIANT=eco do-gds

# Driver sizing for pins that the ECO left over the slew limit (eco_slew.tcl),
# written as the routed database of the ORFS variant eco_slew, which runs its
# own final stages and GDS. Where no pin is over the limit, the database is
# written unchanged.
RESULTS_SLEW := $(BUILD)/orfs/results/asap7/sapodilla_aqm/eco_slew

eco-slew: eco
	@$(STAGE) eco-slew --text '$(ORFS_SETTINGS)' \
	  --inputs $(STAMPS)/eco flow/eco_slew.tcl flow/trunk_shorts.tcl flow/global_route.tcl flow/set_rc.tcl flow/config.mk constraints/func.sdc \
	  --outputs $(RESULTS_SLEW)/6_final.odb $(RESULTS_SLEW)/6_final.gds -- $(MAKE) --no-print-directory do-eco-slew

do-eco-slew:
	mkdir -p $(RESULTS_SLEW)
	cp $(RESULTS_ECO)/5_route.sdc $(RESULTS_SLEW)/5_route.sdc
	env ECO_SLEW_INPUT=$(RESULTS_ECO)/5_route.odb ECO_SLEW_SPEF=$(RESULTS_ECO)/5_route_extracted.spef \
	  ECO_SLEW_GUIDES=$(RESULTS_ECO)/5_route.guide ECO_SLEW_OUTPUT=$(RESULTS_SLEW)/5_route.odb \
	  ECO_SLEW_DRC=$(REPORTS)/eco_slew_route_drc.rpt ECO_SLEW_MARGIN=5 FUNC_SDC=$(SDC_FILE) SCAN_PORTS_FREE=1 ECO_VT_MARGIN=5 ECO_VT_HOLD=17 \
	  SS_AGED_LIB_FILES="$(AGED_LIBS) $(MACRO_LIBS)" FF_LIB_FILES="$(KIT_FF_LIBS) $(MACRO_LIBS)" \
	  $(OPENROAD_RUN) flow/eco_slew.tcl
	$(ORFS_ROUTE) FLOW_VARIANT=eco_slew do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_ROUTE) FLOW_VARIANT=eco_slew do-gds

# =============================================================================
# Checks of the placed block (CI)
# =============================================================================
flow-check: place
	$(OPENROAD_RUN) flow/check_placed.tcl
	$(OPENROAD_RUN) scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory signoff-early

signoff-early:
	signoff run signoff/sapodilla_aqm.toml --early $(RESULTS)/3_place.odb --out build/signoff-early

# =============================================================================
# Layout picture
# =============================================================================
# The committed runs/layout.png is generated by this target from the ECO's
# final database, which is the one signed off.
picture: eco-slew
	env PICTURE_ODB=$(RESULTS_SLEW)/6_final.odb PICTURE_DEF=$(BUILD)/final.def $(OPENROAD) -no_init -exit flow/layout_picture.tcl
	env PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=runs/layout.png klayout -zz -r flow/layout_picture.py

# =============================================================================
# Function: testbench, mutants and protocol models
# =============================================================================
SIGNOFF_CONFIG := signoff/sapodilla_aqm.toml

bench: libs
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-bench

unit:
	sh tests/unit/run_increment.sh
	sh tests/unit/run_periph.sh

vectors:
	$(PYTHON) model/aqm_reference.py --self-test
	$(PYTHON) model/make_vectors.py --out tests/cases

model:
	$(MAKE) -C model

# =============================================================================
# Own checks
# =============================================================================
# RESET_XCHECK_SUBSTITUTE takes pairs of rtl/name.sv=other.sv. slvt-share
# reads the placed database as it stands and does not run placement. SLVT_DB
# and SLVT_LIMIT_PCT reach it through the environment.
.PHONY: reset-xcheck slvt-share
RESET_XCHECK_SUBSTITUTE ?=

reset-xcheck:
	bash scripts/reset_xcheck.sh $(addprefix --substitute ,$(RESET_XCHECK_SUBSTITUTE))

slvt-share:
	$(OPENROAD) -no_init -threads 1 -exit scripts/slvt_share.tcl

# =============================================================================
# Sign-off
# =============================================================================
# make signoff rebuilds every stage whose inputs changed, up to the ECO and the
# hand-off views, runs the sign-off command on the ECO's database, the
# project's own checks and the read-back of the views. The checks run even when
# the command fails, so that every miss of the run is reported. SIGNOFF_FLAGS=--record writes the
# run's figures to runs/signoff.csv.
FINAL      := $(RESULTS_SLEW)
OWN_CHECKS := reset-xcheck slvt-share hold-ff routing-layers clock-tree clock-slew scan-sim
FINAL_ARGS := SLVT_DB=$(FINAL)/6_final.odb HOLD_DB=$(FINAL)/6_final.odb ROUTED_DB=$(FINAL)/6_final.odb \
              CLOCK_DB=$(FINAL)/6_final.odb CLOCK_SLEW_DB=$(FINAL)/6_final.odb SCAN_NETLIST=$(FINAL)/6_final.v VIEWS_ODB=$(FINAL)/6_final.odb

.PHONY: signoff own-checks
signoff: eco-slew
	$(MAKE) --no-print-directory views $(FINAL_ARGS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D results=$(FINAL) --out build/signoff-full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks $(FINAL_ARGS) || status=1; \
	$(MAKE) --no-print-directory views-check $(FINAL_ARGS) || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# =============================================================================
# Continuous integration
# =============================================================================
ci: bench flow-check

clean-flow:
	rm -rf $(BUILD)/orfs $(STAMPS) $(REPORTS)

# =============================================================================
# Own checks and views of the final block
# =============================================================================
include scripts/checks.mk scripts/scan.mk flow/views.mk
