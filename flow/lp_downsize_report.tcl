# ============================================================================
# lp_downsize_report.tcl  Downsized drivers against their bounds
# ============================================================================
# Reads a routed DEF with the sign-off's parasitics of that DEF and the
# stage's list of downsized cells (see flow/lp_downsize.mk), writes
# downsized.rpt and stops with an error when a driver breaks a bound.

source flow/settings.tcl
if {[info exists ::env(XPIC_THREADS)]} {
    set thread_count $::env(XPIC_THREADS)
}
source flow/corners.tcl
source lp/downsize.tcl
source flow/lp_downsize_common.tcl

set layout_def   $::env(XPIC_DOWNSIZE_DEF)
set parasitics   $::env(XPIC_DOWNSIZE_PARASITICS)
set sizes_file   $::env(XPIC_DOWNSIZE_SIZES)
set report_file  $::env(XPIC_DOWNSIZE_REPORT)

foreach input [list $layout_def $sizes_file] {
    if {![file exists $input]} {
        error "no $input"
    }
}

read_def $layout_def
set ::clock_tree_built 1
read_sdc $sdc_func
read_signoff_parasitics $parasitics
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Downsized cells
# ----------------------------------------------------------------------------

set downsized [dict create]
set file [open $sizes_file]
set number 0
while {[gets $file line] >= 0} {
    incr number
    if {[catch {llength $line} words] || $words != 3} {
        error "$sizes_file:$number: not a line of cell, old and new master"
    }
    dict set downsized {*}$line
}
close $file

# A planted fault for the report's own check
if {[info exists ::env(XPIC_DOWNSIZE_CASE)]} {
    source $::env(XPIC_DOWNSIZE_CASE)
}

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

set report [open $report_file w]
puts $report "Downsized drivers at $slow_corner on the sign-off's parasitics of $layout_def"
puts $report [format "Bounds: load at most %.0f%% of the Liberty limit, slew at most %.2f ns on the net, setup slack at least %.2f ns" \
    [expr {100 * $downsize_load_share}] $downsize_slew_limit $downsize_setup_stop]
puts $report ""
puts $report [format "%-44s %-26s %-26s %-5s %8s %8s %7s %7s %8s  %s" \
    cell from to pin "load_fF" "bound" "slew_ns" "bound" "slack_ns" verdict]

set breaking 0
set area_saved 0.0
set pairs [dict create]
set worst_share 0.0
set worst_slew  0.0
set worst_slack 1e30
dict for {name sizes} $downsized {
    lassign $sizes old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "downsized cell $name is not in $layout_def"
    }
    if {[[$inst getMaster] getName] ne $new} {
        error "$name is [[$inst getMaster] getName] in $layout_def, not $new"
    }
    set old_master [[ord::get_db] findMaster $old]
    if {$old_master eq "NULL"} {
        error "no master $old"
    }
    set area_saved [expr {$area_saved + ([$old_master getWidth] * [$old_master getHeight] \
        - [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]) / 1e6}]
    dict incr pairs [list $old $new]
    set figures [driver_figures [timer_cell $name]]
    if {![llength $figures]} {
        error "downsized cell $name drives no net"
    }
    foreach figure $figures {
        lassign $figure pin load limit slew slack
        set bound [expr {$downsize_load_share * $limit}]
        set faults {}
        if {$load > $bound} {
            lappend faults load
        }
        if {$slew > $downsize_slew_limit} {
            lappend faults slew
        }
        if {$slack < $downsize_setup_stop} {
            lappend faults setup
        }
        set verdict [expr {[llength $faults] ? "BREAKS [join $faults ,]" : "ok"}]
        if {[llength $faults]} {
            incr breaking
        }
        set worst_share [expr {max($worst_share, $load / $limit)}]
        set worst_slew  [expr {max($worst_slew, $slew)}]
        set worst_slack [expr {min($worst_slack, $slack)}]
        puts $report [format "%-44s %-26s %-26s %-5s %8.2f %8.2f %7.3f %7.2f %8.3f  %s" \
            [string map {\\ {}} $name] [string map {sky130_fd_sc_hd__ {}} $old] [string map {sky130_fd_sc_hd__ {}} $new] \
            [lindex [split $pin /] end] $load $bound $slew $downsize_slew_limit \
            [expr {$slack > 1e29 ? "inf" : $slack}] $verdict]
    }
}
puts $report ""
puts $report [format "%-22s %d" drivers [dict size $downsized]]
puts $report [format "%-22s %.3f" worst_load_share $worst_share]
puts $report [format "%-22s %.3f" worst_slew_ns $worst_slew]
puts $report [format "%-22s %s" worst_slack_ns [expr {$worst_slack > 1e29 ? "none" : [format %.3f $worst_slack]}]]
puts $report [format "%-22s %d" pins_breaking $breaking]
puts $report [format "%-22s %.1f" area_saved_um2 $area_saved]
puts $report ""
puts $report [format "%-34s %-34s %6s" from to cells]
foreach {pair count} [lsort -stride 2 -integer -decreasing -index 1 $pairs] {
    puts $report [format "%-34s %-34s %6d" {*}$pair $count]
}
close $report

puts "downsize report: [dict size $downsized] drivers, $breaking pins break a bound"
if {$breaking > 0} {
    error "$breaking downsized driver pins break a bound, see $report_file"
}
