.. ============================================================================
.. eco1_release_1.rst  Release bars on the base with ECO 1, and CI
.. ============================================================================

==========================================================
Run eco1_release_1: release bars on the base with ECO 1
==========================================================

``signoff run signoff/xpic_eco1.toml --release -j 8`` ran on the layout of
run eco1_signoff_2 (the same DEF, rebuilt unchanged by commit d657592), from
05:29 to 05:51, beside a CI run. It passed every check with the release
bars, and its record check compared the run's figures with the base ECO
build's rows of ``runs/signoff.csv`` (18 of 18 items)::

    PASS  mutants      2 of 2 items passed, 1352 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xpic_eco1: 31 passed; not applicable: rebuilt, levels, faults

The report gives ``"release": true``. The final revision with ECO 1 was not
run with the release bars, because its equivalence item is open (run
eco1_signoff_4) and a release run admits no open item.

CI (run ci_3): ``.ci/run`` on a clean clone of commit d635f4d with a bare
environment passed in 1,054 s while the release run used eight cores. The
parts took (wall seconds): function checks base 585, final 861, base ECO
921, final ECO 1,050; layout flows base 378, final 404. Without other load
the same parts took 721 s in all (run ci_2).
