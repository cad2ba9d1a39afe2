.. ============================================================================
.. quarter_turn_bench.rst  Bench runs of the quarter-turn command, release 1.2
.. ============================================================================

==============================================================
Run quarter_turn_bench: the ECO 2 builds on the bench
==============================================================

1 Run
=====

Release 1.2 adds ``QUARTER_TURN`` (specification, section 12; interface
description, section 2.5). The bench runs of the command stand in
``eco/base_eco2_bench.patch`` and ``eco/final_eco2_bench.patch``, which make
applies after each revision's ECO 2 patch (file ``tb/xpic_eco2_tests.svh``).
They set the revision of run ``id_read`` to 0x31 and 0x32, and the design
descriptions of both ECO 2 builds gain one list of these runs at seed 9, so
the sign-off bench makes them.

Every new run compares each LLR word and register read with the model of
the change, as every run does. In addition it counts, from the model's
decisions, the wrong decisions of each branch output by output, and it
fails when a branch does not turn as section 12 states: a write to a branch
locked as sent must leave outputs u and u + 1 as before and turn every
later decision by the written count, and the count that completes a whole
turn must bring every decision back from output u + 2 on. The runs are
listed in the following table.

======================== ===========================================================
Run                      Cases
======================== ===========================================================
``quarter_turn``         ladder start at 45 degrees until a branch locks a quarter
                         turn off, every write short of a restart, then one command
                         with the measured counts (run quarter_turn_fault)
``quarter_turn_steps``   q = 1, 2 and 3 on H alone, V alone and both, and the count
                         back, at 16-QAM and 1024-QAM, level 0.73
``quarter_turn_events``  two writes before the step is applied; a write in a frame
                         with ``CTRL.PLL_EN`` clear during traffic; a write before
                         a flush without and with ``RESTART``; ``reg_rst_n`` alone
                         with a step pending and a second write in the first cycle
                         after it; ``core_rst_n`` with a step pending and a read of
                         0x22 and ``ID`` in the first cycle after it
``quarter_turn_pilots``  final revision: the joint filter with pilots off, the
                         command with ``PILOT.EN`` set (joint filter off and on), a
                         write after ``PILOT.EN`` is cleared in a frame that began
                         with pilots, and a step held by a clear ``PLL_EN`` into a
                         frame with pilots (design review, W9)
``id_read``              ``ID`` against the interface's table, after a write to it
                         and in the first access after each reset alone and both
======================== ===========================================================

Each write is made with no pair issued, by stopping the radios mid-frame,
because during traffic the output whose update takes the step is order free
(interface description, section 3; design review, W10) and the model takes
the write between two outputs. The write in a frame with ``PLL_EN`` clear is
made during traffic, because no update can take it in that frame.

The runs were made in the RTL simulator on the sources that make assembles
for ``REVISION=base_eco2`` and ``final_eco2`` (model and RTL of commit
0b0d2f6, bench of the commit that adds this record) at seed 1, and every
list of both design descriptions was run in the same way. The sign-off
bench (``signoff run ... --only bench``) was run on both builds.

2 Result
========

Every run passes on both builds. The release 1.1 runs, ``frequency_limit``
(and ``frequency_joint`` on the final build) and the new list pass, and the
sign-off bench passes all 17 of its runs on each build::

    xpic_eco2:       PASS  bench        17 of 17 items passed, 186 s
                     note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    xpic_final_eco2: PASS  bench        17 of 17 items passed, 198 s
                     note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow

The W5 case is brought back by one command at every modulation. Run
``quarter_turn`` at seed 1 gives the following table on both builds, with
1,200 decisions (600 outputs of two branches) in each window.

========== ============ ================== ================ ==================
Modulation Starts until Branches off, turn After the ladder After the command
           a lock off   (degrees)          (wrong)          (wrong)
========== ============ ================== ================ ==================
QPSK       1            H, +92.4           600              0
16-QAM     2            V, +90.5           600              0
64-QAM     1            both, +90.2, +90.1 1,200            0
256-QAM    1            V, +89.8           600              0
1024-QAM   1            V, +89.9           600              0
========== ============ ================== ================ ==================

In ``quarter_turn_steps`` every one of the 18 steps at each modulation
turned exactly the written branches, all 300 decisions of the window
wrongly and by the expected quarter turns (3, 2 and 1 for q = 1, 2 and 3),
and outputs u and u + 1 kept the old decisions. Every count back left two
wrong outputs, u and u + 1, and none from u + 2 on. The other cases gave
the following outcomes, each as section 12.2 states.

=============================================== =============================================
Case                                            Outcome
=============================================== =============================================
q (1, 3), then (2, 3), before an update         turned by (3, 2): H 1 and V 2 quarter turns
                                                in the decisions, 300 of 300 wrong each
q (1, 2) with ``PLL_EN`` clear                  0 of 20 wrong in that frame; from output 2 of
                                                the next frame 300 of 300 wrong, turned 3, 2
q (2, 0), then a flush without ``RESTART``      H turned from output 2 after the flush
q (1, 3), then a flush with ``RESTART``         discarded: 0 wrong from output 402
q (1, 0), ``reg_rst_n``, then (2, 1)            turned by (3, 1): 300 of 300 wrong each
q (3, 1), ``core_rst_n``                        discarded: 0 wrong after a QPSK start
``ID`` after each reset                         0x5850_3107 (base), 0x5850_3207 (final)
Joint filter, pilots off, q (1, 0) and (2, 3)   each count turns its own branch only
``PILOT.EN`` set, q (1, 2); with joint, (3, 3)  ignored: 0 wrong, nothing left pending
Write after ``PILOT.EN`` cleared, pilot frame   H 119 of 300 outputs wrong, the last 155
                                                outputs after the write, then as sent (W9)
Step held by ``PLL_EN`` into a pilot frame      V 31 of 300 wrong, the last 32 outputs into
                                                the frame, then as sent (W9)
=============================================== =============================================

3 Planted fault
===============

``tests/cases/quarter_turn_disabled.patch`` leaves the step out of both the
phase loop and the model of the base revision, so the LLR words still
match and only the new checks can find it. Applied to a copy of the base
ECO 2 sources, every run fails::

    BENCH FAIL quarter_turn_steps: 24 branch checks differ from the specified step (at 655700.0 ns, core cycle 51226)
    BENCH FAIL quarter_turn_events: 6 branch checks differ from the specified step (at 279700.0 ns, core cycle 21851)
    BENCH FAIL quarter_turn: 5 cases decided symbols differently from the sent ones (at 3271525.0 ns, core cycle 255588)

With the step left out of the phase loop alone, the first LLR word after
the first step differs::

    BENCH FAIL codeword 22 word 18: seen 3b4cb9b7, expected 3b4cb9b9 (at 61908.5 ns, core cycle 4837)

Run ``id_read`` of release 1.1 fails on the ECO 2 builds in its first read
(``read of 00 gave 58503107, expected 58501107``).

4 What was not run
==================

The order-free case, a write during traffic that lands as an update
commits, is not compared with the model: every write but the one with
``PLL_EN`` clear is made with the pairs stopped. A ``reg_rst_n`` in each
cycle of a ``QUARTER_TURN`` write (whole or not at all) is not driven,
because the pending count cannot be read back and the bench must tell the
model the outcome before the next output completes. The discard at a flush
with ``RESTART`` and at ``core_rst_n`` passes also without any step, so it
rests on the steps that the other cases show. The runs are RTL simulations.
``ID`` and the step are not simulated on the ECO 2 or spare netlists, and
the spare builds, whose sources are release 1.1's, were not run apart from
the release 1.1 builds. Each lock off in ``quarter_turn`` was one quarter
turn; locks a half or three quarters of a turn off are made only by
commands. With the added list the sign-off bench's runs take 46 s (base)
and 84 s (final) in all, against 73 to 77 s for the final release 1.1
build, and above 40 s the sign-off command notes that its gate-level and
mutant runs slow down.
