.. ============================================================================
.. lp_cts_1.rst  Trunk and gated clock tree for the low-power build
.. ============================================================================

=========================================================
Run lp_cts_1: trunk and gated clock tree, final revision
=========================================================

The low-power build's tree stage (``flow/lp_cts.tcl``) builds ``core_clk``
from the gating structure. The regions of the cross-shaped logic are found
from the macros: the west arm between the deskew macros, the central column,
the middle channel under the inner codeword macros and the east end from the
channel between the codeword pairs. Every clock gate moves to the centre of
its registers before legalization, and a gate whose registers span regions
is cloned into a region where the workload's power showed a gain. A root
buffer at the west pin drives a trunk along the middle of the channel with
one tap for each region (the east end's behind one trunk repeater). The gated
trees are built first with ``clock_tree_synthesis -clk_nets`` on every gated
net, then the tap trees and ``reg_clk``'s tree against them. After that the
gates are sized down, the tap trees are built again, the regions are
balanced by tap size and a delay cell, and each SRAM clock pin gets a leaf
buffer of its own beside the macro. Timing repair, hold margin, padding,
legalization, reports, the SRAM clock check and the shift-mode hold report
follow as in the released stage. The released builds keep ``flow/cts.tcl``.

The tree did not meet its aims of depth, insertion delay, buffer count and
skew, and it takes more clock power than the released tree (section 5). The
leaf slew bound of 130 ps at tt is met with 27 ps to spare, and sign-off's
clocks item passes on the routed layout.

The build does not take this stage. On final_lp a single tree built without
regard to the data paths took 7.47 mW of clock power against 8.97 and 9.10
mW for two versions of the trunk tree (run lp_power_1), and it is the build's
tree stage (``flow/lp_tree.tcl``). ``flow/lp_cts.tcl`` stands at commit
2c3c13f and was then removed. Its options in the tools' file now also carry
``-no_timing``, so a rerun of this record needs that commit's copy of it.

1 Runs
======

The final revision's released build folder (release 1.x, placed, tree and
routed databases) was copied whole into the build folder, so that its stamps
held up to placement. For every run the Makefile's ``cts`` rule was changed
in the working copy only, to run ``flow/lp_cts.tcl`` with ``PNR_LP_OPTIONS``
and to hash it, and that change is not committed. The figures below come
from ``make REVISION=final THREADS=4 cts route timing report-clock-tree
check-clock-leaves check-clock-leaves-faults`` at commit f4b0374 (repeated
at 4112356 with the same tree and timing), pinned to four cores (about 5
minutes). The "before" column comes from the same scripts on copies of the
released ``cts/xpic.odb`` and ``final/xpic.odb``, with ``flow/timing.tcl``
run on the released routed database for its routed timing. The low-power
netlist (SRAM gates, register gates, spares) is not built yet, so the stage
ran on the final revision's netlist. One trial planted a gate on
``u_half0_lo``'s clock pin (section 6).

Clock power is that of the clock network (buffers, gates and the nets they
drive, not the register clock pins) at ss_100C_1v60 on placement parasitics
after the stage, with the activity of the final ECO 2 build's sign-off run
(``activity/activity.tcl``). Each gate's output rate and duty are set on
every pin of its subtree, and clones take their gate's figures. ``make
report-clock-power CLOCK_ACTIVITY=FILE`` gives these figures (7.90 and 8.12
mW below); the clone trials of section 3 ran an earlier form of the same
script outside the repository.

2 Regions and trunk
===================

The regions and taps found by the stage are listed in the following table.
Loads are the port's loads before the tree (registers, gates, macro pins),
and sinks are the register and macro clock pins below the tap. The trunk
runs at y = 586.2 um, the middle of the channel between 435.6 and 736.7 um.

======== ================= ======= ====== ====== ========================
Region   x (um)            Tap x   Loads  Sinks  Tap, delay cell ahead
======== ================= ======= ====== ====== ========================
west     10.6 to 490.4     167.9   446    1309   clkbuf_16, clkdlybuf4s15_2
column   490.4 to 896.3    723.1   1090   2430   clkbuf_16, clkdlybuf4s15_2
channel  896.3 to 1579.4   1055.6  91     1417   clkbuf_16, clkdlybuf4s15_2
east     1579.4 to 2322.5  1940.1  200    1009   clkbuf_16, behind repeater
======== ================= ======= ====== ====== ========================

The regions' mean arrivals end within 0.03 ns of each other at ss and
0.05 ns at ff (``cts/regions.rpt``). A first trunk of the root alone drove
0.40 pF with a 0.59 ns edge at ss and put the taps' outputs about 1.15 ns
from the pin. A trunk with a repeater for each pair of regions was slower
(1.44 ns).

3 Gate clones
=============

Candidates are the 20 gates with at least 8 registers in a second region (22
clones). A run with every candidate cloned against one with none gave each
gate family's power and the extra ungated load of a clone (about 0.01 mW),
and seven gates gained. Each other candidate was then added alone, and of
those only ``u_phase_h.u_step1_gate`` lowered the whole tree's power by more
than 0.05 mW. The whole tree's clock power of these trials is given in the
following table, in a trial setting (leaf aim 0.19 ns, plain buffers
allowed) that came before the final one.

=============================================== =========== =========
Gates cloned                                    Clock power Buffers
                                                (mW)
=============================================== =========== =========
none                                            8.354       656
every candidate (22 clones)                     8.536       651
seven gates (``u_delay_h`` line, ``u_demap_h``  8.207       642
first, ``u_lms_v`` delta, ``u_phase_h`` step 2,
``u_phase_v`` steps 0 to 2)
seven gates and ``u_phase_h`` step 1            8.134       631
=============================================== =========== =========

The differences are of the size of the tree's changes from one trial to the
next. Adding ``u_delay_v``'s line gate, ``u_demap_h``'s second gate and
step 1 together gave 8.147 mW, and six additions together 8.474 mW. The
eight clones were kept. In the final setting, on the stage's tree before the
SRAM leaves and repair, the comparison held, as listed in the following
table.

=============================== =========== ======= ======= =========== ==========
Gates cloned                    Clock power Buffers Depth   Insertion   Skew ss /
                                (mW)                        ss, mean    ff (ns)
                                                            (ns)
=============================== =========== ======= ======= =========== ==========
none                            8.692       761     8 to 10 3.602       0.274 /
                                                                        0.118
every candidate (22 clones)     8.507       793     8 to 10 3.253       0.434 /
                                                                        0.202
the eight gates of the stage    8.139       663     8 to 9  3.128       0.222 /
                                                                        0.130
=============================== =========== ======= ======= =========== ==========


4 Tree figures
==============

The figures of the ``core_clk`` tree from ``make report-clock-tree`` are
listed in the following table, after the tree stage on placement estimates
and on the routed layout extracted at each corner's rules. Depth counts the
buffers, delay cells and gates from the pin to a sink, insertion delay is
the midpoint of early and late rising arrival, skew is the spread of that
midpoint over all 6,165 sinks, and leaf slew is the worst clock pin slew.

============================ ============ ============ ============ ============
Figure                       Released,    Low-power,   Released,    Low-power,
                             tree stage   tree stage   routed       routed
============================ ============ ============ ============ ============
sinks (registers, SRAMs)     6,165        6,165        6,165        6,165
buffers and delay cells      611          663          611          663
clock gates                  60           68           60           68
depth                        10 to 13     8 to 9       10 to 13     8 to 9
insertion delay ss (ns)      4.129 to     2.996 to     4.138 to     2.971 to
                             4.266        3.208        4.305        3.226
insertion delay ss, mean     4.214        3.130        4.226        3.125
insertion delay ff (ns)      1.623 to     1.148 to     1.498 to     1.068 to
                             1.695        1.287        1.589        1.190
skew ss (ns)                 0.137        0.212        0.167        0.255
skew ff (ns)                 0.072        0.140        0.091        0.121
leaf slew ss (ns)            0.198        0.160        0.207        0.171
leaf slew tt (ps)            --           --           125.3        102.9
clock power ss (mW)          7.90         8.12         --           --
============================ ============ ============ ============ ============

The aims and their outcome are listed in the following table.

=============================== ================== ========================
Aim                             Low-power tree     Outcome
=============================== ================== ========================
depth at most 7                 8 to 9             missed
insertion delay at most 2.2 ns  3.226 ns at most   missed, 1.08 ns shorter
at ss                           (routed)           than the released tree
fewer than 300 buffers          663                missed, 52 more than
                                                   the released tree
skew no worse than released     0.255 / 0.121 ns   missed at both corners
                                (routed ss / ff)
leaf slew at most 130 ps at tt  102.9 ps           met
=============================== ================== ========================

The trunk and taps take about 1.35 ns of the insertion delay at ss on the
routed layout: a clkbuf_16 at the pin drives 1 mm of trunk (0.47 ns), and
the taps of the three western regions wait for the east end's, which sits
behind the repeater, in a delay cell each. Below the taps the tree builder
pads every branch to the slowest gated tree of its region, which is three
levels below its gate for the large groups whose registers spread over 500
to 800 um and interleave with other groups (in a trial before the last
changes, ``u_phase_h.u_step0_gate``, 232 registers, 1.39 ns below the gate,
and ``u_delay_v.u_line_gate``, 403 registers, 1.33 ns). The gated trees also
take many small leaves: each ``u_llr_out`` entry gate (33 registers) took 10
buffers, 9 of them leaves of 3 to 4 registers, where the released tree has
2. Building each gated net in a call of its own changed neither (8.26 mW, 11
minutes).

5 Clock power
=============

The low-power tree takes 8.12 mW against the released tree's 7.90 mW (4.47
against 4.75 mW ungated, 3.66 against 3.15 mW in the gated families), so on
this measure it loses 0.22 mW. The released tree's leaves reach 125 ps at tt
where this tree's reach 103 ps, which takes leaf buffers, but no tree of the
released stage at the same leaf aim was built to separate that share. Plain
buffers (``buf_16``, 424 of them in the gated trees) were kept out during
the tree builds, which took the tree from 9.05 to 8.22 mW, and the gates,
which the builder had sized up to sdlclkp_4 although most drive one buffer,
were sized down to 23 sdlclkp_1 and 46 sdlclkp_2 (8.12 mW).

A variant that holds the trunk (``set_dont_touch`` on the root, repeater and
their nets) and lets the builder build the whole clock below the taps in one
call, instead of ``-clk_nets`` net by net, reached depth 6 to 8, 2.75 ns
mean insertion delay at ss and 7.56 mW before repair. With the builder's own
leaf aim its routed leaves reached 130.1 ps at tt (one clone), and with a
leaf aim of 0.15 ns at ss 97.8 ps, with 836 buffers, depth 6 to 9, 0.300 /
0.136 ns skew and 8.05 mW, and in that variant the cloning trials favoured
``u_delay_h`` alone (7.08 mW against 7.25 mW with none). It is not the
stage's method here, since it left the skew and buffer count worse and its
power gain at the 130 ps bound was 0.07 mW.

6 SRAM clock pins
=================

Each SRAM's clock pin ends on a leaf buffer of its own in the first row
past the macro's halo. The builder had left the pins 70 to 210 um from their
leaf buffers, and two on leaves shared with registers, and those wires gave
the worst leaves of earlier runs (145.6 ps at tt on ``u_half1_lo``, 184 ps
on ``u_half0_hi``). The buffer's size or delay cell is chosen for the
registers' mean, and the stage's check put every pin within 0.047 ns of it
at both corners (limit 0.15 ns), listed in the following table.

======================== ============ ============ =================
SRAM                     Offset ss    Offset ff    Leaf cell
                         (ns)         (ns)
======================== ============ ============ =================
``u_buf_h``              -0.014       -0.023       clkbuf_4
``u_buf_v``              -0.040       -0.038       clkbuf_4
``u_half0_hi``           -0.003       +0.045       clkbuf_2
``u_half0_lo``           +0.028       -0.001       clkdlybuf4s15_2
``u_half1_hi``           -0.012       +0.037       clkbuf_4
``u_half1_lo``           +0.005       -0.006       clkbuf_16
======================== ============ ============ =================

The check climbs from the pin through every stage below which no register
is clocked. In a trial with a gate planted on ``u_half0_lo``'s ``clk0``
(enable on its chip select) the stage reported the pin behind the gated
tree's buffer, the gate and two single-load tap buffers, beside 102
registers, at +0.014 ns. That trial was not routed. Before the leaf cells
were chosen for balance, a trial of the whole-clock variant left
``u_buf_h`` 0.41 ns early, and the check stopped that stage.

7 Leaf slew at tt
=================

``make check-clock-leaves`` reads the routed DEF, extracts it with the
kit's nominal rules (or reads the sign-off's tt SPEF where that is newer)
and times every clock pin at tt_025C_1v80. It fails over 130 ps and on any
clock net without parasitics. The routed low-power layout passed::

    PASS leaf slew: 6272 clock pins, worst 0.1029 ns at u_delay_h.line_i[5][4]$_DFF_PP0_/CLK

The released layout read 125.3 ps on the same script. Sign-off's clocks
item, run alone on both layouts (``--only clocks -j 4``, each with its own
output folder, the released DEF put in the build's place for its run and
the low-power DEF restored after), agreed within 0.6 ps, as listed in the
following table. Both layouts passed all 16 items of that check.

============================== ============ ============
Sign-off clocks figure         Released     Low-power
============================== ============ ============
clock pin slew at tt (ps)      125.28       103.45
clock latency at ss (ns)       4.292        3.160
clock skew (ns)                0.176        0.300
port register skew at ss (ns)  0.069        0.127
============================== ============ ============

``make check-clock-leaves-faults`` swaps the driver of the busiest core_clk
leaf for clkbuf_1 and must see that leaf fail::

    planted slow leaf on clknet_leaf_65_core_clk_tap_column_net found
    FAIL leaf slew: 27 of 6272 clock pins over 0.130 ns, worst 0.5899 ns ...

The planted run also reports one clock net without parasitics, the net whose
driver was swapped before extraction; the cause was not followed up.

On the final ECO 2 build's routed DEF of release 1.3 with its sign-off's tt
SPEF (``LEAF_SPEF``), the check read 148.6 ps at
``u_regs.start_gain_h_live[6]`` on leaf ``eco1_0002``, where sign-off gave
148.58 ps (run release_3), and failed with 13 pins over 130 ps.

8 Timing
========

Setup at ss and hold at ff after repair, in the flow's own timing, are
listed in the following table.

===================================== ============ ============
Figure                                Released     Low-power
===================================== ============ ============
setup WNS ss, tree stage              +0.518       +0.493
hold WNS ff, tree stage               +0.100       +0.100
setup WNS ss, routed and extracted    +0.255       +0.386
hold WNS ff, routed and extracted     +0.075       +0.067
routed cell area (um2)                526,261      529,196
router violations, antenna            0, 0         0, 0
global-route overflow (adjusted)      49           66
===================================== ============ ============

The routed setup gain of 0.13 ns is not a property of the tree alone. Over
the trials of this run the routed setup WNS of the same method ranged from
+0.170 to +0.593 ns. The worst paths cross regions (``u_phase_h.slice_q``
in the channel to the step 1 clone in the east end), where only the root is
common and the derates act on about 3 ns of clock path, and cloning a phase
loop's gates into another region creates such paths.

9 Open
======

Not met: depth, insertion delay, buffer count, skew and clock power against
the released tree, as above. Not run: sign-off beyond its clocks item, the
scan shift and equivalence checks on this layout, and the stage on the
low-power netlist with its SRAM gates and spares. The clone choice
rests on placement parasitics before repair, and the single additions that
decided the eighth clone differ by amounts within the tree's changes
between trials. No clock-only
picture was made. The whole-layout picture shows the cross of logic that
the regions follow.
