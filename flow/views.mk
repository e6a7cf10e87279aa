# -----------------------------------------------------------------------------
# views.mk
# Hand-off views of the final block
# -----------------------------------------------------------------------------
# views-early with VIEWS_PARASITICS=placement builds the views of a placed
# database, with estimated parasitics and ideal clocks and without GDS.

VIEWS_ODB        ?= build/flow/orfs/results/asap7/sapodilla_aqm/base/6_final.odb
VIEWS_GDS        ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_DIR        ?= build/views
VIEWS_PARASITICS ?= extract
VIEWS_THREADS    ?= 2
ABSTRACT_LEF     ?= $(VIEWS_DIR)/sapodilla_aqm.lef

VIEWS_SS_LIBS   := $(sort $(wildcard $(CURDIR)/build/flow/lib/*_SS_aged_*.lib))
VIEWS_FF_LIBS   := $(KIT_FF_LIBS)
VIEWS_SRAM_LIBS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_256x34,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
VIEWS_MODES     := func shift capture

VIEWS_NETLIST  := $(VIEWS_DIR)/sapodilla_aqm.v $(VIEWS_DIR)/sapodilla_aqm.pg.v $(VIEWS_DIR)/sapodilla_aqm.spef
VIEWS_SDC      := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sapodilla_aqm_$(mode).sdc)
VIEWS_CORNERS  := SS_aged FF
VIEWS_LIBERTY  := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/sapodilla_aqm_$(corner).lib $(VIEWS_DIR)/sapodilla_aqm_$(corner)_early.lib)
VIEWS_ABSTRACT := $(VIEWS_DIR)/sapodilla_aqm.gds $(VIEWS_DIR)/sapodilla_aqm.lef

.PHONY: views views-early views-check check-abstract check-gds check-timing-model

views: $(VIEWS_ABSTRACT) $(VIEWS_NETLIST) $(VIEWS_SDC) $(VIEWS_LIBERTY)

views-early: $(VIEWS_DIR)/sapodilla_aqm.lef $(VIEWS_NETLIST) $(VIEWS_SDC) $(VIEWS_LIBERTY)

# =============================================================================
# OpenROAD sessions
# =============================================================================
# SCAN_PORTS_FREE from the layout flow would leave scan_en and test_mode
# free, and SIGNOFF_ROLE or SIGNOFF_CORNER could select the FF clock derate,
# so all three are cleared for the hand-off.
VIEWS_RUN = env -u SCAN_PORTS_FREE -u SIGNOFF_ROLE -u SIGNOFF_CORNER \
            PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
            VIEWS_ODB=$(abspath $(VIEWS_ODB)) \
            VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
            VIEWS_LIBS="$(VIEWS_SS_LIBS) $(VIEWS_SRAM_LIBS)" \
            VIEWS_PARASITICS=$(VIEWS_PARASITICS)

# $(call views_openroad,script,log,outputs[,variables]): a failed session removes
# its outputs, so that the next make does not take them as up to date.
views_openroad = $(VIEWS_RUN) $(4) $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit $(1) \
                 > $(VIEWS_DIR)/work/$(2).log 2>&1 \
                 || { rm -f $(3); tail -n 20 $(VIEWS_DIR)/work/$(2).log; exit 1; }

$(VIEWS_DIR)/work:
	mkdir -p $@

# =============================================================================
# GDS and abstract
# =============================================================================
$(VIEWS_DIR)/sapodilla_aqm.gds: $(VIEWS_GDS) | $(VIEWS_DIR)/work
	cp $< $@

$(VIEWS_DIR)/sapodilla_aqm.lef: $(VIEWS_ODB) flow/views_abstract.tcl flow/check_abstract.tcl | $(VIEWS_DIR)/work
	$(call views_openroad,flow/views_abstract.tcl,abstract,$@)
	$(call views_openroad,flow/check_abstract.tcl,check_abstract,$@,ABSTRACT_LEF=$(abspath $@))
	@tail -n 1 $(VIEWS_DIR)/work/check_abstract.log

check-abstract:
	$(VIEWS_RUN) ABSTRACT_LEF=$(abspath $(ABSTRACT_LEF)) $(OPENROAD) -no_init -exit flow/check_abstract.tcl

# =============================================================================
# Netlists and parasitics
# =============================================================================
$(VIEWS_NETLIST) &: $(VIEWS_ODB) $(VIEWS_SS_LIBS) flow/views_open.tcl flow/views_netlist.tcl | $(VIEWS_DIR)/work
	$(call views_openroad,flow/views_netlist.tcl,netlist,$(VIEWS_NETLIST))
	@tail -n 1 $(VIEWS_DIR)/work/netlist.log

# =============================================================================
# Mode constraints
# =============================================================================
$(VIEWS_DIR)/sapodilla_aqm_%.sdc: constraints/%.sdc $(VIEWS_DIR)/sapodilla_aqm.spef flow/views_open.tcl flow/views_sdc.tcl | $(VIEWS_DIR)/work
	$(call views_openroad,flow/views_sdc.tcl,sdc_$*,$@,VIEWS_MODE=$*)
	@tail -n 1 $(VIEWS_DIR)/work/sdc_$*.log

# =============================================================================
# Timing models
# =============================================================================
# One session for each corner, with that corner's cell libraries alone. It
# writes the late model and the early one, which the chip reads with
# read_liberty -max and -min. Make takes the shorter stem, so the early file
# matches this rule with the corner as its stem.
views_corner_libs = $(if $(filter FF,$(1)),$(VIEWS_FF_LIBS),$(VIEWS_SS_LIBS)) $(VIEWS_SRAM_LIBS)
views_corner_models = $(VIEWS_DIR)/sapodilla_aqm_$(1).lib $(VIEWS_DIR)/sapodilla_aqm_$(1)_early.lib

$(VIEWS_DIR)/sapodilla_aqm_%.lib $(VIEWS_DIR)/sapodilla_aqm_%_early.lib: $(VIEWS_DIR)/sapodilla_aqm_func.sdc $(VIEWS_NETLIST) \
                                  flow/views_open.tcl flow/views_timing.tcl flow/views_input_slew.tcl | $(VIEWS_DIR)/work
	env VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_CORNER=$* VIEWS_LIBS="$(call views_corner_libs,$*)" \
	  sta -no_init -exit flow/views_input_slew.tcl > $(VIEWS_DIR)/work/input_slew_$*.log 2>&1 \
	  || { rm -f $(call views_corner_models,$*); tail -n 20 $(VIEWS_DIR)/work/input_slew_$*.log; exit 1; }
	$(call views_openroad,flow/views_timing.tcl,timing_$*,$(call views_corner_models,$*),VIEWS_CORNER=$* VIEWS_LIBS="$(call views_corner_libs,$*)")
	@tail -n 2 $(VIEWS_DIR)/work/timing_$*.log

# =============================================================================
# Read-back of the views
# =============================================================================
# Each view is read by the tool that the chip flow uses for it: the GDS by
# KLayout, the abstract by OpenROAD, the netlist, SPEF and timing models by
# OpenSTA. views-check runs every read-back and fails on any miss, including
# a read-back that cannot run.
VIEWS_CHECKS := check-abstract check-gds check-timing-model

views-check: views
	@status=0; \
	for check in $(VIEWS_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "views-check: $$check failed"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "views-check: PASS ($(VIEWS_CHECKS))"; else echo "views-check: FAIL"; fi; \
	exit $$status

check-gds:
	env VIEWS_GDS_FILE=$(abspath $(VIEWS_DIR)/sapodilla_aqm.gds) ABSTRACT_LEF=$(abspath $(ABSTRACT_LEF)) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  klayout -b -r scripts/check_gds.py

# The flat block and the model in a wrapper are timed with the same port
# constraints, one OpenSTA session each. The wrapper side reads the late and
# early models of the corner as the chip does. MODEL_EDIT names a sed script
# that is applied to a copy of each model before it is read, for a test only.
MODEL_EDIT ?=

check-timing-model:
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  if [ $$corner = FF ]; then libs="$(VIEWS_FF_LIBS) $(VIEWS_SRAM_LIBS)"; else libs="$(VIEWS_SS_LIBS) $(VIEWS_SRAM_LIBS)"; fi; \
	  model=$(abspath $(VIEWS_DIR))/sapodilla_aqm_$$corner.lib; \
	  early=$(abspath $(VIEWS_DIR))/sapodilla_aqm_$${corner}_early.lib; \
	  if [ -n "$(MODEL_EDIT)" ]; then \
	    sed -f $(MODEL_EDIT) $$model > $(VIEWS_DIR)/work/model_edited_$$corner.lib || status=1; \
	    sed -f $(MODEL_EDIT) $$early > $(VIEWS_DIR)/work/model_edited_$${corner}_early.lib || status=1; \
	    model=$(abspath $(VIEWS_DIR))/work/model_edited_$$corner.lib; \
	    early=$(abspath $(VIEWS_DIR))/work/model_edited_$${corner}_early.lib; \
	  fi; \
	  for side in flat model; do \
	    rm -f $(VIEWS_DIR)/work/ports_$${corner}_$$side.txt; \
	    env VIEWS_DIR=$(abspath $(VIEWS_DIR)) MODEL_CORNER=$$corner MODEL_SIDE=$$side MODEL_LIB=$$model MODEL_EARLY_LIB=$$early CELL_LIBS="$$libs" \
	      sta -no_init -threads $(VIEWS_THREADS) -exit scripts/timing_model_ports.tcl > $(VIEWS_DIR)/work/ports_$${corner}_$$side.log 2>&1 \
	      || { tail -n 20 $(VIEWS_DIR)/work/ports_$${corner}_$$side.log; status=1; }; \
	  done; \
	  $(PYTHON) scripts/compare_timing_model.py --corner $$corner \
	    --flat $(VIEWS_DIR)/work/ports_$${corner}_flat.txt --model $(VIEWS_DIR)/work/ports_$${corner}_model.txt \
	    --report $(VIEWS_DIR)/timing_model_$$corner.rpt || status=1; \
	done; \
	exit $$status
