.. ============================================================================
.. final_signoff.rst  First layout and sign-off of the final revision
.. ============================================================================

===================================================
Runs final_1 and final_signoff: the final revision
===================================================

1 Runs
======

Run final_bench is ``signoff run signoff/xpic_final.toml --only
lock,design,bench``: 16 of 16 bench items passed, with the base's twelve runs
on the final RTL and eleven pilot runs in a second bench, 26.042 Mbaud. Run
final_1 is ``make REVISION=final gds timing`` at eight threads on commit
d2575e8, and run final_signoff is ``signoff run signoff/xpic_final.toml -j 8
--record`` on commit c69d970, followed by ``make REVISION=final -k
own-checks``.

2 Layout
========

The final revision is laid out by the base's floorplan, pin and power
scripts in the base's outline. Synthesis gives 42,472 cells (base 39,275 by
the same count, 8.1% more) and 6,260 registers. The flow's figures are
listed in the following table.

======================== ============ ===============
Figure                   Base         Final revision
======================== ============ ===============
Utilization, routed      44.1%        47.7%
Placed utilization check 44.1%        46.2% (at most 48.0)
Overflow before repair   12 tracks    49 tracks
Router violations        0            0
Setup, flow, ss func     +0.412 ns    +0.254 ns
Hold, flow, ff func      +0.084 ns    +0.074 ns
Shift setup, flow        +21.11 ns    +20.90 ns
======================== ============ ===============

The overflow rose from 12 to 49 tracks with the added logic in the middle
channel, still with no router violation after detailed routing. Where it
lies was not read for this run.

3 Sign-off
==========

The command's summary line::

    SIGNOFF FAIL xpic_final (not signed off): 28 passed; failed: structure,
    electrical; not applicable: rebuilt, levels, faults, record

``structure`` failed on eight write-data bits listed as unread that the pilot
registers now read (``reg_wdata[17]`` to ``[24]``). The list was
corrected and ``--only structure`` then passed. ``electrical`` failed on
seven pins over the 0.75 ns slew limit at ss, worst ``_54612_/B`` at
0.875 ns, in both modes. The pins are the inputs of ``_54612_`` and ``_54613_``
on net ``net7336``, driven by ``remap16243``, an o21ai_0 that the routing
stage's remapping left on a net to ``u_phase_v.phase[21]``'s logic. The flow
checks slew only after placement, so nothing caught it before sign-off. The
items stand in ``signoff/pending``; the ECO stage that would size the driver
on the routed database was not written in this run. Frozen held ports, pins, pin order and outline to the base's routed
DEF with no change. Figures: setup +0.681 ns, hold +0.071 ns, IR drop 0.96%
(vccd1), power 87.05 mW, coverage 99.1% lines and 98.4% branches, mutants
27 of 30 and 20 of 20. The mutant note says that the design's own bench alone
catches 73.3%, which is what binds at a release, because the pilot runs are
a second bench. Every own check passed: cycle bounds (phase 6, coefficient
13 of 14, first word -46 at c = 3), floorplan, stage, scan shift, four-state
and clock checks, each beside its planted fault.

4 Repair and run final_sign_2
================================

Slew is now repaired again on the global routes in the final revision
(``route_repair_design`` in ``final/settings.tcl``), which sized the driver
up to o21ai_1; the base leaves the setting off and rebuilds unchanged. The
flow then gave setup +0.255 ns and hold +0.075 ns, with 47.7% utilization and
49 tracks of overflow as before. Run final_signoff_2 is ``signoff run
signoff/xpic_final.toml -j 8 --record`` on commit b32b0bb, then ``make
REVISION=final -k own-checks``::

    SIGNOFF PASS xpic_final: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.683 ns, hold +0.077 ns, IR drop 0.96%, power 87.05 mW,
cell area 526,260 um2, 42,466 cells at synthesis. Every own check passed
(floorplan at 46.2% placed, stage, cycle bounds, four-state, scan shift and
clock checks, each beside its planted fault). It was run in the working
checkout, not from a clean one, and ``make signoff`` of both revisions was
not run this session.
