.. ============================================================================
.. w8_frequency_limit.rst  Frequency integrator at its limits, release 1.1
.. ============================================================================

===================================================================
Run w8_frequency_limit: the frequency integrator at both limits
===================================================================

1 Run
=====

The frequency register of each phase loop saturates at 2^23 - 1 and at
-2^23 (specification, section 3.5). Release 1.1 rounds the integral step and
adds the rounding bit r only while f' is below 2^23 - 1 (section 11.2), so
at the upper limit a set bit is dropped, and at the lower limit it is added
as anywhere else and gives -2^23 + 1. No bench run had driven f to either
limit, and the model without the guard passed the bench (design review, W8).

Bench run ``frequency_limit`` was added to both release 1.1 benches (file
``tb/xpic_phase_tests.svh`` in ``eco/base_eco1.patch`` and
``eco/final_eco1.patch``; release 1.0 files are unchanged). It runs QPSK at
the bench's level with the LMS off (``CTRL`` = 2) and KP = 0. After a restart
the carrier offset of one branch is ramped over 6,000 symbols to
pi (1 + 2^-13) radian a symbol and that of the other branch to the same
value with the opposite sign. Each branch then needs a frequency 2^10 beyond
its limit, which the proportional term supplies. The offsets are held for
1,500 symbols at each KI of 4, 9, 12 and 1 (``PLL_GAIN`` written mid-frame).
A second restart swaps the branches' signs. At QPSK the detector output is a
multiple of 2^8, so the rounding bit can be set only from KI = 9 on.

With KP = 0 the phase step of an output is f' + pd, so the bench recovers
f' and pd of every output from the model's state before and after it. It
counts the outputs whose f' stood at a limit and those among them with the
rounding bit set, and it fails as a testbench fault when a branch has fewer
than 100 such updates at its limit or an output cannot be reconstructed.
Every LLR word and ``llr_last`` is compared with the model, as in every run,
and ``NCO_H`` and ``NCO_V`` are read with the pipeline held after each
segment.

The runs were made in the RTL simulator on the sources that make assembles
for ``REVISION=base_eco1`` and ``final_eco1`` (commit 3aeb0fd, and for run
``frequency_joint`` the commit that adds it to this record), with the files
of each build's design description and ``+seed=1`` and ``+seed=2``. Each
run takes about 4 s.

2 Result
========

Every run passes. The counts of the two builds are identical on each seed,
because pilots stay at their reset values in the final revision. The
following table gives them by segment and branch.

==== ======= ====== ================ ========== ============ ========== ==========
Seed Segment Branch Limit            Outputs at With r set   NCO read   Wrong
                                     the limit  (dropped or  after the  decisions
                                                added)       segment
==== ======= ====== ================ ========== ============ ========== ==========
1    1       H      2^23 - 1         1,792      315 dropped  7ffd0d69   0
1    1       V      -2^23            1,770      332 added    800bf34c   0
1    2       H      -2^23            1,645      239 added    8002f3e0   0
1    2       V      2^23 - 1         1,686      234 dropped  7fff0c41   0
2    1       H      2^23 - 1         1,799      280 dropped  7fff0e0e   0
2    1       V      -2^23            1,700      268 added    8000f338   0
2    2       H      -2^23            1,744      321 added    801bf3ca   0
2    2       V      2^23 - 1         1,683      231 dropped  7ffd0ce0   0
==== ======= ====== ================ ========== ============ ========== ==========

Each run matched 264 codewords and judged 18 register reads, and none of
its 23,996 decisions differed from the sent symbols. The log ends::

    frequency_limit: H: 1792 outputs with f' at 2^23 - 1, 315 of them with the rounding bit set; 0 at -2^23, 0 of them rounded up; NCO reads 7ffd0d69
    frequency_limit: V: 0 outputs with f' at 2^23 - 1, 0 of them with the rounding bit set; 1770 at -2^23, 332 of them rounded up; NCO reads 800bf34c
    ...
    run frequency_limit: 264 codewords matched, 0 dropped, 18 register reads judged
    BENCH PASS

The final build also has run ``frequency_joint`` (in
``eco/final_eco1.patch`` only), which makes the same ramp and holds at KI of
4, 9 and 12 with ``PILOT.JOINT`` set and ``PILOT.EN`` clear, both carriers
toward one limit and then, after a restart, toward the other. The common
frequency then takes its rounding bit from the mean m of both detectors
(section 11.2). Half the sum of the two phase steps gives f' + m, from which
the bench recovers m and counts as before, and it fails when the two
frequency registers differ. It passes on seeds 1 and 2, as the following
table gives.

==== ================ ========== ============ ====================== ==========
Seed Limit            Outputs at With r set   NCO reads, H and V     Wrong
                      the limit                                      decisions
==== ================ ========== ============ ====================== ==========
1    2^23 - 1         1,245      327 dropped  7fff7664, 7fff74e9     0
1    -2^23            1,250      380 added    80008ba2, 80008a2f     0
2    2^23 - 1         1,287      324 dropped  7fff76fc, 7fff7586     0
2    -2^23            1,277      404 added    80008b38, 800089e7     0
==== ================ ========== ============ ====================== ==========

3 Planted faults
================

Two patches in ``tests/cases`` remove the guard, one from the phase loop
(``rounding_unguarded.patch``) and one from the model
(``model_rounding_unguarded.patch``). Each was applied to a copy of each
build's sources, and the run fails on all four copies at seed 1::

    RTL without the guard:   BENCH FAIL codeword 81 word 20: seen 3344c34b, expected 3344c33b (cut codeword) (at 319559.7 ns, core cycle 24966)
    model without the guard: BENCH FAIL codeword 102 word 25: seen 33cc3cb4, expected 33cc3cb3 (at 400903.7 ns, core cycle 31321)

Run ``frequency_joint`` fails on both copies of the final build as well::

    RTL without the guard:   BENCH FAIL codeword 82 word 8: seen b4c43433, expected c4c43433 (at 324410.9 ns, core cycle 25345)
    model without the guard: BENCH FAIL codeword 84 word 53: seen 33333434, expected 33333444 (at 332090.9 ns, core cycle 25945)

Every failure falls in the first segment, after its hold at KI = 9 has
begun. The
missing guard wraps f from 2^23 - 1 to -2^23, which moves the phase by only
one LSB a step, so the LLR words first differ some outputs after the wrap,
in their last bits.

4 What was not run
==================

Guard events are counted only with KP = 0, only at QPSK, and the joint
filter only with pilots off, so the limit with pilot blocks and quadrant
steps is not driven. The level range of the final revision is not measured
here. Both runs are selected by their plusargs and are not in the runs that
the sign-off bench makes. The sign-off bench of both builds, which compiles
the new code, passes all 16 of its runs.
