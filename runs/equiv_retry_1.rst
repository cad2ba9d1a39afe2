.. ============================================================================
.. equiv_retry_1.rst  Equivalence tool rows tried again
.. ============================================================================

=====================================================
Run equiv_retry_1: the equivalence tool rows again
=====================================================

1 Runs
======

The sign-off command's notes asked for every ``tool:`` row to be tried
again. The two rows stand on the equivalence item of the final ECO 1 and
final spare builds, which leaves 19 registers of
``u_branch_v.product_i[0]`` undecided. Each item was run alone on the
routed layouts of run release_3 (commit 82371c8), with the command as
installed (1.6d):

::

    signoff run signoff/xpic_final_eco1.toml --only equiv -j 4
    signoff run signoff/xpic_final_spare.toml --only equiv -j 2

2 Result
========

Both runs ended SIGNOFF PARTIAL with the item open on its pending row, as
before. Their lines are listed in the following table.

=============== ======= ====================================================== ========
Build           Time    Item                                                   Verdict
=============== ======= ====================================================== ========
``final_eco1``  5 m 25  19 of 6314 registers' next states are undecided        open
``final_spare`` 5 m 04  19 of 6314 registers' next states are undecided        open
=============== ======= ====================================================== ========

The undecided registers are bits 8 to 26 of ``u_branch_v.product_i[0]`` on
both builds, the same as in runs release_2 and release_3. The rows stay,
with the own cone proof (run cone_proof_1) standing in.
