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
       ``reg_clk`` cycles).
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
I8     The front end's gain control holds the input level near the bench's
       (channel gain 0.97, which puts the constellation's corners just
       inside the input's full scale). In probe simulations the equalizer
       did not acquire at 64-QAM with the input at 0.78 of that level or
       lower (design review, W3); no lower bound has been measured beyond
       that.
====== ========================================================================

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
