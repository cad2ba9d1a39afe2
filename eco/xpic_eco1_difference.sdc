# ============================================================================
# xpic_eco1_difference.sdc  Clocks of the ECO 1 difference for synthesis
# ============================================================================

create_clock -name core_clk -period 12.8 [get_ports clk]
create_clock -name flush_clk -period 12.8 [get_ports flush_clk]
create_clock -name filter_clk_h -period 12.8 [get_ports filter_clk_h]
create_clock -name filter_clk_v -period 12.8 [get_ports filter_clk_v]
set_input_delay 6.0 -clock core_clk [get_ports {busy step* access_* flush restart ref_tap* integral_* filter_frequency_* frequency_*_old*}]

# The old D nets arrive late in the released layout, so their paths come first.
set_input_delay 11.0 -clock core_clk [get_ports {rdata_old* group_*_old* stored_*_old*}]
set_output_delay 0.5 -clock core_clk [get_ports {rdata_new* group_*_new* stored_*_new* frequency_*_new*}]
