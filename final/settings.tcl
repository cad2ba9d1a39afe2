# ============================================================================
# settings.tcl  Stage settings of the final revision
# ============================================================================
# Sourced at the end of flow/settings.tcl when XPIC_SETTINGS names this file.
# Everything not set here is the base revision's value.

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The final revision's added logic fills the base revision's outline to about
# 47.5% of the core less the macros.
set max_utilization   48.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The first routed layout left a weak o21ai_0 on a long net of phase loop V,
# 0.875 ns of slew against 0.75 ns at ss (run final_signoff). Placement
# repairs slew on placement wires only, so the final revision repairs it
# again on the global routes.
set route_repair_design 1
