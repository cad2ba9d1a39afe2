.. ============================================================================
.. level_model_1.rst  Input level, start gain and NCO rounding on the model
.. ============================================================================

===================================================
Run level_model_1: level range of release 1.1
===================================================

1 Run
=====

The run measures the rows E1 to E3 of the design review on the release 1.1
model (start gains and the rounded integral step), with the testbench's
channel: cross-polar leakage 0.015 at 0.7 radian, noise of 0.08 U at the
input whatever the level, carrier drift 2e-6 and -1.5e-6 radian a symbol, and
KP 3, KI 12, ``LMS_STEP`` 10 unless named. Level 1.0 is the testbench's channel
gain of 0.97, and g = 1 / level unless an offset is named. It was made with::

    python3 tests/level_range/level_range.py --run level_model_1 --model MODEL

where MODEL is the base revision's model of the ECO with both changes. The
ECO patch held no model change when the run was made, so the driver's
default (the model part of ``eco/base_eco1.patch``) stopped with "holds no
change of model/". The run made 6,125 simulations in 6 min 26 s at four
jobs of one thread and printed ``LEVEL_RANGE DONE 6125 runs``. Every
simulation gave its result line, and the tables below come from
``build/level_range/level_model_1/tables.txt``.

The testbench ``tests/level_range/level_range_tb.sv`` forms pairs as the
deskew does at offset 0 and completes each output with a copy of the model's
own step that keeps both branches' decisions and can round the integral step
in four ways: floor (release 1.0), ties to even, ties up, and as the model
(ties up, added at the commit). In each of the 5,836 runs with the model's
rounding the package's own model was fed through its deskew alongside, and
all 376,588 codewords and every decision count agreed. With the copy's
proportional term planted one LSB high the check stopped at once::

    FATAL: fault_tb.sv:320: LEVEL ERROR codeword 0 word 90: 377997e7, the model gives 477997e7

A run is clean when both branches decide 1,000 outputs in a row as sent
within the first half of the run and no output wrongly after that.

2 NCO rounding against an LMS_STEP rule (row E2)
================================================

At level 0.5 and g = 2.0 (0x1000), 8 seeds of 200,000 symbols, the wrong
decisions of H and V after acquisition are given in the following table.

======================= ======== ================================ ==========
Remedy                  LMS_STEP 1024-QAM, wrong by seed          256-QAM
                                                                  clean
======================= ======== ================================ ==========
start gain only         10       19 19 24 20 21 25 17 17          8 of 8
LMS_STEP rule           8        80 71 78 87 95 96 70 85          6 of 8
NCO ties to even        10       0 0 0 0 0 0 0 0                  8 of 8
NCO ties up             10       0 0 0 0 0 0 0 0                  8 of 8
NCO as the model        10       0 0 0 0 0 0 0 0                  8 of 8
======================= ======== ================================ ==========

Probe prints of the same runs (a scratch copy of the testbench, not kept)
show the cause. With the floor shift the NCO frequency sits near -330 and the
phase turns about 11 degrees in 5,000 outputs while the reference tap turns
with it, lagging by about 0.4 degrees. The ``LMS_STEP`` rule makes the tap
follow faster, so the frequency settles near -650 and the noise of the larger
steps adds errors. With rounding the frequency stays within about 15 of zero
and the tap holds still. The specification takes the rounding, which the RTL
has (ties up, at the commit), and no ``LMS_STEP`` rule.

3 Capture range of g (row E1)
=============================

g was swept from -2 to +2 dB of 1 / level in 0.05 dB steps, 3 seeds of 40,000
symbols at each step. The edges, the last steps that every seed passed
counted outward from 0 dB, are given in the following table.

========== ===== ================ ================ ===========================
Modulation Level Cold start (dB)  Ladder (dB)      Just outside the cold range
========== ===== ================ ================ ===========================
QPSK       0.5   beyond +-2       beyond +-2
QPSK       0.73  beyond +-2       beyond +-2
16-QAM     0.5   -1.05 to >+2     beyond +-2       1 wrong, 1 seed
16-QAM     0.73  beyond +-2       beyond +-2
64-QAM     0.5   -0.50 to >+2     beyond +-2       1 wrong, 1 seed
64-QAM     0.73  -1.15 to >+2     beyond +-2       no lock 77%, 1 seed
256-QAM    0.5   -0.35 to +1.45   beyond +-2       no lock 75 to 77%, 1 seed;
                                                   late lock, 1 seed
256-QAM    0.73  -0.40 to >+2     beyond +-2       no lock 78%, 1 seed
1024-QAM   0.5   -0.05 to +0.15   -1.55 to >+2     no lock 77 to 94%, 3 seeds;
                                                   1 wrong, 1 seed
1024-QAM   0.73  -0.05 to +0.80   beyond +-2       no lock 82 to 93%, 3 seeds;
                                                   no lock 77 to 78%, 2 seeds
========== ===== ================ ================ ===========================

The false lock below the range leaves three quarters or more of the
decisions wrong. At 1024-QAM the range begins at 1 / level, where the corners
lie at 0.97 of the slicer's corners.

Run level_model_2 repeated this sweep on 12 seeds: two cold 64-QAM edges
moved (-0.50 to +1.50 dB at level 0.5, -1.10 dB at 0.73), the others held.

4 Start phase and level range (row E3)
======================================

Cold starts at levels 0.5 and 0.73 (3 seeds of 40,000 symbols, H at +phase
and V at -phase) captured every seed up to 40 degrees at QPSK, 15 at 16-QAM,
8 at 64-QAM, 4 at 256-QAM (and again from 15 to 30) and only 0 degrees at
1024-QAM. The level runs (3 seeds of 100,000 symbols) are given in full in
the specification, section 11.3, and summarized in the following table as
clean runs of 3.

========================== ======== ======== ======== ======== ========
Start, NCO                 0.5      0.6      0.73     0.78     1.0
========================== ======== ======== ======== ======== ========
g = 1.0, floor, cold 0 deg QPSK     QPSK     QPSK,    QPSK,    QPSK to
(release 1.0)                                16-QAM   16-QAM   64-QAM
                                             (2)
exact g, floor, cold 0 deg all but  all but  all but  all      QPSK to
                           1024     1024     1024 (2)          64-QAM
exact g, model, cold 0 deg all      all      all      all      QPSK to
                                                               64-QAM
exact g, model, ladder to  all      all      all      all but  QPSK,
40 deg                                                1024     16-QAM
exact g, model, turning    all      all      all      all but  QPSK,
                                                      1024     16-QAM
========================== ======== ======== ======== ======== ========

At 45 degrees at least one branch of every run locked a quarter turn off,
after a cold start and after a ladder start alike.

5 Model against the RTL of the change
=====================================

The model of the change ran with the existing testbench on the ECO's RTL of
both revisions, seeds 1 and 2. All 11 base runs (``level_range`` included)
passed on the base revision. On the final revision every run fails at the
first read of ``ID`` ("read of 00 gave 58501207, expected 58500207"), because
the pilot runs hold the release 1.0 value. With that one value taken from the
model in a scratch copy, all 11 base runs and 15 pilot runs passed (the four
pilot runs of weakness W1 with ``+decisions_report``, as in release 1.0). The
model without the rounding fails ``workload`` against the RTL with the
rounding (codeword 0 word 83).

6 Not checked
=============

No run reaches the rounding's guard at the maximum frequency, and the model
without the guard still passes the testbench. The final revision's level
range was not measured, because the level testbench runs the base model with
pilots off. The floor, ties-to-even and ties-up runs rest on the
testbench's copy of the loop, which was compared with the model only with the
model's rounding. The copy differs from it in the integral step alone.
