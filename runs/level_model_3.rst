.. ============================================================================
.. level_model_3.rst  Lock failures at the capture-range edges, 1,000 seeds
.. ============================================================================

====================================================================
Run level_model_3: lock failures at the capture-range edges
====================================================================

1 Why
=====

Bench run ``gain_edges`` missed its cold 1024-QAM case at level 0.5 (H at
-0.05 dB, V at +0.15 dB of 1 / level) on bench seed 5, 814 of 2,000
decisions wrong (run gain_edges_seeds), while all 12 model seeds of run
level_model_2 passed at those edges, and the cause was not found (review,
W6). Both runs judge an edge by "every seed passes", which cannot tell a
rate of a few percent from zero on 12 seeds, and which also counts a
single wrong decision after lock as a failed capture.

2 Diagnosis on the bench (scratch, not rebuilt by make)
=======================================================

In a scratch copy of the base ECO build's sources (the release RTL with
``eco/base_eco1.patch``), the model was given a count of wrong decisions for
each branch and the RTL simulation of ``+test=gain_edges +seed=5`` repeated
(4 s). It gave the same 814 of 2,000. In that case V decided every output as
sent after its first 250, and H never locked: from 38 of its first 103
outputs wrong it drifted to 190 to 215 of every 250 wrong by the end of the
case, which is the false lock of a start below the range. A second scratch
change of the same copy restarted only this case, 10 times on each of bench
seeds 1 to 4 (40 starts): one start on seed 2 failed to lock H (763 of the
last 1,000 decisions wrong), the other 39 decided the last 1,000 outputs as
sent. These scratch copies are not committed; the run below is what the
record rests on.

3 Run
=====

``tests/level_range/level_range.py`` gained a set ``rates``: 1,000 seeds at
each edge of the capture range that specification section 11.3 gave after
run level_model_2 and at exact g, cold and ladder starts, every modulation,
levels 0.5 and 0.73, and a cold 1024-QAM sweep from -0.30 to +1.00 dB in
0.05 dB steps at both levels. Both branches take the same error of g. Each
run has 40,000 symbols with the bench's channel, as in level_model_2. It
counts apart a run in which a branch never decides 1,000 outputs in a row as
sent, or does so only after half the run (no lock), and a run that locks and
then decides an output wrongly (isolated wrong decisions). It was made on
commit 9104922 with::

    python3 tests/level_range/level_range.py --run level_model_3 --sets rates --rate-seeds 1000 --jobs 13

108,000 simulations in 32 min 51 s at 13 jobs, ending ``LEVEL_RANGE DONE
108000 runs``; the whole table is ``build/level_range/level_model_3/tables.txt``.

4 Results
=========

Lock failures of 1,000 starts at the edges that the specification gave (95%
upper bound of the rate where none failed: 0.30%):

========== ===== =========================== ================================
Modulation Level Cold start: low / 0 / high  Ladder start: low / 0 / high
========== ===== =========================== ================================
QPSK       0.5   -2.00: 0, 0, +2.00: 0       -2.00: 0, 0, +2.00: 0
QPSK       0.73  -2.00: 0, 0, +2.00: 0       -2.00: 0, 0, +2.00: 0
16-QAM     0.5   -1.05: 0, 0, +2.00: 0       -2.00: 0, 0, +2.00: 0
16-QAM     0.73  -2.00: 0, 0, +2.00: 0       -2.00: 0, 0, +2.00: 0
64-QAM     0.5   -0.50: 0, 0, +1.50: 0       -2.00: 0, 0, +2.00: 0
64-QAM     0.73  -1.10: 3, 0, +2.00: 0       -2.00: 0, 0, +2.00: 0
256-QAM    0.5   -0.35: 1, 0, +1.45: 0       -2.00: 0, 0, +2.00: 0
256-QAM    0.73  -0.40: 2, 0, +2.00: 0       -2.00: 0, 0, +2.00: 0
1024-QAM   0.5   -0.05: 37, 0, +0.15: 0      -1.55: 0, 0, +2.00: 0
1024-QAM   0.73  -0.05: 3, 0, +0.80: 48      -2.00: 0, 0, +2.00: 0
========== ===== =========================== ================================

Cold 1024-QAM sweep, lock failures of 1,000 starts:

======== ====== ======= ======= ======= =============== ======= ======= ======= =======
Level    -0.15  -0.10   -0.05   0.00    +0.05 to +0.70  +0.75   +0.80   +0.85   +0.90
======== ====== ======= ======= ======= =============== ======= ======= ======= =======
0.5      1,000  983     37      0       0               0       53      803     983
0.73     1,000  842     3       0       0               2       48      456     691
======== ====== ======= ======= ======= =============== ======= ======= ======= =======

At -0.30 to -0.15 dB every start of both levels failed; at +1.00 dB 1,000
failed at level 0.5 and 794 at 0.73. No run locked a quarter turn off.

Isolated wrong decisions after lock: at level 0.5, 0.4% to 1.2% of the
1,000 runs at each 1024-QAM point decided one output wrongly after lock
(never more than one in a run), and up to 1.1% at the other dense
modulations; at level 0.73 no run did. Over all locked runs they come to
166 wrong of 1.68e9 decisions at 1024-QAM and level 0.5 (about 1e-7), 7 to
14 of 0.46e9 to 0.48e9 at 16- to 256-QAM and level 0.5, none at QPSK, and
none of 3.7e9 decisions at level 0.73. They do not depend on g (9 of 1,000
runs at exact g, 6 to 12 across the locked sweep), so they come from the
bench's noise, which stays at 0.08 U of the input while the signal is
halved, and not from the start.

5 Findings
==========

- The cold 1024-QAM range is 0.00 to +0.75 dB at level 0.5 and 0.00 to
  +0.70 dB at 0.73, with no lock failure in 1,000 starts at any 0.05 dB step
  inside it. At -0.05 dB, the low edge that runs level_model_1 and _2 gave, 3.7%
  of starts at level 0.5 and 0.3% at 0.73 fail to lock; the bench's seed-5
  miss is one of them. The upper edge at level 0.5 was understated (+0.15 dB)
  because an isolated wrong decision in one of 12 seeds ended the 12-seed
  sweep.
- At the other modulations the stated cold edges hold at a rate of 0.1% to
  0.3% of lock failures at the low edges of 64-QAM at 0.73 and 256-QAM at
  both levels, and none in 1,000 elsewhere. The 64-QAM edge at level 0.5
  (+1.50 dB, level_model_2) was likewise set by isolated wrong decisions;
  no start there failed to lock.
- The ladder start of rule I10 locked in every one of 30,000 starts at its
  edges and at exact g, every modulation and both levels.
- At level 0.5 the block decides about one output in 1e7 wrongly after lock
  at 1024-QAM with the bench's noise; "decides every symbol as sent" holds
  for runs of 40,000 symbols in about 99 of 100 runs there and in all runs at
  0.73.

Specification section 11.3, integration rules I8 and I9 and review row W6
give these figures. Bench run ``gain_edges`` is not changed: its cold
1024-QAM case at level 0.5 starts H at -0.05 dB, where 3.7% of starts fail
to lock, and its 64-QAM case starts V at +2.00 dB; the misses on bench seeds
5 and 7 stay listed.
