# ============================================================================
# check_floorplan.tcl  Hold the placed xpic to its floorplan and scan targets
# ============================================================================
# Reads the placed DEF, or the DEF named by CHECK_DEF, and sources the edit
# script named by CHECK_EDIT first, if any. A routed layout (CHECK_ROUTED) is
# held to the utilization limit of its revision (CHECK_REVISION) in
# flow/utilization_limits.tcl. Prints one line for each check and ends with
# an error if any fails.

source flow/settings.tcl
source flow/pin_order.tcl
source flow/utilization_limits.tcl
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : ""}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : $place_def}]
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set failures 0
proc verdict {name passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set insets [list \
    [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set least [tcl::mathfunc::min {*}$insets]
verdict core_inset [expr {$least >= 10 * $dbu}] "least inset [microns $least] um (at least 10)"

lassign $core_origin origin_x origin_y
set expected [list [expr {round($origin_x * $dbu)}] [expr {round($origin_y * $dbu)}]]
set found    [list [$core xMin] [$core yMin]]
verdict core_origin [expr {$expected eq $found}] "core at ([microns [$core xMin]], [microns [$core yMin]]) um, settings ($origin_x, $origin_y)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set slot_failures {}
foreach slot $macro_slots {
    lassign $slot pattern column row orientation
    set matches [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
    if {[llength $matches] != 1} {
        lappend slot_failures "$pattern matches [llength $matches] macros"
        continue
    }
    set inst [lindex $matches 0]
    set box  [$inst getBBox]
    set slot_box($column,$row) $box
    if {[$inst getOrient] ne $orientation} {
        lappend slot_failures "$pattern is [$inst getOrient], not $orientation"
    }
    if {$column eq "west" && [$box xMin] != [$core xMin]} {
        lappend slot_failures "$pattern is not flush with the west core edge"
    }
    if {$column eq "east_outer" && [$box xMax] != [$core xMax]} {
        lappend slot_failures "$pattern is not flush with the east core edge"
    }
    if {$row eq "north" && [$box yMax] != [$core yMax]} {
        lappend slot_failures "$pattern is not flush with the north core edge"
    }
    if {$row eq "south" && [$box yMin] != [$core yMin]} {
        lappend slot_failures "$pattern is not flush with the south core edge"
    }
    if {[lsearch -exact $macro_top_exempt $pattern] < 0} {
        set above [expr {fmod([$box yMax] / double($dbu), $gcell_pitch)}]
        lassign $macro_top_window low high
        if {$above < $low || $above > $high} {
            lappend slot_failures "$pattern top lies [format %.2f $above] um above a routing-grid line"
        }
    }
}
if {[llength $macros] != [llength $macro_slots]} {
    lappend slot_failures "[llength $macros] macros for [llength $macro_slots] slots"
}
verdict macro_slots [expr {[llength $slot_failures] == 0}] [expr {[llength $slot_failures] ? [join $slot_failures "; "] : "[llength $macros] macros in their slots and orientations"}]

set channel_failures {}
foreach row {north south} {
    if {![info exists slot_box(east_inner,$row)] || ![info exists slot_box(east_outer,$row)]} continue
    set width [expr {[$slot_box(east_outer,$row) xMin] - [$slot_box(east_inner,$row) xMax]}]
    if {abs($width - $macro_channel * $dbu) > 1} {
        lappend channel_failures "$row channel [microns $width] um"
    }
}
verdict macro_channel [expr {[llength $channel_failures] == 0}] [expr {[llength $channel_failures] ? [join $channel_failures "; "] : "channels of $macro_channel um between codeword pairs"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
verdict macro_halo [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

set soft 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row {north south} {
        if {![info exists slot_box(east_inner,$row)]} continue
        set inner $slot_box(east_inner,$row)
        if {[$box xMin] == [$inner xMax] && [$box xMax] == [$slot_box(east_outer,$row) xMin]
            && [$box yMin] < [$inner yMax] && [$box yMax] > [$inner yMin]} {
            incr soft
        }
    }
}
verdict channel_blockage [expr {$soft == 2}] "$soft of 2 channels under a soft blockage"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc expand_pins {names} {
    set bits {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name whole bus from to]} {
            set step [expr {$from <= $to ? 1 : -1}]
            for {set bit $from} {$bit != $to + $step} {incr bit $step} {
                lappend bits "$bus\[$bit\]"
            }
        } else {
            lappend bits $name
        }
    }
    return $bits
}

lassign [split $signal_layers -] bottom_layer top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set pin_failures {}
set listed {}
foreach edge {west east north south} {
    set previous -1
    foreach name [expand_pins $pin_order($edge)] {
        lappend listed $name
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend pin_failures "$name is no port"
            continue
        }
        if {[llength [$bterm getBPins]] == 0} {
            lappend pin_failures "$name has no pin shape"
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set on_edge [switch $edge {
                    west  { expr {[$box xMin] == [$die xMin]} }
                    east  { expr {[$box xMax] == [$die xMax]} }
                    south { expr {[$box yMin] == [$die yMin]} }
                    north { expr {[$box yMax] == [$die yMax]} }
                }]
                if {!$on_edge} {
                    lappend pin_failures "$name is not on the $edge edge"
                }
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend pin_failures "$name lies on [[$box getTechLayer] getName]"
                }
                set along [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
            }
        }
        if {$along <= $previous} {
            lappend pin_failures "$name is out of order on the $edge edge"
        }
        set previous $along
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        lappend pin_failures "[$bterm getName] has no place in the pin order"
    }
}
verdict pin_sides [expr {[llength $pin_failures] == 0}] [expr {[llength $pin_failures] ? [join [lrange $pin_failures 0 4] "; "] : "[llength $listed] pins on their edges, in order, at $top_layer or below"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set layer_failures {}
if {$signal_layers ne "met1-met4"} {
    lappend layer_failures "signal layers are $signal_layers"
}
lassign [split $clock_layers -] clock_bottom clock_top
if {[[[ord::get_db_tech] findLayer $clock_top] getRoutingLevel] > $top_level} {
    lappend layer_failures "clock layers reach $clock_top"
}
# An ECO's layout is read after routing, where every net has its wires.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
foreach net [$block getNets] {
    if {$routed} break
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        lappend layer_failures "[$net getName] is routed before the router"
        break
    }
}
verdict routing_layers [expr {[llength $layer_failures] == 0}] [expr {[llength $layer_failures] ? [join $layer_failures "; "] : "signals and clocks on $signal_layers"}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Area of a spare list: a CSV file with a header row, a master column and an
# optional count column
proc list_area {path} {
    if {![file readable $path]} {
        return [list 0 0 "spare list $path not found"]
    }
    set channel [open $path]
    set lines {}
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            lappend lines $line
        }
    }
    close $channel
    set header [lmap field [split [lindex $lines 0] ,] {string trim $field}]
    set master_column [lsearch -exact $header master]
    set count_column  [lsearch -exact $header count]
    if {$master_column < 0} {
        return [list 0 0 "spare list $path has no master column"]
    }
    set area  0.0
    set cells 0
    set row   1
    foreach line [lrange $lines 1 end] {
        incr row
        set fields [lmap field [split $line ,] {string trim $field}]
        if {[llength $fields] != [llength $header]} {
            return [list 0 0 "line $row of $path has [llength $fields] fields for [llength $header] columns"]
        }
        set name  [lindex $fields $master_column]
        set count [expr {$count_column < 0 ? 1 : [lindex $fields $count_column]}]
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || ![string is integer -strict $count]} {
            return [list 0 0 "line $row of $path names no known master with a whole count: $line"]
        }
        set area  [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
        incr cells $count
    }
    return [list $area $cells ""]
}

# Standard cells less taps, end caps and fill, over the core less the macros
set free  [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set free [expr {$free - $area}]
    } elseif {[$master getName] ni [list $tap_master $endcap_master] && ![$master isFiller]} {
        set cells [expr {$cells + $area}]
    }
}
set utilization [expr {100 * $cells / $free}]

# A build on a routed layout is held to its own entry of the routed limits.
if {!$routed} {
    verdict utilization [expr {$utilization <= $max_utilization}] "[format %.2f $utilization] % of the core less macros (at most $max_utilization)"
} elseif {![info exists routed_limit($revision)]} {
    verdict utilization 0 "[format %.3f $utilization] % of the core less macros, and no routed limit for revision '$revision'"
} else {
    lassign $routed_limit($revision) start start_figure added allowance
    set problems {}
    if {![string is double -strict $start_figure]} {
        lappend problems "no routed utilization of $start given"
    }
    if {[regexp {^([0-9.]+)/([0-9.]+)$} $allowance whole numerator denominator]} {
        set allowance [expr {double($numerator) / $denominator}]
    }
    if {[string is double -strict $added]} {
        set added_area $added
        set listed ""
    } else {
        lassign [list_area $added] added_area count problem
        if {$problem ne ""} {
            lappend problems $problem
        }
        set listed " in $count cells of $added"
    }
    if {[llength $problems]} {
        verdict utilization 0 "[format %.3f $utilization] % of the core less macros, [join $problems {; }]"
    } else {
        set limit [expr {$start_figure + 100 * $added_area * $allowance * $dbu * $dbu / $free}]
        verdict utilization [expr {$utilization <= $limit}] [format "%.3f %% of the core less macros (at most %.3f: %s %.3f + %.1f um2%s x %.2f)" \
            $utilization $limit $start $start_figure $added_area $listed $allowance]
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Loads of a net, followed through buffers
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
        if {[[$iterm getMTerm] getName] eq "A" && [llength $outputs] == 1 && [[$inst getMaster] getName] ne $::tie_master
            && [llength [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] == 1} {
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL"} {
                lappend loads {*}[net_loads $next]
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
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
            return "none"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "none"
        }
        set net [$input getNet]
    }
    return "none"
}

proc feeds_only_flops {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [net_loads $net]
    set data 0
    foreach load $loads {
        if {[string match *dbBTerm* $load]} continue
        set pin [[$load getMTerm] getName]
        if {$pin eq "SCD"} continue
        if {$pin ne "D" || [[$load getInst] findITerm SCD] eq "NULL"} {
            return 0
        }
        incr data
    }
    return [expr {$data > 0}]
}

# Spare tie nets: spare_c<NNN>_lo and _hi, driven by that cluster's tie cell
proc spare_tie_net {net} {
    if {$net eq "NULL" || ![regexp {^(spare_c[0-9]+)_(lo|hi)$} [$net getName] whole cluster]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            return [expr {[$driver getName] eq "${cluster}_tie" && [[$driver getMaster] getName] eq $::tie_master}]
        }
    }
    return 0
}

# Design and spare flops
# A spare flop (spare_c<NNN>_<index> or spare_id_*) whose clock is on a spare
# tie net is unused and stays off the chains. Once its clock is on a real
# clock it is a design flop, and the chains must hold it.
set scan_flops  {}
set spare_flops {}
set spare_failures {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    if {![regexp {^spare_(c[0-9]+_[0-9]+|id_.+)$} $name]
        || ![string match sky130_fd_sc_hd__sdfrtp_* [[$inst getMaster] getName]]
        || ![spare_tie_net [[$inst findITerm CLK] getNet]]} {
        lappend scan_flops $inst
        continue
    }
    lappend spare_flops $inst
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![spare_tie_net [$iterm getNet]]} {
            lappend spare_failures "$name $pin is off the spare tie nets"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]] > 0} {
            lappend spare_failures "$name $pin has a load"
        }
    }
}
set spare_count "[llength $spare_flops] unused spare flops"
verdict spare_flops [expr {[llength $spare_failures] == 0}] [expr {[llength $spare_failures] ? "$spare_count; [join [lrange $spare_failures 0 4] {; }]" : "$spare_count, off the chains, inputs tied, outputs open"}]

set chain_failures {}
set on_chain {}
set lengths {}
for {set chain 0} {$chain <= $reg_chain} {incr chain} {
    set clock [expr {$chain == $reg_chain ? "reg_clk" : "core_clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    set length 0
    set last ""
    while 1 {
        set next {}
        set out 0
        foreach load [net_loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set out 1
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {[llength $next] > 1} {
            lappend chain_failures "chain $chain forks after $length flops"
            break
        }
        if {[llength $next] == 0} {
            if {!$out} {
                lappend chain_failures "chain $chain ends after $length flops short of scan_out\[$chain\]"
            }
            break
        }
        set last [lindex $next 0]
        if {[lsearch -exact $on_chain $last] >= 0} {
            lappend chain_failures "chain $chain loops at [$last getName]"
            break
        }
        lappend on_chain $last
        incr length
        set port [clock_port [[$last findITerm CLK] getNet]]
        if {$port ne $clock} {
            lappend chain_failures "[$last getName] on chain $chain is clocked from $port"
        }
        set net [[$last findITerm Q] getNet]
    }
    if {$last ne "" && [feeds_only_flops $last]} {
        lappend chain_failures "chain $chain ends on [$last getName], which feeds only flops"
    }
    lappend lengths $length
}
foreach inst $on_chain {
    set chained($inst) 1
}
set off_chain [lmap inst $scan_flops {expr {[info exists chained($inst)] ? [continue] : [$inst getName]}}]
if {[llength $off_chain]} {
    set chain_failures [linsert $chain_failures 0 "[llength $off_chain] of [llength $scan_flops] design scan flops off the chains ([join [lrange $off_chain 0 2] {, }])"]
}
verdict scan_chains [expr {[llength $chain_failures] == 0}] [expr {[llength $chain_failures] ? [join [lrange $chain_failures 0 4] "; "] : "[llength $scan_flops] design scan flops in [expr {$reg_chain + 1}] chains of $lengths"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    error "$failures floorplan or scan checks failed"
}
puts "all floorplan and scan checks passed"
