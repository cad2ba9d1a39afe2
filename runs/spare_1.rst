.. ============================================================================
.. spare_1.rst  Spare cells in the release 1.1 layouts
.. ============================================================================

=====================================================
Run spare_1: spare cells in both release 1.1 layouts
=====================================================

1 Runs
======

The spare stage (``make REVISION=base_spare spare`` and ``final_spare``) ran
in one clone of the repository at eight threads, on the routed ECO 1
databases of both revisions. Each spare build was then checked by partial
sign-off runs (command 1.6d, four jobs each, own output folder) and by the
project's stage and floorplan checks. No whole sign-off was run.

============ ====================================================== ==========================================
Step         Target                                                 Result
============ ====================================================== ==========================================
list         ``make REVISION=base_spare spare-list`` (and final)    500 cells each, 34 and 30 clusters
stage        ``make REVISION=base_spare spare`` (and final)         0 router violations, 0 other nets rerouted
logic        ``signoff run ... --only logic,layout``                base PARTIAL (13 passed); final FAIL on
                                                                    equiv alone (19 registers undecided)
timing       ``signoff run ... --only timing``                      both PARTIAL (8 passed each)
goals        ``signoff run ... --only frozen,goals``                frozen PASS; goals: the five own goals
                                                                    pass, the bench and die figures are not
                                                                    measured by such a run (error)
own checks   ``make check-stage check-floorplan REVISION=...``      stage PASS; floorplan FAIL (section 4);
             and their ``-faults`` targets                          every planted fault found
scan shift   ``make REVISION=... check-scan-shift``                 FAIL before simulation (section 4)
clocks       ``make REVISION=... check-clocks``                     PASS (flow's timing run first)
replay       ``make REVISION=base_spare spare-replay`` (and final)  section 5
============ ====================================================== ==========================================

2 Failures and fixes
====================

The first stage held the other nets with dont_touch alone. The router met
313 violations in its first iteration and cleared them by moving the
neighbours of the new tie wires aside, so 162 nets besides the 54 tie nets
changed their wire on the base build. With the other nets' wires also
marked fixed, the router stopped at once::

    [ERROR DRT-0073] No access point for spare_c000_01/SCE (sky130_fd_sc_hd__sdlclkp_4). 206 pins have none

The spares had been put in fill under met1 wire of other nets. The stage
now reads the met1 of every routed net and places a spare only in fill that
no such wire crosses. The tie nets then route with one violation in the
first iteration and none after it, and every other net's wire stays as it
was: the DEF's NETS section differs from the start's only by the new tie
nets, on both builds.

The first timing run of the base spare build failed on the clock slew that
run eco1_signoff_1 had found::

    fail slew/func/tt_025C_1v80: 375.8 ps (at most 150), u_regs.start_gain_h_live[4]$_DFF_PP0_/CLK; 33 of 5674 pins over

The base ECO 1 layout that the build folder had been seeded with predated
commit e31d121 (clock branches of the new gates). It was rebuilt with
``make REVISION=base_eco1 eco``, which gave the released figures (1,143
logic cells, 459 from repair, 27 delay cells for hold, 1,642 nets routed).
Both spare lists were then generated again, since the mix pools ECO 1's
cells of both revisions, and the stage and every check below were run
again on them. The final ECO 1 layout was current.

3 Spare list and stage
======================

The mix is the cells that ECO 1 added to both revisions, taken from the
routed netlists less their start netlists, by kind, with a gate of n inputs
counted as n - 1 two-input gates. Every kind gets at least 1/30 of the
spares (one for every two clusters), and the rest follow ECO 1's shares.
The list's header gives the derivation. ECO 1 used NAND gates far more
than NOR gates, so the two-input spares hold no NOR or OR gate besides the
reserved ones, and a NOR function takes a NAND and inverters. The cells
placed by the stage
(``build/*/spare/summary.rpt``) are listed in the following table.

================ =========== ============ ============ ================================
Kind             ECO 1 added Base spares  Final spares Masters
================ =========== ============ ============ ================================
scan flop        108         19           19           sdfrtp_1
clock gate       4           16           16           sdlclkp_4
clock buffer     64          16           16           clkbuf_4, _1, _16
delay            58          16           16           dlygate4sd3_1
inverter         174         31           31           inv_2, _1, _4
buffer           504         89           90           buf_2, _4, _1
XOR, XNOR        32          16           16           xor2_1, xnor2_1
multiplexer      0           15           15           mux2_1
AOI, OAI         523         92           93           a21o_1, o21ai_0, a21oi_1, o21a_1
two-input gate   784         138          140          nand2_1, nand2b_1, and2_1
antenna diode    0           15           15           diode_2
reserved (ID)    --          3            3            or2_1, nor2_1, inv_1
tie              --          34           30           conb_1
total            2,251       500          500
================ =========== ============ ============ ================================

Clusters of 18 spares sit in the phase loops, the register file and the LMS
units (10 on the base, 11 on the final revision, where the joint loop
counts with the phase loops), and clusters of 11 to 15 on a 185 um grid
over the rest of the standard-cell area. The register file's cluster sits at
``u_regs.core_rdata[13]$_DFF_P_`` and holds ``spare_id_or2``,
``spare_id_nor2`` and ``spare_id_inv`` within 10 um of that flop on both
builds. Half of the spares lie within 13 um (base) and 18 um (final) of
their tie cell, and the farthest 86 um and 128 um, where met1 leaves little
clear fill.

4 Results
=========

The figures before and after the stage are listed in the following table.
Start figures are those of run eco1_signoff_5; the spare builds' come from
the stage's summary, sign-off's logic and timing runs and the floorplan
check.

========================== ============ ============ ============ ============
Figure                     Base ECO 1   Base spare   Final ECO 1  Final spare
========================== ============ ============ ============ ============
Cells added (sign-off)     1,143        485          1,014        485
Cell area                  494,906 um2  498,604 um2  534,112 um2  537,818 um2
Utilization                44.9%        45.2%        48.4%        48.8%
Spares placed              --           466          --           470
Tie nets routed            --           53           --           49
Nets rerouted (sign-off)   2,406        53           2,156        49
Other nets rerouted        --           0            --           0
Overflow, tracks           82           0            173          0
Router DRC                 0            0            0            0
WNS, func                  +0.381 ns    +0.381 ns    +0.425 ns    +0.416 ns
Hold                       +0.085 ns    +0.085 ns    +0.074 ns    +0.074 ns
WNS (flow's extraction)    +0.115 ns    +0.115 ns    +0.190 ns    +0.182 ns
Power (estimate)           87.47 mW     87.48 mW     87.47 mW     87.49 mW
IR drop                    0.961%       0.961%       0.963%       0.963%
========================== ============ ============ ============ ============

The ECO 1 columns' cells added, rerouted nets and overflow are ECO 1's own. For
the spare builds, the rerouted nets are exactly the new tie nets, and the
overflow is that of their incremental global route. Sign-off counts 485 of
the 500 listed cells as added, because it counts no antenna diode as a
cell.

Timing is unchanged on the base spare build to the last digit that the
report prints (setup +0.3811 ns, hold +0.085163 ns). On the final spare
build setup loses 8.7 ps and hold gains 0.07 ps::

    figures: period_ns=12.8 setup_slack_ns=0.41637 hold_slack_ns=0.073629 ...
    setup/func/ss_100C_1v60: 0.41637 ns, u_lms_h.group_i[2][0]$_DFF_P_/Q to u_lms_h.g_group[1].g_tap[2].g_slot.stored_i[21]$_DFF_PP0_/D

No cell or wire of that path changed, so the loss comes from the new tie
wires in the extraction of its nets. Which wire couples to it was not
traced. Every item of the timing group passed on both builds, the clock
slews included.

The floorplan check fails on both spare builds for the two reasons that
the check's coming change addresses::

    FAIL scan_chains            5674 of 5693 scan flops on the chains
    FAIL utilization            48.8 % of the core less macros (at most 48.0)
    FAIL scan_chains            6314 of 6333 scan flops on the chains

The 19 scan flops off the chains are the unused spare flops. The final
build's utilization is its start's 48.4% (already listed as pending) plus
the spares' 3,721 um2 (0.34 points). The scan shift check stops on both
builds for the same reason, before any simulation, since its chain tracer
also takes every cell with an SCD pin for a chain member::

    19 scan flops in no chain, such as spare_c000_00, spare_c003_00, spare_c005_00, spare_c007_00, spare_c008_00

It needs the same change as the floorplan check (an unused spare flop has
its clock pin on a spare tie net). The stage check passed on both builds.

On the final spare build the equivalence item leaves the 19 registers of
``u_branch_v.product_i[0]`` undecided, as on the final ECO 1 build::

    ERROR equiv        5 of 6 items passed, 492 s
            error registers: 19 of 6314 registers' next states are undecided: u_branch_v.product_i[0][10], ...

It was planned as a tool row and stands in ``signoff/pending``.

5 Replay of ECO 1
=================

Each cell that ECO 1 added (its difference, repair, delay and clock cells)
was matched with spares of its kind in the spare build, nearest pairs first
and each spare used once (``make spare-replay``, ``flow/spare_replay.py``).
The reserved ID gates were left out. A cell counts as served when spares of
its kind lie within the stated distance of its placed site. The "same
function" row counts a spare only when it has the cell's own function (an
a21o for an a21o), as a metal-only change without extra gates needs. The
counts for the base revision are listed in the following table.

=============  ===========  ======  ============  =============  =============  =========
Kind           ECO 1 cells  Spares  Within 50 um  Within 100 um  Within 200 um  Anywhere
=============  ===========  ======  ============  =============  =============  =========
scan flop      54           19      2             5              7              19
clock gate     2            16      0             0              2              2
clock buffer   41           16      5             8              9              16
delay          27           16      2             2              4              16
inverter       119          31      10            13             18             31
buffer         276          89      30            48             54             89
xor            16           16      1             2              2              16
mux            0            15      0             0              0              0
aoi oai        260          92      31            41             59             92
gate           348          138     45            61             72             122
diode          0            15      0             0              0              0
total          1143         463     126 (11%)     180 (16%)      227 (20%)      403 (35%)
same function  1143         463     97 (8%)       150 (13%)      197 (17%)      401 (35%)
=============  ===========  ======  ============  =============  =============  =========

The counts for the final revision are listed in the following table.

=============  ===========  ======  ============  =============  =============  =========
Kind           ECO 1 cells  Spares  Within 50 um  Within 100 um  Within 200 um  Anywhere
=============  ===========  ======  ============  =============  =============  =========
scan flop      54           19      0             1              4              19
clock gate     2            16      0             0              1              2
clock buffer   23           16      0             3              4              16
delay          31           16      0             0              2              16
inverter       55           31      1             5              13             31
buffer         228          90      13            26             41             90
xor            16           16      1             3              4              16
mux            0            15      0             0              0              0
aoi oai        263          93      18            26             46             93
gate           342          140     24            38             57             120
diode          0            15      0             0              0              0
total          1014         467     57 (6%)       102 (10%)      172 (17%)      403 (40%)
same function  1014         467     39 (4%)       75 (7%)        144 (14%)      399 (39%)
=============  ===========  ======  ============  =============  =============  =========

A change of ECO 1's size can't be made on these spares. ECO 1 added about
2% of the cells, two to three times as many buffers, two-input gates and
AOI or OAI gates as the spares hold, so even at any distance only 35%
(base) and 40% (final) of its cells find a spare. ECO 1's cells also crowd
where the grid put few clusters. On the base a quarter of them lie in the
200 um square at the register file, and on the final revision their median
distance to the nearest cluster is 103 um against 62 um on the base. The
spares suit a change of some tens of cells near a cluster.

6 Not run
=========

Neither whole sign-off was run. Not run on the spare builds: the kit's DRC
and LVS decks, bench, coverage, mutants, gate-level simulation, rtl, lock
and record, and the goals on the bench and die figures; the own checks of
cycle bounds and four-state simulation, the scan shift simulation (its
chain tracer stopped first) and the planted-fault runs of those three and
of the clock check. The reserved ID gates were placed but are not yet used
by any change.
