.. ============================================================================
.. quarter_turn_model_1.rst  Quarter-turn step of release 1.2 on the model
.. ============================================================================

========================================================
Run quarter_turn_model_1: quarter-turn step on the model
========================================================

1 Why
=====

Release 1.2 adds ``QUARTER_TURN``, a write that turns a branch's carrier
phase by whole quarter turns at its next NCO update. Before any RTL, the
bit-exact model of each revision had to settle what a reset, a flush, a
clear ``CTRL.PLL_EN``, a second write and the final revision's pilots do to
a pending step, and how many outputs a branch locked off needs to decide as
sent again (specification, section 12; review rows G1 and G5).

2 Run
=====

``tests/quarter_turn/quarter_turn_tb.sv`` drives the package's model through
its own deskew with the testbench's channel (cross-polar leakage 0.015 at
0.7 radian, noise of 0.08 U at the input, drift 2e-6 and -1.5e-6 radian a
symbol), KP 3, KI 12, ``LMS_STEP`` 10 and g = 1 / level. The turned branch's
carrier starts at 90, 180 or 270 degrees, and the far end starts at QPSK and
steps up one modulation every two frames of 2,048 symbols (rule I10). The
command is written 1,000 symbols into the fourth frame after the last step,
between two completed outputs, and the run goes on for 16,384 symbols. The
model gained a wrong-decision count and the quarter turn of the latest
decision for each branch, which the testbench reads after every output.
``tests/quarter_turn/quarter_turn.py`` assembles each revision's model with
``make sources`` (``base_eco2``, ``final_eco2``), copies it into the run's
folder and runs the cases::

    python3 tests/quarter_turn/quarter_turn.py --run quarter_turn_model_1 --seeds 100 --behaviour-seeds 10 --jobs 2

The testbench and driver were those of commit fc09f19. The run made 7,860
simulations in 697 s (11 min 38 s of wall time) at two jobs of
one simulator thread, printed ``QUARTER_TURN DONE 7860 runs, 0 failed, 697 s
at 2 jobs``, and wrote ``build/quarter_turn/quarter_turn_model_1/tables.txt``.
A run counts as locked off when the last 1,000 outputs before the write were
all decided the planned quarter turn off, and as recovered when the last
1,000 outputs of the run were all decided as sent. The count is the number
of outputs from the write through the last one that a branch decided a
whole quarter turn off. A wrong output that no quarter turn explains is
counted apart as isolated.

3 Results
=========

Recovery with one write, base revision, 100 seeds of each of H and V alone
and 1, 2 and 3 quarter turns (600 runs a row):

========== ===== ============== =========== =========== ==============
Modulation Level Not locked off Unrecovered Worst count Isolated wrong
========== ===== ============== =========== =========== ==============
QPSK       0.5   0              0           2           0
QPSK       0.73  0              0           2           0
16-QAM     0.5   0              0           2           0
16-QAM     0.73  0              0           2           0
64-QAM     0.5   0              0           2           0
64-QAM     0.73  0              0           2           0
256-QAM    0.5   0              0           2           0
256-QAM    0.73  0              0           2           0
1024-QAM   0.5   0              0           2           4
1024-QAM   0.73  0              0           2           0
========== ===== ============== =========== =========== ==============

The final revision's model gave the same figures, worst count 2 and no
isolated wrong output, in 60 runs a row with pilots off and in 30 runs a row
with ``PILOT.JOINT`` set and pilots off (branch H turned).

The four isolated outputs at 1024-QAM and level 0.5 fell in four different
runs, one of them 990 outputs after the write, and are the noise floor of
specification section 11.3 (about one decision in 1e7 there). A first pass of
the run counted recovery as the start of the first 1,000 clean outputs, and
that one run then read 990; the count above is the measure that tells a
quarter-turned decision from such an output.

Other events beside a pending step, 10 seeds at QPSK and 1024-QAM, levels 0.5
and 0.73, branch H turned 1, 2 or 3 quarter turns (30 runs a row):

=============================================== ============================================
Case                                            Outcome
=============================================== ============================================
Two writes, 1 and then k - 1 (mod 4), before    recovered in every run, count 2 (the counts
the next output                                 add)
Write, then a flush without ``RESTART``         recovered in every run, count 2
Write, then a flush with ``RESTART``            step discarded: QPSK relocked the same turn
                                                in every run; at 1024-QAM, sent cold, H
                                                failed to lock in 56 of 60 runs and
                                                relocked turned in 4, and V failed in 49
Write, then a core reset and the bring-up       as with ``RESTART``
writes
Write in a frame with ``CTRL.PLL_EN`` clear     held, then taken by the first update of the
                                                next frame: count 1,056 in every run
Final revision, pilots on (P = 64, L = 32),     ignored: the pilots had ended the lock, and
write of one quarter turn                       no output was decided wrongly after the
                                                write (120 runs)
Final revision, ``PILOT.EN`` cleared just       taken in the pilot frame: clean again 63
before the write, frame still with pilots       outputs after it at QPSK, 367 to 742 at
                                                1024-QAM and level 0.5, 567 to 1,302 at
                                                0.73, with up to 733 outputs wrong between
Planted command one quarter turn short          the branch stayed off in 120 of 120 runs,
                                                which the driver requires
=============================================== ============================================

4 Findings
==========

- One write ends a lock 1, 2 or 3 quarter turns off at every modulation and
  at levels 0.5 and 0.73, on either branch alone, without a restart: the
  write's next two outputs are still rotated with the old phase and every
  later output is decided as sent. The specification gives this in section
  12.3 and rule I10 builds on it.
- Addition of a second write is kept (specification, section 12.2): two
  writes that sum to the lock's turn recover, whatever their timing.
- A restart discards the step and does not end a quarter-turn lock: at QPSK
  it locked the same turn again in every run.
- In the final revision a write while ``PILOT.EN`` is set changes nothing.
  A write after the field is cleared, inside a frame that still has pilots,
  is taken and costs up to 1,302 outputs at 1024-QAM (review, W9), so rule
  I10 waits for the next frame start.

5 Not covered
=============

The model takes the write between two completed outputs. The RTL takes it at
the first commit after the write reaches the core, so which output takes it
during traffic is not run here (review, W10). The run uses start phases of
exactly 90, 180 and 270 degrees plus the drift, not the 45-degree starts at
which the loop picks a quarter turn itself, and no frequency offset beyond
the drift. No bench run of the RTL drives the command yet.
