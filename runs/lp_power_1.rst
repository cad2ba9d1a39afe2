.. ============================================================================
.. lp_power_1.rst  Power of the low-power build against its reference
.. ============================================================================

==============================================================
Run lp_power_1: power of the low-power build and its reference
==============================================================

1 Reference
===========

The reference build (``make REVISION=final_lp_ref reference``) is the final
ECO 2 RTL with the spare mix of the next base layers, laid out by the final
revision's released flow and settings. Its partial sign-off (run
final_lp_reference: timing, electrical, clocks and power; run
final_lp_reference_2: IR drop, size, placement and structure) gives the
"before" column of every table below. The "after" column is the kept
layout of final_lp, whose whole sign-off is run lp_signoff_1. All power
figures are sign-off's at ss_100C_1v60 on the bench workload, with the SRAMs
at their typical-only Liberty power plus the 5 mW each that the limits add,
and are estimates. Glitches are not counted.

2 Trials
========

Every trial starts from the same power patch (``lp/power.patch``: the six
SRAM clocks gated on their chip selects, eight idle register groups gated)
and the same placement, in which placement and repair price the workload's
power played from a VCD of the ports. The trials differ in the tree, as
listed in the following table. Each is a partial sign-off of its own.

===== ================ ========================================================== ========= ======== ========
Trial Run              Change                                                     Power mW  Clock mW Setup ns
===== ================ ========================================================== ========= ======== ========
--    final_lp_ref...  reference, released flow and tree                          88.167    8.888    +0.696
t1    lp_try1          trunk from the west pin, one tap a region (run lp_cts_1)    81.212    8.968    +0.751
t2    lp_try2          trunk with a repeated east tap, cloned gates                81.476    9.101    +0.680
t3    lp_try3          one tree without regard to the data paths, clkbuf_8/16     79.854    7.473    +0.791
t4    lp_try4          t3 with slack given to area and power in every stage        80.360    8.260    +0.673
t5    (whole run)      t3 with the SRAM gates at size 4 beside their pins          81.086    8.565    +0.811
t6    lp_try5          t3 with the SRAM gates at size 4 where placement put them   80.053    7.505    +0.740
t7    lp_signoff_1     t3 with the SRAM gates sized after the tree and repair,    79.855    7.482    +0.759
                       and every gate that clocks registers at size 2 or more
===== ================ ========================================================== ========= ======== ========

Trial t3's SRAM gates, at size 1, drove their macros' clock pins at up to
151 ps at tt (``make check-clock-leaves``), over the 130 ps bound. Moved
beside the pins (t5) they met it at 109 ps on the kit's nominal extraction,
but the tree builder then built 776 buffers in place of 535 and the clock
took 1.06 mW more. Sized up in place before the tree (t6), they were sized
back to 1 by the tree builder, and sign-off's typical parasitics gave their
pins 148.9 ps. Sized up once the tree and repair are done, with every gate
that clocks registers itself at size 2 or more (t7), the worst clock pin is
124.6 ps at tt, and t7 is the kept layout. The trial of t4
took 0.2 mW from the logic but gave the tree 0.8 mW more, which is the
run-to-run spread of the tree builder on a changed placement.

Stage-level trials, judged in the layout tool's own power report on the
workload's port activity before any routed run, led to these: timing-driven
placement without repair buffers (more cells upsized, 0.4 to 0.9 mW more),
placement that lines registers up for their clock (no gain), synthesis for
area (the same netlist), and eight tree settings (cell lists, cluster sizes
and diameters, buffer distance, skew), of which the trees without regard to
the data paths took the least clock power, 7.3 to 7.5 mW.

3 Figures
=========

The figures of the reference and of the kept layout (t7, whose whole
sign-off is run lp_signoff_1) are listed in the following table.

======================================= ================ ================
Figure                                  Reference        final_lp
======================================= ================ ================
Power, workload at ss                   88.167 mW        79.855 mW
Internal / switching / leakage          33.970 / 23.786  26.209 / 23.237
                                        / 0.411 mW       / 0.409 mW
Clock / sequential / combinational      8.888 / 12.822   7.482 / 12.481
                                        / 24.693 mW      / 24.317 mW
Macro (Liberty plus 30 mW)              41.763 mW        35.575 mW
Setup func, ss / tt / ff                +0.696 / +3.949  +0.759 / +3.882
                                        / +4.605 ns      / +4.552 ns
Hold func, ss / tt / ff                 +0.369 / +0.165  +0.476 / +0.199
                                        / +0.072 ns      / +0.093 ns
Setup shift, ss                         +21.218 ns       +21.059 ns
Hold shift, ff                          +0.072 ns        +0.093 ns
Setup and hold TNS                      0                0
Slew and load pins over their limits    0                0
Clock buffers (core_clk)                815              535
Clock gates (core_clk)                  62               75
Depth, buffers and gates                12 to 15         8 to 11
Insertion at ss, routed, mean / max     3.743 / 3.809 ns 3.229 / 3.336 ns
Insertion at ff, routed, mean           1.367 ns         1.188 ns
Skew, routed, ss / ff                   0.135 / 0.067 ns 0.203 / 0.081 ns
Worst clock pin slew at tt              104.5 ps         124.6 ps
Hold buffers (power)                    1,398 (0.103 mW) 610 (0.030 mW)
Downsized cells                         --               0
Cells at synthesis                      42,982           43,740
Utilization, placed with spares         --               47.55%
Utilization, routed                     48.88%           48.76%
Cell area, sign-off                     538,999 um2      537,689 um2
Static IR drop, worst rail              0.969%           0.864%
======================================= ================ ================

The tree figures come from ``make report-clock-tree`` (tests/clocks) on each
routed database, the clock pin slew at tt from ``make check-clock-leaves``
on each build's sign-off parasitics, and hold
buffers are the instances named by hold repair. The plan's aims for the
tree (depth at most 7, insertion at most 2.2 ns at ss, fewer than 300
buffers, skew no worse than the reference's) are missed by every tree
tried here and in run lp_cts_1. Setup at ss is +0.759 ns against the
reference's +0.696 ns, and the tree's share of that was not separated.

4 Power by unit
===============

The power of each unit and of the cells that the layout adds is listed in
the following table, written by ``flow/power_units.py`` from each run's
``power/instances.tsv`` (count and power; the 30 mW that the limits add for
the macros are not in it). Synthesis flattens the logic, so the combinational
cells count under "top level and synthesis" and each unit holds its
registers, its named cells and its macros.

======================= ===================== =====================
Unit                                reference              final_lp
======================= ===================== =====================
top level and synthesis   36,633   15.208 mW   37,401   14.935 mW
``u_packer``                 274    9.474 mW      282    4.239 mW
repair buffers             8,935    9.405 mW    9,075    9.391 mW
clock tree                   834    8.706 mW      553    7.259 mW
``u_deskew``                 515    3.759 mW      520    2.568 mW
``u_lms_v``                  887    2.255 mW      887    2.278 mW
``u_lms_h``                  887    2.255 mW      887    2.269 mW
``u_branch_h``               446    1.753 mW      446    1.738 mW
``u_branch_v``               446    1.750 mW      446    1.747 mW
``u_delay_h``                426    0.549 mW      426    0.563 mW
``u_phase_h``                514    0.538 mW      514    0.548 mW
``u_delay_v``                404    0.528 mW      404    0.544 mW
``u_phase_v``                478    0.497 mW      478    0.508 mW
``u_llr_out``                154    0.401 mW      155    0.318 mW
``u_demap_h``                192    0.252 mW      192    0.250 mW
``u_demap_v``                149    0.215 mW      149    0.220 mW
``u_joint``                   96    0.131 mW       96    0.130 mW
port buffers                 164    0.105 mW      140    0.088 mW
hold buffers               1,398    0.103 mW      610    0.030 mW
``u_reg_port``               100    0.097 mW      101    0.049 mW
``u_regs``                   262    0.073 mW      262    0.073 mW
``u_pilot_v``                111    0.050 mW      111    0.050 mW
``u_pilot_h``                111    0.050 mW      111    0.050 mW
``u_core_reset_sync``          3    0.006 mW        3    0.006 mW
``u_reg_reset_sync``           3    0.003 mW        2    0.003 mW
spare cells                  484    0.002 mW      484    0.002 mW
taps and fill            103,924    0.000 mW  104,343    0.000 mW
antenna diodes               404   -0.000 mW      425   -0.000 mW
Total                    159,234   58.167 mW  159,503   49.855 mW
======================= ===================== =====================

By this table the SRAM gates took 5.24 mW from the codeword store
(``u_packer``) and 1.19 mW from the deskew, the tree 1.45 mW and the hold
buffers 0.07 mW. The combinational logic and the repair buffers changed by
less than 0.2 mW, and so did each unit's registers.

5 Gates and SRAM clock duty
===========================

Eight gates were added and none removed (run lp_gates_1, which gives each
gate's flops, duty and the power saved as estimated from the final ECO 2
build's activity). The SRAM clocks run at their access duty, 0.651 of the
cycles for each deskew macro and 0.406 for each codeword macro (run
activity_1).

6 What misses
=============

The power goal of 78.0 mW is missed by 1.86 mW after the three tree
attempts of section 2 (t1, t2, t3 and their variants), and stays a pending
row with this figure. The rest is mostly the folded equalizer and LMS
datapath, whose 1,952 flops load in at least 0.9 of the cycles (7.47 of the
registers' 13.36 mW, run activity_1), a clock tree that no builder setting
took below 7.3 mW, and 9.3 mW of repair buffers that the 0.75 ns slew limit
needs. Downsizing gave 0.006 mW under its load and slew bounds (run
lp_downsize_1) and is not taken. The tree's aims are missed as section 3
says.
