# ============================================================================
# xpic_eco2_difference.sdc  Clock of the ECO 2 difference for synthesis
# ============================================================================

create_clock -name core_clk -period 12.8 [get_ports clk]
set_input_delay 6.0 -clock core_clk [get_ports {busy step* access_* live_pilot_en commit_step reinitialize_* filter_commit_*}]

# The selected filter outcome and the read data arrive late in the layout.
set_input_delay 9.0 -clock core_clk [get_ports {phase_high_*_old* read_13_old}]
set_output_delay 2.0 -clock core_clk [get_ports {phase_high_*_new* read_13_new}]
