.. ============================================================================
.. quarter_turn_fault.rst  Quarter-turn lock of release 1.1 and its writes
.. ============================================================================

=================================================================
Run quarter_turn_fault: a quarter-turn lock that no write ends
=================================================================

1 Run
=====

A square constellation looks the same after a quarter turn, so the
decision-directed phase loop can lock a quarter turn away from the sent
constellation. At 45 degrees of carrier phase the constellation lies midway
between two lock points, and run level_model_1 found a branch locked a
quarter turn off in every start at that phase (specification, section 11.3;
design review, W5). Release 1.2 adds the ``QUARTER_TURN`` command (address
0x22) that turns a branch back without a restart. In release 1.1 the address
is unmapped, and this run shows what a user of release 1.1 can and cannot do
about such a lock.

Bench run ``quarter_turn`` was added to both release 1.1 benches (file
``tb/xpic_phase_tests.svh`` in ``eco/base_eco1.patch`` and
``eco/final_eco1.patch``). For each modulation it makes a ladder start at
level 0.5 (g = 2.0, integration rule I10) with both branches' carrier at 45
degrees, and starts again, up to four times, until a branch locks off. It
then makes, in turn, every write that a user has short of a restart, and
after each write lets 300 symbols pass and counts the wrong decisions of the
next 600 symbols. With the pipeline held it reads ``NCO_H``, ``NCO_V`` and
each branch's reference tap and derives the turn that each branch applies
against the sent constellation, in quarter turns. The writes are listed in
the following table.

========================================== =====================================
Write                                      Made as
========================================== =====================================
Flush without ``RESTART``                  ``DESKEW`` = 0
``CTRL.PLL_EN`` cleared and set            ``CTRL`` = 1 for two frames, then 3
``CTRL.LMS_EN`` cleared and set            ``CTRL`` = 2 for two frames, then 3
Faster loop                                ``PLL_GAIN`` = 0x0A02 for two frames
Loop held                                  ``PLL_GAIN`` = 0x1F1F for two frames
Larger LMS step                            ``LMS_STEP`` = 6 for two frames
New ladder without a restart               ``MODULATION`` = 0, then one step
                                           every two frames
Start gains and a flush without            ``START_GAIN_H`` and ``_V`` at
``RESTART``                                +0.5 dB, ``DESKEW`` = 0, gains back
The release 1.2 command                    ``QUARTER_TURN`` = q_H + 4 q_V with
                                           each branch's measured count
========================================== =====================================

After the command the run expects the behaviour that release 1.2 specifies:
no branch turned and no wrong decision in the window. It then restarts
once more with a ladder and reports the outcome. Every LLR word and register
read is compared with the model throughout, and the model of release 1.1
ignores the write to 0x22, as the block does.

The run was made in the RTL simulator on the sources that make assembles
for ``REVISION=base_eco1`` and ``final_eco1`` (sources of the commit that
adds this record), with ``+test=quarter_turn`` and ``+seed=1`` to
``+seed=3`` on the base build and ``+seed=1`` on the final build. Each run
takes about 15 s. Pilots stay off in the final build, which gives the same
figures as the base build on seed 1.

2 Result
========

The run fails on release 1.1, as it must. On every seed all five
modulations locked a quarter turn off, and no write short of a restart moved
either branch. The last lines of seed 1 are::

    quarter_turn: 1024-QAM, after QUARTER_TURN 1: 600 of 1200 decisions wrong, turns 89.9 and -0.3 degrees (H 1, V 0 quarter turns off)
    quarter_turn: 1024-QAM, after a restart with a ladder: 600 of 1200 decisions wrong, turns 89.9 and -0.0 degrees (H 1, V 0 quarter turns off)
    quarter_turn: 5 of 5 starts at 45 degrees locked a quarter turn off, 5 not brought back by the command
    BENCH FAIL quarter_turn: 5 cases decided symbols differently from the sent ones (at 3271525.0 ns, core cycle 255588)

The wrong decisions of seed 1 are given in the following table, of 1,200
(600 outputs of two branches) in each window, with the quarter turns of H
and V in parentheses. A branch a quarter turn off decides every one of its
600 symbols wrongly.

=========================================== ========== ========== ========== ========== ==========
After                                       QPSK       16-QAM     64-QAM     256-QAM    1024-QAM
=========================================== ========== ========== ========== ========== ==========
ladder start (QPSK locked as sent at the    600 (1,0)  600 (1,0)  1200 (1,1) 1200 (1,1) 600 (1,0)
first start and off at the second)
flush without RESTART                       600 (1,0)  600 (1,0)  1200 (1,1) 1200 (1,1) 600 (1,0)
PLL_EN cleared and set                      600 (1,0)  600 (1,0)  1200 (1,1) 1200 (1,1) 602 (1,0)
LMS_EN cleared and set                      600 (1,0)  600 (1,0)  1200 (1,1) 1200 (1,1) 602 (1,0)
PLL_GAIN 0x0A02                             600 (1,0)  600 (1,0)  1200 (1,1) 1200 (1,1) 603 (1,0)
PLL_GAIN 0x1F1F                             600 (1,0)  600 (1,0)  1200 (1,1) 1200 (1,1) 603 (1,0)
LMS_STEP 6                                  600 (1,0)  600 (1,0)  1200 (1,1) 1200 (1,1) 600 (1,0)
new ladder without a restart                600 (1,0)  600 (1,0)  1200 (1,1) 1200 (1,1) 601 (1,0)
START_GAIN writes and a flush               600 (1,0)  600 (1,0)  1200 (1,1) 1200 (1,1) 600 (1,0)
QUARTER_TURN (1, 1, 5, 5, 1)                600 (1,0)  600 (1,0)  1200 (1,1) 1200 (1,1) 600 (1,0)
a restart with a ladder                     600 (1,0)  600 (0,1)  1200 (1,1) 600 (1,0)  600 (1,0)
=========================================== ========== ========== ========== ========== ==========

Every lock off was one quarter turn, with the branch's constellation turned
by +88.5 to +92.4 degrees against the sent one on all three seeds. None was
a half or three quarters of a turn. At 1024-QAM the branch locked as sent decided up to 3
further symbols wrongly after the writes that hold the loop or change its
gains for two frames.

The three seeds of the base build are summed up in the following table. On
every seed every branch that locked off was one quarter turn off, and no
write short of a restart moved a branch. The final restart with a ladder
ended the lock in 2 of 15 cases. In the other 13 a branch was off again,
and in 7 of them not the same branches as before.

==== ====================== ================== ====================== ================================
Seed Starts until a lock    Branches off after Writes that moved a    After the final restart
     off (QPSK to 1024)     the start          branch                 (QPSK to 1024-QAM)
==== ====================== ================== ====================== ================================
1    2, 1, 1, 1, 1          H; H; both; both;  none                   H; V; both; H; H
                            H
2    1, 2, 1, 1, 1          H; V; H; both; V   none                   H; as sent; as sent; both; H
3    1, 1, 1, 1, 1          H; both; H; H; H   none                   H; V; V; both; V
==== ====================== ================== ====================== ================================

3 What the run shows and leaves out
===================================

Release 1.1 has no write that ends a quarter-turn lock: the flush without
``RESTART`` keeps the coefficients and the NCO state, holding or speeding
the loop does not move it past the neighbouring lock point, and a new
ladder finds the constellation already square to the slicer. A restart is
the only remedy, and it locked off again in 13 of 15 cases. The run stays
in the bench as a listed miss of release 1.1 and is the recovery check of
release 1.2, where the same run must pass.

The count of wrong decisions is the sum over both branches. Which branch is
off comes from its measured turn, not from a count of its own. Only level
0.5 and ladder starts were run, and only the pilots-off case of the final
build; with ``PILOT.EN`` set the final revision's pilots end such a lock at
the first block (specification, section 10.3), which bench run
``pilot_false_lock`` covers.
