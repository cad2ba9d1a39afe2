.. ============================================================================
.. final_congestion_1.rst  Final revision: units, route overflow, loops
.. ============================================================================

==============================================================================
Run final_congestion_1: the final revision's placement and route congestion
==============================================================================

1 Run
=====

The final revision was built to GDS by ``make REVISION=final gds`` from
commit 37b3426, and its databases were then only read. The rules of ``make
REVISION=final picture`` drew the figures below from them:
``flow/picture_units.py`` colours the placed cells by unit, now with the two
pilot estimators and the joint loop in colours of their own, and
``flow/congestion_map.tcl`` draws OpenROAD's global-route heat map of the
placed DEF and measures the central column. The route stage keeps its
router's congestion report after repair only, so ``flow/first_route.tcl``
repeats the stage's first global route on the clock-tree database with the
stage's settings. It gave the stage's figures exactly::

    [INFO GRT-9010] 44 gcell edges exceed the adjusted capacity by 49 tracks; all have free tracks.
    met1            181609         86627           47.70%             4 /  0 / 25
    met2            212405        108470           51.07%             0 /  2 / 10
    met3            214902        100103           46.58%             1 /  0 / 14
    Total           759301        335407           44.17%             5 /  2 / 49

The router's report lists the 49 tracks in 39 gcells. The units of the signal
nets through each gcell were found on a DEF of the clock-tree database, by
the same rules as the colours. The base's pictures were redrawn the same way
for comparison and not written over ``doc/images``.

.. image:: ../doc/images/final_placed_units.png
   :width: 640

*Placed cells of the final revision by unit (run final_congestion_1).*

.. image:: ../doc/images/final_congestion.png
   :width: 640

*Global-route usage of the placed final revision, with a cross on each gcell
where the route stage's first global route overflows and a ring where it
still overflows after repair (run final_congestion_1).*

2 Where the overflow lies
=========================

The overflow lies in five places, listed in the following table with the
units that drive the signal nets through them. Coordinates are in um.

=== ========================================== ============= ============= ==========================================
No. Place                                      First route   After repair  Nets by driving unit
                                               gcells/tracks gcells/tracks
=== ========================================== ============= ============= ==========================================
1   West end of the middle channel at the         10 / 14       6 / 10     LMS V, Equalizer V, deskew
    north-east corner of ``u_buf_v``
    (x 393 to 511, y 407 to 504)
2   West end at the south-east corner of           3 / 4        2 / 3      LMS H, Equalizer H
    ``u_buf_h`` (x 483 to 518, y 635 to 759)
3   Central column at the south-west corner        6 / 6        5 / 5      Equalizer H, registers, phase loop H
    of ``u_half0_lo`` (x 842 to 897,
    y 731 to 752)
4   Middle channel, a strip at x 1711 to          14 / 19      14 / 14     phase loops H and V, packer, demappers,
    1732 from y 448 to 580                                                 clock
5   Elsewhere in the middle channel                6 / 6        2 / 2      phase loop H in four, the joint loop in one
Sum                                               39 / 49      29 / 34
=== ========================================== ============= ============= ==========================================

The fullest gcell is (483.0, 414.0) at the deskew macro's corner, 17 tracks
used of 13, by nets of Equalizer V, LMS V and the deskew. Place 4 holds the
most tracks and lies over the vssd1 met4 strap at x = 1720.6 um. The vccd1
straps 60 um to either side carry one track between them, so the strap alone
does not make the place: the phase loops', demappers' and packer's nets cross
it east to west there. The base's eastern overflow (run congestion_1) lay
likewise beside the strap at x = 1660.6 um. The base's largest group, at the
north-west corner of ``u_half1_lo`` where the column opens into the channel,
is gone, and the column's other mouth, at ``u_half0_lo``, has place 3. The
joint loop drives ten nets through one gcell at (1421.4, 565.8), east of it
towards the phase loops.

OpenROAD's router on the placed DEF again finds no edge over the adjusted
capacity. Outside the macros its gcells are fuller than the base's, as the
following table gives. The column density counts cell area over the rows less
taps and end caps between the deskew and the codeword macros.

================================== =========== ===============
Figure                             Base        Final revision
================================== =========== ===============
Route stage, first route           12 tracks   49 tracks
Route stage, after repair          9 tracks    34 tracks
Heat map mean, outside macros      75.2%       77.7%
Heat map gcells at 100% or more    1,328       1,629
Central column density, placed     48.6%       52.6%
Densest column window              50.2%       52.8%
================================== =========== ===============

3 The loops and the middle line
===============================

The plan places the two phase loops and the joint filter together on the
middle line between the north and the south macros. The middle channel lies
between y = 435.6 and 736.7 um, so the line is at y = 586.2 um. The places
of the loops by cell area are listed in the following table, with the span
that holds the middle 80% of each unit's area.

===================== ======== ======== =========== =============== ===========
Unit                  x (um)   y (um)   y - line    y, 10% to 90%   In channel
===================== ======== ======== =========== =============== ===========
Joint loop            1,380    588      +2          551 to 635      100%
Phase loop H          1,503    638      +52         551 to 709      100%
Phase loop V          1,784    526      -60         461 to 616      100%
Pilot estimator H     1,451    583      -3          534 to 673      100%
Pilot estimator V     1,769    556      -30         466 to 627      100%
===================== ======== ======== =========== =============== ===========

The joint loop sits on the middle line. Both phase loops lie wholly in the
middle channel and across the line, H mostly in its north half and V in its
south half, as in the base (H at +47 um and V at -26 um there). They are not
side by side, however. Phase loop V lies 280 um east of phase loop H (in the
base, 520 um west of it), and the joint loop at the west end of both, 123 um
from H's centre and 404 um from V's. The exchange between V and the joint
loop therefore runs about 400 um east and west, where the plan expected a
short crossing of the line. It met timing all the same (setup +0.683 ns at
sign-off, run release_1), and one overflowed gcell carries its nets.

4 Not run or unchecked
======================

No layout was changed in this run, and nothing was routed in detail. The
units of the gates rest on their connections to named registers. The heat
map is OpenROAD's usage, not the route stage's router's. Gcells count as
outside the macros by their centres. Whether the strap at x = 1720.6 um, a
placement that moves the joint loop east, or a fence for the loops would
clear place 4 was not tried.
