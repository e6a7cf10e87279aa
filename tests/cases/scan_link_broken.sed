# -----------------------------------------------------------------------------
# scan_link_broken.sed
# Netlist edit that breaks one scan link
# -----------------------------------------------------------------------------
# Deliberate test bug: the SI pin of the first scan flop in the netlist is
# moved to scan_en, which is held at 1 during shift. scan_shift_sim.py must
# fail on the chain that holds the flop:
#   make scan-sim SCAN_NETLIST_EDIT=tests/cases/scan_link_broken.sed

0,/\.SI(/s/\.SI([^)]*)/.SI(scan_en)/
