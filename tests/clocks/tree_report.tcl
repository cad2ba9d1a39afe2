# ============================================================================
# tree_report.tcl  Figures of the core_clk tree at both corners
# ============================================================================
# Reads the database named by TREE_DB and writes TREE_REPORT. A routed
# database (TREE_ROUTED=1) is extracted at each corner's own rules, a tree
# stage's database is timed on placement estimates.

source flow/settings.tcl
source flow/corners.tcl

set tree_db     $::env(TREE_DB)
set tree_report $::env(TREE_REPORT)
set routed      [expr {[info exists ::env(TREE_ROUTED)] && $::env(TREE_ROUTED)}]
set corners     {slow fast}

read_db $tree_db
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
if {$routed} {
    foreach corner $corners {
        extract_parasitics -ext_model_file $rcx_rules($corner)
        set spef [file rootname $tree_report]_$corner.spef
        write_spef $spef
        lappend spefs $corner $spef
    }
    foreach {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Walk of the tree
# ----------------------------------------------------------------------------

# From the clock port down through buffers, inverters and clock gates. Sinks
# are register clock pins and macro clock pins; depth counts the buffers,
# inverters and gates between the port and a sink. Cells without an output
# on the tree, such as antenna diodes, are neither.
set buffers {}
set gates   {}
set sinks   {}
set depths  {}
set pending [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$inst findITerm GCLK] eq "NULL")} {
            lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            lappend depths $depth
            continue
        }
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
        if {![llength $outputs]} continue
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates [$inst getName]
        } else {
            lappend buffers [$inst getName]
        }
        foreach output $outputs {
            lappend pending [list $output [expr {$depth + 1}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Arrivals and slews
# ----------------------------------------------------------------------------

# Midpoint of the early and late rising core_clk arrival at a pin
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
        error "no rising core_clk arrival at $pin at the $corner corner"
    }
    expr {($early + $late) / 2}
}

# Greatest rising or falling slew at a pin
proc max_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text whole rise fall]} {
        error "no slew at [get_full_name $pin] at the $corner corner"
    }
    expr {max($rise, $fall)}
}

set report [open $tree_report w]
puts $report "core_clk tree of $tree_db, [expr {$routed ? {extracted} : {placement estimates}}]"
puts $report [format "%-22s %d" sinks [llength $sinks]]
puts $report [format "%-22s %d" buffers [llength $buffers]]
puts $report [format "%-22s %d" gates [llength [lsort -unique $gates]]]
set kinds {}
foreach buffer $buffers {
    dict incr kinds [string map {sky130_fd_sc_hd__ {}} [[[$block findInst $buffer] getMaster] getName]]
}
puts $report [format "%-22s %s" buffer_cells [lsort -stride 2 $kinds]]
puts $report [format "%-22s %d" depth_min [tcl::mathfunc::min {*}$depths]]
puts $report [format "%-22s %d" depth_max [tcl::mathfunc::max {*}$depths]]

foreach corner $corners {
    set arrivals {}
    set worst_slew 0.0
    set worst_pin  {}
    foreach sink $sinks {
        set pin [get_pins $sink]
        lappend arrivals [rise_arrival $pin $corner]
        set slew [max_slew $pin $corner]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  $sink
        }
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]}]
    puts $report [format "%-22s %.3f" insertion_min_$corner $low]
    puts $report [format "%-22s %.3f" insertion_mean_$corner $mean]
    puts $report [format "%-22s %.3f" insertion_max_$corner $high]
    puts $report [format "%-22s %.3f" skew_$corner [expr {$high - $low}]]
    puts $report [format "%-22s %.3f  %s" leaf_slew_$corner $worst_slew $worst_pin]
}
close $report
