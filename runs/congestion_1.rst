.. ============================================================================
.. congestion_1.rst  Placement by unit, congestion and column density
.. ============================================================================

================================================================
Run congestion_1: units, route congestion and the central column
================================================================

1 Run
=====

The layout of commit 247b80e was rebuilt from an empty build folder with
``make THREADS=4 place`` and ``make THREADS=4 route``. The routed layout has
49,577 cells at 44.1% utilization and no router or antenna violation, as the
route stage's summary gives it. Two scripts then drew the figures from it.
``flow/picture_units.py`` reads the placed DEF and the LEF views and colours
every cell by unit (``doc/images/placed_units.png``).
``flow/congestion_map.tcl`` runs OpenROAD's global router on the placed DEF
with the route stage's layers and capacity adjustments, saves its
routing-congestion heat map with the route stage's congested gcells marked
(``doc/images/congestion.png``), and measures the density of the central
column. The route stage writes its router's congestion report after repair
only, so the stage's first global route was repeated once on the clock-tree
database with the stage's settings to read the report from before repair.

2 Placement by unit
===================

Synthesis names the gates afresh, so only the registers and the macros (5,740
cells) keep their hierarchical names. These are found by the instance name
prefixes below. Each of the other 42,164 gates takes the unit of the registers
that it feeds, nearest first and by majority, and the 103 that feed only ports
take the unit of their drivers. The colours and the placed cells of each unit
(taps, end caps and fill aside) are listed in the following table.

======================= =============================== ============ ======= ==========
Unit                    Instance prefixes               Colour         Cells Area (um2)
======================= =============================== ============ ======= ==========
Deskew                  ``u_deskew``                    blue           2,151     23,187
Equalizer H             ``u_delay_h``, ``u_branch_h``   red            9,881     95,071
Equalizer V             ``u_delay_v``, ``u_branch_v``   light red     10,015     94,788
LMS H                   ``u_lms_h``                     green          4,475     49,939
LMS V                   ``u_lms_v``                     light green    4,576     49,909
Phase loop H            ``u_phase_h``                   purple         5,668     50,674
Phase loop V            ``u_phase_v``                   lavender       5,566     49,324
Demappers               ``u_demap_h``, ``u_demap_v``    brown          2,080     19,507
Packer and LLR output   ``u_packer``, ``u_llr_out``     orange         2,515     25,428
Registers and port      ``u_regs``, ``u_reg_port``      cyan           1,074     12,820
======================= =============================== ============ ======= ==========

Three quarters of Equalizer H lie in the central column, mostly its south half,
and a quarter in a patch of the middle channel east of the column, above
``u_packer.u_half1_lo`` (x up to about 1,100 um). Equalizer V holds the west
end of the middle channel and the north-west part of the column, with LMS V
beside it in the north half and LMS H in the column's middle. The registers
sit along the channel's north edge between x = 730 um and 1,140 um. The phase
loops, the demappers and the packer share the middle channel east of about
x = 1,250 um, phase loop V nearest the column.

3 Global-route overflow
=======================

The route stage's router leaves 12 tracks on 11 gcell edges over the adjusted
capacity before repair, none short of real tracks, and 9 tracks on 9 edges
after repair. By layer the 12 tracks are 4 on met1, 5 on met2 and 3 on met3.
The edges are listed in the following table, with the unit that drives each
signal net through the gcell (units found as in section 2, on the clock-tree
database). Gcells are 6.9 um square, and coordinates are in um.

============================ ===== ======== ======================================== ====================================
Gcell (lower left)           Dir.  Capacity Place                                    Nets (signal nets by driving unit)
                                   / usage
============================ ===== ======== ======================================== ====================================
(869.4, 448.5)               H     12 / 13  column meets channel, 13 um above and    Equalizer H 9, LMS H 2, packer 1,
                                            20 um west of u_half1_lo's corner        1 clock
(876.3, 448.5)               H     12 / 13  same corner                              Equalizer H 11, packer 1, 1 clock
(876.3, 455.4)               H     14 / 15  same corner                              Equalizer H 8, LMS H 5, phase V 1,
                                                                                     1 clock
(876.3, 420.9)               V     11 / 12  beside the macro's west edge             Equalizer H 9, LMS H 3
(883.2, 427.8)               V     15 / 16  beside the macro's west edge             Equalizer H 16
(890.1, 427.8)               V     15 / 17  at the macro's corner (2 tracks)         Equalizer H 13, LMS H 4
(669.3, 220.8)               V     16 / 17  central column, south half               Equalizer H 16, LMS H 1
(483.0, 752.1)               H     11 / 12  south-east corner of u_buf_h             Equalizer V 8, LMS V 2, deskew 2
(1414.5, 476.1)              H     12 / 13  middle channel, 41 um above u_half1_lo   phase V 7, phase H 2, packer 2,
                                                                                     Equalizer H 1, LMS V 1
(1656.0, 476.1)              H     14 / 15  middle channel, 17 um east of the mouth  phase V 10, packer 4, phase H 1
                                            of the codeword channel
(1656.0, 483.0)              H     12 / 13  same                                     phase V 10, phase H 2, packer 1
============================ ===== ======== ======================================== ====================================

Six of the 11 edges, with 7 of the 12 tracks, lie within 30 um of the
north-west corner of ``u_packer.u_half1_lo`` (896.34, 435.58), where the
central column opens into the middle channel. Their nets are driven by
Equalizer H and LMS H. Equalizer H is placed in two parts, in the south column
and in the channel east of the corner, and the picture suggests that the wires
between the parts turn round the macro's corner there. The edges in the
middle channel carry mostly phase loop V's nets, within the loop at x =
1,414.5 um and just east of it at 1,656.0 um, beside the mouth of the codeword
channel. The edge at ``u_deskew.u_buf_h`` carries Equalizer V's.

After repair the edges at (869.4, 448.5), (876.3, 420.9), (669.3, 220.8),
(1414.5, 476.1) and (1656.0, 483.0) are clear, the edge at (890.1, 427.8) is
over by one track, and new edges at (869.4, 455.4), (676.2, 220.8) and
(1656.0, 503.7) are over by one track each. These 9 edges are the crosses of
the map.

OpenROAD's router, on the placed DEF without the clock tree and the route
repair, finds no edge over the adjusted capacity. Its lines are:

::

    met1            172842         95203           55.08%             0 /  0 /  0
    met2            208512        106583           51.12%             0 /  0 /  0
    met3            217984         75328           34.56%             0 /  0 /  0
    met4            148807         30528           20.52%             0 /  0 /  0
    Total           748145        307642           41.12%             0 /  0 /  0

In its heat map the gcells outside the macros average 76% of the adjusted
capacity in the fuller direction, and 949 of 23,649 reach 100%. The gcells of
the table read 83% to 100% in it.

4 Central column
================

The central column runs from the deskew macros' east edge to the codeword
macros' west edge over the core's height. Its density on the placed DEF is
given below as cell area over row area less taps and end caps, in six windows
of equal height from the south, and with the cell area raised by 8%:

::

    Central column x 490.36 to 896.34 um, windows of 189.04 um from the core's south edge
    window   y (um)                 rows um2     free um2    cells um2  density   with +8%
    1        19-208                    72871        71159        33782    47.5%      51.3%
    2        208-397                   72871        71175        35076    49.3%      53.2%
    3        397-586                   75935        74511        37371    50.2%      54.2%
    4        586-775                   75935        74511        36617    49.1%      53.1%
    5        775-964                   72871        71175        34560    48.6%      52.4%
    6        964-1153                  72871        71159        33374    46.9%      50.7%
    all      19-1153                  443355       433690       210781    48.6%      52.5%

The placer's target density is 0.50. Window 3, where the column opens into
the middle channel, is the densest at 50.2%, and 54.2% with 8% more logic. On the routed layout the route stage's region
report gives 49.2% for the whole column and 48.8% for the middle channel,
after the clock tree and the repair added 1,576 cells.

5 Not run or unchecked
======================

The heat map is OpenROAD's usage, not that of the route stage's router, which
runs on the clock-tree database and alone finds the overflow. The gcells over
the macros show as full, since the SRAMs leave them little capacity. The units
of the gates rest on their connections to named registers, not on the
netlist's hierarchy, so a gate shared by two units counts for the one that it
feeds most. The density windows ignore the soft blockages, which lie outside
the column. The runs table lists 11 tracks of overflow for the sign-off runs,
but this rebuild of the same flow gives 12 before repair and 9 after it. No
timing, detailed routing or sign-off check was run beyond the stages above.
