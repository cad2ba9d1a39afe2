# ============================================================================
# tree_power.tcl  Clock network power on a workload's activity
# ============================================================================
# Reads the database named by TREE_DB on placement estimates and the pin
# activity that a sign-off run recorded (TREE_ACTIVITY, its activity.tcl),
# and writes TREE_POWER: the power of each clock gate with its clones and the
# tree below them, and of the ungated tree of core_clk, at ss.

source flow/settings.tcl
source flow/corners.tcl

set tree_db     $::env(TREE_DB)
set activity    $::env(TREE_ACTIVITY)
set tree_power  $::env(TREE_POWER)
set core_period 12.8

read_db $tree_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gate output rates
# ----------------------------------------------------------------------------

# Lines of the form: set "::so::activity(GATE.GCLK)" {RATE DUTY}, with the
# rate in transitions per second
set rates {}
set file [open $activity]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\.GCLK\)" \{(\S+) (\S+)\}} $line whole name rate duty]} {
        dict set rates [string map {\\ {}} $name] [list $rate $duty]
    }
}
close $file
if {![dict size $rates]} {
    error "no clock gate output in $activity"
}

# ----------------------------------------------------------------------------
# Tree below a net
# ----------------------------------------------------------------------------

# Cells of the tree below a net, down to registers, macros and clock gates,
# and every pin on its nets
proc tree_below {net cells_name pins_name} {
    upvar $cells_name cells
    upvar $pins_name pins
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        lappend cells [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                tree_below [$output getNet] cells pins
            }
        }
    }
}

proc cells_power {cells} {
    set total 0.0
    set scene [sta::find_scene slow]
    foreach cell $cells {
        set total [expr {$total + [lindex [sta::instance_power [get_cells $cell] $scene] 3]}]
    }
    return $total
}

# Gates by family: a clone carries its gate's name and a region
set families {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} continue
    set family [regsub {_(west|column|channel|east)$} [$inst getName] {}]
    dict lappend families $family $inst
}

# Each family's subtree switches at its gate's output rate.
dict for {family gates} $families {
    set key [string map {\\ {}} $family]
    if {![dict exists $rates $key]} {
        error "no output rate for clock gate $family in $activity"
    }
    lassign [dict get $rates $key] rate duty
    set cells {}
    set pins  {}
    foreach gate $gates {
        tree_below [[$gate findITerm GCLK] getNet] cells pins
    }
    set_power_activity -pins [get_pins $pins] -activity [expr {$rate * $core_period * 1e-9}] -duty $duty
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $tree_power w]
puts $report "Clock network power at ss of $tree_db, placement estimates, activity of $activity (mW)"
set gated 0.0
dict for {family gates} $families {
    set cells {}
    set pins  {}
    foreach gate $gates {
        lappend cells [$gate getName]
        tree_below [[$gate findITerm GCLK] getNet] cells pins
    }
    set power [cells_power $cells]
    set gated [expr {$gated + $power}]
    puts $report [format "family   %-52s %d %8.4f" $family [llength $gates] [expr {$power * 1e3}]]
}
set cells {}
set pins  {}
tree_below [[$block findBTerm core_clk] getNet] cells pins
set ungated [cells_power $cells]
puts $report [format "ungated  core_clk, %d cells %41.4f" [llength $cells] [expr {$ungated * 1e3}]]
puts $report [format "gated    %d families %45.4f" [dict size $families] [expr {$gated * 1e3}]]
puts $report [format "total    %54.4f" [expr {($ungated + $gated) * 1e3}]]
close $report
