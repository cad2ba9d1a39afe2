.. ============================================================================
.. handoff.rst  Views of the routed xpic for chip integration
.. ============================================================================

===========================
Agapanthus-XPIC hand-off
===========================

1 Views
=======

The routed xpic block is handed to chip integration as the layout, an
abstract, timing models at three corners, the routed netlist, its parasitics
and the constraints by mode. ``make handoff`` builds them into
``build/xpic/handoff/`` from the final database of the routing stage, its GDS
and the flow's extraction, so it runs after ``make gds timing``. Each revision
gets its views from its own routed database in the same way. The views are
listed in the following table.

========================= ================================ ====================
File                      View                             Corner
========================= ================================ ====================
``xpic.gds``              layout, top cell ``xpic``        all
``xpic.lef``              abstract                         all
``xpic_ss_100C_1v60.lib`` timing model                     ss, 1.60 V, 100 C,
                                                           maximum RC
``xpic_tt_025C_1v80.lib`` timing model                     tt, 1.80 V, 25 C,
                                                           nominal RC
``xpic_ff_n40C_1v95.lib`` timing model                     ff, 1.95 V, -40 C,
                                                           minimum RC
``xpic.v``                routed netlist                   all
``xpic_power.v``          routed netlist with supply pins  all
``xpic_max.spef``         parasitics, maximum RC           ss
``xpic_nom.spef``         parasitics, nominal RC           tt
``xpic_min.spef``         parasitics, minimum RC           ff
``xpic_func.sdc``         functional mode constraints      all
``xpic_shift.sdc``        scan shift mode constraints      all
========================= ================================ ====================

The figures in this document come from ``make handoff`` on the routed
database of run freeze_1 after its rebuild, whose own timing gives +0.412 ns
of setup slack at ss and +0.084 ns of hold slack at ff. The models were read
back in OpenSTA 3.1.0.

2 Layout and abstract
=====================

The abstract is 2333.12 um by 1164.16 um, exactly the die. It holds 178
signal pins and two supply pins. Each signal pin is a 2 um stub at the die
edge, on met3 at the west and east edges and on met2 at the north and south
edges, in the order that ``flow/pin_order.tcl`` gives. The supply pins are the
block's met5 straps, 3.2 um wide, which span the whole width (six of
``vccd1`` and seven of ``vssd1``, each net at a 180 um pitch). The chip grid
feeds them at both ends, as the integration rules state.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, so
nwell, pwell, li1 and met1 to met4 are blocked over the whole die. The met5
obstruction is then removed, because the block's only met5 shapes are the
supply straps, which stand in the abstract as pins. Every connected signal
pin carries its antenna areas.

The GDS is the routed layout with one change. The layout stream puts each
pin shape on the pin datatype (16) only, where the kit's decks and a chip
router do not see metal, and the chip's wires could then stop short of the
pins. Every pin shape of the top cell is therefore copied to the drawing
datatype (20) of its layer by ``flow/handoff_gds.py``: 97 on met2, 81 on met3
and 39 on met5.

3 Timing models
===============

Each model is written by ``write_timing_model`` in a session of its own,
with only its corner's cell library and parasitics loaded, because with
several corners loaded every model would take the slow corner's
clock-to-output times. The sessions read a copy of the functional constraints
without their ``set_driving_cell`` line, which the build writes to
``build/xpic/model_sdc/``. The driving cell at ``core_clk`` would otherwise
enter every arc; at ss it adds 0.12 ns to the mean clock arrival at the
registers (3.39 ns against 3.28 ns).

The arcs of each port group are listed in the following table. Every setup,
hold and clock-to-output arc includes the block's own clock tree, which the
models also give as minimum and maximum clock tree paths on ``core_clk`` and
``reg_clk``. The chip must therefore time the models with propagated clocks.

=============================================== =========== ====================
Ports                                           Clock       Arcs
=============================================== =========== ====================
``rx_*``, ``llr_ready``                         core_clk    setup, hold
``llr_data``, ``llr_valid``, ``llr_last``       core_clk    clock to output
``reg_req``, ``reg_write``, ``reg_addr``,       reg_clk     setup, hold
``reg_wdata``
``reg_ack``, ``reg_rdata``                      reg_clk     clock to output
``core_rst_n``, ``reg_rst_n``                   own clock   setup
``scan_in``, ``scan_out``                       chain's     setup and hold, or
                                                clock       clock to output
``core_clk``, ``reg_clk``                       own clock   minimum period,
                                                            pulse width, clock
                                                            tree path
``scan_en``, ``test_mode``                      none        none
=============================================== =========== ====================

The functional constraints hold ``scan_en`` and ``test_mode`` at 0, so these
two pins have no arcs. Bits 13 to 15 and 17 to 31 of ``reg_wdata`` have no
load in the routed netlist and no arcs either. The minimum period of a clock
is its period less the block's worst setup slack under its own constraints,
with uncertainty and derates. For ``core_clk`` it is 12.388 ns at ss,
6.355 ns at tt and 4.015 ns at ff.

The models' clock-to-output arcs hold the corner's delays without the
constraints' 5% derates, and their setup and hold arcs include them; clock
uncertainty is left to the chip's constraints (run handoff_1). They were
compared with the block's own port timing in the following table. The models
were timed with propagated clocks, the specification's uncertainties and port
delays counted from the block's mean clock arrival; the block was timed with
the model's copy of the constraints. Slacks are in ns.

=============================== ========== ========== ========== ==========
Ports                           Setup, ss  Setup, ss  Hold, ff   Hold, ff
                                block      model      block      model
=============================== ========== ========== ========== ==========
``rx_*``                        4.361      4.525      0.168      0.228
``llr_ready``                   3.160      3.323      0.277      0.338
register port inputs            11.111     11.149     0.074      0.085
``llr_data``, ``llr_valid``,    4.684      5.015      0.190      0.256
``llr_last``
register port outputs           10.625     10.702     0.255      0.287
=============================== ========== ========== ========== ==========

The models read more slack than the block's own check, by up to a tenth of
the clock tree latency (0.33 ns at ss), because that check derates the
block's clock tree both to the port register and to the port budget's
reference register. With a 5% derate on the model's cell delays, the ss setup
slack of the LLR outputs is 4.772 ns.

4 SRAM timing
=============

The six SRAM macros have a typical-corner Liberty view only. Every model uses
that view at its own corner, with the 10% derate of the block's constraints,
so the timing of the paths into and out of the macros is an estimate at every
corner, and so is each model's minimum period of ``core_clk`` wherever such a
path sets it. No port arc passes through a macro. At ss no macro pin was found
among the endpoints of the input paths or the startpoints of the output
paths.

5 Netlists and parasitics
=========================

``xpic.v`` is the routed netlist that the routing stage writes, with fill,
tap and antenna diode cells. ``xpic_power.v`` is the same netlist with the
``vccd1`` and ``vssd1`` connections of every cell and macro. The parasitics
name the nets of these netlists. The maximum and minimum RC files are copies
of the flow's extraction for its slow and fast corners. The nominal RC file is
extracted for the hand-off from the same database with the kit's nominal
rules. Each uses the kit's OpenRCX rules fitted to the field solver.

6 Constraints
=============

``xpic_func.sdc`` and ``xpic_shift.sdc`` are written by ``write_sdc`` from
the block's constraints by mode, with the routed database and ss parasitics
loaded. Every sourced procedure is resolved, so the files stand alone. Each port budget
names as its reference pin the register nearest the mean clock arrival at
ss. Read back on the routed database they give the flow's slacks to within
2 ps (functional mode: +0.412 ns setup and +0.355 ns hold at ss, +0.086 ns
hold at ff).

5 Two revisions
===============

Each revision's views are built from its own routed database:
``make handoff`` writes the base's into ``build/xpic/handoff/`` and
``make REVISION=final handoff`` the final revision's into
``build/xpic_final/handoff/``, with the same file names. The script
``tests/handoff/compare_views.py`` compares two view folders: the abstract's
outline, every pin's name, direction, use, layer, shape and place, the supply
pins and obstructions, and the GDS top cell's die and pin shapes. It fails on
a moved pin and on a wider die (``make compare-views-faults``, planted by
``tests/cases/handoff_moved_pin.py`` and ``tests/cases/handoff_wide_die.py``).
On the base against the final revision it gave the following lines
(run handoff_1)::

    PASS outline: xpic: CLASS BLOCK, FOREIGN xpic 0 0, SIZE 2333.12 BY 1164.16
    PASS pins: 180 pins with the same direction, use, layers and shapes (178 signal pins)
    INFO antenna: antenna figures differ on 148 pins, not compared
    PASS supply pins: vccd1 1 port, 18 shapes on met5; vssd1 1 port, 21 shapes on met5
    PASS gds die: top cell xpic, bounding box (0 0 2333.12 1164.16), 1 outline shape on 235/4
    6 passed, 0 failed

``make model-arcs`` reads each corner's timing model back and compares its
port arcs with the routed block's own timing at the same corner
(``tests/handoff/model_arcs.tcl``, ``tests/handoff/compare_arcs.py``). On the
base the setup and hold arcs equal the block's within 2 ps at every corner,
and the clock-to-output arcs are 0.22 to 0.24 ns below the derated block at
ss (within 2 ps of the block without derates). The comparison was not run on
the final revision's models.
