.. ============================================================================
.. ci_5.rst  Continuous integration on the commit of run level_model_3
.. ============================================================================

=====================================================
Run ci_5: continuous integration on commit efd0ac1
=====================================================

``env -i CI=true PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin
HOME=/tmp/emptyhome5 bash .ci/run`` ran in a fresh clone of commit efd0ac1
with an empty build folder and a home folder that did not exist, from 14:35
to 14:48 UTC, with no other run of the project on the machine. It passed in
796 s; the parts, each printed by ``make ci``::

    ci-function-base 409 s PASS
    ci-function-base_eco1 652 s PASS
    ci-function-final 596 s PASS
    ci-function-final_eco1 793 s PASS
    ci-layout-base 210 s PASS
    ci-layout-final 235 s PASS
    6 passed, 0 failed

Since run ci_4 only documents and the model's level-range script (which CI
does not run) changed; the 91 s more than ci_4 are in the function parts of
the final revision and the ECO builds.
