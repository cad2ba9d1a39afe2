# ============================================================================
# floorplan_spares.tcl  Spare cell clusters planted in an xpic layout
# ============================================================================
# Sourced by flow/check_floorplan.tcl after it reads the DEF. The clusters
# follow the spare stage's naming and tie-off, and every check must still
# pass with them in place.

set block [ord::get_db_block]
set db    [ord::get_db]

# Cluster mix
# Five unused spare flops in each cluster, and two read-term gates of the
# register file's cluster (spare_id_*) on the first cluster's tie.
set spare_mix {
    sdfrtp_1 sdfrtp_1 sdfrtp_1 sdfrtp_1 sdfrtp_1 sdlclkp_1 clkbuf_4
    dlygate4sd3_1 inv_2 inv_2 buf_2 nand2_1 nor2_1 xor2_1 mux2_1 a21oi_1 o21ai_1
}
set spare_clusters {
    901 {560 300}
    902 {1150 560}
    903 {560 820}
}
set spare_ids {or2_1 or2_1}

# Spare list
# The cells are listed as the spare stage lists them, so that the check can
# take the added area from the list.
set spare_list $build_dir/cases/floorplan_spares.csv
file mkdir [file dirname $spare_list]
set listing [open $spare_list w]
puts $listing "name,master,cluster"

# Lowest row at or above a height
proc row_at {y} {
    set found ""
    foreach row [$::block getRows] {
        set row_y [lindex [$row getOrigin] 1]
        if {$row_y >= $y && ($found eq "" || $row_y < [lindex [$found getOrigin] 1])} {
            set found $row
        }
    }
    if {$found eq ""} {
        error "no row at or above $y"
    }
    return $found
}

# Cells of one cluster side by side on one row, all inputs tied and outputs
# open. The check does not judge overlaps, so the cells take no notice of
# the cells already on that row.
proc place_spare {name master_name cluster x row} {
    set master [$::db findMaster sky130_fd_sc_hd__$master_name]
    set inst   [odb::dbInst_create $::block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set tie [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} ? "hi" : "lo"}]
        $iterm connect [$::block findNet spare_c${cluster}_$tie]
    }
    puts $::listing "$name,[$master getName],$cluster"
    return [expr {$x + [$master getWidth]}]
}

set core [$block getCoreArea]
set site [expr {round(0.46 * $dbu)}]
foreach {cluster centre} $spare_clusters {
    lassign $centre centre_x centre_y
    set x   [expr {[$core xMin] + round($centre_x * $dbu / $site) * $site}]
    set row [row_at [expr {[$core yMin] + round($centre_y * $dbu)}]]

    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_c${cluster}_tie]
    $tie setOrient [$row getOrient]
    $tie setLocation $x [lindex [$row getOrigin] 1]
    $tie setPlacementStatus PLACED
    foreach pin {lo hi} {
        set net [odb::dbNet_create $block spare_c${cluster}_$pin]
        [$tie findITerm [string toupper $pin]] connect $net
    }
    puts $listing "spare_c${cluster}_tie,[[$tie getMaster] getName],$cluster"
    set x [expr {$x + [[$tie getMaster] getWidth]}]

    set index 0
    foreach master_name $spare_mix {
        set x [place_spare [format spare_c%03d_%d $cluster $index] $master_name $cluster $x $row]
        incr index
    }
    if {$cluster == 901} {
        set index 0
        foreach master_name $spare_ids {
            set x [place_spare spare_id_$index $master_name $cluster $x $row]
            incr index
        }
    }
}
close $listing

# On a routed layout the clusters stand for the spare build that starts
# there: the check holds them to that build's start figure plus the list.
foreach name [array names routed_limit] {
    lassign $routed_limit($name) start start_figure
    if {$start eq $revision} {
        set routed_limit($revision) [list $revision $start_figure $spare_list 1]
    }
}
