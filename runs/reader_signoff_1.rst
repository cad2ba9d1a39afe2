.. ============================================================================
.. reader_signoff_1.rst  Whole sign-off of the three relaid builds
.. ============================================================================

===================================================
Run reader_signoff_1: whole sign-off of the builds
===================================================

1 Runs
======

Each build was signed off on its routed layout of run reader_layout_1 with
``make REVISION=... THREADS=14 SIGNOFF_ARGS=--record signoff-revision``, one
build at a time, which renewed its rows of ``runs/signoff.csv`` and then ran
every own check beside its planted faults. The verdicts are listed in the
following table.

========== ========================================= ============ ==========
Build      Verdict                                   Own checks   Wall time
========== ========================================= ============ ==========
base       SIGNOFF PASS, 29 passed                   all passed   13 min 39 s
final      SIGNOFF PASS, 30 passed                   all passed   15 min 29 s
final_lp   SIGNOFF OPEN, 29 passed, goals open       see below    27 min 21 s
========== ========================================= ============ ==========

``final_lp`` is open on its power goal alone::

    fail power_mw: 80.96 (at most 78) [open: ...]
    SIGNOFF OPEN xpic_final_lp (not signed off): 29 passed; open: goals

Its own checks passed but for ``check-spare-list``, which found the 484
spares of the relaid build at other places than the committed list gave.
The list was written again from the build (``make REVISION=final_lp
spare-list``), and the check and its planted faults then passed. The
clock-leaf check passed at 102.0 ps worst at tt, and its planted slow leaf
failed it.

An earlier whole run of the base, without ``--record``, failed only the
record item on the figures that the relaid layout moves (cell area 499,401
against 486,523 um2, excepted endpoints, power 96.864 against 87.022 mW,
wire length), and passed every other check. A first whole run of the final
revision passed sign-off but failed ``check-clocks`` and
``check-scan-shift`` (run reader_layout_1, section 4); the layout was made
again and signed off here.

2 Figures
=========

The figures of the three builds are listed in the following table.

=================================== ================= ============== ============== ==============
Target                              Specification     Base           Final          Final LP
=================================== ================= ============== ============== ==============
Core clock setup, ss_100C_1v60      12.8 ns           +0.681 ns      +0.721 ns      +0.701 ns
Hold, ff_n40C_1v95 (worst corner)   0 ns              +0.084 ns      +0.087 ns      +0.065 ns
Shift mode setup, ss_100C_1v60      50 ns             +21.11 ns      +20.59 ns      +20.86 ns
Symbol rate, bench workload         26.0 Mbaud        26.04 Mbaud    26.04 Mbaud    26.04 Mbaud
Phase loop                          8 cycles          6              6              6
Coefficient loop, worst fold group  14 cycles         13             13             13
First LLR word after last sample    20 cycles         -46 at c = 3   -46 at c = 3   -46 at c = 3
Static IR drop, worst rail          3%                1.14%          1.15%          0.87%
Power, bench workload (estimate)    -- / 78.0 mW (LP) 96.86 mW       97.59 mW       80.96 mW
Utilization, routed                 44% / 47.5%       45.3%          49.3%          49.5%
Die area                            2,716,200 um2     2,716,125 um2  2,716,125 um2  2,716,125 um2
Cells at first synthesis            36,000 / 39,000   39,670         42,919         43,320
Coverage, lines / branches          90% / 90%         99.8% / 99.5%  99.8% / 99.6%  99.8% / 99.6%
Mutants, all / control              85% / 70%         90.0% / 100%   90.0% / 100%   90.0% / 95%
=================================== ================= ============== ============== ==============

Setup slack by corner in the functional mode is +0.681, +3.907 and +4.569 ns
on the base (ss, tt, ff), +0.721, +3.670 and +4.435 ns on the final
revision and +0.701, +3.806 and +4.520 ns on ``final_lp``. Hold slack is
+0.408, +0.183 and +0.084 ns, +0.413, +0.190 and +0.087 ns, and +0.391,
+0.161 and +0.065 ns. TNS is 0 in both modes on every build.

3 Not checked
=============

The bench runs take 44 s (base), 82 s (final) and 80 s (``final_lp``) of
simulation, over the command's 40 s guidance, which the command gives as a
note.
