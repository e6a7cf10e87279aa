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
VIEWS_SRAM_LIBS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_256x34,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
VIEWS_MODES     := func shift capture

VIEWS_NETLIST  := $(VIEWS_DIR)/sapodilla_aqm.v $(VIEWS_DIR)/sapodilla_aqm.pg.v $(VIEWS_DIR)/sapodilla_aqm.spef
VIEWS_SDC      := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sapodilla_aqm_$(mode).sdc)
VIEWS_LIBERTY  := $(VIEWS_DIR)/sapodilla_aqm_SS_aged.lib
VIEWS_ABSTRACT := $(VIEWS_DIR)/sapodilla_aqm.gds $(VIEWS_DIR)/sapodilla_aqm.lef

.PHONY: views views-early check-abstract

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
# Timing model
# =============================================================================
$(VIEWS_LIBERTY): $(VIEWS_DIR)/sapodilla_aqm_func.sdc $(VIEWS_DIR)/sapodilla_aqm.spef flow/views_open.tcl flow/views_timing.tcl | $(VIEWS_DIR)/work
	$(call views_openroad,flow/views_timing.tcl,timing,$@)
	@tail -n 1 $(VIEWS_DIR)/work/timing.log
