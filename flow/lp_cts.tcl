# ============================================================================
# lp_cts.tcl  Trunk and gated clock trees of the low-power build
# ============================================================================

source flow/settings.tcl
source flow/corners.tcl
read_db $place_db
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $cts_report_dir

source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_layout

# The tree builder's own options for this stage, beyond OpenROAD's
set lp_cts_options {}
if {[info exists ::env(PNR_LP_OPTIONS)]} {
    source $::env(PNR_LP_OPTIONS)
}

# ----------------------------------------------------------------------------
# Regions of the cross-shaped logic
# ----------------------------------------------------------------------------

# The deskew macros hold the west corners and the codeword macros the east
# corners, so the macros' edges bound four regions: the west arm between the
# deskew macros, the central column, the middle channel under the inner
# codeword macros, and the east end from the channel between the codeword
# pairs to the east edge. The trunk runs along the middle of the channel.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set core     [$block getCoreArea]
set core_mid [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set macro_lefts {}
set macro_rights {}
set channel_low  [expr {[$core yMin] / double($dbu)}]
set channel_high [expr {[$core yMax] / double($dbu)}]
foreach sram $srams {
    set box [$sram getBBox]
    lappend macro_lefts  [expr {[$box xMin] / double($dbu)}]
    lappend macro_rights [expr {[$box xMax] / double($dbu)}]
    set low  [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    if {$high < $core_mid} {
        set channel_low [expr {max($channel_low, $high)}]
    } else {
        set channel_high [expr {min($channel_high, $low)}]
    }
}
set macro_lefts  [lsort -real -unique $macro_lefts]
set macro_rights [lsort -real -unique $macro_rights]
if {[llength $macro_lefts] != 3 || [llength $macro_rights] != 3} {
    error "macros stand in [llength $macro_lefts] columns, not the deskew and two codeword columns"
}
set column_west  [lindex $macro_rights 0]
set channel_west [lindex $macro_lefts 1]
set east_west    [lindex $macro_rights 1]
set trunk_y      [expr {($channel_low + $channel_high) / 2.0}]
set regions      {west column channel east}

proc region_of {x} {
    if {$x < $::column_west} {
        return west
    } elseif {$x < $::channel_west} {
        return column
    } elseif {$x < $::east_west} {
        return channel
    }
    return east
}

# Centre of an instance in microns
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Place of a sink pin: a macro's pin shape, else the cell's centre
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        }
    }
    inst_centre $inst
}

proc is_gate {inst} {
    expr {[$inst findITerm GCLK] ne "NULL"}
}

# Load pins of a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Clock gates by region
# ----------------------------------------------------------------------------

# Gates whose registers span regions are cloned, one gate to a region, where
# the workload's power showed a gain over a single gate with its tree (run
# lp_cts_1). A region's share of a cloned gate keeps the original gate when
# it holds the most registers.
set cloned_gates {
    u_delay_h.u_line_gate.u_cell
    u_demap_h.u_first_gate.u_cell
    u_lms_v.u_delta_gate.u_cell
    u_phase_h.u_step1_gate.u_cell
    u_phase_h.u_step2_gate.u_cell
    u_phase_v.u_step0_gate.u_cell
    u_phase_v.u_step1_gate.u_cell
    u_phase_v.u_step2_gate.u_cell
}
set clone_minimum 8

# A listed gate that the netlist lacks stops the stage, since its clones
# were chosen by name.
foreach name $cloned_gates {
    if {[$block findInst $name] eq "NULL"} {
        error "clock gate $name, listed for cloning, is not in the netlist"
    }
}

set core_net [[$block findBTerm core_clk] getNet]
foreach iterm [net_loads $core_net] {
    set inst [$iterm getInst]
    if {![is_gate $inst]} continue
    set name   [$inst getName]
    set output [[$inst findITerm GCLK] getNet]
    set shares {}
    foreach load [net_loads $output] {
        dict lappend shares [region_of [lindex [pin_place $load] 0]] $load
    }
    set kept {}
    set most 0
    dict for {region loads} $shares {
        if {[llength $loads] > $most} {
            set kept $region
            set most [llength $loads]
        }
    }
    if {[lsearch -exact $cloned_gates $name] >= 0} {
        dict for {region loads} $shares {
            if {$region eq $kept || [llength $loads] < $clone_minimum} continue
            set clone [odb::dbInst_create $block [$inst getMaster] ${name}_$region]
            foreach pin {CLK GATE SCE} {
                [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$output getName]_$region]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach load $loads {
                $load disconnect
                $load connect $net
            }
            $clone setPlacementStatus PLACED
            puts "clock gate $name cloned for [llength $loads] registers in the $region region"
        }
    }
}

# Each gate moves to the centre of its registers, and legalization below
# takes it to the nearest free site.
foreach iterm [net_loads $core_net] {
    set inst [$iterm getInst]
    if {![is_gate $inst]} continue
    set xs {}
    set ys {}
    foreach load [net_loads [[$inst findITerm GCLK] getNet]] {
        lassign [pin_place $load] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr [tcl::mathop::+ {*}$xs] / double([llength $xs])]
    set y [expr [tcl::mathop::+ {*}$ys] / double([llength $ys])]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------

# core_clk enters at the west edge. A root buffer beside the pin drives the
# trunk along the middle of the channel, and one tap buffer for each region,
# at its sinks' centre along the trunk, takes every load of the port in that
# region: registers, clock gates and macro clock pins.
set taps {}
foreach region $regions {
    dict set taps $region loads {}
    dict set taps $region xs {}
}
foreach iterm [net_loads $core_net] {
    lassign [pin_place $iterm] x y
    set region [region_of $x]
    dict with taps $region {
        lappend loads $iterm
        lappend xs $x
    }
}

# Each tap's place along the trunk
set tap_x {}
foreach region $regions {
    set xs [dict get $taps $region xs]
    if {[llength $xs]} {
        dict set tap_x $region [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    }
}

# New clock buffer at a place in microns, its input on a net. The output
# net's name differs from the buffer's, since parasitics files name a net's
# inner nodes as NET:INDEX, which would read as a pin of a cell so named.
proc clock_buffer {name input x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_root_buffer] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The root buffer drives the trunk, and the tap buffers hang on it. The
# east end's tap sits behind a repeater at the middle channel's tap, so that
# the root drives about half the trunk's length: alone it drove 0.40 pF with
# a 0.59 ns edge at ss, which slowed every tap.
set trunk_repeated {east}
lassign [[[$block findBTerm core_clk] getBBox] ll] pin_x pin_y
set root [clock_buffer core_clk_trunk $core_net [expr {max([$core xMin], $pin_x) / double($dbu)}] $trunk_y]
foreach load [net_loads $core_net] {
    if {[$load getInst] ne $root} {
        $load disconnect
    }
}
set trunk_net [[$root findITerm X] getNet]
set trunk_buffers [list $root]
set tap_nets {}
set tap_feeds {}
set previous_x [expr {max([$core xMin], $pin_x) / double($dbu)}]
foreach region $regions {
    if {![dict exists $tap_x $region]} continue
    set feed $trunk_net
    if {[lsearch -exact $trunk_repeated $region] >= 0} {
        set repeater [clock_buffer core_clk_repeater_$region $trunk_net $previous_x $trunk_y]
        lappend trunk_buffers $repeater
        set feed [[$repeater findITerm X] getNet]
    }
    dict set tap_feeds $region $feed
    set previous_x [dict get $tap_x $region]
    set tap [clock_buffer core_clk_tap_$region $feed [dict get $tap_x $region] $trunk_y]
    lappend trunk_buffers $tap
    set net [[$tap findITerm X] getNet]
    foreach load [dict get $taps $region loads] {
        $load connect $net
    }
    lappend tap_nets $net
    puts [format "tap %-8s at %7.1f %7.1f  %4d loads" $region [dict get $tap_x $region] $trunk_y \
        [llength [dict get $taps $region loads]]]
}

# Cells whose poly cut breaks the kit's npc.2 rule beside some neighbours
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
detailed_placement
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The gated trees are built first, so that the trees below the taps and
# reg_clk's tree then balance their registers against the gates' own
# latency. A gated net that is left out of the lists gets no tree.
set gated_nets {}
set pending [concat $tap_nets [list [[$block findBTerm reg_clk] getNet]]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[is_gate $inst]} {
            set gated [[$inst findITerm GCLK] getNet]
            lappend gated_nets [$gated getName]
            lappend pending $gated
        }
    }
}
set root_nets [list [[[$block findBTerm reg_clk] getNet] getName]]
foreach net $tap_nets {
    lappend root_nets [$net getName]
}

# Clock delay cells stand beside the clock buffers, so that a branch that
# must wait for a slower one takes one delay cell in place of a chain of
# buffers.
set tree_cells [concat $clock_buffers sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2]

# The tree builder otherwise takes plain buffers for the gated trees, which
# the workload's power showed to cost more than clock buffers.
set_dont_use {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__bufbuf_*}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_cells -root_buf $clock_root_buffer \
    -clk_nets $gated_nets {*}$lp_cts_options
clock_tree_synthesis -buf_list $tree_cells -root_buf $clock_root_buffer \
    -clk_nets $root_nets {*}$lp_cts_options

# Gate sizes
# The tree builder sizes nearly every gate up to sdlclkp_4, where most drive
# only the first buffer of their tree, and a gate switches at the full clock
# rate. Each gate takes the smallest size whose output edge stays within the
# leaf aim at ss, and the trees below the taps are then built again against
# the gates' new delays, with the gates held at their size.
set gate_masters {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set leaf_slew    0.16
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set output [get_pins [$inst getName]/GCLK]
    set kept   [[$inst getMaster] getName]
    foreach master [lrange $gate_masters 0 [lsearch -exact $gate_masters $kept]] {
        replace_cell [$inst getName] $master
        if {[get_property $output slew_max] <= $leaf_slew} {
            set kept $master
            break
        }
    }
    replace_cell [$inst getName] $kept
    lappend sized_gates [$inst getName]
}
set_dont_touch [get_cells $sized_gates]
clock_tree_synthesis -buf_list $tree_cells -root_buf $clock_root_buffer \
    -clk_nets $root_nets {*}$lp_cts_options
unset_dont_touch [get_cells $sized_gates]
unset_dont_use {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__bufbuf_*}
set_dont_use $dont_use_layout

# ----------------------------------------------------------------------------
# Balance of the regions
# ----------------------------------------------------------------------------

# Each tap's tree is balanced in itself but not against the other taps, and
# the trees differ in depth. Region by region, the tap takes the size and the
# delay cell ahead of it (or none) that give the least spread of the regions'
# mean arrivals at both corners. A second pass takes up the change in the
# trunk's load.
set tap_masters {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set delay_masters {
    {}
    sky130_fd_sc_hd__clkbuf_4        sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}

# Midpoint of the early and late rising core_clk arrival at a pin
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
        error "no rising core_clk arrival at $pin at the $corner corner"
    }
    expr {($early + $late) / 2}
}

# Clock pins of the registers and macros below a net, through buffers and
# clock gates
proc sinks_below {net} {
    set sinks {}
    foreach iterm [net_loads $net] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![is_gate $inst])} {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sinks {*}[sinks_below [$output getNet]]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [rise_arrival $pin $corner]}]
    }
    expr {$total / [llength $pins]}
}

estimate_parasitics -placement
set region_sinks {}
foreach net $tap_nets {
    set region [string map {core_clk_tap_ {} _net {}} [$net getName]]
    dict set region_sinks $region [get_pins [sinks_below $net]]
}

# Delay cell ahead of a region's tap, or none
proc set_tap_delay {region master} {
    set tap   [$::block findInst core_clk_tap_$region]
    set delay [$::block findInst core_clk_delay_$region]
    if {$delay ne "NULL"} {
        set net [[$delay findITerm X] getNet]
        [$tap findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        [$tap findITerm A] connect [dict get $::tap_feeds $region]
    }
    if {$master eq ""} return
    lassign [$tap getLocation] x y
    set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $master] core_clk_delay_$region]
    set net   [odb::dbNet_create $::block core_clk_delay_${region}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect [dict get $::tap_feeds $region]
    [$delay findITerm X] connect $net
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
}

# Spread of the regions' mean arrivals: each region's distance from the
# latest, summed over the regions and both corners
proc region_spread {} {
    set spread 0.0
    foreach corner {slow fast} {
        set means {}
        dict for {region pins} $::region_sinks {
            lappend means [mean_arrival $pins $corner]
        }
        set latest [tcl::mathfunc::max {*}$means]
        foreach mean $means {
            set spread [expr {$spread + $latest - $mean}]
        }
    }
    return $spread
}

set balance [open $cts_report_dir/regions.rpt w]
puts $balance [format "%-5s %-8s %-11s %-16s %6s %8s %8s %8s" pass region tap delay sinks spread "mean ss" "mean ff"]
foreach pass {1 2} {
    dict for {region pins} $region_sinks {
        set tap    [$block findInst core_clk_tap_$region]
        set delay  [$block findInst core_clk_delay_$region]
        set best   [list [[$tap getMaster] getName] [expr {$delay eq "NULL" ? "" : [[$delay getMaster] getName]}]]
        set spread [region_spread]
        foreach delay_master $delay_masters {
            set_tap_delay $region $delay_master
            foreach tap_master $tap_masters {
                replace_cell [$tap getName] $tap_master
                set trial [region_spread]
                if {$trial < $spread - 0.001} {
                    set best   [list $tap_master $delay_master]
                    set spread $trial
                }
            }
        }
        lassign $best tap_master delay_master
        set_tap_delay $region $delay_master
        replace_cell [$tap getName] $tap_master
        puts $balance [format "%-5d %-8s %-11s %-16s %6d %8.3f %8.3f %8.3f" $pass $region \
            [string map {sky130_fd_sc_hd__ {}} $tap_master] [string map {sky130_fd_sc_hd__ {}} $delay_master] \
            [llength $pins] $spread [mean_arrival $pins slow] [mean_arrival $pins fast]]
    }
}
close $balance

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder leaves a macro clock pin up to 200 um from its leaf
# buffer, or on a leaf with registers, and that wire held the slowest clock
# edges of the routed tree at tt. Each pin gets a leaf buffer of its own,
# beside the shared leaf's buffer on the same parent net, and that buffer
# moves to the first row past the macro's halo, square to the pin's edge.
set sram_leaf_gap 2.0
foreach sram $srams {
    set pin [$sram findITerm clk0]
    set net [$pin getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} continue
    if {[llength [$net getITerms]] != 2 && ![is_gate $driver]} {
        set name   [string map {. _} [$sram getName]]
        set parent [[$driver findITerm A] getNet]
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_$name]
        set leaf   [odb::dbNet_create $block clknet_$name]
        $leaf setSigType CLOCK
        [$driver findITerm A] connect $parent
        [$driver findITerm X] connect $leaf
        $pin disconnect
        $pin connect $leaf
        $driver setPlacementStatus PLACED
    }
    if {![is_gate $driver]} {
        replace_cell [$driver getName] $clock_root_buffer
    }
    lassign [pin_place $pin] x y
    set box [$sram getBBox]
    set edges [list \
        west  [expr {$x - [$box xMin] / double($dbu)}] \
        east  [expr {[$box xMax] / double($dbu) - $x}] \
        south [expr {$y - [$box yMin] / double($dbu)}] \
        north [expr {[$box yMax] / double($dbu) - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    set reach [expr {$macro_halo + $sram_leaf_gap}]
    set width [expr {[[$driver getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$driver getMaster] getHeight] / double($dbu)}]
    switch $edge {
        west  { set x [expr {[$box xMin] / double($dbu) - $reach - $width}] }
        east  { set x [expr {[$box xMax] / double($dbu) + $reach}] }
        south { set y [expr {[$box yMin] / double($dbu) - $reach - $height}] }
        north { set y [expr {[$box yMax] / double($dbu) + $reach}] }
    }
    $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts [format "[$sram getName]/clk0 driven by [$driver getName] from %.1f %.1f, %s of the macro" $x $y $edge]
}

# A macro's leaf buffer then takes the clock buffer or delay cell that brings
# its pin nearest to the registers' mean arrival at both corners, among those
# that keep its edge within the leaf aim at ss, because the tree builder can
# leave a macro pin well off that mean (one deskew macro 0.41 ns early in a
# trial of run lp_cts_1).
set sram_leaf_masters [concat $clock_root_buffer [lrange $delay_masters 1 end]]
set register_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[llength [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/SCD]]} {
        lappend register_pins $pin
    }
}
estimate_parasitics -placement
foreach corner {slow fast} {
    dict set register_mean $corner [mean_arrival $register_pins $corner]
}
foreach sram $srams {
    set net    [[$sram findITerm clk0] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [is_gate $driver] || [llength [$net getITerms]] != 2} continue
    set pin  [get_pins [$sram getName]/clk0]
    set best [[$driver getMaster] getName]
    set gap  Inf
    foreach master $sram_leaf_masters {
        replace_cell [$driver getName] $master
        if {[get_property $pin slew_max] > $leaf_slew} continue
        set trial 0.0
        foreach corner {slow fast} {
            set trial [expr {$trial + abs([rise_arrival $pin $corner] - [dict get $register_mean $corner])}]
        }
        if {$trial < $gap} {
            set best $master
            set gap  $trial
        }
    }
    replace_cell [$driver getName] $best
    puts [format "[$sram getName]/clk0 leaf %s, %+.3f ns at ss from the registers' mean" \
        [string map {sky130_fd_sc_hd__ {}} $best] [expr {[rise_arrival $pin slow] - [dict get $register_mean slow]}]]
}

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
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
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

# Each SRAM's clk0 may come through a clock gate of its own and its buffers.
# The check climbs from the pin through every stage below which no register
# is clocked, and the net above the last of them must clock registers, so
# that the SRAM and those registers share the tree down to that stage.
foreach sram $srams {
    set net    [[$sram findITerm clk0] getNet]
    set stages {}
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "[$sram getName]/clk0 hangs on [$net getName], which no cell drives"
        }
        lappend stages [$driver getName]
        set input [expr {[is_gate $driver] ? [$driver findITerm CLK] : [$driver findITerm A]}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "[$sram getName]/clk0 behind [$driver getName], which has no clock input"
        }
        set net [$input getNet]
        set registers [registers_below $net]
        if {$registers > 0} break
    }
    puts "[$sram getName]/clk0 behind [join $stages { and }] on [$net getName], beside $registers registers"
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
    foreach sram $srams {
        set pin    [$sram getName]/clk0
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
