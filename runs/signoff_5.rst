.. ============================================================================
.. signoff_5.rst  Base sign-off on the outline goal from a clean checkout
.. ============================================================================

==============================================================
Run signoff_5: base sign-off with the outline goal
==============================================================

1 Run
=====

``make signoff-base`` ran on a clean clone of commit c512145, with an empty
build folder, so that synthesis, the layout to GDS, the whole sign-off
command and every own check were rebuilt from committed files. It is the
first whole base sign-off on the locked limits that hold the frozen outline
as a goal (die area at most 2,716,200 um2). The base's RTL, constraints and
layout scripts are those of run signoff_4; only the stamps' inputs (the
settings file's new revision switches) moved. It took 17 minutes 3 seconds
at eight threads, beside a coverage and mutant run of the final revision at
three threads.

2 Result
========

The verdict was SIGNOFF PASS, and every own check passed beside its planted
fault (floorplan and scan, stage, cycle bounds, four-state, scan shift,
clock arrivals). Excerpt of the report::

    PASS  goals        2 of 2 items passed, 0 s
            bench_symbol_rate_mbaud 26.042 (at least 26)
            die_area_um2 2.7161e+06 (at most 2.7162e+06)
    PASS  slack        45 of 45 items passed, 233 s
    PASS  ir           2 of 2 items passed, 504 s
            drop/vccd1 0.95781 % (at most 3), 15.3 mV at u_packer.u_half1_lo.u_macro
    PASS  mutants      2 of 2 items passed, 597 s
            all: 90 % (at least 85), 27 of 30 caught (4 others proved
            equivalent, 1 set aside); control: 100 % (at least 70), 20 of 20
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.691 ns (func, ss_100C_1v60), hold +0.085 ns (ff_n40C_1v95),
shift setup +21.07 ns, clock skew 0.170 ns, port skew 0.046 ns, IR drop
0.96% (vccd1) and 0.74% (vssd1), power 87.02 mW of which 41.76 mW in the
SRAMs (an estimate on their typical-only model), synthesis 39,269 cells
(39,001 logic), cell area 486,523 um2, die 2,716,125 um2, router violations
0, coverage 99.04% lines and 98.36% branches. Every figure equals run
signoff_4 within the record check's 2%; the layout rebuilt to the same
slacks.

3 Not checked
=============

The mutant survivors and their reasoning are those of run signoff_4. The
SRAM slacks, power and IR drop rest on the macros' typical-only model.
