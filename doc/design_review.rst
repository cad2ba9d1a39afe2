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
|       | three words, so one port needs      |        | the writer on port 0 and the   | lengths that end in a three-   | (signoff_2)              |
|       | three cycles for the last writes.   |        | reader following on port 1.    | word slot.                     |                          |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| R10   | The pins on the outer faces of      | med.   | Core inset at least 10 um on   | Routing opens and LVS on the   | pass: routing and LVS    |
|       | corner macros (unused port-1        |        | every side, macros flush with  | first full pass; floorplan     | (signoff_1), floorplan   |
|       | pins, the codeword macros' write    |        | the core edge.                 | check of the inset.            | check                    |
|       | data); flush with the die edge      |        |                                |                                |                          |
|       | they cannot be tied off or          |        |                                |                                |                          |
|       | routed.                             |        |                                |                                |                          |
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


4 Functional ECO 1
==================

The plan's section on the input level range (release 1.1) was read once
before design work by one reviewer who had no part in it and was given the
requirements, the plan and release 1.0's documents and RTL. The reading
worked cases through a reduced single-branch model, and the bit-exact model
then measured each case in run level_model_1. The rows are listed in the
following table, each with the runs that cover it.

+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| E1    | Gain error and one gain for two     | high   | A start gain for each branch   | Model run level_model_1: g     | level_model_1: cold      |
|       | radios. 1024-QAM at level 0.5 with  |        | (START_GAIN_H, START_GAIN_V),  | swept over +-2 dB at levels    | 1024-QAM -0.05 to +0.15  |
|       | g 1 dB low settles at a false point |        | g = 1 / level. The capture     | 0.5 and 0.73, cold and ladder  | dB at 0.5, below it a    |
|       | with almost every decision wrong;   |        | range of g is measured for     | starts. Bench level_split;     | false lock (77 to 94%    |
|       | one setting for H at 0.5 and V at   |        | every modulation and given in  | gain_edges (both edges and one | wrong); ladder -1.55 dB  |
|       | 0.8 gives V an effective gain of    |        | integration rules I9 and I10.  | run outside).                  | to beyond +2 dB. Bench   |
|       | 1.55.                               |        |                                |                                | level_split and          |
|       |                                     |        |                                |                                | gain_edges pass in sign- |
|       |                                     |        |                                |                                | off (runs eco1_signoff_2 |
|       |                                     |        |                                |                                | and _4, gain_edges at    |
|       |                                     |        |                                |                                | seed 8); gain_edges      |
|       |                                     |        |                                |                                | misses a cold edge at    |
|       |                                     |        |                                |                                | level 0.5 on seeds 5 and |
|       |                                     |        |                                |                                | 7 (run gain_edges_seeds, |
|       |                                     |        |                                |                                | W6).                     |
|       |                                     |        |                                |                                | level_model_3 (1,000     |
|       |                                     |        |                                |                                | seeds a point): cold     |
|       |                                     |        |                                |                                | 1024-QAM 0.00 to +0.75   |
|       |                                     |        |                                |                                | dB at 0.5, 0.00 to +0.70 |
|       |                                     |        |                                |                                | at 0.73, no lock failure |
|       |                                     |        |                                |                                | inside; 37 of 1,000 fail |
|       |                                     |        |                                |                                | at -0.05 dB (0.5); every |
|       |                                     |        |                                |                                | ladder start locked.     |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| E2    | At level 0.5 with g = 2 each LMS    | high   | Integral step rounded to       | Model run level_model_1: 1024- | level_model_1: 17 to 25  |
|       | update is a quarter of its relative |        | nearest, ties up, at the       | and 256-QAM at 0.5, exact g, 8 | wrong per seed without a |
|       | size, and the NCO's rounding bias   |        | commit (specification 11.2).   | seeds of 200,000 symbols, both | remedy, 70 to 96 with    |
|       | (W2) turns the constellation faster |        | The LMS_STEP rule was measured | remedies. Bench drift_hold.    | the LMS_STEP rule, 0     |
|       | than the reference tap follows.     |        | worse and is not taken.        |                                | with the rounding. Bench |
|       |                                     |        |                                |                                | drift_hold passes on     |
|       |                                     |        |                                |                                | both ECO builds (runs    |
|       |                                     |        |                                |                                | eco1_signoff_2 and _4)   |
|       |                                     |        |                                |                                | and fails on the RTL     |
|       |                                     |        |                                |                                | without the rounding.    |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| E3    | The level range reached 1.0, where  | med.   | Level range 0.5 to 0.73        | Model run level_model_1:       | level_model_1: clean 0.5 |
|       | the 1024-QAM corners clip beyond    |        | (integration rule I8), with    | levels 0.5 to 1.0, cold and    | to 0.73 with the ladder  |
|       | about 4 degrees of carrier phase    |        | acquisition from QPSK frames   | ladder starts at 0 to 45       | to 40 deg and a turning  |
|       | and are decided one level inward.   |        | (rule I10).                    | degrees, a turning carrier.    | carrier; cold starts at  |
|       |                                     |        |                                | Bench level_range;             | 20 and 45 deg fail (W5). |
|       |                                     |        |                                | level_phase.                   | Bench level_range,       |
|       |                                     |        |                                |                                | level_phase and          |
|       |                                     |        |                                |                                | level_turn pass (runs    |
|       |                                     |        |                                |                                | eco1_signoff_2 and _4);  |
|       |                                     |        |                                |                                | at 45 deg a branch may   |
|       |                                     |        |                                |                                | settle a quarter turn    |
|       |                                     |        |                                |                                | off (W5).                |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| E4    | New registers on the wrong clock. A | med.   | Each field on its own write-   | Equivalence of the ECO netlist | Registers and clocks     |
|       | START_GAIN flop on REF_TAP's gated  |        | gated clock, the copies on the | with the patched RTL; bench    | checked against the      |
|       | clock loses a write of 2.0 and      |        | deskew's flush clock; fields   | gain_writes; scan shift        | patched synthesis before |
|       | loads 3 LSB when REF_TAP = 3 is     |        | in write-data bits 12:0; new   | through every chain of the ECO | the ECO                  |
|       | written.                            |        | core flops on the core chains  | builds; sign-off timing in     | (flow/eco_registers.py,  |
|       |                                     |        | only.                          | shift mode.                    | planted wrong clock      |
|       |                                     |        |                                |                                | found). Equivalence      |
|       |                                     |        |                                |                                | passes on the base ECO   |
|       |                                     |        |                                |                                | build; on the final one  |
|       |                                     |        |                                |                                | 19 registers of an       |
|       |                                     |        |                                |                                | untouched multiplier     |
|       |                                     |        |                                |                                | stay undecided (pending, |
|       |                                     |        |                                |                                | tool row). Bench         |
|       |                                     |        |                                |                                | gain_writes, scan shift  |
|       |                                     |        |                                |                                | through every chain and  |
|       |                                     |        |                                |                                | shift-mode timing pass   |
|       |                                     |        |                                |                                | (runs eco1_signoff_2 and |
|       |                                     |        |                                |                                | _4).                     |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| E5    | The claim of equality with release  | low    | Claim limited to LLR words and | Release 1.0 bench runs on each | Every release 1.0 run    |
|       | 1.0 fails at 0x0F and at any NCO    |        | llr_last against the change's  | ECO build against the change's | passes on both ECO       |
|       | change, and one patch cannot apply  |        | model, and to every register   | model with the map checks      | builds against the       |
|       | to both revisions without fuzz.     |        | except ID, 0x20 and 0x21       | replaced; bench registers;     | change's model, with the |
|       |                                     |        | (interface 2.4). One patch per | make applies each patch        | map checks of ID, 0x20   |
|       |                                     |        | revision.                      | without fuzz.                  | and 0x21 replaced (runs  |
|       |                                     |        |                                |                                | eco1_signoff_2 and _4);  |
|       |                                     |        |                                |                                | make applies each patch  |
|       |                                     |        |                                |                                | with no fuzz.            |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+


5 Metal-only ECO 2
==================

The plan's section on spare cells and the quarter-turn step (release 1.2) was
read once before design work, in a reading that was given the requirements,
the plan and the released design's documents and run records. Five faults were shown, none of high severity. The bit-exact model
then settled the step's behaviour in run quarter_turn_model_1. The rows are
listed in the following table, each with the runs that cover it.

+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| G1    | Final revision, PILOT.EN set, P =   | med.   | The write is ignored while     | Model run                      | Bench                    |
|       | 64, L = 32: the pilots end a        |        | PILOT.EN is set in the PILOT   | quarter_turn_model_1: pilots   | quarter_turn_pilots      |
|       | quarter-turn lock at the first      |        | register (specification 12.2). | on, and a write after PILOT.EN | passes on the final ECO  |
|       | block's end, but a QPSK codeword of |        | Rule I10 uses the command only | is cleared inside a pilot      | 2 RTL: with PILOT.EN set |
|       | 512 LLRs needs four block ends      |        | without pilots, from the frame | frame. Bench                   | the command is ignored,  |
|       | before the decoder can report the   |        | after PILOT.EN is cleared. The | quarter_turn_pilots.           | joint filter off and on; |
|       | lock. The command that rule I10     |        | frame's own setting is not     |                                | a write after the field  |
|       | then sends turns a corrected branch |        | used, because no register      |                                | is cleared, in a frame   |
|       | off until the next block's end (up  |        | carries it to the phase loop.  |                                | that still has pilots,   |
|       | to 4,064 outputs at P = 4,096), and |        |                                |                                | leaves 119 (H) and 31    |
|       | a step 21 pairs into a block makes  |        |                                |                                | (V) outputs wrong until  |
|       | the estimator add a second step.    |        |                                |                                | the pilots turn the      |
|       |                                     |        |                                |                                | branch back (run         |
|       |                                     |        |                                |                                | quarter_turn_bench, W9). |
|       |                                     |        |                                |                                | Model: no change in 120  |
|       |                                     |        |                                |                                | runs with pilots on      |
|       |                                     |        |                                |                                | (quarter_turn_model_1).  |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| G2    | Equivalence on the final revision's | med.   | Planned as a tool row on both  | Equivalence runs of both final | final_spare leaves the   |
|       | 1.2 builds. The spare build keeps   |        | final builds from the start,   | builds against their start     | 19 registers undecided   |
|       | release 1.0's multiplier, so the    |        | with two stand-ins: the        | builds; the own proof of each  | (tool row, runs spare_1  |
|       | prover leaves the 19 registers of   |        | command's equivalence against  | undecided cone, seen to fail   | and spare_signoff_3);    |
|       | u_branch_v.product_i[0] undecided   |        | the start build's netlist for  | once on a planted fault.       | its own checks run the   |
|       | again, and the ECO 2 build's fresh  |        | every register outside the     |                                | cone proof, which passes |
|       | synthesis rebuilds all sixteen      |        | change, and the project's own  |                                | in 184 s. On final_eco2  |
|       | product cones differently. Under    |        | complete proof of each         |                                | the prover decided every |
|       | the release bars the item fails.    |        | undecided cone.                |                                | register against the     |
|       |                                     |        |                                |                                | patched RTL's synthesis  |
|       |                                     |        |                                |                                | (runs eco2_1 and         |
|       |                                     |        |                                |                                | eco2_signoff_2), and     |
|       |                                     |        |                                |                                | against the start        |
|       |                                     |        |                                |                                | netlist exactly the      |
|       |                                     |        |                                |                                | change's 49 registers    |
|       |                                     |        |                                |                                | differ (run eco2_1); the |
|       |                                     |        |                                |                                | cone proof passes there  |
|       |                                     |        |                                |                                | too (140 s).             |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| G3    | The own floorplan and scan check    | low    | The check counts unused spare  | Floorplan and scan check on    | The check counts unused  |
|       | counts every cell with an SCD pin   |        | flops apart, and holds a spare | all four new builds, with a    | spare flops apart and    |
|       | as a scan flop and fails when chain |        | or ECO build to its start      | planted fault (a design flop   | holds routed builds to   |
|       | members differ from scan flops, so  |        | build's routed utilization     | left off its chain) that still | their start plus the     |
|       | every build with unused spare flops |        | plus the area that the change  | fails it.                      | change's area; planted   |
|       | fails. The final builds also pass   |        | adds.                          |                                | spare faults found (run  |
|       | the check's 48.0% (release 1.1      |        |                                |                                | floorplan_check_2). Both |
|       | final 48.4%, about 450 spares add   |        |                                |                                | spare builds pass it, 19 |
|       | about 0.3 point).                   |        |                                |                                | unused spare flops each  |
|       |                                     |        |                                |                                | (base 45.215% of         |
|       |                                     |        |                                |                                | 45.215%, final 48.771%   |
|       |                                     |        |                                |                                | of 48.772%), and the     |
|       |                                     |        |                                |                                | scan shift check passes  |
|       |                                     |        |                                |                                | with them (run spare_1   |
|       |                                     |        |                                |                                | and the spare sign-off   |
|       |                                     |        |                                |                                | runs). On both ECO 2     |
|       |                                     |        |                                |                                | builds the check passes  |
|       |                                     |        |                                |                                | with 15 unused spare     |
|       |                                     |        |                                |                                | flops apart and the four |
|       |                                     |        |                                |                                | used ones on core chains |
|       |                                     |        |                                |                                | (run eco2_signoff_1 and  |
|       |                                     |        |                                |                                | _2).                     |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| G4    | Rerouted-net goals. ECO 1's script  | low    | The bound allows for moved     | Sign-off frozen check and      | Spare builds: the stage  |
|       | routed 1,642 (base) and 1,511       |        | neighbours at ECO 1's measured | goals on the spare and ECO 2   | holds every other net's  |
|       | (final) nets and sign-off counted   |        | ratio (about 1.5 rerouted nets | builds.                        | wire, so sign-off counts |
|       | 2,406 and 2,156 rerouted, 43% to    |        | for each routed one), unless   |                                | 53 (base) and 49 (final) |
|       | 47% more, because the router moves  |        | the stage holds the other      |                                | rerouted nets, exactly   |
|       | neighbours aside. A goal taken from |        | nets' wiring. ECO 2's count    |                                | the tie nets (runs       |
|       | the tie nets or ECO 2's net count   |        | comes from the change's        |                                | spare_1, spare_signoff_2 |
|       | alone fails.                        |        | synthesized difference.        |                                | and _3). ECO 2: 149 and  |
|       |                                     |        |                                |                                | 166 rerouted against     |
|       |                                     |        |                                |                                | bounds of 433 and 424,   |
|       |                                     |        |                                |                                | no other net changed     |
|       |                                     |        |                                |                                | (runs eco2_2,            |
|       |                                     |        |                                |                                | eco2_signoff_1 and _2).  |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| G5    | Telling the builds apart. The       | low    | Revisions 0x31 and 0x32 fixed  | Bench id_read on every build   | Bench id_read passes:    |
|       | revision field is 0x11 (base) and   |        | in the interface description   | against the interface's table; | 0x5850_1107 and          |
|       | 0x12 (final) in release 1.1. A      |        | (2.5) before the spare list:   | the release 1.1 register runs  | 0x5850_1207 on the       |
|       | metal change can only clear a       |        | bit 13 of the ID read gains an | read ID against the model.     | release 1.1 RTL,         |
|       | constant bit or add a read term:    |        | OR with the address-0 decode,  |                                | 0x5850_3107 and          |
|       | from 0x12 cuts reach 0x10, 0x02 or  |        | whose spare gates are reserved |                                | 0x5850_3207 on the ECO 2 |
|       | 0x00, and 0x02 is final 1.0's       |        | in the register file's         |                                | RTL builds, where the    |
|       | value. Without an added read term   |        | cluster. The spare builds keep |                                | release 1.1 value fails  |
|       | QUARTER_TURN reads 0 like any free  |        | 0x11 and 0x12.                 |                                | (run                     |
|       | address and only a live NCO jump    |        |                                |                                | quarter_turn_bench). The |
|       | would show the build.               |        |                                |                                | ECO 2 layouts build the  |
|       |                                     |        |                                |                                | term from a spare        |
|       |                                     |        |                                |                                | inverter and nand2b      |
|       |                                     |        |                                |                                | beside the read-back     |
|       |                                     |        |                                |                                | register (run eco2_1).   |
|       |                                     |        |                                |                                | No bench ran on the      |
|       |                                     |        |                                |                                | netlists.                |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+


6 ECO 2 closure
===============

The plan's section on ECO 2 closure on the frozen base layers (release 1.3)
was read before the fourth attempt, with release 1.2's run records and the
findings of run eco2_findings. Four faults were shown, one of high
severity. The rows are listed in the following table, each with the runs
that cover it.

+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| Row   | Failing case                        | Sev.   | Fix                            | Test or run                    | Status                   |
+=======+=====================================+========+================================+================================+==========================+
| H1    | Multicycle path from the crossing.  | high   | No multicycle path. The        | Bench runs                     | Both builds pass every   |
|       | access_addr and access_wdata hold   |        | decoded write is registered    | quarter_turn_back_to_back      | bench run; the sweep's   |
|       | for an access's steps, but the      |        | beside the register file, and  | (both orders, the port's       | step lands only on       |
|       | pending count loads every cycle, so |        | the count is taken from        | fastest rate) and              | commits two or more      |
|       | a 2-cycle path from them would let  |        | access_wdata in the next       | quarter_turn_sweep; the step   | cycles after the strobe, |
|       | QUARTER_TURN and the next write     |        | cycle, while it still holds.   | and data checks; the           | and the checks fail on   |
|       | share a strobe: a step gained with  |        | The added cycle is in the      | sign-off's exceptions item.    | planted faults (run      |
|       | no command, or one lost.            |        | specification (12.1).          |                                | quarter_turn_bench_2).   |
|       |                                     |        |                                |                                | No exception was added   |
|       |                                     |        |                                |                                | (run eco2_4).            |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| H2    | Size-1 spares as buffers. A size-1  | med.   | Strong drivers counted by      | Sign-off electrical item on    | Not met. Every strong    |
|       | cell that drives to the next        |        | cluster before placement and   | both ECO 2 builds; the stage's | driver of the phase-loop |
|       | cluster, 57 to 185 um away, puts    |        | held for size-1 drivers of     | held-driver count.             | and register-file        |
|       | about 33 fF of wire on its output;  |        | nets that leave their cluster; |                                | clusters is taken, and   |
|       | on the base of release 1.2          |        | chains of size-2 buffers and   |                                | 32 (base) and 102        |
|       | spare_c016_06 drove 97 fF.          |        | up only; logic spares never    |                                | (final) pins miss the    |
|       |                                     |        | buffer.                        |                                | slew limit at ss (run    |
|       |                                     |        |                                |                                | eco2_4; pending rows).   |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| H3    | The base taps far registers. The    | med.   | Each pending count clears on   | Equivalence of both ECO 2      | Equivalence passes on    |
|       | commit term came from               |        | its phase loop's state-gate    | builds; make eco-loads, the    | the final build (run     |
|       | u_deskew.pair_issue and the         |        | enable. A released net is      | list of released pins whose    | eco2_signoff_3). Of 58   |
|       | reinitialization from the deskew's  |        | tapped at its nearest pin,     | load changed.                  | (base) and 54 (final)    |
|       | flush and restart, several hundred  |        | through a strong spare within  |                                | released nets whose load |
|       | um away.                            |        | 80 um where one is free.       |                                | changed, 2 and 9 meet a  |
|       |                                     |        |                                |                                | limit on the spare build |
|       |                                     |        |                                |                                | and miss it at ss (make  |
|       |                                     |        |                                |                                | eco-loads); 12 and 19    |
|       |                                     |        |                                |                                | taps found no strong     |
|       |                                     |        |                                |                                | spare (run eco2_4).      |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+
| H4    | Logic spares on scan paths. An      | low    | Scan and clock nets take spare | Scan shift simulation through  | Scan shift and every own |
|       | a21o_1 used as a buffer on a scan   |        | buffers and clock buffers      | every chain of both ECO 2      | check pass on the final  |
|       | path stopped the chain check 214    |        | only; a spare flop joins only  | builds (own check              | build (run               |
|       | flops short of scan_out[6].         |        | a clock leaf with slew to      | check-scan-shift); sign-off    | eco2_signoff_3); the     |
|       |                                     |        | spare.                         | clocks item.                   | clock item passes on     |
|       |                                     |        |                                |                                | both builds (run         |
|       |                                     |        |                                |                                | eco2_4).                 |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------+


7 Low-power tapeout
===================

The plan's section on the final revision's low-power tapeout (release 2.0)
was read before any power change, with the reference build's figures. Five
faults were shown, one of high severity. The rows are listed in the
following table, each with the runs that cover it.

+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------------+
| Row   | Failing case                        | Sev.   | Fix                            | Test or run                    | Status                         |
+=======+=====================================+========+================================+================================+================================+
| P1    | Clock leaves sized to the limit.    | high   | Leaf slew at most 130 ps at tt | make check-clock-leaves on the | Met: worst clock pin 102.0 ps  |
|       | Sign-off holds clock pins to 150 ps |        | on routed parasitics, measured | routed final_lp with its       | at tt on the sign-off's        |
|       | at tt and the final ECO 2 build     |        | by the project's clock script. | planted slow leaf (check-      | parasitics (run                |
|       | already reaches 148.58 ps; about 1  |        |                                | clock-leaves-faults); sign-off | reader_signoff_1). The SRAM    |
|       | ps of slew per fF of new coupling   |        |                                | clocks item.                   | clock gates first drove their  |
|       | leaves no room for a spare flop     |        |                                |                                | pins at up to 151 ps and are   |
|       | beside a leaf at the limit.         |        |                                |                                | sized up after the tree (run   |
|       |                                     |        |                                |                                | lp_power_1). The plan's tree   |
|       |                                     |        |                                |                                | aims (depth 7, 2.2 ns, 300     |
|       |                                     |        |                                |                                | buffers, the reference's skew) |
|       |                                     |        |                                |                                | were missed by the three trees |
|       |                                     |        |                                |                                | tried (runs lp_cts_1,          |
|       |                                     |        |                                |                                | lp_power_1); the relaid        |
|       |                                     |        |                                |                                | build's tree takes 707         |
|       |                                     |        |                                |                                | buffers, depth 10 to 14, 3.569 |
|       |                                     |        |                                |                                | ns at ss.                      |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------------+
| P2    | SRAM chip-select gating saves       | medium | Each macro clock pin gated     | Power of the reference and of  | Met. Macro power 41.763 to     |
|       | nothing. The macros' Liberty        |        | through xpic_clock_gate on its | final_lp by unit; make check-  | 35.581 mW at ss (run           |
|       | charges clk0 the same energy on     |        | port's select (clk0 on the     | sram-gate beside the kit's     | reader_signoff_1), port duty   |
|       | every edge, selected or not, and    |        | access or write term, clk1 on  | macro model and its planted    | 0.651 (deskew) and 0.203 for   |
|       | the goal's first basis was the      |        | the read term), balanced with  | late and inverted enables; the | each codeword port (runs       |
|       | wrong build.                        |        | the registers, the tree        | locked bench on the patched    | activity_1, reader_checks_1).  |
|       |                                     |        | stage's SRAM check looking     | RTL; make check-clocks.        | Read data equal wherever the   |
|       |                                     |        | through the gate.              |                                | model's are defined; the       |
|       |                                     |        |                                |                                | planted late write, late read  |
|       |                                     |        |                                |                                | and inverted enables fail the  |
|       |                                     |        |                                |                                | check (runs lp_gates_1,        |
|       |                                     |        |                                |                                | reader_checks_1). Bench equal  |
|       |                                     |        |                                |                                | to the final revision's in     |
|       |                                     |        |                                |                                | every run (run                 |
|       |                                     |        |                                |                                | reader_trace_1).               |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------------+
| P3    | Removing an always-enabled gate     | medium | A gate is removed only where   | Module proofs of each changed  | Met. No gate removed (177      |
|       | raises power. An LMS delta gate is  |        | its enable is constant in      | module (P5); the table of      | multiplexers for each LMS      |
|       | open in 0.976 of the cycles, and    |        | functional operation; hold     | gates added and removed with   | delta gate, 117 for the        |
|       | removing it needs a hold            |        | multiplexers are counted       | duty and power (run            | packer's accumulator gate);    |
|       | multiplexer for each of its 177     |        | whenever a removal is judged.  | lp_gates_1).                   | eight gates added on 169 flops |
|       | registers.                          |        |                                |                                | that load in at most 0.003 of  |
|       |                                     |        |                                |                                | the cycles (run lp_gates_1).   |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------------+
| P4    | Downsizing stop on the wrong timer  | medium | Stop at +0.30 ns of setup at   | make check-downsized with its  | Stage made and judged on the   |
|       | and no electrical room. The flow's  |        | ss in sign-off's timing; a     | planted overloaded driver;     | final revision: 468 cells,     |
|       | timing differs from sign-off's by   |        | downsized driver keeps its     | sign-off timing of the         | 0.006 mW, setup +0.683 to      |
|       | 0.33 to 0.43 ns, and the last metal |        | load at most 70% of its limit  | downsized layout.              | +0.403 ns, every bound met but |
|       | ECO failed on the slew and load of  |        | and its slew at most 0.5 ns at |                                | hold 2 ps short of the flow's  |
|       | released nets.                      |        | ss.                            |                                | margin (run lp_downsize_1).    |
|       |                                     |        |                                |                                | Not taken into final_lp, whose |
|       |                                     |        |                                |                                | setup keeps its margin.        |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------------+
| P5    | Gating proof on two syntheses.      | medium | Each changed module proved on  | make check-gate-proofs and     | Met for the six changed        |
|       | Comparing a synthesis of the power  |        | its own, with gates modelled   | check-gate-proofs-faults;      | modules, each planted wrong    |
|       | patch with the final ECO 2 RTL      |        | as load enables, against the   | sign-off equivalence of        | enable rejected (run           |
|       | pairs differently built             |        | same module of the final ECO 2 | final_lp.                      | gate_proof_1). The SRAM        |
|       | multipliers, which the prover left  |        | RTL.                           |                                | wrappers' unknown read data    |
|       | undecided before.                   |        |                                |                                | after an idle edge rest on     |
|       |                                     |        |                                |                                | check-sram-gate, not on the    |
|       |                                     |        |                                |                                | proof. Sign-off equivalence of |
|       |                                     |        |                                |                                | final_lp decides every         |
|       |                                     |        |                                |                                | register (run lp_signoff_1).   |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------------+


8 Codeword store reader
=======================

A fault of the codeword store's reader was shown in simulation of release
1.3's base and final ECO 2 builds. The row is given in the following table
with the checks that cover it.

+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------------+
| Row   | Failing case                        | Sev.   | Fix                            | Test or run                    | Status                         |
+=======+=====================================+========+================================+================================+================================+
| L1    | The reader never gains on the       | high   | The writer has port 0 of each  | make check-reader-backlog: two | Met on the base, the final     |
|       | writer inside one half. Both share  |        | macro and the reader port 1,   | early frame starts with the    | revision and final_lp: 42 of   |
|       | port 0 of each macro, the writer    |        | so the reader moves a word in  | decoder always ready, and a    | 42 codewords, DROP_COUNT 0;    |
|       | first, so with the reader an even   |        | every cycle in which the       | 400-cycle decoder stall;       | the stall's 335 words drained  |
|       | number of words behind, each write  |        | decoder is ready, and the      | check-reader-backlog-faults    | in 1,962 cycles against 2,028. |
|       | blocks its next read. A cut         |        | backlog drains at one word per | with the shared port planted.  | The planted shared port gives  |
|       | codeword leaves an 850-word         |        | cycle less the writer's rate.  |                                | 41 codewords, DROP_COUNT 1 and |
|       | backlog, and the next short cut     |        |                                |                                | 26,304 cycles (run             |
|       | codeword finds the older half       |        |                                |                                | reader_backlog_1). Sign-off of |
|       | unread and drops a whole codeword   |        |                                |                                | all three builds (run          |
|       | with the decoder ready.             |        |                                |                                | reader_signoff_1).             |
+-------+-------------------------------------+--------+--------------------------------+--------------------------------+--------------------------------+


9 Weaknesses found by probing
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

W2. Release 1.0, kept because its RTL is frozen: the NCO frequency drifts
by the rounding of ``pd >>> KI`` (about half a step an update, always the same
sign), and the equalizer's coefficients absorb part of a static rotation (a
coefficient moved by -428 at +10 degrees), so the loop and the equalizer share
the phase. Release 1.1 rounds the step (row E2).

W3. Release 1.0: the equalizer's decision-directed gain acquisition fails
when the input gain is 0.78 or lower (64-QAM, 1,846 to 1,936 of 2,400
decisions wrong in the probes). Release 1.1 adds the start gains and a level
range (rows E1 and E3).

W4. Row F6 (16-QAM lock near 28 degrees at long periods) is documented, not
driven by a bench run; row F10 (the order of the two pilot register writes)
is documented, not driven by a bench run.

W5. Release 1.1 meets the plan's target of carrier phases up to 45 degrees
only for a tracked carrier and after a QPSK start. A cold start at the target
modulation captured every seed only up to 40 degrees at QPSK, 15 at 16-QAM,
8 at 64-QAM, 4 at 256-QAM and 0 at 1024-QAM, where 2 degrees already fails
(run level_model_1). At 45 degrees, even after a QPSK start, at least one
branch of every run locked a quarter turn off, which the base revision does
not detect. Integration rule I10 asks for a QPSK start, and the bench run
level_phase must use one to pass at 20 and 45 degrees. Bench run
quarter_turn fails on release 1.1 as it must: after a ladder start at 45
degrees every modulation left a branch one quarter turn off, and no write
short of a restart moved it (run quarter_turn_fault). On both ECO 2 builds'
RTL one ``QUARTER_TURN`` write ends the lock at every modulation (run
quarter_turn_bench). Release 1.2 adds the remedy:
software turns a branch that locked off back by whole quarter turns with
``QUARTER_TURN``, following rule I10, without a restart. In run
quarter_turn_model_1 every branch locked 1, 2 or 3 quarter turns off decided
every symbol as sent from the third output after one write, at every
modulation and at levels 0.5 and 0.73.

W6. At a cold start the 1024-QAM capture range of g is narrow and begins at
g = 1 / level (at that g the corners sit at 0.97 of the slicer's corners).
Runs level_model_1 and _2 set each edge at the last 0.05 dB step that 3 and
then 12 seeds ran clean, which cannot tell a rate of a few percent from zero
and which also counts an isolated wrong decision after lock against an edge.
Run level_model_3 started 1,000 seeds at each edge: the cold 1024-QAM range
is 0.00 to +0.75 dB at level 0.5 and 0.00 to +0.70 dB at 0.73 with no lock
failure in 1,000 starts at any step inside; at -0.05 dB, the former low edge,
3.7% of starts at level 0.5 and 0.3% at 0.73 fail to lock, and the former
upper edge at 0.5 (+0.15 dB) and the 64-QAM edge at 0.5 (+1.50 dB) had been
set by isolated wrong decisions. These come from the testbench's noise at
half the signal, about one decision in 1e7 at 1024-QAM and level 0.5 and
none at 0.73, whatever g is. At the low cold edges of 256-QAM and of 64-QAM
at 0.73, 1 to 3 starts of 1,000 fail to lock; every ladder start at its
edges locked. The specification and rules I8 and I9 give these figures.

Bench run gain_edges is not changed. Its cold 1024-QAM case at level 0.5
starts H at -0.05 dB, where 3.7% of starts fail to lock: its miss on bench
seed 5 (814 of 2,000 wrong, run gain_edges_seeds) is such a start, H never
locking while V locked at once (traced in a scratch copy of the bench; a
scratch repeat of that start, 40 starts on bench seeds 1 to 4, failed once).
Its 64-QAM case at level 0.5 starts V at +2.00 dB, outside the range, and
decides 1 of 2,000 symbols wrongly on bench seeds 5 and 7. Sign-off runs
seed 8, which passes; the misses on seeds 5 and 7 stay listed.

W7. The reduced model of the review overstated row E2 (5 of 6 seeds 99.5%
wrong): the bit-exact model loses no lock without a remedy but decides 17 to
25 of 400,000 symbols wrongly in every seed. Its capture figures (0.955 to
1.05 of effective gain at 1024-QAM) are close to the measured 0.964 to 1.064
at level 0.73.

W8. Bench runs frequency_limit (both release 1.1 builds and both ECO 2
builds) and frequency_joint (final revision, ``PILOT.JOINT`` set) hold f at
2^23 - 1 and at -2^23. At the upper limit 231 to 404 set rounding bits a case
are dropped by the guard, at the lower limit they are added as usual, and
every word equals the model's; the guard removed from the RTL or from the
model fails both runs (run w8_frequency_limit). The release 1.1 sign-off
bench lists are unchanged, so its sign-off runs neither. Not checked: the
limits with pilot blocks on, and the level range of the final revision (run
level_model_1 uses the base model with pilots off).

W9. The final revision's command is gated by the ``PILOT`` register's EN
field, not by the frame's own setting, which no register carries to the phase
loop. A write made after ``PILOT.EN`` is cleared, in a frame that started
with pilots, takes effect in a pilot frame. In run quarter_turn_model_1 the
pilots turned the branch back, and every decision followed the sent
constellation again 63 outputs after the write at QPSK and up to 1,302 after
it at 1024-QAM, with up to 733 outputs decided wrongly in between. Rule I10 asks software to wait for the next frame start. A step
that is still pending when ``PILOT.EN`` is written as 1, which needs a stop of
the pairs or a clear ``CTRL.PLL_EN``, is likewise applied in a pilot frame.
Bench run quarter_turn_pilots drives the first case: 119 (H) and 31 (V)
outputs are decided wrongly until the pilots turn the branch back (run
quarter_turn_bench). The second case is not driven.

W10. The model takes a ``QUARTER_TURN`` write between two completed outputs,
whereas the RTL takes it at the first commit after the write is performed in
the core, about four core cycles after the synchronized request. During
traffic, which output's update takes the step is therefore order free within
the access (interface, section 3), and a bench run that compares LLR words
with the model writes the command while no pair is issued, or accepts either
outcome. The recovery count of two outputs is counted from the output whose
update takes the step. The cycle-bound script measures the phase loop at 6
cycles on both ECO 2 RTL builds (run eco2_rtl_1) but writes no step, so the
claim that the step adds no cycle rests on the RTL's structure: the addition
sits in the commit stage, ahead of the registers that the phase loop already
loads there.

