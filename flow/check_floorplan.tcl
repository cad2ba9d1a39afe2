# ============================================================================
# check_floorplan.tcl  Hold the placed xpic to its floorplan and scan targets
# ============================================================================
# Reads the placed DEF, or the DEF named by CHECK_DEF, and sources the edit
# script named by CHECK_EDIT first, if any. Prints one line for each check and
# ends with an error if any fails.

source flow/settings.tcl
source flow/pin_order.tcl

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

# An ECO adds cells to a routed layout in the same outline, so it is held
# to the final revision's placement limit, which the plan gives for the
# outline's fullest build.
if {$routed} {
    set max_utilization 48.0
}
verdict utilization [expr {$utilization <= $max_utilization}] "[format %.1f $utilization] % of the core less macros (at most $max_utilization)"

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

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}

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
if {[llength $on_chain] != [llength $scan_flops]} {
    lappend chain_failures "[llength $on_chain] of [llength $scan_flops] scan flops on the chains"
}
verdict scan_chains [expr {[llength $chain_failures] == 0}] [expr {[llength $chain_failures] ? [join [lrange $chain_failures 0 4] "; "] : "[expr {$reg_chain + 1}] chains of $lengths flops"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    error "$failures floorplan or scan checks failed"
}
puts "all floorplan and scan checks passed"
