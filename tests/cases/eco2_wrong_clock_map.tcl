# ============================================================================
# eco2_wrong_clock_map.tcl  ECO 2 map with the pending counts gated
# ============================================================================

# The pending counts are given the phase loop's state gate, whose clock the
# phase register that they step takes. The register check must stop.
source $::env(ECO_MAP_UNDER_TEST)
dict set eco_clock_cells clk u_phase_h.u_state_gate.u_cell
