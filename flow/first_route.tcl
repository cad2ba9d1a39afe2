# ============================================================================
# first_route.tcl  The route stage's first global route, for its report
# ============================================================================
# The route stage keeps its router's congestion report after repair only.
# This session repeats the stage's first global route on the clock-tree
# database, with the stage's settings, and writes nothing but its reports and
# a DEF of that database for finding the units of the nets.

source flow/settings.tcl
source flow/corners.tcl
read_db $cts_db

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]

set map_dir $build_dir/congestion
file mkdir $map_dir

source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_layout
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

# Capacity adjustments of the route stage
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

file delete $map_dir/first_route.rpt
tee -file $map_dir/first_route.log \
    [list global_route -congestion_report_file $map_dir/first_route.rpt -verbose]

# The router writes its report only where gcells are congested.
if {![file exists $map_dir/first_route.rpt]} {
    close [open $map_dir/first_route.rpt w]
}
write_def $map_dir/cts.def
