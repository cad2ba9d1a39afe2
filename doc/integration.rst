.. ============================================================================
.. integration.rst  Rules for placing xpic in the modem chip
.. ============================================================================

=============================
Agapanthus-XPIC integration
=============================

1 Connections
=============

The block sits between the timing-recovery front end, which drives the west
pins, and the LDPC decoder, which reads the east pins. The register port on
the north edge connects to the chip's register bus bridge, and the scan and
test pins on the south edge to the chip's test controller.

The following rules apply at the chip level.

====== ========================================================================
Rule   Text
====== ========================================================================
I1     The decoder's input logic must be reset with ``core_rst_n``. A core
       reset ends the LLR stream without ``llr_last``, and a decoder that is
       not reset with it would join the cut codeword to the next one.
I2     Each reset must be held low for at least 205 ns (16 ``core_clk`` and 8
       ``reg_clk`` cycles). At other clock periods each reset is held for the
       longest of 205 ns, 16 ``core_clk`` cycles and 8 ``reg_clk`` cycles.
I3     Each radio stream delivers at most one symbol in any three consecutive
       ``core_clk`` cycles, and frame starts at least 64 symbols apart.
I4     The bus bridge keeps ``reg_addr``, ``reg_write`` and ``reg_wdata``
       stable from the rise of ``reg_req`` to the rise of ``reg_ack``, and
       raises a new request only after ``reg_ack`` has fallen.
I5     ``scan_en`` and ``test_mode`` are held low in functional operation.
I6     The block's supplies are its met5 straps (``vccd1``, ``vssd1``). The
       chip grid feeds them at the west and east ends of each strap.
I7     The far-end transmitter must frame codewords with continuous packing
       (specification, section 6.1): the LLRs of a symbol pair that remain
       after a codeword's end begin the next codeword.
I8     The front end's gain control holds each radio's input between 0.5
       and 0.73 of the testbench's level, at which the constellation's
       corners lie at 0.97 of the slicer's corner levels. In that range no
       constellation reaches the input's full scale at any carrier phase,
       and release 1.1 acquired every modulation (run level_model_1,
       specification, section 11.3). Over 1,000 seeds (run
       level_model_3) about one decision in 1e7 went wrong after lock at
       1024-QAM and level 0.5, from the testbench's noise at half the
       signal, and none at 0.73. Release 1.0 has no start
       gain: it acquired 64-QAM and above only near the testbench's level
       (not at 0.78 or below), and there 256-QAM and 1024-QAM clip once the
       carrier has turned by a few degrees.
I9     Software writes ``START_GAIN_H`` and ``START_GAIN_V`` with
       g = 1 / level of each radio and then ``DESKEW`` with ``RESTART`` set.
       The errors of the level and of g together must stay within the
       capture range of the start used (rule I10): at a cold start from
       0.00 to +0.75 dB of 1 / level at 1024-QAM and level 0.5 (0.00 to
       +0.70 dB at 0.73; no start of 1,000 failed to lock at any step
       inside, run level_model_3), -0.35 to +1.45 dB at 256-QAM, -0.5 to
       +1.5 dB at 64-QAM, -1.05 dB to beyond +2 dB at 16-QAM and beyond
       +-2 dB at QPSK (run level_model_2, 12 seeds; at the low edges of
       256-QAM and of 64-QAM at 0.73, 1 to 3 cold starts of 1,000 failed
       to lock in run level_model_3). A g just below 1 / level fails a
       cold 1024-QAM start: 3.7% of starts at -0.05 dB and level 0.5.
       After a ladder start g may be from -1.55 dB to beyond +2 dB off at
       every modulation (all 30,000 ladder starts of run level_model_3 at
       these edges and at exact g locked). ``LMS_STEP`` needs no change
       with the level.
I10    The far end brings each link up at QPSK and raises the modulation one
       step at a time, each for at least two frames of 2,048 symbols, as run
       level_model_1 did. A cold start at 1024-QAM needs the carrier within 2
       degrees of the axes and g within the narrow range of rule I9, which
       no front end guarantees. The ladder acquired every modulation from
       start phases up to 40 degrees. Near 45 degrees the loop can lock a
       quarter turn off. The base revision does not detect this, so the
       decoder's frame synchronization must, and the final revision's pilots
       end it. In release 1.2 software ends such a lock with
       ``QUARTER_TURN``, without pilots, as the procedure below gives.
====== ========================================================================

The procedure of rule I10 in release 1.2 starts from the decoder's frame
synchronization, which tests each branch's LLRs against the known sync word
under the four quarter turns. A branch is turned by k quarter turns when its
decisions are the sent points multiplied by j^k. Because bit 0 of each axis
is the sign of the level and the other bits depend only on its magnitude
(specification, section 3.7), each turn maps the sent LLRs of the branch as
the following table gives, with L_I and L_Q the LLR groups of the I and Q
axes and -L_I the group with its bit-0 LLR negated.

===== ===================== ===================== ===================
Turn  Received I LLRs       Received Q LLRs       Command count q
===== ===================== ===================== ===================
0     L_I                   L_Q                   none
1     -L_Q                  L_I                   1
2     -L_I                  -L_Q                  2
3     L_Q                   -L_I                  3
===== ===================== ===================== ===================

Software then proceeds as follows.

1. In the final revision it first clears ``PILOT.EN`` and waits for the next
   frame start, because the command is ignored while the field is set and a
   frame that started with pilots keeps them.
2. It writes ``QUARTER_TURN`` once, with q_H = k for branch H in bits 1:0 and
   q_V = k for branch V in bits 3:2 (zero for a branch that is not turned).
3. It does not restart the link (``DESKEW`` with ``RESTART``), which would
   discard the step and could lock off again.
4. It takes the decoder's next frame synchronization as the new measurement.
   A write adds to any step still pending, so a second command is sent only
   on a measurement made after the first took effect.

From the third output after the write every decision follows the sent
constellation at every modulation and at levels 0.5 and 0.73, in every one
of 6,000 model runs with planted locks (run quarter_turn_model_1) and of
1,080 branch locks off from starts near 45 degrees (run
quarter_turn_model_2). The codeword that holds the
write's output is decoded with up to two turned outputs of each branch, and
a codeword that the decoder had already synchronized turned is lost.

2 Timing at the pins
====================

Every input except ``llr_ready`` is registered in its first flop, and every
output leaves a flop. The budgets that the block meets at its pins are given
in the following table, as delays outside the block from the mean clock
arrival at its registers.

================================ ============== ============ ==========
Ports                            Clock          Input (ns)   Output (ns)
================================ ============== ============ ==========
``rx_*``                         ``core_clk``   4.5
``llr_ready``                    ``core_clk``   5.8
``llr_data``, ``llr_valid``,     ``core_clk``                5.8
``llr_last``
``reg_req``, ``reg_write``,      ``reg_clk``    12.0
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``       ``reg_clk``                 12.0
``scan_in``, ``scan_out``        chain's clock  40% of shift 40% of shift
================================ ============== ============ ==========

3 SRAM models
=============

The six SRAM macros have a typical-corner Liberty view only. Every slack into
or out of them at the slow and fast corners rests on that view with a 10%
derate, and is an estimate.

4 Final revision
================

The final revision has the base's ports, pins, outline and timing budgets.
Its registers differ from the base's at ``ID`` (revision 2, 0x5850_0207) and
at 0x10 to 0x13 (``PILOT``, ``PILOT_SEED``, ``PILOT_EST_H``,
``PILOT_EST_V``), which read 0 in the base. With ``PILOT.EN`` and
``PILOT.JOINT`` at their reset values (clear) the final revision delivers
the base's LLR words for any input, so software written for the base runs
unchanged if it leaves 0x10 to 0x1F alone.

The pilot format (block length, period, LFSR polynomial and seeds, pilot
points) belongs to the far-end modem. It is held in registers and must be
confirmed against that modem before pilots are turned on. Seeds are written
while ``PILOT.EN`` is clear, and ``PILOT.EN`` is set in a second write.

5 Release 1.1
=============

Release 1.1 of each revision adds ``START_GAIN_H`` and ``START_GAIN_V`` at
0x20 and 0x21 and reads revision 0x11 (base, 0x5850_1107) or 0x12 (final,
0x5850_1207) in ``ID``. Every other register reads as in release 1.0, and
the ports, pins, outline and timing budgets are unchanged. The phase loop's
integral step is rounded, so the LLR words differ from release 1.0's for the
same input even with the start gains at their reset value of 1.0. Software
written for release 1.0 runs unchanged, and rules I8 to I10 give the wider
level range that the start gains open.

6 Release 1.2
=============

Release 1.2 of each revision adds the write-only ``QUARTER_TURN`` command at
0x22 and reads revision 0x31 (base, 0x5850_3107) or 0x32 (final,
0x5850_3207) in ``ID``. Every other register reads as in release 1.1, and the
ports, pins, outline and timing budgets are unchanged. Without a write the
LLR words are release 1.1's, so software written for release 1.1 runs
unchanged, and rule I10 gives the procedure that uses the command. The spare
builds that carry release 1.2's spare cells have release 1.1's function and
``ID``.

Release 1.3 remakes ECO 2 on the same spare builds. Its ECO 2 builds read
revision 0x71 (base, 0x5850_7107) or 0x72 (final, 0x5850_7207), and a
command's counts reach the pending counts one ``core_clk`` cycle later than
in release 1.2 (specification, section 12.1). Software that waits for the
step as rule I10 gives is unaffected.

7 Low-power build
=================

The low-power build ``final_lp`` (release 2.0) has the final revision's
ports, pins, outline, timing budgets and function, so it reads revision 0x72
(0x5850_7207) and software written for the final revision runs unchanged.
Each SRAM clock pin is gated on its port's select, which leaves every
registered read as before (specification, section 14.2). Its power on the
bench workload at ss_100C_1v60 is 80.96 mW, of which the SRAMs take 5.58 mW
of Liberty power and the 30 mW that the analysis adds, against 97.59 mW for
the final revision (run reader_signoff_1). These figures rest on the
SRAMs' typical-only model and are estimates. The clock gate that the output
skid register takes from ``llr_ready`` is timed within that port's window at
both corners (``make check-port-enables``).
