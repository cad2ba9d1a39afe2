.. ============================================================================
.. reader_layout_1.rst  Layouts with the reader on the macros' port 1
.. ============================================================================

======================================================
Run reader_layout_1: layouts with the reader on port 1
======================================================

1 Runs
======

The reader's move to port 1 of the codeword macros (run reader_backlog_1)
connects the macros' ``clk1``, ``csb1``, ``addr1`` and ``dout1`` pins, so no
metal-only change of a released layout can make it. The base, the final
revision and ``final_lp`` were laid out again from their RTL, each with both
ECOs applied as patches, at four threads each. Each layout took a few
minutes from synthesis to GDS. Every step below was judged on the sign-off
command's electrical and slack items (``--only electrical,slack``, own output
folders) and, for the last one, on the whole sign-off and own checks.

2 Read data on the outer faces
==============================

With the macros placed as in release 1.3, port 1 faces the die edge: its 32
``dout1`` pins lie on the top face, which is flush with the core edge. The
base routed with no router violation and +0.312 ns of setup at ss in the
flow's timing, but sign-off's electrical item failed::

    fail capacitance/func/ss_100C_1v60: 124 pins over; worst u_packer.u_half0_hi.u_macro/dout1[16] 207.9 fF (at most 27.56)
    fail slew/func/ss_100C_1v60: 10 pins over; worst u_phase_h.decision_i[3]$_DFF_P_/D 0.7821 ns (at most 0.75)

A macro output can drive only 27.56 fF, and each read-data wire ran from the
core edge round the macro. No buffer fits between the macro and the core
edge. The codeword macros are therefore flipped about their horizontal axis
(``flow/settings.tcl``): the read data face the middle channel, and the write
data (``din0``), which repairable cells drive, enter from the core edge
through the 10 um inset. On the final revision the worst read-data load fell
to 15.97 fF.

3 Tied loads
============

The flipped final revision still failed slew at 16 pins at ss, up to 0.785
ns on the D pins of ``u_phase_h.reference_i`` and ``_q`` and of ``u_phase_v``.
All 16 hang on one net from one tie cell, with 2,777 um of wire (``_40874_``,
with ``u_deskew.ref_tap[3]`` and ``window_low[8]``). Synthesis leaves one tie
cell for each constant inside the core, and repair does not buffer a tie
net. Placement now gives every constant load a tie cell beside it
(``repair_tie_fanout`` before repair, ``flow/place.tcl``), which added 58 low
and 28 high tie cells on the base. Base, final revision and ``final_lp`` then
passed both items::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed

4 Early SRAM clock pins
=======================

The whole sign-off of that final revision passed (SIGNOFF PASS, 30 checks),
but two own checks failed. ``make check-clocks`` found the ``clk0`` pins of
the two north codeword macros -0.176 and -0.174 ns from the registers' mean
at ss (bound 0.15). The tree stage's estimate had given -0.114 and -0.113 ns,
so routing took them 0.06 ns earlier. After the flip these pins lie on the
macros' outer faces. ``make check-scan-shift`` stopped at chain 1, where
repair had put a ``bufbuf_8`` on the scan path, a buffer that the tracer did
not know.

The tree stage (``flow/cts.tcl``) now puts a ``clkbuf_2`` at the leaf in
front of any SRAM clock pin more than half the bound early at ss, and a
second one if the pin is still early. On the final revision five pins took
one each, and the routed offsets are -0.054 to +0.056 ns. No pin of the base
was early by that much, and its routed DEF is byte for byte the one before
the change (sha256 616a05fc1c31). The low-power build builds its own tree,
and its pins lie within -0.112 to +0.074 ns. The tracer now takes
``bufbuf`` cells as buffers, and the scan shift passes through every chain.

5 Results
=========

The flow's own timing of the three routed layouts is given in the following
table. Utilization is standard-cell area over the core less the macros.

================================ ============ ============ ============
Figure                           Base         Final        final_lp
================================ ============ ============ ============
Setup at ss, flow's timing       +0.331 ns    +0.308 ns    +0.344 ns
Hold at ff, flow's timing        +0.086 ns    +0.082 ns    +0.066 ns
Router violations                0            0            0
Overflow, adjusted tracks        222          243          208
Utilization, routed              45.3%        49.3%        49.5%
Cells placed                     50,505       54,992       55,389
SRAM clock delay buffers         0            5            (own tree)
================================ ============ ============ ============

The first layouts with the macros as in release 1.3 had 49 to 73 overflowed
tracks; the write data on the outer faces raise that to about 210 to 250,
all resolved by the detailed router.

6 Not checked
=============

The tie cells, the flip and the delay buffers were each judged on the three
builds, not on other floorplans. The routed utilization grew from 48.6% to
49.3% on the final revision between the flipped layout and the one with tie
cells, by 420 cells, of which the tie cells are 86; the rest was not traced
to its stage. The route stage's hold repair to the flow's 0.10 ns margin
adds most of the hold buffers: 488 of 532 on the base, 1,009 of 1,193 on the
final revision and 887 of 1,062 on final_lp, for about 50 endpoints that
start at +0.069 ns. Whether a smaller margin would hold at sign-off was not
tried.
