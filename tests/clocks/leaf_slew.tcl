# ============================================================================
# leaf_slew.tcl  Clock pin slew of the routed layout at tt
# ============================================================================
# Reads the routed DEF named by LEAF_DEF and, where LEAF_SPEF names one, the
# sign-off's typical parasitics; otherwise the DEF is extracted with the
# kit's nominal rules into the build folder. LEAF_EDIT is sourced before
# timing if it is set.

source flow/settings.tcl

set leaf_limit  0.130
set leaf_listed 20
set tt_corner   tt_025C_1v80
set tt_rules    $rcx_dir/rules.openrcx.sky130A.nom.calibre

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$tt_corner.lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_def $::env(LEAF_DEF)

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {[info exists ::env(LEAF_EDIT)]} {
    source $::env(LEAF_EDIT)
}

if {[info exists ::env(LEAF_SPEF)] && $::env(LEAF_SPEF) ne ""} {
    set parasitics $::env(LEAF_SPEF)
    read_spef $parasitics
} else {
    set parasitics "extraction with [file tail $tt_rules]"
    set spef $build_dir/clock_leaves/${design}_$tt_corner.spef
    file mkdir [file dirname $spef]
    define_process_corner -ext_model_index 0 $tt_corner
    extract_parasitics -ext_model_file $tt_rules
    write_spef $spef
    read_spef $spef
}
# Drivers without parasitics or with some only, by pin name. The report lists
# the unannotated drivers and then the partly annotated ones.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation whole found]} {
    error "no parasitic annotation report"
}
set unannotated_pins {}
set section {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line whole section]} continue
    if {[regexp {^\s+(\S+)\s*$} $line whole name]} {
        dict set unannotated_pins $name 1
        if {$section eq "unannotated"} {
            incr listed
        }
    }
}
if {$found != [expr {[info exists listed] ? $listed : 0}]} {
    error "$found unannotated drivers reported, [expr {[info exists listed] ? $listed : 0}] listed"
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Every clock pin of a register, clock gate or macro that a clock reaches
set leaves {}
foreach pin [all_registers -clock_pins -clock [all_clocks]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
        error "no slew at [get_full_name $pin]"
    }
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set cell   [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
    if {[llength $driver] && [dict exists $unannotated_pins [get_full_name $driver]]} {
        dict set unannotated [get_full_name $net] 1
    }
    lappend leaves [list $slew [get_full_name $pin] [get_full_name $net] $cell]
}
if {![llength $leaves]} {
    error "no clock pins found"
}
set leaves [lsort -real -decreasing -index 0 $leaves]

set unannotated [dict size [expr {[info exists unannotated] ? $unannotated : {}}]]
set over 0
foreach leaf $leaves {
    if {[lindex $leaf 0] > $leaf_limit} {
        incr over
    }
}
puts "Clock pin slew at $tt_corner, $parasitics, limit [format %.3f $leaf_limit] ns"
puts "clock nets without parasitics $unannotated"
puts [format "%-6s %-56s %-36s %s" slew pin net driver]
foreach leaf [lrange $leaves 0 [expr {$leaf_listed - 1}]] {
    lassign $leaf slew pin net cell
    puts [format "%.4f %-56s %-36s %s" $slew $pin $net [string map {sky130_fd_sc_hd__ {}} $cell]]
}
set worst [lindex $leaves 0]
if {$over || $unannotated} {
    puts [format "FAIL leaf slew: %d of %d clock pins over %.3f ns, worst %.4f ns at %s on %s, %d clock nets without parasitics" \
        $over [llength $leaves] $leaf_limit [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] $unannotated]
    exit 1
}
puts [format "PASS leaf slew: %d clock pins, worst %.4f ns at %s" [llength $leaves] [lindex $worst 0] [lindex $worst 1]]
