.. ============================================================================
.. ci_2.rst  CI by part, and side by side with the ECO builds
.. ============================================================================

===============================================================
Run ci_2: continuous integration by part, before and after
===============================================================

1 Runs
======

``make ci`` ran the two revisions one after the other: for each, the
sign-off command's function checks (lock, design, bench, coverage,
mutants) at four cores, then synthesis, the flow to placement, the
floorplan and stage checks with their planted faults, equivalence with its
planted fault and the early sign-off. An earlier run of it was reported to
take 47 minutes, with no record. Both runs of this record were made with
``bash .ci/run`` in a fresh clone with an empty build folder, as CI runs it.
The run before the change was on commit 37b3426 with the two locked ECO
limit files added, in the machine's environment. The runs after it were on
the working tree of commit 16e1260 with the ECO builds' sources and
configurations, started with ``env -i CI=true``, so that ``.ci/run`` itself
set the home folder, the path and the kit's location. Other work shared the
machine throughout: its load average was 7 to 22 during the run before and
up to 25 during the runs after.

2 Where the time went
=====================

The run before took 1,291 s. Its parts are listed in the following table,
each as the time between the files that its step writes last.

=================================== ======== ===============
Part                                Base (s) Final revision (s)
=================================== ======== ===============
Function checks of the command      357      540
Synthesis                           44       38
Floorplan to placement              12       9
Floorplan and stage checks, faults  26       29
Equivalence                         27       25
Equivalence, planted fault          55       61
Early sign-off                      39       29
Sum                                 560      731
=================================== ======== ===============

The function checks took 69% of the run, and most of them went to building
the bench. The command builds it three times (for the bench runs, for
coverage and with the mutants), and at four cores it starts one build only
after the other has ended, since each takes four cores. The three builds took
61, 62 and 72 s on the base and 133, 116 and 105 s on the final revision,
that is 195 of 357 s and 354 of 540 s. In each build one file, the bench's
long process, which the command sets apart in a file of its own, keeps one
core busy to the end. The bench runs themselves take 1 to 2 s each.

3 Change
========

``make ci`` now copies the patched sources of the final revision and the
two ECO builds first, then runs six parts side by side, each a make of its
own with its own output folder and core count, and prints each part's wall
time and a line of the parts passed and failed:

- the function checks of each of the four builds, each followed by the
  cycle-bound check, its planted faults and the four-state check's planted
  fault on that build's RTL (together 7 s);
- the flow to placement with its checks, equivalence and early sign-off of
  the base and of the final revision, at four threads.

The base's function run has three cores, and each patched build's four, 15 in
all; each run still builds its bench three times, which only the command
could share. Two makes can now check one stamp at once, so each stamp's new
hash goes to a file of its own shell.

4 Result
========

Every part passed in each run after the change. The wall times of the parts
and of the whole ``.ci/run`` are listed in the following table, for the core
counts that were tried.

============================ ========== ========== ========== ==========
Part                         Before     3/5/3/5    3/5/5/5    3/4/4/4
============================ ========== ========== ========== ==========
Function checks, base        357        500        591        481
Function checks, final       540        488        584        677
Function checks, base_eco1   --         668        573        644
Function checks, final_eco1  --         525        626        718
Flow and checks, base        203        258        317        270
Flow and checks, final       191        279        340        297
Whole run                    1,291      671        629        721
============================ ========== ========== ========== ==========

The core counts are those of base, final, base_eco1 and final_eco1. The
ECO builds' benches build in 145 to 160 s each, twice as long as the base's,
so base_eco1 at three cores was last in the second column. At five cores a
run builds two benches at once, which gave the shortest run, but the four
runs then ask for 18 cores. The Makefile keeps to 15 (the last column, 12
minutes). In each run the parts end within four minutes of each other, so
the whole is bound by the machine's cores: more cores for one part lengthen
the others. Before the ECO builds' checks passed, two trials with two more
runs of the base and the final configuration standing in for them gave 585 s
(every function run at three cores) and 498 s (the final revision's at
five).

5 Not run or unchecked
======================

The runs shared the machine with other work, so their times vary by a
minute or more. The run before did not hold the ECO builds' checks, and the
47 minutes reported earlier were not seen again. The last column ran with
the Makefile of this record in a clone of the earlier working tree. The
bench build itself, the larger part of each function run, was not changed.
