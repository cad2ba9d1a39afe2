.. ============================================================================
.. eco2_1.rst  Metal-only ECO 2 on both spare builds
.. ============================================================================

==================================================
Run eco2_1: metal-only ECO 2 on both spare builds
==================================================

1 Runs
======

The ECO 2 stage (``make REVISION=base_eco2 eco gds`` and ``final_eco2``) ran
in one clone of the repository at eight threads, on the spare builds of run
spare_1 (the release 1.1 layouts with 500 spare cells each) and the ECO 2
patches of both revisions. Each ECO 2 build was then checked by partial
sign-off runs (command 1.6d, four jobs each, each with its own output
folder) and by the project's own checks. No whole sign-off was run. The steps
are listed in the following table.

============ ============================================================ ==========================================
Step         Target                                                       Result
============ ============================================================ ==========================================
stage        ``make REVISION=base_eco2 eco gds`` (and final)              0 cells added, removed, moved or
                                                                          resized, 0 router violations, 0 other
                                                                          nets rerouted
logic        ``signoff run ... --only logic``                             both PARTIAL (6 passed: size, structure,
                                                                          crossings, equiv, frozen, rtl)
timing       ``signoff run ... --only timing``                            both FAIL on slack (setup) and
                                                                          electrical (slew, capacitance); hold
                                                                          and clocks pass
layout       ``signoff run ... --only layout``                            both PARTIAL (7 passed)
goals        ``signoff run ... --only frozen,goals``                      frozen PASS; the five own goals pass,
                                                                          the bench and die figures are not
                                                                          measured by such a run (error)
start equiv  ``signoff run signoff/xpic_final_eco2.toml --only equiv``    FAIL on exactly the change's 49
             ``-D reference=build/xpic_final_spare/final/xpic.v``         registers (section 4)
own checks   ``make REVISION=... check-floorplan check-stage``            all pass but the floorplan check
             ``check-scan-shift check-clocks check-cycle-bounds``         (section 5)
             ``check-xcheck`` and their ``-faults`` targets
picture      ``make REVISION=... eco-picture``                            ``doc/images/base_eco2_placed.png``,
                                                                          ``final_eco2_placed.png``
============ ============================================================ ==========================================

2 The change on the spares
==========================

The difference is ``eco/xpic_eco2_difference.sv`` (base) and
``eco/xpic_final_eco2_difference.sv`` (final, with the command ignored while
``PILOT.EN`` is set). Synthesis maps it to the masters that the spares hold,
every other master being kept out. A master that the difference takes more
often than the spares hold is kept out as well, and the difference is
synthesized again (three rounds on both builds, which left ``nor2_1`` and
``or2_1`` out, the reserved ID gates' masters). The base difference has 4
flops and 33 gates on 59 nets, the final one 4 flops and 37 gates on 64 nets.
Its registers carry the patched synthesis's names and clocks (the core
clock's own tree), which ``flow/eco_registers.py`` checks.

The difference reads or takes over nets that synthesis named at random, so
``flow/function_nets.py`` finds them in the spare build by their logic
function of named registers. The nets found are listed in the following
table (base build).

====================== ========================================== ============================
Port                   Function                                   Nets in the spare build
====================== ========================================== ============================
``address_zero``       access address 0x00 (the released ID read)  1
``address_low``        access address bits 4 to 0 equal to 0x02     7
``write_idle``         no write strobe                              4
``reinitialize``       flush and restart                            18
``next_phase_*_old``   phi[23:22] of the loop filter's selected     taken over at the root of
                       outcome, per branch and bit                  its buffers (4 nets)
====================== ========================================== ============================

The four nets of phi[23:22] hand every load (the phase register and the
quadrant selection of the sine table) to the difference's sum. On the final
build bit 23 of both branches is only present as its complement, which the
sum serves as it is, since the sum is linear in that bit. Bit 22 is found in
its own polarity on both builds, as the carry into bit 23 needs.

Each difference cell takes the nearest unused spare of its master to its
fixed pins, one at a time, the cell with most placed neighbours first. The
assignment is then improved on the difference's wire (half perimeter of each
net over the spares and the released pins it must reach, three times the
excess over 250 um) by annealing with a fixed seed and by single moves. The
distance of each spare from its cell's target is written to
``build/*/eco/assignment.rpt`` (median 182 um and at most 825 um on the
base, 246 um and 763 um on the final build). Used spare flops take the
nearest leaf of the core clock's tree, one a leaf, the core reset from the
nearest buffered copy, and join a core chain ahead of the nearest flop on
the core clock's own tree. The ID read term is the released address-0
decode ORed into read-back bit 13 by two spares, an inverter and a
``nand2b_1`` (on the base the reserved ``spare_id_inv`` and a gate of the
register file's other cluster). The reserved ``or2_1`` and ``nor2_1`` stay
unused, because synthesis left their masters out once the difference had
asked for more of them than the spares hold.

3 Failures and fixes
====================

Held wires. With dont_touch alone on the other nets, the first base run
changed the wires of 60 nets that the ECO had not touched. Every other net
is now marked fixed for the router as well (as the spare stage does), and
the stage counts any change of their wires, which is 0 on both builds.

Hold on the scan path. The first base layout missed hold by 0.46 ns at the
slow corner from a used spare flop into the SCD pin of
``u_phase_v.phase[1]``, whose clock comes from a clock gate about 1.7 ns
later. Used flops now join a chain ahead of a flop on the core clock's own
tree. Hold was also judged on the global routes' estimate, which saw
neither this skew nor the slew of the new wires. Slew, load and hold are now
repaired on the extracted wires of both corners after each detailed route.

Chain trace. On the final build a spare ``a21o_1`` that slew repair used as a
buffer sat on a scan path, and the chain checks stopped at it (``chain 6
ends after 214 flops short of scan_out[6]``). Scan paths now take spare
buffers alone.

Slew and load. These are not met. The change needs twelve XOR or XNOR gates
and a few inverters and AND gates, of which the spares hold 16, 31 and 12
over the whole die (the inverters besides the reserved one), one or two in
each cluster. The cells of one branch's
adders therefore sit in clusters several hundred micrometres apart, and
a small spare's output passes the 0.75 ns slew limit at the slow corner
beyond about 150 um of wire (``xnor2_1`` at 142 um gave 1.22 ns in the
stage's own extraction of the base build). Repair
puts chains of spare buffers (and ``a21o_1`` gates with both AND inputs on
the net and B1 left on its tie) on such nets, one within 100 um of the
driver and then one every 200 um, each within 150 um of its point. Where no
unused spare lies near enough, the point is skipped. Trials judged on the
stage's own extraction, partly on the spare builds that run spare_1
replaced, lowered the count of failing pins by a few at most: a second and
third round of chains, a 150 um step, a 250 um radius, mux2_1 and and2_1
spares as buffers as well, a heavier weight on long nets, a place hint that
drew the pending counts to the register file, and synthesis without the
scarce masters (which then needed 45 inverters, more than the spares hold).
The remaining pins and the setup misses behind them are listed in section
4.

4 Results
=========

The spares used and left by master are listed in the following table
(``build/*/eco/summary.rpt``). Repair is the slew chains and the delay
cells for hold.

=========================== ====== ========== ========== ====== ========== ==========
Master                      Base   Difference Repair     Final  Difference Repair
=========================== ====== ========== ========== ====== ========== ==========
sdfrtp_1                    19     4          0          19     4          0
sdlclkp_4                   16     0          0          16     0          0
xor2_1, xnor2_1             16     9          0          16     9          0
nand2_1, nand2b_1           126    12         0          128    10         0
and2_1                      12     3          0          12     8          0
a21oi_1, o21a_1, o21ai_0    34     7          0          34     5          0
a21o_1                      58     0          13         59     0          18
inv_1, inv_2, inv_4         32     2          0          32     5          0
buf_1, buf_2, buf_4         89     0          46         90     0          47
clkbuf_1, _4, _16           16     0          6          16     0          6
dlygate4sd3_1               16     0          0          16     0          1
mux2_1                      15     0          0          15     0          0
diode_2                     15     0          0          15     0          0
nor2_1, or2_1 (reserved)    2      0          0          2      0          0
total                       466    37         65         470    41         72
=========================== ====== ========== ========== ====== ========== ==========

The figures before and after the stage are listed in the following table.
The spare builds' figures are those of run spare_1. The ECO 2 builds' come
from the stage's summary, the partial sign-off runs of this record, the
flow's timing stage (``make REVISION=... timing``) and the floorplan check.

============================ ============ ============ ============ ============
Figure                       Base spare   Base ECO 2   Final spare  Final ECO 2
============================ ============ ============ ============ ============
Cells added / removed        485 / 0      0 / 0        485 / 0      0 / 0
Cells moved / resized        0 / 0        0 / 0        0 / 0        0 / 0
Nets changed by the stage    --           111 + 102    --           107 + 113
                                          new                       new
Nets rerouted (sign-off)     53           165          49           171
Other nets rerouted          0            0            0            0
Overflow, tracks             0            0            0            0
Router DRC                   0            0            0            0
WNS, func                    +0.381 ns    -3.403 ns    +0.416 ns    -7.421 ns
Setup endpoints missing      0            2            0            10
Hold                         +0.085 ns    +0.085 ns    +0.074 ns    +0.072 ns
WNS (flow's extraction)      +0.115 ns    -3.537 ns    +0.182 ns    -7.852 ns
Slew over limit, ss (pins)   0            50           0            142
Load over limit, ss (pins)   0            4            0            6
Utilization                  45.2%        45.2%        48.8%        48.8%
Power (estimate)             87.48 mW     87.56 mW     87.49 mW     87.59 mW
IR drop                      0.961%       0.961%       0.963%       0.963%
============================ ============ ============ ============ ============

Lines from the base build's timing run::

    FAIL  electrical   7 of 19 items passed, 147 s
            fail slew/func/ss_100C_1v60: 50 pins over; worst spare_c018_04/A 4.217 ns (at most 0.75), spare_c026_08/A2 4.217 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 4 pins over; worst spare_c016_06/Y 132.1 fF (at most 44.87), spare_c016_03/X 83.41 fF (at most 45.79)
    FAIL  slack        44 of 45 items passed, 148 s
            fail setup/func/ss_100C_1v60: -3.4025 ns (at least 0), u_deskew.restart$_DFF_PP0_/Q to spare_c016_00/D; 2 of 11624 endpoints miss, by 6.793 ns in all
    PASS  clocks       16 of 16 items passed, 232 s
    figures: period_ns=12.8 setup_slack_ns=-3.4025 hold_slack_ns=0.085162 ...

and from the final build's::

    FAIL  electrical   11 of 19 items passed, 176 s
            fail slew/func/ss_100C_1v60: 142 pins over; worst spare_c009_00/D 2.176 ns (at most 0.75), spare_c007_11/X 2.176 ns (at most 0.75)
    FAIL  slack        44 of 45 items passed, 176 s
            fail setup/func/ss_100C_1v60: -7.4208 ns (at least 0), u_regs.access_addr[0]$_DFF_P_/Q to spare_c008_00/D; 10 of 12915 endpoints miss, by 23.49 ns in all

On the base build both missing endpoints are D pins of used spare flops
(pending counts), behind nets whose slew is far over the limit. On the
final build four are, and six are sine and cosine bits of ``u_phase_h``
(worst ``u_phase_h.sine[6]``, -0.185 ns from ``u_phase_h.filter_high``),
on the path through the taken-over phi[23:22] and the quadrant selection.
That path meets setup on the base build.

The base build's logic run proved the ECO netlist equal to the synthesis of
the patched RTL and to the patched RTL itself::

    PASS  equiv        6 of 6 items passed, 79 s
    PASS  frozen       5 of 5 items passed, 107 s
    PASS  rtl          7 of 7 items passed, 584 s
            note: not a full proof: 488 of 17451 compare points rest on 20000 random cycles (u_branch_h.product_i[0][10], ...)

and the frozen check counted no cell added, removed, moved or resized and
165 rerouted nets, against the configuration's bound of 433. The final
build's logic run passed the same six checks, with 171 rerouted nets
against a bound of 424. Its equivalence item passed in 92 s, where the plan
expected release 1.0's multiplier ``u_branch_v.product_i[0]`` to be left
undecided as on the final ECO 1 and final spare builds, so no tool row was
written for it. The planned stand-in ran all the same: against the final
spare build's netlist, exactly the registers that the change touches
differ (the 4 pending counts, phi[23:22], sine and cosine of both branches,
and read-back bit 13, 49 in all), and every other register is proved equal::

    FAIL  equiv        3 of 6 items passed, 41 s
            fail registers: 49 of 6333 registers' next states differ from the synthesised netlist: spare_c008_00, spare_c009_00, spare_c013_00, spare_c020_00, u_phase_h.cosine[0] and 44 more

The project's own proof of an undecided cone (``make check-cone``) was not
run, since no cone was left undecided.

The own checks passed on both builds, each beside its planted fault, but
the floorplan check (section 5): stage, scan shift through all nine chains
with 0 wrong bits from each start (the chain trace now counts the 15 unused
spare flops apart), SRAM clock arrivals, cycle bounds (phase loop 6 of 8,
coefficient loop 13 of 14, first word -46 of 20 cycles), the four-state
check, and the register-clock check's fault case (pending counts put on the
phase loop's state gate).

5 Not met or not checked
========================

Slew and load on both builds and setup into the pending counts are not met
(section 4). Their cause is the spare mix for this change. A change like
ECO 2 needs XOR gates, inverters and strong buffers in the phase loops'
clusters, or spares of two or four times the drive. The spare lists are
generated from ECO 1's cells and are another stage's, so this record leaves
them as they are.

No whole sign-off ran, so DRC, LVS, the bench, gate simulation, coverage,
mutants and the goals item were not checked here. The scan shift, clock
and cycle-bound checks judge function and arrivals, not the slews above.
The floorplan check fails on both builds for the two reasons that the
check's coming change addresses, as on the spare builds::

    FAIL scan_chains            5678 of 5693 scan flops on the chains
    FAIL utilization            48.8 % of the core less macros (at most 48.0)
    FAIL scan_chains            6318 of 6333 scan flops on the chains

The 15 scan flops off the chains are the unused spare flops. With them
counted apart (a trial edit of the check, which this branch does not keep)
every chain was whole on both builds (9 chains of 692 to 738 and 85 flops on
the base, 769 to 819 and 101 on the final build). The final build's
utilization is its spare build's, since ECO 2 adds no cell.
