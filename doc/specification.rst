.. ============================================================================
.. specification.rst  Agapanthus-XPIC block specification
.. ============================================================================

=====================================
Agapanthus-XPIC block specification
=====================================

1 Design
========

Agapanthus-XPIC is the demodulator core of a split-mount microwave backhaul
modem that carries one 28 MHz channel over both polarizations of one antenna.
Two symbol streams, horizontal (H) and vertical (V), arrive from the
timing-recovery front end at the west edge at 26 Mbaud each. They are aligned
in two deskew buffers, equalized by a folded 2x2 equalizer that cancels
cross-polar interference, phase-corrected by a decision-directed phase loop in
each branch, soft-demapped to 4-bit LLRs and packed into codewords in a
ping-pong store. The LDPC decoder at the east edge reads each codeword as
32-bit words on a valid/ready port. Registers are reached over a request and
acknowledge port on the north edge.

The block is implemented flat as one level, ``xpic``, on sky130hd at 78 MHz.
The base revision holds about 36,000 standard cells and six SRAM macros. The
final revision adds pilot-aided common-phase tracking (section 10) in the same
outline and pins. Release 1.1 of both revisions, a functional ECO, adds a
start gain for each branch and widens the input level range (section 11).
Release 1.2 adds a quarter-turn step of each branch's carrier phase,
commanded by software (section 12).

The sizing parameter is ``COPOL_TAPS`` (T), the number of co-polar taps per
branch. The plan's value was 9; 7 to 11 are accepted. It is 7 in this
revision, the accepted value nearest the planned size of 36,000 cells at the
first synthesis. Each branch also has 3 cross-polar taps. The ports and registers are given in the interface
specification (interface.rst). Integration rules are in integration.rst.

2 Clocks, resets and modes
==========================

The block has two clocks and two resets. Each reset asserts asynchronously and
is released through a two-stage synchronizer in its own domain.

The clocks and resets are listed in the following table.

============== ======== ============ ==========================================
Name           Kind     Period       Domain
============== ======== ============ ==========================================
``core_clk``   clock    12.8 ns      datapath, SRAMs, register file
``reg_clk``    clock    25.0 ns      register port interface only
``core_rst_n`` reset    active low   core domain
``reg_rst_n``  reset    active low   register port interface
============== ======== ============ ==========================================

The two clocks are asynchronous. The register file sits in the core domain;
only the port's request, address, data and acknowledge logic runs on
``reg_clk``. The crossing is one four-phase request and acknowledge pair, each
through a two-stage synchronizer, with address, write data and read data held
in registers without reset while the request is high (section 8).

Two modes are timed. In ``func`` both clocks run at their periods. In ``shift``
``scan_en`` and ``test_mode`` are held at 1 and both clocks run at 50 ns,
each clocking only its own scan chains. In ``test_mode`` each reset
synchronizer passes its reset pin straight through, so that shifting never
resets a domain and the reset stays controllable in capture.

3 Data path function
====================

This section defines the data path exactly. The reference model computes the
same integers, and every LLR word delivered by the block must equal the
model's. All values are two's complement integers. ``a >>> n`` is an
arithmetic shift right (division by 2^n rounded toward minus infinity),
``sat_N(v)`` clamps v to the N-bit signed range and ``clamp(v, lo, hi)``
clamps v to [lo, hi].

3.1 Symbols and pairs
---------------------

Each input symbol carries a 10-bit I and Q sample and a frame-start flag. The
deskew (section 5) turns the two streams into a sequence of pairs, numbered
p = 0, 1, 2, ... from the last reset or flush. Pair p holds the samples
x_H[p] and x_V[p]. The first pair after a reset or flush is always a
frame-start pair. A pair is a frame-start pair when its H symbol carries the
frame flag. Samples with a negative index are zero. Frame starts on each
stream are at least 64 symbols apart.

3.2 Configuration by frame
--------------------------

The data path settings (modulation, codeword length, LMS step and enable,
phase-loop gains and enable) are sampled from the registers when a
frame-start pair leaves the deskew. Every output o uses the settings of the
frame that contains pair o. A register write therefore takes effect at the
first frame-start pair issued after the write is performed, and a frame never
mixes settings. ``REF_TAP`` (c) is sampled only at a reset or flush.

3.3 Equalizer
-------------

Output o of branch H is centred on pair o and is computed when pair o + c has
been issued. Its co-polar tap k (k = 0 to T-1) takes sample x_H[o + c - k],
so tap c takes x_H[o]. Its cross-polar tap j (j = 0 to 2) takes
x_V[o + c - q_j] with q_j = clamp(c - 1, 0, T - 3) + j, that is the three
co-polar positions around the reference tap. Branch V is the same with H and V
exchanged.

Each coefficient is a complex pair of 24-bit registers with 21 fractional bits
(1.0 = 2^21). The multiplier uses its top 16 bits, wm = w >>> 8. The
accumulator sums every tap's complex product exactly::

    acc_I = sum( wm_I * x_I - wm_Q * x_Q )
    acc_Q = sum( wm_I * x_Q + wm_Q * x_I )
    y_I   = sat_12( (acc_I + 4096) >>> 13 )
    y_Q   = sat_12( (acc_Q + 4096) >>> 13 )

After a reset, and at a flush with ``DESKEW.RESTART`` set, the co-polar tap c
of each branch is 2^21 + 0j and every other coefficient is zero. In release
1.1 the flush takes the branch's start gain instead (section 11.1).

3.4 Phase rotation, decision and error
--------------------------------------

The numerically controlled oscillator (NCO) of each branch holds a 24-bit
phase phi (2^24 is one turn) and a 24-bit signed frequency f. The table index
is i = phi[23:14]. The table gives::

    Q(q)   = round(511 * sin(2 * pi * q / 1024))      q = 0 to 256,
                                                        halves away from zero
    sin(i) = Q(r), Q(256 - r), -Q(r), -Q(256 - r)    for i[9:8] = 0, 1, 2, 3,
                                                        with r = i[7:0]
    cos(i) = sin((i + 256) mod 1024)

With C = cos(i) and S = sin(i), the rotated output is::

    z_I = sat_12( (y_I * C + y_Q * S + 256) >>> 9 )
    z_Q = sat_12( (y_Q * C - y_I * S + 256) >>> 9 )

The modulation sets nb, the bits per axis (1, 2, 3, 4, 5 for QPSK, 16-, 64-,
256- and 1024-QAM), and the level spacing U = 2^(9 - nb). The decision on each
axis is::

    a = clamp( z >>> (10 - nb), -2^(nb-1), 2^(nb-1) - 1 )
    d = (2a + 1) * U

and the error is e = d - z on each axis.

3.5 Phase loop
--------------

The phase detector and the second-order loop filter are::

    pd  = z_Q * d_I - z_I * d_Q
    f   = sat_24( f + (pd >>> KI) )
    phi = (phi + f + (pd >>> KP)) mod 2^24

where the new f is used in the phase update. KP and KI are ``PLL_GAIN``
fields. Release 1.1 rounds the integral step (section 11.2). With ``CTRL.PLL_EN`` clear in an output's frame, that output leaves f
and phi unchanged. After a reset, and at a flush with ``DESKEW.RESTART`` set,
phi and f are zero.

3.6 Coefficient update
----------------------

The error is turned back to the equalizer's phase, and only its signs are
kept. C and S are the table values used to rotate the same output::

    v_I = e_I * C - e_Q * S         s_I = -1 if v_I < 0, else +1
    v_Q = e_I * S + e_Q * C         s_Q = -1 if v_Q < 0, else +1

Every coefficient of the branch is updated from the sample x that it
multiplied for this output::

    dw_I = s_I * x_I + s_Q * x_Q
    dw_Q = s_Q * x_I - s_I * x_Q
    w    = sat_24( w + ((dw * 2^10) >>> LMS_STEP) )   on each of I and Q

Branch H's error updates branch H's co-polar and cross-polar coefficients,
whose samples come from both polarizations. With ``CTRL.LMS_EN`` clear in an
output's frame, that output updates nothing.

3.7 Soft demapper
-----------------

Each axis of z gives nb LLRs by the max-log rule for Gray-mapped square QAM::

    t_0 = z
    t_k = 2^(9 - k) - |t_(k-1)|                     k = 1 to nb - 1
    L_k = clamp( t_k >>> (7 - nb), -7, 7 )          4-bit two's complement

A positive LLR favours a 0 bit. The Gray mapping is the one that this rule
implies: bit 0 is the sign of the level, and bit k is 0 on the levels nearer
the centre of the interval that bit k - 1 selects.

An output gives 2 x 2nb LLRs in this order: branch H's I LLRs L_0 to
L_(nb-1), then H's Q LLRs, then V's I LLRs, then V's Q LLRs.

4 Pipeline and loop timing
==========================

4.1 Slots
---------

A slot is three ``core_clk`` cycles. Every unit behind the deskew advances by
exactly one slot for each pair that the deskew issues, and holds while no pair
is issued, so all loop delays are fixed in pairs and the output does not depend
on gaps in the input. Pairs can be issued back to back, one slot apart, which
gives the full 26 Mbaud.

4.2 Loop and latency bounds
---------------------------

Output o is computed in the slot of pair o + c, and completes in the slot of
pair o + c + 3: its coefficient and phase updates are applied and its LLRs
enter the packer in that slot. The loop delays, counted in outputs, follow.

======================== ============================================= ========
Loop                     Rule                                          Bound
======================== ============================================= ========
Phase                    output o is rotated with the NCO state after  8 cycles
                         every update of outputs up to o - 2
Coefficient              output o is computed with the coefficients    14 cycles
                         after every update of outputs up to o - 4
Codeword latency         first word of a codeword at the east pins     20 cycles
                         after the later symbol of the pair whose
                         output holds its last LLR, at deskew 0, with
                         the decoder ready and no earlier word waiting
                         at the port
======================== ============================================= ========

The cycle bounds are the specification's. Each is measured from the clock edge
that registers the named data to the first cycle in which the updated value is
used, with pairs back to back. The phase loop runs from the rotator's input
register, the coefficient loop from the delay-line register.

4.3 Flush
---------

A flush takes effect at a slot boundary, after the slot in progress. Every
output that has not completed is discarded, the delay lines are cleared, and
pair numbering restarts at 0 with the next frame-start pair. Coefficients and
NCO state keep every update of the completed outputs, unless
``DESKEW.RESTART`` was written as 1. No pair is issued in the cycle in which a
flush takes effect, and a symbol taken in that cycle counts as received before
the flush.

5 Deskew
========

5.1 Buffers
-----------

Each polarization writes every symbol into its own circular buffer of 256
entries (``xpic_sram_256x32``: I, Q and frame flag). Each stream delivers at
most one symbol in any three consecutive cycles. ``rx_*`` inputs are ignored
while the core is in reset.

5.2 Alignment
-------------

``DESKEW.OFFSET`` (d, -255 to 255) is the number of symbols by which the V
stream lags the H stream. The late stream is V for d >= 0 and H for d < 0, and
D = \|d\|. After a reset or a write to ``DESKEW`` (a flush) the deskew searches:

1. It waits for a frame-start symbol on the late stream. Let n_E be the number
   of early-stream symbols received since the flush or reset, up to and
   including that cycle. Symbols received before the flush are never
   partners.
2. The partner is the early-stream frame-start symbol with index in
   n_E - 1 - D - 1 to n_E - 1 - D + 1, which may arrive up to one symbol
   later. Indices more than 255 below n_E - 1 are out of the window.
3. With a partner, the late frame start and its partner form pair 0, and both
   streams are paired in order from there. ``STATUS.ALIGNED`` is set.
   Without one, ``STATUS.SEARCH_MISS`` is set and the search goes on with the
   next late frame start.

Symbols ahead of pair 0 on either stream are discarded. The window of three
makes the pairing independent of the cycle in which a flush or reset release
falls and of which stream's valid comes first within a slot.

5.3 Checks while aligned
------------------------

A pair is issued when both of its symbols are in the buffers. The two frame
flags of each pair are compared; a disagreement sets
``STATUS.FLAG_MISMATCH`` and counts in ``MISMATCH_COUNT``. A symbol that
arrives while its stream leads the other by 256 or more symbols is an overrun
(section 5.4). It sets ``STATUS.OVERRUN`` and counts in ``OVERRUN_COUNT``, and
pairing goes on in buffer order. Software realigns with a write to ``DESKEW``.
With both streams at one symbol per slot no overrun occurs for any D up to
255.

5.4 Pairing after an overrun
----------------------------

An overrun neither stops nor realigns the pairing. Both read pointers move
on by one entry for each pair, so pair p reads entry (b_H + p) mod 256 of the
H buffer and entry (b_V + p) mod 256 of the V buffer, where b_H and b_V are
the indices of the two symbols of pair 0. Each entry gives the symbol that it
holds when it is read. For p >= 2 that is, on each stream, the newest symbol
of index b + p + 256k (k >= 0) received in cycle r_p or earlier, or symbol
b + p itself where it arrives after r_p. Pairs 0 and 1 always hold their own
symbols.

Cycles are numbered by the ``core_clk`` edges at which symbols are taken at
the pins. With t_p the cycle of the later of the two symbols of pair p, the
pairs are issued and read as follows::

    s_p = max( t_p + 3, s_(p-1) + 3 )      pair p is issued
    r_p = s_(p-2)                           latest symbol seen by pair p

Once the leading stream is more than about 256 symbols ahead, its symbol in
each pair is therefore a whole number of buffer lengths later than the one
that pairing in order would give, and the data path processes these pairs as
any others. An overrun is counted for every symbol that arrives while its
stream is 256 or more symbols ahead of the other, counted from pair 0 over
the earlier cycles, so the other stream's symbol of the same cycle does not
reduce the lead. The read queue already holds the entries of the next two pairs, so a lead of 256
to about 258 symbols is counted while every pair still holds its own
symbols. The pairing and the overrun count follow these rules while neither
stream leads the other by more than 1,023 symbols, the range of the lead
count, and are not specified beyond it until the next ``DESKEW`` write. A
wrong pairing can also place two frame-start pairs closer than the 64 pairs
that section 3.1 assumes, and the settings and codeword boundaries of the
outputs between them are then not specified.

6 Codeword packer and LLR output
================================

6.1 Codewords
-------------

Codeword length L is ``CW_LENGTH`` words of eight LLRs (64 to 1,024 words,
512 to 8,192 LLRs). Word bits [4j+3:4j] hold the word's LLR j, in the order of
section 3.7. A frame-start output begins a new codeword, and codewords follow
each other without gaps inside a frame. The LLRs of an output that remain
after a codeword's last word begin the next codeword (continuous packing):
at 1024-QAM an 8,192-LLR codeword ends 12 LLRs into output 409, and its other
8 LLRs start the next codeword.

6.2 Early frame start, flush and reset
--------------------------------------

A frame start, or a flush, that arrives while a codeword is open closes it:
the LLRs already in its open word are kept and the rest of that word and of
the codeword up to L are delivered as erasures (zero LLRs),
``STATUS.CW_CUT`` is set and ``CUT_COUNT`` counts. A codeword that is being
dropped (section 6.3) counts only as a drop. The writer records the cut
address for that half and moves at once to the other half for the next
codeword. A core reset ends the LLR stream wherever it is; the decoder's input
must be reset with ``core_rst_n`` (integration.rst).

6.3 Ping-pong store
-------------------

Each half holds one codeword of up to 1,024 words in two ``xpic_sram_512x32``
macros, even words in one and odd words in the other. The writer takes the
halves in turn. It starts a codeword only in a half that the reader has
finished. The reader has finished a half once it has taken word L - 1, zero
words of a cut codeword included. Otherwise the codeword is dropped whole: ``STATUS.CW_DROP`` is set,
``DROP_COUNT`` counts, and the next codeword tries the same half again. A torn
codeword is never delivered.

The reader takes the halves in the order written. It enters a half once its
first word is written and the other half is finished, follows the writer and
never passes the write address, so the first word of a codeword leaves before
its last sample arrives. The writer uses port 0 of each macro and the reader
port 1, so the reader takes one word in every cycle in which the port has room
for it, and a backlog left by a decoder stall or a cut codeword drains at one
word per cycle less the writer's rate. For a cut codeword the reader delivers zero words from the cut
address to L without reading the macro. ``llr_last`` marks word L - 1.

6.4 LLR port
------------

``llr_valid``, ``llr_data`` and ``llr_last`` leave registers. A word moves on
a rising edge with ``llr_valid`` and ``llr_ready`` both high. ``llr_ready`` is
not registered: it drives the load enables of a two-entry skid buffer
directly, so a single-cycle drop of ready neither loses nor repeats a word.
Once raised, ``llr_valid`` stays high, with ``llr_data`` and ``llr_last``
unchanged, until the word moves.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle about twice as wide east-west as tall. Its size
was fixed at RTL freeze from the routed base revision at seven co-polar taps
and 44% utilization, where utilization is the placed standard-cell area (fill,
decap and taps aside) over the core area less the macro area. Only under this
reading does 8% more logic give the final revision's 47.5%. The outline rests
on the measured figures in the following table (runs route_1 and freeze_1).
The plan's first estimate, 36,000 cells of about 520,000 um2, is no longer
used.

=================================== ===================== =====================
Quantity                            Derivation            Value
=================================== ===================== =====================
Deskew macros                       2 x 479.78 x 397.50   381,425 um2
Codeword macros                     4 x 683.10 x 416.54   1,138,153 um2
Macro area                                                1,519,578 um2
Standard cells, base, measured      39,001 logic cells    485,257 um2 (route_1)
                                    at T = 7
Core less macros at 44%             485,257 / 0.44        1,102,900 um2
Core                                5,026 sites x 417     2,311.96 x 1,134.24 um
                                    rows                  (2,622,318 um2)
Core less macros, as built          2,622,318 - 1,519,578 1,102,739 um2
Core inset                          west, east, north;    10.58, 10.58, 10.88;
                                    south (seven rows)    19.04 um
Die                                 core and insets       2,333.12 x 1,164.16 um
                                                          (2,716,125 um2)
Base on the frozen outline          486,523 / 1,102,739   44.1% (freeze_1)
Final revision, estimate            1.08 x 486,523        about 525,400 um2,
                                                          47.6%
=================================== ===================== =====================

The core inset is at least 10 um on every side, because the pins on each
macro's outer faces are reached only from outside the macro: the deskew
macros' unused port-1 pins and the codeword macros' write data.

7.2 Macros and pins
-------------------

The macros sit in two rows along the north and south core edges, flush with
them. The deskew macros turn their port-0 faces and the codeword macros their
read-port faces toward a horizontal channel through the middle of the core,
because an SRAM output can drive only 27.56 fF. The codeword macros' write
data enter from the core edge. The deskew macros hold the west corners and the codeword macros
the east corners. Each codeword pair leaves a 60 um channel between its
macros, where both macros' control pins meet, under a soft placement blockage.
The equalizer occupies the central column between the deskew and codeword
macros, branch H in the north half and branch V in the south half, and spreads
into the west end of the middle channel. Every macro has a 10 um keep-out.

The macro places are listed in the following table.

=============================== ============= ========== ============
Instance                        Macro         Place      Orientation
=============================== ============= ========== ============
``u_deskew/u_buf_h``            32x256        north-west FN
``u_deskew/u_buf_v``            32x256        south-west S
``u_packer/u_half0_lo``         32x512        north      S
``u_packer/u_half0_hi``         32x512        north-east FS
``u_packer/u_half1_lo``         32x512        south      FN
``u_packer/u_half1_hi``         32x512        south-east N
=============================== ============= ========== ============

Samples and ``core_clk`` enter on the west edge at the middle channel, LLR
words and the decoder handshake leave on the east edge, the register port
enters the central column from the north and the scan and test pins from the
south. The pin order is kept in ``flow/pin_order.tcl``. Signals route on met1
to met4.

8 Power
=======

The supplies are ``vccd1`` and ``vssd1``. Cells take met1 rails, joined to met4
vertical straps outside the macros (1.6 um wide, 120 um pitch) and met5
horizontal straps over the whole core (3.2 um wide, 180 um pitch). A macro
grid joins met5 to each SRAM's met4 supply pins. The block's supply pins are
its met5 straps, fed at their west and east ends. The static drop must stay
within 3% of the supply on each rail at ss_100C_1v60, with 5 mW taken for each
SRAM. With end feeds, a 180 um strap pitch gives about 1.7% along met5 by hand
estimate.

9 Clocks, scan and clock gating
===============================

``core_clk`` enters at the west edge and is balanced over the registers, the
clock gates' branches and the ten SRAM clock pins (``clk0`` of every macro and
``clk1`` of the four codeword macros), so that the SRAMs are not clocked
early. ``reg_clk`` enters at the north edge and reaches only the
register port interface. Registers that load once per slot are clock-gated by
their pipeline stage's slot enable, and each coefficient fold group by its own
enable, through ``xpic_clock_gate``, whose test enable is ``scan_en``.

Every flop is replaced by its scan twin after the floorplan and stitched by
location after a first global placement: chains 0 to 7 on ``core_clk`` and
chain 8 on ``reg_clk``. No chain ends on a synchronizer's first stage, and
each chain ends on a flop with an asynchronous reset, so ``scan_out`` is known
once a reset asserts.

10 Final revision
=================

10.1 Overview
-------------

The final revision adds pilot-aided common-phase tracking for links whose two
radios share one local oscillator. Each branch has a pilot estimator
(``xpic_pilot_estimator``) that correlates received pilots with the known
pilot sequence, and one joint loop filter (``xpic_joint_loop``) between the
two phase loops forms both loops' inputs. With ``PILOT.JOINT`` set both NCOs
are steered by one common second-order filter plus a small differential phase
term. The revision adds no ports and no cycle to the phase loop, and it is
placed and routed inside the base's outline, macro placement and pin
placement.

With ``PILOT.EN`` and ``PILOT.JOINT`` clear in every frame (their reset
values) the LLR words and ``llr_last`` of the final revision equal the base's
for any input, and every register that the base defines reads as in the base,
except the revision field of ``ID``. The addresses 0x10 to 0x13, which read 0
in the base, hold the final revision's registers (interface description,
section 2.3), so a write there can turn pilots on.

10.2 Pilot format
-----------------

The pilot settings (``PILOT``, ``PILOT_SEED``) are sampled with the
frame-start pair, as the base's data path settings are (section 3.2). Let k be
the index of a pair within its frame, 0 at the frame-start pair. With
``PILOT.EN`` set for the frame, pair k is a pilot pair when::

    (k mod P) < L

where L (8, 16 or 32) is the block length and P = 8 (``PILOT.PERIOD`` + 1),
64 to 4,096, is the period. Pilot blocks thus start at the frame-start pair
and every P pairs after it. P is normally a multiple of L. The pair with
(k mod P) = L - 1 is the last pair of its block. Both polarizations carry
pilots in the same pairs.

Each polarization has its own 9-bit linear feedback shift register r
(x^9 + x^5 + 1), loaded with its seed at every frame-start pair. One step
is::

    b = r[8] xor r[4]
    r = { r[7:0], b }

Each pilot pair takes two steps. The first step's b gives the I sign and the
second's the Q sign, s = +1 for b = 0 and -1 for b = 1. The frame-start pair
takes the first two steps after loading, so its I sign comes from
seed[8] xor seed[4] and its Q sign from seed[7] xor seed[3]. The pilot point is the
corner of the frame's constellation::

    A   = (2^nb - 1) * U
    p_I = s_I * A
    p_Q = s_Q * A

so pilots fall on the slicer's own outer levels.

Pilot pairs carry no data. Each pilot output still reaches the packer as a
valid output with its frame flag and with its data bit clear. The packer
takes the frame event, the codeword cut and the codeword length from every
valid output, and appends LLRs only for outputs with the data bit set. The
frame-start pair is always a pilot pair when pilots are on, so a packer that
saw only data outputs would miss every frame start.

A codeword opens with its first LLR. An output without LLRs neither opens a
codeword nor adds to one, so a codeword that ends on the last data pair
before a pilot block stays closed through the pilots, and a frame start or a
flush that follows only pilot outputs finds no codeword open: it cuts
nothing and ``CUT_COUNT`` does not count. The codeword takes its length from the
frame of its first LLR, and the writer checks its half when the codeword's
first whole word leaves the accumulator, as in the base (section 6.3). Bench
run pilot_open drives both cases (design review, row F7).

10.3 Pilot-aided detector and estimator
---------------------------------------

On a pilot pair each branch's phase detector (section 3.5) uses the pilot
point in place of the decision::

    pd = z_Q * p_I - z_I * p_Q

The LMS update and the demapper are unchanged on pilot pairs and still use
the decision. With ``CTRL.PLL_EN`` clear no quadrant step is applied, but the
estimate registers still take each block's figures.

The estimator correlates the rotated output with the conjugate of the pilot's
signs and sums over the block::

    c_I = s_I * z_I + s_Q * z_Q
    c_Q = s_I * z_Q - s_Q * z_I
    C   = sum of c over the pairs of the block, restarted at its first pair

A cross product alone (C_Q) is the pilot power times sin(theta), zero at a
half turn as at lock, so it cannot end a decision-directed false lock at a
half or quarter turn. At the block's last pair the estimator gives the
quadrant q of C and the fine phase term F::

    q = 0   if C_I >= |C_Q|
    q = 1   else if C_Q >= |C_I|
    q = 2   else if -C_I >= |C_Q|
    q = 3   otherwise

    C' = C turned back by q quarter turns:
         (C_I, C_Q), (C_Q, -C_I), (-C_I, -C_Q), (-C_Q, C_I)   for q = 0 to 3
    F  = C'_Q * 2^(9 - log2 L)

F is the block's mean of C'_Q scaled by 512. For a pilot at phase error
delta it is about 1024 A sin(delta), against about 2 A^2 sin(delta) for the
detector on a corner decision, a ratio of 512 / A (2.0 at QPSK, 1.03 at
1024-QAM). q and C'_Q are readable in ``PILOT_EST_H`` and ``PILOT_EST_V`` from
the completion of the block's last output.

The pilots end a false lock at a half or quarter turn at the first block's
end. They do not end a decision-directed lock away from the axes (16-QAM at
about 28 degrees, for example) at long periods, because one F per period
loses to the data pairs between blocks. Acquisition therefore runs with the
shortest period (P = 64) and the longest block, and the period is raised once
the loop is locked.

10.4 Joint loop filter
----------------------

Each branch's loop input u is F at the last pair of a pilot block and pd at
every other pair. q is 0 except at the last pair of a pilot block. With
``PILOT.JOINT`` clear in an output's frame, each branch runs the loop of
section 3.5 on its own input, with the quadrant step added::

    f   = sat_24( f + (u >>> KI) )
    phi = (phi + f + (u >>> KP) + q * 2^22) mod 2^24

With ``PILOT.JOINT`` set, the mean m and the half difference h of the two
inputs drive one common filter and a differential term g::

    m     = (u_H + u_V) >>> 1
    h     = (u_H - u_V) >>> 1
    g     = h >>> KD
    f     = sat_24( f + (m >>> KI) )                       common
    phi_H = (phi_H + f + (m >>> KP) + g + q_H * 2^22) mod 2^24
    phi_V = (phi_V + f + (m >>> KP) - g + q_V * 2^22) mod 2^24

KD is ``PILOT.KD``. The common frequency is held in both branches' frequency
registers, which therefore stay equal while the bit is set, and both read
back in ``NCO_H`` and ``NCO_V``.

Frequency handover. A state bit J holds the ``PILOT.JOINT`` value of the last
output that updated the NCOs (``CTRL.PLL_EN`` set). When an output with
``PILOT.JOINT`` set updates while J is clear, both branch frequencies are
first loaded with their mean, (f_H + f_V) >>> 1, and the update above
follows. When the bit is cleared, both branch frequencies continue from the
common frequency, which they already hold. Without the handover the common
integrator would restart from a stale value and both branches would slip
until the integral term rebuilt the carrier offset. J is cleared by a reset
and by a flush with ``DESKEW.RESTART`` set, together with phi and f.

10.5 Timing
-----------

The exchange between the two phase loops and the joint filter takes the step
of the completion slot that the base leaves spare, so output o is still
rotated with the NCO state after every update of outputs up to o - 2, and the
bounds of section 4.2 hold unchanged. The stages of the phase loop for an
output computed in slot A (steps 0, 1 and 2 of each slot) are given in the
following table.

============ ================================ ================================
Slot, step   Base                             Final revision
============ ================================ ================================
A+1, 2       rotation (cycle 0)               rotation (cycle 0)
A+2, 0       slicer                           slicer
A+2, 1       phase detector                   phase detector, block sum C
A+2, 2       loop filter                      joint stage: q, F, u, m, h, g,
                                              handover mean
A+3, 0       commit of f, phi and the table   loop filter
A+3, 1       spare                            commit of f, phi and the table
A+3, 2       rotation of output o + 2         rotation of output o + 2
             (cycle 6)                        (cycle 6)
============ ================================ ================================

The detector outputs of both branches cross to the joint filter, and its two
loop inputs cross back, in that one cycle, so the joint filter and both phase
loops are placed together on the middle line between the north and south
halves.

10.6 Early frame start, flush and reset
---------------------------------------

A frame start, a flush or a reset that falls inside a pilot block ends the
block without an estimate: no quadrant step and no F is applied for it, and
its partial sum is discarded. The pair index and both shift registers restart
at the next frame-start pair. A flush discards the updates, quadrant steps and
estimates of the outputs that have not completed (section 4.3). A reset
returns every pilot register and estimate to its reset value.

11 Release 1.1: input level range
=================================

Release 1.0 restarts every branch with 1.0 on the reference tap and slices
with fixed levels, so decision-directed acquisition holds only near the
testbench's input level, at which the constellation's corners lie at 0.97 of
the slicer's corner levels. Release 1.1 is a functional ECO of both released
revisions. It adds a start gain for each branch and rounds the phase loop's
integral step, and leaves every other function, port and cycle bound as it
is. In this section the level of an input is its amplitude relative to the
testbench's level (level 1.0 is a channel gain of 0.97).

11.1 Start gains
----------------

``START_GAIN_H`` and ``START_GAIN_V`` (interface description, section 2.4)
each hold an unsigned 2.11 gain g from 0 to 3.9995 (0x0800 is 1.0). Each
field is copied at every flush, on the clock edge that copies ``REF_TAP``. At
a flush with ``DESKEW.RESTART`` set, co-polar tap c of each branch restarts
at::

    w_I = g * 2^10        (2^21 is 1.0)
    w_Q = 0

with g from ``START_GAIN_H`` for branch H and from ``START_GAIN_V`` for branch
V, and every other coefficient restarts at zero. A flush without
``DESKEW.RESTART`` takes the copies and changes no coefficient. A reset loads
the fields and their copies with 0x0800 and tap c with 2^21, as in release
1.0. With both fields at 0x0800 the restart is that of release 1.0.

Software sets g = 1 / level for each radio, from the level at which the
front end's gain control holds that radio, and writes ``DESKEW`` with
``RESTART`` set after both fields.

11.2 Rounding of the integral step
----------------------------------

With ``CTRL.PLL_EN`` set the loop of section 3.5 becomes::

    f'  = sat_24( f + (pd >>> KI) )
    phi = (phi + f' + (pd >>> KP)) mod 2^24
    r   = bit KI - 1 of pd if KI > 0 and f' < 2^23 - 1, else 0
    f   = f' + r

The phase update takes f' and the stored frequency takes f' + r, so the
integral step is rounded to nearest with ties up, and r reaches the phase one
update later. In the final revision the same bit r is taken from each loop's
input u (section 10.4), or from the mean m in both branches while
``PILOT.JOINT`` is set, so both frequency registers stay equal. A reset and a
flush with ``DESKEW.RESTART`` set still load f and phi with zero.

Release 1.0's floor shift gives the integrator a bias of half a step in every
update, which turns the NCO at a steady rate while the reference tap turns
the other way to follow it (design review, W2). At level 0.5 with g = 2 each
relative LMS update is a quarter of its size at level 1.0, the tap lags, and
1024-QAM decides 17 to 25 of 400,000 symbols (H and V) wrongly after
acquisition in every seed (run level_model_1). An ``LMS_STEP`` two steps
smaller restores the relative update, but it doubles the turning rate and
adds coefficient noise, which gives 70 to 96 wrong decisions. With the
rounding no seed decides a symbol wrongly, so release 1.1 rounds the step
and keeps ``LMS_STEP`` as in release 1.0 at every level. Because the NCO changes, release 1.1's LLR words
differ from release 1.0's for the same input, also with the start gains at
0x0800. The figures are listed in the following table (8 seeds of 200,000
symbols at level 0.5, g = 2.0, wrong decisions of H and V after
acquisition).

========================================= ======== ============== ==============
Remedy                                    LMS_STEP 1024-QAM,      256-QAM,
                                                   wrong by seed  seeds clean
========================================= ======== ============== ==============
Start gain alone (release 1.0 NCO)        10       17 to 25       8 of 8
``LMS_STEP`` rule, 10 - round(2 log2 g)   8        70 to 96       6 of 8
Rounded integral step (this section)      10       0              8 of 8
========================================= ======== ============== ==============

11.3 Level range and acquisition
--------------------------------

The model of release 1.1 was run with the testbench's channel (cross-polar
leakage 0.015, noise of 0.08 U at the input, carrier drift 2e-6 and
-1.5e-6 radian a symbol) at levels 0.5 to 1.0, in run level_model_1. A run is
clean when both branches decide 1,000 outputs in a row as sent within the
first half of the run and no output wrongly from then on. The results with
g = 1 / level are given in the following table, as clean runs of 3 (100,000
symbols each). Cold means that the far end sends the target modulation from
the first frame after the restart. Ladder means that it sends QPSK first and
raises the modulation one step every two frames. Turning means a carrier
offset of 2e-5 radian a symbol, under which the tracked constellation turns
through 115 degrees. Start phases and offsets are those of H, and V takes the
opposite sign.

========== ===== ====== ====== ====== ======= ======= ======= ======= ========
Modulation Level Cold   Cold   Cold   Ladder  Ladder  Ladder  Ladder  Turning
                 0 deg  20 deg 45 deg 0 deg   20 deg  40 deg  45 deg  0 deg
========== ===== ====== ====== ====== ======= ======= ======= ======= ========
QPSK       0.5   3      3      0 (q)  3       3       3       0 (q)   3
QPSK       0.6   3      3      0 (q)  3       3       3       0 (q)   3
QPSK       0.73  3      3      0 (q)  3       3       3       0 (q)   3
QPSK       0.78  3      3      0 (q)  3       3       3       0 (q)   3
QPSK       1.0   3      3      0 (q)  3       3       3       0 (q)   3
16-QAM     0.5   3      3      0      3       3       3       0 (q)   3
16-QAM     0.6   3      3      0      3       3       3       0 (q)   3
16-QAM     0.73  3      2      0      3       3       3       0 (q)   3
16-QAM     0.78  3      3      0      3       3       3       0 (q)   3
16-QAM     1.0   3      2      0      3       3       3       0 (q)   3
64-QAM     0.5   3      1      0 (q)  3       3       3       0 (q)   3
64-QAM     0.6   3      0      0 (q)  3       3       3       0 (q)   3
64-QAM     0.73  3      0      0 (q)  3       3       3       0 (q)   3
64-QAM     0.78  3      0      0 (q)  3       3       3       0 (q)   3
64-QAM     1.0   3      0      0      3       0 (c)   0 (c)   0 (c,q) 0 (c)
256-QAM    0.5   3      3      0      3       3       3       0 (q)   3
256-QAM    0.6   3      3      0      3       3       3       0 (q)   3
256-QAM    0.73  3      3      0      3       3       3       0 (q)   3
256-QAM    0.78  3      3      0      3       3       3       0 (q)   3
256-QAM    1.0   0 (c)  0      0      0 (c)   0 (c)   0 (c)   0 (c,q) 0 (c)
1024-QAM   0.5   3      0      0      3       3       3       0 (q)   3
1024-QAM   0.6   3      0      0      3       3       3       0 (q)   3
1024-QAM   0.73  3      0      0      3       3       3       0 (q)   3
1024-QAM   0.78  3      0      0      3       3       0 (c)   0 (c,q) 0 (c)
1024-QAM   1.0   0 (c)  0      0      0 (c)   0 (c)   0 (c)   0 (c,q) 0 (c)
========== ===== ====== ====== ====== ======= ======= ======= ======= ========

(q) marks a lock a quarter turn away from the sent constellation in at least
one branch. (c) marks wrong decisions after acquisition at a level and turn at
which the constellation reaches the input's full scale.

Every modulation acquires from 0.5 to 0.73 of the testbench's level, at any
phase that the loop tracks, and decided every symbol in the runs of this
table (run level_model_1, 40,000 symbols each). Over 1,000
seeds of 40,000 symbols (run level_model_3) the block decides about one
output in 1e7 wrongly after lock at 1024-QAM and level 0.5 (166 of 1.68e9
decisions; 0.4% to 1.2% of runs have one such decision, never two), up to
3e-8 at 16- to 256-QAM and level 0.5, and none of 3.7e9 decisions at level
0.73. These isolated decisions do not depend on g: they come from the
testbench's noise, which stays at 0.08 U of the input while the signal is
halved. At 0.73 a 1024-QAM corner turned by
45 degrees reaches 0.73 x 0.97 x 496 x sqrt(2) = 497 of the input's 511. At
0.78 it passes 511 beyond about 29 degrees, and 1024-QAM decides wrongly in
the 40-degree and turning runs. At 1.0, 256-QAM and 1024-QAM decide wrongly
even from a start at 0 degrees once the testbench's drift has turned the
carrier by a few degrees, so release 1.0's own level holds only while the
carrier stays near the axes.

A cold start captures only a small carrier phase at the dense constellations,
because the slicer's decisions at a turned constellation pull the loop the
wrong way. The start phases that every seed captured at levels 0.5 and 0.73
are given in the following table (3 seeds of 40,000 symbols at each phase).

========== ===========================================
Modulation Start phase captured in every cold start
========== ===========================================
QPSK       up to 40 degrees
16-QAM     up to 15 degrees
64-QAM     up to 8 degrees
256-QAM    up to 4 degrees (and again 15 to 30 degrees)
1024-QAM   0 degrees only (2 degrees fails)
========== ===========================================

Links are therefore brought up with QPSK frames and then stepped up, which
acquires every modulation from start phases up to 40 degrees. At 45 degrees
the constellation lies midway between two quarter turns, and the loop locks
at either. The base revision cannot tell them apart, so the decoder's frame
synchronization must. The final revision's pilots end such a lock at the
first block (section 10.3).

The capture range of g is the error of g against 1 / level within which a
start locks. The error includes that of the front end's level. Run
level_model_2 swept it on 12 seeds of 40,000 symbols at each 0.05 dB step
from -2 to +2 dB, each edge the last step that every seed ran clean. Run
level_model_3 then started 1,000 seeds at each of those edges and at exact
g, cold and ladder, and swept the cold 1024-QAM range on 1,000 seeds at each
step. It counts a start that never locks (or locks only after half the run)
apart from a locked run with an isolated wrong decision, which the 12-seed
criterion had also counted against an edge. The following table gives the
range and the starts of 1,000 that failed to lock at its edges (at the
1024-QAM cold ranges, at the steps just outside).

========== ===== ==================== ================ ==================================
Modulation Level Cold start (dB)      Ladder (dB)      Starts of 1,000 that failed to lock
========== ===== ==================== ================ ==================================
QPSK       0.5   beyond +-2           beyond +-2       none at +-2, cold or ladder
QPSK       0.73  beyond +-2           beyond +-2       none at +-2
16-QAM     0.5   -1.05 to >+2         beyond +-2       none at -1.05 and +2
16-QAM     0.73  beyond +-2           beyond +-2       none at +-2
64-QAM     0.5   -0.50 to +1.50       beyond +-2       none at -0.50 and +1.50
64-QAM     0.73  -1.10 to >+2         beyond +-2       cold: 3 at -1.10, none at +2
256-QAM    0.5   -0.35 to +1.45       beyond +-2       cold: 1 at -0.35, none at +1.45
256-QAM    0.73  -0.40 to >+2         beyond +-2       cold: 2 at -0.40, none at +2
1024-QAM   0.5   0.00 to +0.75        -1.55 to >+2     cold: 37 at -0.05, 53 at +0.80,
                                                       every start at -0.15 and below;
                                                       ladder: none at -1.55 and +2
1024-QAM   0.73  0.00 to +0.70        beyond +-2       cold: 3 at -0.05, 2 at +0.75,
                                                       48 at +0.80, 842 at -0.10
========== ===== ==================== ================ ==================================

Inside the cold 1024-QAM ranges no start of 1,000 failed at any step, and
every ladder start of the run locked (30,000 starts at the edges and at
exact g, every modulation, both levels); no start locked a quarter turn off.
The other edges are run level_model_2's, at which the table's starts failed
(0.1% to 0.3% of cold starts at the low edges of 64-QAM at 0.73 and
256-QAM). Run level_model_2 had given -0.05 to +0.15 dB at 1024-QAM and level
0.5 and -0.05 to +0.80 dB at 0.73: at -0.05 dB 3.7% and 0.3% of cold starts
fail to lock, and the upper edge at 0.5 had been set by one isolated wrong
decision.

Below the range the decisions at the outer levels fall one level inward, each
such decision pulls the gain further down, and the LMS settles at a false
point with three quarters or more of the decisions wrong. The range is
narrow at 1024-QAM and its low edge sits at g = 1 / level, because at that g
the corners lie at 0.97 of the slicer's corners. A ladder start learns the
gain at QPSK, where it is not critical.

12 Release 1.2: quarter-turn step
=================================

A square constellation is unchanged by a quarter turn, so the
decision-directed phase loop can lock a quarter, a half or three quarters of
a turn away from the sent constellation (section 11.3). Release 1.2 of both
revisions adds a write-only command, ``QUARTER_TURN`` (interface description,
section 2.5), by which software turns one branch's carrier phase by whole
quarter turns. A lock that the decoder's frame synchronization finds turned
is thereby ended without a restart, which could lock off again. Every other
function, port and cycle bound is that of release 1.1, and without a write
the LLR words are release 1.1's for any input.

Release 1.2 is made on spare cells by metal changes only (section 12.5), so
the step's logic is a few gates and one two-bit register per branch.

12.1 Command
------------

A write to ``QUARTER_TURN`` carries the count q_H in write-data bits 1:0 and
q_V in bits 3:2. Each branch keeps a two-bit pending count p, which the write
raises::

    p = (p + q) mod 4

At the branch's next NCO update (section 3.5, an output whose frame has
``CTRL.PLL_EN`` set) the count is added to the phase and cleared::

    phi = (phi + f' + (pd >>> KP) + p * 2^22) mod 2^24
    p   = 0

with f' and the rounding of section 11.2 unchanged. In the final revision the
same term is added to phi_H and phi_V of section 10.4, beside the pilots'
quadrant step q_H or q_V, in both settings of ``PILOT.JOINT``. A count of
zero leaves its branch unchanged. When the update of output u takes the
step, outputs up to u + 1 are rotated with the old phase and every output
from u + 2 with the new one (section 4.2). The frequency, the coefficients
and the rest of the loop's state are not changed, and the turned lock point
is a lock point of the loop, so the loop holds it from the first update.

The write is performed in the core about five ``core_clk`` cycles after the
request reaches it, one cycle later than in release 1.2, because the decoded
write is registered in the register file (section 12.6). The counts are added
to the pending counts in the cycle after the write strobe, so an update that
commits two or more cycles after the strobe takes them, and an update that
commits in the cycle after the strobe leaves them for the branch's next
update. With pairs back to back a branch updates once a slot, so a write
during traffic is taken by the first update that commits after it, at most
one slot later, and which output's update that is depends on the crossing
(order free).

12.2 Pending step
-----------------

The step waits only while no update commits. What other events do to a
pending step is given in the following table. The model applies every rule
of the table.

===================================== ==========================================
Event before the step is applied      Effect
===================================== ==========================================
Second write to ``QUARTER_TURN``      adds modulo 4: the branch turns by the
                                      sum of both counts
``CTRL.PLL_EN`` clear in the frame    no update, so the step is held and is
                                      taken by the first update of a frame with
                                      ``PLL_EN`` set
Flush without ``RESTART``             kept; taken by the first update after the
                                      flush
Flush with ``RESTART``                discarded, as phi and f return to zero
``core_rst_n``                        discarded (reset value 0)
``reg_rst_n`` alone                   kept. A write in progress takes effect
                                      whole, both counts together, or not at
                                      all
``PILOT.JOINT`` set or cleared        no effect; each count turns its own
(final revision)                      branch's phase only, and the common
                                      frequency, the handover bit J and the
                                      differential term are unchanged
``PILOT.EN`` set in ``PILOT`` when    the write is ignored for both branches;
the write is performed (final         a step already pending is kept
revision)
===================================== ==========================================

A second write adds, rather than replaces, because software cannot see
whether the first step has been applied: it waits as long as no pair is
issued or ``PLL_EN`` is clear. With addition the branch turns by the sum of
the writes whatever their timing, while with replacement two writes would
turn it by the second count or by both (order free). Addition costs about
four two-input gates per branch more than replacement, a two-bit adder with
its gated inputs in place of two multiplexers, which the spare cells hold.
A register that adds zero holds its value, so the pending count needs no load
enable and no clock gate in either form and runs on the ungated core clock,
which keeps it off the gated clocks of the register file (review, row E4).

In the final revision the command has no effect while ``PILOT.EN`` is set in
the ``PILOT`` register, because the pilots end a quarter-turn lock at the
first block's end (section 10.3), long before the decoder can report it, and
a step written after that would turn a corrected branch away until the next
block's end. A step landing inside a pilot block also enters that block's
correlation, and the estimator may add a second step at the block's end. The
register field, not the frame's setting, gates the write, because the
frame's setting reaches the phase loop through no register that the change
could use. A frame that started with pilots keeps them after ``PILOT.EN`` is
cleared, so software waits for the next frame start before it writes the
command (integration rule I10). Run quarter_turn_model_1 wrote a step of one
quarter turn in such a frame. The pilots turned the branch back, and every
decision followed the sent constellation again 63 outputs after the write at
QPSK and up to 1,302 outputs after it at 1024-QAM, where up to 733 outputs
in between were decided wrongly.

12.3 Recovery
-------------

Run quarter_turn_model_1 locked one branch 1, 2 or 3 quarter turns off, with
the channel of section 11.3 turned by that many quarter turns and a QPSK
start raised one modulation every two frames (rule I10), and wrote the
matching count once, four frames after the last step of the ladder. The
other branch stayed locked at zero. The count of outputs from the write
through the last output that a branch decided a whole quarter turn off is
given in the following table, as the worst of 600 runs at each modulation
and level (100 seeds, each of H and V alone, each of 1, 2 and 3 quarter
turns), over the 16,384 symbols after the write. The run made 7,860
simulations in 697 s at two jobs.

========== ===== ============ ============ ================================
Modulation Level Runs locked  Worst count  Outputs decided wrongly after
                 off, of 600  of outputs   the count, all runs
========== ===== ============ ============ ================================
QPSK       0.5   600          2            0
QPSK       0.73  600          2            0
16-QAM     0.5   600          2            0
16-QAM     0.73  600          2            0
64-QAM     0.5   600          2            0
64-QAM     0.73  600          2            0
256-QAM    0.5   600          2            0
256-QAM    0.73  600          2            0
1024-QAM   0.5   600          2            4 (isolated)
1024-QAM   0.73  600          2            0
========== ===== ============ ============ ================================

Every run locked off as planned, and from the third output after the write
every branch decided every symbol as sent, apart from the isolated decisions
of the last column. The write lands between two
completed outputs in the model, so the next output takes the step and it and
the one after it are still rotated with the old phase. The wrong decisions
after the count are single outputs that no quarter turn explains, at the
rate of section 11.3. The final revision gave the same count in 60 runs at each
modulation and level, and in 30 more with ``PILOT.JOINT`` set and pilots
off.

Run quarter_turn_model_2 started H 44 to 46 degrees and V -44 to -46 degrees
off the axes, where the loop picks a quarter turn itself, and wrote the count
that each branch's decisions showed. Of the 200 branches at each modulation
and level (100 seeds), 107 or 109 locked a quarter turn off, and every one
decided every symbol as sent from the third output after the write.

The other rules of section 12.2 were run with the same channel at QPSK and
1024-QAM, levels 0.5 and 0.73 and 1, 2 and 3 quarter turns (10 seeds each).
Two writes whose counts sum to the lock's turn, a write followed at once by
a flush without ``RESTART``, and a write in a frame with ``PLL_EN`` clear all
ended the lock, the last at the first update of the next frame (1,056
outputs after the write). A flush with ``RESTART`` or a core reset after the
write discarded the step: the restart locked the same number of quarter
turns off at QPSK, and at 1024-QAM, where the far end kept sending 1024-QAM
and no ladder ran, it mostly failed to lock. A count one quarter turn short
left the branch off in all 120 runs, which the run counts as a failure.

12.4 Identification
-------------------

The ECO 2 builds read revision 0x31 (base, ``ID`` 0x5850_3107) and 0x32
(final, 0x5850_3207). The spare builds of section 12.5 keep release 1.1's
values, because their function is release 1.1's. A metal change can only
clear a constant bit or add a read term, so the new values differ from 0x11
and 0x12 in bit 13 of the word alone, which the change sets by an OR with the
address-0 decode at the read-back register.

12.5 Spare cells and the metal-only change
------------------------------------------

Release 1.2 first places spare cells in free sites of both release 1.1
layouts, which become the base layers that a tapeout would freeze (builds
``base_spare`` and ``final_spare``), and then makes the step on them by metal
and via changes only (builds ``base_eco2`` and ``final_eco2``). The RTL and
test changes are one patch per revision in ``eco/``, applied after the
revision's ECO 1 patch.

Each phase loop holds its pending count in two flops with the core reset on
the ungated core clock, and adds it to phi[23:22] after the loop filter's
outcome is selected, ahead of the quadrant selection of the sine table and
the phase register. That adds one two-bit addition to the commit stage and no
cycle to the phase loop, so the bounds of section 4.2 hold. The register file
decodes the write at address 0x22 (with ``PILOT.EN`` clear in the final
revision) and passes write-data bits 3:0, which already cross into the core
domain.

The change, written as the logic that the metal change adds to a spare build
(``eco/xpic_eco2_difference.sv``) and synthesized alone, is given in the
following table for each revision (run eco2_rtl_1). Three- and four-input
gates of the address decodes take two or three two-input spares each.

================================= ============ ============
Cells                             Base         Final
================================= ============ ============
Flops with reset (dfrtp)          4            4
Two-input gates, AOI, OAI, XOR    28           28
Three- and four-input gates       5            4
Total cells                       37           37
Two-input spares needed           41           42
================================= ============ ============

12.6 Release 1.3
----------------

Release 1.3 makes the same command from the same spare cells, with the
decoded ``QUARTER_TURN`` write held in a register of the register file, so
that only registered signals travel from the register crossing to the phase
loops. The count is still taken from the write data of the access, which
hold until the next access starts. Each pending count clears whenever its
phase loop's state gate opens, which is the function of release 1.2, since
the count is held at zero in reset. Addition modulo 4 and every rule of
section 12.2 are unchanged.

The ECO 2 builds of release 1.3 read revision 0x71 (base, ``ID``
0x5850_7107) and 0x72 (final, 0x5850_7207). They need values of their own
because software can tell them from release 1.2's builds by the LLR words: a
write whose strobe lands in the cycle before a committing update is taken by
that update in release 1.2 and by the next one in release 1.3 (section
12.1).

13 Verification and sign-off
============================

The reference model (``model/``) computes every LLR word of section 3 from
the input streams and the register writes. The self-checking testbench
(``tb/``) compares every LLR word, ``llr_last`` and every register read with
it. Sign-off is the installed ``signoff`` command with ``signoff/xpic.toml``,
which includes the specification's limits. The project's own checks measure
what the command does not: the bounds of section 4.2, the floorplan and scan
targets, a scan shift through every chain and a four-state simulation in
which no control output is unknown after reset. The design is flat, so the
sign-off run's timing is the flat timing of the block.

14 Release 2.0: low-power tapeout
=================================

14.1 Build
----------

The final revision's next all-layer tapeout is the build ``final_lp``. Its
function is the final revision's, with ECO 1, ECO 2 and the reader of
section 6.3 in RTL. One power patch (``lp/power.patch``) adds clock gates and
changes no function. Its register reads and LLR words equal the final
revision's in every cycle of every bench run, so software cannot tell the
two apart, and the build reads the final revision's revision 0x72 (``ID``
0x5850_7207).

The layout is made again from the RTL in the base revision's routed outline,
pins and pin order, with the final revision's modes, macros, crossings and
power sources. It carries the spare cells of the next base layers (Spare
cells for the next base-layer freeze, section 1): 454 spares and 30 tie
cells in 30 clusters, placed after placement and its clock gates and before
the clock tree, with every anchor found in the placed database. The spares
take 3,508 um2, 0.32 points of the core less the macros, so the build's
utilization target is the final revision's 47.7% plus the spares, 48.0% on
the routed layout. The placed layout with its spares is held to the final
revision's placement limit of 48.0% and takes 47.96%. The routed layout
takes 49.5%, because the ECO logic that this build carries in RTL and the
tree and repair that it needs come on top, so the routed target is missed by
1.5 points.

14.2 SRAM clock gating
----------------------

Each SRAM clock pin goes through a clock gate of its own, with ``scan_en`` as
the test enable: ``clk0`` of each macro on its port-0 select (the access term
of the deskew macros, the write term of the codeword macros) and ``clk1`` of
each codeword macro on its read term. A port therefore sees a clock edge only
in a cycle in which it is used. The macros' Liberty charges each clock edge
the same energy whether or not the port is selected, so an idle cycle costs
nothing once its edge is gated.

The read data are held exactly as with the select low. With the select low
the macro's model makes the port's read output unknown after the edge, and
with no edge it holds the last read. The design registers read data only in
the cycle after a read, which in both cases follows an edge with the select
high, so every registered value is the same. The gate latches the select of
the same cycle while the clock is low. The clock pins of the gated macros
stay balanced with the registers (section 8).

14.3 Register gating
--------------------

Eight register groups that load in fewer than one cycle in 300 on the
workload get a clock gate on their load condition: the deskew's start index,
late index and relative offset, the packer's half lengths, length and next
length, the output skid register and the register port's read data. A gate
on a register with a reset also opens while the reset is asserted, so that
the register sees its clock during reset. No gate is removed, since no
enable is constant in functional operation. The skid register's gate is
enabled from ``llr_ready`` and meets the clock-gating check within the
port's window at both corners. The bounds of section 4.2 are unchanged:
phase loop 6 of 8 cycles, coefficient loop 13 of 14, first word -46 of 20.

14.4 Power
----------

The goal is at most 78.0 mW on the bench workload at ss_100C_1v60, SRAMs
included at their Liberty power plus the 5 mW each that the limits add for
analysis. The reference build, the same RTL and spares laid out by the final
revision's released flow, takes 96.953 mW (run lp_reference_2). Every power figure rests on the
SRAMs' typical-only model and is an estimate, and glitches are not counted.
The figures of the build are given in the release record (Agapanthus-XPIC
releases, section 5).
