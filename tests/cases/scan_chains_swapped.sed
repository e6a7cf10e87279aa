# -----------------------------------------------------------------------------
# scan_chains_swapped.sed
# Chain list edit that swaps two neighbours
# -----------------------------------------------------------------------------
# Deliberate test bug: lines 2 and 3 of the chain list (positions 1 and 2 of
# chain 0) change places. The shift still passes, so scan_shift_sim.py must
# fail on the order trace:
#   make scan-sim SCAN_CHAINS_EDIT=tests/cases/scan_chains_swapped.sed

2{h;d}
3G
