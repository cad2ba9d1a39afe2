# ============================================================================
# clock_leaf_slow.tcl  Planted slow leaf for the clock pin slew check
# ============================================================================
# The core_clk leaf net with the most register clock pins gets the kit's
# weakest clock buffer as its driver.

set planted {}
set most 0
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr counts $net
    if {[dict get $counts $net] > $most} {
        set most    [dict get $counts $net]
        set planted $net
    }
}
set driver [get_pins -of_objects [get_nets $planted] -filter "direction==output"]
replace_cell [get_cells -of_objects $driver] sky130_fd_sc_hd__clkbuf_1
puts "planted slow leaf on $planted, $most clock pins"
