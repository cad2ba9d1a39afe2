.. ============================================================================
.. lp_reference_2.rst  Reference build of final_lp after the reader's mend
.. ============================================================================

============================================================
Run lp_reference_2: reference build after the reader's mend
============================================================

1 Run
=====

``make REVISION=final_lp_ref THREADS=4 reference`` laid out the final
revision's RTL (both ECOs and the reader on port 1) with the low-power
build's spare cells and the released tree stage, and ran the sign-off
command's timing, electrical, clocks and power items on it (7 min 18 s).
Every item passed::

    figures: power_mw=96.953 period_ns=12.8 setup_slack_ns=0.6965 hold_slack_ns=0.081936 ...
    SIGNOFF PARTIAL xpic_final_lp (not signed off): 9 passed; not run: lock, design, ...

2 Before and after
==================

The reference and ``final_lp`` (run reader_signoff_1) are compared in the
following table, in mW at ss_100C_1v60 on the bench workload, with the
tree's figures (estimates on the SRAMs' typical-only model).

================================= ============== ==============
Figure                            Reference      final_lp
================================= ============== ==============
Power                             96.953         80.960
Internal                          42.298         27.335
Switching                         24.243         23.209
Leakage                           0.412          0.415
Clock network                     8.322          8.439
Sequential                        12.868         12.438
Combinational                     25.373         24.502
Macros (with 30 mW for analysis)  50.390         35.581
Setup, ss                         +0.697 ns      +0.701 ns
Hold, ff                          +0.082 ns      +0.065 ns
core_clk tree buffers             666            707
Tree depth                        10 to 13       10 to 14
Insertion delay, ss / ff          3.457 / 1.285  3.569 / 1.322
Skew, ss                          0.193 ns       0.244 ns
Worst clock pin slew, tt          128.4 ps       102.0 ps
Hold buffers                      1,169          1,062
Routed utilization                49.1%          49.5%
================================= ============== ==============

Before the reader's move to port 1 the reference took 88.167 mW (run
lp_power_1). The read port's clock pin toggles in every cycle on the
reference, which raises its macro power from 41.763 to 50.390 mW, and
``final_lp`` gates it. The power patch saves 16.0 mW, of which the SRAM
gates take 14.8 mW and the register gates and placement the rest, while its
tree takes 0.12 mW more clock power than the reference's.
