# ============================================================================
# settings.tcl  Stage settings of the low-power build final_lp
# ============================================================================
# Sourced at the end of flow/settings.tcl when XPIC_SETTINGS names this file.
# Everything not set here is the reference build's value.

source lp/reference.tcl
