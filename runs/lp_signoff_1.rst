.. ============================================================================
.. lp_signoff_1.rst  Whole sign-off of the low-power build
.. ============================================================================

===============================================
Run lp_signoff_1: whole sign-off of final_lp
===============================================

``signoff run signoff/xpic_final_lp.toml -j 12 --record`` ran on the routed
layout of ``final_lp`` (trial t7 of run lp_power_1, DEF built by ``make
REVISION=final_lp route gds timing``), taking 15 min 25 s at fourteen
threads. It was the
configuration's first whole run, so its figures were written to
``runs/signoff.csv``. The verdict is SIGNOFF OPEN: 29 checks passed, and
the goals check is open on its pending row for ``power_mw``. Earlier whole
runs gave the same verdict on trial t6's layout (80.053 mW, whose SRAM clock
pins then failed the project's 130 ps clock check at 148.9 ps) and on trial
t5's (81.086 mW); one before them was stopped when its layout was rebuilt
under it.

The summary lines of the run are::

    PASS  lock         3 of 3      PASS  bench       16 of 16
    PASS  design      14 of 14     PASS  clocks      16 of 16
    PASS  size         2 of 2      PASS  exceptions   3 of 3
    PASS  structure    7 of 7      PASS  constrained 19 of 19
    PASS  grid         7 of 7      PASS  sdc         21 of 21
    PASS  antenna      1 of 1      PASS  macros      11 of 11
    PASS  parasitics   3 of 3      PASS  routing      6 of 6
    PASS  electrical  19 of 19     PASS  coverage     3 of 3
    PASS  crossings    6 of 6      PASS  power        4 of 4
    PASS  placement    4 of 4      PASS  lvs         11 of 11
    PASS  slack       45 of 45     PASS  ir           2 of 2
    PASS  corners     12 of 12     PASS  gatesim     24 of 24
    PASS  frozen       4 of 4      PASS  rtl          7 of 7
    PASS  equiv        6 of 6      PASS  drc          3 of 3
                                   PASS  mutants      2 of 2
    OPEN  goals        2 of 3 items passed
            fail power_mw: 79.855 (at most 78) [open: ...]
    SIGNOFF OPEN xpic_final_lp (not signed off): 29 passed; open: goals

The figures of the run are listed in the following table.

=================================== ================ ===============
Figure                              Limit or goal    final_lp
=================================== ================ ===============
Setup, func, ss / tt / ff           0 ns             +0.759 / +3.882
                                                     / +4.552 ns
Hold, func, ss / tt / ff            0 ns             +0.476 / +0.199
                                                     / +0.093 ns
Setup and hold, shift, worst        0 ns             +21.059 /
                                                     +0.093 ns
Symbol rate, bench workload         26.0 Mbaud       26.042 Mbaud
Power, workload at ss (estimate)    78.0 mW          79.855 mW
Static IR drop, worst rail          3%               0.864%
Clock pin slew at tt                150 ps           124.6 ps
Clock skew                          --               0.210 ns
Die area                            2,716,200 um2    2,716,125 um2
Cells at synthesis                  78,000           43,740
Placed cells (taps and fill aside)  --               55,154
Cell area                           --               537,689 um2
Coverage, lines / branches          90% / 90%        99.8% / 99.6%
Mutants, all / control              85% / 70%        90.0% / 95.0%
Router violations, DRC              0                0, 0
=================================== ================ ===============

Equivalence passed with every register decided. The rtl item notes that 527
of 19,380 compare points (the products of both branches) rest on 20,000
random cycles, and the bench's runs took 98 s against the command's 40 s
guidance, both notes. Four mutants survive: three reasoned redundant on the
released builds (never-reset ``u_delay_h.line_q`` and
``u_deskew.issue_d1``, and ``u_packer.acc_count[1]`` in ``acc_count >=
8``), and control mutant 94, the term ``resolve_old && cut_frame`` of the
packer's length gate stuck at 1, which no input sequence that the deskew
can produce tells apart, by the proof of run packer_length_mutant.

Under the release bars (``signoff run signoff/xpic_final_lp.toml --release
-j 14``, 15 min 8 s) the same layout gives SIGNOFF FAIL on the goals check
alone (``power_mw`` 79.855 against 78.0), with 30 checks passed, the record
check among them, since its figures now stand in ``runs/signoff.csv``.
