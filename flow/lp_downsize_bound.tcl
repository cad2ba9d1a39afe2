# ============================================================================
# lp_downsize_bound.tcl  Downsized cells held to the sizing bounds
# ============================================================================
# Times the routed DEF on the sign-off's parasitics with the recovered sizes
# and takes back every size that breaks a bound (see flow/lp_downsize.mk).

source flow/settings.tcl
if {[info exists ::env(XPIC_THREADS)]} {
    set thread_count $::env(XPIC_THREADS)
}
source flow/corners.tcl
source lp/downsize.tcl
source flow/lp_downsize_common.tcl

set start_def    $::env(XPIC_DOWNSIZE_DEF)
set parasitics   $::env(XPIC_DOWNSIZE_PARASITICS)
set downsize_dir $::env(XPIC_DOWNSIZE_DIR)
set activity     [expr {[info exists ::env(XPIC_DOWNSIZE_ACTIVITY)] ? $::env(XPIC_DOWNSIZE_ACTIVITY) : ""}]

read_def $start_def
set ::clock_tree_built 1
read_sdc $sdc_func
read_signoff_parasitics $parasitics
# The workload's activity file of a sign-off power run sets its rates in
# the sign-off's own namespace, where the names match.
if {$activity ne ""} {
    namespace eval ::so {}
    source $activity
}

set block [ord::get_db_block]
set kept  [dict create]
foreach inst [kept_cells $block] {
    dict set kept [$inst getName] 1
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Worst slack over the timing endpoints, setup at the slow corner and hold
# at the fast one. sta::worst_slack read -14.6 ns after the resizes on the
# final revision, with no path behind it, so the endpoints are asked.
proc worst {delay} {
    set worst 1e30
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_$delay]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc hold_short {} {
    set count 0
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack < $::hold_margin} {
            incr count
        }
    }
    return $count
}

proc total_power {} {
    sta::with_output_to_variable text {report_power -scene slow -digits 5}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text whole watts]} {
        error "no total in the power report"
    }
    return [expr {$watts * 1000.0}]
}

proc cell_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}

set before [dict create \
    setup      [worst max] \
    hold       [worst min] \
    hold_short [hold_short] \
    power_mw   [total_power] \
    area_um2   [cell_area]]

# ----------------------------------------------------------------------------
# Recovered sizes
# ----------------------------------------------------------------------------

set changes [dict create]
set file [open $downsize_dir/recovered.txt]
while {[gets $file line] >= 0} {
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "recovered cell $name is not in $start_def"
    }
    if {[[$inst getMaster] getName] ne $old} {
        error "$name is [[$inst getMaster] getName] in $start_def, not $old"
    }
    if {[dict exists $kept $name]} {
        error "$name was resized though it is kept"
    }
    set old_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} {
        error "no master $new"
    }
    if {[$master getWidth] * [$master getHeight] > $old_area} {
        puts "downsize: $name $old to $new is larger, left out"
        continue
    }
    replace_cell [timer_cell $name] $new
    dict set changes $name [list $old $new]
}
close $file
set recovered [dict size $changes]

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

# A downsized cell must sit on paths with the stop and the guard in hand,
# and drive its net within the load share and the slew limit, each less its
# guard. Each round
# takes back every size that breaks a bound and times the rest again, since
# a size taken back speeds up the paths through that cell only.
set setup_floor [expr {$downsize_setup_stop + $downsize_reroute_guard}]
set load_ceiling [expr {$downsize_load_share - $downsize_load_guard}]
set slew_ceiling [expr {$downsize_slew_limit - $downsize_slew_guard}]
set taken_back [dict create setup 0 load 0 slew 0]
for {set round 1} {$round <= 20} {incr round} {
    set breaking {}
    dict for {name sizes} $changes {
        set cell [timer_cell $name]
        foreach figure [driver_figures $cell] {
            lassign $figure pin load limit slew slack
            if {$slack < $setup_floor} {
                lappend breaking $name setup
            } elseif {$load > $load_ceiling * $limit} {
                lappend breaking $name load
            } elseif {$slew > $slew_ceiling} {
                lappend breaking $name slew
            } else {
                continue
            }
            break
        }
    }
    puts "downsize: round $round, [dict size $changes] cells downsized, [expr {[llength $breaking] / 2}] break a bound"
    if {![llength $breaking]} break
    foreach {name bound} $breaking {
        replace_cell [timer_cell $name] [lindex [dict get $changes $name] 0]
        dict unset changes $name
        dict incr taken_back $bound
    }
}
if {[llength $breaking]} {
    error "downsized cells still break a bound after 20 rounds"
}

# Paths through no downsized cell keep their slack, so the worst setup
# after the change is the lower of the two.
set after [dict create \
    setup      [worst max] \
    hold       [worst min] \
    hold_short [hold_short] \
    power_mw   [total_power] \
    area_um2   [cell_area]]
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance} \
    -format full_clock_expanded -digits 3 > $downsize_dir/setup.rpt
puts "downsize: taken back by bound: $taken_back"
if {[dict get $after setup] < min([dict get $before setup], $setup_floor) - 1e-4} {
    error "setup at ss is [dict get $after setup] ns after downsizing"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set file [open $downsize_dir/sizes.txt w]
set pairs [dict create]
dict for {name sizes} $changes {
    puts $file [list $name {*}$sizes]
    dict incr pairs [join $sizes " "]
}
close $file

set report [open $downsize_dir/bound.rpt w]
puts $report "Sizes of the power recovery held to the bounds, on the sign-off's parasitics"
puts $report ""
puts $report [format "%-22s %12s %12s" figure before after]
foreach key {setup hold hold_short power_mw area_um2} {
    puts $report [format "%-22s %12s %12s" $key \
        [format %.3f [dict get $before $key]] [format %.3f [dict get $after $key]]]
}
puts $report ""
puts $report [format "%-22s %d" recovered $recovered]
dict for {bound count} $taken_back {
    puts $report [format "%-22s %d" taken_back_$bound $count]
}
puts $report [format "%-22s %d" downsized [dict size $changes]]
puts $report [format "%-22s %s" activity [expr {$activity eq "" ? "none (default rates)" : $activity}]]
puts $report ""
puts $report [format "%-34s %-34s %6s" from to cells]
foreach {pair count} [lsort -stride 2 -integer -decreasing -index 1 $pairs] {
    puts $report [format "%-34s %-34s %6d" {*}$pair $count]
}
close $report
puts "downsize: [dict size $changes] cells downsized, setup [format %.3f [dict get $after setup]] ns"
