# ============================================================================
# reference.tcl  Stage settings of the low-power reference build
# ============================================================================
# Sourced at the end of flow/settings.tcl when XPIC_SETTINGS names this file
# or lp/settings.tcl. The reference build runs the final revision's released
# flow and settings on the final ECO 2 RTL, with the spare cells of the next
# base layers placed between placement and the clock tree.

source final/settings.tcl

# ----------------------------------------------------------------------------
# Stage starts
# ----------------------------------------------------------------------------

# The tree starts from the spare stage's database, which the Makefile names
# for the tree stage only.
if {[info exists ::env(XPIC_CTS_START)]} {
    set place_db $::env(XPIC_CTS_START)
}
