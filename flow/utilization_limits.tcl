# ============================================================================
# utilization_limits.tcl  Utilization limits of builds on a routed layout
# ============================================================================

# An ECO or spare build adds cells to the routed layout of its start build in
# the frozen outline, so the floorplan check holds it to the start's routed
# utilization plus the area that its change adds, times the allowance of its
# cells-added goal. All three are fixed before the build's stage runs. Each
# entry gives the start revision, the start's routed utilization (percent of
# the core less the macros), the added area (um2, or a spare list whose cells
# the check sums) and the allowance (a number or a ratio of two counts).

# Each start figure is this check's reading of the start build's routed DEF,
# rounded up at the third decimal, so that a build that adds exactly the
# stated area passes. The readings are those of run floorplan_check_2.

# ----------------------------------------------------------------------------
# Functional ECO 1
# ----------------------------------------------------------------------------

# Starts: release 1.0's routed base (486,522.9 um2 of cells, 44.1195%) and
# final revision (526,261.0 um2, 47.7231%). The added area is the synthesized
# difference (eco/xpic_eco1_difference.sv), 691 cells and 5,326.358 um2 on
# both revisions. The allowance is the cells-added goal of
# signoff/xpic_eco1.toml and xpic_final_eco1.toml over the difference's cell
# count, 1,382 for 691.
set routed_limit(base_eco1)   {base         44.120  5326.358                  1382/691}
set routed_limit(final_eco1)  {final        47.724  5326.358                  1382/691}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Starts: release 1.1's routed base ECO build (494,905.9 um2, 44.8797%) and
# final ECO build (534,112.3 um2, 48.4351%). The added area is that of the
# committed spare list, a CSV file with comment lines (#), a header row, a
# master column and an optional count column, whose masters the check looks up in the cell
# library. Spare cells take no repair, so the allowance is 1.
set routed_limit(base_spare)  {base_eco1    44.880  eco/base_spare_list.csv   1}
set routed_limit(final_spare) {final_eco1   48.436  eco/final_spare_list.csv  1}

# ----------------------------------------------------------------------------
# Metal-only ECO 2
# ----------------------------------------------------------------------------

# ECO 2 adds no cell, so its limit is the spare build's routed utilization:
# this check's readings of the spare builds, 45.215% (base) and 48.771%
# (final), printed to three decimals, are entered one unit higher in the
# last place so that the unprinted digits cannot fail an unchanged area.
set routed_limit(base_eco2)   {base_spare   45.216  0                         1}
set routed_limit(final_eco2)  {final_spare  48.772  0                         1}
