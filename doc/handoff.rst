.. ============================================================================
.. handoff.rst  Views of both xpic revisions for chip integration
.. ============================================================================

===========================
Agapanthus-XPIC hand-off
===========================

1 Views
=======

The xpic block is handed to chip integration in two revisions, the base and
the final revision with pilot-aided phase tracking. Both have one outline and
one pin placement. Each revision's views are built from its own routed
database, its GDS and the flow's extraction, so they are made after ``make gds
timing`` of that revision. ``make handoff`` writes the base's views into
``build/xpic/handoff/`` and ``make REVISION=final handoff`` the final
revision's into ``build/xpic_final/handoff/``. The two folders hold the same
file names, which are listed in the following table.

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

The figures in this document come from run handoff_2 on commit c512145, which
built both revisions' views, compared each timing model with its routed block
and the two revisions' views with each other, and made the pin table and the
SRAM figures. The base's views were made from its routed database of the
frozen outline (runs freeze_1 to signoff_4), the final revision's from its
routed database after the slew repair (run final_sign_2). The size of every
file of each revision is listed in the record of run handoff_2.

Release 2.0 makes three builds in the same outline, each laid out from its
RTL: the base and the final revision with ECO 1, ECO 2 and the reader on the
codeword macros' port 1, and the low-power build (``REVISION=final_lp``).
``make REVISION=... handoff`` writes each build's views, with the same file
names, into its own build folder (for example ``build/xpic_final_lp/handoff/``).
The outline, pins, supply pins, obstructions and the GDS's die and pin shapes
of every build compare equal to the base's, and every build gives the pin
table of section 3 byte for byte (run release_4). Their antenna figures
follow each build's routing. The builds read revisions 0x71 (base) and 0x72
(final revision and ``final_lp``) in ``ID``. Their timing models agree with
their routed blocks (run release_4): every setup and hold arc lies within
-0.007 to +0.091 ns of the block on the base, -0.001 to +0.024 ns on the
final revision and -0.001 to +0.001 ns on ``final_lp``, and every output arc
within 0.006 ns of the block without derates. The builds of releases 1.1 to
1.3 are described in their releases' records. Sections 5 to 7.2 give the
two revisions' figures of release 1.0, and section 7.3 release 2.0's power.

2 Layout and abstract
=====================

Both revisions' abstracts are 2333.12 um by 1164.16 um, exactly the die, and
hold 178 signal pins and two supply pins. Each signal pin is a 2 um stub at
the die edge, on met3 at the west and east edges and on met2 at the north and
south edges (section 3).

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, so
nwell, pwell, li1 and met1 to met4 are blocked over the whole die. The met5
obstruction is then removed, because the block's only met5 shapes are the
supply straps, which stand in the abstract as pins. Every connected signal pin
carries its antenna areas, which follow each revision's routing.

The GDS is the routed layout's stream, the file that sign-off's DRC and LVS
read, copied unchanged. The DEF gives each pin shape on the pin datatype (16)
only, where a chip router does not see metal, and the chip's wires could then
stop short of the pins. The stream (``flow/gds.py``) therefore draws every pin
shape of the top cell on the drawing datatype (20) of its layer as well: 97
shapes on met2, 81 on met3 and 39 on met5 in each revision (run ci_2).

3 Pin order
===========

The floorplan stage places every signal pin in the order that
``flow/pin_order.tcl`` gives for its edge, at a pitch of 8 met3 tracks on the
west and east edges and 10 met2 tracks on the north and south edges. The
samples enter on the west edge, the LLR words and the decoder handshake leave
on the east edge, the register port sits on the north edge and the scan and
test pins on the south edge.

The pin table below is generated by ``flow/pin_table.py`` with ``make
pin-table`` from the hand-off abstract. The generator sorts each edge's pins
along the edge and fails, writing no table, when that order differs from the
lists of ``flow/pin_order.tcl``, when a pin lies on no edge or on two, or when
the supply straps' end shapes are not exactly where the sign-off configuration
takes its supply sources. Both revisions' abstracts give the same table, byte
for byte (run handoff_2). ``make pin-table-faults`` swaps the shapes of
``llr_last`` and ``llr_valid`` in a copy of the abstract
(``tests/cases/handoff_swapped_pins.py``), and the generator then fails with
the following line and writes no table (run handoff_2)::

    FAIL east: position 17 holds llr_valid, the order gives llr_last

.. include:: handoff_pins.rst

4 Supply pins
=============

The block's supplies are its met5 straps, 3.2 um wide, six of ``vccd1`` and
seven of ``vssd1``, each net at a 180 um pitch. Every strap spans the whole
width of the die and ends in a 1.6 um pin shape at the west and at the east
edge (section 3). The chip grid must feed each strap at both of these shapes
(Agapanthus-XPIC integration, section 1). Sign-off computes the static IR drop
with ideal sources at the inner edges of the same shapes, 26 points in all, so
the chip grid's own drop to these points adds to the block's figure (section
7.3).

5 Timing models
===============

Each model is written by ``write_timing_model`` in a session of its own, with
only its corner's cell library and parasitics loaded, because with several
corners loaded every model would take the slow corner's clock-to-output times.
The corners are listed in the following table.

================ ========== ======= ====================== =================
Corner           Supply     Temp.   Parasitics             SRAM view
================ ========== ======= ====================== =================
``ss_100C_1v60`` 1.60 V     100 C   maximum RC, the flow's typical, derated
``tt_025C_1v80`` 1.80 V     25 C    nominal RC, hand-off   typical, derated
``ff_n40C_1v95`` 1.95 V     -40 C   minimum RC, the flow's typical, derated
================ ========== ======= ====================== =================

The sessions read a copy of the functional constraints without their
``set_driving_cell`` line, which the build writes to ``model_sdc/`` in the
revision's build folder, because the driving cell at ``core_clk`` would
otherwise enter every arc. The model writer leaves out path exceptions given
with ``-through`` or ``-to``, here the bounded delays between ``core_clk`` and
``reg_clk``, and warns that a model may then be tighter than the block.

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
two pins have no arcs. The write-data bits that no register field takes have
no load in the routed netlist and no arcs either, 18 bits of ``reg_wdata`` in
the base and 10 in the final revision (the annex tables count the timed bits).
Clock uncertainty is left to the chip's constraints.

6 Model arcs against the block
==============================

``make model-arcs`` reads each corner's model back and compares its port arcs
with the routed block's own timing at the same corner
(``tests/handoff/model_arcs.tcl``, ``tests/handoff/compare_arcs.py``). The
block is timed with its functional constraints less the port budgets and the
clock uncertainty, with the port delays at zero, and the model is timed in a
top of its own with the block's port slews and loads and propagated clocks.
Setup and hold are the times by which the data at an input must lead and trail
the clock edge at its port, and the output figures are the latest and earliest
arrival at an output after that edge. The figures of both revisions at every
corner are listed in the annex, and the differences are summarized in the
following table (run handoff_2, ns).

===================== ======================= ==========================
Arcs                  Base                    Final revision
===================== ======================= ==========================
Setup and hold,       within 0.002 at every   within 0.003 at every
model less block      corner                  corner, except the hold of
                                              ``reg_addr``: up to +0.007
                                              at ss and +0.025 at tt
Clock to output,      within 0.002            latest up to +0.004 and
model less block                              earliest down to -0.007
without derates, ss                           (LLR outputs)
Clock to output,      within 0.001            within 0.002
model less block
without derates, tt
and ff
Latest LLR output,    -0.244 to -0.220        -0.271 to -0.262
model less derated
block, ss
===================== ======================= ==========================

The setup and hold arcs hold the constraints' 5% derates, and the
clock-to-output arcs hold the corner's delays without them, so the model's
latest LLR output at ss lies 5% under the derated block's. The chip applies
its own derates to the model's arcs. Every difference of more than 0.002 ns,
of a setup or hold arc from the block or of a clock-to-output arc from the
block without derates, lies on the safe side for the chip: a longer setup or
hold, an earlier earliest or a later latest output. The final revision's
``reg_addr[6]`` hold of +0.025 ns at tt was not traced further.

7 SRAM models
=============

The six SRAM macros, two 256x32 deskew buffers (``u_deskew``) and four 512x32
codeword-store macros (``u_packer``), have a typical Liberty view only (tt,
1.80 V, 25 C). Every corner, in the flow, in sign-off and in each timing
model, uses that view with the derate that the constraints give the macros'
cell delays, 0.90 early and 1.10 late, twice the cells' 5%. The setup and hold
times of the view (0.103 ns and -0.056 ns at every slew) are not derated.
Every figure of this section therefore rests on the typical view and is an
estimate.

The macros read on the falling edge of ``core_clk``, and the user registers
the data at the next rising edge, so the paths out of the macros have half a
period. No path runs between a port of the block and a macro, so no port arc
of the timing models passes through one. At tt and ff the block's worst setup
slack lies on such a read path out of a codeword-store macro, in both
revisions.

``make sram-figures`` (``tests/handoff/sram_figures.tcl``,
``tests/handoff/sram_figures.py``) times the routed block one corner a
session, in the functional mode with the project's constraints and the flow's
extraction, and takes the SRAM power and the IR drop from the revision's last
whole sign-off report, which must name the same routed DEF. Its worst slacks
equal the flow's own timing within 2 ps at ss and ff. For the base it read the
report of run signoff_2, whose routed DEF is that of runs signoff_3 and
signoff_4 and of the base's views, and run signoff_4 records the same power
and IR drop. For the final revision it read the report of run final_sign_2.

7.1 Slacks at the macros
------------------------

The worst slacks of the paths into and out of each macro are listed in the
following tables, setup at ss and hold at ff, in ns (run handoff_2,
estimates). The base's are:

=============================== ============== ========== ============ ========= ===========
Macro                           Role           Setup into Setup out of Hold into Hold out of
=============================== ============== ========== ============ ========= ===========
``u_deskew.u_buf_h.u_macro``    deskew buffer  +7.179     +4.280       +0.211    +6.731
``u_deskew.u_buf_v.u_macro``    deskew buffer  +6.729     +4.774       +0.258    +6.684
``u_packer.u_half0_hi.u_macro`` codeword store +4.824     +3.125       +0.284    +6.927
``u_packer.u_half0_lo.u_macro`` codeword store +4.641     +2.511       +0.272    +7.143
``u_packer.u_half1_hi.u_macro`` codeword store +4.910     +3.719       +0.186    +6.819
``u_packer.u_half1_lo.u_macro`` codeword store +5.040     +2.834       +0.266    +7.035
=============================== ============== ========== ============ ========= ===========

The final revision's are:

=============================== ============== ========== ============ ========= ===========
Macro                           Role           Setup into Setup out of Hold into Hold out of
=============================== ============== ========== ============ ========= ===========
``u_deskew.u_buf_h.u_macro``    deskew buffer  +5.785     +4.543       +0.203    +6.661
``u_deskew.u_buf_v.u_macro``    deskew buffer  +6.389     +4.294       +0.184    +6.665
``u_packer.u_half0_hi.u_macro`` codeword store +4.133     +2.900       +0.225    +6.885
``u_packer.u_half0_lo.u_macro`` codeword store +4.188     +2.342       +0.263    +7.125
``u_packer.u_half1_hi.u_macro`` codeword store +4.422     +3.418       +0.234    +6.851
``u_packer.u_half1_lo.u_macro`` codeword store +4.378     +2.518       +0.287    +7.033
=============================== ============== ========== ============ ========= ===========

The worst path of each check is listed in the following table (run handoff_2,
estimates).

======== ================ ====== ========================================= ====================================================
Revision Check            Slack  From                                      To
======== ================ ====== ========================================= ====================================================
base     Setup into, ss   +4.641 ``u_packer.acc_count[4]$_DFF_PP0_/Q``     ``u_packer.u_half0_lo.u_macro/addr0[2]``
base     Setup out of, ss +2.511 ``u_packer.u_half0_lo.u_macro/dout0[13]`` ``u_llr_out.g_entry[1].data[13]$_DFF_P_/D``
base     Hold into, ff    +0.186 ``u_packer.acc[30]$_DFF_PP0_/Q``          ``u_packer.u_half1_hi.u_macro/din0[30]``
base     Hold out of, ff  +6.684 ``u_deskew.u_buf_v.u_macro/dout0[8]``     ``u_deskew.g_queue[1].g_slot[1].word[8]$_DFF_P_/D``
final    Setup into, ss   +4.133 ``u_llr_out.read_half$_DFFE_PP0P_/Q``     ``u_packer.u_half0_hi.u_macro/csb0``
final    Setup out of, ss +2.342 ``u_packer.u_half0_lo.u_macro/dout0[26]`` ``u_llr_out.g_entry[0].data[26]$_DFF_P_/D``
final    Hold into, ff    +0.184 ``v_i[7]$_DFFE_PP_/Q``                    ``u_deskew.u_buf_v.u_macro/din0[17]``
final    Hold out of, ff  +6.661 ``u_deskew.u_buf_h.u_macro/dout0[16]``    ``u_deskew.g_queue[0].g_slot[0].word[16]$_DFF_P_/D``
======== ================ ====== ========================================= ====================================================

The read paths out of the macros have the least setup slack at ss, because
they have half a period. The worst codeword-store read would reach zero slack
at a clock-to-output of 2.966 ns (6.5 times its derated 0.455 ns) in the base
and 2.808 ns (6.0 times its derated 0.466 ns) in the final revision, while the
block's own LLR clock-to-output arcs grow by a factor of more than 1.8 from tt
to ss (annex). The hold into the macros at ff has the least margin of all: a
fast view would break it with a hold time more than 0.18 ns above the typical
view's -0.056 ns.

7.2 Read times
--------------

The read time of each macro kind, from the falling clock edge at ``clk0`` to
``dout0``, as every timing model and the flow take it with the constraints'
derate, is listed in the following tables in ns (run handoff_2, estimates).
The late figure runs over the read data bits that logic takes, and the early
figure is the least. The deskew buffers store 21 of their 32 bits. Because all
corners use one view, the corners differ only through the clock's slew and the
read data's load. The base's are:

============== ================================= ============ ============== ============ ==========
Role           Macro                             Corner       Late           Early, least Bits timed
============== ================================= ============ ============== ============ ==========
codeword store sky130_sram_2kbyte_1rw1r_32x512_8 ss_100C_1v60 0.433 to 0.506 0.355        128 of 128
codeword store sky130_sram_2kbyte_1rw1r_32x512_8 tt_025C_1v80 0.432 to 0.504 0.354        128 of 128
codeword store sky130_sram_2kbyte_1rw1r_32x512_8 ff_n40C_1v95 0.431 to 0.503 0.354        128 of 128
deskew buffer  sky130_sram_1kbyte_1rw1r_32x256_8 ss_100C_1v60 0.395 to 0.456 0.324        42 of 64
deskew buffer  sky130_sram_1kbyte_1rw1r_32x256_8 tt_025C_1v80 0.394 to 0.450 0.323        42 of 64
deskew buffer  sky130_sram_1kbyte_1rw1r_32x256_8 ff_n40C_1v95 0.392 to 0.442 0.322        42 of 64
============== ================================= ============ ============== ============ ==========

The final revision's are:

============== ================================= ============ ============== ============ ==========
Role           Macro                             Corner       Late           Early, least Bits timed
============== ================================= ============ ============== ============ ==========
codeword store sky130_sram_2kbyte_1rw1r_32x512_8 ss_100C_1v60 0.434 to 0.515 0.356        128 of 128
codeword store sky130_sram_2kbyte_1rw1r_32x512_8 tt_025C_1v80 0.433 to 0.513 0.355        128 of 128
codeword store sky130_sram_2kbyte_1rw1r_32x512_8 ff_n40C_1v95 0.433 to 0.511 0.355        128 of 128
deskew buffer  sky130_sram_1kbyte_1rw1r_32x256_8 ss_100C_1v60 0.386 to 0.455 0.316        42 of 64
deskew buffer  sky130_sram_1kbyte_1rw1r_32x256_8 tt_025C_1v80 0.384 to 0.450 0.315        42 of 64
deskew buffer  sky130_sram_1kbyte_1rw1r_32x256_8 ff_n40C_1v95 0.384 to 0.443 0.315        42 of 64
============== ================================= ============ ============== ============ ==========

7.3 Power and IR drop
---------------------

Sign-off computes the power of the workload at ss with the macros' typical
Liberty power and adds 5 mW for each macro, the specification's figure for the
IR analysis. The macros' share is listed in the following tables in mW
(estimates). The base's, from run reader_signoff_1, is:

=============================== ================= ==================
Macro                           Liberty, workload Added for analysis
=============================== ================= ==================
``u_deskew.u_buf_h.u_macro``    1.512             5.000
``u_deskew.u_buf_v.u_macro``    1.513             5.000
``u_packer.u_half0_hi.u_macro`` 4.338             5.000
``u_packer.u_half0_lo.u_macro`` 4.342             5.000
``u_packer.u_half1_hi.u_macro`` 4.339             5.000
``u_packer.u_half1_lo.u_macro`` 4.341             5.000
all six                         20.385            30.000
=============================== ================= ==================

The final revision's, from the same run, is:

=============================== ================= ==================
Macro                           Liberty, workload Added for analysis
=============================== ================= ==================
``u_deskew.u_buf_h.u_macro``    1.516             5.000
``u_deskew.u_buf_v.u_macro``    1.518             5.000
``u_packer.u_half0_hi.u_macro`` 4.338             5.000
``u_packer.u_half0_lo.u_macro`` 4.342             5.000
``u_packer.u_half1_hi.u_macro`` 4.338             5.000
``u_packer.u_half1_lo.u_macro`` 4.343             5.000
all six                         20.394            30.000
=============================== ================= ==================

The codeword macros' read ports are clocked in every cycle. The macros take
50.4 mW of the base's 96.9 mW and 50.4 mW of the final
revision's 97.6 mW. The static IR drop of the same run, with ideal sources at
the strap ends (section 4), is listed in the following tables (estimates). The
base's is:

========= ======= ======== ==== ================================================= ======
Rail      Drop, % Limit, % mV   Worst at                                          Status
========= ======= ======== ==== ================================================= ======
``vccd1`` 1.140   3        18.2 ``u_packer.u_half0_lo.u_macro`` (1237.89, 945.01) pass
``vssd1`` 0.730   3        11.6 ``FILLER_237_2057`` (957.72, 666.4)               pass
========= ======= ======== ==== ================================================= ======

The final revision's is:

========= ======= ======== ==== ================================================= ======
Rail      Drop, % Limit, % mV   Worst at                                          Status
========= ======= ======== ==== ================================================= ======
``vccd1`` 1.150   3        18.3 ``u_packer.u_half0_lo.u_macro`` (1237.89, 945.01) pass
``vssd1`` 0.710   3        11.3 ``clkbuf_2_2__f__00402_`` (916.32, 568.48)        pass
========= ======= ======== ==== ================================================= ======

The worst ``vccd1`` drop of both revisions lies at a codeword-store macro,
whose current in the analysis is mostly the 5 mW taken for each macro.

The low-power build ``final_lp`` gates each SRAM clock pin on its port's
select (specification, section 14.2), so its macros' Liberty power is that
of their access cycles. Its share, from run reader_signoff_1, is listed in
the following table in mW (estimates on the macros' typical-only model).

=============================== ================= ==================
Macro                           Liberty, workload Added for analysis
=============================== ================= ==================
``u_deskew.u_buf_h.u_macro``    0.988             5.000
``u_deskew.u_buf_v.u_macro``    0.991             5.000
``u_packer.u_half0_hi.u_macro`` 0.898             5.000
``u_packer.u_half0_lo.u_macro`` 0.902             5.000
``u_packer.u_half1_hi.u_macro`` 0.899             5.000
``u_packer.u_half1_lo.u_macro`` 0.903             5.000
all six                         5.581             30.000
=============================== ================= ==================

The macros take 35.6 mW of the build's 81.0 mW, against 50.4 mW of the final
revision's 97.6 mW, whose read ports are clocked in every cycle. Its
worst static IR drop is 0.87% (run reader_signoff_1).

7.4 With characterized views
----------------------------

Characterized slow and fast views of the two macros would turn the figures of
this section from estimates into figures of the views, as listed in the
following table.

============================================= =================================
Figure                                        Exact with
============================================= =================================
Setup slack into and out of the macros, ss    slow view
Read times at ss                              slow view
Hold slack into and out of the macros, ff     fast view
Read times at ff                              fast view
Block's worst setup slack at ff (a read path) fast view
Block's worst setup slack at tt (a read path) the typical view without the
                                              derate
Read times at tt                              the typical view without the
                                              derate
SRAM power of the workload at ss              slow view with power data, for
                                              the Liberty share only
Static IR drop                                slow view with power data, and
                                              the macros' own power in place
                                              of the 5 mW taken for each
============================================= =================================

The 5 mW taken for each macro is the specification's figure for the IR
analysis, so the IR drop stays an estimate until the macros' power at ss is
characterized.

8 Netlists and parasitics
=========================

``xpic.v`` is the routed netlist that the routing stage writes, with fill, tap
and antenna diode cells. ``xpic_power.v`` is the same netlist with the
``vccd1`` and ``vssd1`` connections of every cell and macro. The parasitics
name the nets of these netlists. The maximum and minimum RC files are copies
of the flow's extraction for its slow and fast corners. The nominal RC file is
extracted for the hand-off from the same database with the kit's nominal
rules. Each uses the kit's OpenRCX rules fitted to the field solver.

9 Constraints
=============

``xpic_func.sdc`` and ``xpic_shift.sdc`` are written by ``write_sdc`` from the
block's constraints by mode, with the routed database and ss parasitics
loaded. Every sourced procedure is resolved, so the files stand alone. Each
port budget names as its reference pin the register nearest the mean clock
arrival at ss, so the two revisions' files differ in those names.

10 Two revisions
================

``tests/handoff/compare_views.py`` compares two view folders: the abstract's
outline, every pin's name, direction, use, layer, shape and place, the supply
pins and obstructions, and the GDS top cell's die and pin shapes. It fails on
a moved pin and on a wider die (``make compare-views-faults``, planted by
``tests/cases/handoff_moved_pin.py`` and ``tests/cases/handoff_wide_die.py``).
On the base against the final revision it gave the following lines (run
handoff_2)::

    PASS outline: xpic: CLASS BLOCK, FOREIGN xpic 0 0, ORIGIN absent in both, SIZE 2333.12 BY 1164.16, SYMMETRY absent in both, SITE absent in both
    PASS pins: 180 pins with the same direction, use, layers and shapes (178 signal pins)
    INFO antenna: antenna figures differ on 148 pins, not compared
    PASS supply pins: vccd1 1 port, 18 shapes on met5; vssd1 1 port, 21 shapes on met5
    PASS obstructions: the same on li1, met1, met2, met3, met4, nwell, pwell
    PASS gds die: top cell xpic, bounding box (0 0 2333.12 1164.16), 1 outline shape on 235/4
    PASS gds pins: 217 pin shapes and 180 labels the same
    6 passed, 0 failed

Annex: model arc tables
=======================

The following tables are the output of ``make model-arcs`` and ``make
REVISION=final model-arcs`` (run handoff_2), in ns. Model is the timing model
read back, block the routed block with the constraints' derates, and the last
two columns the block without derates.

Base
----

.. ss_100C_1v60: build/xpic/model_arcs/model_ss_100C_1v60.txt against build/xpic/model_arcs/block_ss_100C_1v60.txt
.. Clock edge at the port, past the block's driving cell, late and early (ns): core_clk 0.0743 0.0673 (block), reg_clk 0.0595 0.0539 (block), core_clk 0.0708 0.0708 (block_no_derate), reg_clk 0.0567 0.0567 (block_no_derate)

The port arcs at ss_100C_1v60 are listed in the following table.

======================== =========== ====== ====== ================ ================= =========================
Ports                    Arc         Model  Block  Model - block    Block, no derates Model - block, no derates
======================== =========== ====== ====== ================ ================= =========================
``rx_h_frame``           setup       -1.216 -1.216 +0.000           -1.453            +0.238
``rx_h_frame``           hold        2.300  2.300  +0.000           2.079             +0.221
``rx_h_valid``           setup       -0.506 -0.506 +0.000           -0.763            +0.257
``rx_h_valid``           hold        2.386  2.386  +0.000           2.171             +0.215
``rx_v_frame``           setup       -0.965 -0.965 +0.000           -1.214            +0.249
``rx_v_frame``           hold        1.897  1.897  +0.000           1.655             +0.241
``rx_v_valid``           setup       0.077  0.077  +0.000           -0.222            +0.299
``rx_v_valid``           hold        2.347  2.347  +0.000           2.133             +0.214
``rx_h_i`` (10)          setup       -0.703 -0.703 +0.000           -0.964            +0.223 to +0.260
``rx_h_i`` (10)          hold        2.379  2.379  +0.000           2.162             +0.217 to +0.237
``rx_h_q`` (10)          setup       -1.505 -1.505 +0.000           -1.728            +0.220 to +0.223
``rx_h_q`` (10)          hold        2.304  2.304  +0.000           2.085             +0.219 to +0.221
``rx_v_i`` (10)          setup       -0.912 -0.912 +0.000           -1.164            +0.227 to +0.252
``rx_v_i`` (10)          hold        2.303  2.303  +0.000           2.083             +0.220 to +0.245
``rx_v_q`` (10)          setup       -0.884 -0.883 +0.000           -1.136            +0.223 to +0.253
``rx_v_q`` (10)          hold        2.255  2.255  +0.000           2.033             +0.223 to +0.246
``llr_ready``            setup       -0.022 -0.022 +0.000           -0.312            +0.290
``llr_ready``            hold        2.050  2.050  +0.000           1.822             +0.228
``llr_data`` (32)        output, max 4.905  5.149  -0.244 to -0.220 4.904             +0.001 to +0.002
``llr_data`` (32)        output, min 4.252  4.040  +0.212 to +0.231 4.253             +0.000
``llr_valid``            output, max 4.759  4.995  -0.236           4.758             +0.001
``llr_valid``            output, min 4.685  4.451  +0.234           4.685             +0.000
``llr_last``             output, max 4.488  4.712  -0.223           4.487             +0.001
``llr_last``             output, min 4.457  4.235  +0.222           4.457             +0.000
``reg_req``              setup       0.257  0.257  +0.000           0.200             +0.057
``reg_req``              hold        0.299  0.299  +0.000           0.243             +0.057
``reg_write``            setup       0.226  0.226  +0.000           0.159             +0.067
``reg_write``            hold        0.158  0.158  +0.000           0.090             +0.069
``reg_addr`` (8)         setup       0.200  0.200  +0.000           0.134             +0.064 to +0.066
``reg_addr`` (8)         hold        0.247  0.247  +0.000           0.183             +0.064 to +0.067
``reg_wdata`` (14 of 32) setup       0.177  0.177  +0.000           0.112             +0.054 to +0.065
``reg_wdata`` (14 of 32) hold        0.319  0.319  +0.000 to +0.002 0.265             +0.054 to +0.065
``reg_ack``              output, max 1.920  2.014  -0.094           1.918             +0.002
``reg_ack``              output, min 1.859  1.766  +0.093           1.859             +0.000
``reg_rdata`` (32)       output, max 2.315  2.429  -0.114 to -0.092 2.313             +0.001 to +0.002
``reg_rdata`` (32)       output, min 1.840  1.748  +0.092 to +0.107 1.840             +0.000
======================== =========== ====== ====== ================ ================= =========================

.. tt_025C_1v80: build/xpic/model_arcs/model_tt_025C_1v80.txt against build/xpic/model_arcs/block_tt_025C_1v80.txt
.. Clock edge at the port, past the block's driving cell, late and early (ns): core_clk 0.0424 0.0384 (block), reg_clk 0.0345 0.0312 (block), core_clk 0.0404 0.0404 (block_no_derate), reg_clk 0.0329 0.0329 (block_no_derate)

The port arcs at tt_025C_1v80 are listed in the following table.

======================== =========== ====== ====== ================ ================= =========================
Ports                    Arc         Model  Block  Model - block    Block, no derates Model - block, no derates
======================== =========== ====== ====== ================ ================= =========================
``rx_h_frame``           setup       -0.774 -0.774 +0.000           -0.903            +0.129
``rx_h_frame``           hold        1.274  1.274  +0.000           1.151             +0.123
``rx_h_valid``           setup       -0.372 -0.372 +0.000           -0.520            +0.148
``rx_h_valid``           hold        1.365  1.365  +0.000           1.248             +0.117
``rx_v_frame``           setup       -0.683 -0.683 +0.000           -0.816            +0.133
``rx_v_frame``           hold        1.131  1.131  +0.000           1.001             +0.130
``rx_v_valid``           setup       -0.065 -0.065 +0.000           -0.227            +0.162
``rx_v_valid``           hold        1.348  1.348  +0.000           1.229             +0.119
``rx_h_i`` (10)          setup       -0.608 -0.608 +0.000           -0.743            +0.124 to +0.136
``rx_h_i`` (10)          hold        1.318  1.318  +0.000           1.197             +0.121 to +0.129
``rx_h_q`` (10)          setup       -0.862 -0.862 +0.000           -0.985            +0.122 to +0.124
``rx_h_q`` (10)          hold        1.284  1.284  +0.000           1.163             +0.121 to +0.123
``rx_v_i`` (10)          setup       -0.654 -0.654 +0.000           -0.788            +0.123 to +0.134
``rx_v_i`` (10)          hold        1.330  1.330  +0.000           1.210             +0.120 to +0.132
``rx_v_q`` (10)          setup       -0.641 -0.641 +0.000           -0.776            +0.121 to +0.135
``rx_v_q`` (10)          hold        1.311  1.311  +0.000           1.191             +0.121 to +0.132
``llr_ready``            setup       -0.149 -0.149 +0.000           -0.304            +0.155
``llr_ready``            hold        1.200  1.200  +0.000           1.077             +0.123
``llr_data`` (32)        output, max 2.630  2.761  -0.131 to -0.119 2.630             +0.000 to +0.001
``llr_data`` (32)        output, min 2.305  2.190  +0.115 to +0.124 2.305             -0.001 to +0.000
``llr_valid``            output, max 2.569  2.697  -0.128           2.569             +0.000
``llr_valid``            output, min 2.506  2.381  +0.125           2.506             +0.000
``llr_last``             output, max 2.425  2.546  -0.121           2.425             +0.000
``llr_last``             output, min 2.385  2.266  +0.119           2.386             -0.001
``reg_req``              setup       0.056  0.056  +0.000           0.025             +0.031
``reg_req``              hold        0.192  0.192  +0.000           0.160             +0.032
``reg_write``            setup       0.045  0.045  +0.000           0.009             +0.036
``reg_write``            hold        0.135  0.135  +0.000           0.097             +0.038
``reg_addr`` (8)         setup       0.030  0.030  +0.000           -0.005            +0.035 to +0.036
``reg_addr`` (8)         hold        0.180  0.180  +0.000           0.144             +0.035 to +0.037
``reg_wdata`` (14 of 32) setup       0.019  0.019  +0.000           -0.016            +0.030 to +0.035
``reg_wdata`` (14 of 32) hold        0.204  0.204  +0.000           0.173             +0.030 to +0.037
``reg_ack``              output, max 1.008  1.057  -0.050           1.007             +0.001
``reg_ack``              output, min 0.991  0.941  +0.050           0.991             +0.000
``reg_rdata`` (32)       output, max 1.214  1.274  -0.060 to -0.048 1.214             +0.000 to +0.001
``reg_rdata`` (32)       output, min 0.983  0.934  +0.049 to +0.057 0.983             +0.000
======================== =========== ====== ====== ================ ================= =========================

.. ff_n40C_1v95: build/xpic/model_arcs/model_ff_n40C_1v95.txt against build/xpic/model_arcs/block_ff_n40C_1v95.txt
.. Clock edge at the port, past the block's driving cell, late and early (ns): core_clk 0.0291 0.0263 (block), reg_clk 0.0241 0.0218 (block), core_clk 0.0277 0.0277 (block_no_derate), reg_clk 0.0230 0.0230 (block_no_derate)

The port arcs at ff_n40C_1v95 are listed in the following table.

======================== =========== ====== ====== ================ ================= =========================
Ports                    Arc         Model  Block  Model - block    Block, no derates Model - block, no derates
======================== =========== ====== ====== ================ ================= =========================
``rx_h_frame``           setup       -0.581 -0.581 +0.000           -0.664            +0.083
``rx_h_frame``           hold        0.860  0.860  +0.000           0.779             +0.082
``rx_h_valid``           setup       -0.277 -0.277 +0.000           -0.376            +0.098
``rx_h_valid``           hold        0.934  0.934  +0.000           0.856             +0.077
``rx_v_frame``           setup       -0.508 -0.508 +0.000           -0.595            +0.087
``rx_v_frame``           hold        0.759  0.759  +0.000           0.673             +0.087
``rx_v_valid``           setup       -0.110 -0.110 +0.000           -0.216            +0.106
``rx_v_valid``           hold        0.930  0.930  +0.000           0.853             +0.078
``rx_h_i`` (10)          setup       -0.466 -0.466 +0.000           -0.554            +0.080 to +0.088
``rx_h_i`` (10)          hold        0.888  0.888  +0.000           0.807             +0.080 to +0.086
``rx_h_q`` (10)          setup       -0.630 -0.630 +0.000           -0.710            +0.080 to +0.081
``rx_h_q`` (10)          hold        0.872  0.871  +0.000           0.791             +0.080 to +0.081
``rx_v_i`` (10)          setup       -0.493 -0.493 +0.000           -0.580            +0.079 to +0.087
``rx_v_i`` (10)          hold        0.910  0.910  +0.000           0.831             +0.079 to +0.088
``rx_v_q`` (10)          setup       -0.486 -0.486 +0.000           -0.573            +0.079 to +0.088
``rx_v_q`` (10)          hold        0.904  0.904  +0.000           0.825             +0.079 to +0.088
``llr_ready``            setup       -0.161 -0.161 +0.000           -0.261            +0.101
``llr_ready``            hold        0.823  0.823  +0.000           0.742             +0.081
``llr_data`` (32)        output, max 1.720  1.805  -0.086 to -0.079 1.719             +0.000
``llr_data`` (32)        output, min 1.522  1.446  +0.076 to +0.081 1.522             +0.000
``llr_valid``            output, max 1.690  1.774  -0.084           1.690             +0.000
``llr_valid``            output, min 1.647  1.565  +0.082           1.648             +0.000
``llr_last``             output, max 1.598  1.677  -0.080           1.597             +0.000
``llr_last``             output, min 1.569  1.490  +0.078           1.569             +0.000
``reg_req``              setup       -0.004 -0.004 +0.000           -0.025            +0.021
``reg_req``              hold        0.154  0.154  +0.000           0.132             +0.021
``reg_write``            setup       0.001  0.001  +0.000           -0.024            +0.024
``reg_write``            hold        0.118  0.118  +0.000           0.094             +0.025
``reg_addr`` (8)         setup       -0.007 -0.007 +0.000           -0.031            +0.023 to +0.024
``reg_addr`` (8)         hold        0.144  0.144  +0.000           0.121             +0.023 to +0.024
``reg_wdata`` (14 of 32) setup       -0.014 -0.014 +0.000           -0.038            +0.020 to +0.024
``reg_wdata`` (14 of 32) hold        0.166  0.166  +0.000           0.145             +0.022 to +0.024
``reg_ack``              output, max 0.667  0.699  -0.033           0.666             +0.000
``reg_ack``              output, min 0.653  0.621  +0.032           0.653             +0.000
``reg_rdata`` (32)       output, max 0.796  0.836  -0.039 to -0.032 0.796             +0.000 to +0.001
``reg_rdata`` (32)       output, min 0.643  0.611  +0.032 to +0.038 0.643             -0.001 to +0.000
======================== =========== ====== ====== ================ ================= =========================

Final revision
--------------

.. ss_100C_1v60: build/xpic_final/model_arcs/model_ss_100C_1v60.txt against build/xpic_final/model_arcs/block_ss_100C_1v60.txt
.. Clock edge at the port, past the block's driving cell, late and early (ns): core_clk 0.1133 0.1025 (block), reg_clk 0.1956 0.1770 (block), core_clk 0.1079 0.1079 (block_no_derate), reg_clk 0.1863 0.1863 (block_no_derate)

The port arcs at ss_100C_1v60 are listed in the following table.

======================== =========== ====== ====== ================ ================= =========================
Ports                    Arc         Model  Block  Model - block    Block, no derates Model - block, no derates
======================== =========== ====== ====== ================ ================= =========================
``rx_h_frame``           setup       -2.297 -2.297 +0.000           -2.555            +0.257
``rx_h_frame``           hold        3.093  3.093  +0.000           2.836             +0.257
``rx_h_valid``           setup       -0.324 -0.323 +0.000           -0.676            +0.353
``rx_h_valid``           hold        3.180  3.179  +0.000           2.929             +0.250
``rx_v_frame``           setup       -2.406 -2.406 +0.000           -2.659            +0.252
``rx_v_frame``           hold        3.139  3.138  +0.000           2.880             +0.258
``rx_v_valid``           setup       -0.920 -0.920 +0.000           -1.245            +0.324
``rx_v_valid``           hold        2.636  2.636  +0.000           2.360             +0.277
``rx_h_i`` (10)          setup       -1.294 -1.293 +0.000           -1.599            +0.258 to +0.306
``rx_h_i`` (10)          hold        3.171  3.170  +0.000           2.916             +0.254 to +0.291
``rx_h_q`` (10)          setup       -1.587 -1.587 +0.000           -1.880            +0.263 to +0.292
``rx_h_q`` (10)          hold        3.026  3.026  +0.000           2.764             +0.262 to +0.288
``rx_v_i`` (10)          setup       -1.542 -1.542 +0.000           -1.837            +0.267 to +0.295
``rx_v_i`` (10)          hold        2.957  2.956  +0.000           2.691             +0.266 to +0.290
``rx_v_q`` (10)          setup       -1.632 -1.632 +0.000           -1.923            +0.260 to +0.290
``rx_v_q`` (10)          hold        3.081  3.081  +0.000           2.822             +0.259 to +0.284
``llr_ready``            setup       -0.020 -0.020 +0.000           -0.392            +0.372
``llr_ready``            hold        2.803  2.803  +0.000           2.533             +0.270
``llr_data`` (32)        output, max 5.489  5.760  -0.271 to -0.262 5.486             +0.002 to +0.004
``llr_data`` (32)        output, min 5.191  4.935  +0.255 to +0.259 5.195             -0.007 to -0.004
``llr_valid``            output, max 5.299  5.562  -0.263           5.297             +0.002
``llr_valid``            output, min 5.257  4.997  +0.260           5.260             -0.003
``llr_last``             output, max 5.301  5.565  -0.264           5.300             +0.001
``llr_last``             output, min 5.278  5.021  +0.258           5.285             -0.007
``reg_req``              setup       -0.136 -0.135 -0.001           -0.232            +0.096
``reg_req``              hold        0.734  0.733  +0.001           0.634             +0.099
``reg_write``            setup       -0.471 -0.470 -0.001           -0.561            +0.090
``reg_write``            hold        0.888  0.887  +0.001           0.795             +0.093
``reg_addr`` (8)         setup       -0.369 -0.368 -0.001 to +0.003 -0.465            +0.089 to +0.096
``reg_addr`` (8)         hold        0.911  0.904  +0.001 to +0.007 0.813             +0.092 to +0.098
``reg_wdata`` (22 of 32) setup       -0.054 -0.053 -0.001 to +0.000 -0.164            +0.090 to +0.111
``reg_wdata`` (22 of 32) hold        0.897  0.896  +0.000 to +0.001 0.804             +0.093 to +0.114
``reg_ack``              output, max 2.791  2.929  -0.138           2.790             +0.001
``reg_ack``              output, min 2.756  2.618  +0.138           2.756             +0.000
``reg_rdata`` (32)       output, max 3.224  3.383  -0.159 to -0.143 3.222             +0.001 to +0.003
``reg_rdata`` (32)       output, min 2.817  2.678  +0.139 to +0.157 2.819             -0.002 to +0.000
======================== =========== ====== ====== ================ ================= =========================

.. tt_025C_1v80: build/xpic_final/model_arcs/model_tt_025C_1v80.txt against build/xpic_final/model_arcs/block_tt_025C_1v80.txt
.. Clock edge at the port, past the block's driving cell, late and early (ns): core_clk 0.0631 0.0571 (block), reg_clk 0.1130 0.1022 (block), core_clk 0.0601 0.0601 (block_no_derate), reg_clk 0.1076 0.1076 (block_no_derate)

The port arcs at tt_025C_1v80 are listed in the following table.

======================== =========== ====== ====== ================ ================= =========================
Ports                    Arc         Model  Block  Model - block    Block, no derates Model - block, no derates
======================== =========== ====== ====== ================ ================= =========================
``rx_h_frame``           setup       -1.307 -1.307 +0.000           -1.450            +0.143
``rx_h_frame``           hold        1.724  1.724  +0.000           1.581             +0.143
``rx_h_valid``           setup       -0.253 -0.253 +0.000           -0.448            +0.194
``rx_h_valid``           hold        1.741  1.741  +0.000           1.601             +0.140
``rx_v_frame``           setup       -1.366 -1.366 +0.000           -1.506            +0.140
``rx_v_frame``           hold        1.745  1.744  +0.000           1.603             +0.142
``rx_v_valid``           setup       -0.679 -0.679 +0.000           -0.853            +0.174
``rx_v_valid``           hold        1.518  1.518  +0.000           1.366             +0.151
``rx_h_i`` (10)          setup       -0.947 -0.947 +0.000           -1.108            +0.140 to +0.161
``rx_h_i`` (10)          hold        1.822  1.822  +0.000           1.684             +0.139 to +0.157
``rx_h_q`` (10)          setup       -1.046 -1.046 +0.000           -1.202            +0.146 to +0.156
``rx_h_q`` (10)          hold        1.688  1.688  +0.000           1.542             +0.145 to +0.156
``rx_v_i`` (10)          setup       -1.024 -1.024 +0.000           -1.181            +0.148 to +0.158
``rx_v_i`` (10)          hold        1.653  1.653  +0.000           1.505             +0.148 to +0.157
``rx_v_q`` (10)          setup       -1.062 -1.062 +0.000           -1.218            +0.145 to +0.156
``rx_v_q`` (10)          hold        1.719  1.719  +0.000           1.575             +0.144 to +0.153
``llr_ready``            setup       -0.221 -0.221 +0.000           -0.419            +0.198
``llr_ready``            hold        1.618  1.618  +0.000           1.471             +0.147
``llr_data`` (32)        output, max 2.988  3.137  -0.149 to -0.144 2.988             +0.000 to +0.001
``llr_data`` (32)        output, min 2.829  2.688  +0.141 to +0.144 2.830             -0.001
``llr_valid``            output, max 2.894  3.039  -0.144           2.894             +0.000
``llr_valid``            output, min 2.849  2.707  +0.142           2.849             -0.001
``llr_last``             output, max 2.893  3.038  -0.144           2.893             +0.000
``llr_last``             output, min 2.861  2.719  +0.143           2.862             -0.001
``reg_req``              setup       -0.144 -0.144 +0.000           -0.197            +0.053
``reg_req``              hold        0.427  0.427  +0.000           0.373             +0.055
``reg_write``            setup       -0.327 -0.327 +0.000           -0.376            +0.049
``reg_write``            hold        0.511  0.511  +0.000           0.460             +0.051
``reg_addr`` (8)         setup       -0.257 -0.257 +0.000 to +0.002 -0.310            +0.049 to +0.053
``reg_addr`` (8)         hold        0.532  0.521  +0.000 to +0.025 0.470             +0.050 to +0.075
``reg_wdata`` (22 of 32) setup       -0.099 -0.099 +0.000           -0.159            +0.049 to +0.060
``reg_wdata`` (22 of 32) hold        0.516  0.516  +0.000 to +0.001 0.466             +0.050 to +0.063
``reg_ack``              output, max 1.496  1.571  -0.075           1.496             +0.000
``reg_ack``              output, min 1.451  1.379  +0.072           1.452             -0.001
``reg_rdata`` (32)       output, max 1.713  1.798  -0.085 to -0.077 1.712             +0.000 to +0.001
``reg_rdata`` (32)       output, min 1.493  1.419  +0.074 to +0.083 1.494             -0.001 to +0.000
======================== =========== ====== ====== ================ ================= =========================

.. ff_n40C_1v95: build/xpic_final/model_arcs/model_ff_n40C_1v95.txt against build/xpic_final/model_arcs/block_ff_n40C_1v95.txt
.. Clock edge at the port, past the block's driving cell, late and early (ns): core_clk 0.0435 0.0393 (block), reg_clk 0.0789 0.0714 (block), core_clk 0.0414 0.0414 (block_no_derate), reg_clk 0.0751 0.0751 (block_no_derate)

The port arcs at ff_n40C_1v95 are listed in the following table.

======================== =========== ====== ====== ================ ================= =========================
Ports                    Arc         Model  Block  Model - block    Block, no derates Model - block, no derates
======================== =========== ====== ====== ================ ================= =========================
``rx_h_frame``           setup       -0.924 -0.924 +0.000           -1.017            +0.094
``rx_h_frame``           hold        1.168  1.168  +0.000           1.073             +0.095
``rx_h_valid``           setup       -0.227 -0.227 +0.000           -0.355            +0.127
``rx_h_valid``           hold        1.176  1.176  +0.000           1.083             +0.093
``rx_v_frame``           setup       -0.941 -0.941 +0.000           -1.034            +0.093
``rx_v_frame``           hold        1.178  1.178  +0.000           1.084             +0.094
``rx_v_valid``           setup       -0.503 -0.503 +0.000           -0.618            +0.114
``rx_v_valid``           hold        1.016  1.016  +0.000           0.914             +0.102
``rx_h_i`` (10)          setup       -0.701 -0.701 +0.000           -0.805            +0.091 to +0.104
``rx_h_i`` (10)          hold        1.246  1.246  +0.000           1.155             +0.091 to +0.104
``rx_h_q`` (10)          setup       -0.752 -0.752 +0.000           -0.854            +0.096 to +0.102
``rx_h_q`` (10)          hold        1.146  1.146  +0.000           1.050             +0.096 to +0.103
``rx_v_i`` (10)          setup       -0.739 -0.739 +0.000           -0.842            +0.097 to +0.103
``rx_v_i`` (10)          hold        1.126  1.126  +0.000           1.028             +0.098 to +0.104
``rx_v_q`` (10)          setup       -0.768 -0.768 +0.000           -0.870            +0.095 to +0.102
``rx_v_q`` (10)          hold        1.166  1.166  +0.000           1.070             +0.096 to +0.102
``llr_ready``            setup       -0.222 -0.222 +0.000           -0.351            +0.129
``llr_ready``            hold        1.103  1.103  +0.000           1.006             +0.097
``llr_data`` (32)        output, max 1.972  2.071  -0.098 to -0.095 1.972             +0.000
``llr_data`` (32)        output, min 1.869  1.776  +0.093 to +0.095 1.869             -0.001 to +0.000
``llr_valid``            output, max 1.913  2.008  -0.095           1.912             +0.000
``llr_valid``            output, min 1.880  1.787  +0.094           1.881             -0.001
``llr_last``             output, max 1.912  2.007  -0.095           1.911             +0.000
``llr_last``             output, min 1.889  1.795  +0.094           1.889             +0.000
``reg_req``              setup       -0.135 -0.135 +0.000           -0.170            +0.036
``reg_req``              hold        0.314  0.314  +0.000           0.278             +0.036
``reg_write``            setup       -0.242 -0.242 +0.000           -0.275            +0.033
``reg_write``            hold        0.368  0.368  +0.000           0.334             +0.034
``reg_addr`` (8)         setup       -0.194 -0.194 +0.000 to +0.002 -0.230            +0.033 to +0.035
``reg_addr`` (8)         hold        0.384  0.384  +0.000           0.349             +0.034 to +0.036
``reg_wdata`` (22 of 32) setup       -0.094 -0.095 +0.000 to +0.001 -0.134            +0.033 to +0.040
``reg_wdata`` (22 of 32) hold        0.373  0.373  +0.000           0.339             +0.034 to +0.052
``reg_ack``              output, max 0.983  1.032  -0.049           0.983             +0.000
``reg_ack``              output, min 0.951  0.904  +0.047           0.951             +0.000
``reg_rdata`` (32)       output, max 1.123  1.179  -0.056 to -0.050 1.123             +0.000 to +0.001
``reg_rdata`` (32)       output, min 0.983  0.934  +0.049 to +0.054 0.983             -0.001 to +0.000
======================== =========== ====== ====== ================ ================= =========================
