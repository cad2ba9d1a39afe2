.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

=====================
Design review record
=====================

1 Scope
=======

The plan was read by reviewers who had no part in it and were given only the
requirements and the plan. Each fault below was shown with a concrete failing
case. Rows R1 to R12 come from the first review, rows S1 to S5 from a second
reading of the plan. No requirement was eased by any fix.

The status column gives the result of the covering test or run on the design
and names the run, recorded in ``runs/``, that gave it.

2 Findings
==========

The findings are listed in the following table.

+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| Row   | Failing case                        | Sev.   | Fix                            | Test or run                    | Status                   |
+=======+=====================================+========+================================+================================+==========================+
| R1    | A centred reference tap delays the  | high   | Cut-through delivery: the      | Latency script on RTL          | pass: cycle bounds,      |
|       | last decision by 3c cycles, so      |        | reader enters a half after its | simulation at deskew 0, ready, | bench workload and       |
|       | store-and-forward delivered the     |        | first word and follows the     | 1024-QAM, 512 and 8,192 LLRs,  | stalls (signoff_2)       |
|       | first word 18 + 3c = 30 cycles      |        | writer; halves interleaved by  | c = 0 and centre; bench runs   |                          |
|       | after the last sample (bound 20).   |        | word address; reference tap is | with ready held and stalled.   |                          |
|       |                                     |        | a register.                    |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R2    | One slot enable on all coefficients | med.   | One write enable per fold      | Cycle-bound script, every fold | pass: cycle bounds,      |
|       | puts the last fold group's first    |        | group, each written in the     | group.                         | 11/12/13 cycles          |
|       | use at cycle 15 (bound 14).         |        | cycle its last old read ends;  |                                |                          |
|       |                                     |        | sign-only de-rotation.         |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R3    | In the final revision a stage added | med.   | The rotator reads the table    | Cycle-bound script on both     | pass on the base (6      |
|       | behind a separate in-use register   |        | register directly; the base    | revisions.                     | cycles); final revision  |
|       | moves the first use of a new phase  |        | keeps one spare cycle.         |                                | not built                |
|       | from cycle 6 to 9 (bound 8).        |        |                                |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R4    | A registered ``llr_ready`` loses a  | high   | ``llr_ready`` drives the two-  | Bench run with random ready    | pass: bench stalls       |
|       | word and repeats the next when the  |        | entry skid buffer's load       | and single-cycle drops, every  | (signoff_2)              |
|       | decoder drops ready for one cycle.  |        | enables directly.              | word compared.                 |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R5    | A zero shifted into a reset         | high   | In ``test_mode`` each reset    | Scan shift simulation through  | pass: scan shift on the  |
|       | synchronizer resets its domain      |        | synchronizer passes its pin    | all nine chains with zeros in  | routed netlist           |
|       | during shift and in capture.        |        | through.                       | every synchronizer stage.      |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R6    | A core reset after the acknowledge  | med.   | Crossing holding registers     | Bench: each reset in every     | pass: bench handshake    |
|       | enters the ``reg_clk`` synchronizer |        | have no reset; outcomes stated | cycle of a read and a write    | (signoff_2)              |
|       | returned a torn read; a ``reg_clk`` |        | in the interface               | handshake, and an access in    |                          |
|       | reset cleared data the core was     |        | specification, section 4.      | the first cycle after each     |                          |
|       | sampling.                           |        |                                | reset.                         |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R7    | A core reset in mid-codeword drops  | med.   | Integration rule: the decoder  | Bench: core reset in mid-      | pass: bench core_reset   |
|       | ``llr_valid`` without ``llr_last``; |        | input is reset with            | codeword, next codeword        | (signoff_2)              |
|       | an unreset decoder misframes.       |        | ``core_rst_n``.                | checked whole.                 |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R8    | One radio stops for 8 symbols;      | med.   | Frame flags compared at every  | Bench: one stream paused,      | pass: bench radio        |
|       | pairing by stream index then pairs  |        | pair; mismatch and overrun set | status and counter read,       | (signoff_2)              |
|       | H(m) with V(m+8) for good,          |        | sticky bits and counters; a    | realignment by a DESKEW write, |                          |
|       | silently.                           |        | DESKEW write realigns.         | clean codewords after.         |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R9    | At 1024-QAM a slot completes up to  | med.   | As R1: interleaved macros,     | Workload run with codeword     | pass: bench workload     |
|       | three words, so one port needs      |        | writer first, reader           | lengths that end in a three-   | (signoff_2)              |
|       | three cycles for the last writes.   |        | following.                     | word slot.                     |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R10   | The unused port-1 pins of corner    | med.   | Core inset at least 10 um on   | Routing opens and LVS on the   | pass: routing and LVS    |
|       | macros face outward; flush with the |        | every side, macros flush with  | first full pass; floorplan     | (signoff_1), floorplan   |
|       | die edge they cannot be tied off.   |        | the core edge.                 | check of the inset.            | check                    |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R11   | The central column would hold the   | med.   | Equalizer spreads into the     | Density map and global-route   | recorded in route_1:     |
|       | equalizer at about 63% local        |        | west end of the middle         | overflow per region at the     | column and channel 45%,  |
|       | density against 44% overall.        |        | channel; a quarter turn of the | first placed run.              | 5 tracks over            |
|       |                                     |        | deskew macros is the fallback. |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R12   | Port budgets, half-cycle SRAM reads | none   | No change; SRAM slacks are     | Sign-off timing and IR on the  | pass: slack and IR       |
|       | and end-fed met5 IR drop were       |        | estimates on typical-only      | first full pass.               | (signoff_1), IR 0.94%    |
|       | recomputed and close.               |        | models.                        |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| S1    | Offset 0, H valid at cycle 3k and V | med.   | After a flush or reset the     | Bench: deskew 0 and +-255 with | pass: bench deskew       |
|       | at 3k+1: a flush between the two    |        | deskew pairs a late-stream     | the valids in different cycles | (signoff_2)              |
|       | valids pairs H(k+1) with V(k) for   |        | frame start with the early     | of a slot and flushes in each  |                          |
|       | good; one cycle later it pairs them |        | frame start in a window of     | cycle.                         |                          |
|       | right.                              |        | three around the offset.       |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| S2    | A flush after pair 100 of a         | med.   | A flush cuts the open codeword | Bench: flush in mid-codeword,  | pass: bench overflow     |
|       | codeword at offset 50 splices pair  |        | with erasures (CW_CUT), clears | cut codeword and the next one  | (signoff_2)              |
|       | 151 onto it and shifts every later  |        | the pipeline, and pairing      | checked whole.                 |                          |
|       | codeword by 1,000 LLRs.             |        | restarts at a frame start.     |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| S3    | A codeword cut after 10 of 1,024    | med.   | The writer records the cut     | Bench: frame start early in a  | pass: bench overflow     |
|       | words needs 1,014 zero writes while |        | address and moves to the other | long codeword, next codeword   | (signoff_2)              |
|       | the next frame already produces     |        | half at once; the reader sends | checked whole.                 |                          |
|       | words, so they are lost.            |        | zero words past the cut.       |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| S4    | A length written as 64 while writer | med.   | Every data-path setting is     | Bench: MODULATION and          | pass: bench modulation   |
|       | and reader are past word 100 never  |        | sampled at a frame-start pair  | CW_LENGTH written mid-frame,   | and stalls (signoff_2)   |
|       | ends the codeword; a modulation     |        | and carried with it; REF_TAP   | checked from the next frame    |                          |
|       | change slices buffered symbols with |        | at a flush.                    | start.                         |                          |
|       | the new constellation.              |        |                                |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| S5    | A codeword end inside a pair (8,192 | med.   | Continuous packing: the LLRs   | Bench: 64-QAM and 1024-QAM     | pass: bench stalls       |
|       | LLRs at 1024-QAM ends 12 LLRs into  |        | left after a codeword's last   | with several codewords per     | (signoff_2)              |
|       | a pair) is undefined.               |        | word begin the next codeword.  | frame.                         |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+


3 Final revision
================

The plan's section on revisions was read once before design work, which gave rows F1 to F4. The final revision's specification was then read by one further reviewer who had no part in it and was given only the requirements and the specification, which gave rows F5 to F10. The rows are listed in the following table. Run final_bench is the sign-off bench of the final configuration on commit d2575e8; run final_sign_3 is the sign-off of the final configuration at commit ad67602, whose bench adds runs pilot_open and pilot_quadrant.

+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| F1    | With pilots on the frame-start pair | high   | Pilot outputs reach the packer | Bench pilot_packing: 64-QAM    | pass: final_bench        |
|       | is a pilot pair; a packer that sees |        | valid with a clear data bit;   | and 1024-QAM, frames leaving   |                          |
|       | only data outputs misses every      |        | frame event, cut and length    | codewords open, length changed |                          |
|       | frame start and fills the open      |        | from every valid output, LLRs  | mid-frame.                     |                          |
|       | codeword with the next frame's      |        | from data outputs only.        |                                |                          |
|       | LLRs.                               |        |                                |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| F2    | The base bench reads 0x10 to 0x1F   | med.   | Equivalence claimed for LLRs   | Base runs on the final RTL     | pass: final_bench        |
|       | as 0 and writes all ones there; a   |        | and the base's registers       | with the new map's checks;     |                          |
|       | zero seed holds the LFSR at zero.   |        | except the ID revision; seeds  | bench pilot_zero_seed.         |                          |
|       |                                     |        | reset non-zero and a written   |                                |                          |
|       |                                     |        | zero stores the reset value.   |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| F3    | A cross product is zero at a half   | med.   | Full complex correlation; the  | Bench pilot_turns (180, 90,    | pass: final_bench        |
|       | turn as at lock, so a decision-     |        | quadrant steps the NCO by      | -90 degree starts);            |                          |
|       | directed false lock at a half or    |        | whole quarter turns at each    | pilot_false_lock with pilots   |                          |
|       | quarter turn stands.                |        | block end.                     | off.                           |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| F4    | Setting PILOT.JOINT starts the      | med.   | Handover: the common frequency | Bench pilot_switch: JOINT set  | pass against the model   |
|       | common frequency from 0 and both    |        | loads the branches' mean;      | and cleared at frame starts    | (final_sign_3);          |
|       | branches slip.                      |        | clearing keeps it in both.     | with an offset, every word     | decisions against sent   |
|       |                                     |        |                                | against the model.             | symbols miss at the      |
|       |                                     |        |                                |                                | reset gains, cause in    |
|       |                                     |        |                                |                                | section 4 (W1, W2), open |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| F5    | Quadrant from the block's mean      | med.   | Kept as specified (section     | Bench pilot_quadrant: starts   | pass: final_sign_3;      |
|       | phase is applied at its end; with   |        | 10.3): q from the block's sum, | at 90, 180 and -90 degrees at  | other modulations with   |
|       | KP 0 at QPSK the loop swings        |        | applied at its last pair. The  | QPSK with KP 0 and L = 8, 16   | KP 0 not run             |
|       | between quarter turns.              |        | swing was not reproduced.      | and 32; pilot_turns at 16-,    |                          |
|       |                                     |        |                                | 64- and 1024-QAM.              |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| F6    | 16-QAM lock near 28 degrees is not  | med.   | Acquisition at P = 64 and the  | Bench pilot_sizes covers the   | open: documented         |
|       | ended at P = 512 with L = 8.        |        | longest block; specification   | settings; the lock case itself |                          |
|       |                                     |        | 10.3 states the limitation.    | is not run.                    |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| F7    | Whether an output without LLRs      | med.   | A codeword opens with its      | Bench pilot_open: codewords    | pass: final_sign_3       |
|       | opens a codeword is undefined       |        | first LLR; pilot outputs       | ending before the trailing     |                          |
|       | (flush inside the first pilot       |        | neither open nor cut one       | block, a flush after a frame's |                          |
|       | block, codeword ending before       |        | (specification 10.2). Model    | first pilot outputs (no cut),  |                          |
|       | trailing pilots).                   |        | and RTL already did so.        | a flush in the data (one cut). |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| F8    | The reset-value claim read too      | low    | Claim reworded: with EN and    | Base runs on the final RTL     | pass: final_bench        |
|       | broadly: 0x10 and 0x11 read reset   |        | JOINT clear in every frame;    | with the new register checks.  |                          |
|       | values and a write can enable       |        | 0x10 to 0x13 are the final     |                                |                          |
|       | pilots.                             |        | revision's registers.          |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| F9    | The spare step of the phase loop    | low    | Stage table in specification   | Cycle-bound script on the      | pass: phase 6 cycles     |
|       | was never defined.                  |        | 10.5.                          | final RTL.                     | (final_signoff)          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| F10   | PILOT and PILOT_SEED are two        | low    | Write order stated in the      | Not driven by a bench run.     | open: documented         |
|       | writes; a frame start between them  |        | interface, section 2.3, and a  |                                |                          |
|       | runs new settings with old seeds.   |        | row in the table of requests   |                                |                          |
|       |                                     |        | that meet.                     |                                |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+


4 Weaknesses found by probing
=============================

The following weaknesses were found by probe simulations of the final
revision's bench (scratch copies with extra prints and changed channels, not
committed) and by reasoning on the model. None is a difference between the
RTL and the model; each is listed because a user of the block would meet it.

W1. Pilot runs with a carrier offset (``pilot_shared_joint``,
``pilot_shared_apart``, ``pilot_two_offsets``, ``pilot_switch``) decide up to
a few percent of symbols differently from the sent ones, although every LLR
word matches the model. Two causes were found. The bench's channel gain of
0.97 puts the constellation's corners, and so every pilot, at the 10-bit
input's limit of 511 once the constellation is turned by more than about 4
degrees at 1024-QAM (7 at 256-QAM, 10 at 64-QAM), and the clipped pilots bias
the pilot phase against the data by 2 to 4 degrees. The offsets of these runs
(1.2e-3 to 2e-3 radians a symbol) are also above what the loop at the reset
gains (KP 3, KI 12) pulls in, which the probes put near 5.6e-4 at 64-QAM and
3.6e-4 at 256-QAM. The shared-oscillator runs acquire at P = 128, not at the
P = 64 that section 10.3 asks for. A clean fix would need pilots below the
corner amplitude, which is a change of the pilot format and so of the far-end
modem; it is not made. The runs stay in the bench as listed misses and print
their decision counts (``+decisions_report``); without that option they fail.

W2. Base revision, kept because its RTL is frozen: the NCO frequency drifts
by the rounding of ``pd >>> KI`` (about half a step a update, always the same
sign), and the equalizer's coefficients absorb part of a static rotation (a
coefficient moved by -428 at +10 degrees), so the loop and the equalizer share
the phase.

W3. Base revision: the equalizer's decision-directed gain acquisition fails
when the input gain is 0.78 or lower (64-QAM, 1,846 to 1,936 of 2,400
decisions wrong in the probes). The specification sets no input level range;
integration rule I8 states the level that the bench uses.

W4. Row F6 (16-QAM lock near 28 degrees at long periods) is documented, not
driven by a bench run; row F10 (the order of the two pilot register writes)
is documented, not driven by a bench run.
