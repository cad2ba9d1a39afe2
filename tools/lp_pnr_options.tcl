# ============================================================================
# lp_pnr_options.tcl  laypnr's own options for the low-power build
# ============================================================================
# Sourced by lp/settings.tcl when PNR_LP_OPTIONS names this file.

# Tree: laypnr spends skew on timing unless -max_skew bounds it. -no_timing
# builds it without regard to the data paths, which took the least clock
# power on final_lp (run lp_power_1).
set lp_cts_options [list -max_skew $clock_max_skew -no_timing]

# Power test: placement and repair price the power of the workload, played
# from a VCD of the design's ports. The setting ends with its session, so
# each stage sets it once its constraints are read.
if {[info commands set_power_test] ne "" && [info exists ::env(XPIC_PORT_VCD)]} {
    proc lp_power_test {args} {
        if {[info exists ::lp_power_test_set]} return
        set ::lp_power_test_set 1
        set_power_test -input_vcd $::env(XPIC_PORT_VCD) -scope xpic_tb/dut
    }
    trace add execution read_sdc leave lp_power_test
}
