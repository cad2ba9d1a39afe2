.. ============================================================================
.. handoff_3.rst  Hand-off views of all four builds of release 1.1
.. ============================================================================

===============================================================
Run handoff_3: hand-off views of the four builds, compared
===============================================================

1 Run
=====

A clean clone of commit 1e037cc was built with an empty build folder, at
eight threads: ``make REVISION=base_eco1 handoff`` (181 s, which also laid
out the base revision and ran ECO 1 on it), ``make REVISION=final_eco1
handoff`` (191 s, with the final revision), then ``make handoff`` and ``make
REVISION=final handoff``. The GDS of every build now carries its pin shapes
on the drawing datatype from the stream itself (``flow/gds.py``), and the
hand-off copies it unchanged. The base's hand-off GDS has the same size as
release 1.0's, whose hand-off step drew the same shapes afterwards (run
handoff_2).

The sizes of the main views are listed in the following table, in bytes.

================= ============ ============ ============ ============
View              Base         Final        Base ECO 1   Final ECO 1
================= ============ ============ ============ ============
``xpic.gds``      89,877,728   93,193,438   91,985,112   95,346,232
``xpic.lef``      67,144       70,608       67,144       70,608
``xpic.v``        11,698,848   12,188,183   11,802,391   12,287,139
``xpic_nom.spef`` 80,101,567   84,594,189   85,484,969   89,883,730
================= ============ ============ ============ ============

2 Comparison
============

``make compare-views`` compared the base's views with each of the other
three builds'. Every comparison passed 6 of 6 items::

    PASS outline: xpic: CLASS BLOCK, FOREIGN xpic 0 0, ORIGIN absent in both, SIZE 2333.12 BY 1164.16, ...
    PASS pins: 180 pins with the same direction, use, layers and shapes (178 signal pins)
    PASS supply pins: vccd1 1 port, 18 shapes on met5; vssd1 1 port, 21 shapes on met5
    PASS obstructions: the same on li1, met1, met2, met3, met4, nwell, pwell
    PASS gds die: top cell xpic, bounding box (0 0 2333.12 1164.16), 1 outline shape on 235/4
    PASS gds pins: 217 pin shapes and 180 labels the same

Antenna figures differ on 148 pins between the base and the final
revision's builds and on none between the base and its ECO build, whose
port nets the ECO did not touch; they are not compared. ``make
compare-views-faults`` found the planted moved pin and wider die on both
ECO builds.

3 Not run
=========

The model arcs, pin table faults and SRAM figures of the ECO builds were not
run in this run.
