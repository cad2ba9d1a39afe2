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
