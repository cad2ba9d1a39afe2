# ============================================================================
# lp_pnr_options.tcl  laypnr's own options for the low-power tree stage
# ============================================================================
# Sourced by flow/lp_cts.tcl when PNR_LP_OPTIONS names this file.

# Tree: laypnr spends skew on timing unless -max_skew bounds it.
set lp_cts_options [list -max_skew $clock_max_skew]
