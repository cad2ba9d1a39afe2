.. ============================================================================
.. release_4.rst  Release 2.0 from a clean checkout: three builds signed off
.. ============================================================================

==================================================================
Run release_4: release 2.0 from a clean checkout, all three builds
==================================================================

1 Runs
======

Commit 66ce5a5 was cloned into a new folder with an empty build folder (a
link to a new, empty folder) and a new, empty home folder, as a new user
would take it, and ``make signoff THREADS=14`` ran there: each build from
synthesis to GDS, then its whole sign-off with the command and every own
check, the base, the final revision and ``final_lp`` one after another. The
commands, their wall times and results are listed in the following table.

================================================== ============ ==========================================
Command                                            Time         Result
================================================== ============ ==========================================
``make signoff``                                   1 h 4 min    three builds laid out, command and own
                                                   40 s         checks; target passed (exit 0)
``signoff run --release -j 14``, final_lp          16 min 11 s  SIGNOFF FAIL: 30 passed, goals failed
                                                                (its pending power goal)
``signoff run --release -j 14``, base              13 min 14 s  SIGNOFF PASS: 30 passed
``signoff run --release -j 14``, final             13 min 48 s  SIGNOFF PASS: 31 passed
``make REVISION=... handoff``, each build          18 to 26 s   views written, exit 0 each
``make compare-views``, each build against base    4 to 5 s     6 of 6 items pass on each build
``make compare-views-faults``                      10 to 15 s   moved pin and wider die found on each
``make model-arcs``                                8 to 11 s    passes on each build at ss, tt and ff
``make pin-table`` and ``pin-table-faults``        1 s          table equal to ``doc/handoff_pins.rst``
                                                                on each build; swapped pins found
================================================== ============ ==========================================

Each routed DEF came out byte for byte the one of the working copy from
which run reader_signoff_1 was made (SHA-256 616a05fc1c31, 25386a03cacd and
bd6f0e3edde6), although the clean run laid out at fourteen threads and the
working copy at four.

2 Verdicts
==========

The release-bar runs ran in the same clone after ``make signoff``, one after
another, each with its own output folder. The base and the final revision
pass the release bars, and ``final_lp`` fails them on its power goal alone,
since the bars allow no open item. The verdicts of ``make signoff`` are
listed in the following table. Every own check passed on
each build beside its planted faults (``own_checks.rc`` 0 on all three), and
the record item passed on the base and the final revision, whose figures
equal run reader_signoff_1's.

========== ====================================================== ==========
Build      Verdict                                                Own checks
========== ====================================================== ==========
base       SIGNOFF PASS, 30 passed                                all passed
final      SIGNOFF PASS, 31 passed                                all passed
final_lp   SIGNOFF OPEN, 30 passed, open: goals (power_mw 80.96)  all passed
========== ====================================================== ==========

3 Hand-off models
=================

The timing models agree with the routed blocks. On ``final_lp`` every input
arc of the model lies within -0.001 to +0.001 ns of the block with the
constraints' derates, and every output arc within -0.003 to +0.003 ns of
the block without them, since the model carries no derate. On the final
revision the figures are -0.001 to +0.024 ns and -0.004 to +0.003 ns, and on
the base -0.007 to +0.091 ns (``reg_wdata`` setup at ss) and -0.006 to
+0.005 ns.

4 Release 1.3 from its tag
==========================

Tag ``v1.3`` (commit f9591cc) was checked out in another new folder, and its
eight layouts were built (``make REVISION=base_eco2 gds`` and
``final_eco2``, each with its chain of start builds, in two lanes at seven
threads: 4 min 9 s). The sign-off command's size and placement items gave
each build's cells at synthesis and placed cell area equal to the figures
that release 1.3 recorded in its ``runs/signoff.csv`` (39,269 to 43,058
cells, 486,523 to 537,818 um2). No DEF of release 1.3 was kept on this
machine, so the layouts were not compared byte for byte. Releases 1.0 to
1.2 were rebuilt from their tags in runs release_2 and release_3 and were
not built again here.
