.. ============================================================================
.. hold_1.rst  Worst hold paths and the repair margin
.. ============================================================================

==========================================
Run hold_1: worst hold paths and the margin
==========================================

1 Margin
========

Hold is repaired twice at ff_n40C_1v95, after the clock tree and after global
routing, with ``hold_margin`` 0.10 ns (``flow/settings.tcl``). The margin
covers the difference between the flow's parasitics at repair time (global
route estimates) and the extracted parasitics with 5% OCV of sign-off. On the
base that difference was 0.015 ns: repair targets 0.10 ns, and sign-off's
worst hold slack is +0.085 ns (run signoff_4).

2 Worst paths
=============

The worst hold paths of both revisions are the register port's inputs into
their first flop, listed in the following table from the flow's own timing
(``build/xpic*/final/timing/hold_func_fast.rpt``, commits d214c55 and
d2575e8).

============ ======================================== ==============
Revision     Path                                     Slack (ns)
============ ======================================== ==============
base         ``reg_wdata[5]`` to ``u_reg_port``       +0.084
             ``wdata_in[5]``
final        ``reg_addr[0]`` to ``u_reg_port``        +0.082
             ``addr_in[0]``
============ ======================================== ==============

The ports have an early input delay of 0 ns against the register clock's
mean arrival, so the path is one input buffer and the flop's hold time
against the tree's insertion delay (0.35 ns at ff). Sign-off reported the
same path, ``reg_addr[2]`` to ``u_reg_port.addr_in[2]``, at +0.085 ns on the
base. The final revision's routing changes every net but leaves this path's
structure alone, and it repeats within 0.003 ns. No change to the margin
followed.
