.. ============================================================================
.. gds_pins_1.rst  Pin shapes drawn by the GDS stream, and its sign-off
.. ============================================================================

======================================================
Run gds_pins_1: pin shapes drawn in the streamed GDS
======================================================

1 Run
=====

The GDS stream (``flow/gds.py``) now draws every pin shape of the top cell
on its layer's drawing datatype (20) as well as the pin datatype (16), and
the hand-off copies that GDS unchanged. Until this change the hand-off drew
them on a copy after sign-off, so the delivered GDS was not the one that DRC
and LVS had read. The new stream ran on the routed DEFs of both revisions as
``make REVISION=base gds`` and ``make REVISION=final gds`` built them from
commit 37b3426, writing to a scratch folder. The base was then rebuilt to
GDS in a clean clone of the working tree with the change, and ``signoff run
signoff/xpic.toml --only drc,lvs -j 8`` judged that GDS. Its DRC was cut off
from outside the run once, and ``--only drc`` was run again.

2 Result
========

Each revision's stream drew 97 pin shapes on met2, 81 on met3 and 39 on met5.
On both revisions every pin shape has an equal shape on the drawing
datatype, and the top cell's instances and its shapes on every layer equal
those of the old hand-off GDS made from the same DEF, so the delivered
geometry is the same as in run handoff_2. The clean clone's GDS equals the
one of the scratch folder in the same way. The files differ from the old
ones only in the header's date, and keep their sizes (89,877,728 and
93,193,438 bytes). Sign-off's lines::

    PASS  lvs          11 of 11 items passed, 415 s
    PASS  drc          3 of 3 items passed, 722 s

3 Not run or unchecked
======================

DRC and LVS were run on the base's GDS only. The final revision's GDS was
compared with the old hand-off GDS, not judged by the decks, and neither
revision's hand-off views were rebuilt.
