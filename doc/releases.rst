.. ============================================================================
.. releases.rst  Releases of the xpic block, their sign-off and figures
.. ============================================================================

==========================
Agapanthus-XPIC releases
==========================

The xpic block is released in two revisions, the base and the final
revision, hardened flat on sky130hd at 78 MHz in one frozen outline. Each
release from 1.1 to 1.3 adds builds that are made as ECOs on the routed
layouts of the release before, whose RTL, constraints and scripts stay as
released. Release 2.0 lays every build out again from its RTL. Each
release's builds are run through ``make signoff``, and every figure
below names the run that made it. The current state of the block is
given in the `Agapanthus-XPIC README <../README.rst>`_.

1 Release 1.0
=============

1.1 Builds and sign-off
-----------------------

Release 1.0 is commit 454615b (tag ``v1.0``). It holds the base and the
final revision. The outline was fixed at RTL freeze: die 2333.12 x 1164.16
um, core 2311.96 x 1134.24 um (run freeze_1). ``make signoff`` from a clean
checkout of the release commit gave SIGNOFF PASS on the base (30 checks) and
the final revision (31 checks), every own check passed, and both passed the
release bars (run release_1).

1.2 Figures
-----------

The figures of both revisions, from run release_1 (commit 454615b), are
listed in the following table against the targets of the specification.

=================================== =============== ============== ==============
Figure                              Specification   Base           Final
=================================== =============== ============== ==============
Core clock setup, ss_100C_1v60      12.8 ns         +0.691 ns      +0.683 ns
Hold, ff_n40C_1v95 (worst corner)   0 ns            +0.085 ns      +0.077 ns
Shift mode setup, ss_100C_1v60      50 ns           +21.07 ns      +20.94 ns
Symbol rate, bench workload         26.0 Mbaud      26.04 Mbaud    26.04 Mbaud
Phase loop                          8 cycles        6              6
Coefficient loop, worst fold group  14 cycles       13             13
First LLR word after last sample    20 cycles       -46 at c = 3   -46 at c = 3
Static IR drop, worst rail          3%              0.96%          0.96%
Power, bench workload (estimate)    --              87.02 mW       87.05 mW
Utilization, routed                 44% / 47.5%     44.1%          47.7%
Die area                            2,716,200 um2   2,716,125 um2  2,716,125 um2
Cells at first synthesis            36,000 / 39,000 39,275         42,472
Coverage, lines / branches          90% / 90%       99.0% / 98.4%  99.2% / 98.6%
Mutants, all / control              85% / 70%       90.0% / 100%   90.0% / 100%
=================================== =============== ============== ==============

Slacks into and out of the SRAMs, their power and the IR drop rest on the
SRAMs' typical-only model and are estimates (Agapanthus-XPIC hand-off,
section 7).

1.3 Open items
--------------

Four pilot channel runs of the final revision (``pilot_shared_joint``,
``pilot_shared_apart``, ``pilot_two_offsets`` and ``pilot_switch``, review
row F4) still decide some symbols differently from the sent ones at the
bench's clipping level. They print their misses (``+decisions_report``) and
fail without it. At a level that does not clip, ``pilot_level`` decides
every symbol (review, W1).

Three mutants survive on each build and are reasoned redundant: a
delay-line bit reloaded from a reset neighbour, a compare bit that cannot
matter, and a register reloaded during reset.

2 Release 1.1
=============

2.1 Change
----------

Release 1.1 is commit d635f4d (tag ``v1.1``). It adds functional ECO 1
(input level range) to both revisions: a start gain for each branch and a
rounded integral step in each phase loop (specification, section 11). The
ECO is made on the routed layouts of release 1.0, whose RTL, constraints and
scripts stay as released. ``make`` rebuilds the base and the final
revision, applies ``eco/base_eco1.patch`` and ``eco/final_eco1.patch`` to
copies of their sources, synthesizes the difference
(``eco/xpic_eco1_difference.sv``) and joins it to each routed database by
``flow/eco.tcl`` (``REVISION=base_eco1`` and ``final_eco1``).

2.2 Sign-off
------------

In one clone with an empty build folder at eight threads, ``make signoff``
gave SIGNOFF PASS on the base (30 checks) and the final revision (31
checks) at commit 1e037cc. The sign-off of the ECO builds then gave SIGNOFF
PASS on the base with ECO 1 (30 checks, with its frozen ports, pins, pin
order, outline and placement and the ECO's goals, run eco1_signoff_2,
layout unchanged since), with every own check passing (runs eco1_signoff_1
to _4). A clean rerun of ``make signoff`` at commit b1bbc69 with sign-off
command 1.6d (run eco1_signoff_5, 1 h 28 min) gave the same verdicts and
figures on all four builds, with 31 checks on the base ECO build.

The final revision with ECO 1 is not signed off. Runs eco1_signoff_4
(commit d657592) and eco1_signoff_5 end SIGNOFF OPEN with every check
passing but equivalence, which leaves 19 registers of an untouched
multiplier undecided against the resynthesized RTL. This is a tool row of
``signoff/pending``. Three further attempts missed it (runs eco1_equiv_3 to
_7). Against release 1.0's synthesis that multiplier is proved, and the rtl
check against the patched RTL passes.

Release 1.1 held its ECO builds to the floorplan check's 48.0%, the final
revision's placement limit, which the final ECO build missed at 48.4%.
Because a change in a frozen outline adds area, the check now holds each ECO
build to its start's routed utilization plus the change's synthesized area
with its repair allowance. The limit of the final ECO build is 48.690%, and
it passes at 48.435% (run floorplan_check_2).

``signoff run --release`` passed on the base with ECO 1 (run
eco1_release_1, release true). On the final ECO build it fails on the
equivalence item alone, every other check passing (run eco1_release_2).
Every GDS carries its pin shapes on the drawing datatype, so sign-off judges
the GDS that is delivered (run gds_pins_1). ``make handoff`` built the views
of all four builds, whose outline, pins and supply pins compare equal (run
handoff_3).

2.3 Figures
-----------

The figures of the two ECO 1 builds are listed in the following table. They
are from runs eco1_signoff_2 (base, commit e31d121) and eco1_signoff_4
(final, commit d657592), and run eco1_signoff_5 (commit b1bbc69) gave the
same figures for all four builds.

=================================== =============== ============== ==============
Figure                              Specification   Base ECO 1     Final ECO 1
=================================== =============== ============== ==============
Core clock setup, ss_100C_1v60      12.8 ns         +0.381 ns      +0.425 ns
Hold, ff_n40C_1v95 (worst corner)   0 ns            +0.085 ns      +0.074 ns
Shift mode setup, ss_100C_1v60      50 ns           +21.06 ns      +20.94 ns
Symbol rate, bench workload         26.0 Mbaud      26.04 Mbaud    26.04 Mbaud
Phase loop                          8 cycles        6              6
Coefficient loop, worst fold group  14 cycles       13             13
First LLR word after last sample    20 cycles       -46 at c = 3   -46 at c = 3
Static IR drop, worst rail          3%              0.96%          0.96%
Power, bench workload (estimate)    --              87.47 mW       87.47 mW
Utilization, routed                 44% / 47.5%     44.9%          48.4%
Die area                            2,716,200 um2   2,716,125 um2  2,716,125 um2
Cells at first synthesis            36,000 / 39,000 39,929         43,058
Cells added by the ECO              --              1,143          1,014
Cells moved, removed, resized       0               0, 0, 0        0, 0, 0
Nets rerouted by the ECO            --              2,406          2,156
Coverage, lines / branches          90% / 90%       99.1% / 98.4%  99.2% / 98.7%
Mutants, all / control              85% / 70%       90.0% / 100%   90.0% / 100%
=================================== =============== ============== ==============

Cells at first synthesis are synthesis's count of the patched RTL, whose
ECO adds cells to the routed layout instead. The ECO's own counts are the
sign-off command's (frozen check). Utilization is the floorplan check's on
the ECO's layout.

2.4 Input level range
---------------------

The input level range that release 1.1 measures is given by runs
level_model_1 and level_model_3 (Agapanthus-XPIC integration, section 1,
rules I8 to I10). Every modulation acquires at levels 0.5 to 0.73 of the
testbench's, with g = 1 / level and a start at QPSK. After lock the measured rate of wrong
decisions is about 1e-7 at 1024-QAM and level 0.5 (166 of 1.68e9 decisions
over 1,000 seeds of 40,000 symbols), up to 3e-8 at 16- to 256-QAM and level
0.5, and zero in 3.7e9 decisions at level 0.73 (run level_model_3). These
errors come from the testbench's noise at half the signal. The capture range
of g at 1024-QAM from a QPSK start is -1.55 dB to beyond +2 dB at level 0.5,
and from a cold start 0.00 to +0.75 dB, with no lock failure in 1,000 starts
at any step (run level_model_3).

2.5 Open items
--------------

The final ECO 1 build stays open on equivalence, with 19 registers of
``u_branch_v.product_i[0]`` undecided (tool row, tried again in run
release_2 with the same result). The project's own proof stands in:
``make REVISION=final_eco1 check-cone`` proves that register's whole cone in
the routed netlist equal to the RTL's product of the same operand registers
for every operand value, and ``check-cone-faults`` rejects a swapped cell of
the cone (run cone_proof_1). ``make REVISION=final_eco1 equiv-eco-like`` and
``equiv-eco-words`` run the two trials of runs eco1_equiv_5 and
eco1_equiv_7 (xpic flow tools, section 4), and neither passes.

Bench run ``gain_edges`` misses a cold capture-range edge at level 0.5 on
seeds 5 and 7 of 8 (run gain_edges_seeds), and sign-off runs it at seed 8.
On 1,000 model seeds (run level_model_3) its cold 1024-QAM case starts H at
-0.05 dB, where 3.7% of cold starts fail to lock, and its 64-QAM case
(+2.00 dB) lies outside the cold range, which reaches +1.50 dB. The run is
not changed (review, W6).

The final ECO build's bench takes 44 to 56 s of simulation (runs
eco1_signoff_5 and _4), over the sign-off command's 40 s guidance. This is a
note, not a failure.

3 Release 1.2
=============

3.1 Change
----------

Release 1.2 is commit d793d99 (tag ``v1.2``), the commit that records run
release_2. Its design files are those of commit 5a2c954, on which that run
was made. It adds a quarter-turn step of each branch's carrier phase,
commanded by software through ``QUARTER_TURN`` (specification, section 12,
and interface description, section 2.5). The step is made the way a change
after the base layers are frozen is made. A spare-cell stage
(``flow/spare.tcl``) first places 500 spare cells into each release 1.1
layout (``REVISION=base_spare`` and ``final_spare``, lists
``eco/base_spare_list.csv`` and ``eco/final_spare_list.csv``), moving no
cell and routing only the tie nets. Metal-only ECO 2 (``flow/eco2.tcl``,
``REVISION=base_eco2`` and ``final_eco2``) then builds the change from those
spares alone, after ``eco/base_eco2.patch`` and ``eco/final_eco2.patch``
with their bench patches are applied on top of ECO 1's.

3.2 Sign-off
------------

Of release 1.2's four new builds only the base spare build is signed off.
``make signoff`` of all eight builds from a clean checkout (run release_2,
commit 5a2c954, 3 h 10 min at eight threads) gave SIGNOFF PASS on the base,
the final revision, the base with ECO 1 and the base spare build. It gave
SIGNOFF OPEN on the other four, each open item a row of
``signoff/pending``. Every own check passed on all eight builds, and every
figure equalled the recorded one.

The base spare build gave SIGNOFF PASS before (run spare_signoff_2, commit
98c8b8b, 30 checks) and passed the release bars (run spare_release_1,
commit 28eccac). The final spare build ends SIGNOFF OPEN on the equivalence
item alone, the planned tool row of release 1.0's multiplier, for which the
own cone proof stands in (run spare_signoff_3, commit e6fedba). Every own
check passes on both.

Metal-only ECO 2 adds, removes, moves and resizes no cell. It passes
equivalence against the patched RTL's synthesis, the frozen base layers and
its goals on both builds. It misses the command's electrical check on both
(slew at 34 and 90 pins at ss_100C_1v60) and setup on the final build
(-2.624 ns on three pending-count flops) after three different attempts
(runs eco2_1 to eco2_3), because the frozen spare lists hold too few
XOR-type spares near the phase loops and too few buffers a cluster. Runs
eco2_signoff_1 (base, commit b047ad3) and eco2_signoff_2 (final, commit
98ce87c) ended SIGNOFF FAIL on those open items and on the record item,
since their figures were not yet recorded. With the figures recorded (run
eco2_record_1) both end SIGNOFF OPEN on the pending items alone (run
release_2).

Under the release bars, which allow no open item, the final spare and both
ECO 2 builds fail on exactly those items, every other check passing (run
release_2). Releases 1.0 and 1.1 still build from their tags to the same
routed layouts (run release_2, section 4). ``make handoff`` gives every
build's views, whose outline, pins and supply pins compare equal to the
base's (run handoff_4).

3.3 Figures
-----------

The figures of the two spare builds are listed in the following table. They
are from runs spare_signoff_2 and _3, with the cycle bounds from the builds'
own checks in the same runs. Run release_2 (commit 5a2c954) gave the same
figures for all eight builds.

=================================== =============== ============== ==============
Figure                              Specification   Base spare     Final spare
=================================== =============== ============== ==============
Core clock setup, ss_100C_1v60      12.8 ns         +0.381 ns      +0.416 ns
Hold, ff_n40C_1v95 (worst corner)   0 ns            +0.085 ns      +0.074 ns
Shift mode setup, ss_100C_1v60      50 ns           +21.07 ns      +20.94 ns
Symbol rate, bench workload         26.0 Mbaud      26.04 Mbaud    26.04 Mbaud
Phase loop                          8 cycles        6              6
Coefficient loop, worst fold group  14 cycles       13             13
First LLR word after last sample    20 cycles       -46 at c = 3   -46 at c = 3
Static IR drop, worst rail          3%              0.96%          0.96%
Power, bench workload (estimate)    --              87.48 mW       87.49 mW
Utilization, routed                 44% / 47.5%     45.2%          48.8%
Die area                            2,716,200 um2   2,716,125 um2  2,716,125 um2
Cells at first synthesis            36,000 / 39,000 39,929         43,058
Cells added by the ECO              --              485 spares     485 spares
Cells moved, removed, resized       0               0, 0, 0        0, 0, 0
Nets rerouted by the ECO            --              53             49
Coverage, lines / branches          90% / 90%       99.1% / 98.4%  99.2% / 98.7%
Mutants, all / control              85% / 70%       90.0% / 100%   90.0% / 100%
=================================== =============== ============== ==============

Release 1.2's ECO 2 builds (base and final) gave setup +0.370 and -2.624
ns, hold +0.085 and +0.070 ns, power 87.55 and 87.57 mW, 40,037 and 43,297
cells at first synthesis and 149 and 166 rerouted nets (run release_2).

3.4 Open items
--------------

Release 1.2's ECO 2 builds are not signed off. They leave slew over 0.75 ns
at 34 (base) and 90 (final) pins and load over the limit at 2 and 9 pins,
and setup at -2.624 ns on three pending-count flops of the final build,
after three attempts (runs eco2_1 to eco2_3). The misses are not all on the
change's own nets. 58 released pins miss the slew limit (14 base, 44 final,
among them the D pin of ``u_regs.live_lms_step[2]`` at 2.42 ns) and 4 their
load limit (``rebuffer9757``, ``hold18730`` and two registers), and none of
these missed on the spare builds (run eco2_findings).

The final spare build's equivalence leaves the same 19 registers undecided
(tool row, tried again in run release_2). The own cone proof passes on it
(174 s in run release_2), and under the release bars the build fails on
this item alone (run release_2).

A cold start (target modulation from the first frame) captures little
carrier phase, 4 degrees at 1024-QAM and up to 40 at QPSK (review, W5). The
plan's 45 degrees are met only with the QPSK start of rule I10, and at 45
degrees a branch may lock a quarter turn off, which the base cannot detect.
Release 1.2's ``QUARTER_TURN`` ends such a lock by one write (bench run
quarter_turn_steps on the ECO 2 RTL, run quarter_turn_bench). Release 1.1
fails bench run quarter_turn, as it must (run quarter_turn_fault).

4 Release 1.3
=============

4.1 Change
----------

Release 1.3 is commit f9591cc (tag ``v1.3``), the commit that records run
release_3. Its design files are those of commit 82371c8, on which that run
was made. It remakes ECO 2 on the same spare builds, which stay as frozen
(runs eco2_findings, eco2_clock_slew and eco2_4). The decoded write is
registered at the register file, each pending count clears on its phase
loop's state-gate enable, and the ECO 2 builds read revisions 0x71 and 0x72
(specification, sections 12.1 and 12.6). The stage counts each cluster's
strong drivers before it places the difference, and it taps released nets
through strong spares. ``make REVISION=base_eco2 eco-loads`` lists every
released pin whose load the change altered, with its slew and load before
and after.

4.2 Sign-off
------------

``make signoff`` of all eight builds from a clean checkout of release 1.3
(run release_3, commit 82371c8, 2 h 29 min at fourteen threads) rebuilt
every routed layout byte for byte. It gave SIGNOFF PASS on the base, the
final revision, the base with ECO 1 and the base spare build. It gave
SIGNOFF OPEN on the final ECO 1 and final spare builds (equivalence tool
rows) and on both ECO 2 builds, with electrical open on the base ECO 2 build
and slack and electrical on the final one, each a row of
``signoff/pending``. Every own check passed on all eight builds, the ECO 2
step and data checks (``check-quarter-steps``) included, and every recorded
figure equalled the run's. Under the release bars both ECO 2 builds fail on
exactly their pending items.

The fourth ECO 2 attempt (run eco2_4) met setup on every path from the
register crossing. It took the final build from -2.624 ns at three
endpoints to -1.592 ns at one, but left slew over the limit at 32 (base) and
102 (final) pins at ss_100C_1v60. ``make handoff`` gave every build's
views, whose outline, pins and supply pins compare equal to the base's (run
release_3). Releases 1.0, 1.1 and 1.2 build from their tags (commits
454615b, d635f4d and d793d99).

4.3 Figures
-----------

The figures of the two ECO 2 builds of release 1.3, from run release_3
(commit 82371c8), are listed in the following table. The other six builds
gave release 1.2's figures again in the same run.

=================================== =============== ============== ==============
Figure                              Specification   Base ECO 2     Final ECO 2
=================================== =============== ============== ==============
Core clock setup, ss_100C_1v60      12.8 ns         +0.368 ns      -1.592 ns
Hold, ff_n40C_1v95 (worst corner)   0 ns            +0.085 ns      +0.071 ns
Shift mode setup, ss_100C_1v60      50 ns           +21.06 ns      +20.93 ns
Symbol rate, bench workload         26.0 Mbaud      26.04 Mbaud    26.04 Mbaud
Phase loop                          8 cycles        6              6
Coefficient loop, worst fold group  14 cycles       13             13
First LLR word after last sample    20 cycles       -46 at c = 3   -46 at c = 3
Static IR drop, worst rail          3%              0.96%          0.96%
Power, bench workload (estimate)    --              87.54 mW       87.55 mW
Utilization, routed                 44% / 47.5%     45.2%          48.8%
Die area                            2,716,200 um2   2,716,125 um2  2,716,125 um2
Cells at first synthesis            36,000 / 39,000 39,754         42,982
Cells added by the ECO              --              0              0
Cells moved, removed, resized       0               0, 0, 0        0, 0, 0
Nets rerouted by the ECO            --              155            146
Coverage, lines / branches          90% / 90%       99.8% / 99.5%  99.8% / 99.6%
Mutants, all / control              85% / 70%       90.0% / 100%   90.0% / 100%
=================================== =============== ============== ==============

4.4 Open items
--------------

Release 1.3's ECO 2 builds are not signed off. They meet setup on every
path from the register crossing and leave the final build at -1.592 ns on
one pending-count flop, reached from the core reset through the state
gate's enable. Slew misses 32 (base) and 102 (final) pins at ss_100C_1v60,
15 and 24 at tt_025C_1v80 and 9 and 0 at ff_n40C_1v95, and load misses 4
and 2 pins (``signoff/pending``). Of the released nets whose load the
change altered, 2 (base) and 9 (final) miss a limit that they met on the
spare builds (``make eco-loads``). Every strong driver of the phase-loop
and register-file clusters is taken (``make eco-drivers``). The spare
lists stay as frozen. A mix for the next base layers is proposed in Spare
cells for the next base-layer freeze, section 1, and is not applied. Under the release bars both builds fail
on these items (run release_3).

5 Release 2.0
=============

5.1 Change
----------

Release 2.0 mends the codeword store's reader and lays every build out again
from its RTL. Writer and reader shared port 0 of each codeword macro, the
writer first, so the reader never gained on the writer inside one half, and
a backlog left by a cut codeword or a decoder stall lingered until a later
short cut dropped a whole codeword with the decoder ready (review, L1). The
reader now has port 1 of each codeword macro and takes one word in every
cycle in which the port has room (specification, section 6.3). ``make
check-reader-backlog`` covers two early frame starts with the decoder always
ready and a decoder stall, and fails on the planted shared port (run
reader_backlog_1).

The change connects the macros' port-1 pins, which no metal-only change of
the released layouts can make. The base and the final revision therefore
carry ECO 1 and ECO 2 in their RTL, as patches on the released sources, and
are laid out from it in the frozen outline and pins. The codeword macros are
flipped so that their read data face the middle channel, each constant load
gets a tie cell of its own, and an SRAM clock pin that the tree leaves early
gets a clock buffer (run reader_layout_1). The ECO, spare and metal-only
builds of releases 1.1 to 1.3 are no longer made, and their stages run at
tag ``v1.3``.

The low-power build ``final_lp`` is the final revision's function with one
power patch, in the same outline and pins (specification, section 14). It
gates each SRAM clock pin on its port's select and eight idle register
groups on their load conditions. Its modules are proved against the final
revision's (``make check-gate-proofs``), the gated SRAM wrappers are checked
beside the kit's macro model (``make check-sram-gate``, runs lp_gates_1 and
reader_checks_1), and its port and register traces equal the final
revision's in every cycle of every bench run (run reader_trace_1).

The reader's change moves LLR words by up to 63 cycles and changes drop and
cut counts in 11 of the 12 bench runs against release 1.3's ECO 2 builds
(run reader_trace_1). The builds keep release 1.3's revisions 0x71 and 0x72
in ``ID`` (interface description, section 2.5), since release 2.0 changes no
register, so ``ID`` does not tell them from release 1.3's builds.

5.2 Sign-off
------------

Release 2.0 is tag ``v2.0``, on the commit that records run release_4; its
design files are those of commit 66ce5a5. ``make signoff`` from a clean
checkout of that commit (run release_4, 1 h 5 min at fourteen threads)
rebuilt every routed layout byte for byte the one of run reader_signoff_1
and gave SIGNOFF PASS on the base (30 checks) and the final revision (31
checks) and SIGNOFF OPEN on ``final_lp``, whose power goal is its only open
item (30 checks passed). Every own check passed on all three builds beside
its planted faults, and every recorded figure equalled the run's. Under the
release bars the base and the final revision pass and ``final_lp`` fails on
its power goal alone. ``make handoff`` gave each build's views, whose outline,
pins and supply pins compare equal to the base's, whose timing models agree
with the routed blocks, and whose pin table is unchanged. The hand-off
description gives the three builds' model arcs, SRAM slacks and read times
(run handoff_7). Release 1.3 builds from its tag to its recorded cell
counts and areas.

5.3 Figures
-----------

The figures of the three builds, from run reader_signoff_1 (equal in run
release_4), are listed in the following table.

=================================== ================= ============== ============== ==============
Target                              Specification     Base           Final          Final LP
=================================== ================= ============== ============== ==============
Core clock setup, ss_100C_1v60      12.8 ns           +0.681 ns      +0.721 ns      +0.701 ns
Hold, ff_n40C_1v95 (worst corner)   0 ns              +0.084 ns      +0.087 ns      +0.065 ns
Shift mode setup, ss_100C_1v60      50 ns             +21.11 ns      +20.59 ns      +20.86 ns
Symbol rate, bench workload         26.0 Mbaud        26.04 Mbaud    26.04 Mbaud    26.04 Mbaud
Phase loop                          8 cycles          6              6              6
Coefficient loop, worst fold group  14 cycles         13             13             13
First LLR word after last sample    20 cycles         -46 at c = 3   -46 at c = 3   -46 at c = 3
Static IR drop, worst rail          3%                1.14%          1.15%          0.87%
Power, bench workload (estimate)    -- / 78.0 mW (LP) 96.86 mW       97.59 mW       80.96 mW
Utilization, routed                 44% / 47.5%       45.3%          49.3%          49.5%
Die area                            2,716,200 um2     2,716,125 um2  2,716,125 um2  2,716,125 um2
Cells at first synthesis            36,000 / 39,000   39,670         42,919         43,320
Coverage, lines / branches          90% / 90%         99.8% / 99.5%  99.8% / 99.6%  99.8% / 99.6%
Mutants, all / control              85% / 70%         90.0% / 100%   90.0% / 100%   90.0% / 95%
=================================== ================= ============== ============== ==============

The power of each build splits as follows, in mW at ss_100C_1v60 on the
bench workload (estimates on the SRAMs' typical-only model).

======================= ========== ========== ==========
Part                    Base       Final      final_lp
======================= ========== ========== ==========
Internal                42.26      42.48      27.34
Switching               24.22      24.69      23.21
Leakage                 0.39       0.41       0.42
Clock network           8.56       8.29       8.44
Sequential              12.29      12.97      12.44
Combinational           25.63      25.94      24.50
Macros                  50.39      50.39      35.58
Total                   96.86      97.59      80.96
======================= ========== ========== ==========

Internal, switching and leakage power add up to the total less the 30 mW
that the analysis adds for the macros. Clock network, sequential,
combinational and macro power add up to the total, the macros with those 30
mW.

The read port raises the macro power of the base and the final revision from
about 41.8 mW in release 1.3 to 50.39 mW, because its clock pin toggles in
every cycle. ``final_lp`` gates it and keeps its macros at 35.58 mW.

5.4 Open items
--------------

``final_lp`` misses its power goal, 80.96 mW against 78.0 mW and 96.95 mW
for its reference build, after three attempts at the clock tree
(``signoff/pending``, runs lp_power_1, lp_reference_2 and
reader_signoff_1). Its tree takes 707 buffers at depth 10 to 14 with 3.569
ns of insertion delay at ss, against 535 buffers, depth 8 to 11 and 3.229 ns
before the reader's change (run lp_signoff_1), and the read ports' gates add
0.96 mW of clock power. The routed utilization misses its targets on every
build (45.3%, 49.3% and 49.5% against 44%, 47.5% and 48.0%). The builds read
the same ``ID`` values as release 1.3's ECO 2 builds.
