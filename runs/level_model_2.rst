.. ============================================================================
.. level_model_2.rst  Capture range of g on 12 seeds of the model
.. ============================================================================

===========================================================
Run level_model_2: the capture range of g on 12 seeds
===========================================================

1 Run
=====

The capture-range part of run level_model_1 (section 3 of its record) rested
on 3 seeds, and bench run gain_edges missed a cold edge at level 0.5 on two
of eight bench seeds (run gain_edges_seeds; review, W6). This run repeats
that part on 12 seeds, with the model part of ``eco/base_eco1.patch`` (the
driver's default) and the same channel, sweep and criterion: g from -2 to +2
dB of 1 / level in 0.05 dB steps, 40,000 symbols a run, cold and ladder
starts at levels 0.5 and 0.73, every modulation; an edge is the last step
that every seed passed, counted outward from 0 dB. It was made on commit
3f4d2d6 with::

    python3 tests/level_range/level_range.py --run level_model_2 --sets capture --capture-seeds 12 --jobs 12

It made 19,440 simulations in 5 min 48 s and printed ``LEVEL_RANGE DONE
19440 runs``; the table of the edges is
``build/level_range/level_model_2/tables.txt``.

2 Result
========

Every edge of run level_model_1 held on 12 seeds but two, both at 64-QAM
and a cold start:

========== ===== ================== ================== ==================================
Modulation Level level_model_1 (3)  level_model_2 (12) What sets the new edge
========== ===== ================== ================== ==================================
64-QAM     0.5   -0.50 to >+2 dB    -0.50 to +1.50 dB  1 wrong decision on seed 11 at
                                                       +1.55 and +1.60 dB, on seed 10 at
                                                       +1.65 dB; all 12 seeds pass from
                                                       +1.70 to +2.00 dB
64-QAM     0.73  -1.15 to >+2 dB    -1.10 to >+2 dB    no lock on one seed at -1.15 dB,
                                                       77.8% of V's decisions wrong
========== ===== ================== ================== ==================================

The cold 1024-QAM edges (-0.05 to +0.15 dB at level 0.5, -0.05 to +0.80 dB
at 0.73), the cold 256-QAM and 16-QAM edges and the ladder's -1.55 dB at
1024-QAM and level 0.5 are the same on 12 seeds; below the cold 1024-QAM
range no seed of the 12 ran clean at either level.

The specification (section 11.3) and integration rule I9 now give the
12-seed figures. Bench run gain_edges is not changed: its 64-QAM case at
level 0.5 (V at +2.00 dB) lies outside the corrected range and its misses
on seeds 5 and 7 stay listed; its miss at the cold 1024-QAM edges on seed 5
is not explained by this run, where all 12 seeds pass at those edges
(review, W6).
