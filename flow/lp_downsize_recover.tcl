# ============================================================================
# lp_downsize_recover.tcl  Power recovery on the sign-off's parasitics
# ============================================================================
# The routed DEF that the sign-off read, the folder of its parasitics and
# the output folder come from the environment (see flow/lp_downsize.mk).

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
file mkdir $downsize_dir

read_def $start_def
set ::clock_tree_built 1
read_sdc $sdc_func
read_signoff_parasitics $parasitics

set block [ord::get_db_block]
set kept  [kept_cells $block]
foreach inst $kept {
    $inst setDoNotTouch 1
}

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------

# The resizer's database callbacks need the global router's incremental
# mode: without it the first resize ends the run (signal 11 in
# GlobalRouter::addDirtyNet). Nothing is routed here.
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# The resizer re-estimates the wires of the nets that it changes, so its
# margin is only a first cut. The bound step times the result again on the
# sign-off's parasitics alone.
repair_timing -recover_power 100 -setup_margin [expr {$downsize_setup_stop + $downsize_reroute_guard}]

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set file [open $downsize_dir/recovered.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        error "power recovery added $name"
    }
    set old [dict get $masters_before $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
        puts $file [list $name $old $new]
        incr count
    }
}
close $file
if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "power recovery removed [expr {[dict size $masters_before] - [llength [$block getInsts]]}] cells"
}
puts "downsize: power recovery resized $count cells, [llength $kept] cells kept"
