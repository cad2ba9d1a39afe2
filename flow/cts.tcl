# ============================================================================
# cts.tcl  Clock trees and timing repair of xpic at both corners
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
read_db $place_db
read_sdc $sdc_func

set block [ord::get_db_block]
file mkdir $cts_report_dir

source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_layout

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# core_clk from the west edge and reg_clk from the north edge. The SRAM clock
# pins are sinks of the register tree, each behind a leaf buffer of its own,
# so they are balanced with the registers rather than clocked early on a
# tree of their own.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_options


# Driver of a net, or NULL for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Registers in the clock tree below a net, through buffers and clock gates
proc registers_below {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            incr count
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [registers_below [$output getNet]]
            }
        }
    }
    return $count
}

# The net above each SRAM's leaf buffer must clock registers too, so that
# the SRAM and those registers share the tree down to its last stage.
foreach sram_pin [sram_clock_pins $block] {
    set leaf      [net_driver [$sram_pin getNet]]
    set parent    [[$leaf findITerm A] getNet]
    set registers [registers_below $parent]
    if {$registers == 0} {
        error "[iterm_name $sram_pin] hangs on [$parent getName], below which no register is clocked"
    }
    puts "[iterm_name $sram_pin] behind [$leaf getName] on [$parent getName], beside $registers registers"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival once the tree
# is built, so the constraints are read again. scan_en and test_mode are left
# free, so that the functional paths and the shift paths into the scan inputs
# are timed and repaired together.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]

# Logic cones keep the shape that synthesis gave them.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# SRAM clock delay
# ----------------------------------------------------------------------------

# Midpoint of the early and late rising core_clk arrival at a pin
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
        error "no rising core_clk arrival at $pin at the $corner corner"
    }
    expr {($early + $late) / 2}
}

# Routing took the clk0 pins of the codeword macros, on their outer faces,
# up to 0.07 ns earlier against the registers' mean than the placement
# estimate (run reader_layout_1). A pin more than half the skew bound early
# at the slow corner therefore gets a clock buffer of its own in front of it,
# placed at its leaf buffer, and a second one if it is still early.
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set delays 0
foreach sram_pin [sram_clock_pins $block] {
    set pin [iterm_name $sram_pin]
    for {set added 0} {$added < 2} {incr added} {
        estimate_parasitics -placement
        set offset [expr {[rise_arrival $pin slow] - [mean_clock_arrival core_clk slow]}]
        if {$offset >= -$clock_max_skew / 2} break
        set net    [$sram_pin getNet]
        set leaf   [net_driver $net]
        set name   sram_clock_delay_$delays
        set buffer [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $sram_pin disconnect
        $sram_pin connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [[$leaf getBBox] xMin] [[$leaf getBBox] yMin]
        $buffer setPlacementStatus PLACED
        puts [format "%s %+.3f ns at slow, behind %s" $pin $offset $name]
        incr delays
    }
}
puts "$delays SRAM clock delay buffers"

# Cells whose poly cut breaks the kit's npc.2 rule beside some neighbours
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db $cts_db

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set corners {slow fast}

foreach corner $corners {
    report_clock_skew -scenes $corner -digits 3 > $cts_report_dir/skew_$corner.rpt
    report_clock_latency -scenes $corner -digits 3 > $cts_report_dir/latency_$corner.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $cts_report_dir/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $cts_report_dir/hold_paths.rpt

set summary [open $cts_report_dir/summary.rpt w]
puts $summary "mode           func, scan_en and test_mode free"
foreach corner $corners {
    puts $summary [format "%-14s %.3f" setup_wns_$corner [sta::worst_slack -max -scene $corner]]
    puts $summary [format "%-14s %.3f" hold_wns_$corner  [sta::worst_slack -min -scene $corner]]
}
puts $summary [format "%-14s %.3f" setup_tns [sta::total_negative_slack -max]]
puts $summary [format "%-14s %.3f" hold_tns  [sta::total_negative_slack -min]]

# SRAM clock pins against the registers' mean arrival
set failures {}
foreach corner $corners {
    set mean [mean_clock_arrival core_clk $corner]
    puts $summary [format "%-14s %.3f" register_mean_$corner $mean]
    foreach sram_pin [sram_clock_pins $block] {
        set pin    [iterm_name $sram_pin]
        set offset [expr {[rise_arrival $pin $corner] - $mean}]
        puts $summary [format "sram_offset    %-6s %+.3f  %s" $corner $offset $pin]
        if {abs($offset) > $clock_max_skew} {
            lappend failures "$pin at $corner"
        }
    }
}
close $summary

if {[llength $failures]} {
    error "SRAM clock pins more than $clock_max_skew ns from the registers' mean: $failures"
}

# ----------------------------------------------------------------------------
# Shift mode hold
# ----------------------------------------------------------------------------

# The shift mode's own constraints replace the functional ones for a last
# report; the database is already written.
read_sdc -mode shift $sdc_shift
set shift [open $cts_report_dir/shift_hold.rpt w]
foreach corner $corners {
    puts $shift [format "%-14s %.3f" setup_wns_$corner [sta::worst_slack -max -scene $corner]]
    puts $shift [format "%-14s %.3f" hold_wns_$corner  [sta::worst_slack -min -scene $corner]]
}
close $shift
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 3 >> $cts_report_dir/shift_hold.rpt
