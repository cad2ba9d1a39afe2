# ============================================================================
# lp_spare.tcl  Spare cell clusters in the placed low-power build
# ============================================================================
# Reads the placed database named by XPIC_LP_SPARE_IN (default: the
# settings' place_db) and writes the database, DEF and netlist named by
# XPIC_LP_SPARE_OUT (default: lp_spare/xpic.odb in the build folder; the DEF
# and netlist take the same name with .def and .v). The reports go to
# XPIC_LP_SPARE_REPORTS (default: the output's folder). The stage runs after
# placement and the clock gates' placement, and before the clock tree.

source flow/settings.tcl
source flow/libraries.tcl

set spare_in      [expr {[info exists ::env(XPIC_LP_SPARE_IN)] ? $::env(XPIC_LP_SPARE_IN) : $place_db}]
set spare_out     [expr {[info exists ::env(XPIC_LP_SPARE_OUT)] ? $::env(XPIC_LP_SPARE_OUT) : "$build_dir/lp_spare/$design.odb"}]
set spare_reports [expr {[info exists ::env(XPIC_LP_SPARE_REPORTS)] ? $::env(XPIC_LP_SPARE_REPORTS) : [file dirname $spare_out]}]
file mkdir [file dirname $spare_out] $spare_reports

read_db $spare_in

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

# Cells of each cluster class, from the spare recommendation's final column.
# A phase loop's and the register file's cells are dealt in turn to their
# two clusters, and the grid pool one cell to a grid cluster in turn.
set mix(phase_loop) {
    sdfrtp_1 3  xor2_1 3  xnor2_1 3  mux2_1 3  nand2_1 8  nand2b_1 4
    a21oi_1 2  o21ai_0 2  inv_2 4  buf_4 6  buf_2 4  clkbuf_4 2  dlygate4sd3_1 2
}
set mix(register_file) {
    sdfrtp_1 2  xor2_1 1  xnor2_1 1  mux2_1 2  nand2_1 6  nand2b_1 6
    a21oi_1 2  o21ai_0 2  inv_2 4  buf_4 4  buf_2 4  clkbuf_4 2  dlygate4sd3_1 1
}
set mix(lms) {
    sdfrtp_1 1  xor2_1 1  mux2_1 1  nand2_1 2  nand2b_1 2  a21oi_1 1  o21ai_0 1
    a21o_1 1  inv_2 2  buf_4 2  buf_2 1  clkbuf_4 1
}
set mix(grid) {
    nand2_1 2  nand2b_1 1  a21oi_1 1  o21ai_0 1  inv_2 1  buf_4 2  buf_2 2
}
set mix(grid_pool) {
    sdfrtp_1 8  xor2_1 3  xnor2_1 3  mux2_1 4  a21o_1 6  o21a_1 2  clkbuf_4 4
    clkbuf_16 3  dlygate4sd3_1 8  sdlclkp_4 4  diode_2 4
}

# ID read terms of the register file, taken out of its mix and placed
# beside the read-back register
set reserved {nand2b_1 spare_id_nand2b_0  nand2b_1 spare_id_nand2b_1  inv_2 spare_id_inv}

set cell_prefix   sky130_fd_sc_hd__
set flop_masters  {sdfrtp_1}

# Distances (um, Manhattan, cell centre to anchor centre)
set near_reach    50.0
set far_reach     150.0
set far_offset    100.0
set reserved_reach 10.0

# The reserved gates are set on sites within reach before legalization, and
# design cells this close to the register may give way to them. Left to the
# legalizer, the gates landed up to 12 um away, or, with the design cells
# free, 301 cells moved by up to 90 um (run lp_spare_1).
set reserved_room 15.0

# Grid: released pitch, kept from the core edge, the macros and the other
# clusters as the released spare lists were
set grid_pitch    185.0
set grid_count    18
set edge_keep     20.0
set macro_keep    25.0
set priority_keep 120.0

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The database keeps a backslash ahead of each bracket of a name.
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

set state_gates {}
foreach loop {u_phase_h u_phase_v} {
    set gate [$block findInst $loop.u_state_gate.u_cell]
    if {$gate eq "NULL"} {
        error "no state gate $loop.u_state_gate.u_cell"
    }
    lappend state_gates $loop $gate
}

# The read-back register keeps its RTL name with the suffix that synthesis
# gives a flop.
set readback {}
set unit_cells [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string first "u_regs.core_rdata\[13\]" $name] == 0 && [$inst findITerm CLK] ne "NULL"} {
        set rest [string range $name [string length "u_regs.core_rdata\[13\]"] end]
        if {$rest eq "" || [string index $rest 0] eq "\$"} {
            lappend readback $inst
        }
    }
    set unit [lindex [split $name .] 0]
    if {$unit in {u_phase_h u_phase_v u_regs u_lms_h u_lms_v u_joint}} {
        dict lappend unit_cells $unit [centre $inst]
    }
}
if {[llength $readback] != 1} {
    error "[llength $readback] read-back registers u_regs.core_rdata\[13\] found, one expected"
}
set readback [lindex $readback 0]
set readback_point [centre $readback]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
}
if {[llength $macros] != 6} {
    error "[llength $macros] macros found, 6 expected"
}
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]

proc free_point {x y} {
    lassign $::core_box left bottom right top
    if {$x < $left + $::edge_keep || $x > $right - $::edge_keep || $y < $bottom + $::edge_keep || $y > $top - $::edge_keep} {
        return 0
    }
    foreach macro $::macros {
        lassign $macro left bottom right top
        if {$x >= $left - $::macro_keep && $x <= $right + $::macro_keep && $y >= $bottom - $::macro_keep && $y <= $top + $::macro_keep} {
            return 0
        }
    }
    return 1
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc percentile {values fraction} {
    set values [lsort -real $values]
    lindex $values [expr {int($fraction * ([llength $values] - 1))}]
}

proc unit_points {unit} {
    if {![dict exists $::unit_cells $unit]} {
        error "no cells of $unit"
    }
    dict get $::unit_cells $unit
}

# Point at a Manhattan distance from an anchor, toward a unit's median cell.
# Where that point is not free, the direction turns by quarter turns.
proc point_toward {anchor unit distance} {
    lassign $anchor ax ay
    set points [unit_points $unit]
    set mx [median [lmap point $points {lindex $point 0}]]
    set my [median [lmap point $points {lindex $point 1}]]
    set dx [expr {$mx - $ax}]
    set dy [expr {$my - $ay}]
    if {abs($dx) + abs($dy) < 1e-6} {
        set dx 1.0
    }
    foreach turn {0 1 2 3} {
        set length [expr {abs($dx) + abs($dy)}]
        set x [expr {$ax + $distance * $dx / $length}]
        set y [expr {$ay + $distance * $dy / $length}]
        if {[free_point $x $y]} {
            return [list $x $y]
        }
        lassign [list [expr {-$dy}] $dx] dx dy
    }
    error "no free point $distance um from ([format %.1f $ax], [format %.1f $ay]) toward $unit"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Each cluster: class, area name of the list, anchor name, anchor point,
# reach from the anchor (0 for none), target point and its cells
set clusters {}
proc add_cluster {class area anchor anchor_point reach point cells} {
    lappend ::clusters [dict create class $class area $area anchor $anchor anchor_point $anchor_point \
        reach $reach point $point cells $cells]
}

# Cells of a mix in the table's order
proc mix_cells {pairs} {
    set cells {}
    foreach {master count} $pairs {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells $master
        }
    }
    return $cells
}

proc deal {cells hands} {
    set dealt [lrepeat $hands {}]
    set index 0
    foreach cell $cells {
        lset dealt [expr {$index % $hands}] [concat [lindex $dealt [expr {$index % $hands}]] [list $cell]]
        incr index
    }
    return $dealt
}

# Phase loops: one cluster at the state gate, one toward the loop's cells
foreach {loop gate} $state_gates {
    set anchor [centre $gate]
    lassign [deal [mix_cells $mix(phase_loop)] 2] near far
    add_cluster phase_loop "phase loops" [plain_name $gate] $anchor $near_reach $anchor $near
    add_cluster phase_loop "phase loops" [plain_name $gate] $anchor $far_reach [point_toward $anchor $loop $far_offset] $far
}

# Register file: one cluster at the read-back register, with the reserved
# gates, and one toward the phase loops, which the write strobe must reach
set register_cells [mix_cells $mix(register_file)]
foreach {master name} $reserved {
    set position [lsearch -exact $register_cells $master]
    if {$position < 0} {
        error "reserved $master is not in the register file's mix"
    }
    set register_cells [lreplace $register_cells $position $position]
}
lassign [deal $register_cells 2] at_register toward_loops
set anchor [centre $readback]
add_cluster register_file "register file" [plain_name $readback] $anchor $far_reach $anchor $at_register
set gates_x [expr {([lindex [centre [dict get $state_gates u_phase_h]] 0] + [lindex [centre [dict get $state_gates u_phase_v]] 0]) / 2}]
set gates_y [expr {([lindex [centre [dict get $state_gates u_phase_h]] 1] + [lindex [centre [dict get $state_gates u_phase_v]] 1]) / 2}]
dict set unit_cells state_gates [list [list $gates_x $gates_y]]
add_cluster register_file "register file" [plain_name $readback] $anchor $far_reach \
    [point_toward $anchor state_gates $far_offset] $toward_loops

# LMS units and the joint loop: two clusters each, spread along the longer
# side of the box of their middle 80% of cells
foreach unit {u_lms_h u_lms_v u_joint} {
    set points [unit_points $unit]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set left   [percentile $xs 0.1]
    set right  [percentile $xs 0.9]
    set bottom [percentile $ys 0.1]
    set top    [percentile $ys 0.9]
    foreach fraction {0.25 0.75} {
        if {$right - $left >= $top - $bottom} {
            set point [list [expr {$left + $fraction * ($right - $left)}] [expr {($bottom + $top) / 2}]]
        } else {
            set point [list [expr {($left + $right) / 2}] [expr {$bottom + $fraction * ($top - $bottom)}]]
        }
        # A point over a macro moves to the unit's nearest cell in the open.
        if {![free_point {*}$point]} {
            set best {}
            set best_distance 1e30
            foreach candidate $points {
                set distance [expr {hypot([lindex $candidate 0] - [lindex $point 0], [lindex $candidate 1] - [lindex $point 1])}]
                if {[free_point {*}$candidate] && $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
            set point $best
        }
        add_cluster lms "LMS units" $unit $point 0 $point [mix_cells $mix(lms)]
    }
}

# Grid: the released pitch, centred in the core. Where more points are free
# than the grid needs, those nearest another cluster are left out.
lassign $core_box left bottom right top
set columns  [expr {int(($right - $left) / $grid_pitch)}]
set rows     [expr {int(($top - $bottom) / $grid_pitch)}]
set x_offset [expr {$left + (($right - $left) - ($columns - 1) * $grid_pitch) / 2}]
set y_offset [expr {$bottom + (($top - $bottom) - ($rows - 1) * $grid_pitch) / 2}]
set candidates {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_offset + $column * $grid_pitch}]
        set y [expr {$y_offset + $row * $grid_pitch}]
        if {![free_point $x $y]} continue
        set nearest 1e30
        foreach cluster $clusters {
            lassign [dict get $cluster point] cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest >= $priority_keep} {
            lappend candidates [list $x $y $nearest]
        }
    }
}
if {[llength $candidates] < $grid_count} {
    error "[llength $candidates] free grid points, $grid_count needed"
}
foreach point [lrange [lsort -real -decreasing -index 2 $candidates] 0 [expr {$grid_count - 1}]] {
    add_cluster grid grid "" {} 0 [lrange $point 0 1] [mix_cells $mix(grid)]
}

# West to east in bands of the grid pitch, as the released lists number them
set keyed {}
foreach cluster $clusters {
    lassign [dict get $cluster point] x y
    lappend keyed [list $cluster [expr {int($y / $grid_pitch)}] $x]
}
set clusters [lmap item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $item 0}]

# Grid pool, one cell to a grid cluster in turn
set pool [mix_cells $mix(grid_pool)]
while {[llength $pool]} {
    for {set index 0} {$index < [llength $clusters] && [llength $pool]} {incr index} {
        set cluster [lindex $clusters $index]
        if {[dict get $cluster class] ne "grid"} continue
        dict lappend cluster cells [lindex $pool 0]
        set pool [lrange $pool 1 end]
        lset clusters $index $cluster
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Design cells keep their places, and the spares go to the nearest free
# sites in three rounds: the reserved gates, the tie cells, then each
# cluster's cells round its tie. Design cells are locked for each round but
# near the read-back register in the first, so the other design cells stay
# where placement put them.
set design_places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set design_places $inst [$inst getLocation]
    }
}

set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

proc put_at {inst point} {
    lassign $point x y
    set x [expr {[$::core xMin] + round(($x * $::dbu - [$::core xMin]) / $::site_width) * $::site_width}]
    set y [expr {[$::core yMin] + round(($y * $::dbu - [$::core yMin] - $::row_height / 2.0) / $::row_height) * $::row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Site for a reserved gate within reach of the read-back register where it
# covers the least area of movable design cells, which then give way. Taps,
# the register and the gates already set are never covered. The gate is
# locked there for its round.
proc reserved_site {inst point} {
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach  [expr {$::reserved_reach * $::dbu}]
    set px [expr {[lindex $point 0] * $::dbu}]
    set py [expr {[lindex $point 1] * $::dbu}]
    set near {}
    foreach other [$::block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} continue
        set box [$other getBBox]
        if {[$box xMax] < $px - $reach - $width || [$box xMin] > $px + $reach + $width
            || [$box yMax] < $py - $reach - $height || [$box yMin] > $py + $reach + $height} continue
        set movable [expr {[$other getPlacementStatus] eq "PLACED" && $other ne $::readback}]
        lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $movable]
    }
    set best {}
    set best_cost {}
    foreach row [$::block getRows] {
        lassign [$row getOrigin] row_x row_y
        set dy [expr {abs($row_y + $height / 2.0 - $py)}]
        if {$dy > $reach} continue
        set step [$row getSpacing]
        set last [expr {$row_x + [$row getSiteCount] * $step - $width}]
        set first [expr {max($row_x, $row_x + int(ceil(($px - ($reach - $dy) - $width / 2.0 - $row_x) / double($step))) * $step)}]
        for {set x $first} {$x <= $last && $x + $width / 2.0 - $px <= $reach - $dy} {incr x $step} {
            set covered 0.0
            foreach box $near {
                lassign $box left bottom right top movable
                set overlap_x [expr {min($right, $x + $width) - max($left, $x)}]
                set overlap_y [expr {min($top, $row_y + $height) - max($bottom, $row_y)}]
                if {$overlap_x <= 0 || $overlap_y <= 0} continue
                if {!$movable} {
                    set covered -1
                    break
                }
                set covered [expr {$covered + double($overlap_x) * $overlap_y}]
            }
            if {$covered < 0} continue
            set cost [list $covered [expr {abs($x + $width / 2.0 - $px) + $dy}]]
            if {$best_cost eq "" || [lindex $cost 0] < [lindex $best_cost 0]
                || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
                set best_cost $cost
                set best [list $x $row_y [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "no site for [$inst getName] within $::reserved_reach um of the read-back register"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

set_placement_padding -masters $npc_padded_masters -left 1 -right 1

# Legalization of one round's cells, the design cells locked but those
# within free_reach um of free_point
proc legalize {new_cells {free_point {}} {free_reach 0}} {
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $new_cells} continue
        if {$free_point ne "" && [manhattan [centre $inst] $free_point] <= $free_reach} continue
        $inst setPlacementStatus LOCKED
        lappend ::locked $inst
    }
    detailed_placement
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    set ::locked {}
}
set locked {}

# Names and nets of each cluster. Each cell is made in its round, since the
# legalizer would also place cells that wait unplaced.
set number 0
foreach cluster $clusters {
    set name [format spare_c%03d $number]
    foreach cell_name [list ${name}_tie ${name}_lo ${name}_hi] {
        if {[$block findInst $cell_name] ne "NULL" || [$block findNet $cell_name] ne "NULL"} {
            error "$cell_name exists already"
        }
    }
    dict set cluster name $name
    dict set cluster nets [list [odb::dbNet_create $block ${name}_lo] [odb::dbNet_create $block ${name}_hi]]

    set cells {}
    if {[dict get $cluster class] eq "register_file" && [dict get $cluster point] eq [dict get $cluster anchor_point]} {
        foreach {master cell_name} $reserved {
            lappend cells [list $cell_name $master reserved]
        }
    }
    set index 0
    foreach master [dict get $cluster cells] {
        lappend cells [list [format %s_%02d $name $index] $master spare]
        incr index
    }
    dict set cluster cells $cells
    dict set cluster spares {}
    lset clusters $number $cluster
    incr number
}

# Inputs on the tie's low net but a reset, which takes the high one, so that
# a spare flop holds its reset off. Outputs stay open.
proc make_cell {name master nets} {
    set master_object [$::db findMaster $::cell_prefix$master]
    if {$master_object eq "NULL"} {
        error "no master $::cell_prefix$master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "cell $name exists already"
    }
    lassign $nets low high
    set inst [odb::dbInst_create $::block $master_object $name]
    foreach mterm [$master_object getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        [$inst findITerm [$mterm getName]] connect [expr {[$mterm getName] in {RESET_B SET_B} ? $high : $low}]
    }
    return $inst
}

# Round one: the reserved gates at the read-back register
set round {}
for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    foreach item [dict get $cluster cells] {
        lassign $item name master role
        if {$role ne "reserved"} continue
        set inst [make_cell $name $master [dict get $cluster nets]]
        reserved_site $inst [dict get $cluster anchor_point]
        dict lappend cluster spares [list $inst $master $role]
        lappend round $inst
    }
    lset clusters $index $cluster
}
legalize $round $readback_point $reserved_room
foreach inst $round {
    $inst setPlacementStatus PLACED
}

# Round two: tie cells at their points
set tie_master_object [$db findMaster $tie_master]
set round {}
for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    lassign [dict get $cluster nets] low high
    set tie [odb::dbInst_create $block $tie_master_object [dict get $cluster name]_tie]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    put_at $tie [dict get $cluster point]
    dict set cluster tie $tie
    lappend round $tie
    lset clusters $index $cluster
}
legalize $round

# Round three: the other cells round their tie
set round {}
for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    foreach item [dict get $cluster cells] {
        lassign $item name master role
        if {$role eq "reserved"} continue
        set inst [make_cell $name $master [dict get $cluster nets]]
        put_at $inst [centre [dict get $cluster tie]]
        dict lappend cluster spares [list $inst $master $role]
        lappend round $inst
    }
    lset clusters $index $cluster
}
legalize $round
check_placement -verbose

# ----------------------------------------------------------------------------
# Holds
# ----------------------------------------------------------------------------

# Every spare but the flops keeps its cell and ties under repair; a
# dont_touch flop stops the tree builder, so flops stay free.
foreach cluster $clusters {
    [dict get $cluster tie] setDoNotTouch 1
    foreach net [dict get $cluster nets] {
        $net setDoNotTouch 1
    }
    foreach item [dict get $cluster spares] {
        lassign $item inst master role
        if {$master ni $flop_masters} {
            $inst setDoNotTouch 1
        }
    }
}
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}
set reserved_farthest 0.0
for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    set anchor_point [dict get $cluster anchor_point]
    set insts [concat [list [dict get $cluster tie]] [lmap item [dict get $cluster spares] {lindex $item 0}]]
    set farthest 0.0
    set spread 0.0
    foreach inst $insts {
        set spread [expr {max($spread, [manhattan [centre $inst] [dict get $cluster point]])}]
        if {$anchor_point eq ""} continue
        set distance [manhattan [centre $inst] $anchor_point]
        set farthest [expr {max($farthest, $distance)}]
        if {[string match spare_id_* [$inst getName]]} {
            set reserved_farthest [expr {max($reserved_farthest, $distance)}]
            if {$distance > $reserved_reach} {
                lappend failures "[$inst getName] lies [format %.1f $distance] um from [dict get $cluster anchor]"
            }
        }
    }
    set reach [dict get $cluster reach]
    if {$reach > 0 && $farthest > $reach} {
        lappend failures "[dict get $cluster name] reaches [format %.1f $farthest] um from [dict get $cluster anchor], limit $reach"
    }
    dict set cluster farthest $farthest
    dict set cluster spread $spread
    lset clusters $index $cluster
}

set largest 0.0
set largest_cell ""
set moved 0
dict for {inst before} $design_places {
    set after [$inst getLocation]
    set distance [expr {(abs([lindex $after 0] - [lindex $before 0]) + abs([lindex $after 1] - [lindex $before 1])) / double($dbu)}]
    if {$distance > 0} {
        incr moved
    }
    if {$distance > $largest} {
        set largest $distance
        set largest_cell [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Views and reports
# ----------------------------------------------------------------------------

write_db $spare_out
write_def [file rootname $spare_out].def
write_verilog [file rootname $spare_out].v

# Clusters for the spare list
set file [open $spare_reports/clusters.csv w]
puts $file "cluster,area,anchor,x_um,y_um,anchor_x_um,anchor_y_um,reach_um,farthest_um,spread_um"
foreach cluster $clusters {
    set fields [list [dict get $cluster name] [dict get $cluster area] [dict get $cluster anchor]]
    foreach value [concat [dict get $cluster point] [dict get $cluster anchor_point]] {
        lappend fields [format %.2f $value]
    }
    if {[dict get $cluster anchor_point] eq ""} {
        lappend fields "" ""
    }
    lappend fields [format %.0f [dict get $cluster reach]] [format %.1f [dict get $cluster farthest]] [format %.1f [dict get $cluster spread]]
    puts $file [join $fields ,]
}
close $file

set area 0.0
set count 0
set by_master [dict create]
foreach cluster $clusters {
    set insts [concat [list [dict get $cluster tie]] [lmap item [dict get $cluster spares] {lindex $item 0}]]
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        dict incr by_master [$master getName]
        incr count
    }
}
set free [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / ($dbu * $dbu)}]
foreach macro $macros {
    lassign $macro left bottom right top
    set free [expr {$free - ($right - $left) * ($top - $bottom)}]
}

set report [open $spare_reports/summary.rpt w]
puts $report [format "%-24s %d" clusters [llength $clusters]]
puts $report [format "%-24s %d of %d" grid_points_used $grid_count [llength $candidates]]
puts $report [format "%-24s %d" cells_added $count]
foreach master [lsort [dict keys $by_master]] {
    puts $report [format "%-24s %d" "  [string range $master [string length $cell_prefix] end]" [dict get $by_master $master]]
}
puts $report [format "%-24s %.2f" spare_area_um2 $area]
puts $report [format "%-24s %.2f" free_area_um2 $free]
puts $report [format "%-24s %.4f" spare_share_percent [expr {100 * $area / $free}]]
puts $report [format "%-24s %.2f" reserved_farthest_um $reserved_farthest]
puts $report [format "%-24s %d" design_cells_moved $moved]
puts $report [format "%-24s %.3f %s" largest_displacement_um $largest $largest_cell]
puts $report [format "%-24s %d" distance_failures [llength $failures]]
foreach failure $failures {
    puts $report "  $failure"
}
close $report

if {[llength $failures]} {
    error "spares out of reach: [join $failures {; }]"
}
