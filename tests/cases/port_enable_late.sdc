# ============================================================================
# port_enable_late.sdc  llr_ready arriving after its port window
# ============================================================================

set_input_delay {*}[at_mean_arrival core_clk] -max 12.0 [get_ports llr_ready]
