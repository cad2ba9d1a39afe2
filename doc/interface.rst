.. ============================================================================
.. interface.rst  Ports, registers and reset behaviour of xpic
.. ============================================================================

==========================
Agapanthus-XPIC interface
==========================

1 Ports
=======

Every input except ``llr_ready`` is registered in its first flop stage, and
every output leaves a flop. The ports are listed in the following table.

================== ==== ===== ====== ========== =================================
Port               Dir  Width Edge   Clock      Function
================== ==== ===== ====== ========== =================================
``core_clk``       in   1     west              core clock, 78 MHz
``core_rst_n``     in   1     west              core reset, active low
``rx_h_valid``     in   1     west   core_clk   H symbol valid
``rx_h_frame``     in   1     west   core_clk   H frame start, with valid
``rx_h_i``         in   10    west   core_clk   H in-phase sample
``rx_h_q``         in   10    west   core_clk   H quadrature sample
``rx_v_valid``     in   1     west   core_clk   V symbol valid
``rx_v_frame``     in   1     west   core_clk   V frame start, with valid
``rx_v_i``         in   10    west   core_clk   V in-phase sample
``rx_v_q``         in   10    west   core_clk   V quadrature sample
``llr_data``       out  32    east   core_clk   eight 4-bit LLRs
``llr_valid``      out  1     east   core_clk   word valid
``llr_last``       out  1     east   core_clk   last word of a codeword
``llr_ready``      in   1     east   core_clk   decoder ready
``reg_clk``        in   1     north             register clock, 40 MHz
``reg_rst_n``      in   1     north             register port reset, active low
``reg_req``        in   1     north  reg_clk    access request
``reg_write``      in   1     north  reg_clk    1 for a write
``reg_addr``       in   8     north  reg_clk    register address
``reg_wdata``      in   32    north  reg_clk    write data
``reg_ack``        out  1     north  reg_clk    access complete
``reg_rdata``      out  32    north  reg_clk    read data, valid with reg_ack
``scan_en``        in   1     south  static     scan shift enable
``test_mode``      in   1     south  static     test mode
``scan_in``        in   9     south  either     chain inputs; 0-7 core, 8 reg
``scan_out``       out  9     south  either     chain outputs
================== ==== ===== ====== ========== =================================

Samples are two's complement. A symbol is taken on a rising ``core_clk`` edge
with its valid high. Each stream delivers at most one symbol in any three
consecutive cycles.

2 Register port
===============

2.1 Handshake
-------------

An access is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high. The
master then drops ``reg_req``, and ``reg_ack`` falls after it. A new request
may be raised once ``reg_ack`` is low. An access takes at most 10
``reg_clk`` cycles from request to acknowledge at the nominal clock periods.
The handshake holds at any ratio of the two clock periods, and ``reg_clk``
may stop between accesses once ``reg_ack`` has fallen.

The request crosses to ``core_clk`` through a two-stage synchronizer, the
acknowledge back through another. Address, write data and the write bit are
held on the ``reg_clk`` side, and the read data on the core side, in registers
without reset, so a reset of either domain never changes data that the other
domain is sampling.

2.2 Registers
-------------

Addresses select 32-bit registers. Unmapped addresses read 0 and ignore
writes. A register reads back the value written, masked to its fields, and the
data path applies the clamps given in the table. The registers are listed in the following table; "frame" means that a
write takes effect at the next frame-start pair (specification, section 3.2).

====== ================ ==== ============ ========= ==============================
Addr   Name             Type Reset        Effect    Fields
====== ================ ==== ============ ========= ==============================
0x00   ID               RO   0x5850_0107            [31:16] 0x5850, [15:8]
                                                    revision (section 2.5),
                                                    [7:0] COPOL_TAPS
0x01   CTRL             RW   0x0000_0003  frame     [0] LMS_EN, [1] PLL_EN
0x02   MODULATION       RW   0x0000_0000  frame     [2:0] 0 QPSK, 1 16-QAM,
                                                    2 64-QAM, 3 256-QAM,
                                                    4 1024-QAM; 5 to 7 act as 4
0x03   CW_LENGTH        RW   0x0000_0400  frame     [10:0] words; below 64 act as
                                                    64, above 1,024 as 1,024
0x04   LMS_STEP         RW   0x0000_000A  frame     [3:0] step shift
0x05   PLL_GAIN         RW   0x0000_0C03  frame     [4:0] KP, [12:8] KI
0x06   REF_TAP          RW   (T-1)/2      flush     [3:0] c; above T-1 acts as T-1
0x07   DESKEW           RW   0x0000_0000  at once   [8:0] OFFSET, -255 to 255
                                                    (-256 acts as -255);
                                                    [16] RESTART, reads 0.
                                                    A write flushes.
0x08   STATUS           RO,  0x0000_0000            [0] ALIGNED (live),
                        W1C                         [1] FLAG_MISMATCH,
                                                    [2] OVERRUN, [3] CW_DROP,
                                                    [4] CW_CUT, [5] SEARCH_MISS
0x09   MISMATCH_COUNT   RO   0                      [15:0], saturating
0x0A   OVERRUN_COUNT    RO   0                      [15:0], saturating
0x0B   DROP_COUNT       RO   0                      [15:0], saturating
0x0C   CUT_COUNT        RO   0                      [15:0], saturating
0x0D   NCO_H            RO   0                      [31:16] f[23:8], [15:0]
                                                    phi[23:8]
0x0E   NCO_V            RO   0                      as NCO_H, branch V
0x10   (reserved)                                   read 0 in the base; the
 -0x1F                                              final revision's registers
                                                    (section 2.3)
0x80   COEF             RO   see spec.              [31:16] w_I[23:8],
 -0xBF                                              [15:0] w_Q[23:8]
====== ================ ==== ============ ========= ==============================

A write of any value to a counter clears it. STATUS bits 1 to 5 are sticky and
are cleared by writing 1. The coefficient address is
``0x80 | branch << 5 | cross << 4 | tap``: branch 0 is H and 1 is V, cross 0
selects co-polar tap ``tap`` (0 to T-1) and cross 1 cross-polar tap ``tap``
(0 to 2). Other taps read 0.

2.3 Final revision registers
----------------------------

The final revision reads 0x5850_0207 in ``ID`` (revision 2) and adds the pilot
registers in the following table. Every other register is as in section 2.2.
The pilot format and the loop are defined in the specification, section 10.

====== ================ ==== ============ ========= ==============================
Addr   Name             Type Reset        Effect    Fields
====== ================ ==== ============ ========= ==============================
0x10   PILOT            RW   0x0006_03F0  frame     [0] EN, [1] JOINT,
                                                    [3:2] BLOCK (L = 8, 16, 32;
                                                    3 acts as 2), [12:4] PERIOD
                                                    (P = 8 (PERIOD + 1); below 7
                                                    acts as 7), [20:16] KD
0x11   PILOT_SEED       RW   0x0155_01FF  frame     [8:0] SEED_H, [24:16] SEED_V
0x12   PILOT_EST_H      RO   0                      [17:0] C'_Q of the last
                                                    block, [25:24] quadrant q
0x13   PILOT_EST_V      RO   0                      as PILOT_EST_H, branch V
0x14   (reserved)                                   read 0
 -0x1F
====== ================ ==== ============ ========= ==============================

A seed written as zero is stored as that field's reset value, because a shift
register of zeros never leaves zero, so the field reads back the reset value.
Writes to the estimate registers and the reserved addresses are ignored.
``PILOT`` and ``PILOT_SEED`` are two accesses, so a frame start can fall
between them. Software therefore writes the seeds while ``PILOT.EN`` is clear
and then sets ``PILOT.EN``, and changes the block or period only together with
``EN`` in one write. The
estimates take the values of a block when its last output completes, and keep
them until the next block's last output completes or a reset.

2.4 Release 1.1 registers
-------------------------

Release 1.1 adds a start gain for each branch to both revisions, at addresses
that are unmapped in both, and rounds the phase loop's integral step
(specification, section 11). Every other register is as in sections 2.2 and
2.3. The new registers are listed in the following table; "restart" means
that a write takes effect at the next flush with ``DESKEW.RESTART`` set.

====== ================ ==== ============ ========= ==============================
Addr   Name             Type Reset        Effect    Fields
====== ================ ==== ============ ========= ==============================
0x20   START_GAIN_H     RW   0x0000_0800  restart   [12:0] g of branch H, unsigned
                                                    2.11 (0x0800 = 1.0, 0 to
                                                    3.9995)
0x21   START_GAIN_V     RW   0x0000_0800  restart   [12:0] g of branch V, as
                                                    START_GAIN_H
====== ================ ==== ============ ========= ==============================

Bits 31 to 13 read 0 and ignore writes, and a field reads back the value
written. Each field is copied at every flush, on the clock edge that copies
``REF_TAP``. At a flush whose ``DESKEW`` write had ``RESTART`` set, the
reference tap of branch H restarts at g_H x 2^10 + 0j on the coefficient scale
(2^21 = 1.0, so ``COEF`` reads g_H x 4 in its upper half-word), that of branch
V at g_V x 2^10, and every other coefficient at zero. A flush without
``RESTART`` takes the copies and changes no coefficient. ``core_rst_n``
returns both fields and both copies to 0x0800 and loads 1.0 into the
reference tap, as in release 1.0. ``reg_rst_n`` alone leaves them unchanged.
Addresses 0x22 to 0x7F remain unmapped in release 1.1. Release 1.1 reads
revision 0x11 (base) or 0x12 (final) in ``ID`` (section 2.5).

2.5 Release 1.2 registers
-------------------------

Release 1.2 adds the quarter-turn command to both revisions at an address
that is unmapped in releases 1.0 and 1.1 (specification, section 12). Every
other register is as in sections 2.2 to 2.4. The command is listed in the
following table; "update" means that a write takes effect at the branch's
next NCO update.

====== ================ ==== ============ ========= ==============================
Addr   Name             Type Reset        Effect    Fields
====== ================ ==== ============ ========= ==============================
0x22   QUARTER_TURN     WO   0 (nothing   update    [1:0] q_H, [3:2] q_V: quarter
                              pending)              turns added to the branch's
                                                    carrier phase
====== ================ ==== ============ ========= ==============================

The address reads 0, and bits 31 to 4 of a write are ignored. Each write adds
its counts, modulo 4, to a pending count per branch, which the branch's next
update of an output with ``CTRL.PLL_EN`` set adds to phi[23:22] and clears.
In the final revision a write is ignored while ``PILOT.EN`` is set in the
``PILOT`` register. ``NCO_H`` and ``NCO_V`` show phi with the step from that
update on. Addresses 0x23 to 0x7F remain unmapped.

The revision field of ``ID`` of each build is listed in the following table.
Release 2.0 keeps release 1.3's values.

=================================== ======== ==============
Build                               Revision ``ID`` (T = 7)
=================================== ======== ==============
Base, release 1.0                   0x01     0x5850_0107
Final, release 1.0                  0x02     0x5850_0207
Base, release 1.1                   0x11     0x5850_1107
Final, release 1.1                  0x12     0x5850_1207
Base, release 1.2 (ECO 2)           0x31     0x5850_3107
Final, release 1.2 (ECO 2)          0x32     0x5850_3207
Base, release 1.3 (ECO 2)           0x71     0x5850_7107
Final, release 1.3 (ECO 2)          0x72     0x5850_7207
Base, release 2.0                   0x71     0x5850_7107
Final and ``final_lp``, release 2.0 0x72     0x5850_7207
=================================== ======== ==============

The spare builds of release 1.2 (specification, section 12.5) carry release
1.1's function and read release 1.1's values.

3 Requests that meet
====================

The outcome wherever two requests meet on one register or resource is given
in the following table.

=========================================== ===================================
Case                                        Outcome
=========================================== ===================================
Register write during traffic               the value reads back at once; the
                                            data path uses it from the next
                                            frame-start pair (frame registers)
                                            or the next flush (REF_TAP)
Coefficient read while the LMS updates      the value before or after any one
                                            update (order free); I and Q always
                                            come from the same update
NCO read during traffic                     f and phi from the same update
DESKEW write                                flush at the next slot boundary;
                                            open codeword cut (CW_CUT); search
                                            restarts (specification, 5.2)
MODULATION or CW_LENGTH write mid-frame     takes effect at the next frame
                                            start; the open codeword keeps its
                                            length and modulation
STATUS write of 1 as the same bit sets      the bit stays set (set wins)
Counter write as the counter increments     the counter reads 0 or 1 after
                                            (order free)
Buffer overrun                              STATUS.OVERRUN, OVERRUN_COUNT;
                                            pairing goes on in buffer order,
                                            each pair taking what its entries
                                            hold when read (specification,
                                            5.4), until a DESKEW write
Codeword arrives while its half is unread   dropped whole; CW_DROP, DROP_COUNT
Frame start before a codeword is complete   cut with erasures up to its length;
                                            CW_CUT, CUT_COUNT
Frame flags of a pair disagree              FLAG_MISMATCH, MISMATCH_COUNT; the
                                            pair's frame start is H's flag
PILOT or PILOT_SEED write mid-frame         takes effect at the next frame
(final revision)                            start; the open pilot block and
                                            frame keep their settings
Frame register written as a frame-start     the pair uses the old or the new
pair leaves the deskew                      value (order free), every field
                                            of one register together
PILOT and PILOT_SEED written with a frame   the frame between the writes runs
start between the writes (final revision)   the first write's value with the
                                            other register's old value
PILOT_EST read as a block's last output     the old or the new estimate (order
completes (final revision)                  free); q and C'_Q always from the
                                            same block
START_GAIN write during traffic (release    the value reads back at once; the
1.1)                                        coefficients take it at the next
                                            flush with RESTART
START_GAIN and REF_TAP written before one   both copies are taken at that
DESKEW write with RESTART (release 1.1)     flush: the new reference tap
                                            restarts at the new gain
START_GAIN write, then a DESKEW write       the copies are taken and no
without RESTART (release 1.1)               coefficient changes; a later flush
                                            with RESTART takes the fields as
                                            they are then
QUARTER_TURN write during traffic           taken by the branch's next update,
(release 1.2)                               within one slot; which output's
                                            update takes it is order free
Two QUARTER_TURN writes before the first    the counts add modulo 4; the branch
is applied (release 1.2)                    turns by their sum
QUARTER_TURN write, then a DESKEW write     kept without RESTART and taken by
(release 1.2)                               the first update after the flush;
                                            discarded with RESTART
QUARTER_TURN write in a frame with          held until the first update of a
CTRL.PLL_EN clear (release 1.2)             frame with PLL_EN set
QUARTER_TURN write while PILOT.EN is set    ignored; a step already pending is
in PILOT (final revision, release 1.2)      kept
QUARTER_TURN write as PILOT is written      the write is ignored or not in the
(final revision, release 1.2)               order that the two accesses take
                                            on the port
=========================================== ===================================

After a buffer overrun the deskew goes on reading both buffers in order, one
entry per pair, and each entry gives the symbol that it holds when it is
read. Once the leading stream is more than about 256 symbols ahead, its
symbol in each pair is therefore 256 symbols, or a multiple of 256, later
than in-order pairing would give, while the other stream stays in order. The
specification, section 5.4, gives the cycle of each read and the counting
of overruns, which can begin while every pair is still right. A ``DESKEW``
write ends the overrun and starts a new search.

4 Resets
========

Each reset asserts asynchronously and is released through a two-stage
synchronizer. The minimum assertion for each reset is 205 ns, that is 16
``core_clk`` and 8 ``reg_clk`` cycles, which covers both synchronizers and the
round trip of the register handshake. At other clock periods each reset is
held for the longest of 205 ns, 16 ``core_clk`` cycles and 8 ``reg_clk``
cycles. The outcomes are given in the following
table.

=============================== ==============================================
Case                            Outcome
=============================== ==============================================
``core_rst_n`` alone            data path, deskew, packer, LLR port and
                                registers return to reset values; the LLR
                                stream ends without ``llr_last``; the register
                                port acknowledges no access while the core is
                                in reset
``core_rst_n`` during an        an access whose acknowledge has reached the
access                          ``reg_clk`` synchronizer completes with its
                                effect from before the reset; any other access
                                waits and completes after the core leaves reset
``reg_rst_n`` alone             ``reg_ack`` low, the port idle; the core is
                                unaffected. A write in progress takes effect or
                                not (order free), never partly
``reg_rst_n`` during an access  the access is abandoned at the pins; no
                                acknowledge reaches the master
Both together                   both domains start from reset values
``core_rst_n`` during a flush   the flush is lost; the start gains, their
(release 1.1)                   copies and the coefficients take their reset
                                values (1.0 at the reference tap), whatever
                                the flush would have restarted
``reg_rst_n`` during a          the write takes effect or not (order free),
``START_GAIN`` or ``DESKEW``    never partly; the core keeps the start gains
write (release 1.1)
``core_rst_n`` with a           the step is discarded; phi and f are zero
quarter-turn step pending
(release 1.2)
``reg_rst_n`` during a          the write takes effect for both branches or
``QUARTER_TURN`` write          not at all (order free); a pending step is
(release 1.2)                   kept
First access after a reset      accepted and completed normally
=============================== ==============================================

While ``core_rst_n`` is low the ``rx_*`` inputs are ignored and ``llr_valid``
is low. Symbols at the first three rising ``core_clk`` edges after
``core_rst_n`` rises may be ignored, and every later symbol is taken. While ``reg_rst_n`` is low ``reg_ack`` is low.
