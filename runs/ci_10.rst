.. ============================================================================
.. ci_10.rst  Continuous integration with the low-power build
.. ============================================================================

======================================================
Run ci_10: continuous integration on commit 5af01f9
======================================================

``env -i CI=true PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/emptyhome10 bash
.ci/run`` ran in a fresh clone of commit 5af01f9 with an empty build folder
and a home folder that did not exist. The project's own checks of
``final_lp`` ran beside it on the same machine for 19 minutes, at three
threads. It passed in 2,109 s; the parts, each printed by ``make ci``::

    ci-function-base 814 s PASS
    ci-function-base_eco1 1091 s PASS
    ci-function-base_eco2 1203 s PASS
    ci-function-final 988 s PASS
    ci-function-final_eco1 1231 s PASS
    ci-function-final_eco2 1410 s PASS
    ci-function-final_lp 2105 s PASS
    ci-layout-base 455 s PASS
    ci-layout-final 467 s PASS
    ci-layout-final_lp 493 s PASS
    10 passed, 0 failed

The low-power build added two parts. Its layout part (flow through the spare
stage, floorplan, scan and stage checks with their faults, equivalence of
the placed netlist, early sign-off) took 493 s. Its function part ran the
sign-off command's function checks, the cycle bounds, the four-state fault,
the quarter-turn checks, the bench list, the gated SRAM check, the six
module proofs with their planted wrong enables and the packer length proof,
one after another, and set the run's time at 2,109 s against run ci_9's
1,072 s. No check was dropped. The module proofs and the packer length
proof were then moved to a part of their own (run ci_11).
