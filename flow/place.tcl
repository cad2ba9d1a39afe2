# ============================================================================
# place.tcl  Placement, scan stitching and repair of xpic
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
read_db $scan_db
read_sdc $sdc_func

set block [ord::get_db_block]
file mkdir $report_dir

# Wire estimate: the platform's layer values, fitted to extraction, on the
# layers that carry most signal and clock wire.
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_layout

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Port that a clock pin's net comes from, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "cannot trace the clock through [$driver getName]"
        }
        set net [$input getNet]
    }
    error "clock net [$net getName] is too deep"
}

# A flop whose output feeds nothing but data pins of other flops, such as a
# synchronizer's first stage. A chain must not end on one, because the scan
# output would then read it as well.
proc feeds_only_flops {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "D" || [[$iterm getInst] findITerm SCD] eq "NULL"} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

# Order of one chain: north along the west half of its flops, south along
# the east half, so that both ends lie toward the scan pins on the south edge.
# Each half runs in bands of scan_band microns, alternately east and west.
proc serpentine {located north} {
    set band [expr {round($::scan_band * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach item $located {
        lassign $item inst x y
        set row [expr {$north ? $y / $band : -($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $along]
    }
    lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}
}

proc chain_order {flops} {
    set located {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set located [lsort -integer -index 1 $located]
    set half    [expr {[llength $located] / 2}]
    set order   [concat [serpentine [lrange $located 0 [expr {$half - 1}]] 1] \
                        [serpentine [lrange $located $half end] 0]]

    # Move the nearest suitable flop to the end. It must have an asynchronous
    # reset, so that the scan output is known as soon as the reset asserts in
    # functional mode.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        set inst [lindex $order $last]
        if {[feeds_only_flops $inst]} continue
        if {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"} break
    }
    if {$last < 0} {
        error "no flop of a chain has a reset and feeds more than flops"
    }
    set tail  [lindex $order $last]
    set order [lreplace $order $last $last]
    lappend order $tail
    return $order
}

# Stitch one chain from its scan input to its scan output. The scan output
# leaves the tie cell that held it low and takes the last flop's output net.
proc stitch {block chain order} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName].scan_q"]
        }
        set previous [$output getNet]
    }

    set old_net [$scan_out getNet]
    foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$tie getMaster] getName] ne $::tie_master} {
            error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    $scan_out disconnect
    $scan_out connect $previous
    odb::dbNet_destroy $old_net
}

set core_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match *sdfrtn* [[$inst getMaster] getName]] || [string match *sdfbbn* [[$inst getMaster] getName]]} {
        error "falling-edge flop [$inst getName] needs its own place in a chain"
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
        core_clk { lappend core_flops $inst }
        reg_clk  { lappend reg_flops $inst }
        default  { error "flop [$inst getName] is clocked from $port" }
    }
}

# Core chains: vertical strips of equal count, west to east
set located {}
foreach inst $core_flops {
    set box [$inst getBBox]
    lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set located [lsort -integer -index 1 $located]
set count   [llength $located]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    set flops [lmap item [lrange $located $first $last] {lindex $item 0}]
    stitch $block $chain [chain_order $flops]
    puts "scan chain $chain: [llength $flops] flops on core_clk"
}
stitch $block $reg_chain [chain_order $reg_flops]
puts "scan chain $reg_chain: [llength $reg_flops] flops on reg_clk"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The modes hold scan_en and test_mode constant, and repair leaves constant
# nets unbuffered. Both are freed here so that their ports get buffers and
# scan_en a buffer tree to every scan flop, and held again for the reports.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports

# Synthesis leaves one tie cell for each constant inside the core, whose wire
# reached 2,777 um and 0.78 ns of slew at ss on the final revision's tied
# registers (run reader_layout_1), so each load gets a tie cell beside it.
foreach port {LO HI} {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */$tie_master/$port] 0]
}
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_timing -setup

# Cells whose poly cut breaks the kit's npc.2 rule beside some neighbours
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set summary [open $report_dir/summary.rpt w]
puts $summary "corner         $slow_corner"
puts $summary "setup_wns_ns   [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns   [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns    [format %.3f [sta::worst_slack -min]]"

# Utilization as the plan defines it: standard cells less taps, end caps,
# fill and decap, over the core less the macros.
set core     [$block getCoreArea]
set free     [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set cells    0.0
set count    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set free [expr {$free - $area}]
    } elseif {[$master getName] ni [list $tap_master $endcap_master] && ![$master isFiller]} {
        set cells [expr {$cells + $area}]
        incr count
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts $summary "cells          $count"
puts $summary "cell_area_um2  [format %.0f [expr {$cells / $dbu2}]]"
puts $summary "free_area_um2  [format %.0f [expr {$free / $dbu2}]]"
puts $summary "utilization    [format %.1f [expr {100 * $cells / $free}]] %"
close $summary

# Density map: cell area over row area in bins of 100 um, taps and end caps
# left out
set core_x [$core xMin]
set core_y [$core yMin]
set bin    [expr {100 * [$block getDbUnitsPerMicron]}]
set xbins  [expr {int(ceil(double([$core xMax] - $core_x) / $bin))}]
set ybins  [expr {int(ceil(double([$core yMax] - $core_y) / $bin))}]
array set room {}
array set used {}
foreach row [$block getRows] {
    set box    [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set ykey   [expr {([$box yMin] - $core_y) / $bin}]
    set x      [$box xMin]
    while {$x < [$box xMax]} {
        set xkey [expr {($x - $core_x) / $bin}]
        set end  [expr {min([$box xMax], $core_x + ($xkey + 1) * $bin)}]
        set room($xkey,$ykey) [expr {[info exists room($xkey,$ykey)] ? $room($xkey,$ykey) : 0.0}]
        set room($xkey,$ykey) [expr {$room($xkey,$ykey) + double($end - $x) * $height}]
        set x $end
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getName] in [list $tap_master $endcap_master]} continue
    lassign [$inst getLocation] x y
    set key "[expr {($x - $core_x) / $bin}],[expr {($y - $core_y) / $bin}]"
    set used($key) [expr {[info exists used($key)] ? $used($key) : 0.0}]
    set used($key) [expr {$used($key) + double([$master getWidth]) * [$master getHeight]}]
}
set density [open $report_dir/density.rpt w]
puts $density "Cell area (taps and end caps aside) in percent of row area, bins of 100 um from the core's lower left, north at top; -- has no rows"
for {set y [expr {$ybins - 1}]} {$y >= 0} {incr y -1} {
    set line ""
    for {set x 0} {$x < $xbins} {incr x} {
        if {[info exists room($x,$y)] && $room($x,$y) > 0} {
            set share [expr {[info exists used($x,$y)] ? 100.0 * $used($x,$y) / $room($x,$y) : 0}]
            append line [format " %3.0f" $share]
        } else {
            append line "  --"
        }
    }
    puts $density $line
}
close $density

# Supply pins of the cells that repair added
global_connect

write_db $place_db
write_def $place_def
write_verilog $place_netlist
