# -----------------------------------------------------------------------------
# checks.mk
# Own checks of the routed block
# -----------------------------------------------------------------------------
# Included by the top Makefile, whose library lists (KIT_FF_LIBS, AGED_LIBS,
# MACRO_LIBS) the recipes use. The checks read the database as it stands and
# do not run the flow. Each openroad session extracts its own parasitics.

checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_FINAL_DB  := build/flow/orfs/results/asap7/sapodilla_aqm/base/6_final.odb
CHECKS_OPENROAD  := env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -no_init -threads 2 -exit

.PHONY: hold-ff routing-layers clock-tree clock-slew

# =============================================================================
# Hold at FF
# =============================================================================
# One session for each mode. HOLD_SDC replaces the mode's constraints and is
# meant for a single mode.
HOLD_DB    ?= $(CHECKS_FINAL_DB)
HOLD_MODES ?= func shift capture
HOLD_SDC   ?=

hold-ff:
	@status=0; \
	for mode in $(HOLD_MODES); do \
	  HOLD_MODE=$$mode HOLD_DB=$(abspath $(HOLD_DB)) HOLD_SDC=$(HOLD_SDC) HOLD_LIBS="$(KIT_FF_LIBS) $(MACRO_LIBS)" \
	    $(CHECKS_OPENROAD) scripts/check_hold_ff.tcl || status=1; \
	done; \
	exit $$status

# =============================================================================
# Clock trunk layers and M7 reservation
# =============================================================================
ROUTED_DB ?= $(CHECKS_FINAL_DB)

routing-layers:
	ROUTED_DB=$(abspath $(ROUTED_DB)) $(CHECKS_OPENROAD) scripts/check_routing_layers.tcl

# =============================================================================
# Clock skew, insertion delay and utilization
# =============================================================================
# CLOCK_SKEW_PCT and CLOCK_INSERTION_PS override the specification's limits
# for a test only.
CLOCK_DB ?= $(CHECKS_FINAL_DB)

clock-tree:
	@status=0; \
	for corner in SS_aged FF; do \
	  if [ $$corner = FF ]; then libs="$(KIT_FF_LIBS) $(MACRO_LIBS)"; else libs="$(AGED_LIBS) $(MACRO_LIBS)"; fi; \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_LIBS="$$libs" \
	  CLOCK_SKEW_PCT=$(CLOCK_SKEW_PCT) CLOCK_INSERTION_PS=$(CLOCK_INSERTION_PS) \
	    $(CHECKS_OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

# =============================================================================
# Clock transition
# =============================================================================
# Every cell pin of the clock networks in each mode and corner, against the
# specification's 75 ps on clocks. The first session extracts the parasitics
# that the others read. CLOCK_SLEW_LIMIT_PS overrides the limit for a test only.
CLOCK_SLEW_DB ?= $(CHECKS_FINAL_DB)
KIT_TT_LIBS   := $(subst _SS_,_TT_,$(KIT_SS_LIBS))

clock-slew:
	@status=0; \
	spef=$(abspath build/layout-checks/clock_slew/block.spef); \
	rm -f $$spef; \
	for corner in SS_aged TT FF; do \
	  case $$corner in \
	    SS_aged) libs="$(AGED_LIBS) $(MACRO_LIBS)" ;; \
	    TT)      libs="$(KIT_TT_LIBS) $(MACRO_LIBS)" ;; \
	    FF)      libs="$(KIT_FF_LIBS) $(MACRO_LIBS)" ;; \
	  esac; \
	  for mode in func shift capture; do \
	    CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_DB=$(abspath $(CLOCK_SLEW_DB)) \
	    CLOCK_SLEW_LIBS="$$libs" CLOCK_SLEW_SPEF=$$spef CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	      $(CHECKS_OPENROAD) scripts/check_clock_slew.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# An empty goal lets the including Makefile keep its own first target.
.DEFAULT_GOAL := $(checks_default_goal)
