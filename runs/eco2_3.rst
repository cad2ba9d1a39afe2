.. ============================================================================
.. eco2_3.rst  Third ECO 2 closure trial on the final spare build
.. ============================================================================

==========================================================
Run eco2_3: NAND-form next state on the final spare build
==========================================================

1 Runs
======

The ECO 2 stage (``make REVISION=final_eco2 eco gds``) was run at eight
pinned threads on the final spare build of run spare_1, which is unchanged.
The stage takes 42 s. The layout was checked by two partial sign-off runs
(command 1.6d, ``--only timing,electrical`` and ``--only equiv,frozen``,
four jobs each, each with its own output folder) and by the project's own
checks. No whole sign-off was run. The base build was not run again, so its
figures are those of run eco2_2.

2 Cause
=======

The final build missed setup by 2.624 ns in run eco2_2 on three D pins of
the pending-count flops. The final spare build holds 16 XOR and XNOR
spares, 4 of them within 400 um of the phase loops. The adder bits of
phi[23:22] took those 4, and the pending counts' next state took its 6
others 450 to 820 um away (``spare_c029_07`` at 688, 1010 um on the worst
path).

3 Trials
========

Both trials keep every metal-only rule. No cell was added, removed, moved or
resized, only spares and tie nets were used, the spare list and placement
are unchanged, and the stage counted 0 other nets rerouted.

NAND forms. ``xor2_1`` and ``xnor2_1`` were added to the masters kept out of
the final difference's synthesis (``ECO_KEEP_OUT`` in ``flow/eco2.mk``).
Synthesis builds every XOR, the adder bits' included, from ``nand2_1``,
``nand2b_1``, ``o21ai_0``, ``o21a_1``, ``a21oi_1`` and ``inv_2``. The
difference grows from 41 to 53 cells and uses no XOR-type spare. The
synthesis has no way to keep XOR gates for the adder bits alone, since the
kept-out list applies to the whole difference, and that split was not made.

Cones at their flops. The spare flops were assigned first and every other
cell was then anchored at the spare flop that it feeds rather than at the
register crossing. The spare flops lie one to a cluster, 157 to 636 um from
the crossing, so the cones moved apart with them and the pending counts'
inputs ran longer. The stage's own timing fell to -6.879 ns (from -2.275 ns
with the NAND forms alone), and the change was dropped without a sign-off
run.

4 Results
=========

The figures of the NAND-form layout are compared with runs eco2_1 and
eco2_2 in the following table. Timing is from the partial sign-off runs
(``build/so_final_eco2_close5``, ``so_final_eco2_equiv5``), in the func
mode.

=============================== ============ ============ ============
Figure (final build)            eco2_1       eco2_2       eco2_3
=============================== ============ ============ ============
WNS, setup, ss_100C_1v60        -7.421 ns    -2.624 ns    -2.201 ns
TNS, setup                      -23.49 ns    -4.53 ns     -4.139 ns
Setup endpoints missing         10           3            2
Hold                            +0.072 ns    +0.070 ns    +0.075 ns
Slew over limit, ss (pins)      142          90           86
Slew over limit, tt / ff        70 / 7       48 / 36      39 / 18
Worst slew, ss                  2.176 ns     2.42 ns      3.205 ns
Load over limit, ss / tt        6 / --       9 / --       7 / 2
Clock pin slew, tt              pass         pass         150.2 ps at 2
                                                          pins (at most
                                                          150)
Difference cells                41           41           53
XOR and XNOR spares             10           10           0
NAND, a21oi, o21a, o21ai, inv   --           27           49
Spare buffers                   71           62           57
Spare delay cells (hold)        1            3            1
Nets rerouted, stage            220          215          216
Nets rerouted, sign-off         171          166          169
Other nets rerouted             0            0            0
Router DRC (stage)              0            0            0
Equivalence, frozen             pass         pass         pass
=============================== ============ ============ ============

Lines from the timing run::

    FAIL  clocks       14 of 16 items passed, 204 s
            fail slew/func/tt_025C_1v80: 150.2 ps (at most 150), u_regs.start_gain_h_live[6]$_DFF_PP0_/CLK; 2 of 6318 pins over
    OPEN  electrical   9 of 19 items passed, 132 s
            fail slew/func/ss_100C_1v60: 86 pins over; worst spare_c020_10/A2 3.205 ns (at most 0.75)
    OPEN  slack        44 of 45 items passed, 132 s
            fail setup/func/ss_100C_1v60: -2.2005 ns (at least 0), u_regs.access_addr[0]$_DFF_P_/Q to spare_c019_00/D; 2 of 12915 endpoints miss, by 4.139 ns in all

The own checks ``check-stage``, ``check-scan-shift``, ``check-clocks``,
``check-cycle-bounds`` and ``check-xcheck`` and their fault cases pass on
this layout.

The NAND forms improve setup and the slew counts, but the register clock of
``u_regs.start_gain_h_live[6]`` and one other pin pass the clock slew limit
at tt_025C_1v80 by 0.2 ps, which run eco2_2 met. The sign-off's clock check
then fails outright, where the slack and electrical checks of run eco2_2 are
open on their pending rows. The change is therefore not kept, ``flow/eco2.mk``
is back at run eco2_2, and the pending rows still give run eco2_2's
figures.

5 Not met or not checked
========================

The cause of the clock slew miss on the NAND-form layout was not traced. Setup stays missed on the final build by 2.2 to 2.6 ns, and slew
and load on both builds, for the causes of run eco2_2. The planned buffer
allocation by need (worst nets first, a cap of about 60 um or 30 fF on a
size-1 logic spare, borrowing a buffer from the nearest cluster) was not
written. The global routes' overflow of the NAND-form layout was not read before its
log was replaced. The base build was not run again. This run did not check DRC, LVS,
antenna, the layout checks of the sign-off, the goals, the bench, gate
simulation, coverage, mutants or the rtl proof, nor the floorplan check.
