.. ============================================================================
.. ci_7.rst  Continuous integration with the ECO 2 bench lists merged
.. ============================================================================

=====================================================
Run ci_7: continuous integration on commit 83de9e9
=====================================================

``env -i CI=true PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/emptyhome7 bash
.ci/run`` ran in a fresh clone of commit 83de9e9 with an empty build folder and
a home folder that did not exist, from 20:27 to 20:48 UTC, with no other run
of the project on the machine but the drawing of two placement pictures. It
passed in 1,245 s; the parts, each printed by ``make ci``::

    ci-function-base 657 s PASS
    ci-function-base_eco1 930 s PASS
    ci-function-base_eco2 1011 s PASS
    ci-function-final 850 s PASS
    ci-function-final_eco1 1046 s PASS
    ci-function-final_eco2 1239 s PASS
    ci-layout-base 336 s PASS
    ci-layout-final 370 s PASS
    8 passed, 0 failed

The two ECO 2 function parts, new since run ci_5 (796 s), and the six
function parts sharing the cores make the whole run 449 s longer, near the
20 minutes that CI is held to. The spare builds have the RTL and bench of
their ECO 1 builds, so their function checks run once, in the ECO 1 parts.
No check was dropped.
