.. ============================================================================
.. cone_proof_1.rst  Own proof of the product cone left undecided
.. ============================================================================

=====================================================================
Run cone_proof_1: the cone of ``u_branch_v.product_i[0]``
=====================================================================

1 The cone
==========

Sign-off's equivalence item on the final ECO build leaves bits 8 to 26 of
``u_branch_v.product_i[0]`` undecided against the synthesis of the patched
RTL (``runs/eco1_equiv.rst``). In the RTL (``xpic_eq_branch.sv``) the
register loads the complex product's real part in every cycle::

    product_i[m] <= PRODUCT_W'(signed'(coef_i[16*m +: 16]) * operand_i[m])
                  - PRODUCT_W'(signed'(coef_q[16*m +: 16]) * operand_q[m]);

with ``PRODUCT_W`` = 27. For group 0 the operand is the co-polar pair itself
while ``select0`` is set, and the held operand otherwise. No register lies
between the operand registers and the product. The operand registers, found
in the RTL and again as the start points of the routed netlist's cone, are
listed in the following table.

=================== ============================== ====
RTL operand         Register                       Bits
=================== ============================== ====
``coef_i[15:0]``    ``u_lms_v.group_i[0][23:8]``   16
``coef_q[15:0]``    ``u_lms_v.group_q[0][23:8]``   16
``copolar_i[9:0]``  ``u_deskew.pair_v_i``          10
``copolar_q[9:0]``  ``u_deskew.pair_v_q``          10
``held_i[0]``       ``u_branch_v.held_i[0]``       10
``held_q[0]``       ``u_branch_v.held_q[0]``       10
``select0``         ``u_branch_v.select0``         1
=================== ============================== ====

The 27 product flops are scan flops. Their next state is D while SCE is low,
so the cut takes each flop's data multiplexer from the cell library's next
state, traces its SCE and SCD pins as well as D, and the proof holds
``scan_en`` at 0.

2 Method
========

``make REVISION=final_eco1 check-cone`` has synthesis write the revision's
RTL as word-level cells, the form that the ``equiv`` target reads.
``tests/cone/extract_cone.py`` then walks back from the register in both
designs to the outputs of registers and to ports, and writes each cone as a
combinational module whose inputs are the union of both cuts, named by
register bit. The equivalence checker compares the two modules at four
threads with a wall budget of 900 s, and only a proof passes.
``make REVISION=final_eco1 check-cone-faults`` runs the same steps on a copy
of the netlist with one cell of the cone swapped
(``tests/cases/cone_swapped_cell.py``) and passes only on a proved
difference. The sizes of the two cones are given in the following table.

======================== ===================================================
Item                     Value
======================== ===================================================
Compared points          27 (bits 0 to 26, the next state of each flop)
Netlist cone             1,181 cells and 27 data multiplexers of the scan
                         flops
Reference cone           5 word-level cells (two multiplexers, two
                         multipliers, one subtractor)
Cut inputs               101: the 73 operand register bits above,
                         ``scan_en``, and 27 register bits that reach the
                         product flops' SCD pins only (netlist side)
======================== ===================================================

The routed netlists are the integrator's builds of the final ECO layout
(sha256 3857637980…) and of release 1.0's final layout (6fbbf0fab1b2…),
copied into the run's build folder. The layouts were not rebuilt for this
run, and make was given the layout's DEF with ``-o`` (such as
``-o build/xpic_final_eco1/final/xpic.def``) so that it took each netlist as
built.

3 Results
=========

The runs are listed in the following table. Times are the equivalence
checker's wall time at four threads; each target spends about 6 s more on
the reference and the cut.

============================ ===================== ========================== =====
Netlist                      Target                Result                     Time
============================ ===================== ========================== =====
final ECO, routed            ``check-cone``        equivalent, 27 of 27       233 s
release 1.0 final, routed    ``check-cone``        equivalent, 27 of 27       188 s
final ECO, one cell swapped  ``check-cone-faults`` not equivalent, 11 points  3 s
============================ ===================== ========================== =====

The commands were ``make REVISION=final_eco1 check-cone``, ``make
REVISION=final check-cone`` and ``make REVISION=final_eco1
check-cone-faults``, each with the ``-o`` of section 2.
A clean clone of the committed targets then ran ``check-cone-faults`` and
``check-cone`` on the final ECO netlist again, with the same results and a
proof of 209 s.

Both proofs end with a certificate that the checker's own proof checker
accepted, under ``scan_en`` held at 0. A scratch run of the same job on the
final ECO netlist before the target was written took 199 s, with 2.8 GB at
most. The two netlists' cones are the same cells on the same nets, so the ECO
layout keeps release 1.0's multiplier.

The planted fault swaps ``_63669_``, the NAND2 nearest to the D pin of bit 16,
for a NOR2. The checker found eleven differing points, bits 16 to 26, named
the swapped cell as the suspect and ended with exit 1. Its lines stand in
``tools/logs/cone_proof_1.txt``. A further probe by hand, not kept as a
target, rewired the SCE pin of bit 16 to ``scan_in[0]``. It was rejected at
that bit in under a second, so the scan multiplexer is inside the compared
logic.

4 Not checked
=============

- The operand registers are free inputs. Their own logic, and the pairing of
  each netlist register with the RTL register of the same name, are outside
  this proof. Sign-off's equivalence item, which leaves only these 19
  registers undecided, covers them.
- Free inputs take every operand value, reachable or not, so the proof is
  wider than the design needs, never narrower.
- Scan shift (``scan_en`` high), the flops' clocks, timing, and the routed
  connectivity against the DEF are not checked here.
- The reference is synthesis's word-level reading of the RTL. An error in
  that reading would go unseen, as in the ``equiv`` target.
- Only this one of the sixteen product cones is proved by the target. The
  final revision's spare and ECO 2 builds do not exist yet and were not run.
- The layouts were not rebuilt, as section 2 says. No open tool was run,
  since the equivalence checker gave a verdict on every run.
