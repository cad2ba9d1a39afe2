.. ============================================================================
.. release_2.rst  Release 1.2 from a clean checkout: eight builds signed off
.. ============================================================================

=====================================================================
Run release_2: release 1.2 from a clean checkout, all eight builds
=====================================================================

1 Runs
======

Commit b9eca4d was cloned into a new folder with an empty build folder (a
link to a new, empty folder), as a new user would take it. The eight
layouts were first built there at eight threads (``make REVISION=... gds
timing``; the base, then the base's and the final revision's builds in two
lanes, 22 to 125 s a build), and every routed DEF came out byte for byte
the one in the main working copy from which the earlier sign-off runs of
releases 1.1 and 1.2 were made (SHA-256 of all eight compared). The clone
then took commit 5a2c954, which adds only the ECO 2 builds' recorded
figures (run eco2_record_1), and ``make signoff`` ran there with the
sign-off command 1.6d at eight threads, the builds one after another, each
with its own checks after the command. Since every layout was already
built, no stage ran again: its stamps compare content, not dates. The
commands, their wall times and results are listed in the following table.

================================================== ============ ==========================================
Command                                            Time         Result
================================================== ============ ==========================================
``make signoff``                                   3 h 9 min    eight builds, command and own checks;
                                                   40 s         target passed (exit 0)
``signoff run --release -j 12``, final_spare       17 min 27 s  SIGNOFF FAIL: 30 passed, equiv failed
                                                                (its tool row; no item may be open)
``signoff run --release -j 12``, base_eco2         17 min 5 s   SIGNOFF FAIL: 30 passed, electrical
                                                                failed (its pending slew and load)
``signoff run --release -j 12``, final_eco2        18 min 41 s  SIGNOFF FAIL: 29 passed, slack and
                                                                electrical failed (pending setup,
                                                                slew and load)
================================================== ============ ==========================================

The release-bar runs ran in the same clone after ``make signoff``, one
after another, each with its own output folder. The base spare build's
release run was made before (run spare_release_1, SIGNOFF PASS with the
release bars, commit 28eccac), as were those of releases 1.0 and 1.1 (runs
release_1, eco1_release_1 and eco1_release_2). Under the release bars every
other check passed on the three builds, coverage and mutants included; the
failed items are exactly the pending rows, which the release bars do not
allow. The hand-off views of the
eight builds were made in the same clone and compared (run handoff_4).

2 Verdicts and figures
======================

The verdict of each build and its main figures, from each run's
``report.json``, are listed in the following table. Timing is the sign-off
command's: setup at ss_100C_1v60 in the func mode, hold at the worst corner.
Every recorded figure of ``runs/signoff.csv`` equals this run's for all
eight builds, and the command's record item passed on all eight.

=================== ================ ========== ========== ======== ========= ======== ======== ===========
Build               Verdict          Setup (ns) Hold (ns)  IR drop  Power     Cells    Nets     Time
                                                                    (mW)      added    rerouted
=================== ================ ========== ========== ======== ========= ======== ======== ===========
base                PASS, 30 checks  +0.691     +0.085     0.958%   87.02     --       --       19 min
final               PASS, 31 checks  +0.683     +0.077     0.959%   87.05     --       --       20 min
base_eco1           PASS, 31 checks  +0.381     +0.085     0.961%   87.47     1,143    2,406    21 min
final_eco1          OPEN: equiv      +0.425     +0.074     0.963%   87.47     1,014    2,156    29 min
base_spare          PASS, 31 checks  +0.381     +0.085     0.961%   87.48     485      53       22 min
final_spare         OPEN: equiv      +0.416     +0.074     0.963%   87.49     485      49       29 min
base_eco2           OPEN: electrical +0.370     +0.085     0.961%   87.55     0        149      21 min
final_eco2          OPEN: slack,     -2.624     +0.070     0.963%   87.57     0        166      28 min
                    electrical
=================== ================ ========== ========== ======== ========= ======== ======== ===========

The time is the build's part of ``make signoff``: the command and then the
own checks. No build removed, moved or resized a cell; the spare builds'
485 added cells are the spares (diodes not counted), and the ECO 2 builds
add none. DRC found no violation on any build; LVS and every other check
passed on all eight, the frozen checks of the ECO 1, spare and ECO 2 builds
(``base_layers`` on the ECO 2 builds) and their goals included. Coverage is
99.0 to 99.2% of lines and 98.4 to 98.7% of branches on the first six
builds and 99.8% and 99.5 to 99.6% on the ECO 2 builds; 90% of mutants and
100% of control mutants are caught on every build.

Open items, each in ``signoff/pending``:

- final_eco1 and final_spare, equivalence: the same 19 registers of
  ``u_branch_v.product_i[0]`` (bits 8 to 26) are undecided against ECO 1's
  synthesis of the patched RTL (tool rows, tried again here at command
  1.6d). The own cone proof passed on both (151 s and 174 s), and its
  planted swapped cell was rejected.
- base_eco2, electrical: slew over 0.75 ns at 34 pins at ss_100C_1v60, 7 at
  tt and 4 at ff, and load over the limit at 2 pins, all on the change's
  own nets (worst ``spare_c017_12/B`` at 3.116 ns).
- final_eco2, electrical and slack: slew at 90 pins, load at 9, and setup
  -2.624 ns on three pending-count flops. Equivalence decided every
  register of this build; the own cone proof passed as well (176 s).

These are the misses of runs eco2_signoff_1 and _2, after three
different attempts (runs eco2_1 to eco2_3); their cause is the frozen
spare list (``runs/eco2_2.rst``, section 5).

3 Own checks
============

Every own check passed on all eight builds, each beside its planted fault:
floorplan (utilization against each build's limit, scan chains, spare flops
counted apart), stage, cycle bounds, four-state, scan shift through every
chain, register clocks, the ECO register map faults on the ECO 1 and ECO 2
builds, and the cone proof on the three final builds that keep release
1.0's multiplier. The cycle bounds of every build: phase loop 6 of 8
cycles, coefficient loop 13 of 14 in the worst fold group, and the first
LLR word -46 cycles against a bound of 20 (worst case
``codeword_first_word_512_ref_centre``). The floorplan check's utilization
was 45.215% on base_spare and base_eco2 (limits 45.215% and 45.216%) and
48.771% on final_spare and final_eco2 (limit 48.772% on both).

4 Releases 1.0 and 1.1 from their tags
======================================

Tags ``v1.0`` (commit 454615b) and ``v1.1`` (commit d635f4d) were checked
out in new clones with empty build folders, and ``make REVISION=... gds``
built release 1.1's four builds (88 to 121 s each) and release 1.0's two
(88 and 93 s). Every routed DEF is byte for byte the one of this run. The
GDS of release 1.1's builds differ only in the structures' time stamps
(3,288 bytes of the same size); release 1.0's base GDS is 18,374 bytes
smaller, since release 1.0 did not yet stream the pin shapes on the drawing
datatype (run gds_pins_1).

