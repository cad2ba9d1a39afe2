.. ============================================================================
.. lp_downsize_1.rst  Downsizing stage of the low-power build, first run
.. ============================================================================

========================================================================
Run lp_downsize_1: downsizing on the final revision's routed layout
========================================================================

The low-power build downsizes cells on paths with slack after routing. The
stage stops at +0.30 ns of setup at ss_100C_1v60 in the sign-off's timing,
holds every downsized driver's load to 70% of its Liberty limit and the slew
on its net to 0.5 ns at ss, and repairs hold to the flow's margin (0.10 ns).
It was developed and run on a copy of the final revision's routed build of
release 1.3, since the low-power build has no routed layout yet.

1 Runs
======

The final revision's build was copied into the working copy's build folder,
and its routed database, DEF and netlist were kept aside as the start
layout. Every command ran at three pinned threads:

- ``signoff run signoff/xpic_final.toml --only timing,electrical -j 3``
  on the start DEF (output ``size_before``, 2 min), which gave the
  parasitics that the stage reads.
- ``make -f Makefile -f flow/lp_downsize.mk REVISION=final THREADS=3
  downsize`` with ``DOWNSIZE_START``, ``DOWNSIZE_START_DEF`` and
  ``DOWNSIZE_PARASITICS`` naming the start layout and ``size_before``'s
  parasitics, and ``DOWNSIZE_ACTIVITY`` naming the activity file of the
  final ECO 2 build's last whole sign-off (about 6 min: power recovery
  3 min, bounds 1 min, sizes, hold repair and the ECO round 1 min).
- The same partial sign-off on the downsized DEF, put in the build's place
  (``size_after``), then ``--only power`` on both DEFs
  (``size_after_power``, ``size_before_power``, about 7 min each).
- ``make ... check-downsized`` with ``DOWNSIZE_CHECK_PARASITICS`` naming
  ``size_after``'s parasitics, and ``check-downsized-faults``.

The final make ran the stage's scripts as committed in f7cd3c3.
``size_after`` was run on the DEF of an earlier working copy of the stage,
which left the hold repair's marks on the kept cells in the database; the
final make's DEF is the same byte for byte (sha256 5779b798).

2 Method
========

Power recovery and the bounds are timed by OpenROAD on the start DEF with
the sign-off's own SPEF of each corner. On the start layout its worst setup
path equals the sign-off's to the picosecond (+0.683 ns at
``u_phase_v.error_negative_i``). The layout tool's timer, on the same SPEF,
read +0.47 ns at ``u_phase_h.detect_pd[21]``, a path that OpenROAD times
at +0.70 ns on that SPEF, so a stop in the layout tool's timing would not
say how much room is kept. The sizes are then made on the routed database by the
layout tool, which routes them.

1. ``repair_timing -recover_power 100 -setup_margin 0.35`` with the clock
   trees (626 cells from the two clock ports through buffers and clock
   gates), the clock gates, macros, spares, tie cells, fill, taps, diodes
   and the 490 buffers and delay cells of scan-only paths marked
   dont_touch. The resizer re-estimates the nets that it changes and ended
   at +0.308 ns in its own view. OpenROAD stopped with signal 11 at the
   first resize unless the global router's incremental mode was opened
   first, which the script does without routing anything.
2. The bound step reads the start DEF and SPEF afresh, applies the 1,967
   recovered sizes and takes back every one whose driver pin has less than
   0.35 ns of setup slack (the stop and 0.05 ns for the new wires), drives
   more than 65% of its load limit or sees more than 0.45 ns of slew on its
   net. The 0.05 guards are the allowance for the new wires and the flow's
   extraction. Three rounds took back 1,425 sizes (4 setup, 528 load,
   893 slew) and kept 542.
3. The stage applies the sizes to the routed database, repairs hold at the
   flow's margin, legalizes with every other cell locked, tears up and
   routes the nets of the resized, new and moved cells, then extracts the
   new wires (the flow's rules, slow corner) and restores the old size of
   each driver that leaves less than the guards. 73 drivers were restored
   in the first such round and one in the second. It fills, connects the
   supplies and writes the database, DEF and netlist into the stage's
   folder.

The guard on slew came from a first trial, in which the drivers were held
to the bounds themselves on the start wires and not timed again once
routed. Its partial sign-off (``size_after_t1``) failed the slew
limit on ``u_regs.core_rdata[21]``, whose flop went from ``sdfxtp_2`` to
``sdfxtp_1``: the net had 33.4 fF and 0.500 ns of slew on the start wires
and 54.9 fF and 0.811 ns once routed again, over the 0.75 ns limit at
``_73081_/B1``. The report of that trial found 13 drivers over 0.5 ns.

The layout tool's default hold repair padded ends that already met the
margin: 1,953 buffers and 186 resized cells for 14 ends under 0.10 ns. With
its option for missed ends alone (``tools/``) it added 14 buffers.

3 Results
=========

The cells downsized are listed by master in the following table, from
``downsize/downsized.txt``. The swaps of ``clkbuf_1`` to ``buf_1`` and of
``inv_1`` and ``inv_2`` to ``clkinv_1`` keep the cell's width and lower its
input capacitance.

========================= ========================= =======
From                      To                        Cells
========================= ========================= =======
sdfxtp_2                  sdfxtp_1                  141
clkbuf_1                  buf_1                     130
inv_1                     clkinv_1                  106
sdfrtp_2                  sdfrtp_1                  23
inv_2                     clkinv_1                  18
fa_2                      fa_1                      12
o21ai_1                   o21ai_0                   9
and2_1                    and2_0                    8
buf_2                     buf_1                     8
clkbuf_2                  buf_1                     3
a21boi_1                  a21boi_0                  2
eight others, one each                              8
Total                                               468
========================= ========================= =======

The sign-off figures before and after the stage are compared in the
following table (partial runs ``size_before``, ``size_after``,
``size_before_power`` and ``size_after_power``).

================================ ============== ==============
Figure                           Before         After
================================ ============== ==============
Setup, func, ss_100C_1v60        +0.683 ns      +0.403 ns
Setup, shift, ss_100C_1v60       +20.936 ns     +20.937 ns
Hold, ff_n40C_1v95               +0.077 ns      +0.098 ns
Slew and load pins over limit    0              0
Clock pin slew, tt_025C_1v80     125.28 ps      125.72 ps
Clock skew                       0.176 ns       0.174 ns
Power, bench workload            87.051 mW      87.045 mW
================================ ============== ==============

The 468 cells give up 265.3 um2 of cell area and the 14 hold buffers take
52.6 um2, so the layout loses 212.7 um2 (0.02 point of utilization). In
the sign-off's per-instance power of the two runs the downsized cells fell
from 0.553 to 0.534 mW, the hold buffers take 0.3 uW and the other cells
rose by 0.012 mW with their rerouted nets, which leaves 0.006 mW. The bound
step's own estimate (``report_power`` at ss on the workload's activity,
start wires) was 0.026 mW. Sizing is therefore worth next to nothing on
this layout: most of its logic is already at the smallest size, and the
load and slew bounds, not the setup stop, took back 1,421 of the 1,425
sizes. The setup stop is far from binding, with 0.103 ns left above it.
In a scratch script outside the repository (OpenROAD, the start DEF and
SPEF and the workload's activity, as in the bound step), all 1,967
recovered sizes together, with no load or slew bound, lowered
``report_power`` from 56.547 to 56.309 mW, so sizing can give at most about
0.24 mW on this layout, under 0.3% of its 87.05 mW.

Every downsized driver meets its bounds in the sign-off's parasitics of
the downsized DEF (``check-downsized``)::

    drivers                468
    worst_load_share       0.293
    worst_slew_ns          0.451
    worst_slack_ns         0.403
    pins_breaking          0
    area_saved_um2         265.3

4 Checks
========

``check-downsized`` fails when a driver breaks a bound, when the list names
a cell that the DEF lacks or that has another master, or when a pin has no
limit or slew in the timer's report. ``check-downsized-faults`` plants a
``buf_1`` in place of the data buffer with the heaviest net and must see the
report fail on that driver's load. It did::

    rebuffer12992  buf_12  buf_1  X  166.33  57.04  3.041  0.50  -1.720  BREAKS load,slew,setup
    planted overloaded driver rebuffer12992 found

5 Open
======

- Hold in the sign-off's timing ends at +0.098 ns, 2 ps short of the flow's
  0.10 ns margin, which the layout tool's timer read as met (+0.101 ns). The
  14 ends that hold repair buffered were under the margin before the change
  too; downsizing itself left the worst hold and the count of ends under
  0.10 ns unchanged in the bound step.
- The stop, the bounds and the hold repair were run on the final revision
  of release 1.3, not on the low-power build, whose routed layout, clock
  tree and spare cells will differ. Its integration makes the partial
  sign-off on its routed DEF that the stage reads, and another on the
  downsized DEF for ``check-downsized``.
- Clock pin slew at tt rose by 0.44 ps with the rerouted nets. The clock
  limit of the low-power build was not judged here.
- Antennas, DRC, LVS and the other sign-off groups were not run on the
  downsized layout; the stage's own router and antenna counts were zero.
