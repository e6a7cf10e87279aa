# -----------------------------------------------------------------------------
# scan_out_tied_high.sed
# Top-level edit that ties scan_out[0] high
# -----------------------------------------------------------------------------
# Deliberate test bug: the RTL drives scan_out with 8'd1 before scan
# insertion. tests/scan/run_scan_tie.sh must report BENCH FAIL with it.

s/^  assign scan_out = 8'd0;$/  assign scan_out = 8'd1;/
