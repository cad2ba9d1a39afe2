.. ============================================================================
.. eco2_clock_slew.rst  Clock pin slew of the NAND-form ECO 2 trial
.. ============================================================================

====================================================
Run eco2_clock_slew: clock slew of the eco2_3 layout
====================================================

The NAND-form layout of run eco2_3 missed the clock pin slew limit at
tt_025C_1v80 by 0.2 ps on two register clock pins, which run eco2_2's layout
met. ECO 2 joins no used spare and no new net to the clock path of those
pins, and every net on that path, from the core_clk port to the flops, has the
same wires in all three layouts. The miss comes from coupling capacitance. Two
nets that the trial routed anew run on the adjacent track of the leaf net
``eco1_0002``, and extraction lumps their coupling into the leaf's load.

1 Runs
======

The state of release 1.2 was cloned and the final, final ECO 1, final spare
and final ECO 2 builds of run release_2 were copied in. Run eco2_2's final
ECO 2 layout was kept aside as the reference. For the trial, and in the
working copy only, ``sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__xnor2_1`` were
appended to ``ECO_KEEP_OUT`` in ``flow/eco2.mk``, and
``make REVISION=final_eco2 THREADS=4 eco gds`` was run (39 s). The stage
summary equals run eco2_3's at eight threads: 53 difference cells, 57 slew
buffers, 216 nets rerouted, 0 other nets rerouted and -2.275 ns worst setup.
``flow/eco2.mk`` was restored before this record was committed.

The sign-off clock check (``--only clocks -j 4``) was then run on three
layouts, each with its own output folder: the trial's, run eco2_2's (put back
in the build's place for the run) and the final spare build that both start
from. Parasitics and timing were read from the sign-off's own tt_025C_1v80
SPEF and timing facts, and from the ECO stage's ``eco/slow.spef``. The clock
path was traced in the layout tool with OpenROAD commands (``read_db``,
``read_spef``, ``report_net``, ``report_checks -fields {slew cap}``) in a
scratch script outside the repository. Coupling was summed per neighbour from
the SPEF files, and parallel runs were measured on the DEF routes.

The clock checks ended as follows::

    so_clk_nand   FAIL  clocks  14 of 16 items passed, 192 s
        fail slew/func/tt_025C_1v80: 150.2 ps (at most 150), u_regs.start_gain_h_live[6]$_DFF_PP0_/CLK; 2 of 6318 pins over
    so_clk_ref    PASS  clocks  16 of 16 items passed, 216 s
    so_clk_spare  PASS  clocks  16 of 16 items passed, 205 s

2 Clock path
============

The two pins over the limit, ``start_gain_h_live[6]`` and ``[4]``, are on the
ECO 1 leaf ``eco1_0002``. That net is driven by ``eco1_clkbuf19377``
(clkbuf_16) behind the clock gate ``u_regs.u_gate_gain_h.u_cell`` and holds
13 flop clock pins on 549.1 um of wire (met2 339.4, met1 118.3, met3 56.6,
met4 34.7 um). Its DEF text is the same in the spare build and in both ECO 2
layouts, and so are those of the gate's output net ``eco1_gclk18149``, of
``clknet_leaf_77_core_clk`` and of every tree net above them. The four spare
flops of the trial joined ``clknet_leaf_20``, ``_43``, ``_52`` and ``_73``,
and run eco2_2's joined ``_13``, ``_52``, ``_73`` and ``_101``. None of these
leaves is on this path.

The rising clock path to ``start_gain_h_live[6]/CLK`` in the two ECO 2
layouts is compared in the following table (tt_025C_1v80, the sign-off's
SPEF, load cap in pF and slew in ns).

============================== ======== ======== ======== ========
Pin                            Cap,     Cap,     Slew,    Slew,
                               eco2_2   eco2_3   eco2_2   eco2_3
============================== ======== ======== ======== ========
clkbuf_2_1_0_core_clk/X        0.1827   0.1925   0.1947   0.2042
clkbuf_3_4_0_core_clk/X        0.0902   0.0903   0.1077   0.1079
clkbuf_leaf_77_core_clk/X      0.1140   0.1145   0.1279   0.1284
u_gate_gain_h.u_cell/GCLK      0.0440   0.0422   0.1401   0.1355
eco1_clkbuf19377/X             0.1249   0.1262   0.1386   0.1398
start_gain_h_live[6]/CLK       --       --       0.1486   0.1499
============================== ======== ======== ======== ========

Each clock buffer restores the slew, so the changes higher in the tree do not
reach the pin. The trunk net ``clknet_2_1_0_core_clk`` gained 9.8 fF in the
trial (``eco2_slew_18`` runs 201.9 um beside it on met3), which moved the
pin's latency by +7.5 ps but its slew by less than 0.3 ps. The pin's slew
follows the leaf's own load, which rose by 1.3 fF. The layout tool gives
148.6 and 149.9 ps, and the sign-off 148.9 and 150.2 ps.

3 Cause
=======

The leaf's wires are unchanged, but its neighbours are not. Its extracted
capacitance in the three layouts is given in the following table, with the
sign-off's slew at the two failing pins.

=============================== ============ ============ ============
Figure (tt_025C_1v80)           final spare  eco2_2       eco2_3
=============================== ============ ============ ============
eco1_0002 total capacitance     91.76 fF     92.19 fF     93.52 fF
Ground part                     49.76 fF     48.86 fF     49.02 fF
Coupling part                   42.00 fF     43.33 fF     44.50 fF
Slew, start_gain_h_live[6]/CLK  148.5 ps     148.9 ps     150.2 ps
Slew, start_gain_h_live[4]/CLK  148.3 ps     148.7 ps     150.0 ps
=============================== ============ ============ ============

The slew rises by about 1.0 ps for every fF added to the leaf in all three
layouts. In the trial the coupling to ``eco1_0002`` changed as follows
against run eco2_2::

    eco2_slew_30             0.000 ->  2.780 fF (+2.780)
    eco2_slew_2              1.258 ->  0.000 fF (-1.258)
    u_regs.access_wdata[2]   0.000 ->  1.020 fF (+1.020)
    net1165                  1.282 ->  0.467 fF (-0.815)
    eco2_slew_13             0.000 ->  0.351 fF (+0.351)

Two nets of the trial cause the rise, and both are new or rerouted ECO 2
nets:

* ``eco2_slew_30`` is a repair net from the spare ``spare_c020_02`` (buf_2,
  placed at 1287, 642 um) to ``spare_c018_11/A`` (nand2_1, the difference
  cell ``_089_``, placed at 632, 772 um), 905 um long. It runs 25.8 um beside
  the leaf on met3 at 0.38 um (the adjacent track) and 6.0 um on met1 at
  0.54 um. It took the track between the leaf and ``net1165``, which is at
  1.06 um and lost 0.8 fF of coupling.
* ``u_regs.access_wdata[2]`` took the new load ``spare_c027_11/B`` (the
  difference cell ``_056_``) and was rerouted from 94 um (run eco2_2) to
  541 um. It runs 15.3 um beside the leaf on met2 at 0.32 um (the adjacent
  track).

Run eco2_2's own neighbour, its ``eco2_slew_2`` (``spare_c021_05`` to
``spare_c019_08``, a different net of the same name), ran 12.9 um beside the
leaf on met4 at 0.39 um and gave 1.26 fF of coupling. With the fringe that it
took from the ground part, the leaf of run eco2_2 sat 0.43 fF above the spare
build. The ECO stage's own extraction (``eco/slow.spef``) shows the same
neighbours: ``eco2_slew_30`` +2.60 fF, ``access_wdata[2]`` +1.11 fF, the leaf
+0.86 fF in all.

On the adjacent track the coupling is about 0.07 to 0.10 fF per um of
parallel run on met1 to met4 (2.78 fF on 31.8 um, 1.02 fF on 15.3 um, 1.26 fF
on 12.9 um, 19.6 fF on 201.9 um). One track farther out, ``net1165`` gave
1.28 fF on 25.8 um of met3, about half as much.

4 Meaning for the next ECO 2 attempt
====================================

The final spare build leaves ``eco1_0002`` 1.5 ps below the limit at
tt_025C_1v80, which is about 1.5 fF of added load at 1.0 ps per fF. The
other leaves within 350 um of ``start_gain_h_live[6]`` are at 128.6 ps or
less (``clknet_leaf_77_core_clk``, then ``eco1_0001`` at 127.4 ps). The
budget of ``eco1_0002`` can be spent in two ways:

* A spare flop joined to ``eco1_0002`` will miss the limit whatever its wire.
  Its CLK pin alone (sdfrtp_1, 2.44 fF at tt) exceeds the budget. The stage
  joins a spare flop to the leaf nearest its position among those behind the
  gate that synthesis gives the register. A register behind
  ``u_gate_gain_h`` has ``eco1_0002`` as its only leaf, and the leaf's slew
  margin is not checked. Such a flop would need a clock buffer of its own on
  ``eco1_gclk18149`` (not tried).
* A new or rerouted wire on the track next to ``eco1_0002`` uses the budget
  after about 15 to 20 um of parallel run. The repair nets from distant
  spares and the difference's taps on register outputs are the likely
  offenders, as in this trial.

New metal should therefore keep at least 1.1 um from ``eco1_0002`` along its
whole 549 um, which is beyond the second track on met3 and met4. Whatever
still runs nearer must be summed against the 1.5 fF, or the leaf must be
split or rebuffered before the change.
The sign-off's clock check must be run on every ECO 2 trial, because the
stage's summary showed nothing of this miss.

5 Not checked
=============

The other pin over the limit, ``start_gain_h_live[4]``, was read from the
timing facts but not traced on its own. It shares the leaf and the cause. The
ff_n40C_1v95 and ss_100C_1v60 clock slews were not compared. Keeping new
wires away from the leaf (a routing blockage or spacing rule on
``eco1_0002``), a buffer for a spare flop on ``eco1_gclk18149`` and a spare
flop on any leaf were not tried. The figure of 1.0 ps per fF comes from three
layouts, not from a sweep. The coupling per um comes from five parallel runs,
without the overlap to wires on the layers above and below. The latency moved
by ``eco2_slew_18`` on the trunk was not checked against skew or hold. Only
the clock check of the sign-off was run, so this run says nothing new about
setup, slew, load, equivalence, DRC or LVS.
