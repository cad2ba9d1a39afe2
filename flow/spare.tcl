# ============================================================================
# spare.tcl  Spare cells in free sites of a routed xpic database
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl

read_db $::env(XPIC_SPARE_START)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set spare_dir $build_dir/spare
file mkdir $final_dir $spare_dir

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------

# Rows of cluster, name, master, kind, x, y, area and anchor register; the
# list's own header and comment lines are skipped.
set clusters [dict create]
set file [open $::env(XPIC_SPARE_LIST)]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match cluster,* $line]} continue
    lassign [split $line ,] cluster name master kind x y area anchor
    if {[$db findMaster $master] eq "NULL"} {
        error "no master $master for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "cell $name exists already"
    }
    dict lappend clusters $cluster [list $name $master $kind $x $y $anchor]
}
close $file

# The database keeps a backslash ahead of each bracket of a name.
proc escaped {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Spares go only where fill lies. Taps and end caps stay, and fill is
# removed only under a spare; a fill cell that a spare covers in part
# leaves its uncovered sites to new fill cells.
set row_orient [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}

set fills [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $fills] {
    dict set fills $y [lsort -integer -index 0 [dict get $fills $y]]
}
set fill_masters [lmap name $filler_masters {$db findMaster $name}]

# Edges of the cells that need a free site beside them (npc.2)
set padded_edges [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $npc_padded_masters} continue
    set box [$inst getBBox]
    dict lappend padded_edges [$box yMin] [$box xMin] [$box xMax]
}

# Met1 of the routed nets over each row. A spare goes where no such wire
# lies over it, since the other nets' wires are held (below) and a pin under
# one has no way in.
set met1 [[$db getTech] findLayer met1]
set core_y [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 0]
set core_x [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 0}]] 0]
set covered [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $met1} continue
        set first [expr {([$shape yMin] - $core_y) / $row_height}]
        set last  [expr {([$shape yMax] - 1 - $core_y) / $row_height}]
        for {set row $first} {$row <= $last} {incr row} {
            dict lappend covered [expr {$core_y + $row * $row_height}] [list [$shape xMin] [$shape xMax]]
        }
    }
}
dict for {y spans} $covered {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {[llength $merged] && $from <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
        } else {
            lappend merged [list $from $to]
        }
    }
    dict set covered $y $merged
}

set removed_fill {}
set added_fill   {}

proc fill_gap {y from to} {
    set pieces {}
    while {$from < $to} {
        foreach master $::fill_masters {
            if {$from + [$master getWidth] <= $to} break
        }
        set inst [odb::dbInst_create $::block $master "spare_fill_[llength $::added_fill]"]
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation $from $y
        $inst setPlacementStatus PLACED
        lappend ::added_fill $inst
        lappend pieces [list $from [expr {$from + [$master getWidth]}] $inst]
        set from [expr {$from + [$master getWidth]}]
    }
    return $pieces
}

# Runs of abutting fill in one row
proc fill_runs {y} {
    set runs {}
    set start -1
    set end -1
    foreach item [dict get $::fills $y] {
        lassign $item from to
        if {$from == $end} {
            set end $to
        } else {
            if {$start >= 0} { lappend runs [list $start $end] }
            set start $from
            set end $to
        }
    }
    if {$start >= 0} { lappend runs [list $start $end] }
    return $runs
}

# Fill runs less the spans under met1 wire, on the site grid
proc clear_runs {y} {
    set spans [expr {[dict exists $::covered $y] ? [dict get $::covered $y] : {}}]
    set clear {}
    foreach run [fill_runs $y] {
        lassign $run from to
        foreach span $spans {
            lassign $span left right
            if {$right <= $from || $left >= $to} continue
            if {$left > $from} {
                lappend clear [list $from [expr {$::core_x + ($left - $::core_x) / $::site_width * $::site_width}]]
            }
            set from [expr {$::core_x + ($right - $::core_x + $::site_width - 1) / $::site_width * $::site_width}]
        }
        if {$from < $to} {
            lappend clear [list $from $to]
        }
    }
    return $clear
}

# Nearest free place to a point. A padded cell keeps one fill site on each
# side and no edge on a padded neighbour's.
proc free_place {width tx ty padded} {
    set best {}
    set best_cost 1e30
    set rows [lmap y [dict keys $::fills] {list $y [expr {abs($y + $::row_height / 2.0 - $ty)}]}]
    foreach item [lsort -real -index 1 $rows] {
        lassign $item y dy
        if {$dy >= $best_cost} break
        set edges [expr {[dict exists $::padded_edges $y] ? [dict get $::padded_edges $y] : {}}]
        foreach run [clear_runs $y] {
            lassign $run from to
            if {$padded} {
                set from [expr {$from + $::site_width}]
                set to   [expr {$to - $::site_width}]
            }
            if {$to - $from < $width} continue
            set x [expr {round(($tx - $width / 2.0 - $from) / $::site_width) * $::site_width + $from}]
            foreach candidate [list [expr {max($from, min($x, $to - $width))}] $from [expr {$to - $width}]] {
                if {$candidate in $edges || $candidate + $width in $edges} continue
                set cost [expr {$dy + abs($candidate + $width / 2.0 - $tx)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $candidate $y]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no free run of [expr {$width / double($::dbu)}] um in the core"
    }
    return $best
}

proc take_fill {x y width} {
    set kept {}
    set pieces {}
    foreach item [dict get $::fills $y] {
        lassign $item from to inst
        if {$to <= $x || $from >= $x + $width} {
            lappend kept $item
            continue
        }
        lappend ::removed_fill [$inst getName]
        odb::dbInst_destroy $inst
        if {$from < $x} {
            set pieces [concat $pieces [fill_gap $y $from $x]]
        }
        if {$to > $x + $width} {
            set pieces [concat $pieces [fill_gap $y [expr {$x + $width}] $to]]
        }
    }
    dict set ::fills $y [lsort -integer -index 0 [concat $kept $pieces]]
}

proc place_near {inst tx ty} {
    set width  [[$inst getMaster] getWidth]
    set padded [expr {[[$inst getMaster] getName] in $::npc_padded_masters}]
    lassign [free_place $width $tx $ty $padded] x y
    if {$padded} {
        dict lappend ::padded_edges $y $x [expr {$x + $width}]
    }
    take_fill $x $y $width
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Each cluster's tie cell goes to the cluster's point, or beside its anchor
# register, and the spares gather round the tie cell, reserved gates first.
# Every input takes the tie's low net but a reset, which takes the high one,
# so that a spare flop holds its reset off and stays off the clock tree.
# Outputs stay open.
set tie_nets   {}
set spares     {}
set by_kind    [dict create]
foreach cluster [dict keys $clusters] {
    set rows [dict get $clusters $cluster]
    set tie_row [lsearch -inline -index 2 $rows tie]
    if {$tie_row eq ""} {
        error "cluster $cluster has no tie cell"
    }
    lassign $tie_row tie_name tie_master kind x y anchor
    set point [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
    if {$anchor ne ""} {
        set register [$block findInst [escaped $anchor]]
        if {$register eq "NULL"} {
            error "no anchor register $anchor for $cluster"
        }
        set point [centre $register]
    }

    set tie [odb::dbInst_create $block [$db findMaster $tie_master] $tie_name]
    place_near $tie {*}$point
    set low [odb::dbNet_create $block ${cluster}_lo]
    [$tie findITerm LO] connect $low
    lappend tie_nets $low
    set high "NULL"

    set ordered [concat [lsearch -all -inline -index 2 $rows reserved] \
        [lsearch -all -inline -not -index 2 [lsearch -all -inline -not -index 2 $rows reserved] tie]]
    foreach row $ordered {
        lassign $row name master kind
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        place_near $inst {*}[expr {$kind eq "reserved" ? $point : [centre $tie]}]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$mterm getName]
            if {$pin in {RESET_B SET_B}} {
                if {$high eq "NULL"} {
                    set high [odb::dbNet_create $block ${cluster}_hi]
                    [$tie findITerm HI] connect $high
                    lappend tie_nets $high
                }
                [$inst findITerm $pin] connect $high
            } else {
                [$inst findITerm $pin] connect $low
            }
        }
        lappend spares $inst
        dict incr by_kind $kind
    }
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the tie nets
# ----------------------------------------------------------------------------

# Every other net is held as routed: its wire is recorded and marked fixed,
# and dont_touch keeps the antenna cure off it. The router then reaches the
# spares' pins round those wires, which the placement above left clear.
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return [list [$wire getLength] [$wire length]]
}

set tie_names [lmap net $tie_nets {$net getName}]
set held [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $tie_names || [$net getWire] eq "NULL"} continue
    dict set held [$net getName] [list [$net getWireType] [wire_shape $net]]
    $net setWireType FIXED
}
set_dont_touch [get_nets [dict keys $held]]

tee -file $spare_dir/global_route.log [list global_route -end_incremental -verbose]
set file [open $spare_dir/global_route.log]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [read $file] whole overflow]} {
    error "no congestion table in the global route's log"
}
close $file

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $spare_dir/drc.rpt {*}$detailed_route_options

set antenna_violations [check_antennas -report_file $spare_dir/antenna.rpt]

# Held nets get their wire type back, and any change of their wire is
# counted.
unset_dont_touch [get_nets [dict keys $held]]
set rerouted {}
dict for {name before} $held {
    lassign $before type shape
    set net [$block findNet $name]
    $net setWireType $type
    if {[wire_shape $net] ne $shape} {
        lappend rerouted $name
    }
}
set unrouted {}
foreach net $tie_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "tie nets without wire: [join $unrouted {, }]"
}

# ----------------------------------------------------------------------------
# Views and report
# ----------------------------------------------------------------------------

check_placement -verbose
write_db $final_db
write_def $final_def
write_verilog $final_netlist

set file [open $spare_dir/drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

set report [open $spare_dir/summary.rpt w]
puts $report [format "%-22s %d" cells_added [expr {[llength $spares] + [dict size $clusters]}]]
puts $report [format "%-22s %d" spares_placed [llength $spares]]
foreach kind [lsort [dict keys $by_kind]] {
    puts $report [format "%-22s %d" "  $kind" [dict get $by_kind $kind]]
}
puts $report [format "%-22s %d" tie_cells [dict size $clusters]]
puts $report [format "%-22s %d" fill_cells_removed [llength $removed_fill]]
puts $report [format "%-22s %d" fill_cells_added [llength $added_fill]]
puts $report [format "%-22s %d" tie_nets_routed [llength $tie_nets]]
puts $report [format "%-22s %d" other_nets_rerouted [llength $rerouted]]
puts $report [format "%-22s %d" overflow $overflow]
puts $report [format "%-22s %d" router_violations $router_violations]
puts $report [format "%-22s %d" antenna_violations $antenna_violations]
close $report

set file [open $spare_dir/rerouted.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
