.. ============================================================================
.. eco1_equiv.rst  Equivalence of the final ECO build: further attempts
.. ============================================================================

=====================================================================
Runs eco1_equiv_3 to _7: the final ECO build's equivalence item
=====================================================================

1 The item
==========

Sign-off's equivalence check compares the final ECO build's routed netlist
with the synthesis of the patched RTL (the configuration's reference). In
runs eco1_equiv_1, eco1_equiv_2 and eco1_signoff_4 it left 19 registers of
``u_branch_v.product_i[0]`` (bits 8 to 26) undecided, and the item stands in
``signoff/pending`` as a tool row. The multiplier is outside the ECO: its
cells are those of release 1.0, and the patched RTL leaves its module
(``rtl/xpic_eq_branch.sv``) as it was. This record gives the attempts that
followed, with the sign-off command at version 1.6d. Runs eco1_equiv_3 and
_4 read a final ECO layout that an earlier ECO trial had left in the working
build folder (its multiplier cells are release 1.0's, as in every ECO
layout); runs _5 to _7 read the layout that make rebuilt from the commit of
this record, which is byte for byte the one that the clean run
eco1_signoff_5 built from commit b1bbc69, where the whole sign-off repeats
the check (``runs/eco1_signoff.rst``).

2 Runs
======

============= ====================================================== ========== =============================================
Run           Command                                                Time       Result
============= ====================================================== ========== =============================================
eco1_equiv_3  ``signoff run signoff/xpic_final_eco1.toml --only      352 s      the same 19 registers undecided (5 of 6
              equiv``, command version 1.6d, patience 3                         items passed); a retry of the tool row at
                                                                                the new version
eco1_equiv_4  the same with patience = 30 in a scratch copy of the   316 s      the same 19 undecided: the prover's search
              configuration                                                     for one point is not lengthened by patience
eco1_equiv_5  ``make REVISION=final_eco1 equiv-eco-like``: the       345 s      the same 19 undecided
              reference synthesized again with each operator built
              as release 1.0's synthesis built it (222 of 225
              operators followed), commit of this record
eco1_equiv_6  ``signoff run signoff/xpic_final_eco1.toml --only      60 s       every register outside the ECO proved,
              equiv -D reference=build/xpic_final/synth/xpic.v``:               ``u_branch_v.product_i[0]`` among them;
              the same layout against release 1.0's synthesis                   347 registers differ and 54 have no
              (a diagnosis, not a sign-off reference)                           partner, as expected
eco1_equiv_7  ``make REVISION=final_eco1 THREADS=4                   1,800 s    no verdict (exit 2): 3,250 compare points
              equiv-eco-words``: the equivalence checker on the                 undecided when the budget ran out, first the
              routed netlist against the patched RTL read in                    product bits of ``u_branch_h.product_i[0]``
              word-level cells, registers paired by name
============= ====================================================== ========== =============================================

3 Findings
==========

Run eco1_equiv_6 settles where the undecided pair comes from. Against
release 1.0's synthesis the routed netlist's multiplier is proved at once,
and the registers that differ are exactly the 347 whose data pins the ECO
took over (the ECO stage's summary: ``d_pins_taken_over 347``); the 54
registers without a partner are the ECO's new ones (start gains, their flush
copies and the rounding bits). So the layout's multiplier is release 1.0's,
and the patched RTL's synthesis builds the same multiplier from the same
text with another cell structure. Counted on the two netlists, the cells in
the fan-in of each product register differ by cell type between release
1.0's synthesis and the patched RTL's in all sixteen product cones of the two
branches (by 134 to 384 of 722 to 1,021 cells a cone); sign-off proves
fifteen of them and gives up on one.

Run eco1_equiv_5 asked synthesis to build each operator as release 1.0's run
did. It followed 222 of 225 operators, yet the cell structure after logic
optimization still differs in every product cone (by 121 to 451 cells a
cone; 451 for ``u_branch_v.product_i[0]``, 960 cells against 873), and the
same 19 registers stay undecided. The netlist of each revision's own synthesis is byte for byte the
same with the choices report added to the script (base, final and both
patched RTLs compared against the netlists built before the change).

Run eco1_equiv_7 is the project's own proof of the routed netlist against the
patched RTL as words, which is built for a netlist whose arithmetic is built
otherwise. In scratch runs of the same job before the target was written, it
ended without a verdict at its 1,800 s budget: 1,490 compare points
undecided without hints (the products of both branches), and 4,829 with
release 1.0's synthesis stages as hints. The target's own run at four
threads ended the same way, with 3,250 points undecided (excerpt in
``tools/logs/equiv_eco.txt``). The target fails on any exit but 0, so it
stands as a trial, not as a check.

4 Result
========

Three different attempts missed the item: the command again at its new
version and at ten times the patience (eco1_equiv_3, _4, and the whole
sign-off eco1_signoff_5), a reference whose operators are built as release
1.0's were (eco1_equiv_5), and the project's own equivalence checker against
the patched RTL in words (eco1_equiv_7). The cause is the one in section 3:
the prover has to show two differently built copies of one multiplier equal,
and gives up on one of sixteen.

The item stays in ``signoff/pending`` as a tool row with the figures of
these runs. What stands in for it: sign-off's rtl check, which compares the
routed netlist with the patched RTL (a restructured multiplier there rests on
64 random runs of 20,000 cycles), and run eco1_equiv_6, which proves every
register outside the ECO, the multiplier among them, against release 1.0's
synthesis, which release 1.0's sign-off proved against the released RTL; the
multiplier's module is the same text in both RTLs.
