# ============================================================================
# check_stage.tcl  Constraint, macro and supply checks on a placed stage
# ============================================================================
# Reads the DEF named by CHECK_DEF (default: the placed DEF) and the SDC named
# by CHECK_SDC (default: the functional mode), and sources CHECK_EDIT first if
# it is set. Prints one line for each check and ends with an error if any
# fails.

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : $place_def}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_func}]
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

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Every object query of the SDC is wrapped while the file is read, so that a
# query which finds nothing is counted rather than passing with a warning.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename checked_$query $query
}
verdict sdc_matches [expr {[llength $empty_queries] == 0}] \
    "[llength $empty_queries] queries matched nothing [lrange $empty_queries 0 4]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set setup_lines {}
foreach line [split $setup_report "\n"] {
    if {[string trim $line] ne ""} {
        lappend setup_lines [string trim $line]
    }
}
verdict constrained [expr {[llength $setup_lines] == 0}] \
    "check_setup reports [llength $setup_lines] lines [lrange $setup_lines 0 3]"

# Unclocked register pins
# The deskew SRAMs' unused port-1 clock pins are tied low by design, so a
# clock pin whose net a tie cell drives is no fault.
sta::redirect_string_begin
check_setup -verbose -no_clock
set clock_report [sta::redirect_string_end]
set unclocked {}
foreach line [split $clock_report "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Warning*" $pin_name]} {
        continue
    }
    set pin    [get_pins $pin_name]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || ![string match "*conb*" [get_property [get_cells -of_objects $driver] ref_name]]} {
        lappend unclocked $pin_name
    }
}
verdict clocked [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] register clock pins without a clock [lrange $unclocked 0 3]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set illegal {}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 != 0 || $y % 5 != 0} {
        lappend illegal "$name off the 5 nm grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
            [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
verdict macros_legal [expr {[llength $macros] == 6 && [llength $illegal] == 0}] \
    "[llength $macros] macros [lrange $illegal 0 3]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies [expr {[llength $open_supplies] == 0}] \
    "[llength $open_supplies] supply pins unconnected [lrange $open_supplies 0 3]"

if {$failures > 0} {
    error "$failures stage checks failed"
}
