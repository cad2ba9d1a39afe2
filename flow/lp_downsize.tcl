# ============================================================================
# lp_downsize.tcl  Downsized cells and hold repair on the routed database
# ============================================================================
# The routed start database, the sign-off's parasitics of its DEF and the
# stage's folder come from the environment (see flow/lp_downsize.mk). The
# sizes come from flow/lp_downsize_bound.tcl.

source flow/settings.tcl
if {[info exists ::env(XPIC_THREADS)]} {
    set thread_count $::env(XPIC_THREADS)
}
source flow/corners.tcl
source lp/downsize.tcl
source flow/lp_downsize_common.tcl

# The layout tool may take options of its own for the stage's hold repair;
# its make include names the file that sets them.
set downsize_hold_options {}
if {[info exists ::env(DOWNSIZE_OPTIONS)] && $::env(DOWNSIZE_OPTIONS) ne ""} {
    source $::env(DOWNSIZE_OPTIONS)
}

set start_db     $::env(XPIC_DOWNSIZE_START)
set parasitics   $::env(XPIC_DOWNSIZE_PARASITICS)
set downsize_dir $::env(XPIC_DOWNSIZE_DIR)
set sizes_file   $downsize_dir/sizes.txt
set out_db       $downsize_dir/$design.odb
set out_def      $downsize_dir/$design.def
set out_netlist  $downsize_dir/$design.v

read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_func

# Scan enable and test mode are left free, as in the route stage, so that
# hold repair sees the shift paths too.
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set db    [ord::get_db]

source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_layout
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental

# Hold is repaired on the sign-off's wires; the nets that change are
# estimated until they are routed.
read_signoff_parasitics $parasitics

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set resized [dict create]
set file [open $sizes_file]
while {[gets $file line] >= 0} {
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "downsized cell $name is not in $start_db"
    }
    if {[[$inst getMaster] getName] ne $old} {
        error "$name is [[$inst getMaster] getName] in $start_db, not $old"
    }
    if {[$db findMaster $new] eq "NULL"} {
        error "no master $new"
    }
    replace_cell [timer_cell $name] $new
    dict set resized $name [list $old $new]
}
close $file
puts "downsize: [dict size $resized] cells downsized"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The cells that downsizing keeps are kept by hold repair too, and freed
# again so that the written database carries no mark of it.
remove_fillers
set kept [kept_cells $block]
foreach inst $kept {
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin {*}$downsize_hold_options
foreach inst $kept {
    $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Only the given cells and the new ones may move: every other placed cell is
# locked while the legalizer runs.
proc legalize {movable} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && ![dict exists $movable [$inst getName]] \
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalize $resized

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# Cells by kind of change; every other cell must be where it was.
set hold_cells   {}
set other_sizes  {}
set moved        {}
set touched      [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend hold_cells $inst
        dict set touched $inst 1
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName] && ![dict exists $resized $name]} {
        lappend other_sizes $inst
        dict set touched $inst 1
    }
    if {[dict exists $resized $name]} {
        dict set touched $inst 1
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $inst
        dict set touched $inst 1
    }
}
set removed 0
dict for {name cell} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        puts "downsize: $name was removed"
        incr removed
    }
}
if {$removed > 0} {
    error "hold repair removed $removed cells"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# A resized cell's pins lie elsewhere in the new master, so every net of a
# resized, new or moved cell is torn up and routed again.
set rerouted [dict create]
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
proc route_cells {cells} {
    set nets [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            dict set nets $net 1
            dict set ::rerouted $net 1
        }
    }
    dict for {net flag} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -output_drc $::downsize_dir/drc.rpt {*}$::detailed_route_options
}

route_cells [dict keys $touched]

# ----------------------------------------------------------------------------
# Bounds on the routed wires
# ----------------------------------------------------------------------------

# Each downsized driver is timed again on the flow's extraction of its new
# wires and goes back to its old master where it leaves less than the
# guards inside the bounds; those cells are placed and routed again.
set load_ceiling [expr {$downsize_load_share - $downsize_load_guard}]
set slew_ceiling [expr {$downsize_slew_limit - $downsize_slew_guard}]
set restored [dict create]
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $rcx_rules(slow)
    write_spef $downsize_dir/slow.spef
    read_spef -corner slow $downsize_dir/slow.spef
    set over {}
    dict for {name sizes} $resized {
        foreach figure [driver_figures [timer_cell $name]] {
            lassign $figure pin load limit slew slack
            if {$load > $load_ceiling * $limit || $slew > $slew_ceiling} {
                lappend over $name
                puts "downsize: $pin drives [format %.1f $load] fF of [format %.1f $limit] at [format %.3f $slew] ns, size restored"
                break
            }
        }
    }
    puts "downsize: routed round $round, [llength $over] downsized drivers over a bound less its guard"
    if {![llength $over]} break
    global_route -start_incremental
    set cells {}
    foreach name $over {
        replace_cell [timer_cell $name] [lindex [dict get $resized $name] 0]
        dict unset resized $name
        dict set restored $name 1
        lappend cells [$block findInst $name]
    }
    legalize $restored
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
            lappend cells $inst
        }
    }
    route_cells $cells
}
if {[llength $over]} {
    error "downsized drivers still over a bound after three routed rounds"
}

if {[check_antennas] > 0} {
    repair_antennas $diode_master -diode_only
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $downsize_dir/drc.rpt {*}$detailed_route_options
}

set file [open $downsize_dir/drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antenna_violations [check_antennas -report_file $downsize_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $out_db
write_def $out_def
write_verilog $out_netlist

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set routed [design_is_routed -verbose]

set file [open $downsize_dir/hold_cells.txt w]
foreach inst $hold_cells {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
}
close $file
set file [open $downsize_dir/other_sizes.txt w]
foreach inst $other_sizes {
    puts $file [list [$inst getName] [lindex [dict get $start_cells [$inst getName]] 0] [[$inst getMaster] getName]]
}
close $file

set hold_area 0.0
foreach inst $hold_cells {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set file [open $downsize_dir/downsized.txt w]
dict for {name sizes} $resized {
    puts $file [list $name {*}$sizes]
}
close $file

set summary [open $downsize_dir/summary.rpt w]
puts $summary [format "%-22s %d" cells_downsized [dict size $resized]]
puts $summary [format "%-22s %d" sizes_restored [dict size $restored]]
puts $summary [format "%-22s %d" hold_cells [llength $hold_cells]]
puts $summary [format "%-22s %.1f" hold_cell_area_um2 $hold_area]
puts $summary [format "%-22s %d" other_cells_resized [llength $other_sizes]]
puts $summary [format "%-22s %d" cells_moved [llength $moved]]
puts $summary [format "%-22s %d" nets_rerouted [dict size $rerouted]]
puts $summary [format "%-22s %d" router_violations $router_violations]
puts $summary [format "%-22s %d" antenna_violations $antenna_violations]
puts $summary [format "%-22s %s" all_pins_routed $routed]
close $summary

if {$router_violations > 0 || $antenna_violations > 0 || !$routed} {
    error "downsizing left $router_violations violations, $antenna_violations antenna violations, all pins routed: $routed"
}
