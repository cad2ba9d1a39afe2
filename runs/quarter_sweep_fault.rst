.. ============================================================================
.. quarter_sweep_fault.rst  A fault that only the sweep's word compare finds
.. ============================================================================

=====================================================================
Run quarter_sweep_fault: the sweep's LLR word compare on its own
=====================================================================

1 Run
=====

``make check-quarter-steps`` runs the ECO 2 bench's quarter-turn runs with
the step and data checks of ``tests/quarter_steps`` beside them. Run
``quarter_turn_sweep`` also compares every LLR word and the ``NCO_H`` and
``NCO_V`` reads with the model while the ``QUARTER_TURN`` write strobe is
swept across a committing update. Every fault planted so far in run
quarter_turn_bench_2 stopped on the step or data check first, so the
sweep's word compare had not been seen failing on its own.

The step check reads phi[23:22] of each phase loop before and after a
commit, and the data check reads ``quarter_write`` and ``quarter_count``.
Neither reads the sine and cosine registers, which turn the outputs and are
loaded at the same commit from the quadrant of ``next_phase``. The planted
fault (``tests/cases/quarter_table_late.patch``) takes that quadrant from a
copy of the pending count registered one ``core_clk`` cycle later, while
phi keeps the current count. A count whose ``quarter_write`` comes in the
cycle before a commit (strobe two cycles before it) therefore reaches phi
but not the rotation, and the outputs turned until the next commit are a
step short. The next commit loads the table from phi, which holds the
count, so the error lasts one update. Step counts, count data and the NCO
reads are unchanged.

``make check-quarter-steps-faults`` applies the patch to a copy of the
revision's RTL in the build folder and runs all five runs of the check on
it. A case names the run that must find it and the check that must (step,
data or word), and every run must pass or fail first on that check. The
target was run on both ECO 2 builds after ``make REVISION=final_eco2
sources`` and ``base_eco2``, with two simulator threads (``SIM_THREADS=2``)
on two pinned cores, with the sources of commit 4f7329b.

2 Result
========

The sweep fails on the word compare on both builds, and the other four runs
pass. The lines of the final build::

    quarter_table_late quarter_turn_sweep: BENCH FAIL codeword 22 word 26: seen b73bc7c7, expected b934c9c9 (at 84372.5 ns, core cycle 6592)
    quarter_table_late quarter_turn_sweep: quarter-turn checks: 2930 commits checked, 40 with a step, 22 counts entered, 0 writes cut by a core reset
    quarter_table_late quarter_turn_back_to_back: passes, quarter-turn checks: 9246 commits checked, 16 with a step, 10 counts entered, 0 writes cut by a core reset
    quarter_table_late quarter_turn_resets: passes, quarter-turn checks: 14892 commits checked, 26 with a step, 30 counts entered, 1 writes cut by a core reset
    quarter_table_late quarter_turn_steps: passes, quarter-turn checks: 31424 commits checked, 48 with a step, 36 counts entered, 0 writes cut by a core reset
    quarter_table_late quarter_turn_events: passes, quarter-turn checks: 12654 commits checked, 14 with a step, 13 counts entered, 0 writes cut by a core reset
    quarter_table_late: found by quarter_turn_sweep, word check

The base build gives the same lines but for the word
(``codeword 22 word 27: seen 43b7b943, expected b74c43b7``, same cycle) and
39 steps in the sweep. Every sweep point ran and every ``NCO_H`` and
``NCO_V`` read matched the model. The sweep stopped in the traffic that
follows the points, when codeword 22 was complete. Before the stop the step
check had passed every step and count of the unfaulted sweep (40 and 22 on
the final build, 39 and 22 on the base). The results and wall times are
listed in the following table.

=============================== ======================= =======================
Target                          Final ECO 2             Base ECO 2
=============================== ======================= =======================
``check-quarter-steps``         PASS, 3.9 s             PASS, 3.1 s
``check-quarter-steps-faults``  found by the sweep's    found by the sweep's
                                word compare, 3.7 s     word compare, 2.9 s
=============================== ======================= =======================

A module beside the bench (not committed) printed every commit whose table
quadrant differed from phi's. On each build exactly the two sweep points
with the commit two cycles after the strobe differed, on both branches
(commits in cycles 5252 and 6107 on the final build and 5336 and 6191 on
the base, each two cycles after its strobe). The word compare judges a
codeword at its last word, so it failed 1,340 cycles (final) and 1,256
cycles (base) after the first faulty commit.

The target itself was seen to fail on two scratch cases on the final build,
outside the repository. With no change to the RTL it printed
``not found by quarter_turn_sweep``. The step check's earlier fault of run
quarter_turn_bench_2 (commit term dropped from the pending count's clear),
named as a word case, printed ``quarter_turn_sweep failed on another check
than word``. Named as a step case it was found, every run failing on the
step check.

3 What was not run
==================

The sweep stops at its first failure, so the step and data checks did not
see the traffic after core cycle 6592, in which no write comes. Only seed
14 of the sweep was run, and no fault was planted at the commit one cycle
after the strobe. The faults of run quarter_turn_bench_2 are still not
cases of the target and were run again only as the scratch case above. The
runs are RTL simulations. The sign-off bench, the netlists and ``make ci``
were not run for this record.
