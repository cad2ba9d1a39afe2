.. ============================================================================
.. ci_9.rst  Continuous integration on release 1.3
.. ============================================================================

=====================================================
Run ci_9: continuous integration on commit f9591cc
=====================================================

``env -i CI=true PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/emptyhome9 bash
.ci/run`` ran in a fresh clone of commit f9591cc (tag ``v1.3``) with an
empty build folder and a home folder that did not exist, from 07:17 to 07:35
UTC, with no other run of the project on the machine. It passed in 1,072 s;
the parts, each printed by ``make ci``::

    ci-function-base 562 s PASS
    ci-function-base_eco1 776 s PASS
    ci-function-base_eco2 863 s PASS
    ci-function-final 675 s PASS
    ci-function-final_eco1 884 s PASS
    ci-function-final_eco2 1068 s PASS
    ci-layout-base 269 s PASS
    ci-layout-final 303 s PASS
    8 passed, 0 failed

Since run ci_8 (1,197 s on release 1.2) the ECO 2 parts gained the
quarter-turn step and data checks (``check-quarter-steps``, which passed on
both ECO 2 builds) and the ECO 2 benches were rebuilt for release 1.3. The
spare builds have the RTL and bench of their ECO 1 builds, so their function
checks run once, in the ECO 1 parts. No check was dropped.
