# ============================================================================
# settings.tcl  Stage settings of the low-power build final_lp
# ============================================================================
# Sourced at the end of flow/settings.tcl when XPIC_SETTINGS names this file.
# Everything not set here is the reference build's value.

source lp/reference.tcl

# The layout tool's own options for this build, among them the workload's
# power test that placement and repair price
if {[info exists ::env(PNR_LP_OPTIONS)]} {
    source $::env(PNR_LP_OPTIONS)
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set lp_clock_buffers  {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set lp_sram_gate      sky130_fd_sc_hd__sdlclkp_4
set lp_small_gate     sky130_fd_sc_hd__sdlclkp_1
set lp_leaf_gate      sky130_fd_sc_hd__sdlclkp_2
