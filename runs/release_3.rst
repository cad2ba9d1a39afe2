.. ============================================================================
.. release_3.rst  Release 1.3 from a clean checkout: eight builds signed off
.. ============================================================================

=====================================================================
Run release_3: release 1.3 from a clean checkout, all eight builds
=====================================================================

1 Runs
======

Commit 82371c8 was cloned into a new folder with an empty build folder (a
link to a new, empty folder), as a new user would take it. The eight
layouts were first built there (``make REVISION=base_eco2 gds`` and
``final_eco2``, each building its chain of start builds, in two lanes at
seven threads: 3 min 45 s and 4 min 13 s), and every routed DEF came out
byte for byte the one in the main working copy from which runs eco2_4 and
eco2_record_2 were made (SHA-256 of all eight compared). ``make signoff``
then ran there with the sign-off command 1.6d at fourteen threads, the
builds one after another, each with its own checks after the command. No
stage ran again, since every layout was built and the stamps compare
content. The commands, their wall times and results are listed in the
following table.

================================================== ============ ==========================================
Command                                            Time         Result
================================================== ============ ==========================================
``make signoff``                                   2 h 28 min   eight builds, command and own checks;
                                                   53 s         target passed (exit 0)
``signoff run --release -j 11``, base_eco2         14 min 15 s  SIGNOFF FAIL: 30 passed, electrical
                                                                failed (its pending slew and load)
``signoff run --release -j 11``, final_eco2        17 min 22 s  SIGNOFF FAIL: 29 passed, slack and
                                                                electrical failed (pending setup,
                                                                slew and load)
``make REVISION=... handoff``, all eight builds    11 to 15 s   views written, exit 0 each
``make compare-views``, each build against base    --           6 of 6 items pass on all seven
================================================== ============ ==========================================

The release-bar runs ran in the same clone after ``make signoff``, one
after another, each with its own output folder. The release runs of the
other six builds were made in releases 1.0 to 1.2 (runs release_1,
eco1_release_1, eco1_release_2, spare_release_1 and release_2), on layouts
that release_3 rebuilt byte for byte. Under the release bars every other
check passed on both ECO 2 builds, coverage and mutants included; the
failed items are exactly the pending rows, which the release bars do not
allow.

2 Verdicts and figures
======================

The verdict of each build and its main figures, from each run's
``report.json``, are listed in the following table. Timing is the sign-off
command's: setup at ss_100C_1v60 in the func mode, hold at the worst corner.
Every recorded figure of ``runs/signoff.csv`` equals this run's, and the
command's record item passed on all eight builds.

=================== ================ ========== ========== ======== =========
Build               Verdict          Setup (ns) Hold (ns)  IR drop  Power
                                                                    (mW)
=================== ================ ========== ========== ======== =========
base                PASS, 30 checks  +0.691     +0.085     0.958%   87.02
final               PASS, 31 checks  +0.683     +0.077     0.959%   87.05
base_eco1           PASS, 31 checks  +0.381     +0.085     0.961%   87.47
final_eco1          OPEN: equiv      +0.425     +0.074     0.963%   87.47
base_spare          PASS, 31 checks  +0.381     +0.085     0.961%   87.48
final_spare         OPEN: equiv      +0.416     +0.074     0.963%   87.49
base_eco2           OPEN: electrical +0.368     +0.085     0.961%   87.54
final_eco2          OPEN: slack,     -1.592     +0.071     0.963%   87.55
                    electrical
=================== ================ ========== ========== ======== =========

The first six builds give release 1.2's figures (run release_2), as their
layouts are unchanged. On the two ECO 2 builds no cell was added, removed,
moved or resized, and sign-off counted 155 (base) and 146 (final) rerouted
nets against bounds of 433 and 424. Equivalence decided every register of
both ECO 2 builds (5,679 and 6,319). The frozen base layers, LVS, DRC (no
violation), antenna, rtl, crossings, clocks (worst clock slew 123.96 and
148.58 ps), bench, gate simulation, coverage (99.8% of lines and 99.5% of
branches on the base, 99.8% and 99.6% on the final) and mutants (90%, and
100% in control logic) passed on both. The open items of each build are
rows of ``signoff/pending``.

Lines from the final ECO 2 build's run::

    OPEN  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -1.5919 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q to spare_c009_00/D; 1 of 12917 endpoints miss, by 1.592 ns in all
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 102 pins over; worst spare_c022_14/B 1.856 ns (at most 0.75)
    SIGNOFF OPEN xpic_final_eco2 (not signed off): 29 passed; open: slack, electrical

3 Own checks
============

Every own check passed on all eight builds beside its planted fault. On the
ECO 2 builds these are the floorplan check (utilization 45.215% and
48.771% of the core less macros, at most 45.216% and 48.772%; 14 unused
spare flops off the chains), the stage check, the cycle bounds (phase loop
6 of 8 cycles, coefficient loop 13 of 14, first LLR word -46 cycles against
20), the four-state check, scan shift through every chain, the register
clocks, the registers' clock check of the difference, the quarter-turn
step and data checks (``check-quarter-steps``, five runs each, PASS) and,
on the final build, the own proof of the product cone.

4 Hand-off views
================

``make handoff`` wrote the views of all eight builds in the clone, and
``make compare-views`` compared each build's with the base's: outline,
pins (180, 178 of them signals), supply pins, obstructions and the GDS's
die and pin shapes pass on all seven, 6 of 6 items each; only the antenna
figures differ, as each build's routing does, and are not compared. The
planted moved pin and wider die were found on both ECO 2 builds
(``compare-views-faults``).

5 Earlier releases
==================

Tag ``v1.2`` (commit d793d99) was checked out in another new clone with an
empty build folder, and its eight layouts were built there (``make
REVISION=base_eco2 gds`` and ``final_eco2``). Every routed DEF came out
byte for byte run release_2's, the ECO 2 builds of release 1.2 included.
Tags ``v1.0`` (454615b) and ``v1.1`` (d635f4d) were rebuilt to the same
layouts in run release_2 and were not built again. The tags are refs: the
repository restored for this run held none, and ``v1.0`` to ``v1.2`` were
made again on the commits that the README names.

6 Not met or not checked
========================

Both ECO 2 builds stay SIGNOFF OPEN on their pending rows: slew and load on
both, and setup on the final build (run eco2_4). The final ECO 1 and final
spare builds stay open on their equivalence tool rows. The ECO 2 builds'
timing models and pin tables (``model-arcs``, ``pin-table``) were not made
again in this run. The bench's runs take 56 s (base) and 88 s (final) of
simulation in all, over the command's 40 s guidance (a note).
