.. ============================================================================
.. floorplan_check_2.rst  Routed limits and spare flops in the floorplan check
.. ============================================================================

====================================================================
Run floorplan_check_2: routed utilization limits and spare flops
====================================================================

1 Cause
=======

Release 1.1 held every ECO build to 48.0% of the core less the macros, the
final revision's placement limit. The final ECO build reads 48.4% routed and
stood in ``signoff/pending`` for it. A change made in a frozen outline adds
area by definition: release 1.0's final revision is already 47.72% routed, and
ECO 1's synthesized difference alone takes it to 48.21% before any repair or
hold cell, so no layout of that change could meet 48.0%. The same limit would
also fail the spare builds of release 1.2, whose 400 to 500 spare cells add
about 0.3 point, and the ECO 2 builds on top of them.

The scan check counted every cell with an SCD pin as a scan flop and failed
when the chains held fewer. Unused spare flops have their scan input tied and
stay off the chains, so every build with spare flops would fail it.

2 Change
========

A build on a routed layout is now held to its start build's routed
utilization plus the area that its change adds, times the repair allowance of
its cells-added goal. All three are written in ``flow/utilization_limits.tcl``
before the build's stage runs, and none is measured from the result. The
Makefile passes the revision to the check as ``CHECK_REVISION`` for every
revision with a ``START_REVISION``. A routed build without an entry, an entry
without a start figure, and a spare list that is missing or has a line that
names no known master all fail the check. A spare list is a CSV file with a
header row, a ``master`` column and an optional ``count`` column. The check
takes each master's area from the cell library.

Spare flops are counted apart. A flop named ``spare_c<NNN>_<index>`` or
``spare_id_*`` of master ``sky130_fd_sc_hd__sdfrtp_*``, whose CLK pin is on
``spare_c<NNN>_lo`` or ``_hi`` driven by that cluster's tie cell
``spare_c<NNN>_tie``, is an unused spare. It must have every input on a spare
tie net and no load on its output (new line ``spare_flops``). Every other flop
with an SCD pin is a design scan flop, a used spare on a real clock among
them, and the chains must hold all of them. The scan line now names the first
design flops that are off the chains.

3 Limits
========

The limits of the builds on a routed layout are listed in the following
table. Start figures are the check's reading of the start build's routed DEF
in this run, rounded up at the third decimal. The added area of ECO 1 is the
synthesized difference, 691 cells and 5,326.358 um2 on both revisions (the
base's difference was synthesized in this run and is the same netlist as the
final revision's). The allowance is the cells-added goal of the sign-off
configuration over the difference's cell count (1,382 for 691). The core less
the macros is 1,102,738.5 um2.

=========== =========== ========== ============================= ========= ==========
Build       Start       Start (%)  Added area                    Allowance Limit (%)
=========== =========== ========== ============================= ========= ==========
base_eco1   base        44.120     5,326.4 um2                   2         45.086
final_eco1  final       47.724     5,326.4 um2                   2         48.690
base_spare  base_eco1   44.880     ``eco/base_spare_list.csv``   1         from list
final_spare final_eco1  48.436     ``eco/final_spare_list.csv``  1         from list
base_eco2   base_spare  not yet    none                          1         start
final_eco2  final_spare not yet    none                          1         start
=========== =========== ========== ============================= ========= ==========

The unrounded readings are 44.1195% (base, 486,522.9 um2 of cells), 47.7231%
(final, 526,261.0 um2), 44.8797% (base ECO 1, 494,905.9 um2) and 48.4351%
(final ECO 1, 534,112.3 um2). The base and final revisions keep their
placement limits of 44.0% and 48.0%.

4 Runs
======

The check ran at two threads on the content of commit b400775. The base and
final revisions and the final ECO build were copies of the release builds.
Make redid only the base's synthesis, whose netlist came out the same, and
found every layout up to date. The base ECO build in the build folder was an earlier ECO
layout (494,845.8 um2, 44.874%), so ``make REVISION=base_eco1 eco`` rebuilt
it. The rebuilt layout has release 1.1's figures (494,905.9 um2 of cells and
1,143 cells added, as in run eco1_signoff_5). Commands::

    make REVISION=<revision> THREADS=2 check-floorplan
    make REVISION=<revision> THREADS=2 check-floorplan-faults
    CHECK_EDIT=tests/cases/floorplan_spares.tcl make REVISION=<revision> THREADS=2 check-floorplan

The results before (the check of commit 80d7c59) and after the change are
listed in the following table.

=========== ================== ======== ================== ======== ============= ======
Build       Before             Verdict  After              Verdict  Design scan   Spare
                                                                    flops         flops
=========== ================== ======== ================== ======== ============= ======
base        42.7 (44.0)        PASS     42.68 (44.0)       PASS     5,620         0
final       46.2 (48.0)        PASS     46.21 (48.0)       PASS     6,260         0
base_eco1   44.9 (48.0)        PASS     44.880 (45.086)    PASS     5,674         0
final_eco1  48.4 (48.0)        FAIL     48.435 (48.690)    PASS     6,314         0
=========== ================== ======== ================== ======== ============= ======

Every other line passed on all four builds. The final ECO build's lines::

    PASS utilization            48.435 % of the core less macros (at most 48.690: final 47.724 + 5326.4 um2 x 2.00)
    PASS spare_flops            0 unused spare flops, off the chains, inputs tied, outputs open
    PASS scan_chains            6314 design scan flops in 9 chains of 769 770 770 770 819 775 770 770 101

The spare builds do not exist yet, so the spare counting was tested on
planted clusters. ``tests/cases/floorplan_spares.tcl`` places three clusters
of a tie cell and 17 spares each (five unused flops, a clock gate, buffers,
a delay cell and gates) and two ``spare_id_*`` gates, writes them to a spare
list, and on a routed build names that list as the added area of a spare
build on that layout at allowance 1. The check passed on all four builds with
15 unused spare flops. On the final ECO build, with the list's 752.0 um2 at
exactly its stated area::

    PASS utilization            48.503 % of the core less macros (at most 48.504: final_eco1 48.436 + 752.0 um2 in 56 cells of build/xpic_final_eco1/cases/floorplan_spares.csv x 1.00)
    PASS spare_flops            15 unused spare flops, off the chains, inputs tied, outputs open
    PASS scan_chains            6314 design scan flops in 9 chains of 769 770 770 770 819 775 770 770 101

The check of commit 80d7c59 failed on the same clusters::

    FAIL utilization            48.5 % of the core less macros (at most 48.0)
    FAIL scan_chains            6314 of 6329 scan flops on the chains

5 Planted faults
================

``make check-floorplan-faults`` passed on all four builds: each build failed
the check as it must. The faults of ``tests/cases/floorplan_faults.tcl``
still fail their lines, for example on the final ECO build::

    FAIL macro_slots            *u_buf_h* is R0, not MY; *u_buf_h* is not flush with the west core edge
    FAIL macro_halo             24414 cells within 10.0 um of a macro ANTENNA_1 ANTENNA_117 ANTENNA_118
    FAIL channel_blockage       1 of 2 channels under a soft blockage
    FAIL pin_sides              llr_ready is not on the east edge; llr_ready is out of order on the east edge
    FAIL scan_chains            766 of 6314 design scan flops off the chains (u_branch_h.acc_i\[0\]$_DFF_P_, ...); chain 3 ends after 4 flops short of scan_out[3]

The new case ``tests/cases/floorplan_spare_faults.tcl`` places the clusters
first, then takes the tenth flop of chain 5 off its chain, puts spare flop
``spare_c902_4`` on that flop's clock without stitching it, moves the D pin
of ``spare_c903_2`` to a design net, and adds a clkbuf_16 that the spare list
does not name. On the final ECO build::

    FAIL utilization            48.506 % of the core less macros (at most 48.504: final_eco1 48.436 + 752.0 um2 in 56 cells of build/xpic_final_eco1/cases/floorplan_spares.csv x 1.00)
    FAIL spare_flops            14 unused spare flops; spare_c903_2 D is off the spare tie nets
    FAIL scan_chains            2 of 6315 design scan flops off the chains (u_pilot_v.position\[3\]$_DFFE_PP0P_, spare_c902_4)

On the base builds the dropped flop is ``u_branch_h.product_q[1][17]``, and
the placed base and final revisions fail the same spare and scan lines (their
utilization is held to the placement limit, so the unlisted cell is not
sought there). The utilization line was also run by hand on the final ECO
build with the revision's entry missing or incomplete, and failed each time::

    FAIL utilization            48.435 % of the core less macros, spare list eco/spare_list_final.csv not found
    FAIL utilization            48.435 % of the core less macros, no routed utilization of final_spare given
    FAIL utilization            48.435 % of the core less macros, line 3 of build/runs/bad_list.csv names no known master with a whole count: spare_c001_1,sky130_fd_sc_hd__nand9_1,1
    FAIL utilization            48.435 % of the core less macros, and no routed limit for revision ''

6 Not checked
=============

- No spare or ECO 2 build exists. The spare counting and the list's area were
  tested only on the planted clusters, which overlap placed cells because the
  check does not judge legality.
- The spare list's file names and columns are taken as stated in section 2.
  The spare builds fail the check until their lists are committed under
  those names, and the ECO 2 builds fail it until the spare builds' routed
  utilization is entered as their start.
- Only spare flops are checked for tie-off. The inputs of other spare cells
  are not checked here.
- A start figure is rounded up by less than 0.001 point (about 11 um2), so a
  build that exceeds its stated area by less than that passes.
- The ECO builds' limits are the project's own. The specification's targets
  do not change.
