# ============================================================================
# congestion_map.tcl  Global-route congestion map of the placed xpic
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $place_def

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set map_dir  $build_dir/congestion
file mkdir $map_dir [file dirname $::env(PICTURE)]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Layers and capacity adjustments as the route stage sets them. The map is
# drawn even where edges overflow, so congestion is allowed here.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_report_file $map_dir/congestion.rpt -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Heat map
# ----------------------------------------------------------------------------

# Usage over adjusted capacity per gcell, the larger of the two directions
set die [$block getDieArea]
set die_microns [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing GridX $gcell_pitch
gui::set_heatmap Routing GridY $gcell_pitch
gui::set_heatmap Routing ShowLegend 1
gui::dump_heatmap Routing $map_dir/routing_congestion.csv

# Gcells that the route stage's own router left over the adjusted capacity,
# from its reports: a cross where its first route overflowed
# (flow/first_route.tcl) and a ring where it still overflowed after repair
proc mark_gcells {report text} {
    if {![file exists $report]} {
        error "no congestion report of the route stage: $report"
    }
    set file [open $report]
    set marked 0
    while {[gets $file line] >= 0} {
        if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line whole x0 y0 x1 y1]} continue
        gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $text center white 22
        incr marked
    }
    close $file
    puts "gcells of $report marked: $marked"
}
mark_gcells $map_dir/first_route.rpt "x"
mark_gcells $route_report_dir/congestion.rpt "o"

save_image -area $die_microns -width 1600 $::env(PICTURE)

# ----------------------------------------------------------------------------
# Density along the central column
# ----------------------------------------------------------------------------

# The column lies between the deskew macros and the codeword macros. It is
# cut into windows of equal height from the core's south edge. Free area is
# the row area less taps and end caps.
set core   [$block getCoreArea]
set column_west [$core xMin]
set column_east [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set column_west [expr {max($column_west, [$box xMax])}]
    } else {
        set column_east [expr {min($column_east, [$box xMin])}]
    }
}
set windows 6
set window_height [expr {([$core yMax] - [$core yMin]) / double($windows)}]

proc overlap {box lx ly ux uy} {
    set width  [expr {min($ux, [$box xMax]) - max($lx, [$box xMin])}]
    set height [expr {min($uy, [$box yMax]) - max($ly, [$box yMin])}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

set rows  {}
foreach row [$block getRows] {
    lappend rows [$row getBBox]
}
set cells {}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] in [list $tap_master $endcap_master]} {
        lappend physical [$inst getBBox]
    } else {
        lappend cells [$inst getBBox]
    }
}

set report [open $map_dir/column_density.rpt w]
puts $report [format "Central column x %.2f to %.2f um, windows of %.2f um from the core's south edge" \
    [expr {$column_west / double($dbu)}] [expr {$column_east / double($dbu)}] [expr {$window_height / $dbu}]]
puts $report [format "%-8s %-18s %12s %12s %12s %8s %10s" window "y (um)" "rows um2" "free um2" "cells um2" "density" "with +8%"]
set dbu2 [expr {double($dbu) * $dbu}]
set totals {0.0 0.0 0.0}
for {set window 0} {$window <= $windows} {incr window} {
    if {$window < $windows} {
        set low  [expr {round([$core yMin] + $window * $window_height)}]
        set high [expr {round([$core yMin] + ($window + 1) * $window_height)}]
        set name [expr {$window + 1}]
    } else {
        set low  [$core yMin]
        set high [$core yMax]
        set name all
    }
    set row_area 0.0
    foreach box $rows {
        set row_area [expr {$row_area + [overlap $box $column_west $low $column_east $high]}]
    }
    set physical_area 0.0
    foreach box $physical {
        set physical_area [expr {$physical_area + [overlap $box $column_west $low $column_east $high]}]
    }
    set cell_area 0.0
    foreach box $cells {
        set cell_area [expr {$cell_area + [overlap $box $column_west $low $column_east $high]}]
    }
    set free [expr {$row_area - $physical_area}]
    set density [expr {$free > 0 ? 100 * $cell_area / $free : 0}]
    puts $report [format "%-8s %-18s %12.0f %12.0f %12.0f %7.1f%% %9.1f%%" $name \
        [format "%.0f-%.0f" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]] \
        [expr {$row_area / $dbu2}] [expr {$free / $dbu2}] [expr {$cell_area / $dbu2}] \
        $density [expr {1.08 * $density}]]
}
close $report
