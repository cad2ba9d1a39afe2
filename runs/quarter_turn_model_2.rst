.. ============================================================================
.. quarter_turn_model_2.rst  Quarter-turn step after locks near 45 degrees
.. ============================================================================

=================================================================
Run quarter_turn_model_2: the step after locks near 45 degrees
=================================================================

1 Why
=====

Run quarter_turn_model_1 placed each lock by starting the carrier at exactly
90, 180 or 270 degrees. In use a branch locks off when its carrier lies near
45 degrees at the QPSK start, and the loop then picks a quarter turn itself
(specification, section 11.3). This run takes that case and writes the count
as rule I10 derives it, from the quarter turn that the branch's decisions
show, so that the command's effect does not rest on the planted starts.

2 Run
=====

The testbench and channel are those of run quarter_turn_model_1, with H
started at 44, 45 or 46 degrees and V at -44, -45 or -46 (by seed), both
branches acquiring with the ladder. At the write the testbench takes each
branch's quarter turn from its last 1,000 decisions and writes it (zero for
a branch locked as sent). The set ``decoder`` was added to the driver for
this run::

    python3 tests/quarter_turn/quarter_turn.py --run quarter_turn_model_2 --sets decoder --seeds 100 --jobs 4

It made 1,000 simulations in 36 s at four jobs and printed ``QUARTER_TURN
DONE 1000 runs, 0 failed, 36 s at 4 jobs``.

3 Results
=========

The locks of the 200 branches at each modulation and level, and the outputs
from the write through the last one decided a quarter turn off, are given in
the following table.

========== ===== ==================== =========== =========== ==============
Modulation Level Locks at 0 / 1 / 3   Unrecovered Worst count Isolated wrong
========== ===== ==================== =========== =========== ==============
QPSK       0.5   93 / 59 / 48         0           2           0
QPSK       0.73  91 / 58 / 51         0           2           0
16-QAM     0.5   93 / 59 / 48         0           2           0
16-QAM     0.73  91 / 58 / 51         0           2           0
64-QAM     0.5   93 / 59 / 48         0           2           0
64-QAM     0.73  91 / 58 / 51         0           2           0
256-QAM    0.5   93 / 59 / 48         0           2           0
256-QAM    0.73  91 / 58 / 51         0           2           0
1024-QAM   0.5   93 / 59 / 48         0           2           0
1024-QAM   0.73  91 / 58 / 51         0           2           0
========== ===== ==================== =========== =========== ==============

The lock is chosen in the QPSK frames, which are the same at every target
modulation for one seed, so each level shows the same split. H, turned
positively, locked at 0 or one quarter turn off and V at 0 or three. Every
branch that locked off was brought back by one write and decided every
symbol as sent from the third output after it, at every modulation and both
levels; no run decided an output wrongly afterwards.

4 Not covered
=============

The decoder's frame synchronization is stood in for by the testbench's own
comparison with the sent symbols; its sync word and LLR test of rule I10 are
not modelled. A half-turn lock did not occur from these starts.
