# ============================================================================
# port_enables.tcl  Clock gates enabled from ports, at both corners
# ============================================================================
# Every clock gate whose enable reaches back to an input port is timed from
# that port, with the constraints' input delays as the port window: setup at
# the slow corner against the latest input and hold at the fast corner
# against the earliest. PORT_ENABLES_SDC may name constraints read after the
# functional ones (a planted case).

source flow/settings.tcl
source flow/corners.tcl
read_db $final_db

foreach corner {slow fast} {
    read_spef -corner $corner $final_spef($corner)
}
set ::clock_tree_built 1
read_sdc $sdc_func
if {[info exists ::env(PORT_ENABLES_SDC)]} {
    source $::env(PORT_ENABLES_SDC)
}

set report [open $timing_report_dir/port_enables.rpt w]
set failures 0
set checked  0

# Functional inputs only: the clocks, resets and test ports are not enables.
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk reg_clk core_rst_n reg_rst_n scan_en test_mode} || [string match scan_in* $name]} continue
    lappend inputs $port
}

foreach pin [get_pins -hierarchical */GATE] {
    set gate [get_full_name [get_cells -of_objects $pin]]
    set starts {}
    foreach start [get_fanin -to $pin -startpoints_only] {
        if {[lsearch -exact [lmap port $inputs {get_full_name $port}] [get_full_name $start]] >= 0} {
            lappend starts [get_full_name $start]
        }
    }
    foreach port [lsort -unique $starts] {
        incr checked
        foreach {corner check} {slow max fast min} {
            set path [find_timing_paths -from [get_ports $port] -to $pin -path_delay $check -scenes $corner]
            if {![llength $path]} {
                puts $report "FAIL $gate from $port: no $check path at the $corner corner"
                incr failures
                continue
            }
            set slack [get_property $path slack]
            set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
            if {$slack < 0} { incr failures }
            puts $report [format "%s %-40s from %-12s %-5s %s %+.3f ns" $verdict $gate $port $corner \
                [expr {$check eq "max" ? "setup" : "hold "}] $slack]
            report_checks -from [get_ports $port] -to $pin -path_delay $check -scenes $corner \
                -format full_clock_expanded -digits 3 >> $timing_report_dir/port_enables_paths.rpt
        }
    }
}

if {$checked == 0} {
    puts $report "FAIL no clock gate is enabled from an input port"
    incr failures
}
close $report
puts [exec cat $timing_report_dir/port_enables.rpt]
if {$failures} {
    error "$failures port-fed clock gate checks failed"
}
