# ============================================================================
# lp_downsize_common.tcl  Queries shared by the downsizing scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The sign-off writes one SPEF a corner, named by the Liberty corner
proc read_signoff_parasitics {folder} {
    foreach corner {slow fast} name [list $::slow_corner $::fast_corner] {
        set spef $folder/$name.spef
        if {![file exists $spef]} {
            error "no parasitics $spef"
        }
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The database may keep a backslash ahead of each bracket; the timer's
# queries take brackets escaped once.
proc timer_name {name} {
    return [string map {\[ \\\[ \] \\\]} [string map {\\ {}} $name]]
}

proc timer_cell {name} {
    set cell [get_cells -quiet [timer_name $name]]
    if {[llength $cell] != 1} {
        error "no cell $name in the timer's netlist"
    }
    return $cell
}

# ----------------------------------------------------------------------------
# Cells that keep their size
# ----------------------------------------------------------------------------

proc buffer_like {master} {
    return [regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Clock tree: from each clock source through buffers, inverters and clock
# gates, up to the registers' and macros' clock pins
proc clock_tree_cells {block} {
    set found [dict create]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend nets [$bterm getNet]
            }
        }
    }
    if {![llength $nets]} {
        error "no clock source found"
    }
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[dict exists $found $inst]} continue
            if {([string match *dlclkp_* $master] && $pin eq "CLK") || ([buffer_like $master] && $pin eq "A")} {
                dict set found $inst 1
                set next [output_net $inst]
                if {$next ne ""} {
                    lappend nets $next
                }
            }
        }
    }
    return [dict keys $found]
}

# Buffers and delay cells whose loads, through further such cells, are
# scan data pins and scan outputs alone
proc scan_only {inst} {
    if {[dict exists $::scan_only_memo $inst]} {
        return [dict get $::scan_only_memo $inst]
    }
    dict set ::scan_only_memo $inst 0
    set net [output_net $inst]
    set result [expr {$net ne ""}]
    if {$result} {
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                set result 0
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} continue
            if {![buffer_like [[$load getMaster] getName]] || ![scan_only $load]} {
                set result 0
                break
            }
        }
    }
    dict set ::scan_only_memo $inst $result
    return $result
}

proc kept_cells {block} {
    set kept [dict create]
    foreach inst [clock_tree_cells $block] {
        dict set kept $inst clock
    }
    set ::scan_only_memo [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock]} {
            dict set kept $inst macro
            continue
        }
        foreach pattern $::downsize_kept_names {
            if {[string match $pattern [$inst getName]]} {
                dict set kept $inst name
            }
        }
        foreach pattern $::downsize_kept_masters {
            if {[string match $pattern $name]} {
                dict set kept $inst master
            }
        }
        if {![dict exists $kept $inst] && [buffer_like $name] && [scan_only $inst]} {
            dict set kept $inst scan
        }
    }
    set counts [dict create]
    dict for {inst reason} $kept {
        dict incr counts $reason
    }
    puts "downsize: cells kept by reason: $counts"
    return [dict keys $kept]
}

# ----------------------------------------------------------------------------
# Driver figures
# ----------------------------------------------------------------------------

# For each output pin of a cell, at the slow corner: its load and Liberty
# limit in fF, the worst slew on its net in ns (at the pin or a load), and
# its worst setup slack
proc driver_figures {cell} {
    set figures {}
    set scene [sta::find_scene slow]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set load [expr {[$net capacitance $scene max] * 1e15}]
        sta::with_output_to_variable text [list report_check_types -max_capacitance -max_slew \
            -net [get_full_name $net] -scenes slow -verbose -digits 5]
        if {![regexp {max capacitance\s+([-0-9.eE]+)} $text whole limit]} {
            error "no capacitance limit for [get_full_name $pin] in: $text"
        }
        if {![regexp {\nmax slew\s+[-0-9.eE]+\s+slew\s+([-0-9.eE]+)} $text whole slew]} {
            error "no slew for the net of [get_full_name $pin]"
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} {
            set slack 1e30
        }
        lappend figures [list [get_full_name $pin] $load [expr {$limit * 1000.0}] $slew $slack]
    }
    return $figures
}
