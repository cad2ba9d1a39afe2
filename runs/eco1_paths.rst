.. ============================================================================
.. eco1_paths.rst  Worst setup and hold paths of the ECO 1 builds
.. ============================================================================

=====================================================
Run eco1_paths: worst paths of the ECO 1 builds
=====================================================

1 Sources
=========

The paths are read from the sign-off reports of run eco1_signoff_5 (sign-off
command 1.6d), ``build/signoff/<name>/timing/<mode>/<corner>/setup.rpt`` and
``hold.rpt``, which give the five worst paths of each path group, and from the
worst slack of every endpoint in ``sta.tsv`` of the same folders. Every report
that this record needs was present for all four builds, in both modes and at
all three corners. No timing was run for this record.

A cell counts as an ECO cell when its name is missing from the released
revision's routed netlist (``build/xpic/final/xpic.v`` or
``build/xpic_final/final/xpic.v``). A released cell whose master is unchanged
but whose pins connect to other nets counts as reconnected. The ECO netlists
were ``build/xpic_final_eco1/final/xpic.v`` and, for the base, the sign-off
command's export ``build/signoff/xpic_eco1/layout/final.v``. The base ECO's
DEF in the build folder that was read here is an earlier ECO layout, whose
SHA-256 (2018d0ac) differs from the input that run eco1_signoff_5 recorded
(f573bcf0), so it was not used. Both comparisons give exactly the counts of
the sign-off record: 1,143 cells added to the base and 1,014 to the final
revision, none removed or resized.

2 Worst setup paths
===================

The worst functional setup path of each build at ss_100C_1v60 is listed in the
following table.

========== ============================= =================================================== =========
Build      Start point                   End point                                           Slack
========== ============================= =================================================== =========
base       ``h_valid``                   ``u_deskew.lead[9]``                                +0.691 ns
base_eco1  ``u_phase_h.detect_pd[5]``    ``u_phase_h.filter_phase_plain[23]``                +0.381 ns
final      ``u_phase_v.slice_cosine[1]`` ``u_phase_v.error_negative_i``                      +0.683 ns
final_eco1 ``u_lms_h.group_i[2][0]``     ``u_lms_h.g_group[1].g_tap[2].g_slot.stored_i[21]`` +0.425 ns
========== ============================= =================================================== =========

2.1 Release 1.0, base
---------------------

Release 1.0's worst path starts at the input valid register and runs through
two inverters and a ripple carry of eight ``fa_1`` cells (0.91 to 0.95 ns
each) into the deskew lead counter. The ECO leaves it alone: the same
endpoint has +0.693 ns in the base ECO build::

    4.5244 v h_valid$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
    5.9093 v _43832_/COUT (sky130_fd_sc_hd__fa_1)
   13.6044 ^ _70611_/SUM (sky130_fd_sc_hd__fa_1)
   14.5035 v u_deskew.lead[9]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
    0.6908   slack (MET)

2.2 Base ECO
------------

The base ECO's worst path runs from the phase detector register of branch H
into the phase filter register, which is the detector to filter stage of the
phase loop. Its stages are listed in the following table (arrival in ns from
the clock edge at the source).

===================================================== ============= ====== ==================
Stage                                                 Cells         Delay  ECO
===================================================== ============= ====== ==================
Launch clock through ``u_phase_h.u_step1_gate``       9             3.594  no
``detect_pd[5]`` clock to Q, 47.0 fF, 0.695 ns slew   sdfxtp_1      1.148  released, new load
Repair buffers ``load_slew16116``, ``load_slew16117`` buf_6, buf_12 0.671  added
``rebuffer2843``, 101 fF                              buf_6         0.404  input reconnected
Gain shift mux (a22oi, o21ai, inv, o211ai, nand2)     8             1.759  no
Phase adder (or2, nand2, a2bb2oi, six fa, inverters)  11            4.906  no
Sum bit logic (o21ai, a2bb2o, nand2, a41o, xnor2)     8             2.488  no
Data arrival                                                        14.970
Required (16.065 clock, -0.400, +0.129 CRPR, -0.443)                15.351
===================================================== ============= ====== ==================

The report's lines for the start of the path are (fanout, capacitance in fF,
slew, delay and time in ns)::

                       0.0963    0.0012    3.5941 ^ u_phase_h.detect_pd[5]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
     1   46.9967    0.6952    1.1482    4.7423 ^ u_phase_h.detect_pd[5]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
     1   17.4282    0.0845    0.4312    5.1736 ^ load_slew16116/X (sky130_fd_sc_hd__buf_6)
     2   56.1881    0.1180    0.2395    5.4130 ^ load_slew16117/X (sky130_fd_sc_hd__buf_12)
     2  101.0901    0.3228    0.4042    5.8172 ^ rebuffer2843/X (sky130_fd_sc_hd__buf_6)
                                          0.3811   slack (MET)

The path runs through two ECO cells, and the rest of its logic is released.
In release 1.0 the flop's Q drove ``rebuffer2843``, placed 5 um away at
(2104.0, 718.1), and the scan input of ``detect_pd[4]``. The ECO's rounding
of the integral step adds a bit select on every ``detect_pd`` bit
(``remap16469`` and the cells behind it, at x = 1883 um), so the net gained a
load 216 um west of the flop. Repair then buffered the net in free sites beside
that new load: ``load_slew16116`` at (1897.0, 709.9) and ``load_slew16117`` at
(1873.1, 707.2). The released buffer, which stayed beside the flop, now hangs
behind them, so the signal runs about 200 um west and the same distance back.
The flop drives the long wire (1.148 ns where the same cell shows 0.84 ns at
16 fF in these reports) and the two buffers add 0.671 ns. The endpoint lost
0.480 ns against its release 1.0 worst (+0.861 ns from ``detect_pd[22]``).
Release 1.0's path from ``detect_pd[5]`` itself is in no report, so the loss
along this path (about 1 ns) is an estimate from the stage delays.

The same pattern sets the next paths. ``detect_pd[4]`` drives 50.1 fF to
``load_slew16114`` at x = 1890 um and back to ``rebuffer13210`` beside it
(1.177 ns clock to Q, 0.726 ns in added buffers), and ``u_phase_v.detect_pd[9]``
has two added inverters about 50 um away (0.298 ns). The endpoints that fell
below release 1.0's worst slack (+0.691 ns) are 13 phase filter registers, all
fed by these three detector bits, and 7 LMS coefficient registers. Their
slacks are listed in the following table (worst per endpoint, ``sta.tsv``).

=================================================== ====== =========
Endpoint                                            base   base_eco1
=================================================== ====== =========
``u_phase_h.filter_phase_plain[23]``                +0.861 +0.381
``u_phase_h.filter_phase_plain[12]``                +0.849 +0.446
``u_phase_h.filter_phase_plain[14]``                +0.848 +0.453
``u_phase_v.filter_phase_plain[20]``                +0.802 +0.496
``u_phase_h.filter_phase_plain[20]``                +0.916 +0.512
``u_lms_v.g_group[0].g_tap[3].g_slot.stored_i[22]`` +0.929 +0.524
``u_lms_h.g_group[1].g_tap[2].g_slot.stored_i[21]`` +1.208 +0.584
``u_deskew.lead[9]``                                +0.691 +0.693
=================================================== ====== =========

2.3 What would recover the base
-------------------------------

The following is reasoned from the reports. No layout or timing was run for
it.

- Placement of the repair. The buffer that isolates the new far load belongs
  beside the flop, with the released connection from Q to ``rebuffer2843``
  kept as it was. The bit select could instead take its input from
  ``rebuffer2843``'s output net, which already runs west to its a22oi loads
  at x = 1677 um past the new cells. Either way the flop's load returns to a
  few femtofarads and the two buffers leave the path. That is worth about
  1 ns on this path by the stage delays, which would bring the 13 phase
  filter endpoints back to about their release 1.0 slacks (+0.80 to +1.12 ns).
- The base ECO's worst slack would then be set by the LMS coefficient
  registers, at +0.524 ns (``u_lms_v.g_group[0].g_tap[3].g_slot.stored_i[22]``).
  Their paths are not among the five that the base ECO's report prints, so
  their stages are not named here. On the final ECO the same kind of endpoint
  ends in the ECO's new select gate (section 2.4). The placement fix alone
  therefore recovers about 0.14 ns of the 0.31 ns, not all of it.
- Sizing within the frozen rules. The frozen table allows no released cell to
  be resized, and the cell that drives the long wire is the released
  ``sdfxtp_1``. Larger ECO buffers do not shorten that wire, so sizing gains
  little here.
- The integral step's rounding. Its adder is not on the path. The rounding
  bit is registered (``filter_round``) and added to the frequency at the
  commit, whose worst endpoint has +2.18 ns in the base ECO
  (``u_phase_h.frequency[7]``, +6.62 ns in release 1.0). Its only cost at
  the worst path is the extra load on the detector bits described above.

2.4 Final ECO
-------------

The final ECO's worst path runs from the H branch's LMS group register
through the coefficient update adder (nand2, o21ai and o2bb2ai carry logic
and seven full adders, 5.294 to 14.259 ns) into coefficient slot 2 of group 1.
Its last stage is the ECO's new select gate, which loads the start gain
instead of 1.0 when the slot is the reference tap at a restart::

    14.2586 v _67706_/SUM (sky130_fd_sc_hd__fa_1)
    14.9668 ^ rebuffer9345/X (sky130_fd_sc_hd__buf_4)
    15.2787 v _67710_/Y (sky130_fd_sc_hd__o21ai_1)
    15.6174 v eco1_0655/X (sky130_fd_sc_hd__o21a_2)
    15.6183 v u_lms_h.g_group[1].g_tap[2].g_slot.stored_i[21]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
     0.4251   slack (MET)

The endpoint had +0.897 ns in release 1.0 from the same start point, and the
new gate takes 0.339 ns of the 0.472 ns lost. Four of the five reported paths
end in such ECO cells (``eco1_0655``, ``eco1_0596``, ``remap19717`` and
``remap19718``, and ``load_slew19506`` with ``remap19702`` and
``remap19703``). The fifth, into ``u_branch_h.product_i[2][17]`` at +0.666 ns
(release 1.0: +0.692 ns), has none. The select replaces a constant bit of 1.0
by a register bit, so the patched RTL needs it on this path. Sizing the new
gate is allowed by the frozen rules, but an o21a_2 at 12.4 fF has little to
gain. The final ECO's phase filter endpoints lost little
(``u_phase_h.filter_phase_plain[23]``, +0.946 to +0.858 ns), and why its
repair did not produce the base's detour was not examined.

3 Worst hold paths
==================

The worst functional hold path of each ECO build at every corner is listed in
the following table. Removal checks are included, as in the reports. The
shift mode's worst hold slacks at ff_n40C_1v95 are the same figures
(+0.0852 and +0.0736 ns).

========== ============ ================================ ================================= ======= =========
Build      Corner       Start point                      End point                         Slack   ECO cells
========== ============ ================================ ================================= ======= =========
base_eco1  ff_n40C_1v95 ``reg_wdata[5]`` (port)          ``u_reg_port.wdata_in[5]`` D      +0.0852 none
base_eco1  tt_025C_1v80 ``u_reg_reset_sync.stage2``      ``u_reg_port.u_ack_sync.stage1``  +0.1584 none
                                                         RESET_B (removal)
base_eco1  ss_100C_1v60 ``u_reg_reset_sync.stage2``      ``u_reg_port.u_ack_sync.stage1``  +0.3385 none
                                                         RESET_B (removal)
final_eco1 ff_n40C_1v95 ``u_regs.start_gain_v_live[12]`` ``u_deskew.start_gain_v[12]`` D   +0.0736 all
final_eco1 tt_025C_1v80 ``u_lms_h.coef_rdata[31]``       ``u_deskew.start_gain_h[0]`` SCD  +0.1685 end point
final_eco1 ss_100C_1v60 ``u_branch_h.product_q[3][14]``  ``u_deskew.start_gain_h[11]`` SCD +0.3814 end point
========== ============ ================================ ================================= ======= =========

The base ECO's hold paths are release 1.0's, one input buffer from the
register port to its first flop and the register reset synchronizer's output
through its mux2_4 into the acknowledge synchronizer's reset, within 0.0001 ns of release 1.0's
figures (+0.0851, +0.1583 and +0.3385 ns). The final ECO's worst hold paths
all end in the ECO's new registers. At the fast corner the live start gain
drives the flush copy's D directly (0.289 ns clock to Q). Both clocks run
through ECO cells: the launch clock through ``u_regs.u_gate_gain_v`` and
``eco1_clkbuf19376``, the capture clock through the flush gate,
``eco1_flush_clk_root`` and ``eco1_flush_clk_leaf_1``, which arrives 0.301 ns
later::

    1.4744 ^ u_regs.start_gain_v_live[12]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
    1.7633 ^ u_regs.start_gain_v_live[12]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
    1.7642 ^ u_deskew.start_gain_v[12]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
    1.7751 ^ u_deskew.start_gain_v[12]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
    0.0736   slack (MET)

The margin is 0.003 ns below release 1.0 final's worst (+0.0768 ns at
``reg_addr[5]``) and meets the target. At tt and ss the worst paths are the
scan stitches into the new flush copies.

4 Not checked
=============

The reports print five paths per group, so the stages of endpoints outside
them (the base ECO's LMS coefficient registers) are not named, and the
recoveries of section 2.3 are estimates from stage delays, not a timing run
or a layout. The shift mode's setup paths and the corners other than
ss_100C_1v60 for setup were not examined beyond the figures of
``report.json``. The cause of the base ECO's repair placement was read from
the placed positions in the sign-off command's DEF export, not from the ECO
script's log.
