.. ============================================================================
.. eco2_2.rst  Timing closure of the metal-only ECO 2 on both spare builds
.. ============================================================================

=======================================================
Run eco2_2: timing closure of ECO 2 on the spare builds
=======================================================

1 Runs
======

The ECO 2 stage (``make REVISION=base_eco2 eco gds`` and ``final_eco2``) was
run again at eight pinned threads on the spare builds of run spare_1, which
are unchanged. Each build was then checked by partial sign-off runs (command
1.6d, ``--only timing,electrical``, ``--only equiv`` and ``--only frozen``,
each with its own output folder) and by the project's own checks. No whole
sign-off was run.

2 Cause
=======

The worst path of run eco2_1 on the base build shows the cause::

    132.1062    4.2166    3.3897   10.2444 ^ spare_c016_06/Y (sky130_fd_sc_hd__a21oi_1)
     80.9346    1.8143    2.7571   13.0015 v spare_c016_07/Y (sky130_fd_sc_hd__nand2_1)
     61.2239    2.0193    2.3731   15.3746 ^ spare_c026_08/Y (sky130_fd_sc_hd__a21oi_1)
     61.0702    0.8139    0.9362   17.3618 ^ spare_c016_04/X (sky130_fd_sc_hd__a21o_1)

The columns are load (fF), slew and delay (ns) and arrival. The next state
of the branch H pending count was spread over clusters c016, c018 and c026,
200 to 400 um apart, far from both the register crossing and the phase
loop, and each size-1 gate drove its own long wire. The assignment of run
eco2_1 minimized a penalized half perimeter over all nets by annealing. It
put the H pending count 825 um from its cell's target, and the adder bits of
branch H at c012 and c016, 1,400 um apart. Slew repair then ran only after
routing and only on nets already over the limit. It placed its first buffer
up to 250 um from the driver, skipped a point with no spare near it, and
used ``a21o_1`` gates as buffers. A net whose driver found no buffer kept a
small logic gate, or a released register (``u_deskew.pair_issue``),
driving several hundred um of wire.

On the final build the write decode was synthesized as a chain of
``and2_1`` gates. The spares hold 12 of those over the whole die, so the
chain ran c022, c020, c019, c018, c006, c003 with slews of 1.0 to 2.0 ns at
each gate.

3 Fix
=====

The stage now places the difference by the geometry of its paths and
carries long nets on buffers planned before the first route
(``flow/eco2.tcl``).

- Each cell gets an anchor. An adder bit goes beside the phi[23:22] net that
  it takes over (the mean of the old driver and the loads), and the read
  term goes beside ``u_regs.core_rdata[13]``. A pending count goes to its
  home, given in the map (``eco_homes``), and any other cell goes to the
  anchor of the first register or output it feeds. The home is the register
  crossing's write data (``u_regs.access_wdata[0]``). The clusters there
  hold the scan flops and XOR gates that the next state needs, while the
  phase loops' clusters hold one XOR and one XNOR on the base build. A trial
  with the pending counts at the phase loops gave 186 pins over the slew
  limit and -13.5 ns in the stage's own extraction.
- The cell whose nearest free spare is farthest ahead of its second nearest
  is assigned first. Single moves and swaps then run while the difference's
  wire shortens. Annealing is gone.
- Before the first route, each net whose added loads lie over 90 um from its
  driver takes one spare buffer within 70 um of the driver. That buffer
  serves all of the net's far load groups, and a chain follows every 180 um
  towards each group. Each chain buffer is the nearest within 100 um of its
  point (150 um where none is), and it must lie nearer the loads than the
  one before it. Nets are taken longest reach first. On a released net only
  the difference's pins move to the buffer, so the released net keeps a
  short stub. Buffers are ``buf_4``, ``clkbuf_4``, ``buf_2`` and, last,
  ``buf_1`` and ``clkbuf_1``, never a logic spare. Taking the shortest nets
  first was tried and gave 127 pins in the stage's own count, against 81.
- ``and2_1`` and ``inv_1`` are kept out of the difference's synthesis
  (``ECO_KEEP_OUT`` in ``flow/eco2.mk``). Synthesis then takes nand2,
  nand2b and inv_2, of which most clusters hold several.
- The adder bits' inputs from the pending counts join the pins that hold
  repair checks. On the final build the path from a pending count through
  the adder to ``u_phase_h.sine[9]`` missed hold by 0.042 ns at
  ff_n40C_1v95. Three spare delay cells now hold it.

Every metal-only rule is kept. No cell was added, removed, moved or resized,
only spares and tie nets were used, and no other net's wire changed. The
difference's function is unchanged, and equivalence passes on both builds.

4 Results
=========

The figures before (run eco2_1) and after (this run) are listed in the
following table. Timing figures are at ss_100C_1v60 in the func mode from
the partial sign-off runs. Rerouted nets are counted by the stage and by the
sign-off's frozen check.

=============================== ============ ============ ============ ============
Figure                          Base eco2_1  Base eco2_2  Final eco2_1 Final eco2_2
=============================== ============ ============ ============ ============
WNS, setup                      -3.403 ns    +0.370 ns    -7.421 ns    -2.624 ns
TNS, setup                      -6.793 ns    0            -23.49 ns    -4.53 ns
Setup endpoints missing         2            0            10           3
Hold                            +0.085 ns    +0.085 ns    +0.072 ns    +0.070 ns
Slew over limit, ss (pins)      50           34           142          90
Slew over limit, tt / ff        --           7 / 4        --           48 / 36
Load over limit, ss (pins)      4            2            6            9
Difference cells                37           39           41           41
Spare buffers (chains)          65           50           71           62
Spare delay cells (hold)        0            1            1            3
Nets rerouted, stage            213          185          220          215
Nets rerouted, sign-off         165          149          171          166
Other nets rerouted             0            0            0            0
Router DRC (stage)              0            0            0            0
Equivalence                     pass         pass         pass         pass
=============================== ============ ============ ============ ============

The spare buffers of run eco2_1 include 13 (base) and 18 (final)
``a21o_1`` gates, and those of this run include none. The stage's
incremental global routes left no overflow on the final build. On the base
build the last one reported one gcell edge over its adjusted capacity by one
track, with free tracks. The spares that this run uses are listed by kind in the following
table (``build/*/eco/summary.rpt``).

==================================== ============ ============
Spare master                         Base         Final
==================================== ============ ============
sdfrtp_1 (pending counts)            4            4
xor2_1, xnor2_1                      10           10
nand2_1, nand2b_1                    16           17
a21oi_1, o21a_1                      5            5
inv_2                                4            5
buf_4, buf_2, buf_1                  45           55
clkbuf_4, clkbuf_1                   5            7
dlygate4sd3_1                        1            3
total                                90           106
==================================== ============ ============

The reserved ``spare_id_inv`` (an ``inv_1``) is no longer used, since
``inv_1`` is kept out. The address-0 inverter of the read term is an
``inv_2`` of the register file's clusters on both builds.

Lines from the base build's timing run::

    OPEN  electrical   9 of 19 items passed, 150 s
            fail slew/func/ss_100C_1v60: 34 pins over; worst spare_c017_12/B 3.116 ns (at most 0.75), spare_c027_04/A 3.116 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst spare_c016_06/Y 97.01 fF (at most 44.87), spare_c033_06/X 242.3 fF (at most 198.7)
    FAIL  slack        45 of 46 items passed, 150 s
            fail pending/*: nothing fails under the pending row xpic_eco2:slack: remove the row
    figures: period_ns=12.8 setup_slack_ns=0.37046 hold_slack_ns=0.085162 ...

and from the final build's::

    OPEN  electrical   11 of 19 items passed, 150 s
            fail slew/func/ss_100C_1v60: 90 pins over; worst spare_c006_05/A 2.42 ns (at most 0.75), u_regs.live_lms_step[2]$_DFF_PP0_/D 2.419 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 9 pins over; worst rebuffer9757/X 261.6 fF (at most 198.7), hold18730/X 132.1 fF (at most 81.49)
    OPEN  slack        44 of 45 items passed, 150 s
            fail setup/func/ss_100C_1v60: -2.6235 ns (at least 0), u_regs.access_addr[0]$_DFF_P_/Q to spare_c019_00/D; 3 of 12915 endpoints miss, by 4.53 ns in all
    figures: period_ns=12.8 setup_slack_ns=-2.6235 hold_slack_ns=0.06956 ...

The base build meets setup and hold. The sine and cosine bits of
``u_phase_h`` meet setup on the final build. Its three missing endpoints are
D pins of pending-count flops.

5 Not met or not checked
========================

Base build, slew and load. The worst remaining nets are the branch H
``taken`` gate (``spare_c016_06``, an ``a21oi_1`` in cluster c016 that
drives 97 fF with no buffer free within 70 um) and the chain it feeds. The
clusters c016, c026 and c027 hold two or three buffers each, and longer nets
took them first.

Final build, setup. The worst path runs from the phase loops' write decode
to ``spare_c029_07``, an ``xnor2_1`` of cluster c029 at (688, 1010) um, and
back to the pending-count flop ``spare_c019_00`` at (1006, 714) um::

    205.8529    0.8830    0.9290   11.6922 ^ spare_c018_05/X (sky130_fd_sc_hd__buf_4)
     92.9723    1.4922    1.5930   13.2852 v spare_c019_12/Y (sky130_fd_sc_hd__nand2_1)
    109.2249    1.2162    1.0995   15.9220 v spare_c019_08/X (sky130_fd_sc_hd__buf_1)
      6.7908    0.1504    0.2520   17.3228 v spare_c029_07/Y (sky130_fd_sc_hd__xnor2_1)

The final spare build holds 16 XOR and XNOR gates, and 4 of them lie within
400 um of the phase loops (c009 two, c020 and c021 one each). The adder
bits take all four. The difference needs 10, so the next state's XOR gates
land 450 to 820 um away in clusters c006, c017, c028 and c029, and their
round trips run out of the buffers on the way. The smallest change to the
spare list that should close this path is four more XOR-type spares (two
``xor2_1``, two ``xnor2_1``) and a ``buf_4`` in each of the phase-loop
clusters c008, c019, c020 and c021 of ``eco/final_spare_list.csv``. That
change was not made, since the spare list and placement are frozen, and it
was not tried.

Pictures. The placement pictures (``make eco-picture``) write into
``doc/images`` and were not made again by this run. The geometry above comes
from the stage's ``assignment.rpt`` and ``difference_nets.rpt`` and from a
query of the spare builds' cell locations.

Own checks. The results on both builds are listed below.

- Passing: stage, scan shift, register clocks, cycle bounds (phase loop 6
  of 8 cycles, coefficient loop 13 of 14 on the base), the four-state
  check, their fault cases, and the register-clock fault case of ECO 2.
- ``check-floorplan`` fails its utilization item on both builds, for the
  reason that ``flow/utilization_limits.tcl`` states. The ECO 2 limits wait
  for the signed-off spare builds' readings::

      FAIL utilization            45.215 % of the core less macros, no routed utilization of base_spare given

  Its scan-chain item passes (5,678 design scan flops in 9 chains on the
  base build).
- ``check-floorplan-faults`` fails on both builds, because its planted spare
  case expects ``spare_flops 14 unused spare flops`` and reads 29 (the
  build's 15 unused spare flops and the 14 that the case plants). The
  layout of run eco2_1 reads the same 29. The fault is still found, but the
  expected count does not fit an ECO 2 build.

This run did not check DRC, LVS, antenna or the layout checks of the sign-off,
the bench, gate simulation, coverage, mutants, the rtl proof or the goals.
The stage's router reported 0 violations and 0 antenna violations.
