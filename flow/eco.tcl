# ============================================================================
# eco.tcl  Functional ECO on a routed xpic database
# ============================================================================
# The start database, the difference's cells and register names and the map
# come from the environment (see flow/eco.mk).

source flow/settings.tcl
source flow/corners.tcl

set eco_start_db $::env(XPIC_ECO_START)

# A new clock gate drives its registers without a tree, so it is taken at
# the size that the tree builder gave the register file's gates.
set eco_clock_gate  sky130_fd_sc_hd__sdlclkp_4
set eco_hold_buffer sky130_fd_sc_hd__dlygate4sd3_1
set eco_clock_buffer sky130_fd_sc_hd__clkbuf_16
set eco_setup_margin 0.7
set eco_dir      $build_dir/eco
set eco_prefix   $::env(XPIC_ECO_NAME)
source $::env(XPIC_ECO_MAP)
source $eco_dir/cells.tcl
source $eco_dir/names.tcl

read_db $eco_start_db
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $final_dir $eco_dir

source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_layout

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# The database keeps a backslash ahead of each bracket of a name. Queries
# take plain names, and new cells and nets get the database's form.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc escaped {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

# Registers by their name without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" && [$inst findITerm D] eq "NULL"} continue
    dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the layout"
    }
    return [dict get $::registers $name]
}

# A pattern's only wildcard is *; brackets are part of the name.
proc cell_by_pattern {pattern} {
    set found {}
    set glob [string map {\[ \\[ \] \\]} $pattern]
    foreach inst [$::block getInsts] {
        if {[string match $glob [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] cells match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc reset_pin {inst} {
    foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc net_driver_box {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getBBox]
        }
    }
    error "net [$net getName] has no driver"
}

# Clock port behind a clock net, through buffers and gates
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

# ----------------------------------------------------------------------------
# Nets of the difference's ports
# ----------------------------------------------------------------------------

set port_nets [dict create]
dict for {port query} $eco_inputs {
    switch [lindex $query 0] {
        pin      { set net [pin_net [cell_by_pattern [lindex $query 1]] [lindex $query 2]] }
        register { set net [pin_net [register [lindex $query 1]] Q] }
        default  { error "unknown query $query" }
    }
    dict set port_nets $port $net
}

# The D pins taken over: the old net feeds the difference, a new net drives
# the pin.
set changed_nets {}
set old_d_nets   {}
foreach {old new name} $eco_d_pins {
    set inst  [register $name]
    set iterm [$inst findITerm D]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        error "$name has no D net"
    }
    dict set port_nets $old $net
    lappend old_d_nets $net
    set driven [odb::dbNet_create $block [escaped "${eco_prefix}_[string map {. _} $name]_d"]]
    $iterm disconnect
    $iterm connect $driven
    dict set port_nets $new $driven
    lappend changed_nets $net
}

# Every port bit of the difference must be joined
foreach port $netlist_ports {
    lassign $port name direction width
    set bits [expr {$width == 0 ? [list $name] : [lmap bit [lsearch -all [lrepeat $width x] x] {string cat $name "\[$bit\]"}]}]
    foreach bit $bits {
        if {![dict exists $port_nets $bit]} {
            error "difference port $bit has no net in the layout"
        }
    }
}

# ----------------------------------------------------------------------------
# Cells of the difference
# ----------------------------------------------------------------------------

set released [dict create]
foreach inst [$block getInsts] {
    dict set released $inst 1
}

# Registers become scan flops under their patched-RTL names, clock gates
# take their unit's name, and other cells the ECO's prefix. Register outputs
# are named after the register, other new nets after the ECO.
set new_cells {}
set new_nets  {}
proc new_net {name} {
    set name [escaped $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::new_nets $net
    }
    return $net
}

# Nets that a difference register drives take the register's design name.
set register_nets [dict create]
foreach cell $netlist_cells {
    lassign $cell name master_name pins
    if {![dict exists $eco_register_names $name]} continue
    foreach {pin net_name} $pins {
        if {$pin eq "Q"} {
            dict set register_nets $net_name [lindex [split [dict get $eco_register_names $name] \$] 0]
        }
    }
}

foreach cell $netlist_cells {
    lassign $cell name master_name pins
    set master_name [string trim $master_name]
    if {[dict exists $eco_register_names $name]} {
        set design_name [dict get $eco_register_names $name]
    } else {
        set design_name "${eco_prefix}_[string trim $name _]"
    }
    if {[regexp $flop_pattern $master_name whole prefix kind]} {
        set master_name $prefix$scan_prefix$kind
    }
    if {[string match *sdlclkp_* $master_name]} {
        set master_name $eco_clock_gate
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set design_name [escaped $design_name]
    if {[$block findInst $design_name] ne "NULL"} {
        error "cell $design_name exists already"
    }
    set inst [odb::dbInst_create $block $master $design_name]
    lappend new_cells $inst

    foreach {pin net_name} $pins {
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
        } elseif {[dict exists $register_nets $net_name]} {
            set net [new_net [dict get $register_nets $net_name]]
        } else {
            set net [new_net "${eco_prefix}_[string trim $net_name _]"]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master_name has no pin $pin"
        }
        $iterm connect $net
    }
}

# Every new net has exactly one driver.
foreach net $new_nets {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "new net [$net getName] has $drivers drivers"
    }
}

# Reset and scan enable from the nearest register of the same unit, which
# also draws the unit's new registers to it in placement
set anchor_cells {}
foreach {prefix pattern} $eco_anchors {
    set anchor [cell_by_pattern $pattern]
    lappend anchor_cells $prefix $anchor
    set reset  [reset_pin $anchor]
    if {$reset ne "NULL"} {
        set reset [$reset getNet]
    }
    set enable [pin_net $anchor SCE]
    foreach inst $new_cells {
        if {![string match $prefix* [plain [$inst getName]]]} continue
        set iterm [reset_pin $inst]
        if {$iterm ne "NULL"} {
            if {$reset eq "NULL"} {
                error "anchor [$anchor getName] has no reset for [$inst getName]"
            }
            $iterm disconnect
            $iterm connect $reset
            lappend changed_nets $reset
        }
        set iterm [$inst findITerm SCE]
        if {$iterm ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
            $iterm disconnect
            $iterm connect $enable
            lappend changed_nets $enable
        }
    }
}
foreach inst $new_cells {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCE] getNet] eq "NULL"} {
        error "scan flop [$inst getName] has no anchor for its scan enable"
    }
}

# ----------------------------------------------------------------------------
# Placement in the fill
# ----------------------------------------------------------------------------

# Each new cell goes where fill lies, as near as it can to the centre of the
# existing and already placed cells on its signal nets. Fill is removed only
# under the new cell; a fill cell that the new one covers in part leaves its
# uncovered sites to new fill cells.
set site_width 0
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

# Cells that need a free site beside them (npc.2 next to conb_1 and and2_0),
# by the edges of the released ones in each row
set padded_edges [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $npc_padded_masters} continue
    set box [$inst getBBox]
    dict lappend padded_edges [$box yMin] [$box xMin] [$box xMax]
}

set removed_fill {}
set added_fill   {}
set fill_count   0

proc fill_gap {y from to} {
    set pieces {}
    while {$from < $to} {
        foreach master $::fill_masters {
            if {$from + [$master getWidth] <= $to} break
        }
        set inst [odb::dbInst_create $::block $master "$::eco_prefix\_fill_[incr ::fill_count]"]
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

proc fill_edges {y} {
    set edges {}
    foreach item [dict get $::fills $y] {
        lappend edges [lindex $item 0] [lindex $item 1]
    }
    return $edges
}

# Cost of a place: distance to the target, and 10 um for each fill cell cut
# in part, which costs new fill cells.
proc best_place {width tx ty {padded 0}} {
    set best {}
    set best_cost 1e30
    set cut_penalty [expr {10.0 * $::dbu}]
    set rows [lmap y [dict keys $::fills] {list $y [expr {abs($y + $::row_height / 2.0 - $ty)}]}]
    foreach item [lsort -real -index 1 $rows] {
        lassign $item y dy
        if {$dy >= $best_cost} break
        set edges [fill_edges $y]
        foreach run [fill_runs $y] {
            lassign $run from to
            if {$to - $from < $width} continue
            set x [expr {round(($tx - $width / 2.0 - $from) / $::site_width) * $::site_width + $from}]
            set x [expr {max($from, min($x, $to - $width))}]
            set edges_here [expr {[dict exists $::padded_edges $y] ? [dict get $::padded_edges $y] : {}}]
            foreach candidate [list $x $from [expr {$to - $width}] [expr {$from + $::site_width}] [expr {$to - $width - $::site_width}]] {
                if {$candidate < $from || $candidate + $width > $to} continue
                if {$padded && ($candidate == $from || $candidate + $width == $to)} continue
                if {[lsearch -exact $edges_here $candidate] >= 0 || [lsearch -exact $edges_here [expr {$candidate + $width}]] >= 0} continue
                set cost [expr {$dy + abs($candidate + $width / 2.0 - $tx)}]
                if {[lsearch -exact $edges $candidate] < 0} { set cost [expr {$cost + $cut_penalty}] }
                if {[lsearch -exact $edges [expr {$candidate + $width}]] < 0} { set cost [expr {$cost + $cut_penalty}] }
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $candidate $y]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no fill run of [expr {$width / double($::dbu)}] um in the core"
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

# Centre of a cell's neighbours on signal nets of up to eight pins, since a
# wide net (a select, a gain bit) would pull every cell to its middle. A cell
# with neighbours on wide nets only takes their centre. Empty while a
# neighbour on a narrow net waits to be placed.
proc neighbour_centre {inst placed} {
    foreach wide {0 1} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set waiting 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B SET_B}} continue
            if {!$wide && [llength [$net getITerms]] > 8} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[lsearch -exact $::new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} {
                    set waiting 1
                    continue
                }
                set weight [expr {[$other isOutputSignal] || [$iterm isOutputSignal] ? 2 : 1}]
                if {[[$other getMTerm] getName] eq "D"} {
                    set weight 8
                }
                set box [$neighbour getBBox]
                set sum_x [expr {$sum_x + $weight * ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + $weight * ([$box yMin] + [$box yMax]) / 2.0}]
                incr count $weight
            }
        }
        foreach {prefix anchor} $::anchor_cells {
            if {$count > 0 && [string match $prefix* [plain [$inst getName]]]} {
                set box [$anchor getBBox]
                set sum_x [expr {$sum_x + 4 * ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + 4 * ([$box yMin] + [$box yMax]) / 2.0}]
                incr count 4
            }
        }
        if {$count > 0} {
            return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        if {$waiting} {
            return {}
        }
    }
    return {}
}

proc place_at {inst tx ty} {
    set width  [[$inst getMaster] getWidth]
    set padded [expr {[[$inst getMaster] getName] in $::npc_padded_masters}]
    lassign [best_place $width $tx $ty $padded] x y
    if {$padded} {
        dict lappend ::padded_edges $y $x [expr {$x + $width}]
    }
    take_fill $x $y $width
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::placed [$inst getName] [list $x $y $width]
}

set placed [dict create]
set waiting $new_cells
while {[llength $waiting]} {
    set next {}
    set progress 0
    foreach inst $waiting {
        set centre [neighbour_centre $inst $placed]
        if {$centre eq ""} {
            lappend next $inst
            continue
        }
        place_at $inst {*}$centre
        set progress 1
    }
    if {!$progress} {
        error "[llength $next] new cells have no placed neighbour"
    }
    set waiting $next
}

# ----------------------------------------------------------------------------
# Taps on buffered registers
# ----------------------------------------------------------------------------

# A new cell that reads a register takes the register's output where the
# released buffers carry it nearest, so that it loads no far branch of the
# register's net.
proc buffered_copies {net} {
    set copies [list $net]
    set queue  [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue   [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[lsearch -exact $::new_cells $inst] >= 0 || [$iterm isOutputSignal]} continue
            if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
            set output [pin_net $inst X]
            lappend copies $output
            lappend queue $output
        }
    }
    return $copies
}

set tapped 0
dict for {port query} $eco_inputs {
    if {[lindex $query 0] ne "register"} continue
    set net    [dict get $port_nets $port]
    set copies [buffered_copies $net]
    if {[llength $copies] < 2} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $new_cells $inst] < 0} continue
        set box  [$inst getBBox]
        set best $net
        set best_distance 1e30
        foreach copy $copies {
            set driver   [net_driver_box $copy]
            set distance [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $copy
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            lappend changed_nets $best
            incr tapped
        }
    }
}
puts "eco: $tapped inputs moved to nearer buffered copies"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A register on an existing gated clock joins the nearest leaf of that
# gate's tree, at most four new registers a leaf, so that the gate's output
# and each leaf keep close to their released load. The gate that the map
# names for the port must be the one behind the net.
proc clock_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set drives_flop 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[lsearch -exact $::new_cells $inst] >= 0} continue
            if {$pin eq "A" && [string match *clkbuf* [[$inst getMaster] getName]]} {
                lappend nets [pin_net $inst X]
            } elseif {$pin eq "CLK"} {
                set drives_flop 1
            }
        }
        if {$drives_flop} {
            lappend leaves $net
        }
    }
    return $leaves
}

# A port without a gate takes the core clock's tree, one new clock gate a
# leaf, so that no leaf of the released tree gains more than one load.
dict for {port gate_name} $eco_clock_cells {
    set port_net [dict get $port_nets $port]
    if {$gate_name eq ""} {
        if {[clock_port $port_net] ne "core_clk"} {
            error "clock port $port takes [$port_net getName], which is not on core_clk"
        }
        set leaves [clock_leaves [[$block findBTerm core_clk] getNet]]
    } else {
        set gate   [cell_by_pattern $gate_name]
        set leaves [clock_leaves [pin_net $gate GCLK]]
        if {[lsearch -exact $leaves $port_net] < 0 && $port_net ne [pin_net $gate GCLK]} {
            error "clock port $port takes [$port_net getName], which is not behind [$gate getName]"
        }
    }
    set clocked {}
    foreach inst $new_cells {
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] eq $port_net} {
            lappend clocked $inst
        }
    }
    # More than four new registers on a gate get a branch of their own, two
    # clock buffers deep like the released tree's leaves: one beside the gate,
    # so that its output gains a short stub only, and leaves at their centres.
    if {$gate_name ne "" && [llength $clocked] > 4} {
        set root   [odb::dbInst_create $block [$db findMaster $eco_clock_buffer] "${eco_prefix}_${port}_root"]
        set trunk  [odb::dbNet_create $block "${eco_prefix}_${port}_trunk"]
        [$root findITerm A] connect [pin_net $gate GCLK]
        [$root findITerm X] connect $trunk
        set box [$gate getBBox]
        lappend new_cells $root
        lappend new_nets $trunk
        place_at $root [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]

        # Leaf buffers of up to 13 registers each, taken west to east
        set located {}
        foreach inst $clocked {
            set box [$inst getBBox]
            lappend located [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        set located [lmap item [lsort -integer -index 1 $located] {lindex $item 0}]
        set groups [expr {([llength $located] + 12) / 13}]
        for {set group 0} {$group < $groups} {incr group} {
            set first  [expr {$group * [llength $located] / $groups}]
            set last   [expr {($group + 1) * [llength $located] / $groups - 1}]
            set buffer [odb::dbInst_create $block [$db findMaster $eco_clock_buffer] "${eco_prefix}_${port}_leaf_$group"]
            set branch [odb::dbNet_create $block "${eco_prefix}_${port}_$group"]
            [$buffer findITerm A] connect $trunk
            [$buffer findITerm X] connect $branch
            set sum_x 0.0
            set sum_y 0.0
            foreach inst [lrange $located $first $last] {
                [$inst findITerm CLK] disconnect
                [$inst findITerm CLK] connect $branch
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            set count [expr {$last - $first + 1}]
            lappend new_cells $buffer
            lappend new_nets $branch
            place_at $buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
        global_connect
        lappend changed_nets [pin_net $gate GCLK]
        puts "eco: [llength $clocked] registers on [$gate getName] take a branch of $groups leaves"
        continue
    }
    set per_leaf [expr {$gate_name eq "" ? 1 : 4}]
    set added [dict create]
    foreach inst $clocked {
        set iterm [$inst findITerm CLK]
        set box [$inst getBBox]
        set ranked {}
        foreach leaf $leaves {
            set driver [net_driver_box $leaf]
            lappend ranked [list $leaf [expr {abs([$driver xMin] - [$box xMin]) + abs([$driver yMin] - [$box yMin])}]]
        }
        foreach item [lsort -integer -index 1 $ranked] {
            set leaf [lindex $item 0]
            if {![dict exists $added $leaf] || [dict get $added $leaf] < $per_leaf} break
        }
        dict incr added $leaf
        puts "eco: [$inst getName] clocked from leaf [$leaf getName]"
        $iterm disconnect
        $iterm connect $leaf
        lappend changed_nets $leaf
    }
}

# Each new clock gate drives its registers through a clock buffer at their
# centre, since the gate alone left a slew of 0.34 ns on them at
# tt_025C_1v80 against the limit of 0.15 ns (run eco1_signoff_1).
set clock_buffers {}
foreach inst $new_cells {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set net    [pin_net $inst GCLK]
    set buffer [insert_buffer -buffer_cell $eco_clock_buffer -net [get_nets [$net getName]] \
        -buffer_name ${eco_prefix}_clkbuf -net_name ${eco_prefix}_gclk]
    set buffer [$block findInst [get_full_name $buffer]]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[pin_net $buffer X] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    $buffer setPlacementStatus NONE
    lappend new_cells $buffer
    lappend clock_buffers $buffer
    place_at $buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    lappend changed_nets [pin_net $buffer A] [pin_net $buffer X]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A new flop joins the core chain of its nearest core-clock scan flop, just
# ahead of it.
set chain_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $new_cells $inst] >= 0} continue
    if {[[$inst findITerm SCD] getNet] eq "NULL"} continue
    if {[clock_port [pin_net $inst CLK]] ne "core_clk"} continue
    lappend chain_flops $inst
}

set stitched 0
foreach inst $new_cells {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    set best ""
    set best_distance 1e30
    foreach flop $chain_flops {
        set other [$flop getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $flop
        }
    }
    if {[clock_port [pin_net $best CLK]] ne "core_clk"} {
        error "nearest scan flop [$best getName] of [$inst getName] is not on core_clk"
    }
    if {[clock_port [pin_net $inst CLK]] ne "core_clk"} {
        error "new flop [$inst getName] is not on core_clk"
    }
    set scan_in [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    [$best findITerm SCD] connect [pin_net $inst Q]
    lappend changed_nets $scan_in
    incr stitched
}

# ----------------------------------------------------------------------------
# Design rules and setup on new and changed nets
# ----------------------------------------------------------------------------

# Every released cell and every net that the ECO did not touch is held, so
# that repair sizes, buffers and rebuilds only new cells on new and changed
# nets. What repair then adds, resizes or removes is placed in fill, or its
# sites filled again, like the rest.
source $platform_dir/setRC.tcl
set repair_cells 0

# Later passes see the wires of the cells that the pass before placed in
# fill, which can stand further from their loads than repair chose. The map
# sets the number of passes (one unless it says otherwise).
set repair_passes [expr {[info exists eco_repair_passes] ? $eco_repair_passes : 1}]
for {set repair_pass 0} {$repair_pass < $repair_passes} {incr repair_pass} {
    estimate_parasitics -placement


    set touched_names [dict create]
    foreach net [concat $changed_nets $new_nets [dict values $port_nets]] {
        dict set touched_names [$net getName] 1
    }
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets [dict keys $touched_names]]

    set nets_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getName] 1
    }

    # Released cells and fill are locked, since repair legalizes what it
    # changes and would otherwise shift them.
    set status [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $released $inst] || [[$inst getMaster] isFiller]} {
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    repair_design
    if {$repair_pass == 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_placing_again -skip_cell_moves
    }
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]

    # New cells after repair, and the nets that they and the ECO touch
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $released $inst] && ![[$inst getMaster] isFiller]} {
            lappend new_cells $inst
        }
    }
    set changed_nets {}
    foreach name [dict keys $touched_names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend changed_nets $net
        }
    }
    set new_nets {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[dict exists $nets_before [$net getName]] && ![dict exists $touched_names [$net getName]]} {
                error "repair put [$inst getName] on [$net getName], which the ECO did not touch"
            }
            lappend changed_nets $net
        }
    }
    set port_nets [dict create]

    # Sites of removed or resized cells go back to fill, and those cells and the
    # cells that repair added are placed again.
    set to_place {}
    dict for {name place} $placed {
        lassign $place x y width
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getWidth] == $width && [$inst getLocation] eq [list $x $y]} continue
        set pieces [fill_gap $y $x [expr {$x + $width}]]
        dict set fills $y [lsort -integer -index 0 [concat [dict get $fills $y] $pieces]]
        dict unset placed $name
        if {$inst ne "NULL"} {
            lappend to_place $inst
        }
    }
    foreach inst $new_cells {
        if {![dict exists $placed [$inst getName]] && [lsearch -exact $to_place $inst] < 0} {
            lappend to_place $inst
            incr repair_cells
        }
    }
    foreach inst $to_place {
        set box [$inst getBBox]
        $inst setPlacementStatus NONE
        place_at $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
}
puts "eco: repair added $repair_cells cells and placed [llength $to_place] again"
check_placement -verbose

# ----------------------------------------------------------------------------
# Hold on new and changed nets
# ----------------------------------------------------------------------------

# Each data pin of a new flop, and each scan input that the chains now take
# from a new flop, gets delay cells ahead of it until it holds the flow's
# margin on the placement's wire estimate. Nothing else is repaired.
source $platform_dir/setRC.tcl
set hold_pins {}
foreach inst $new_cells {
    foreach pin {D SCD GATE} {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend hold_pins "[$inst getName]/$pin"
        }
    }
}
set scan_nets $changed_nets
foreach inst $new_cells {
    set q [$inst findITerm Q]
    if {$q ne "NULL"} {
        lappend scan_nets [$q getNet]
    }
}
foreach net [lsort -unique $scan_nets] {
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/SCD"
        if {[[$iterm getMTerm] getName] eq "SCD" && [lsearch -exact $hold_pins $name] < 0} {
            lappend hold_pins $name
        }
    }
}
set hold_buffers {}
for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set short {}
    foreach name $hold_pins {
        set slack [get_property [get_pins $name] slack_min]
        if {$slack < $hold_margin} {
            lappend short $name
        }
    }
    if {![llength $short]} break
    foreach name $short {
        set pin    [get_pins $name]
        set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
            -buffer_name ${eco_prefix}_hold -net_name ${eco_prefix}_hold]
        set inst [$block findInst [get_full_name $buffer]]
        lappend new_cells $inst
        lappend hold_buffers $inst
        set box [[$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]] getBBox]
        place_at $inst [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend changed_nets [$iterm getNet]
            }
        }
    }
}
foreach name $hold_pins {
    set slack [get_property [get_pins $name] slack_min]
    if {$slack < $hold_margin} {
        puts "eco: $name holds [format %.3f $slack] ns after repair"
    }
}

global_connect

# ----------------------------------------------------------------------------
# Routing of new and changed nets
# ----------------------------------------------------------------------------

set routed_nets [dict create]
foreach net [concat $changed_nets $new_nets [dict values $port_nets]] {
    dict set routed_nets $net 1
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set routed_nets $net 1
        }
    }
}
foreach net [dict keys $routed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -through [get_cells [lmap inst $new_cells {$inst getName}]] \
    -group_path_count 5 -format full_clock_expanded > $eco_dir/setup_global.rpt
report_checks -path_delay min -through [get_cells [lmap inst $new_cells {$inst getName}]] \
    -group_path_count 5 -format full_clock_expanded > $eco_dir/hold_global.rpt

write_db $eco_dir/global_route.odb

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_dir/drc.rpt {*}$detailed_route_options

set antenna_violations [check_antennas -report_file $eco_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Views and report
# ----------------------------------------------------------------------------

check_placement -verbose
write_db $final_db
write_def $final_def
write_verilog $final_netlist

set file [open $eco_dir/drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

set report [open $eco_dir/summary.rpt w]
puts $report [format "%-22s %d" cells_added [expr {[llength $new_cells] + [llength $added_fill]}]]
puts $report [format "%-22s %d" logic_cells_added [llength $new_cells]]
puts $report [format "%-22s %d" fill_cells_added [llength $added_fill]]
puts $report [format "%-22s %d" fill_cells_removed [llength $removed_fill]]
puts $report [format "%-22s %d" d_pins_taken_over [expr {[llength $eco_d_pins] / 3}]]
puts $report [format "%-22s %d" flops_stitched $stitched]
puts $report [format "%-22s %d" repair_cells $repair_cells]
puts $report [format "%-22s %d" hold_buffers [llength $hold_buffers]]
puts $report [format "%-22s %d" nets_routed [dict size $routed_nets]]
puts $report [format "%-22s %d" router_violations $router_violations]
puts $report [format "%-22s %d" antenna_violations $antenna_violations]
close $report

set file [open $eco_dir/removed_fill.txt w]
puts $file [join [lsort $removed_fill] \n]
close $file
