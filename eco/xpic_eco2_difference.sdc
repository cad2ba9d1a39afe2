# ============================================================================
# xpic_eco2_difference.sdc  Clocks of the ECO 2 difference for synthesis
# ============================================================================

create_clock -name core_clk -period 12.8
set_input_delay 6.0 -clock core_clk [get_ports {address_zero}]

# The old D net arrives late in the spare build, so its path comes first.
set_input_delay 11.0 -clock core_clk [get_ports {rdata_old*}]
set_output_delay 0.5 -clock core_clk [get_ports {rdata_new*}]
