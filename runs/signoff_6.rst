.. ============================================================================
.. signoff_6.rst  Both revisions from an empty build folder on a new machine
.. ============================================================================

====================================================================
Runs signoff_6 and final_sign_3: both revisions, empty build folder
====================================================================

1 Run
=====

``make signoff THREADS=8`` ran in the working checkout, with an empty build
folder on a machine that had replaced the earlier one, so that synthesis,
both layouts to GDS, the whole sign-off command and every own check were
rebuilt from committed files for both revisions. The base part (run
signoff_6) started at commit f51005e; its inputs equal those of commit
ad67602. The final part (run final_sign_3) copied its sources when it
started, at commit ad67602, whose bench adds runs pilot_open and
pilot_quadrant (commit 1d849b0). The whole target took 73 minutes, about 36
for each revision, of which the sign-off command took 30 minutes (base) and
32 minutes (final) at eight threads; the kit's DRC deck alone took about 8
minutes of each.

2 Result
========

Both verdicts were SIGNOFF PASS, and every own check passed beside its
planted fault on both revisions (floorplan and scan, stage, cycle bounds,
four-state, scan shift, clock arrivals). Excerpts of the two reports::

    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_final: 31 passed; not applicable: rebuilt, levels, faults

    xpic_final:
    PASS  frozen       4 of 4 items passed, 274 s
    PASS  bench        16 of 16 items passed, 608 s
    PASS  coverage     3 of 3 items passed, 1200 s
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  mutants      2 of 2 items passed, 1824 s
            note: survivor 2 (all): xpic_eq_delay.sv:118: u_delay_h.line_q is never reset
            note: survivor 21 (all): xpic_packer.sv:57: u_packer.acc_count[1] stuck at 1
            note: survivor 30 (all): xpic_deskew.sv:110: u_deskew.issue_d1 is never reset
    PASS  record       18 of 18 items passed, 0 s

The figures are listed in the following table.

============================== ======================= =======================
Figure                         Base (signoff_6)        Final (final_sign_3)
============================== ======================= =======================
Setup, func, ss_100C_1v60      +0.691 ns               +0.683 ns
Hold, ff_n40C_1v95             +0.085 ns               +0.077 ns
IR drop, vccd1 / vssd1         0.958% / 0.735%         0.959% / 0.663%
Power (SRAMs, estimate)        87.02 mW (41.76)        87.05 mW (41.76)
Cells at synthesis (command)   39,269                  42,466
Cell area                      486,523 um2             526,260 um2
Die area                       2,716,125 um2           2,716,125 um2
Utilization, routed / placed   44.1% / 42.7%           47.7% / 46.2%
Overflow before repair         12 tracks               49 tracks
Symbol rate, bench workload    26.042 Mbaud            26.042 Mbaud
Coverage, lines / branches     99.04% / 98.36%         99.20% / 98.64%
Mutants, all / control         27 of 30 / 20 of 20     27 of 30 / 20 of 20
Cycle bounds, phase / coef.    6 / 13 of 8 / 14        6 / 13 of 8 / 14
First LLR word, c = 3          -46 cycles              -46 cycles
============================== ======================= =======================

Every figure that the record check compares equals the recorded one within
2%; setup, hold, power and area repeat the earlier runs signoff_5 and
final_sign_2 exactly, so the layouts rebuilt the same on the new machine.
The bench of the final revision passed all twelve runs, including the two
new ones, and by its own bench the design's mutant score is 90%, as a
release asks.

3 Not checked
=============

The four pilot channel runs compare every word with the model and print
their decision misses (``+decisions_report``); their misses stand as listed
in the design review, section 4. The SRAM slacks, power and IR drop rest on
the macros' typical-only model. This run was made in the working checkout,
not in a clean clone.
