# ============================================================================
# eco2.tcl  Metal-only ECO on the spare cells of a routed xpic database
# ============================================================================
# The start database, the difference's cells and register names and the map
# come from the environment (see flow/eco2.mk).

source flow/settings.tcl
source flow/corners.tcl

set eco_start_db $::env(XPIC_ECO_START)
set eco_dir      $build_dir/eco
set eco_prefix   $::env(XPIC_ECO_NAME)
source $::env(XPIC_ECO_MAP)
source $eco_dir/cells.tcl
source $eco_dir/names.tcl
source $eco_dir/functions.tcl

# Spare cells by name, and the nets of their clusters' tie cells
set spare_pattern {^spare_(c[0-9]+_[0-9]+|id_[a-z0-9_]+)$}
set tie_pattern   {^spare_c[0-9]+_(lo|hi)$}
set hold_spare    sky130_fd_sc_hd__dlygate4sd3_1
set diode_spare   sky130_fd_sc_hd__diode_2

# Spares that carry a net out of its cluster, strongest first, each with the
# distance in um by which it counts farther when a buffer is chosen. Only
# drivers of size 2 and up do: an a21o_1 used as a buffer left 0.8 ns slews,
# and a size-1 gate drove 97 fF on the base build of release 1.2.
set buffer_spares {
    sky130_fd_sc_hd__buf_4     0
    sky130_fd_sc_hd__clkbuf_4  0
    sky130_fd_sc_hd__buf_2     30
    sky130_fd_sc_hd__clkbuf_16 30
}
set buffer_step   180.0
set used_spares   [dict create]
set inserted      [dict create]

# A size-1 driver whose net reaches farther than this takes a strong buffer
# of its own cluster
set local_reach   60.0
set move_limit    60.0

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

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# The database keeps a backslash ahead of each bracket of a name. Queries
# take plain names, and new nets get the database's form.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc escaped {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# Registers by their name without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" && [$inst findITerm D] eq "NULL"} continue
    if {[regexp $spare_pattern [$inst getName]]} continue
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

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {inst point} {
    lassign [centre $inst] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock port behind a clock net, through buffers and gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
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

# Copies of a net through released buffers, the net itself first
proc buffered_copies {net} {
    set copies [list $net]
    set queue  [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue   [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [regexp $::spare_pattern [$inst getName]]} continue
            if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
            set output [pin_net $inst X]
            lappend copies $output
            lappend queue $output
        }
    }
    return $copies
}

# The copy with a released pin nearest the point, since a tap adds wire
# from the net's nearest pin rather than from its driver
proc nearest_copy {nets point} {
    set best [lindex $nets 0]
    set best_distance 1e30
    set copies [concat {*}[lmap net $nets {buffered_copies $net}]]
    set easy [lmap copy $copies {expr {[copy_slew $copy] <= $::tap_slew ? $copy : [continue]}}]
    if {[llength $easy]} {
        set copies $easy
    }
    foreach copy $copies {
        if {[net_driver $copy] eq ""} continue
        set pin [nearest_released_pin $copy $point]
        if {$pin eq ""} continue
        set length [distance [$pin getInst] $point]
        if {$length < $best_distance} {
            set best_distance $length
            set best $copy
        }
    }
    return $best
}

# A tap reroutes the whole released net, so a copy whose start slew leaves
# little room is taken only where no other carries the function
set tap_slew 0.45
set leaf_slew 0.18
proc copy_slew {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return 1e30
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [pin_name $iterm]]
            return [expr {max([get_property $pin actual_rise_transition_max], [get_property $pin actual_fall_transition_max])}]
        }
    }
    return 1e30
}

proc nearest_released_pin {net point} {
    set best ""
    set best_distance 1e30
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $::used_spares $inst] || [regexp $::spare_pattern [$inst getName]]} continue
        set length [distance $inst $point]
        if {$length < $best_distance} {
            set best_distance $length
            set best $iterm
        }
    }
    return $best
}

proc cluster_of {inst} {
    if {[regexp {^spare_(c[0-9]+)_} [$inst getName] whole cluster]} {
        return $cluster
    }
    return [$inst getName]
}

# Pins over their slew or load limit, with the worst slack of each
proc rule_violators {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set found [dict create]
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line whole pin slack]} {
            if {![dict exists $found $pin] || [dict get $found $pin] > $slack} {
                dict set found $pin $slack
            }
        }
    }
    close $handle
    return $found
}

# Leaves of a clock tree: nets below a root through clock buffers that
# drive register clock pins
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
            if {$pin eq "A" && [string match *clkbuf* [[$inst getMaster] getName]]} {
                lappend nets [pin_net $inst X]
            } elseif {$pin eq "CLK" && ![regexp $::spare_pattern [$inst getName]]} {
                set drives_flop 1
            }
        }
        if {$drives_flop} {
            lappend leaves $net
        }
    }
    return $leaves
}

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

# Every cell, fill included, with its master and place, for the check at the
# end that the ECO changed metal only
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Slew and load over their limits on the start layout's extracted wires,
# at the limit that repair aims at
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $rcx_rules($corner)
    write_spef $eco_dir/$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/$corner.spef
}
set_max_transition 0.70 [current_design]
set start_violators [rule_violators $eco_dir/design_rules_start.rpt]
set_max_transition 0.75 [current_design]

# Unused spares by master: outputs open, inputs on a tie net or open
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp $spare_pattern [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal] || ![regexp $tie_pattern [$net getName]]} {
            set used 1
        }
    }
    set master [[$inst getMaster] getName]
    if {!$used} {
        dict lappend spares $master $inst
    }
}
if {![dict size $spares]} {
    error "no unused spare cell in $eco_start_db"
}
set spares_before [dict create]
dict for {master list} $spares {
    dict set spares_before $master [llength $list]
}

# ----------------------------------------------------------------------------
# Nets of the difference's ports
# ----------------------------------------------------------------------------

set changed_nets [dict create]
set new_nets     [dict create]
proc changed {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::changed_nets $net 1
    }
}

# A function port may read any of the nets that compute its function
# (flow/function_nets.py); the nearest is taken when its cell is known.
set port_nets   [dict create]
set port_copies [dict create]
dict for {port query} $eco_inputs {
    switch [lindex $query 0] {
        pin      { set net [pin_net [cell_by_pattern [lindex $query 1]] [lindex $query 2]] }
        register { set net [pin_net [register [lindex $query 1]] Q] }
        function {
            set nets [lmap name [lindex [dict get $eco_function_nets $port] 0] {$block findNet [escaped $name]}]
            if {![llength $nets] || "NULL" in $nets} {
                error "no net of the layout computes the function of $port"
            }
            dict set port_copies $port $nets
            set net [lindex $nets 0]
        }
        default  { error "unknown query $query" }
    }
    dict set port_nets $port $net
}

# Nets taken over: every load of the net that computes the old port's
# function moves to a new net, which the new port drives.
set nets_taken 0
foreach {old new} $eco_net_takeovers {
    lassign [dict get $eco_takeover_nets $old] name polarity
    if {$polarity ne "true" && $old in $eco_true_takeovers} {
        error "$old is only found as its complement ($name)"
    }
    set net [$block findNet [escaped $name]]
    if {$net eq "NULL"} {
        error "no net $name for $old"
    }
    set driven [odb::dbNet_create $block [escaped "${eco_prefix}_$name"]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $driven
        }
    }
    dict set port_nets $old $net
    dict set port_nets $new $driven
    dict set new_nets $driven 1
    changed $net
    incr nets_taken
    puts "eco: loads of $name ($polarity polarity of $old) taken over"
}

# The D pins taken over: the old net feeds the difference, a new net drives
# the pin.
set d_pins_taken 0
foreach {old new name} $eco_d_pins {
    set inst  [register $name]
    set iterm [$inst findITerm D]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        error "$name has no D net"
    }
    dict set port_nets $old $net
    set driven [odb::dbNet_create $block [escaped "${eco_prefix}_[string map {. _} $name]_d"]]
    $iterm disconnect
    $iterm connect $driven
    dict set port_nets $new $driven
    dict set new_nets $driven 1
    changed $net
    incr d_pins_taken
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
# Spare of each difference cell
# ----------------------------------------------------------------------------

# A difference cell takes a spare of its own master, a flop the scan twin
# that the spares hold, and a clock gate any size of spare gate.
proc spare_master {master} {
    if {[dict exists $::spares $master]} {
        return $master
    }
    if {[regexp $::flop_pattern $master whole prefix kind] && [dict exists $::spares $prefix$::scan_prefix$kind]} {
        return $prefix$::scan_prefix$kind
    }
    if {[string match *sdlclkp_* $master]} {
        foreach candidate [dict keys $::spares] {
            if {[string match *sdlclkp_* $candidate]} {
                return $candidate
            }
        }
    }
    error "no spare of the kind of $master"
}

# Difference nets: the cells on each, and the released pins on each port net
# that place a cell (the driver it reads, the register whose D pin it drives)
set cell_master [dict create]
set cell_pins   [dict create]
set net_cells   [dict create]
foreach cell $netlist_cells {
    lassign $cell name master pins
    dict set cell_master $name [spare_master [string trim $master]]
    dict set cell_pins $name $pins
    foreach {pin net_name} $pins {
        dict lappend net_cells $net_name $name
    }
}

proc fixed_points {net_name} {
    if {![dict exists $::port_nets $net_name]} {
        return {}
    }
    set net [dict get $::port_nets $net_name]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "D"} {
            lappend points [centre [$iterm getInst]]
        }
    }
    return $points
}

# Each cell is placed by the geometry of its path, at an anchor: the adder
# bits of a net taken over beside that net's driver and loads, a cell that
# drives a register's D pin beside that register, a difference register at
# its home (eco_homes in the map), and any other cell at the anchor of the
# first register or output that it feeds. Long wires then run only between
# these groups, where chains of spare buffers carry them.
proc point_mean {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc output_pin {master pin} {
    set mterm [[$::db findMaster $master] findMTerm $pin]
    return [expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}]
}

set takeover_ports [dict create]
foreach {old new} $eco_net_takeovers {
    set points [list [centre [net_driver [dict get $port_nets $old]]]]
    foreach iterm [[dict get $port_nets $new] getITerms] {
        lappend points [centre [$iterm getInst]]
    }
    dict set takeover_ports $old [point_mean $points]
    dict set takeover_ports $new [point_mean $points]
}
foreach {old new name} $eco_d_pins {
    dict set takeover_ports $new [centre [register $name]]
}

set home_cells [dict create]
proc home {name} {
    set design [dict get $::eco_register_names $name]
    dict for {prefix cell} $::eco_homes {
        if {[string first $prefix $design] == 0} {
            if {[dict exists $::registers $cell]} {
                return [centre [register $cell]]
            }
            if {![dict exists $::home_cells $cell]} {
                dict set ::home_cells $cell [cell_by_pattern $cell]
            }
            return [centre [dict get $::home_cells $cell]]
        }
    }
    error "no home for the difference register $design"
}

set cell_loads [dict create]
foreach name [dict keys $cell_master] {
    foreach {pin net_name} [dict get $cell_pins $name] {
        if {![output_pin [dict get $cell_master $name] $pin]} {
            dict lappend cell_loads $net_name [list $name $pin]
        }
    }
}

proc anchor {name} {
    if {[dict exists $::eco_register_names $name]} {
        return [home $name]
    }
    foreach {pin net_name} [dict get $::cell_pins $name] {
        if {[dict exists $::takeover_ports $net_name]} {
            return [dict get $::takeover_ports $net_name]
        }
    }
    set front [list $name]
    set seen [dict create $name 1]
    while {[llength $front]} {
        set points {}
        set next {}
        foreach cell $front {
            foreach {pin net_name} [dict get $::cell_pins $cell] {
                if {![output_pin [dict get $::cell_master $cell] $pin]} continue
                if {[dict exists $::takeover_ports $net_name]} {
                    lappend points [dict get $::takeover_ports $net_name]
                }
                if {![dict exists $::cell_loads $net_name]} continue
                foreach load [dict get $::cell_loads $net_name] {
                    lassign $load other other_pin
                    if {[dict exists $::eco_register_names $other]} {
                        lappend points [home $other]
                    } elseif {![dict exists $seen $other]} {
                        dict set seen $other 1
                        lappend next $other
                    }
                }
            }
        }
        if {[llength $points]} {
            return [point_mean $points]
        }
        set front $next
    }
    error "difference cell $name feeds no register or output"
}

set anchors [dict create]
foreach name [dict keys $cell_master] {
    dict set anchors $name [anchor $name]
}
proc take_nearest {master point} {
    set best ""
    set best_distance 1e30
    foreach inst [dict get $::spares $master] {
        set length [distance $inst $point]
        if {$length < $best_distance} {
            set best_distance $length
            set best $inst
        }
    }
    if {$best eq ""} {
        error "no unused spare $master left"
    }
    set list [dict get $::spares $master]
    set index [lsearch -exact $list $best]
    dict set ::spares $master [lreplace $list $index $index]
    return $best
}

# The cell whose nearest free spare of its master is farthest ahead of its
# second nearest takes that spare first, so that a scarce master goes to
# the group that would lose most without it.
proc spare_distances {master point} {
    return [lsort -real [lmap inst [dict get $::spares $master] {distance $inst $point}]]
}

set assigned [dict create]
set waiting  [dict keys $cell_master]
while {[llength $waiting]} {
    set best_cell ""
    set best_regret -1.0
    foreach name $waiting {
        set lengths [spare_distances [dict get $cell_master $name] [dict get $anchors $name]]
        if {![llength $lengths]} {
            error "no unused spare [dict get $cell_master $name] left for $name"
        }
        set regret [expr {[llength $lengths] > 1 ? [lindex $lengths 1] - [lindex $lengths 0] : 1e12}]
        if {$regret > $best_regret} {
            set best_regret $regret
            set best_cell $name
        }
    }
    dict set assigned $best_cell [take_nearest [dict get $cell_master $best_cell] [dict get $anchors $best_cell]]
    set index [lsearch -exact $waiting $best_cell]
    set waiting [lreplace $waiting $index $index]
}
# The difference's wire, for the report: the sum over its nets of the half
# perimeter of the spares, the released pins that a net must reach and the
# nearest driver of a net that may be read from any buffered copy.
set wire_required   [dict create]
set wire_candidates [dict create]
dict for {net_name cells} $net_cells {
    if {![dict exists $port_nets $net_name] || [dict exists $eco_clock_cells $net_name]} continue
    set net [dict get $port_nets $net_name]
    set required {}
    set candidates {}
    if {[dict exists $new_nets $net]} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend required [centre [$iterm getInst]]
            }
        }
    } else {
        set nets [expr {[dict exists $port_copies $net_name] ? [dict get $port_copies $net_name] : [list $net]}]
        foreach copy [concat {*}[lmap one $nets {buffered_copies $one}]] {
            set driver [net_driver $copy]
            if {$driver ne ""} {
                lappend candidates [centre $driver]
            }
        }
    }
    dict set wire_required $net_name $required
    dict set wire_candidates $net_name $candidates
}

set wire_limit [expr {250.0 * $dbu}]
proc net_wire {net_name} {
    set points {}
    foreach cell [dict get $::net_cells $net_name] {
        lappend points [centre [dict get $::assigned $cell]]
    }
    if {[dict exists $::wire_required $net_name]} {
        set points [concat $points [dict get $::wire_required $net_name]]
        set candidates [dict get $::wire_candidates $net_name]
        if {[llength $candidates]} {
            set sum_x 0.0
            set sum_y 0.0
            foreach point $points {
                lassign $point x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
            set best ""
            set best_distance 1e30
            foreach point $candidates {
                lassign $point x y
                set length [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
                if {$length < $best_distance} {
                    set best_distance $length
                    set best $point
                }
            }
            lappend points $best
        }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return $length
}

proc cell_wire {names} {
    set nets [dict create]
    foreach name $names {
        foreach {pin net_name} [dict get $::cell_pins $name] {
            if {$pin in {CLK RESET_B SET_B SCE SCD}} continue
            dict set nets $net_name 1
        }
    }
    set sum 0.0
    foreach net_name [dict keys $nets] {
        set sum [expr {$sum + [net_wire $net_name]}]
    }
    return $sum
}

# Then each cell moves to an unused spare of its master, or swaps with a
# cell of its master, while that shortens the difference's wire. A cell
# keeps within home_radius of its anchor, or no farther than before, since
# shorter wire overall had taken the pending counts across to the other
# branch's loop.
set home_radius 400.0
proc stays_home {name inst before} {
    set anchor [dict get $::anchors $name]
    return [expr {[distance $inst $anchor] <= max($::home_radius * $::dbu, [distance $before $anchor])}]
}
for {set pass 0} {$pass < 8} {incr pass} {
    set gained 0
    foreach name [dict keys $assigned] {
        set master [dict get $cell_master $name]
        set here   [dict get $assigned $name]
        foreach other [dict keys $assigned] {
            if {$other eq $name || [dict get $cell_master $other] ne $master} continue
            set there  [dict get $assigned $other]
            if {![stays_home $name $there $here] || ![stays_home $other $here $there]} continue
            set before [cell_wire [list $name $other]]
            dict set assigned $name $there
            dict set assigned $other $here
            if {[cell_wire [list $name $other]] < $before - $dbu} {
                set here $there
                set gained 1
            } else {
                dict set assigned $name $here
                dict set assigned $other $there
            }
        }
        set free [dict get $spares $master]
        set best $here
        set best_wire [cell_wire [list $name]]
        foreach inst $free {
            if {![stays_home $name $inst $here]} continue
            dict set assigned $name $inst
            set wire [cell_wire [list $name]]
            if {$wire < $best_wire - $dbu} {
                set best_wire $wire
                set best $inst
            }
        }
        dict set assigned $name $best
        if {$best ne $here} {
            set index [lsearch -exact $free $best]
            dict set spares $master [lreplace $free $index $index $here]
            set gained 1
        }
    }
    if {!$gained} break
}

# ----------------------------------------------------------------------------
# Strong drivers by cluster
# ----------------------------------------------------------------------------

# The strong drivers of each cluster are counted before the difference is
# placed. Each size-1 cell whose net leaves its cluster then takes one of its
# own cluster's, the farthest-reaching net first; a cell whose cluster has
# none left moves to the nearest spare of its master, from its anchor, in a
# cluster that has one.
proc strong_left {cluster} {
    set found {}
    foreach master [dict keys $::buffer_spares] {
        if {![dict exists $::spares $master]} continue
        foreach inst [dict get $::spares $master] {
            if {[cluster_of $inst] eq $cluster} {
                lappend found $inst
            }
        }
    }
    return $found
}

set strong_before [dict create]
foreach master [dict keys $buffer_spares] {
    if {![dict exists $spares $master]} continue
    foreach inst [dict get $spares $master] {
        dict incr strong_before [cluster_of $inst]
    }
}
foreach name [dict keys $assigned] {
    dict incr strong_before [cluster_of [dict get $assigned $name]] 0
}

proc output_net_name {name} {
    foreach {pin net_name} [dict get $::cell_pins $name] {
        if {[output_pin [dict get $::cell_master $name] $pin]} {
            return $net_name
        }
    }
    return ""
}

proc net_reach {name inst} {
    set net_name [output_net_name $name]
    set reach 0.0
    if {$net_name eq ""} {
        return $reach
    }
    set points [expr {[dict exists $::wire_required $net_name] ? [dict get $::wire_required $net_name] : {}}]
    foreach cell [dict get $::net_cells $net_name] {
        if {$cell ne $name} {
            lappend points [centre [dict get $::assigned $cell]]
        }
    }
    foreach point $points {
        set reach [expr {max($reach, [distance $inst $point])}]
    }
    return $reach
}

# Flops and the step's cells stay where their anchors put them: the phase
# bits reach the step late in the loop's cycle.
proc movable {name} {
    if {[dict exists $::eco_register_names $name]} {
        return 0
    }
    foreach {pin net_name} [dict get $::cell_pins $name] {
        if {[dict exists $::takeover_ports $net_name]} {
            return 0
        }
    }
    return 1
}

proc size_one {master} {
    return [regexp {_[01]$} $master]
}

set needs {}
foreach name [dict keys $assigned] {
    if {![size_one [dict get $cell_master $name]]} continue
    set reach [net_reach $name [dict get $assigned $name]]
    if {$reach > $local_reach * $dbu} {
        lappend needs [list $name $reach]
    }
}
set reserved [dict create]
set moved_for_drivers 0
foreach item [lsort -real -decreasing -index 1 $needs] {
    lassign $item name reach
    set inst [dict get $assigned $name]
    set local [strong_left [cluster_of $inst]]
    if {![llength $local] && [movable $name]} {
        set master [dict get $cell_master $name]
        set anchor [dict get $anchors $name]
        set best ""
        set best_distance [expr {[distance $inst $anchor] + $move_limit * $dbu}]
        foreach other [dict get $spares $master] {
            if {![llength [strong_left [cluster_of $other]]]} continue
            set length [distance $other $anchor]
            if {$length < $best_distance} {
                set best_distance $length
                set best $other
            }
        }
        if {$best eq ""} {
            puts "eco: $name keeps [$inst getName], no strong driver left within [um [expr {$move_limit * $dbu}]] um farther"
            continue
        }
        set free [dict get $spares $master]
        set index [lsearch -exact $free $best]
        dict set spares $master [lreplace $free $index $index $inst]
        dict set assigned $name $best
        set inst $best
        set local [strong_left [cluster_of $inst]]
        incr moved_for_drivers
        puts "eco: $name moves to [$inst getName], whose cluster has a strong driver left"
    }
    if {![llength $local]} {
        puts "eco: $name keeps [$inst getName] with no strong driver of its cluster left"
        continue
    }
    set buffer [lindex [lsort -real -index 1 [lmap one $local {list $one [distance $one [centre $inst]]}]] 0 0]
    set master [[$buffer getMaster] getName]
    set list [dict get $spares $master]
    set index [lsearch -exact $list $buffer]
    dict set spares $master [lreplace $list $index $index]
    dict set reserved $inst $buffer
}
puts "eco: [dict size $reserved] size-1 drivers of long nets hold a strong driver of their cluster, $moved_for_drivers moved for one"

set difference_wire 0.0
set long_nets 0
set file [open $eco_dir/difference_nets.rpt w]
foreach net_name [dict keys $net_cells] {
    set wire [net_wire $net_name]
    puts $file [format "%-28s %8s  %s" $net_name [um $wire] [lmap cell [dict get $net_cells $net_name] {[dict get $assigned $cell] getName}]]
    set difference_wire [expr {$difference_wire + $wire}]
    if {$wire > $wire_limit} {
        incr long_nets
    }
}
close $file
puts "eco: difference wire [um $difference_wire] um, $long_nets nets over [um $wire_limit] um"

set assignment [open $eco_dir/assignment.rpt w]
puts $assignment [format "%-34s %-30s %-18s %8s" cell master spare distance_um]
set total_distance 0.0
set longest 0.0
foreach name [lsort [dict keys $assigned]] {
    set inst [dict get $assigned $name]
    set length [distance $inst [dict get $anchors $name]]
    set total_distance [expr {$total_distance + $length}]
    set longest [expr {max($longest, $length)}]
    set label [expr {[dict exists $eco_register_names $name] ? [dict get $eco_register_names $name] : $name}]
    puts $assignment [format "%-34s %-30s %-18s %8s" $label [dict get $cell_master $name] [$inst getName] [um $length]]
}
close $assignment
puts "eco: [dict size $assigned] difference cells on spares, mean [um [expr {$total_distance / max(1, [dict size $assigned])}]] um and at most [um $longest] um from their anchors"

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# Nets that a difference register drives take the register's design name,
# other new nets the ECO's prefix.
set register_nets [dict create]
foreach cell $netlist_cells {
    lassign $cell name master pins
    if {![dict exists $eco_register_names $name]} continue
    foreach {pin net_name} $pins {
        if {$pin eq "Q"} {
            dict set register_nets $net_name [lindex [split [dict get $eco_register_names $name] \$] 0]
        }
    }
}

proc new_net {name} {
    set name [escaped $name]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::new_nets $net 1
    }
    return $net
}

# Each pin leaves its tie net for the difference's net. A data input takes
# the nearest buffered copy of a released net; clocks are joined below.
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        changed $old
        $iterm disconnect
    }
    $iterm connect $net
    if {![dict exists $::new_nets $net]} {
        changed $net
    }
}

# A released net that a used spare must reach over distance is taken
# through a strong spare buffer beside one of its released pins, so that the
# released driver sees a short stub and the buffer drives the new wire.
# Every far load of a copy shares that copy's buffer.
set tap_reach  60.0
set tap_stub   80.0
set taps       [dict create]
set tap_count  0
proc tap {nets net inst} {
    set pin [nearest_released_pin $net [centre $inst]]
    if {$pin ne "" && [distance [$pin getInst] [centre $inst]] <= $::tap_reach * $::dbu} {
        return $net
    }
    set copies [concat {*}[lmap one $nets {buffered_copies $one}]]
    foreach copy $copies {
        if {[dict exists $::taps $copy]} {
            return [dict get $::taps $copy]
        }
    }
    set best ""
    set best_cost 1e30
    foreach master [dict keys $::buffer_spares] {
        if {![dict exists $::spares $master]} continue
        foreach spare [dict get $::spares $master] {
            foreach copy $copies {
                set near [nearest_released_pin $copy [centre $spare]]
                if {$near eq ""} continue
                set stub [distance $spare [centre [$near getInst]]]
                if {$stub > $::tap_stub * $::dbu} continue
                set cost [expr {$stub + 0.3 * [distance $spare [centre $inst]]}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $spare $copy]
                }
            }
        }
    }
    # A size-1 buffer of the load's own cluster may tap for that load alone
    if {$best eq ""} {
        foreach master {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1} {
            if {![dict exists $::spares $master]} continue
            foreach spare [dict get $::spares $master] {
                if {[distance $spare [centre $inst]] > $::local_reach * $::dbu} continue
                foreach copy $copies {
                    set near [nearest_released_pin $copy [centre $spare]]
                    if {$near eq ""} continue
                    set stub [distance $spare [centre [$near getInst]]]
                    if {$stub > $::tap_stub * $::dbu} continue
                    if {$stub < $best_cost} {
                        set best_cost $stub
                        set best [list $spare $copy]
                    }
                }
            }
        }
        if {$best ne ""} {
            lassign $best spare copy
            set master [[$spare getMaster] getName]
            set list [dict get $::spares $master]
            set index [lsearch -exact $list $spare]
            dict set ::spares $master [lreplace $list $index $index]
            set driven [new_net "${::eco_prefix}_tap_[incr ::tap_count]"]
            rewire [$spare findITerm A] $copy
            rewire [$spare findITerm X] $driven
            dict set ::inserted $spare tap
            dict set ::used_spares $spare 1
            puts "eco: [$spare getName] taps [$copy getName] for [$inst getName] alone"
            return $driven
        }
    }
    if {$best eq ""} {
        puts "eco: no strong spare within [um [expr {$::tap_stub * $::dbu}]] um of [$net getName] for [$inst getName]"
        return $net
    }
    lassign $best spare copy
    set master [[$spare getMaster] getName]
    set list [dict get $::spares $master]
    set index [lsearch -exact $list $spare]
    dict set ::spares $master [lreplace $list $index $index]
    set driven [new_net "${::eco_prefix}_tap_[incr ::tap_count]"]
    rewire [$spare findITerm A] $copy
    rewire [$spare findITerm X] $driven
    dict set ::inserted $spare tap
    dict set ::used_spares $spare 1
    dict set ::taps $copy $driven
    puts "eco: [$spare getName] taps [$copy getName] for [$inst getName]"
    return $driven
}

set clocked [dict create]
dict for {name inst} $assigned {
    foreach {pin net_name} [dict get $cell_pins $name] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        if {[dict exists $eco_clock_cells $net_name]} {
            dict lappend clocked $net_name $iterm
            continue
        }
        if {[dict exists $port_nets $net_name]} {
            set net [dict get $port_nets $net_name]
            if {![dict exists $new_nets $net] && ![$iterm isOutputSignal]} {
                set nets [expr {[dict exists $port_copies $net_name] ? [dict get $port_copies $net_name] : [list $net]}]
                set net [nearest_copy $nets [centre $inst]]
                set net [tap $nets $net $inst]
            }
        } elseif {[dict exists $register_nets $net_name]} {
            set net [new_net [dict get $register_nets $net_name]]
        } else {
            set net [new_net "${eco_prefix}_[string trim $net_name _]"]
        }
        rewire $iterm $net
    }
}

# Every new net has exactly one driver.
dict for {net flag} $new_nets {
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

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A used spare flop or gate joins the nearest leaf of the tree behind the
# gate that the patched synthesis gives its register (the core clock's tree
# for an empty name), one new load a leaf, so that no leaf moves far from its
# released load.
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
        if {![llength $leaves]} {
            set leaves [list [pin_net $gate GCLK]]
        }
    }
    # A leaf whose start slew leaves little room takes no spare flop: one
    # flop's clock pin on a leaf at 148.5 ps of its 150 ps limit at
    # tt_025C_1v80 passed the limit.
    set roomy [lmap leaf $leaves {expr {[copy_slew $leaf] <= $leaf_slew ? $leaf : [continue]}}]
    if {[llength $roomy]} {
        set leaves $roomy
    }
    set loaded [dict create]
    foreach iterm [expr {[dict exists $clocked $port] ? [dict get $clocked $port] : {}}] {
        set inst [$iterm getInst]
        set ranked [lsort -real -index 1 [lmap leaf $leaves {list $leaf [distance [net_driver $leaf] [centre $inst]]}]]
        foreach item $ranked {
            set leaf [lindex $item 0]
            if {![dict exists $loaded $leaf]} break
        }
        dict set loaded $leaf 1
        rewire $iterm $leaf
        puts "eco: [$inst getName] clocked from leaf [$leaf getName]"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A used spare flop joins the core chain of its nearest scan flop on the
# core clock's own tree, just ahead of it: its SCD takes that flop's scan
# input, that flop's SCD takes its output, and its SCE the same scan enable.
# A flop behind a clock gate takes its clock about 1.7 ns later at the slow
# corner, which a scan path from a flop on the tree itself misses hold by.
proc gated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set driver [net_driver $net]
        if {$driver eq "" || [string match *dlclkp* [[$driver getMaster] getName]]} {
            return 1
        }
        set net [pin_net $driver A]
    }
    return 1
}

set chain_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [regexp $spare_pattern [$inst getName]]} continue
    if {[[$inst findITerm SCD] getNet] eq "NULL"} continue
    if {[clock_port [pin_net $inst CLK]] ne "core_clk" || [gated [pin_net $inst CLK]]} continue
    lappend chain_flops $inst
}

set stitched 0
set next_members {}
dict for {name inst} $assigned {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[clock_port [pin_net $inst CLK]] ne "core_clk"} {
        error "used spare flop [$inst getName] is not on core_clk"
    }
    set best ""
    set best_distance 1e30
    foreach flop $chain_flops {
        set length [distance $flop [centre $inst]]
        if {$length < $best_distance} {
            set best_distance $length
            set best $flop
        }
    }
    set scan_in [pin_net $best SCD]
    rewire [$inst findITerm SCD] $scan_in
    rewire [$inst findITerm SCE] [pin_net $best SCE]
    rewire [$best findITerm SCD] [pin_net $inst Q]
    lappend next_members $best
    incr stitched
    puts "eco: [$inst getName] stitched ahead of [$best getName]"
}

# A used spare clock gate takes the scan enable of its nearest chain flop.
dict for {name inst} $assigned {
    if {[$inst findITerm GCLK] eq "NULL"} continue
    set iterm [$inst findITerm SCE]
    if {![regexp $tie_pattern [[$iterm getNet] getName]]} continue
    set best [lindex [lsort -real -index 1 [lmap flop $chain_flops {list $flop [distance $flop [centre $inst]]}]] 0 0]
    rewire $iterm [pin_net $best SCE]
}

# No input of a used spare may stay on a tie net.
dict for {name inst} $assigned {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp $tie_pattern [$net getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] of $name is still tied"
        }
    }
}

# ----------------------------------------------------------------------------
# Spare inserted ahead of load pins
# ----------------------------------------------------------------------------

# The nearest unused spare of a master (a delay cell) to a point takes the
# given load pins of one net through a new net, by metal alone.
proc load_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc spare_ahead {masters iterms point label} {
    set net [[lindex $iterms 0] getNet]
    set spare [take_near $masters $point 1e30]
    if {$spare eq ""} {
        puts "eco: no unused spare of $masters on the way for $label on [$net getName]"
        return ""
    }
    set master [[$spare getMaster] getName]
    set driven [new_net "${::eco_prefix}_${label}_[dict size $::inserted]"]
    rewire [$spare findITerm A] $net
    rewire [$spare findITerm X] $driven
    foreach iterm $iterms {
        rewire $iterm $driven
    }
    dict set ::inserted $spare $label
    puts "eco: [$spare getName] ($master, $label) ahead of [llength $iterms] pins of [$net getName], [um [distance $spare $point]] um from its place"
    return $spare
}

# The nearest unused spare of the given masters to a point within a radius,
# a weaker buffer counted farther, and, where a goal is given, only one that
# lies nearer the goal than the given distance
proc take_near {masters point radius {goal {}} {limit 0}} {
    set best ""
    set best_distance $radius
    foreach master $masters {
        if {![dict exists $::spares $master]} continue
        set handicap [expr {[dict exists $::buffer_spares $master] ? [dict get $::buffer_spares $master] * $::dbu : 0.0}]
        foreach inst [dict get $::spares $master] {
            if {[llength $goal] && [distance $inst $goal] >= $limit} continue
            set length [expr {[distance $inst $point] + $handicap}]
            if {$length < $best_distance} {
                set best_distance $length
                set best $inst
            }
        }
    }
    if {$best ne ""} {
        set master [[$best getMaster] getName]
        set list [dict get $::spares $master]
        set index [lsearch -exact $list $best]
        dict set ::spares $master [lreplace $list $index $index]
    }
    return $best
}

# Load pins in groups that lie within 150 um of each other, each group
# taking a chain of its own
proc load_groups {iterms} {
    set groups {}
    foreach iterm $iterms {
        set point [centre [$iterm getInst]]
        set joined -1
        for {set index 0} {$index < [llength $groups]} {incr index} {
            foreach other [lindex $groups $index] {
                if {[distance [$other getInst] $point] < 150.0 * $::dbu} {
                    set joined $index
                    break
                }
            }
            if {$joined >= 0} break
        }
        if {$joined >= 0} {
            lset groups $joined [concat [lindex $groups $joined] [list $iterm]]
        } else {
            lappend groups [list $iterm]
        }
    }
    return $groups
}

# A long net reaches a group of load pins through a chain of spare buffers
# from its driver on: the first beside the driver, since a small spare's
# output passes the 0.75 ns slew limit at the slow corner on about 150 um of
# wire, and then one every buffer_step um towards the loads. Each is the
# nearest unused buffer within 100 um of its point (150 um where none is),
# and each must lie at least 60 um nearer the loads than the one before it.
proc spare_chain {iterms from label {start 30.0}} {
    set masters [dict keys $::buffer_spares]
    lassign $from from_x from_y
    set goal [load_centre $iterms]
    lassign $goal to_x to_y
    set length [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
    if {$length - $start * $::dbu < 90.0 * $::dbu} {
        return {}
    }
    set offsets [list [expr {min($start * $::dbu, $length / 2.0)}]]
    while {$length - [lindex $offsets end] > $::buffer_step * $::dbu} {
        lappend offsets [expr {[lindex $offsets end] + $::buffer_step * $::dbu}]
    }
    set loads $iterms
    set chain {}
    set left [expr {$length + 30.0 * $::dbu}]
    foreach offset $offsets {
        set fraction [expr {$offset / max(1.0, $length)}]
        set point [list [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}]]
        set spare [take_near $masters $point [expr {100.0 * $::dbu}] $goal $left]
        if {$spare eq ""} {
            set spare [take_near $masters $point [expr {150.0 * $::dbu}] $goal $left]
        }
        if {$spare eq ""} continue
        set left   [expr {[distance $spare $goal] - 60.0 * $::dbu}]
        set net    [[lindex $loads 0] getNet]
        set driven [new_net "${::eco_prefix}_${label}_[dict size $::inserted]"]
        rewire [$spare findITerm A] $net
        rewire [$spare findITerm X] $driven
        foreach iterm $loads {
            rewire $iterm $driven
        }
        dict set ::inserted $spare $label
        lappend chain [$spare getName]
    }
    puts "eco: [llength $chain] of [llength $offsets] spare buffers on [um $length] um to [llength $iterms] pins: $chain"
    return $chain
}

# Loads of a changed net that the difference added: every load of a new
# net, and the used spares' pins on a released one, which a chain then
# takes off the released net beside its driver. Clock nets are left to the
# tree.
proc added_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK GATE}} {
            return {}
        }
        if {[dict exists $::new_nets $net] || [dict exists $::used_spares [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Every group of added loads farther than 90 um from its net's driver takes
# a chain. On a released net the distance counts from the released pin
# nearest the group, where the tap joins, and the chain starts there, so
# that the released driver sees a short stub. Nets of size-1 drivers go
# first, then the net with the longest reach.
proc transport {nets} {
    set items {}
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set released [expr {![dict exists $::new_nets $net]}]
        set weak [expr {[dict exists $::reserved $driver] ? 1 : 0}]
        set far {}
        set reach 0.0
        foreach group [load_groups [added_loads $net]] {
            set from [centre $driver]
            if {$released} {
                set pin [nearest_released_pin $net [load_centre $group]]
                if {$pin ne ""} {
                    set from [centre [$pin getInst]]
                }
            }
            lassign [load_centre $group] x y
            lassign $from fx fy
            set length [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$length <= ($weak ? $::local_reach : 90.0) * $::dbu} continue
            if {$released} {
                lappend items [list [list $group] $from $length $weak $driver]
            } else {
                lappend far $group
                set reach [expr {$reach + $length}]
            }
        }
        if {[llength $far]} {
            lappend items [list $far [centre $driver] $reach $weak $driver]
        }
    }
    set items [lsort -real -decreasing -index 2 $items]
    set items [lsort -integer -decreasing -index 3 $items]

    # First one buffer within 70 um of each driver for all far groups of its
    # net, since a cluster's few buffers are wanted by every net that starts
    # there; then the rest of each group's chain from that buffer on.
    set masters [dict keys $::buffer_spares]
    set count 0
    set chained {}
    foreach item $items {
        lassign $item groups from reach weak driver
        if {[dict exists $::reserved $driver] && [dict get $::reserved $driver] ne ""} {
            set spare [dict get $::reserved $driver]
            dict set ::reserved $driver ""
        } else {
            set spare [take_near $masters $from [expr {70.0 * $::dbu}]]
        }
        if {$spare eq ""} {
            foreach group $groups {
                lappend chained [list $group $from 30.0]
            }
            continue
        }
        set net    [[lindex $groups 0 0] getNet]
        set driven [new_net "${::eco_prefix}_slew_[dict size $::inserted]"]
        rewire [$spare findITerm A] $net
        rewire [$spare findITerm X] $driven
        foreach iterm [concat {*}$groups] {
            rewire $iterm $driven
        }
        dict set ::inserted $spare slew
        dict set ::used_spares $spare 1
        incr count
        foreach group $groups {
            lappend chained [list $group [centre $spare] $::buffer_step]
        }
    }
    foreach item $chained {
        lassign $item group from start
        foreach name [spare_chain $group $from slew $start] {
            dict set ::used_spares [$::block findInst $name] 1
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Routing of changed and new nets
# ----------------------------------------------------------------------------

# Only the changed and new nets are torn up and routed again.
proc release_nets {} {
    foreach net [concat [dict keys $::changed_nets] [dict keys $::new_nets]] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Every other net keeps its wires: each is marked fixed for the router and
# dont_touch for the antenna cure, and its wire is recorded, so that any
# change is counted. The marks are lifted again before the next edit.
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return [list [$wire getLength] [$wire length]]
}

set held [dict create]
proc hold_other_nets {} {
    set ::held [dict create]
    set routed [dict create]
    foreach net [concat [dict keys $::changed_nets] [dict keys $::new_nets]] {
        dict set routed $net 1
    }
    foreach net [$::block getNets] {
        if {[dict exists $routed $net] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        dict set ::held $net [list [$net getWireType] [wire_shape $net]]
        $net setWireType FIXED
    }
    set_dont_touch [get_nets [lmap net [dict keys $::held] {$net getName}]]
}

set other_nets_rerouted [dict create]
proc free_nets {} {
    unset_dont_touch [get_nets [lmap net [dict keys $::held] {$net getName}]]
    dict for {net before} $::held {
        lassign $before type shape
        $net setWireType $type
        if {[wire_shape $net] ne $shape} {
            dict set ::other_nets_rerouted $net 1
        }
    }
    set ::held [dict create]
}

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]
proc route_changed {} {
    release_nets
    global_route -end_incremental
    hold_other_nets
    detailed_route -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer \
        -output_drc $::eco_dir/drc.rpt {*}$::detailed_route_options
    free_nets
}

# Long nets of the difference are carried by chains of spare buffers before
# the first route.
set used_spares [dict create]
foreach inst [dict values $assigned] {
    dict set used_spares $inst 1
}
set slew_buffers [transport [concat [dict keys $changed_nets] [dict keys $new_nets]]]

# A strong driver held for a net that needed none goes back to the spares
dict for {driver buffer} $reserved {
    if {$buffer ne ""} {
        dict lappend spares [[$buffer getMaster] getName] $buffer
    }
}
puts "eco: $slew_buffers spare buffers carry the long nets"

route_changed

# ----------------------------------------------------------------------------
# Slew, load and hold on the routed wires
# ----------------------------------------------------------------------------

# The layout is extracted at both corners after each route, and the
# changed nets are repaired with spares only: a chain of spare buffers on a
# net whose slew or load breaks a limit that the start layout met (0.70 ns
# is aimed at against the constraints' 0.75 ns, for the sign-off's own
# extraction), and a spare delay cell ahead of each data or scan pin of a
# used flop, or scan pin that a used flop now drives, that holds less than
# the flow's margin. Up to three rounds, buffers in the first only.
proc extract_both {} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::rcx_rules($corner)
        write_spef $::eco_dir/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::eco_dir/$corner.spef
    }
}

set hold_pins {}
dict for {name inst} $assigned {
    foreach pin {D SCD GATE} {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend hold_pins [$inst findITerm $pin]
        }
    }
}
foreach inst $next_members {
    lappend hold_pins [$inst findITerm SCD]
}

# The adder bits hand a pending count to released registers (the phase and
# the sine and cosine bits) in one or two gates, which missed hold at the
# fast corner on the final build; their inputs from the difference's
# registers are held as well.
dict for {name inst} $assigned {
    set adder 0
    foreach {pin net_name} [dict get $cell_pins $name] {
        if {[dict exists $takeover_ports $net_name]} {
            set adder 1
        }
    }
    if {!$adder} continue
    foreach {pin net_name} [dict get $cell_pins $name] {
        if {[dict exists $register_nets $net_name]} {
            lappend hold_pins [$inst findITerm $pin]
        }
    }
}

set hold_cells   0
for {set round 0} {$round < 3} {incr round} {
    extract_both
    set_max_transition 0.70 [current_design]
    set violators [rule_violators $eco_dir/design_rules.rpt]
    set over {}
    foreach net [concat [dict keys $changed_nets] [dict keys $new_nets]] {
        set worse 0
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [plain [pin_name $iterm]]
            if {[dict exists $violators $pin] && ![dict exists $start_violators $pin]} {
                set worse 1
                set worst [expr {min($worst, [dict get $violators $pin])}]
            }
        }
        set driver [net_driver $net]
        if {!$worse || $driver eq ""} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [dict exists $used_spares [$iterm getInst]]} {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
        }
        lappend over [list $loads [centre $driver] $worst]
    }
    set over [lmap item [lsort -real -index 2 $over] {lrange $item 0 1}]
    set short {}
    foreach iterm $hold_pins {
        if {[get_property [get_pins [pin_name $iterm]] slack_min] < $hold_margin} {
            lappend short $iterm
        }
    }
    puts "eco: round $round: [llength $over] nets over their slew or load limit, [llength $short] pins short of hold"
    if {![llength $over] && ![llength $short]} break

    # A second chain on a net rarely found spares near enough and added
    # slew elsewhere in trials, so only the first round buffers.
    if {$round > 0} {
        set over {}
    }
    if {![llength $over] && ![llength $short]} break
    global_route -start_incremental
    foreach item $over {
        lassign $item loads from
        foreach group [load_groups $loads] {
            foreach name [spare_chain $group $from slew] {
                dict set used_spares [$block findInst $name] 1
                incr slew_buffers
            }
        }
    }
    foreach iterm $short {
        if {[spare_ahead [list $hold_spare] [list $iterm] [centre [$iterm getInst]] hold] ne ""} {
            incr hold_cells
        }
    }
    route_changed
}

# What the last round left
extract_both
set_max_transition 0.75 [current_design]
set slew_left 0
set violators [rule_violators $eco_dir/design_rules.rpt]
foreach net [concat [dict keys $changed_nets] [dict keys $new_nets]] {
    foreach iterm [$net getITerms] {
        set pin [plain [pin_name $iterm]]
        if {[dict exists $violators $pin] && ![dict exists $start_violators $pin]} {
            puts "eco: $pin is over its slew or load limit after repair"
            incr slew_left
        }
    }
}
set hold_left 0
foreach iterm $hold_pins {
    set slack [get_property [get_pins [pin_name $iterm]] slack_min]
    if {$slack < 0} {
        puts "eco: [pin_name $iterm] misses hold by [format %.3f [expr {-$slack}]] ns"
        incr hold_left
    }
}

set assigned_names [lmap inst [dict values $assigned] {$inst getName}]
report_checks -path_delay max -through [get_cells $assigned_names] \
    -group_path_count 5 -format full_clock_expanded > $eco_dir/setup.rpt
report_checks -path_delay min -through [get_cells $assigned_names] \
    -group_path_count 5 -format full_clock_expanded > $eco_dir/hold.rpt
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -through [get_cells $assigned_names]] 0] slack]
set worst_hold  [get_property [lindex [find_timing_paths -path_delay min -through [get_cells $assigned_names]] 0] slack]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The router cures antennas with layer jumpers; a changed net that still
# breaks the rule takes the nearest spare diode and is routed again.
set antenna_violations [check_antennas -report_file $eco_dir/antenna.rpt]
set diodes 0
if {$antenna_violations > 0} {
    set repaired {}
    foreach net [concat [dict keys $changed_nets] [dict keys $new_nets]] {
        if {[check_antennas -net [$net getName]] > 0} {
            lappend repaired $net
        }
    }
    if {[llength $repaired]} {
        global_route -start_incremental
        foreach net $repaired {
            set diode [take_nearest $diode_spare [centre [net_driver $net]]]
            rewire [$diode findITerm DIODE] $net
            dict set inserted $diode antenna
            incr diodes
            puts "eco: [$diode getName] on [$net getName] for its antenna ratio"
        }
        route_changed
        set antenna_violations [check_antennas -report_file $eco_dir/antenna.rpt]
    }
}

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# Not a cell may be added, removed, moved, turned or resized.
set cells_now 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "cell $name was moved or resized"
    }
    incr cells_now
}
if {$cells_now != [dict size $start_cells]} {
    error "[expr {[dict size $start_cells] - $cells_now}] cells were removed"
}

# ----------------------------------------------------------------------------
# Views and report
# ----------------------------------------------------------------------------

write_db $final_db
write_def $final_def
write_verilog $final_netlist

set file [open $eco_dir/drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

set used [dict create]
foreach inst [concat [dict values $assigned] [dict keys $inserted]] {
    dict incr used [[$inst getMaster] getName]
}

set report [open $eco_dir/summary.rpt w]
puts $report [format "%-34s %6s %6s %6s" spare_master before used left]
dict for {master count} [lsort -stride 2 -index 0 $spares_before] {
    set taken [expr {[dict exists $used $master] ? [dict get $used $master] : 0}]
    puts $report [format "%-34s %6d %6d %6d" $master $count $taken [expr {$count - $taken}]]
}
puts $report ""
puts $report [format "%-22s %d" cells_added 0]
puts $report [format "%-22s %d" spares_used [llength [concat [dict values $assigned] [dict keys $inserted]]]]
puts $report [format "%-22s %d" difference_cells [dict size $assigned]]
puts $report [format "%-22s %s" mean_distance_um [um [expr {$total_distance / max(1, [dict size $assigned])}]]]
puts $report [format "%-22s %s" longest_distance_um [um $longest]]
puts $report [format "%-22s %d" d_pins_taken_over $d_pins_taken]
puts $report [format "%-22s %d" nets_taken_over $nets_taken]
puts $report [format "%-22s %d" flops_stitched $stitched]
puts $report [format "%-22s %d" hold_delay_cells $hold_cells]
puts $report [format "%-22s %d" slew_buffers $slew_buffers]
puts $report [format "%-22s %d" slew_pins_left $slew_left]
puts $report [format "%-22s %d" hold_pins_left $hold_left]
puts $report [format "%-22s %.3f" worst_setup_ns $worst_setup]
puts $report [format "%-22s %.3f" worst_hold_ns $worst_hold]
puts $report [format "%-22s %d" antenna_diodes $diodes]
puts $report [format "%-22s %d" nets_changed [dict size $changed_nets]]
puts $report [format "%-22s %d" nets_new [dict size $new_nets]]
puts $report [format "%-22s %d" nets_rerouted [expr {[dict size $changed_nets] + [dict size $new_nets]}]]
puts $report [format "%-22s %d" other_nets_rerouted [dict size $other_nets_rerouted]]
puts $report [format "%-22s %d" router_violations $router_violations]
puts $report [format "%-22s %d" antenna_violations $antenna_violations]
close $report

# Used spares by role, for the placement picture
set file [open $eco_dir/spares_used.txt w]
foreach inst [lsort [dict values $assigned]] {
    puts $file "[$inst getName] [[$inst getMaster] getName] difference"
}
dict for {inst role} $inserted {
    puts $file "[$inst getName] [[$inst getMaster] getName] $role"
}
close $file

set file [open $eco_dir/nets_rerouted.txt w]
puts $file [join [lsort [lmap net [concat [dict keys $changed_nets] [dict keys $new_nets]] {$net getName}]] \n]
close $file
