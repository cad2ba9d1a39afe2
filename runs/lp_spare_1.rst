.. ============================================================================
.. lp_spare_1.rst  Spare clusters placed ahead of the clock tree
.. ============================================================================

=============================================================
Run lp_spare_1: spare clusters in the placed final revision
=============================================================

1 Runs
======

The low-power build places its spares after placement and before the clock
tree, with the mix of the spare recommendation's final column. Its stage
(``flow/lp_spare.tcl``) was developed on a copy of the final revision's
placed database (``build/xpic_final/place/xpic.odb``), since no placed
database of the low-power build exists yet. The stage wrote its result into
a scratch build folder, and the released clock-tree stage (``flow/cts.tcl``),
the first global route (``flow/first_route.tcl``) and the route stage
(``flow/route.tcl``) then ran on it with the final revision's settings. The
same three stages ran on the unchanged placed database as the reference.
Every session ran at three threads, pinned by a scratch settings file that
sources ``final/settings.tcl`` and sets the thread count. The steps are
listed in the following table.

============ =================================================== =========================================
Step         Command                                             Result
============ =================================================== =========================================
stage        ``flow/lp_spare.tcl`` on the placed database        484 cells in 30 clusters, 1 s, no design
                                                                 cell moved
list         ``flow/lp_spare_list.py --check lp/spare_list.csv`` PASS, places equal
list fault   ``tests/cases/lp_spare_list_faults.py``, then the   FAIL naming the changed, lost and moved
             same check against its copy                         cell
clock tree   ``flow/cts.tcl`` on the stage's database            accepted, 6,165 and 101 sinks as before
global route ``flow/first_route.tcl``                            63 tracks over capacity (reference 49)
route        ``flow/route.tcl``                                  0 router violations, 0 antenna violations
floorplan    ``flow/check_floorplan.tcl`` and both fault cases   PASS; every planted fault found
             on the stage's DEF
============ =================================================== =========================================

At three threads the reference reproduced the released clock-tree and route
summaries of the final revision exactly. The stage writes the same DEF at
one and at three threads. It stopped, writing nothing, on its own output
(``spare_c000_tie exists already``) and on the base revision's placement
(``no cells of u_joint``).

2 Failures and fixes
====================

The cells first went to the legalizer at their cluster's point, with every
design cell locked. Two of the three reserved gates then landed just
outside their reach of the read-back register::

    spare_id_nand2b_0 lies 10.9 um from u_regs.core_rdata[13]$_DFF_P_; spare_id_inv lies 11.0 um from u_regs.core_rdata[13]$_DFF_P_

With the design cells free for that round, the legalizer met the reach by
moving 301 design cells by up to 90.5 um. Freeing only the cells within
15 um of the register still moved 8 cells by up to 38.6 um and left two
gates at 10.1 and 11.9 um. The stage now sets each reserved gate on the
site within reach that covers the least design cell area, and locks it
there for its round. Sites with no cell on them were found for all three,
so no design cell moved.

The legalizer also placed cells that were made but not yet given a place,
starting from the die's corner. Each cell is therefore made in its own
round: reserved gates, then tie cells at their cluster points, then the
other cells round their tie.

3 Clusters
==========

The stage finds its anchors by name in the database: both state gates
(``u_phase_h.u_state_gate.u_cell`` and ``u_phase_v``'s), the flop whose
name begins ``u_regs.core_rdata[13]``, the cells of ``u_lms_h``,
``u_lms_v`` and ``u_joint``, and the six macro outlines. Each phase loop's
cells and the register file's (less the three reserved gates) are dealt in
turn to their two clusters. The second phase-loop cluster sits 100 um from
its gate toward the median of the loop's cells, and the second
register-file cluster 100 um from the register toward the midpoint of the
state gates. Two clusters of each LMS-type unit sit at a quarter and three
quarters along the longer side of the box of its middle 80% of cells. Of
22 free points of the 185 um grid, the 18 farthest from the other clusters
are kept, and the pool is dealt to them one cell at a time in cluster
order. The clusters are listed in the following table, with distances in
Manhattan measure between cell centres.

========================= ======== ======== ====== ================= ==========
Class                     Clusters Cells    Limit  Farthest from     Farthest
                                   each            anchor (um)       from point
========================= ======== ======== ====== ================= ==========
Phase loop H, at gate     c019     24       50     32.5              32.5
Phase loop H, toward loop c020     24       150    126.4             39.3
Phase loop V, at gate     c018     24       50     26.2              26.2
Phase loop V, toward loop c008     24       150    102.8             22.3
Register file, at flop    c016     21       150    21.7              21.7
Register file, to loops   c017     18       150    132.9             32.9
LMS H                     c014-015 17       --     --                20.6
LMS V                     c006-007 17       --     --                19.6
Joint loop                c021-022 17       --     --                19.4
Grid                      18       13 or 14 --     --                33.3
========================= ======== ======== ====== ================= ==========

The last column is the farthest cell from the cluster's point, where its tie
cell was set. The cell counts include each cluster's tie cell and, in c016, the three
reserved gates (``spare_id_nand2b_0``, ``spare_id_nand2b_1`` and
``spare_id_inv``), the farthest of which lies 4.56 um from the read-back
register. The placed cells by master are listed in the following table.

============= ========== ======== ===== ===== ======
Master        Phase      Register LMS   Grid  Total
              loops      file     type
============= ========== ======== ===== ===== ======
sdfrtp_1      6          2        6     8     22
xor2_1        6          1        6     3     16
xnor2_1       6          1        0     3     10
mux2_1        6          2        6     4     18
nand2_1       16         6        12    36    70
nand2b_1      8          6        12    18    44
a21oi_1       4          2        6     18    30
o21ai_0       4          2        6     18    30
a21o_1        0          0        6     6     12
o21a_1        0          0        0     2     2
inv_2         8          4        12    18    42
buf_4         12         4        12    36    64
buf_2         8          4        6     36    54
clkbuf_4      4          2        6     4     16
clkbuf_16     0          0        0     3     3
dlygate4sd3_1 4          1        0     8     13
sdlclkp_4     0          0        0     4     4
diode_2       0          0        0     4     4
conb_1        4          2        6     18    30
Total         96         39       102   247   484
============= ========== ======== ===== ===== ======

Every input is tied to the cluster's low net but the flops' reset, which
takes the high net, and every output is open. Every cell but the 22 flops,
and every tie cell and tie net, is marked dont_touch. All 484 cells came
through the clock-tree and route stages with their masters, ties and
marks, and the legalization of those stages moved 8 and 9 of them by at
most 1.38 um.

4 Results
=========

The figures of the reference and of the spare layout are listed in the
following table. Timing is the clock-tree stage's, on placement estimates.

============================== ============ ============
Figure                         Reference    With spares
============================== ============ ============
Cells added by the stage       --           484
Spare area                     --           3,508.36 um2
Design cells moved, largest    --           0, 0 um
Placed utilization (check)     46.21%       46.52%
core_clk sinks, buffers        6,165, 611   6,165, 611
reg_clk sinks, buffers         101, 15      101, 15
core_clk tree skew (builder)   114.2 ps     113.7 ps
Setup skew, slow (report)      2.287 ns     2.285 ns
Setup WNS, slow                +0.518 ns    +0.537 ns
Hold WNS, fast                 +0.100 ns    +0.100 ns
First global route overflow    49 tracks    63 tracks
Route stage: router, antenna   0, 0         0, 0
Routed cell area               526,261 um2  531,492 um2
Routed utilization             47.723%      48.198%
============================== ============ ============

The first global route grows from 49 to 63 tracks over the adjusted
capacity, on 58 gcell edges against 44, all with free tracks. Within 20 um
of a spare the overflow grows from 1 to 5 tracks, and one overflowed gcell
edge is crossed by a tie net. The rest lies elsewhere, and the router moves
by that much on small changes. With the spares removed from the same
clock-tree database the route gives 65 tracks, with only their tie nets
removed 68, and one unconnected ``inv_2`` added to the reference in an open
area gave 45 or 49 tracks, depending on where it was put. The stage was
also run on the reference's clock-tree database, so that the tree and its
repair are the reference's, and the route then gave 52 tracks, 1 of them
within 20 um of a spare. The growth thus comes mostly from the tree and
repair that the clock-tree stage builds round the spares, and 3 tracks from
the spares' own cells and wires. It is a growth all the same, and it was not
traced further.

The routed design cells take 47.879% of the core less macros against the
reference's 47.723%: the clock-tree and route stages' repair sized and
buffered 1,723 um2 more. With the spares' 0.318 points the routed layout
reaches 48.198%.

5 Utilization target
====================

The spares' share of the core less macros is their area over the core's
area less the six macros, read from the stage's database::

    spare share = 3,508.36 um2 / 1,102,738.51 um2 = 0.318 points

With the final revision's routed 47.723% (526,261.0 um2 of cells) the
target is 47.723% + 0.318 = 48.041%, that is (526,261.0 + 3,508.36) /
1,102,738.51. The ECO logic and the power patch of the low-power build are
not in this figure, and the trial above shows the flow's repair adding
about 0.16 points more than the reference's.

6 Floorplan and scan check
==========================

The check was left as it is. It takes a flop for an unused spare when its
name is a spare's and its clock pin is on a net ``spare_cNNN_lo`` or
``_hi`` driven by that cluster's tie cell, which is how the stage ties them.
On the stage's DEF it counts them apart from the design's scan flops::

    PASS spare_flops            22 unused spare flops, off the chains, inputs tied, outputs open
    PASS scan_chains            6260 design scan flops in 9 chains of 769 770 770 770 770 770 770 770 101

Both fault cases fail as ``make check-floorplan-faults`` expects of a placed
layout (macro_slots, macro_halo, channel_blockage, pin_sides and
scan_chains, then ``scan_chains`` with spare_c902_4 and ``spare_flops``
with spare_c903_2). ``make check-floorplan`` and ``check-floorplan-faults``
for REVISION=final on a copy of the released build gave the same lines
before and after this work, since the check did not change.

7 Not checked
=============

The stage ran on the final revision's placement, not on the low-power
build's, which carries both ECOs and the power patch, so the anchors there
will lie elsewhere and ``lp/spare_list.csv`` must be written again from that
build. No clock gate was placed by a stage of the low-power build before
this one. Neither sign-off nor the flow's timing stage ran on the routed
layout, and no ECO was tried on these spares. The overflow growth of
section 4 is not explained cell by cell. No picture was made.
