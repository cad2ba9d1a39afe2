.. ============================================================================
.. handoff_4.rst  Hand-off views of all eight builds of release 1.2
.. ============================================================================

=============================================================
Run handoff_4: hand-off views of the eight builds, compared
=============================================================

1 Run
=====

A clean clone of commit b9eca4d was built with an empty build folder, at
eight threads: the eight layouts (``make REVISION=... gds timing``, the base
first, then the base's and the final revision's builds in two lanes; 22 to
125 s a build), then ``make REVISION=... handoff`` for each build, at the
hand-off's four threads, in two lanes (13 to 18 s a build). Every routed
DEF of the clean clone is byte for byte the one in the main working copy,
from which the sign-off runs of releases 1.1 and 1.2 were made (the
SHA-256 of all eight compared).

The sizes of the main views are listed in the following table, in bytes.

================= ============ ============ ============ ============
View              Base         Final        Base ECO 1   Final ECO 1
================= ============ ============ ============ ============
``xpic.gds``      89,877,728   93,193,438   92,016,446   95,165,720
``xpic.lef``      67,144       70,608       67,144       70,608
``xpic.v``        11,698,848   12,188,183   11,803,347   12,284,258
``xpic_nom.spef`` 80,101,567   85,484,969   84,651,908   89,715,020
================= ============ ============ ============ ============

================= ============ ============ ============ ============
View              Base spare   Final spare  Base ECO 2   Final ECO 2
================= ============ ============ ============ ============
``xpic.gds``      92,224,634   95,391,094   92,348,966   95,574,606
``xpic.lef``      67,144       70,608       67,144       70,608
``xpic.v``        11,842,487   12,324,403   11,846,162   12,328,689
``xpic_nom.spef`` 84,953,667   90,045,392   85,304,054   90,577,963
================= ============ ============ ============ ============

The ECO 1 builds' views differ from run handoff_3's, which was made at
commit 1e037cc, before the ECO 1 stage's last changes (commits e31d121,
d2f7502, d657592). Run handoff_3 gives 84,594,189 bytes for the final
revision's nominal SPEF and 85,484,969 for the base ECO 1 build's; here the
final revision's is 85,484,969, so that row of handoff_3 may have two
entries swapped. It was not rebuilt at commit 1e037cc to settle it.

2 Comparison
============

``tests/handoff/compare_views.py`` compared the base's views with each of
the other seven builds'. Every comparison passed 6 of 6 items; the
following lines are from the comparison with the final ECO 2 build::

    PASS outline: xpic: CLASS BLOCK, FOREIGN xpic 0 0, ORIGIN absent in both, SIZE 2333.12 BY 1164.16, ...
    PASS pins: 180 pins with the same direction, use, layers and shapes (178 signal pins)
    INFO antenna: antenna figures differ on 148 pins, not compared
    PASS supply pins: vccd1 1 port, 18 shapes on met5; vssd1 1 port, 21 shapes on met5
    PASS obstructions: the same on li1, met1, met2, met3, met4, nwell, pwell
    PASS gds die: top cell xpic, bounding box (0 0 2333.12 1164.16), 1 outline shape on 235/4
    PASS gds pins: 217 pin shapes and 180 labels the same

Antenna figures differ on 148 pins between the base and each of the final
revision's four builds, and on none between the base and its ECO 1, spare
and ECO 2 builds, whose port nets no change touched; they are not compared.
``make REVISION=... compare-views-faults`` found the planted moved pin and
wider die on each of the four new builds.

3 Model arcs and pin table
==========================

``make REVISION=... model-arcs`` read each corner's timing model of the four
new builds back and compared its port arcs with the routed block's own
timing (about 6 s a build); every build passed. The differences, model less
block, are listed in the following table, in ns. They follow the released
builds' (``doc/handoff.rst``, run handoff_2).

===================== ========================= =========================
Arcs                  Base spare and base ECO 2 Final spare and final
                                                ECO 2
===================== ========================= =========================
Setup and hold        0 to +0.002 at every      -0.001 to +0.007 at ss,
                      corner                    up to +0.027 at tt and
                                                +0.016 at ff (hold of
                                                ``reg_addr`` and
                                                ``reg_wdata``)
Clock to output,      0 to +0.002               -0.007 to +0.004
without derates, ss
Clock to output,      within 0.001              within 0.001
without derates, tt
and ff
===================== ========================= =========================

``make REVISION=... pin-table`` on each of the four new builds wrote
``doc/handoff_pins.rst`` unchanged, so their abstracts give the released
pin table.

4 Not run
=========

The SRAM figures of the four new builds were not made in this run. The
timing models are written one corner a session, as before.
