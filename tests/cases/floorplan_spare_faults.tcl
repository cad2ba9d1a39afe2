# ============================================================================
# floorplan_spare_faults.tcl  Scan and spare faults among planted spares
# ============================================================================
# Sourced by flow/check_floorplan.tcl after it reads the DEF. The spare
# clusters of floorplan_spares.tcl go in first, so that each fault is seen
# with unused spare flops in the layout.

source tests/cases/floorplan_spares.tcl

# Next scan input along a chain from a net, through buffers and inverters
proc next_scan_input {net} {
    for {set step 0} {$step < 16} {incr step} {
        set through ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set inst    [$iterm getInst]
            set inputs  [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
            if {[[$iterm getMTerm] getName] eq "A" && [llength $inputs] == 1 && [llength $outputs] == 1} {
                set through [[lindex $outputs 0] getNet]
            }
        }
        if {$through eq "" || $through eq "NULL"} {
            break
        }
        set net $through
    }
    error "no scan input after [$net getName]"
}

# Tenth flop of chain 5 taken off the chain (scan_chains): the eleventh
# flop's scan input takes the tenth's net, and the tenth's is left open.
set scan_input [next_scan_input [[$block findBTerm {scan_in[5]}] getNet]]
for {set position 1} {$position < 10} {incr position} {
    set scan_input [next_scan_input [[[$scan_input getInst] findITerm Q] getNet]]
}
set dropped    [$scan_input getInst]
set chain_net  [$scan_input getNet]
set next_input [next_scan_input [[$dropped findITerm Q] getNet]]
$next_input disconnect
$next_input connect $chain_net
$scan_input disconnect
puts "planted: [$dropped getName] taken off chain 5"

# Spare flop put on that flop's clock and left off the chains (scan_chains)
set used [$block findInst spare_c902_4]
[$used findITerm CLK] disconnect
[$used findITerm CLK] connect [[$dropped findITerm CLK] getNet]

# Unused spare flop with its data input on a design net (spare_flops)
set loose [$block findInst spare_c903_2]
[$loose findITerm D] disconnect
[$loose findITerm D] connect [[$dropped findITerm Q] getNet]

# Spare cell missing from the spare list (utilization). The start figures
# are rounded up by at most 0.001 point, about 11 um2, so the cell is a
# larger one.
set extra [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] spare_c903_17]
$extra setLocation $x [lindex [$row getOrigin] 1]
$extra setOrient [$row getOrient]
$extra setPlacementStatus PLACED
[$extra findITerm A] connect [$block findNet spare_c903_lo]
