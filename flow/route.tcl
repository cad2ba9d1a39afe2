# ============================================================================
# route.tcl  Global and detailed routing, antennas and fill of xpic
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
read_db $cts_db

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $route_report_dir $final_dir

source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_layout
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity kept back for the detailed router on each signal layer. They are
# set here and not before placement, where the placer would read them and
# inflate the cells. met5 carries power only.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

file delete $route_report_dir/congestion.rpt
tee -file $route_report_dir/global_route.log \
    [list global_route -congestion_report_file $route_report_dir/congestion.rpt -verbose]

# Overflow over the adjusted capacity (the congestion table's total) and gcell
# edges short of real tracks (the last round's count). Detailed routing starts
# only where no edge is short of tracks.
set file [open $route_report_dir/global_route.log]
set log  [read $file]
close $file
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log whole overflow]} {
    error "no congestion table in the global route's log"
}
set rounds [regexp -all -inline {(\d+) edges short of tracks} $log]
if {![llength $rounds]} {
    error "no overflow count in the global route's log"
}
set short_edges [lindex $rounds end]
if {$short_edges > 0} {
    error "global route leaves $short_edges gcell edges short of tracks"
}

# Repair on the global routes, rerouting what it changes. Setup is repaired
# on paths under 0.5 ns of slack only. A full repair sized up 6,400 cells on
# paths that met, for 1.2 points of utilization.
estimate_parasitics -global_routing
global_route -start_incremental
if {$route_repair_design} {
    repair_design
}
repair_timing -setup -skip_pin_swap -setup_margin 0.5 {*}$route_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Density and overflow by region
# ----------------------------------------------------------------------------

# The central column lies between the deskew and the codeword macros, the
# middle channel between the north and the south row of macros.
set core   [$block getCoreArea]
set west   [$core xMin]
set east   [$core xMax]
set south  [$core yMin]
set north  [$core yMax]
set column_west  $west
set column_east  $east
set channel_south $south
set channel_north $north
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == $west} {
        set column_west [expr {max($column_west, [$box xMax])}]
    } else {
        set column_east [expr {min($column_east, [$box xMin])}]
    }
    if {[$box yMin] == $south} {
        set channel_south [expr {max($channel_south, [$box yMax])}]
    } else {
        set channel_north [expr {min($channel_north, [$box yMin])}]
    }
}
set regions [dict create \
    central_column [list $column_west $south $column_east $north] \
    middle_channel [list $west $channel_south $east $channel_north]]

# Cell area (taps and end caps aside) over row area within a box
proc cell_density {block box} {
    lassign $box lx ly ux uy
    set rows 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set width  [expr {min($ux, [$row_box xMax]) - max($lx, [$row_box xMin])}]
        set height [expr {min($uy, [$row_box yMax]) - max($ly, [$row_box yMin])}]
        if {$width > 0 && $height > 0} {
            set rows [expr {$rows + double($width) * $height}]
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in [list $::tap_master $::endcap_master]} continue
        lassign [$inst getLocation] x y
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    expr {$rows > 0 ? 100 * $cells / $rows : 0}
}

# Congested gcells of the router's report within a box
proc congested_gcells {report box dbu} {
    lassign $box lx ly ux uy
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line whole x0 y0 x1 y1]} continue
        set x [expr {($x0 + $x1) / 2 * $dbu}]
        set y [expr {($y0 + $y1) / 2 * $dbu}]
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            incr count
        }
    }
    close $file
    return $count
}

# The router writes its report only where gcells are congested.
set congestion_report $route_report_dir/congestion.rpt
if {![file exists $congestion_report]} {
    close [open $congestion_report w]
}
set region_report [open $route_report_dir/regions.rpt w]
puts $region_report "Cell area in percent of row area, and gcells over the adjusted capacity after repair"
puts $region_report [format "%-16s %-34s %8s %10s" region "box (um)" "cells %" "congested"]
dict for {name box} $regions {
    set microns [lmap value $box {format %.0f [expr {$value / double($dbu)}]}]
    puts $region_report [format "%-16s %-34s %8.1f %10d" $name $microns \
        [cell_density $block $box] [congested_gcells $congestion_report $box $dbu]]
}
close $region_report

# ----------------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------------

# Diodes on the global routes, with a margin for the detailed routes, and a
# second pass of diodes for what the detailed routes still break.
repair_antennas $diode_master -diode_only -ratio_margin $antenna_margin
check_antennas -report_file $route_report_dir/antenna_global.rpt

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $route_report_dir/drc.rpt {*}$detailed_route_options

if {[check_antennas] > 0} {
    repair_antennas $diode_master -diode_only
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $route_report_dir/drc.rpt {*}$detailed_route_options
}

# Violations left by the router, from its report
set file [open $route_report_dir/drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antenna_violations [check_antennas -report_file $route_report_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement -verbose

# The DEF is written before any extraction, which would drop the router's
# patches.
write_db $final_db
write_def $final_def
write_verilog $final_netlist

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

# Every pin joined, the tie-offs of the deskew macros' unused port 1 too,
# which are reached from outside the core only. Nets of a single pin (unused
# macro outputs) need no wire. The codeword macros read on port 1, so only a
# port-1 input that a tie cell drives counts as a tie-off.
set routed [design_is_routed -verbose]
set tie_offs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] has no wire"
        }
        if {![regexp {^(clk1|csb1|addr1)} [[$iterm getMTerm] getName]]} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $tie_master} {
                incr tie_offs
            }
        }
    }
}

# Utilization as the plan defines it: standard cells less taps, end caps and
# fill, over the core less the macros
set core  [$block getCoreArea]
set free  [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set cells 0.0
set count 0
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set free [expr {$free - $area}]
    } elseif {[$master getName] ni [list $tap_master $endcap_master] && ![$master isFiller]} {
        set cells [expr {$cells + $area}]
        incr count
        if {[$master getName] eq $diode_master} {
            incr diodes
        }
    }
}

set summary [open $route_report_dir/summary.rpt w]
puts $summary "cells              $count"
puts $summary "diodes             $diodes"
puts $summary "utilization        [format %.1f [expr {100 * $cells / $free}]] %"
puts $summary "overflow_adjusted  $overflow"
puts $summary "short_edges        $short_edges"
puts $summary "router_violations  $router_violations"
puts $summary "antenna_violations $antenna_violations"
puts $summary "all_pins_routed    $routed"
puts $summary "port1_tie_pins     $tie_offs"
close $summary
report_wire_length -summary > $route_report_dir/wire_length.rpt

if {$router_violations > 0 || $antenna_violations > 0 || !$routed} {
    error "routing left $router_violations violations, $antenna_violations antenna violations, all pins routed: $routed"
}
