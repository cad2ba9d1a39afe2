.. ============================================================================
.. ci_4.rst  Continuous integration on the commit of the equivalence trials
.. ============================================================================

=====================================================
Run ci_4: continuous integration on commit 4343486
=====================================================

``env -i CI=true bash .ci/run`` ran in a fresh clone of commit 4343486 with
an empty build folder, from 08:44 to 08:56 UTC, with no other run of the
project on the machine. It passed in 705 s; the parts, each printed by
``make ci``::

    ci-function-base 412 s PASS
    ci-function-base_eco1 621 s PASS
    ci-function-final 573 s PASS
    ci-function-final_eco1 702 s PASS
    ci-layout-base 211 s PASS
    ci-layout-final 234 s PASS
    6 passed, 0 failed

The synthesis script now writes the operator choices beside each netlist.
The base and final netlists that this run synthesized, and those of both
patched RTLs made in the working build folder with the same script, are
byte for byte the netlists built before the change.
