# -----------------------------------------------------------------------------
# mutant106_counters_bad.sed
# Counter engine edit that breaks the merge guard
# -----------------------------------------------------------------------------
# Deliberate test bug: match_q is registered without the update valid, so a
# matched entry can stand without a merge. Applied to both copies by
# tests/formal/run_mutant106.sh rtl tests/cases/mutant106_counters_bad.sed,
# whose guard claims must then be refuted.
s/match_q        <= update_valid ? match_next : '0;/match_q        <= match_next;/
