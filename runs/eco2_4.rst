.. ============================================================================
.. eco2_4.rst  Fourth ECO 2 closure attempt, change re-expressed for spares
.. ============================================================================

===================================================================
Run eco2_4: ECO 2 re-expressed for the spares on both spare builds
===================================================================

1 Runs
======

The ECO 2 stage (``make REVISION=base_eco2 eco gds`` and ``final_eco2``) was
run at six pinned threads on the spare builds of run spare_1, which are
unchanged, in eight trials (t1 to t8, about 2 minutes each). Trials t7 and
t8 were judged by partial sign-off runs (command 1.6d, ``--only
timing,electrical,clocks``, six jobs, each with its own output folder), the
others by the stage's own counts. Trial t8 is kept. A whole sign-off of the
final build on it (run eco2_signoff_3, 20 min 42 s at ten jobs) and partial
runs of both builds that wrote their figures to the record (run
eco2_record_2) followed (section 6). The RTL change of release 1.3
(the registered write, the pending count cleared on the state-gate enable,
revisions 0x71 and 0x72) is in ``eco/base_eco2.patch`` and
``eco/final_eco2.patch``.

2 Cause
=======

Run eco2_findings read run release_2's reports. 58 released pins missed the
slew limit on the ECO 2 builds (14 base, 44 final) and 4 their load limit,
where none did on the spare builds. 53 of them sit on released nets that the
change extended to a spare 120 to 760 um away, such as
``u_deskew.pair_issue`` (95 to 579 um of route) and a reset buffer's net
(97 to 1,023 um). The final build's worst setup path ran from
``u_regs.access_addr[0]`` through the access decode and 17 spare gates in
seven clusters, about 4,200 um of hops, to a pending-count flop. Run
eco2_clock_slew traced run eco2_3's clock slew miss to coupling from two new
wires beside an unchanged leaf that had 1.5 ps of margin.

3 Change
========

Every metal-only rule is kept: no cell added, removed, moved or resized,
spares and tie nets only, and no other net's wire changed (the stage counted
0 other nets rerouted in every trial).

- The decoded write is registered in a spare flop at the read-back
  register's cluster (c019), so that only registered signals leave the
  register file. The pending count takes the write data one cycle after the
  strobe, while they still hold.
- Each pending count is homed at its phase loop's state gate and clears on
  the gate's enable pin, the released net that holds the commit, the
  reinitialization and the reset, instead of the deskew's far registers.
- The step into phi[23:22] is given by hand as two ``mux2_1`` and one
  ``xor2_1`` a branch (``xpic_eco2_step``), whose late phase bits drive a
  select or the last gate. XOR, XNOR and multiplexers are kept out of the
  rest of the difference's synthesis.
- Strong drivers (``buf_2``, ``buf_4``, ``clkbuf_4``, ``clkbuf_16``) are
  counted by cluster before the difference is placed. Each size-1 cell whose
  net reaches more than 60 um takes one of its own cluster's, the farthest
  reach first. Other cells move up to 60 um for one; flops and the step's
  cells stay. Chains use size-2 buffers and up only.
- A released net is tapped at the copy whose released pin lies nearest the
  load, and through a strong spare beside that pin where one lies within
  80 um. Copies whose start slew exceeds 0.45 ns are avoided, and a spare
  flop joins only a clock leaf whose start slew is at most 0.18 ns.

4 Trials
========

The trials are listed in the following table. Pins are the stage's own
count of pins over their slew or load limit on the changed nets, at both
corners of its extraction.

===== ================================================ ========== ==========
Trial Change                                           Base pins  Final pins
===== ================================================ ========== ==========
t1    registered write, homes at the state gates       41         129
t2    drivers counted and held, moves up to 120 um     54         113
t3    cells kept within 150 um of their anchors        76         166
t4    moves up to 60 um, flops and step cells stay     44         127
t5    released nets tapped through strong spares       48         115
t6    ``o21ai_0`` kept out of synthesis                --         165
t7    next state as a sum and three select gates a bit 84         160
t8    clock leaves with slew to spare (kept)           36         115
===== ================================================ ========== ==========

Trial t3 pulled cells onto clusters whose strong drivers were gone, and its
radius was widened again. Trial t6 gave -3.880 ns in the stage's timing. In
trial t7 the sum logic, which reads registers only, spread over seven
clusters of the base build. Its partial sign-off gave -2.579 ns (base) and
-3.240 ns (final), and a spare flop's clock pin at 158.5 ps on the base
(``spare_c024_00``), which led to the clock-leaf rule of t8. The stage's
``worst_setup_ns`` figure reads one path group only and disagreed with the
sign-off in t7, so setup was judged by the sign-off alone.

5 Results
=========

The figures of release 1.2 (run release_2) and of this run are compared in
the following table. Timing and electrical figures are from the sign-off
runs of t8.

=================================== ============ ============ ============ ============
Figure                              Base 1.2     Base 1.3     Final 1.2    Final 1.3
=================================== ============ ============ ============ ============
WNS, setup, ss_100C_1v60            +0.370 ns    +0.368 ns    -2.624 ns    -1.592 ns
TNS, setup                          0            0            -4.53 ns     -1.592 ns
Setup endpoints missing             0            0            3            1
Hold, ff_n40C_1v95                  +0.085 ns    +0.085 ns    +0.070 ns    +0.071 ns
Slew pins, ss / tt / ff             34 / 7 / 4   32 / 15 / 9  90 / 48 / 36 102 / 24 / 0
Load pins, ss                       2            4            9            2
Clock slew, worst                   pass         123.96 ps    pass         148.58 ps
Difference cells                    39           51           41           53
Spares used                         90           97           106          92
Strong drivers used, phase loops    7 of 7       7 of 7       17 of 21     18 of 21
Strong drivers used, register file  8 of 10      10 of 10     4 of 4       4 of 4
Strong drivers used, LMS and grid   32 of 68     28 of 68     31 of 61     17 of 61
Released nets tapped through spare  --           9            --           3
Taps with no strong spare in 80 um  --           12           --           19
Released nets, load changed         --           58           --           54
Released nets, new miss at ss       --           2            --           9
Nets rerouted, stage                185          184          215          175
Other nets rerouted                 0            0            0            0
Router DRC (stage)                  0            0            0            0
=================================== ============ ============ ============ ============

The spares used by kind are listed in the following table
(``build/*/eco/summary.rpt``).

==================== ========= ========= ========= =========
Spare master         Base 1.2  Base 1.3  Final 1.2 Final 1.3
==================== ========= ========= ========= =========
sdfrtp_1             4         5         4         5
xor2_1, xnor2_1      10        2         10        2
mux2_1               0         4         0         4
nand2_1, nand2b_1    16        24        17        25
a21oi_1, o21a_1      5         2         5         2
o21ai_0              0         6         0         6
inv_2                4         8         5         9
buf_4, buf_2         42        39        47        35
clkbuf_4, clkbuf_16  5         6         5         4
buf_1, clkbuf_1      3         1         10        0
dlygate4sd3_1        1         0         3         0
==================== ========= ========= ========= =========

Lines from the final build's sign-off::

    OPEN  slack        44 of 45 items passed, 105 s
            fail setup/func/ss_100C_1v60: -1.5919 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q to spare_c009_00/D; 1 of 12917 endpoints miss
    OPEN  electrical   13 of 19 items passed, 103 s
            fail slew/func/ss_100C_1v60: 102 pins over; worst spare_c022_14/B 1.856 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst spare_c008_00/Q 143.9 fF (at most 115.4)

and from the base build's::

    PASS  slack        45 of 45 items passed, 88 s
    OPEN  electrical   11 of 19 items passed, 88 s
            fail slew/func/ss_100C_1v60: 32 pins over; worst spare_c024_04/A 2.544 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 4 pins over; worst spare_c029_06/X 333.6 fF (at most 198.7)

Every path from the register crossing now starts at the registered write
and meets setup on both builds. The final build's one miss starts at the
core reset synchronizer and reaches the pending count through the state
gate's enable, which carries the reset, and the next state's gates, which
found too few spares near the gate. The placement pictures
(``doc/images/base_eco2_placed.png``, ``final_eco2_placed.png``) mark the
used spares.

6 Whole sign-off
================

Run eco2_signoff_3 ended SIGNOFF FAIL on the final build. Slack and
electrical were open on their pending rows. The design check failed on the
bench as it then stood, with 13 runs (at most 12) and checks that read
signals inside the design, and mutants, gate simulation, power and IR drop
failed because that bench did not build against a netlist. Every other
check passed: equivalence (every register decided), frozen base layers,
goals, LVS, DRC, antenna, rtl, coverage, clocks and bench. Every own check
passed. The checks that read internal signals then moved to the own check
``check-quarter-steps`` (run quarter_turn_bench_2, section 5), and run
eco2_record_2 passed design, bench and power on both builds with the
twelve-run bench. The whole sign-off of both builds with that bench is run
release_3.

7 Not met or not checked
========================

Slew and load stay missed on both builds and setup on the final build.
Every strong driver of the phase-loop and register-file clusters is taken,
so size-1 cells still drive nets that leave their cluster, and 12 (base)
and 19 (final) taps of released nets found no strong spare within 80 um.
``make eco-loads`` lists the released nets whose load the change altered,
58 (base) and 54 (final), with their slew and load before and after. At
ss_100C_1v60, 2 of them on the base (``net15859``, ``_15206_``; 14 pin
checks) and 9 on the final (among them ``u_regs.access_addr[5]`` and
``[7]``, the reset buffer's ``net9704`` and the phase nets ``_11384_``,
``_11613_`` and ``net14822`` that the step's selects load; 74 pin checks)
meet a limit on the spare build and miss it now, and none at ff_n40C_1v95
on the final (4 pin checks on the base). Run eco2_findings counted 14 and
44 released pins over the slew limit at ss for release 1.2. The cause is the spare list, which stays as
frozen; ``doc/spare_recommendation.rst`` gives a mix for the next base
layers, which was not tried. The driver figures above come from ``make eco-drivers``
(``flow/eco2_drivers.py``, written after this run), which counts each
cluster's strong drivers from the spare list and the stage's
``spares_used.txt`` into ``eco/drivers.rpt``; it stops on an unreadable
line, which was tried once. The global routes' overflow of the stage was not read.
Inverter pairs were not used as strong drivers.
