.. ============================================================================
.. handoff_5.rst  Model arcs and pin table of release 1.3's ECO 2 builds
.. ============================================================================

========================================================================
Run handoff_5: timing models and pin table of the two ECO 2 builds
========================================================================

1 Run
=====

Run release_3 wrote the hand-off views of all eight builds of release 1.3
and compared them with the base's, but did not compare the ECO 2 builds'
timing models with their routed blocks or make their pin table. This run
made up for both on the release 1.3 routed builds of run release_3, from a
checkout of commit 497adf2. That commit holds the same design, flow,
constraint and sign-off files as commit 82371c8: only the phony
``eco-drivers`` target, its script and the tool notes differ, and none of
them is an input of a layout stage or of the hand-off.

Before any command ran, every content stamp of each ECO 2 build's chain was
recomputed without being written, from the SRAM views and the patched
sources through synthesis, the ECO 2 difference, the ECO 2 stage, the GDS
and timing to the hand-off. All of them equal the stored stamps, and so do
those of the base's chain. The make still redid five steps whose inputs are
newer by date only: the SRAM LEF copies, the ECO 2 dont-use list, the
difference's cell list, its register names and the function nets. Each of
them was run into a scratch folder first and gave the stored file byte for
byte, so the ECO 2 stage's stamp stayed as it was and no layout stage ran.
No routed database, GDS or stamp of either build changed in this run.

The commands ran one after another at four threads (``THREADS=4``, as
the hand-off's views are made). Their wall times and results are listed in the
following table.

==================================================== ======== ======== ============================
Command                                              Base     Final    Result
                                                     ECO 2    ECO 2
==================================================== ======== ======== ============================
``make REVISION=... handoff``                        6.3 s    7.6 s    up to date, no view written
``make REVISION=... compare-views``, against base    3.5 s    3.7 s    6 passed, 0 failed
``make REVISION=... compare-views-faults``           8.9 s    9.6 s    both faults found
``make REVISION=... model-arcs``                     5.1 s    5.8 s    3 corners compared, exit 0
``make REVISION=... pin-table``, scratch output      1.0 s    1.0 s    the committed table
``make REVISION=... pin-table-faults``               0.2 s    0.2 s    fault found
==================================================== ======== ======== ============================

``make handoff`` wrote no view, since the hand-off stamp of each build
equals the one written when run release_3 made the views. The timing models
compared below are therefore those views of run release_3, made from the
routed databases that it signed off. The base's views were up to date as
well and were not made again.

2 Comparison
============

The views were compared with ``VIEWS_A=build/xpic/handoff`` and
``VIEWS_B=build/xpic_eco2/handoff`` or ``build/xpic_final_eco2/handoff``.
Both comparisons passed 6 of 6 items. The final ECO 2 build gave the
following lines::

    PASS outline: xpic: CLASS BLOCK, FOREIGN xpic 0 0, ORIGIN absent in both, SIZE 2333.12 BY 1164.16, SYMMETRY absent in both, SITE absent in both
    PASS pins: 180 pins with the same direction, use, layers and shapes (178 signal pins)
    INFO antenna: antenna figures differ on 148 pins, not compared
    PASS supply pins: vccd1 1 port, 18 shapes on met5; vssd1 1 port, 21 shapes on met5
    PASS obstructions: the same on li1, met1, met2, met3, met4, nwell, pwell
    PASS gds die: top cell xpic, bounding box (0 0 2333.12 1164.16), 1 outline shape on 235/4
    PASS gds pins: 217 pin shapes and 180 labels the same
    6 passed, 0 failed

The base ECO 2 build gave the same lines, with antenna figures differing on
0 pins. ``compare-views-faults`` found the planted moved pin
(``FAIL pins: llr_data[0]: ...``) and the wider die (``FAIL gds die: top
cell bounding box (0 0 2333.12 1164.16) against (0 0 2333.58 1164.16)
...``) on both builds.

The sizes of the main views are listed in the following table, in bytes.

========================= ============ ============ ============
View                      Base         Base ECO 2   Final ECO 2
========================= ============ ============ ============
``xpic.gds``              89,877,728   92,368,310   95,560,746
``xpic.lef``              67,144       67,144       70,608
``xpic.v``                11,698,848   11,846,353   12,327,985
``xpic_nom.spef``         80,101,567   85,344,287   90,554,060
``xpic_ss_100C_1v60.lib`` 391,711      391,819      395,708
========================= ============ ============ ============

3 Model arcs
============

``make model-arcs`` timed the routed block and read the model back at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 for each build, and both builds
passed. The differences, model less block, are summarized in the following
table, in ns.

======================== ============================ ===============================
Arcs                     Base ECO 2                   Final ECO 2
======================== ============================ ===============================
Setup and hold           0 to +0.002 at ss, within    -0.001 to +0.007 at ss,
                         0.001 at tt and ff           up to +0.027 at tt and
                                                      +0.016 at ff
Clock to output,         0 to +0.002                  -0.007 to +0.004
without derates, ss
Clock to output,         within 0.001                 within 0.001
without derates, tt
and ff
Latest LLR output,       -0.245 to -0.222             -0.273 to -0.263
model less derated
block, ss
======================== ============================ ===============================

The setup, hold and clock-to-output bounds lie within those that run
handoff_4 gave the release 1.2 spare and ECO 2 builds, and the final ECO 2
build reaches the same extremes. Its setup and hold arcs go beyond the
released final revision's, which stay within 0.003 ns but for the hold of
``reg_addr`` (up to +0.025 at tt, section 6 of the hand-off description).
The five setup and hold arcs more than 0.005 ns from the block are listed in
the following table, from the comparison's ``detail.txt``. Each is longer in
the model than in the block, which is the safe side for the chip.

============ ================ ===== =============
Corner       Port             Arc   Model - block
============ ================ ===== =============
ss_100C_1v60 ``reg_addr[6]``  hold  +0.0069
tt_025C_1v80 ``reg_wdata[0]`` setup +0.0273
tt_025C_1v80 ``reg_addr[6]``  hold  +0.0250
tt_025C_1v80 ``reg_addr[3]``  hold  +0.0171
ff_n40C_1v95 ``reg_wdata[0]`` hold  +0.0162
============ ================ ===== =============

The following lines are from the final ECO 2 build's table at
ss_100C_1v60::

    ======================== =========== ====== ====== ================ ================= =========================
    Ports                    Arc         Model  Block  Model - block    Block, no derates Model - block, no derates
    ======================== =========== ====== ====== ================ ================= =========================
    ``llr_data`` (32)        output, max 5.524  5.797  -0.273 to -0.263 5.521             +0.003 to +0.004
    ``llr_data`` (32)        output, min 5.226  4.969  +0.255 to +0.261 5.231             -0.007 to -0.004
    ``reg_addr`` (8)         setup       -0.380 -0.379 -0.001 to +0.003 -0.476            +0.090 to +0.096
    ``reg_addr`` (8)         hold        0.924  0.917  -0.001 to +0.007 0.825             +0.092 to +0.099
    ``reg_wdata`` (22 of 32) setup       -0.047 -0.046 -0.001 to +0.000 -0.159            +0.090 to +0.112
    ``reg_wdata`` (22 of 32) hold        0.908  0.908  +0.000 to +0.001 0.815             +0.093 to +0.114

and the following from the base ECO 2 build's::

    ``llr_data`` (32)        output, max 4.929  5.174  -0.245 to -0.222 4.928             +0.001
    ``llr_data`` (32)        output, min 4.276  4.062  +0.214 to +0.232 4.276             +0.000
    ``reg_wdata`` (14 of 32) setup       0.177  0.177  +0.000           0.112             +0.054 to +0.065
    ``reg_wdata`` (14 of 32) hold        0.319  0.319  +0.000 to +0.002 0.265             +0.054 to +0.065
    ``reg_rdata`` (32)       output, max 2.348  2.463  -0.116 to -0.092 2.346             +0.001 to +0.002

4 Pin table
===========

``make REVISION=... pin-table`` was given ``PIN_TABLE`` in a scratch folder,
so that the committed table was not written. On both builds it passed the
pin order (west 46, north 77, east 35, south 20 pins in the order of
``flow/pin_order.tcl``) and the supply pins (13 straps, each fed at both
ends where the build's sign-off configuration takes its sources), and the
table equals ``doc/handoff_pins.rst`` byte for byte, which was left as it
is. The generator writes its output file's name into the banner, and a scratch
file of another name differed from the committed one in that line only, so
the scratch file was given the committed file's name.
``pin-table-faults`` gave the following line on both builds and wrote no
table::

    FAIL east: position 17 holds llr_valid, the order gives llr_last

5 Not run
=========

The timing models were not written again, as their inputs had not changed
since run release_3. The SRAM figures of the ECO 2 builds were not made,
since ``sram-figures`` needs each build's own whole sign-off report in
``build/signoff/``, and no sign-off was run here. The arcs of the other six
builds were not timed again.
