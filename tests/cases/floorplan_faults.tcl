# ============================================================================
# floorplan_faults.tcl  Faults planted in a placed xpic for the floorplan check
# ============================================================================
# Sourced by flow/check_floorplan.tcl after it reads the placed DEF. Each
# fault must turn one check from PASS to FAIL.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# North deskew macro turned back to R0 (macro_slots)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_buf_h* [$inst getName]]} {
        set macro $inst
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

# A standard cell moved against that macro's south edge (macro_halo)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![$inst isFixed]} {
        set box [$macro getBBox]
        $inst setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMin] - 2720}]
        break
    }
}

# llr_ready moved to the west edge (pin_sides)
set bterm [$block findBTerm llr_ready]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer met3] 0 100000 2000 100300
$bpin setPlacementStatus FIRM

# Soft blockage over the north channel removed (channel_blockage)
set blockages [$block getBlockages]
odb::dbBlockage_destroy [lindex $blockages 0]

# Chain 3 cut after its fifth flop (scan_chains)
set net [[$block findBTerm {scan_in[3]}] getNet]
set cut 0
for {set step 0} {$step < 200 && !$cut} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            set next $iterm
        }
    }
    if {$next eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__(buf|dlygate[0-9a-z]*|clkdlybuf[0-9a-z]*)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
                set net [[[$iterm getInst] findITerm X] getNet]
            }
        }
        continue
    }
    if {$step >= 5} {
        $next disconnect
        set cut 1
    } else {
        set net [[[$next getInst] findITerm Q] getNet]
    }
}
if {!$cut} {
    error "chain 3 was not cut"
}
