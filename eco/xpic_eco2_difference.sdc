# ============================================================================
# xpic_eco2_difference.sdc  Clock of the ECO 2 difference for synthesis
# ============================================================================

create_clock -name core_clk -period 12.8 [get_ports clk]
set_input_delay 6.0 -clock core_clk [get_ports {write_idle access_* address_* pilot_enable reinitialize commit_step_* filter_commit_*}]

# The loop filter's selected outcome and the read data arrive late in the
# layout, so their paths come first.
set_input_delay 9.0 -clock core_clk [get_ports {next_phase_*_old* rdata_old}]
set_output_delay 2.0 -clock core_clk [get_ports {next_phase_*_new* rdata_new}]
