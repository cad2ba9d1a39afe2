.. ============================================================================
.. ci_12.rst  Continuous integration on the three relaid builds
.. ============================================================================

======================================================
Run ci_12: continuous integration on commit 66ce5a5
======================================================

``env -i CI=true PATH=... PDK_ROOT=... FLOW_HOME=... bash .ci/run`` ran in a
fresh clone of commit 66ce5a5 with an empty build folder, the script making
its own empty home folder, with no other run of the project on the machine.
It passed in 1,124 s; the parts, each printed by ``make ci``::

    ci-function-base 848 s PASS
    ci-function-final 1120 s PASS
    ci-function-final_lp 1089 s PASS
    ci-layout-base 259 s PASS
    ci-layout-final 283 s PASS
    ci-layout-final_lp 286 s PASS
    ci-proofs-final_lp 489 s PASS
    7 passed, 0 failed

The base and the final revision now carry both ECOs, so their function
parts run the ECO 2 bench and the quarter-turn checks, and every function
part adds the reader check and its planted fault. The ECO, spare and
metal-only builds no longer have parts of their own. The low-power proofs
include the planted late read-gate enable. No check of the builds that CI
covers was dropped, and the run is within the 20 minutes aimed at.
