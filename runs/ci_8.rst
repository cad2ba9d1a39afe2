.. ============================================================================
.. ci_8.rst  Continuous integration on release 1.2
.. ============================================================================

=====================================================
Run ci_8: continuous integration on commit d793d99
=====================================================

``env -i CI=true PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/emptyhome8 bash
.ci/run`` ran in a fresh clone of commit d793d99 (tag ``v1.2``) with an
empty build folder and a home folder that did not exist, from 01:35 to 01:56
UTC, with no other run of the project on the machine. It passed in 1,197 s;
the parts, each printed by ``make ci``::

    ci-function-base 564 s PASS
    ci-function-base_eco1 841 s PASS
    ci-function-base_eco2 959 s PASS
    ci-function-final 716 s PASS
    ci-function-final_eco1 1003 s PASS
    ci-function-final_eco2 1192 s PASS
    ci-layout-base 284 s PASS
    ci-layout-final 327 s PASS
    8 passed, 0 failed

Since run ci_7 only records, documents, the sign-off record's ECO 2 rows and
the text of two pending rows changed. The spare builds have the RTL and
bench of their ECO 1 builds, so their function checks run once, in the ECO
1 parts. No check was dropped.
