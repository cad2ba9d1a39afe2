.. ============================================================================
.. eco2_findings.rst  ECO 2 slew, load and worst paths from release_2
.. ============================================================================

=====================================================================
ECO 2 findings: released pins over their limits and the worst paths
=====================================================================

The metal-only ECO 2 builds of release 1.2 (base_eco2 and final_eco2) were
compared with their spare builds (base_spare and final_spare) on the
sign-off reports of run release_2 (``make signoff`` of all eight builds
from a clean checkout, sign-off command 1.6d). Only the functional mode
was read, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Nothing was built
or timed again. The check-type reports, the path reports, ``sta.tsv``,
``report.json`` and the four routed DEFs were read by a short parsing
script that is not part of the repository, and the tables below are its
output.

1 Released pins that ECO 2 harmed (finding B1)
==============================================

1.1 Method
----------

A pin is over its limit when it stands in the violator part of
``max_slew.rpt`` or ``max_capacitance.rpt``. The slew limit is 0.75 ns on
every pin. The SRAM address pins are listed there against the view's
0.04 ns, and sign-off holds them to 0.75 ns, under which they pass on all
four builds. Load limits are the library's, per pin and corner (for
example 102.5 fF on an sdfxtp_1 Q and 81.5 fF on a buf_1 X at ss). The
counts taken this way equal the counts of the electrical items in
``report.json`` at every build and corner, and the shift-mode items of
``report.json`` give the same counts as the functional ones.

A released pin is a pin of any cell not named ``spare_*``. A released pin
is harmed when it is over its limit on the ECO 2 build and not on its spare
build at the same corner. Every released pin over its limit on an ECO 2
build is harmed, because neither spare build has a pin over its slew or
load limit at any corner.

The spare builds' figures for these pins cannot be given. The check-type
report prints a number only for violators and for the single worst pin,
and none of these pins lies on a path that ``setup.rpt`` or ``hold.rpt``
prints. On the spare builds each of them is therefore known only to be
under its limit.

1.2 Counts
----------

The pins over their limits, released and spare, are counted in the
following table (functional mode, pins over limit on the ECO 2 build).

================ ============= ============== =========== ============== ===========
Build            Corner        Slew, released Slew, spare Load, released Load, spare
================ ============= ============== =========== ============== ===========
base_eco2        ss_100C_1v60  14             20          0              2
base_eco2        tt_025C_1v80  0              7           0              1
base_eco2        ff_n40C_1v95  0              4           0              0
final_eco2       ss_100C_1v60  44             46          4              5
final_eco2       tt_025C_1v80  28             20          0              0
final_eco2       ff_n40C_1v95  27             9           0              0
base_spare       every corner  0              0           0              0
final_spare      every corner  0              0           0              0
================ ============= ============== =========== ============== ===========

Release 1.2's texts (README, section Closed and open; run release_2, section
2; runs eco2_signoff_1 and _2, section 4) put every slew and load miss on
the change's own nets. That holds for the spare pins only. On the two ECO 2
builds 58 released pins are over the slew limit, 14 on base_eco2 and 44 on
final_eco2, and 4 released output pins are over their load limit. Just 5 of
the 58 lie on nets of the change (``eco2_*``). The other 53 lie on released
nets that ECO 2 extended to the input of a spare 120 to 760 um from the
net's driver. The three misses already known
(``u_regs.live_lms_step[2]$_DFF_PP0_/D`` at 2.419 ns, the loads on
``rebuffer9757/X`` and ``hold18730/X``) are three of these.

1.3 Cause
---------

Every harmed pin is on one of 13 nets, and on each of them the DEF NETS
section shows the cause. The net either gained a spare input, or a spare
now drives it in place of a released cell. The route length in the
following table is the sum of the net's routed wire segments in each DEF.
Places are the cells' placed origins in um.

================================ ======================================= ==================================================== ==========
Net on the ECO 2 build           Driver on the ECO 2 build               Change from the spare build                          Route (um)
================================ ======================================= ==================================================== ==========
base_eco2
``u_deskew.pair_issue``          ``u_deskew.pair_issue$_DFF_PP0_/Q``     adds ``spare_c016_06/A2`` (c016, 542, 688) and       95 to 579
                                 sdfrtp_2 (585, 699)                     ``spare_c019_07/A1`` (c019, 1032, 653), both a21oi_1
``net15859``                     ``rebuffer16577/X`` buf_1 (832, 876)    adds ``spare_c029_13/A`` nand2_1 (c029, 880, 802)    50 to 157
``eco2__15455_``                 ``spare_c021_08/Y`` xnor2_1             the spare drives the net in place of ``_51327_/X``   26 to 72
                                 (c021, 1368, 593)
final_eco2
``net9757``                      ``rebuffer9757/X`` buf_2 (1110, 636)    adds ``spare_c017_00/RESET_B`` (c017, 413, 577) and  97 to 1023
                                                                         ``spare_c007_00/RESET_B`` (c007, 818, 416)
``net17502``                     ``hold18730/X`` buf_1 (932, 601)        adds ``spare_c006_05/A`` buf_2 (c006, 558, 484)      43 to 561
``u_regs.access_addr[7]``        ``u_regs.access_addr[7]$_DFF_P_/Q``     adds ``spare_c027_02/A`` inv_2 (c027, 694, 881)      75 to 551
                                 sdfxtp_1 (915, 639)
``u_regs.access_wdata[1]``       ``u_regs.access_wdata[1]$_DFF_P_/Q``    adds ``spare_c018_13/A`` nand2_1 (c018, 633, 786)    99 to 606
                                 sdfxtp_1 (930, 653)
``net14689``                     ``rebuffer14698/X`` buf_2 (940, 598)    adds ``spare_c007_12/A`` nand2_1 (c007, 749, 479)    179 to 495
``u_phase_v.step1``              ``u_phase_v.step1$_DFF_PP0_/Q``         adds ``spare_c007_10/A1`` a21oi_1 (c007, 782, 500)   47 to 410
                                 sdfrtp_1 (1075, 560)
``u_phase_v.filter_commit``      ``u_phase_v.filter_commit$_DFF_PP0_/Q`` adds ``spare_c007_10/A2``, the same a21oi_1          19 to 377
                                 sdfrtp_1 (1080, 541)
``_10266_``                      ``_49491_/Y`` a21oi_2 (1336, 694)       adds ``spare_c022_04/A`` buf_2 (c022, 1543, 612),    54 to 305
                                                                         drops ``_49492_/A_N`` and ``_49527_/A``
``eco2__11613_``                 ``spare_c009_07/X`` xor2_1              the spare drives the net in place of ``_50807_/Y``   8 to 107
                                 (c009, 1343, 468)
``u_phase_v.quarter_pending[0]`` ``spare_c017_00/Q`` sdfrtp_1            ``u_branch_h.held_q[3][8]$_DFF_P_/SCD`` moves here   13 to 410
                                 (c017, 413, 577)                        from ``u_branch_h.held_i[3][9]``, beside
                                                                         ``spare_c017_04/A`` and ``spare_c006_06/A``
                                                                         (c006, 593, 424)
================================ ======================================= ==================================================== ==========

On the released nets the route was under 100 um on the spare builds (179 um
on ``net14689``), and the change hangs on each a spare input 120 to 760 um
from its driver, so the added wire, not the added pin, makes the slew. Four
of these drivers also go over their load limit at ss. The two ``eco2_*``
nets are driven by a size-1 spare 55 to 110 um from the released loads, in
place of a released driver. On the renamed scan net, a released flop's scan
input now hangs on the 410 um functional net of a spare flop.

1.4 Pins
--------

The harmed released pins on base_eco2 are listed in the following table
(slew in ns, ``--`` where the pin is under the limit). On base_spare each
pin is under 0.75 ns at every corner.

=========================================== ======================= ===== == == =====
Pin                                         Net                     ss    tt ff Limit
=========================================== ======================= ===== == == =====
``_51328_/A``                               ``eco2__15455_``        0.895 -- -- 0.750
``_51373_/B``                               ``eco2__15455_``        0.895 -- -- 0.750
``_51925_/A``                               ``eco2__15455_``        0.895 -- -- 0.750
``_51927_/A``                               ``eco2__15455_``        0.895 -- -- 0.750
``eco1_hold16809/A``                        ``net15859``            0.788 -- -- 0.750
``rebuffer16577/X``                         ``net15859``            0.788 -- -- 0.750
``u_regs.start_gain_h_live[3]$_DFF_PP0_/D`` ``net15859``            0.788 -- -- 0.750
``_41797_/D``                               ``u_deskew.pair_issue`` 1.082 -- -- 0.750
``rebuffer1319/A``                          ``u_deskew.pair_issue`` 1.081 -- -- 0.750
``rebuffer13741/A``                         ``u_deskew.pair_issue`` 1.081 -- -- 0.750
``u_delay_v.line_q[8][4]$_DFF_PP0_/SCD``    ``u_deskew.pair_issue`` 1.081 -- -- 0.750
``u_deskew.issue_d1$_DFF_PP0_/D``           ``u_deskew.pair_issue`` 1.081 -- -- 0.750
``u_deskew.pair_issue$_DFF_PP0_/Q``         ``u_deskew.pair_issue`` 1.081 -- -- 0.750
``u_lms_v.step1$_DFF_PP0_/D``               ``u_deskew.pair_issue`` 1.081 -- -- 0.750
=========================================== ======================= ===== == == =====

The harmed released pins on final_eco2 are listed in the following table
(slew in ns). On final_spare each pin is under 0.75 ns at every corner.

============================================== ================================ ===== ===== ===== =====
Pin                                            Net                              ss    tt    ff    Limit
============================================== ================================ ===== ===== ===== =====
``_49491_/Y``                                  ``_10266_``                      1.349 0.775 --    0.750
``rebuffer4957/A``                             ``eco2__11613_``                 0.808 --    --    0.750
``rebuffer14698/X``                            ``net14689``                     0.904 --    --    0.750
``rebuffer3345/A``                             ``net14689``                     0.904 --    --    0.750
``u_regs.live_block[1]$_DFF_PP0_/D``           ``net14689``                     0.904 --    --    0.750
``u_regs.live_cw_length[3]$_DFF_PP0_/D``       ``net14689``                     0.904 --    --    0.750
``u_regs.live_kp[3]$_DFF_PP0_/D``              ``net14689``                     0.904 --    --    0.750
``u_regs.live_lms_step[3]$_DFF_PP1_/D``        ``net14689``                     0.904 --    --    0.750
``hold18730/X``                                ``net17502``                     2.419 1.412 0.932 0.750
``u_regs.deskew_offset[2]$_DFF_PP0_/D``        ``net17502``                     2.419 1.412 0.932 0.750
``u_regs.live_lms_step[2]$_DFF_PP0_/D``        ``net17502``                     2.419 1.412 0.932 0.750
``u_regs.ref_tap_live[2]$_DFF_PP0_/D``         ``net17502``                     2.419 1.412 0.932 0.750
``rebuffer9757/X``                             ``net9757``                      1.966 1.195 0.810 0.750
``u_phase_h.step1$_DFF_PP0_/RESET_B``          ``net9757``                      1.966 1.195 0.810 0.750
``u_phase_h.step2$_DFF_PP0_/RESET_B``          ``net9757``                      1.966 1.195 0.810 0.750
``u_regs.count[29]$_DFF_PP0_/RESET_B``         ``net9757``                      1.967 1.196 0.810 0.750
``u_regs.count[30]$_DFF_PP0_/RESET_B``         ``net9757``                      1.967 1.196 0.810 0.750
``u_regs.live_seed_h[3]$_DFF_PP1_/SET_B``      ``net9757``                      1.967 1.195 0.810 0.750
``u_regs.live_seed_h[5]$_DFF_PP1_/SET_B``      ``net9757``                      1.967 1.196 0.810 0.750
``u_regs.live_seed_h[6]$_DFF_PP1_/SET_B``      ``net9757``                      1.967 1.195 0.810 0.750
``u_regs.live_seed_h[7]$_DFF_PP1_/SET_B``      ``net9757``                      1.967 1.195 0.810 0.750
``u_regs.live_seed_h[8]$_DFF_PP1_/SET_B``      ``net9757``                      1.967 1.196 0.810 0.750
``_41574_/A1``                                 ``u_phase_v.filter_commit``      1.146 --    --    0.750
``u_delay_h.tag_cw_length[1]$_DFFE_PP0P_/SCD`` ``u_phase_v.filter_commit``      1.146 --    --    0.750
``u_phase_v.filter_commit$_DFF_PP0_/Q``        ``u_phase_v.filter_commit``      1.146 --    --    0.750
``u_branch_h.held_q[3][8]$_DFF_P_/SCD``        ``u_phase_v.quarter_pending[0]`` 1.184 --    --    0.750
``_41574_/A2``                                 ``u_phase_v.step1``              1.241 --    --    0.750
``_41600_/A_N``                                ``u_phase_v.step1``              1.241 --    --    0.750
``u_phase_v.step1$_DFF_PP0_/Q``                ``u_phase_v.step1``              1.241 --    --    0.750
``u_phase_v.step2$_DFF_PP0_/D``                ``u_phase_v.step1``              1.241 --    --    0.750
``u_pilot_h.position[1]$_DFFE_PP0P_/SCD``      ``u_phase_v.step1``              1.241 --    --    0.750
``_41289_/B``                                  ``u_regs.access_addr[7]``        2.130 1.259 0.845 0.750
``_41816_/A``                                  ``u_regs.access_addr[7]``        2.130 1.259 0.845 0.750
``_41966_/C_N``                                ``u_regs.access_addr[7]``        2.130 1.259 0.845 0.750
``_41968_/B``                                  ``u_regs.access_addr[7]``        2.130 1.259 0.845 0.750
``eco1_0478/C``                                ``u_regs.access_addr[7]``        2.130 1.259 0.845 0.750
``eco1_0498/D``                                ``u_regs.access_addr[7]``        2.130 1.259 0.845 0.750
``eco1_hold19755/A``                           ``u_regs.access_addr[7]``        2.130 1.259 0.845 0.750
``u_regs.access_addr[7]$_DFF_P_/Q``            ``u_regs.access_addr[7]``        2.130 1.259 0.845 0.750
``hold19026/A``                                ``u_regs.access_wdata[1]``       2.205 1.279 0.852 0.750
``hold19055/A``                                ``u_regs.access_wdata[1]``       2.205 1.279 0.852 0.750
``rebuffer3342/A``                             ``u_regs.access_wdata[1]``       2.205 1.279 0.852 0.750
``u_regs.access_wdata[0]$_DFF_P_/SCD``         ``u_regs.access_wdata[1]``       2.205 1.279 0.852 0.750
``u_regs.access_wdata[1]$_DFF_P_/Q``           ``u_regs.access_wdata[1]``       2.205 1.279 0.852 0.750
============================================== ================================ ===== ===== ===== =====

The released output pins over their load limit on final_eco2 are listed in
the following table (load in fF, at ss only, and under the limit at tt and
ff, where ``hold18730/X`` carries 123.7 fF against 130.0 fF). On
final_spare each is under its limit. No released pin of base_eco2 is over
its load limit.

==================================== ========================== ===== == == =====
Pin                                  Net                        ss    tt ff Limit
==================================== ========================== ===== == == =====
``hold18730/X``                      ``net17502``               132.1 -- -- 81.5
``rebuffer9757/X``                   ``net9757``                261.6 -- -- 198.7
``u_regs.access_addr[7]$_DFF_P_/Q``  ``u_regs.access_addr[7]``  146.2 -- -- 102.5
``u_regs.access_wdata[1]$_DFF_P_/Q`` ``u_regs.access_wdata[1]`` 151.3 -- -- 102.5
==================================== ========================== ===== == == =====

2 Worst paths (finding B3)
==========================

The worst setup path of both ECO 2 builds is at ss_100C_1v60 and the worst
hold path at ff_n40C_1v95 (the slack items of ``report.json`` at all three
corners). These paths are listed in the following table with the slack of
the same path on the spare build, from ``sta.tsv`` (the spare flop's D pin
is not a timing endpoint on final_spare).

=========== ====== ============= ========== ================================================= ===========
Build       Check  Corner        Slack (ns) Path                                              Spare build
=========== ====== ============= ========== ================================================= ===========
base_eco2   setup  ss_100C_1v60  +0.370     ``u_phase_h.detect_pd[5]`` to                     +0.381
                                            ``u_phase_h.filter_phase_plain[23]``
base_eco2   hold   ff_n40C_1v95  +0.085     ``reg_wdata[5]`` to ``u_reg_port.wdata_in[5]``    +0.085
final_eco2  setup  ss_100C_1v60  -2.624     ``u_regs.access_addr[0]`` to ``spare_c019_00/D``  not timed
final_eco2  hold   ff_n40C_1v95  +0.070     ``u_phase_h.rotate_kp[1]`` to                     +0.097
                                            ``u_phase_h.slice_kp[1]``
=========== ====== ============= ========== ================================================= ===========

In each path table below, delay and arrival are in ns from the path
report, and the place is the cell's placed origin in um from the ECO 2
build's DEF. The launch clock tree is left out, and its arrival is the
arrival at the first row.

2.1 base_eco2, setup at ss_100C_1v60
------------------------------------

The path is given in the following table.

============================================== ========= ======== =============== ===== =======
Pin                                            Master    Cell     Place (um)      Delay Arrival
============================================== ========= ======== =============== ===== =======
``u_phase_h.detect_pd[5]$_DFF_P_/CLK``         sdfxtp_1  released 2098.98, 720.80 0.001 3.608
``u_phase_h.detect_pd[5]$_DFF_P_/Q``           sdfxtp_1  released 2098.98, 720.80 1.148 4.756
``load_slew16116/X``                           buf_6     released 1897.04, 709.92 0.431 5.188
``load_slew16117/X``                           buf_12    released 1873.12, 707.20 0.239 5.427
``rebuffer2843/X``                             buf_6     released 2104.04, 718.08 0.404 5.831
``_43990_/Y``                                  a22oi_1   released 1677.16, 669.12 0.282 6.113
``_43991_/Y``                                  o21ai_1   released 1670.26, 660.96 0.286 6.399
``_43997_/Y``                                  inv_1     released 1674.40, 655.52 0.181 6.580
``_44000_/Y``                                  o21ai_1   released 1675.32, 660.96 0.213 6.793
``_44001_/Y``                                  o211ai_1  released 1676.24, 658.24 0.215 7.008
``_44002_/Y``                                  o21ai_1   released 1679.00, 658.24 0.213 7.221
``_44006_/Y``                                  nand2_1   released 1682.22, 658.24 0.191 7.412
``_44012_/Y``                                  nand2_1   released 1687.74, 663.68 0.179 7.591
``_50662_/X``                                  or2_0     released 1699.24, 666.40 0.323 7.915
``_50664_/Y``                                  nand2_1   released 1701.54, 669.12 0.301 8.216
``_50665_/Y``                                  a2bb2oi_1 released 1701.08, 680.00 0.410 8.626
``_50669_/COUT``                               fa_1      released 1699.70, 682.72 0.447 9.072
``_50670_/Y``                                  clkinv_1  released 1702.46, 685.44 0.152 9.225
``_50671_/COUT``                               fa_1      released 1702.46, 690.88 0.905 10.130
``_50672_/COUT``                               fa_1      released 1698.78, 701.76 0.874 11.005
``_50673_/Y``                                  inv_1     released 1696.48, 704.48 0.143 11.148
``_50674_/COUT``                               fa_2      released 1690.50, 709.92 0.410 11.557
``_50675_/COUT``                               fa_2      released 1674.86, 712.64 0.431 11.988
``_50676_/COUT``                               fa_2      released 1649.56, 712.64 0.509 12.497
``_50678_/Y``                                  o21ai_2   released 1605.40, 712.64 0.172 12.669
``_50679_/X``                                  a2bb2o_2  released 1598.96, 709.92 0.623 13.292
``_50680_/Y``                                  o21ai_1   released 1530.88, 701.76 0.319 13.612
``_50684_/Y``                                  nand2_2   released 1525.82, 696.32 0.234 13.846
``_50775_/Y``                                  nand2_1   released 1512.02, 671.84 0.181 14.026
``_52739_/X``                                  a41o_1    released 1506.50, 663.68 0.515 14.541
``_52750_/Y``                                  nand2b_1  released 1498.68, 652.80 0.213 14.754
``_52751_/Y``                                  xnor2_1   released 1495.46, 647.36 0.231 14.985
``u_phase_h.filter_phase_plain[23]$_DFF_P_/D`` sdfxtp_1  released 1495.92, 644.64 0.000 14.985
============================================== ========= ======== =============== ===== =======

The path stays in the horizontal phase loop's area (x 1495 to 2104 um, y
645 to 721 um) and holds no spare and no ECO 2 net. The launch flop's Q
runs 200 um west through two slew buffers and back to ``rebuffer2843``
beside the flop before it turns 430 um west into the logic, which takes
2.22 ns up to the first gate. A 27-cell adder chain with six full adders
takes the other 9.15 ns, and the capture clock arrives 0.34 ns before the
launch clock. ECO 2 cost this path 0.011 ns against base_spare.

2.2 base_eco2, hold at ff_n40C_1v95
-----------------------------------

The path is given in the following table.

==================================== ======== ======== =============== ===== =======
Pin                                  Master   Cell     Place (um)      Delay Arrival
==================================== ======== ======== =============== ===== =======
``reg_wdata[5]``                     in       port     --              0.007 0.325
``input12205/X``                     clkbuf_1 released 586.96, 1150.56 0.114 0.439
``u_reg_port.wdata_in[5]$_DFF_P_/D`` sdfxtp_1 released 656.42, 1150.56 0.001 0.439
==================================== ======== ======== =============== ===== =======

The port enters at the top edge and its input buffer is 69 um from the
flop. The input delay is zero against the reference clock pin at 0.318 ns,
so the 0.114 ns of the input buffer sets the slack. The path is the same
on base_spare.

2.3 final_eco2, setup at ss_100C_1v60
-------------------------------------

The path is given in the following table.

===================================== ======== ========== =============== ===== =======
Pin                                   Master   Cell       Place (um)      Delay Arrival
===================================== ======== ========== =============== ===== =======
``u_regs.access_addr[0]$_DFF_P_/CLK`` sdfxtp_1 released   856.52, 1107.04 0.001 4.728
``u_regs.access_addr[0]$_DFF_P_/Q``   sdfxtp_1 released   856.52, 1107.04 0.728 5.455
``rebuffer3333/Y``                    inv_2    released   866.64, 1101.60 0.380 5.835
``rebuffer3334/Y``                    inv_4    released   863.88, 875.84  0.329 6.165
``_41589_/X``                         and2b_2  released   942.08, 650.08  0.786 6.951
``_41596_/Y``                         nand2_1  released   944.84, 633.76  0.204 7.155
``_41597_/X``                         or2_2    released   946.68, 631.04  0.895 8.049
``rebuffer4119/Y``                    inv_12   released   952.66, 625.60  0.383 8.432
``spare_c008_11/Y``                   nand2b_1 spare c008 1068.12, 511.36 0.335 8.767
``spare_c008_10/Y``                   nand2b_1 spare c008 1093.42, 486.88 0.375 9.142
``spare_c008_05/X``                   buf_4    spare c008 1090.66, 486.88 0.534 9.676
``spare_c018_03/X``                   buf_2    spare c018 634.80, 758.88  0.478 10.155
``spare_c018_14/Y``                   nand2b_1 spare c018 634.34, 794.24  0.302 10.457
``spare_c018_10/Y``                   a21oi_1  spare c018 636.64, 794.24  0.306 10.763
``spare_c018_05/X``                   buf_4    spare c018 634.34, 786.08  0.929 11.692
``spare_c019_12/Y``                   nand2_1  spare c019 1000.50, 688.16 1.593 13.285
``spare_c021_03/Y``                   inv_2    spare c021 1218.54, 524.96 0.791 14.076
``spare_c021_15/Y``                   nand2b_1 spare c021 1161.96, 541.28 0.308 14.384
``spare_c021_05/X``                   buf_4    spare c021 1180.82, 546.72 0.439 14.822
``spare_c019_08/X``                   buf_1    spare c019 987.62, 709.92  1.099 15.922
``spare_c027_05/X``                   buf_2    spare c027 701.50, 894.88  0.860 16.782
``spare_c029_05/X``                   buf_2    spare c029 689.54, 1009.12 0.289 17.071
``spare_c029_07/Y``                   xnor2_1  spare c029 686.32, 1009.12 0.252 17.323
``spare_c029_01/X``                   clkbuf_4 spare c029 693.22, 1030.88 0.306 17.628
``spare_c029_06/X``                   buf_4    spare c029 732.32, 1033.60 0.488 18.117
``spare_c019_00/D``                   sdfrtp_1 spare c019 1013.38, 712.64 0.037 18.154
===================================== ======== ========== =============== ===== =======

The path leaves the register file at the top of the die, drops 480 um to the
access decode near (945, 630) and then runs through 17 spare gates in six
clusters (c008, c018, c019, c021, c027 and c029, with c019 taken twice) to
the spare flop ``spare_c019_00`` in cluster c019, about 4,200 um of hops
over x 634 to 1219 um. The spares take 9.72 ns of the 13.43 ns data path.
The worst stages are spares driving long ECO 2 wires: ``spare_c019_12``
(nand2_1, 93 fF, 1.59 ns), ``spare_c019_08`` (buf_1, 109 fF, 1.10 ns) and
``spare_c018_05`` (buf_4, 206 fF, 0.93 ns). The capture clock at the spare
flop arrives 0.96 ns before the launch clock, and the setup time is 0.75 ns
at a 0.33 ns slew. The same start misses at ``spare_c007_00/D`` (-1.134 ns)
and ``spare_c020_00/D`` (-0.772 ns).

2.4 final_eco2, hold at ff_n40C_1v95
------------------------------------

The path is given in the following table.

====================================== ======== ======== =============== ===== =======
Pin                                    Master   Cell     Place (um)      Delay Arrival
====================================== ======== ======== =============== ===== =======
``u_phase_h.rotate_kp[1]$_DFF_P_/CLK`` sdfxtp_1 released 1147.70, 576.64 0.002 1.529
``u_phase_h.rotate_kp[1]$_DFF_P_/Q``   sdfxtp_1 released 1147.70, 576.64 0.213 1.742
``u_phase_h.slice_kp[1]$_DFF_P_/D``    sdfxtp_1 released 1163.80, 590.24 0.000 1.742
====================================== ======== ======== =============== ===== =======

The path is a direct Q to D connection between two flops 30 um apart in the
horizontal phase loop. The data path takes 0.213 ns, and the capture clock,
through another gated tree (``u_step0_gate`` against ``u_step2_gate`` at
launch), arrives 0.20 ns after the launch clock. The clock sink table of
``sta.tsv`` puts the capture clock 0.011 ns after the launch clock on
final_spare and 0.037 ns after on final_eco2, which matches the 0.027 ns
that the path lost. The worst hold path of final_spare
(``u_regs.start_gain_v_live[12]`` to ``u_deskew.start_gain_v[12]``, +0.074
ns) is at +0.077 ns on final_eco2.

3 Not checked
=============

The following was not read or could not be determined.

- The spare builds' slew and load figures of the harmed pins. The reports
  give no number for a passing pin, and no timing was run again.
- Released pins that ECO 2 made worse but left under their limits, for the
  same reason.
- The shift mode's pin lists and paths. Only its counts in ``report.json``
  were read, and they equal the functional ones.
- Rise and fall apart. The check-type report gives one worst figure a pin.
- The spare pins over their limits one by one. They are only counted.
- Parasitics. The route lengths are wire segment sums from the DEFs, and no
  SPEF was read.
- Whether each added spare input is needed by the change, and which spare
  list change would remove each miss.
- Paths other than the worst setup and hold path at each build. The output,
  recovery and removal checks were not looked at.
