# ============================================================================
# eco_wrong_clock_map.tcl  ECO 1 map with the flush copies on the wrong gate
# ============================================================================

# The start gains' flush copies are given the REF_TAP field's gate, as a
# register joined to the nearest leaf would be. The register check must stop.
source $::env(ECO_MAP_UNDER_TEST)
dict set eco_clock_cells flush_clk u_regs.u_gate_ref_tap.u_cell
