.. ============================================================================
.. eco2_rtl_1.rst  ECO 2 RTL: simulation, function checks and synthesis
.. ============================================================================

===========================================================
Run eco2_rtl_1: RTL of the quarter-turn step (release 1.2)
===========================================================

1 Why
=====

The quarter-turn step of specification section 12 is made as one patch per
revision (``eco/base_eco2.patch`` after ``eco/base_eco1.patch``, and
``eco/final_eco2.patch`` after ``final/base.patch`` and
``eco/final_eco1.patch``), each changing the RTL, the model and the two
bench constants that follow the model's register map (the expected ``ID``
and one unmapped neighbour address, 0x22 becoming 0x23). The run checks that
make applies both patches with no fuzz, that the patched RTL builds and
passes release 1.1's bench runs against the changed model, that the function
checks still hold, and how large the change is in synthesis.

2 Simulation and function checks
================================

``make REVISION=base_eco2 sources`` and ``REVISION=final_eco2`` applied every
patch with ``--fuzz=0``. Each plusargs line of ``eco/base_eco2.json`` and
``eco/final_eco2.json`` (release 1.1's twelve lines of each revision) was
run in the simulator with the kit's functional cell and SRAM models, one
thread a run and two runs at a time. All 24 runs printed ``BENCH PASS``, in
45 s (base) and 49 s (final) of wall time. The following table gives the
codewords that each run compared word by word with the model (Words).

==== ============================ ====== ============================================= ======
Line Base runs                    Words  Final runs                                    Words
==== ============================ ====== ============================================= ======
1    workload                     14     workload                                      14
2    stalls, level_range          843    stalls, pilot_events, level_range             834
3    modulation, level_split      625    modulation, pilot_packing, level_split        625
4    deskew, level_turn           904    deskew, pilot_turns, pilot_quadrant           0
5    radio, drift_hold            1,138  radio, pilot_shared_joint, level_turn         904
6    overflow                     113    overflow, pilot_sizes, pilot_long_period      60
7    registers, gain_writes       54     registers, pilot_zero_seed, pilot_open,       53
                                         gain_writes
8    core_reset, level_phase      1,194  core_reset, pilot_false_lock, pilot_level     74
9    handshake, gain_edges        3,134  handshake, pilot_switch, gain_edges           3,134
10   stalls                       102    stalls, pilot_shared_apart, level_phase       1,194
11   overflow                     88     overflow, pilot_two_offsets, drift_hold       1,130
12   overrun                      557    overrun, pilot_rate, pilot_write_order        138
==== ============================ ====== ============================================= ======

The final revision's runs with ``+decisions_report`` print the listed
misses of review W1 (``pilot_shared_joint`` 201 of 2,400 decisions at
64-QAM and 934 of 4,800 at 1024-QAM), as in release 1.1. The register runs
read ``ID`` as 0x5850_3107 and 0x5850_3207 against the model.

``make REVISION=base_eco2 function-checks`` and ``REVISION=final_eco2`` both
passed (7 s each): the phase loop measures 6 cycles on both branches at
both reference taps (bound 8), the coefficient loop 11 to 13 (bound 14),
and each planted fault (in-use register, late group, store and forward, lost
reset) was found. The cycle-bound script does not write ``QUARTER_TURN``.

``make REVISION=base_eco2 ci-function`` and ``REVISION=final_eco2`` ran the
sign-off command's lock, design, bench, coverage and mutant checks at four
jobs, one revision after the other: every group passed, in 12 min 53 s
(base) and 15 min 14 s (final). The bench checks ran the same twelve lines
in the command's own simulator (491 s and 588 s). The workload run measured
``bench_symbol_rate_mbaud=26.042`` on both. Three mutants survived in each
revision, all outside the change (``u_delay_h.line_q`` and
``u_deskew.issue_d1`` never reset, ``u_packer.acc_count[1]`` stuck at 1);
because no bench run writes ``QUARTER_TURN``, a mutant of the step's logic
would survive too, and the testbench's quarter-turn runs are what must kill
it.

In a scratch copy of each revision's sources (not committed), one bench run
was replaced by a case that locks both branches 1, 2 or 3 quarter turns off
with a QPSK start at level 0.5 (QPSK and 1024-QAM), stops the radios, writes
the matching counts and resumes. Every case went from 1,200 of 1,200
decisions wrong to 4 of 2,400 (two outputs of each branch), and every LLR
word matched the model, on both revisions. With the addition at the commit
removed from the RTL the same case stopped at the first turned codeword
(``codeword 9 word 30: seen 4db23c3c, expected 24db3c3c``). The final
revision's listed misses of review W1 are the same on its release 1.1 build
(201 of 2,400 and 934 of 4,800 decisions in ``pilot_shared_joint``).

3 Synthesis
===========

Synthesis of the whole patched RTL (``make synth``, run here with the
synthesis script at two threads, 63 s) against the same synthesis of release
1.1 gives the following cells by kind.

============================ ======== ======== ====== ======== ======== ======
Kind                         Base 1.1 Base 1.2 Change Final    Final    Change
                                                      1.1      1.2
============================ ======== ======== ====== ======== ======== ======
Flops                        5,674    5,678    +4     6,314    6,318    +4
Clock gates                  52       52       0      63       63       0
Full adders and majority     4,007    3,885    -122   4,130    4,052    -78
XOR and XNOR                 1,789    1,835    +46    1,941    2,003    +62
Inverters and buffers        2,776    2,602    -174   3,069    3,176    +107
Multiplexers                 14       20       +6     9        13       +4
Other gates                  25,617   25,965   +348   27,532   27,672   +140
Total (without the macros)   39,929   40,037   +108   43,058   43,297   +239
============================ ======== ======== ====== ======== ======== ======

The flops and clock gates differ by exactly the change's four flops (two
per phase loop, on the ungated core clock, with the core reset). The
combinational kinds move by hundreds because a fresh synthesis restructures
logic far from the change: the release 1.1 base RTL with only the revision
constant changed from 0x11 to 0x31 synthesized to 39,735 cells, 200 fewer
than release 1.1, with its worst estimated path 0.29 ns worse. The worst
pre-layout estimates are -2.31 ns (base 1.1), -2.54 ns (base 1.2), -2.28 ns
(final 1.1) and -1.94 ns (final 1.2), all on the same kind of endpoint
(``u_phase_h.filter_phase_high[23]`` and its like); no path into the phase
loop's commit stage is among the 20 worst of any of them.

The change alone, ``eco/xpic_eco2_difference.sv`` (the logic that the metal
change adds to a spare build, with the spare build's nets as its inputs and
outputs), synthesized with ``eco/xpic_eco2_difference.sdc`` through the same
script:

=================== ==================================== ====================================
Revision            Cells                                Nets
=================== ==================================== ====================================
Base                4 dfrtp, 11 nand2, 2 nor2, 6 xor2,   65
                    2 xnor2, 4 a21oi, 1 a21o, 2 o21a,
                    1 nand4, 2 nor3, 2 nor4: 37 cells
Final               4 dfrtp, 10 nand2, 3 nor2, 6 xor2,   66
                    2 xnor2, 4 a21oi, 1 a21o, 2 o21a,
                    1 nand3, 1 and4b, 2 nor4, 1 nor4b:
                    37 cells
=================== ==================================== ====================================

In the spare kinds (two-input gates, XOR, AOI and OAI) the three- and
four-input gates of the two address decodes take two or three gates each,
about 41 (base) and 42 (final) gates beside the four flops, against the
plan's six flops and about 40 gates. A decode of address 0 that the spare
build already holds for the ``ID`` read would save up to four of them; the
netlist was not searched for one.

4 Not covered
=============

No committed bench run writes ``QUARTER_TURN`` yet; the committed runs above
show only that the step is invisible without a write and that the new ``ID``
reads back, and the scratch case covers a write with the radios stopped. The
spare and ECO 2 layouts, their equivalence and sign-off are not made here.
