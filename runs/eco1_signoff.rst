.. ============================================================================
.. eco1_signoff.rst  Sign-off of the four builds of release 1.1
.. ============================================================================

======================================================================
Runs eco1_signoff_1 to _5 and eco1_release_2: sign-off of release 1.1
======================================================================

1 Runs
======

Each run worked in one clone of the repository with an empty build folder
(kept between the runs, so that a stage was redone only where its inputs'
content changed), at eight threads.

============== ========= ===================================== ================================================
Run            Commit    Target                                Result
============== ========= ===================================== ================================================
eco1_signoff_1 1e037cc   ``make signoff``                      base SIGNOFF PASS (30 checks) and final
                                                               SIGNOFF PASS (31 checks), every own check
                                                               passing; base ECO SIGNOFF FAIL (clocks, drc,
                                                               record); stopped before the final ECO
eco1_signoff_2 e31d121   ``make signoff-base_eco1`` and        base ECO SIGNOFF PASS (30 checks, --record);
               (ece2a00) ``signoff-final_eco1``                own checks: floorplan fault case stopped, passed
                                                               with ece2a00; final ECO failed electrical and
                                                               was stopped
eco1_signoff_3 d2f7502   ``make signoff-final_eco1``           final ECO failed electrical (124 pins); stopped
eco1_signoff_4 d657592   ``make signoff-final_eco1``           final ECO SIGNOFF OPEN (29 passed, equiv open);
                                                               own checks: utilization 48.4% over 48.0%
============== ========= ===================================== ================================================

2 Failures and fixes
====================

Run eco1_signoff_1, base ECO build::

    fail slew/func/tt_025C_1v80: 375.77 ps (at most 150), u_regs.start_gain_h_live[4]$_DFF_PP0_/CLK; 33 of 5674 pins over
    fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (1525.90, 719.18) in xpic
    error run: runs/signoff.csv has no row for xpic_eco1: run once with --record, and commit it

The two new clock gates drove their 13 registers each with no tree, and
their clock pins sat on one leaf of the core clock with four released gates,
which then also crossed 0.15 ns. Each new gate now takes a leaf of its own
and drives its registers through a clkbuf_16 at their centre; the 26 flush
copies take a branch of their own (a buffer beside the flush gate and two
leaf buffers). A new cell now keeps a free site beside conb_1 and and2_0
(npc.2), as the flow's padding does. The floorplan check reads an ECO's
routed layout (its routed-net test does not apply, and it holds the ECO to
the final revision's 48% limit); its fault case now follows delay cells
along a chain.

Run eco1_signoff_2, final ECO build: electrical failed on 7 pins, all on one
net::

    fail slew/func/ss_100C_1v60: 7 pins over; worst load_slew19532/A 2.484 ns (at most 0.75), _67087_/Y 2.484 ns

Repair had buffered the old D net of ``u_lms_v.group_i[0][11]``, and the
buffer, placed in the nearest fill, stood far from the released driver.
Holding every old D net against repair (run eco1_signoff_3) left 124 pins
over 0.75 ns, and was taken back. The final revision's ECO now repairs in
three passes, each pass seeing the places in fill of the one before
(``eco/xpic_final_eco1_map.tcl``); the base keeps one pass and the same
layout.

3 Results
=========

The figures of the passing runs are listed in the following table (sign-off
command, setup at ss_100C_1v60, hold at ff_n40C_1v95).

========================= ============ ============ ============ ============
Figure                    Base         Final        Base ECO 1   Final ECO 1
========================= ============ ============ ============ ============
Run                       _1           _1           _2           _4
Verdict                   PASS         PASS         PASS         OPEN
Setup, func               +0.691 ns    +0.683 ns    +0.381 ns    +0.425 ns
Hold                      +0.085 ns    +0.077 ns    +0.085 ns    +0.074 ns
Setup, shift              +21.07 ns    +20.94 ns    +21.06 ns    +20.94 ns
IR drop                   0.958%       0.959%       0.961%       0.963%
Power (estimate)          87.02 mW     87.05 mW     87.47 mW     87.47 mW
Cell area                 486,523 um2  526,261 um2  494,906 um2  534,112 um2
DRC (kit deck)            0            0            0            0
Cells added / removed     --           --           1,143 / 0    1,014 / 0
Cells moved / resized     --           --           0 / 0        0 / 0
Nets rerouted             --           --           2,406        2,156
Coverage, lines/branches  99.04/98.36  99.20/98.64  99.06/98.40  99.21/98.67
Mutants, all / control    90 / 100%    90 / 100%    90 / 100%    90 / 100%
========================= ============ ============ ============ ============

The ECO stage's own figures, before and after, are listed in the following
table (``build/*/eco/summary.rpt``; overflow from the incremental global
route of the new and changed nets; utilization from the floorplan check).

========================== =============== ================ ================ ================
Figure                     Base 1.0        Base ECO 1       Final 1.0        Final ECO 1
========================== =============== ================ ================ ================
Cells of the difference    --              691              --               691
Cells added by repair      --              459              --               297
Delay cells for hold       --              27               --               31
Nets routed by the ECO     --              1,642            --               1,511
Overflow, tracks           12              82               49               173
Router DRC                 0               0                0                0
Utilization                44.1%           44.9%            47.7%            48.4%
WNS (flow's extraction)    --              +0.115 ns        --               +0.190 ns
========================== =============== ================ ================ ================

On the final ECO build the command's only open item is equivalence::

    OPEN  equiv        5 of 6 items passed, 620 s
    SIGNOFF OPEN xpic_final_eco1 (not signed off): 29 passed; open: equiv; ...

Its own checks passed but for utilization on the routed layout, 48.4% of
the core less the macros against the 48.0% that the floorplan check sets
for an ECO build (the final revision's placement limit); release 1.0's
final revision has 47.7% routed, and ECO 1 adds 0.7 points. The limit is the
project's own, not the specification's, and the item stands in
``signoff/pending``.

The own checks passed on the base ECO build (floorplan and scan, stage,
cycle bounds with phase 6 of 8, coefficient 13 of 14 and first word -46 of
20 cycles, four-state, scan shift through all nine chains with 0 wrong bits,
SRAM clock arrivals, and the register-clock fault case), each beside its
planted fault. The placement pictures with the new cells marked are
``doc/images/base_eco1_placed.png`` and ``final_eco1_placed.png``.

4 Clean rerun at command version 1.6d (run eco1_signoff_5)
===========================================================

``make signoff`` ran again in a new clone of commit b1bbc69 with an empty
build folder, at eight threads, sign-off command 1.6d (1 h 28 min from
06:39 to 08:07 UTC). Every layout was rebuilt from the RTL and the ECO
patches; the final ECO layout came out byte for byte the same as the one
that make rebuilt in the working folder, and every figure of section 3
came out the same to the last digit that the reports print (setup, hold,
shift setup, IR drop, power, cell area, cells added, removed, moved and
resized, nets rerouted, coverage, mutants)::

    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xpic_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN xpic_final_eco1 (not signed off): 30 passed; open: equiv; not applicable: rebuilt, levels, faults

The base ECO now counts 31 checks (the record check judges its row). The
own checks passed on all four builds but for the final ECO's utilization,
48.4% against 48.0% (``signoff/pending``; the cause is in that row: the
ECO's synthesized difference alone takes release 1.0's 47.72% to 48.21%).
The final ECO's bench runs took 44 s in all (a note over the command's
40 s; 56 s in run eco1_signoff_4 on a busier machine). The further
equivalence attempts are in ``runs/eco1_equiv.rst``.

5 Release bars on the final ECO build (run eco1_release_2)
==========================================================

``signoff run signoff/xpic_final_eco1.toml --release -j 8`` in the same
clone, on the build of run eco1_signoff_5 (23 min 42 s). Under the release
bars nothing may be pending, so the equivalence item fails; every other
check passed, mutants and coverage at the release bars among them::

    ERROR equiv        5 of 6 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 1204 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL xpic_final_eco1 (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

The base ECO build passed the release bars in run eco1_release_1.
