# -----------------------------------------------------------------------------
# hold_ff_func_uncertainty.sdc
# Functional constraints with a 300 ps hold uncertainty
# -----------------------------------------------------------------------------
# Deliberate bad input: the hold uncertainty is raised from 8 ps to 300 ps, so
# check_hold_ff.tcl must fail on the routed block
# (make hold-ff HOLD_MODES=func HOLD_SDC=tests/cases/hold_ff_func_uncertainty.sdc).

source [file join [file dirname [file normalize [info script]]] .. .. constraints func.sdc]

set_clock_uncertainty -hold 300 [get_clocks {clk hclk}]
