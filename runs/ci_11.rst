.. ============================================================================
.. ci_11.rst  Continuous integration with the low-power proofs apart
.. ============================================================================

======================================================
Run ci_11: continuous integration on commit 2a15e92
======================================================

``env -i CI=true PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/emptyhome11 bash
.ci/run`` ran in a fresh clone of commit 2a15e92 with an empty build folder
and a home folder that did not exist, with no other run of the project on
the machine. It passed in 1,429 s; the parts, each printed by ``make ci``::

    ci-function-base 765 s PASS
    ci-function-base_eco1 1016 s PASS
    ci-function-base_eco2 1138 s PASS
    ci-function-final 909 s PASS
    ci-function-final_eco1 1152 s PASS
    ci-function-final_eco2 1349 s PASS
    ci-function-final_lp 1425 s PASS
    ci-layout-base 390 s PASS
    ci-layout-final 430 s PASS
    ci-layout-final_lp 444 s PASS
    ci-proofs-final_lp 595 s PASS
    11 passed, 0 failed

With the low-power build's module proofs and packer length proof in a part
of their own (595 s), its function part took 1,425 s against 2,105 s in run
ci_10, and the run took 1,429 s against run ci_9's 1,072 s before the
low-power build. The eleven parts share the machine's 15 cores, so each
function part is slower than in run ci_9 (the final ECO 2 part 1,349 s
against 1,068 s). No check was dropped. The run is about 4 minutes over the
20 minutes aimed at.
