.. ============================================================================
.. unloaded_cells.rst  Unused outputs and idle cells of the routed netlists
.. ============================================================================

==========================================================================
Run unloaded_cells_1: unused outputs and idle cells of the routed netlists
==========================================================================

The lister ``flow/unloaded_cells.py`` generated this record, and it is not
edited by hand. It was written from the repository's top folder by the
following command.

::

    python3 flow/unloaded_cells.py --lef /opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef build/xpic/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef --lef build/xpic/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef --liberty /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --build 'base=build/xpic/final/xpic.v' --build 'final=build/xpic_final/final/xpic.v' --build 'base_eco1=build/signoff/xpic_eco1/layout/final.v' --build 'final_eco1=build/xpic_final_eco1/final/xpic.v' --out runs/unloaded_cells.rst

1 Netlists
==========

Each routed netlist is read as one flat module. Pin directions come from the
cells' and the SRAM macros' LEF views, and cell functions from the slow
corner's Liberty. A pin that reaches an SRAM through a bus concatenation
counts as a load. Physical-only cells (fill, decap, well tap and antenna
diode) are counted apart and left out of every other table, because they drive
nothing by design, and a diode's pin is not counted as a load. The netlists
read are listed in the following table.

========== ========================================== ============ ========= ======== ======================================================================================================
Build      Netlist                                    SHA-256      Instances Physical Physical by kind
========== ========================================== ============ ========= ======== ======================================================================================================
base       ``build/xpic/final/xpic.v``                1f46c2acebbf 157530    108371   decap_3 1462, diode_2 424, fill_1 20855, fill_2 19163, fill_4 16444, fill_8 36359, tapvpwrvgnd_1 13664
final      ``build/xpic_final/final/xpic.v``          6fbbf0fab1b2 160226    106419   decap_3 1462, diode_2 416, fill_1 22199, fill_2 19957, fill_4 16953, fill_8 31768, tapvpwrvgnd_1 13664
base_eco1  ``build/signoff/xpic_eco1/layout/final.v`` 79bb7ad6563d 50726     424      diode_2 424
final_eco1 ``build/xpic_final_eco1/final/xpic.v``     38576379805b 159767    104946   decap_3 1462, diode_2 416, fill_1 21972, fill_2 19631, fill_4 16462, fill_8 31339, tapvpwrvgnd_1 13664
========== ========================================== ============ ========= ======== ======================================================================================================

A netlist without fill, decap or tap cells is the sign-off command's export of
the routed DEF, which leaves those cells out and keeps the diodes.

2 Cells without any load
========================

No logic cell or macro has every output without a load in any of the netlists.

A reading that drops the bus concatenations at the SRAM pins loses the loads
of the cells that drive only SRAM bus pins (address, data and write mask), and
the SRAMs' own outputs. It then finds these cells and every macro without a
load. Their numbers are listed in the following table.

================================ ==== ===== ========= ==========
Figure                           base final base_eco1 final_eco1
================================ ==== ===== ========= ==========
Cells driving SRAM bus pins only 220  217   220       217
Tie cells among them             98   98    98        98
Macros                           6    6     6         6
Sum                              226  223   226       223
================================ ==== ===== ========= ==========

3 Cells with an unused output
=============================

The cells that use one output and leave another without a load are listed in
the following table by reason and cell kind.

============================================= ================================= ==== ===== ========= ==========
Reason                                        Cell                              base final base_eco1 final_eco1
============================================= ================================= ==== ===== ========= ==========
SRAM, read port 1 and upper dout0 bits unused sky130_sram_1kbyte_1rw1r_32x256_8 2    2     2         2
SRAM, read port 1 unused                      sky130_sram_2kbyte_1rw1r_32x512_8 4    4     4         4
adder, carry unused                           fa_1                              17   53    17        53
adder, sum unused (used as majority)          fa_1                              5    15    5         15
adder, sum unused (used as majority)          fa_2                              1    3     1         3
tie cell, other level unused                  conb_1                            116  116   116       116
Total                                                                           145  193   145       193
============================================= ================================= ==== ===== ========= ==========

Example instances are listed in the following table, taken from the first
build that has each row.

============================================= ================================= ===== =================================================================================================================================================
Reason                                        Cell                              Build Instances
============================================= ================================= ===== =================================================================================================================================================
SRAM, read port 1 and upper dout0 bits unused sky130_sram_1kbyte_1rw1r_32x256_8 base  ``u_deskew.u_buf_h.u_macro (dout0[21], ...)``, ``u_deskew.u_buf_v.u_macro (dout0[21], ...)``
SRAM, read port 1 unused                      sky130_sram_2kbyte_1rw1r_32x512_8 base  ``u_packer.u_half0_hi.u_macro (dout1[0], ...)``, ``u_packer.u_half0_lo.u_macro (dout1[0], ...)``, ``u_packer.u_half1_hi.u_macro (dout1[0], ...)``
adder, carry unused                           fa_1                              base  ``_38962_ (COUT)``, ``_49245_ (COUT)``, ``_53547_ (COUT)``
adder, sum unused (used as majority)          fa_1                              base  ``_38963_ (SUM)``, ``_40569_ (SUM)``, ``_54386_ (SUM)``
adder, sum unused (used as majority)          fa_2                              base  ``_40595_ (SUM)``
tie cell, other level unused                  conb_1                            base  ``_71311_ (HI)``, ``_71312_ (LO)``, ``u_core_reset_sync.stage1$_DFF_PN0__12360 (LO)``
============================================= ================================= ===== =================================================================================================================================================

4 Cells observed only through scan
==================================

A cell is observed in functional operation when a path from one of its outputs
reaches an output port other than ``scan_out`` without passing a scan data
(SCD) or scan enable (SCE) pin. The cells that reach only those pins or
``scan_out`` serve the scan function alone. They are listed in the following
table by reason and cell kind.

==================================== =============== ==== ===== ========= ==========
Reason                               Cell            base final base_eco1 final_eco1
==================================== =============== ==== ===== ========= ==========
scan chain data (SCD pins, scan_out) buf_1           11   15    13        15
scan chain data (SCD pins, scan_out) buf_2           35   72    38        71
scan chain data (SCD pins, scan_out) buf_4           1    4     1         4
scan chain data (SCD pins, scan_out) clkbuf_1        200  318   200       318
scan chain data (SCD pins, scan_out) clkbuf_2        0    6     0         6
scan chain data (SCD pins, scan_out) clkbuf_4        10   4     10        4
scan chain data (SCD pins, scan_out) clkdlybuf4s50_1 2    0     2         0
scan chain data (SCD pins, scan_out) clkinv_2        1    0     1         0
scan chain data (SCD pins, scan_out) clkinv_4        5    2     5         2
scan chain data (SCD pins, scan_out) clkinv_8        1    1     1         1
scan chain data (SCD pins, scan_out) dlygate4sd1_1   1    31    1         31
scan chain data (SCD pins, scan_out) dlygate4sd2_1   0    4     0         4
scan chain data (SCD pins, scan_out) dlygate4sd3_1   1    15    16        26
scan chain data (SCD pins, scan_out) inv_1           4    11    4         11
scan chain data (SCD pins, scan_out) inv_2           8    7     8         7
scan chain data (SCD pins, scan_out) inv_4           12   10    12        10
scan chain data (SCD pins, scan_out) inv_6           2    3     2         3
scan chain data (SCD pins, scan_out) inv_8           2    1     2         1
scan enable tree (SCE pins)          buf_1           0    2     0         3
scan enable tree (SCE pins)          buf_2           102  47    107       49
scan enable tree (SCE pins)          buf_4           84   50    88        52
scan enable tree (SCE pins)          buf_6           5    25    5         26
scan enable tree (SCE pins)          buf_8           0    4     0         4
scan enable tree (SCE pins)          bufinv_16       0    1     0         1
scan enable tree (SCE pins)          clkbuf_1        1    14    1         14
scan enable tree (SCE pins)          clkbuf_16       0    1     0         1
scan enable tree (SCE pins)          clkbuf_4        68   44    70        44
scan enable tree (SCE pins)          clkbuf_8        0    6     0         6
scan enable tree (SCE pins)          clkinv_16       0    8     0         8
scan enable tree (SCE pins)          clkinv_2        0    3     0         3
scan enable tree (SCE pins)          clkinv_4        15   19    15        19
scan enable tree (SCE pins)          clkinv_8        1    9     1         9
scan enable tree (SCE pins)          inv_1           12   110   12        110
scan enable tree (SCE pins)          inv_12          1    18    1         18
scan enable tree (SCE pins)          inv_16          0    8     0         8
scan enable tree (SCE pins)          inv_2           108  60    110       62
scan enable tree (SCE pins)          inv_4           98   67    98        67
scan enable tree (SCE pins)          inv_6           45   26    45        26
scan enable tree (SCE pins)          inv_8           11   79    11        79
Total                                                847  1105  880       1123
==================================== =============== ==== ===== ========= ==========

Example instances are listed in the following table, taken from the first
build that has each row.

==================================== =============== ===== ==========================================================
Reason                               Cell            Build Instances
==================================== =============== ===== ==========================================================
scan chain data (SCD pins, scan_out) buf_1           base  ``load_slew12501``, ``load_slew12507``, ``output12333``
scan chain data (SCD pins, scan_out) buf_2           base  ``hold15779``, ``hold15782``, ``hold15792``
scan chain data (SCD pins, scan_out) buf_4           base  ``input12264``
scan chain data (SCD pins, scan_out) clkbuf_1        base  ``hold15769``, ``hold15770``, ``hold15772``
scan chain data (SCD pins, scan_out) clkbuf_2        final ``hold18709``, ``hold18713``, ``hold18729``
scan chain data (SCD pins, scan_out) clkbuf_4        base  ``input12256``, ``input12262``, ``input12263``
scan chain data (SCD pins, scan_out) clkdlybuf4s50_1 base  ``input12258``, ``input12259``
scan chain data (SCD pins, scan_out) clkinv_2        base  ``rebuffer13161``
scan chain data (SCD pins, scan_out) clkinv_4        base  ``rebuffer12828``, ``rebuffer12829``, ``rebuffer12836``
scan chain data (SCD pins, scan_out) clkinv_8        base  ``rebuffer1355``
scan chain data (SCD pins, scan_out) dlygate4sd1_1   base  ``input12257``
scan chain data (SCD pins, scan_out) dlygate4sd2_1   final ``hold18682``, ``hold18685``, ``hold18691``
scan chain data (SCD pins, scan_out) dlygate4sd3_1   base  ``input12260``
scan chain data (SCD pins, scan_out) inv_1           base  ``_41570_``, ``rebuffer10552``, ``rebuffer1936``
scan chain data (SCD pins, scan_out) inv_2           base  ``rebuffer12799``, ``rebuffer12831``, ``rebuffer13113``
scan chain data (SCD pins, scan_out) inv_4           base  ``rebuffer12769``, ``rebuffer12837``, ``rebuffer13105``
scan chain data (SCD pins, scan_out) inv_6           base  ``rebuffer13114``, ``rebuffer1354``
scan chain data (SCD pins, scan_out) inv_8           base  ``rebuffer12770``, ``rebuffer12830``
scan enable tree (SCE pins)          buf_1           final ``rebuffer13783``, ``rebuffer13784``
scan enable tree (SCE pins)          buf_2           base  ``load_slew12579``, ``load_slew12591``, ``load_slew12594``
scan enable tree (SCE pins)          buf_4           base  ``load_slew12570``, ``load_slew12604``, ``load_slew12608``
scan enable tree (SCE pins)          buf_6           base  ``rebuffer12711``, ``rebuffer429``, ``rebuffer432``
scan enable tree (SCE pins)          buf_8           final ``rebuffer12``, ``rebuffer30``, ``rebuffer310``
scan enable tree (SCE pins)          bufinv_16       final ``rebuffer4``
scan enable tree (SCE pins)          clkbuf_1        base  ``input12255``
scan enable tree (SCE pins)          clkbuf_16       final ``rebuffer381``
scan enable tree (SCE pins)          clkbuf_4        base  ``load_slew12590``, ``load_slew12600``, ``load_slew12613``
scan enable tree (SCE pins)          clkbuf_8        final ``rebuffer113``, ``rebuffer193``, ``rebuffer223``
scan enable tree (SCE pins)          clkinv_16       final ``rebuffer157``, ``rebuffer177``, ``rebuffer208``
scan enable tree (SCE pins)          clkinv_2        final ``rebuffer13777``, ``rebuffer442``, ``rebuffer582``
scan enable tree (SCE pins)          clkinv_4        base  ``rebuffer12677``, ``rebuffer167``, ``rebuffer185``
scan enable tree (SCE pins)          clkinv_8        base  ``rebuffer371``
scan enable tree (SCE pins)          inv_1           base  ``rebuffer12656``, ``rebuffer12657``, ``rebuffer12660``
scan enable tree (SCE pins)          inv_12          base  ``rebuffer271``
scan enable tree (SCE pins)          inv_16          final ``rebuffer14``, ``rebuffer221``, ``rebuffer239``
scan enable tree (SCE pins)          inv_2           base  ``rebuffer104``, ``rebuffer105``, ``rebuffer11``
scan enable tree (SCE pins)          inv_4           base  ``rebuffer10``, ``rebuffer100``, ``rebuffer102``
scan enable tree (SCE pins)          inv_6           base  ``rebuffer115``, ``rebuffer12655``, ``rebuffer12663``
scan enable tree (SCE pins)          inv_8           base  ``rebuffer12701``, ``rebuffer12728``, ``rebuffer270``
==================================== =============== ===== ==========================================================

Every cell that is not observed in functional operation reaches a scan pin or
``scan_out``, so no cell is unobserved in both modes.

5 Cells constant in functional operation
========================================

Three-valued simulation propagates the tie cells' levels through the cell
functions with every input port unknown. A register with an asynchronous reset
is assumed to hold its reset value, and keeps that assumption only while its
next state, with SCE low, evaluates to the same value. A register without
reset whose next state is constant settles to that value at the first edges
that its clock gate passes, once the registers ahead of it have settled. Tie
cells themselves are not listed. The cells found constant are listed in the
following table by reason and cell family (drive strengths together), with
their area from the LEF views.

============================================= ======= ====== ====== ========= ==========
Reason                                        Family  base   final  base_eco1 final_eco1
============================================= ======= ====== ====== ========= ==========
logic cell, constant output                   a21boi  1      0      1         0
logic cell, constant output                   a21o    2      2      2         2
logic cell, constant output                   a21oi   45     52     45        52
logic cell, constant output                   a221oi  0      1      0         1
logic cell, constant output                   a22o    3      1      3         1
logic cell, constant output                   a22oi   52     40     54        42
logic cell, constant output                   a2bb2o  0      1      0         1
logic cell, constant output                   a2bb2oi 2      7      2         7
logic cell, constant output                   a31o    1      0      1         0
logic cell, constant output                   a31oi   1      1      1         1
logic cell, constant output                   a32o    1      0      1         0
logic cell, constant output                   a32oi   2      0      2         0
logic cell, constant output                   and2    11     8      11        8
logic cell, constant output                   and2b   2      1      2         1
logic cell, constant output                   and3    1      0      1         0
logic cell, constant output                   buf     42     52     45        53
logic cell, constant output                   clkbuf  8      10     8         10
logic cell, constant output                   clkinv  3      4      3         4
logic cell, constant output                   fa      26     29     26        29
logic cell, constant output                   inv     46     68     47        68
logic cell, constant output                   maj3    1      3      1         3
logic cell, constant output                   nand2   53     83     53        83
logic cell, constant output                   nand2b  8      5      8         5
logic cell, constant output                   nand3   4      4      4         4
logic cell, constant output                   nand3b  0      1      0         1
logic cell, constant output                   nand4   1      0      1         0
logic cell, constant output                   nor2    39     52     39        52
logic cell, constant output                   nor2b   1      2      1         2
logic cell, constant output                   nor3    3      6      3         6
logic cell, constant output                   o21a    1      0      1         0
logic cell, constant output                   o21ai   65     65     65        65
logic cell, constant output                   o21bai  0      2      0         2
logic cell, constant output                   o221ai  5      12     5         12
logic cell, constant output                   o22a    1      2      1         2
logic cell, constant output                   o22ai   24     22     24        22
logic cell, constant output                   o2bb2a  2      0      2         0
logic cell, constant output                   o2bb2ai 1      2      1         2
logic cell, constant output                   o32a    0      2      0         2
logic cell, constant output                   or2     9      3      9         3
logic cell, constant output                   or2b    1      0      1         0
logic cell, constant output                   or3     0      4      0         4
logic cell, constant output                   xnor2   7      5      7         5
logic cell, constant output                   xor2    3      6      3         6
register without reset, settles               sdfxtp  24     33     24        33
register, holds its reset value               sdfrtp  4      4      4         4
Total                                                 506    595    512       598
Area of register, holds its reset value (um2)         130.1  125.1  130.1     125.1
Area of register without reset, settles (um2)         650.6  892.1  650.6     892.1
Area of logic cell, constant output (um2)             3084.2 3414.5 3120.5    3434.5
============================================= ======= ====== ====== ========= ==========

Every constant register is listed in the following table, with an x for each
build in which it is constant.

====================================== ================= =============================== ==== ===== ========= ==========
Register                               Cell              Reason                          base final base_eco1 final_eco1
====================================== ================= =============================== ==== ===== ========= ==========
``u_deskew.ref_tap[3]$_DFF_PP0_``      sdfrtp_1          register, holds its reset value x    x     x         x
``u_deskew.window_low[8]$_DFF_PP0_``   sdfrtp_2/sdfrtp_1 register, holds its reset value x    x     x         x
``u_joint.half_difference[0]$_DFF_P_`` sdfxtp_1          register without reset, settles      x               x
``u_joint.half_difference[1]$_DFF_P_`` sdfxtp_1          register without reset, settles      x               x
``u_joint.half_difference[2]$_DFF_P_`` sdfxtp_2          register without reset, settles      x               x
``u_joint.loop_input_h[0]$_DFF_P_``    sdfxtp_2          register without reset, settles      x               x
``u_joint.loop_input_h[1]$_DFF_P_``    sdfxtp_2          register without reset, settles      x               x
``u_joint.loop_input_h[2]$_DFF_P_``    sdfxtp_2          register without reset, settles      x               x
``u_joint.loop_input_v[0]$_DFF_P_``    sdfxtp_2          register without reset, settles      x               x
``u_joint.loop_input_v[1]$_DFF_P_``    sdfxtp_2          register without reset, settles      x               x
``u_joint.loop_input_v[2]$_DFF_P_``    sdfxtp_2          register without reset, settles      x               x
``u_packer.acc_count[0]$_DFF_PP0_``    sdfrtp_1          register, holds its reset value x    x     x         x
``u_packer.acc_count[1]$_DFF_PP0_``    sdfrtp_4/sdfrtp_1 register, holds its reset value x    x     x         x
``u_phase_h.decision_i[0]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_h.decision_i[1]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_h.decision_i[2]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_h.decision_i[3]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_h.decision_q[0]$_DFF_P_``    sdfxtp_1          register without reset, settles x          x
``u_phase_h.decision_q[1]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_h.decision_q[2]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_h.decision_q[3]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_h.detect_pd[0]$_DFF_P_``     sdfxtp_2/sdfxtp_1 register without reset, settles x    x     x         x
``u_phase_h.detect_pd[1]$_DFF_P_``     sdfxtp_1          register without reset, settles x    x     x         x
``u_phase_h.detect_pd[2]$_DFF_P_``     sdfxtp_1          register without reset, settles x    x     x         x
``u_phase_h.detect_pd[3]$_DFF_P_``     sdfxtp_2/sdfxtp_1 register without reset, settles x    x     x         x
``u_phase_h.reference_i[0]$_DFF_P_``   sdfxtp_1          register without reset, settles      x               x
``u_phase_h.reference_i[1]$_DFF_P_``   sdfxtp_4          register without reset, settles      x               x
``u_phase_h.reference_i[2]$_DFF_P_``   sdfxtp_2          register without reset, settles      x               x
``u_phase_h.reference_i[3]$_DFF_P_``   sdfxtp_2          register without reset, settles      x               x
``u_phase_h.reference_q[0]$_DFF_P_``   sdfxtp_1          register without reset, settles      x               x
``u_phase_h.reference_q[1]$_DFF_P_``   sdfxtp_2          register without reset, settles      x               x
``u_phase_h.reference_q[2]$_DFF_P_``   sdfxtp_1          register without reset, settles      x               x
``u_phase_h.reference_q[3]$_DFF_P_``   sdfxtp_2          register without reset, settles      x               x
``u_phase_v.decision_i[0]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_v.decision_i[1]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_v.decision_i[2]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_v.decision_i[3]$_DFF_P_``    sdfxtp_1          register without reset, settles x          x
``u_phase_v.decision_q[0]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_v.decision_q[1]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_v.decision_q[2]$_DFF_P_``    sdfxtp_1          register without reset, settles x          x
``u_phase_v.decision_q[3]$_DFF_P_``    sdfxtp_2          register without reset, settles x          x
``u_phase_v.detect_pd[0]$_DFF_P_``     sdfxtp_2/sdfxtp_1 register without reset, settles x    x     x         x
``u_phase_v.detect_pd[1]$_DFF_P_``     sdfxtp_1          register without reset, settles x    x     x         x
``u_phase_v.detect_pd[2]$_DFF_P_``     sdfxtp_1          register without reset, settles x    x     x         x
``u_phase_v.detect_pd[3]$_DFF_P_``     sdfxtp_1          register without reset, settles x    x     x         x
``u_phase_v.reference_i[0]$_DFF_P_``   sdfxtp_1          register without reset, settles      x               x
``u_phase_v.reference_i[1]$_DFF_P_``   sdfxtp_2          register without reset, settles      x               x
``u_phase_v.reference_i[2]$_DFF_P_``   sdfxtp_2          register without reset, settles      x               x
``u_phase_v.reference_i[3]$_DFF_P_``   sdfxtp_2          register without reset, settles      x               x
``u_phase_v.reference_q[0]$_DFF_P_``   sdfxtp_1          register without reset, settles      x               x
``u_phase_v.reference_q[1]$_DFF_P_``   sdfxtp_4          register without reset, settles      x               x
``u_phase_v.reference_q[2]$_DFF_P_``   sdfxtp_1          register without reset, settles      x               x
``u_phase_v.reference_q[3]$_DFF_P_``   sdfxtp_1          register without reset, settles      x               x
====================================== ================= =============================== ==== ===== ========= ==========

Example instances are listed in the following table, taken from the first
build that has each row.

=========================== ======= ===== =======================================================
Reason                      Cell    Build Instances
=========================== ======= ===== =======================================================
logic cell, constant output a21boi  base  ``_54423_``
logic cell, constant output a21o    base  ``_38682_``, ``_54013_``
logic cell, constant output a21oi   base  ``_38597_``, ``_38599_``, ``_38689_``
logic cell, constant output a221oi  final ``_53670_``
logic cell, constant output a22o    base  ``_38574_``, ``_45233_``, ``_54009_``
logic cell, constant output a22oi   base  ``_38675_``, ``_38685_``, ``_38698_``
logic cell, constant output a2bb2o  final ``_53653_``
logic cell, constant output a2bb2oi base  ``_38583_``, ``_38972_``
logic cell, constant output a31o    base  ``_54000_``
logic cell, constant output a31oi   base  ``remap13899``
logic cell, constant output a32o    base  ``_54091_``
logic cell, constant output a32oi   base  ``_38667_``, ``_45236_``
logic cell, constant output and2    base  ``_38586_``, ``_38680_``, ``_38967_``
logic cell, constant output and2b   base  ``_38569_``, ``_54005_``
logic cell, constant output and3    base  ``_44248_``
logic cell, constant output buf     base  ``rebuffer10636``, ``rebuffer10648``, ``rebuffer10688``
logic cell, constant output clkbuf  base  ``rebuffer10324``, ``rebuffer15265``, ``rebuffer2831``
logic cell, constant output clkinv  base  ``rebuffer13599``, ``rebuffer5955``, ``rebuffer5966``
logic cell, constant output fa      base  ``_38693_``, ``_38700_``, ``_38762_``
logic cell, constant output inv     base  ``_38052_``, ``_38575_``, ``_38578_``
logic cell, constant output maj3    base  ``remap14110``
logic cell, constant output nand2   base  ``_38541_``, ``_38543_``, ``_38572_``
logic cell, constant output nand2b  base  ``_38557_``, ``_38672_``, ``_44372_``
logic cell, constant output nand3   base  ``_44265_``, ``_45226_``, ``_45241_``
logic cell, constant output nand3b  final ``_53489_``
logic cell, constant output nand4   base  ``_45271_``
logic cell, constant output nor2    base  ``_38577_``, ``_38585_``, ``_38587_``
logic cell, constant output nor2b   base  ``_54122_``
logic cell, constant output nor3    base  ``_38581_``, ``_38968_``, ``_53999_``
logic cell, constant output o21a    base  ``_54403_``
logic cell, constant output o21ai   base  ``_38556_``, ``_38573_``, ``_38584_``
logic cell, constant output o21bai  final ``_53525_``, ``_53654_``
logic cell, constant output o221ai  base  ``_38824_``, ``_38899_``, ``_38955_``
logic cell, constant output o22a    base  ``_54401_``
logic cell, constant output o22ai   base  ``_38596_``, ``_38688_``, ``_38690_``
logic cell, constant output o2bb2a  base  ``_38849_``, ``_38928_``
logic cell, constant output o2bb2ai base  ``_38684_``
logic cell, constant output o32a    final ``_53701_``, ``_53708_``
logic cell, constant output or2     base  ``_38580_``, ``_38665_``, ``_38729_``
logic cell, constant output or2b    base  ``_38571_``
logic cell, constant output or3     final ``_42814_``, ``_42846_``, ``_43167_``
logic cell, constant output xnor2   base  ``_38576_``, ``_54058_``, ``remap13841``
logic cell, constant output xor2    base  ``_38956_``, ``_53997_``, ``remap14128``
=========================== ======= ===== =======================================================

With ``scan_en`` and ``test_mode`` also held low, as the functional
constraints hold them, the number of constant cells other than tie cells
becomes 512 (base), 602 (final), 518 (base_eco1), 605 (final_eco1). The cells
added are constant only because a test port is held, so they serve the test
modes.

6 Assessment
============

No cell is without a load. The unused outputs of section 3 belong to cells
whose other output is used: the tie cell's second level, the carry or sum of
an adder bit at the end of a chain, and the SRAM outputs that the design does
not read. The cells of section 4 serve the scan function.

The cells of section 5 hold a constant in functional operation, so they serve
no function: 506 cells and 3,865 um2 in base (0.80% of its standard-cell
area), 595 cells and 4,432 um2 in final (0.84% of its standard-cell area), 512
cells and 3,901 um2 in base_eco1 (0.79% of its standard-cell area), 598 cells
and 4,452 um2 in final_eco1 (0.84% of its standard-cell area). They are a
weakness of the released netlist. Synthesis keeps every register, constant
ones included, so the logic that a constant register feeds stays in the
netlist as well. The layout places all of it, and scans and clocks the
registers. Released layouts are not changed for it.

Not checked: logic whose output changes but can never change an output
(redundancy that only a proof finds), registers that are constant only under
some register setting, and the DEF, which the lister does not read.
