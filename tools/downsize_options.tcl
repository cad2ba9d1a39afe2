# ============================================================================
# downsize_options.tcl  laypnr's own options for the downsizing stage
# ============================================================================
# Sourced by flow/lp_downsize.tcl when DOWNSIZE_OPTIONS names this file.

# Hold repair pads the ends under the margin alone. Without the option
# laypnr also pads ends that meet the margin narrowly: on the final
# revision's routed layout it inserted 1,953 buffers for 14 ends under
# 0.10 ns, where 14 buffers served.
set downsize_hold_options {-hold_missed_only}
