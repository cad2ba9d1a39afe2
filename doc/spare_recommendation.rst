.. ============================================================================
.. spare_recommendation.rst  Spare mix proposed for the next base layers
.. ============================================================================

==========================================
Spare cells for the next base-layer freeze
==========================================

1 Recommended mix
=================

The spare list of the next base-layer tapeout of both revisions should keep
about 500 cells but move them from ECO 1's proportions to where ECO 2 ran
short: the phase loops' state gates (``u_phase_h.u_state_gate.u_cell`` and
``u_phase_v``'s) and the read-back register ``u_regs.core_rdata[13]``. This is
a recommendation, not applied to any build. Each phase loop takes two clusters,
within 50 and 150 um of its state gate, and the register file two within 150
um of the read-back register. The LMS units and, on the final revision, the
joint loop's two clusters take the LMS mix, and the grid keeps its 185 um
pitch. The mix is given in the following table. Grid pool cells go one to a
grid cluster in turn.

=================== ========== ========== ========== ========== ==========
Master              Each phase Register   Each LMS   Each grid  Grid pool
                    loop       file       cluster    cluster
=================== ========== ========== ========== ========== ==========
sdfrtp_1            3          2          1          --         8
xor2_1, xnor2_1     3 + 3      1 + 1      1 + 0      --         3 + 3
mux2_1              3          2          1          --         4
nand2_1, nand2b_1   8 + 4      6 + 6      2 + 2      2 + 1      --
a21oi_1, o21ai_0    2 + 2      2 + 2      1 + 1      1 + 1      --
a21o_1, o21a_1      --         --         1 + 0      --         6 + 2
inv_2               4          4          2          1          --
buf_4, buf_2        6 + 4      4 + 4      2 + 1      2 + 2      --
clkbuf_4, _16       2 + 0      2 + 0      1 + 0      --         4 + 3
dlygate4sd3_1       2          1          --         --         8
sdlclkp_4, diode_2  --         --         --         --         4 + 4
Cells               46         37         16         10         49
=================== ========== ========== ========== ========== ==========

Two ``nand2b_1`` and one ``inv_2`` of the register file are reserved for the
ID read terms within 10 um of the read-back register, in place of the
reserved ``or2_1`` and ``nor2_1``, whose masters synthesis left out (run
eco2_1). The totals, with a tie cell a cluster and the kit's cell areas, are
listed in the following table against the present lists.

========================== ================== ==================
Figure                     Base               Final
========================== ================== ==================
Clusters                   34 (4, 2, 4, 24)   30 (4, 2, 6, 18)
Spares, recommended        482                454
Cells with ties (now)      516 (500)          484 (500)
Share of logic cells (now) 1.02% (0.99%)      0.88% (0.91%)
Spare area (now)           3,591 (3,699) um2  3,508 (3,706) um2
========================== ================== ==================

Shares are of the start layouts' 50,604 and 55,115 logic cells. Clusters
are counted as phase loop, register file, LMS and grid.

2 Demand
========

The spare lists of release 1.2 (``eco/base_spare_list.csv`` and
``eco/final_spare_list.csv``) follow ECO 1's mix, as their headers derive. The
following table was counted from them. "Strong" counts ``buf_2``, ``buf_4``,
``clkbuf_4``, ``clkbuf_16`` and pairs of ``inv_2`` or ``inv_4``, and "NAND"
counts ``nand2_1`` and ``nand2b_1``.

============ ============= ======== ====== ===== ===== ===== ====
Build        Class         Clusters Strong Flops XOR   mux2  NAND
============ ============= ======== ====== ===== ===== ===== ====
base_spare   phase loops   3        7      2     2     2     15
base_spare   register file 3        10     2     4     2     12
base_spare   LMS units     4        16     2     3     2     20
base_spare   grid          24       53     13    7     9     79
final_spare  phase loops   6        21     5     6     2     30
final_spare  register file 1        4      1     0     0     4
final_spare  LMS units     4        12     2     3     2     20
final_spare  grid          19       49     11    7     11    74
============ ============= ======== ====== ===== ===== ===== ====

A phase-loop cluster holds 0 or 1 flop, 0 to 2 XOR-type gates, 0 or 1
multiplexer and 2 to 5 strong drivers. In Manhattan distance from the state
gates of the spare builds of run spare_1, the nearest on the base lie 96 um
(c022, no flop or XOR) and 111 um (c021, no multiplexer), and on the final 37
um (c020) and 97 um (c009, no multiplexer). The final register file has one
cluster (c019), with 4 NAND gates and no XOR or multiplexer.

Release 1.2 made three ECO 2 attempts on these lists, and all missed slew and
load. Run eco2_1 left 50 (base) and 142 (final) pins over the slew limit and
setup at -7.421 ns on the final build, and run eco2_2 left 34 and 90 pins and
-2.624 ns, the figures of the pending rows of ``xpic_eco2`` and
``xpic_final_eco2``. Their final difference needs 10 XOR-type gates, and the
final spare build holds 4 within 400 um of the phase loops (run eco2_2). Run
eco2_3 built them from NAND forms, which grew the difference from 41 to 53
cells and failed clock slew by 0.2 ps. The change is 37 cells, 4 of them
flops (Agapanthus-XPIC block specification, section 12.5).

The fourth attempt gives the step into phi[23:22] by hand (two ``mux2_1`` and
one ``xor2_1`` a loop) and keeps every other XOR out, registers the write
strobe at the read-back register, and holds a strong driver of its own cluster
for each size-1 driver of a net that leaves the cluster. Its figures are
listed in the following table. "Asked" near the gates counts the strong
drivers held, the size-1 drivers that kept their place without one and the
loads whose tap found none, in clusters within 200 um of a state gate.

The figures are those of trial t7 of run eco2_4, read from the stage's
reports of each ECO 2 build, not from a sign-off run. The kept layout (trial
t8) uses fewer cells and spreads them less; its figures are in run eco2_4's
record.

==================================================== ============ ============
Run eco2_4, trial t7                                 Base         Final
==================================================== ============ ============
Difference cells on spares                           61           63
Spares used: difference, taps, chains, hold          61/10/44/2   63/2/55/0
Distance from anchor, mean / longest                 262 / 1,165  273 / 930
Size-1 drivers asking for a strong driver / held     37 / 28      39 / 28
Strong drivers asked / held near the gates           26 / 13      29 / 11
Loads with no strong spare within 80 um (near gates) 14 (6)       23 (18)
Chain buffers placed / planned, first pass           7 / 155      13 / 143
Strong left in phase-loop and register-file clusters 0 of 17      0 of 25
Strong left on the grid                              25 of 53     28 of 49
Pins left over slew or load (stage's count)          84           160
Worst slew, stage's extraction                       2.97 ns      3.31 ns
Worst setup, stage's own timing                      -2.53 ns     -3.29 ns
==================================================== ============ ============

Every phase-loop and register-file cluster gave up all its strong drivers, and
half or more of those asked for near the gates were not found. The base's worst
path runs from ``u_regs.access_wdata[0]`` through clusters c029, c022, c023,
c024, c025, c027 and c016 to a pending-count flop in c010. The final's runs
from ``u_regs.busy`` through eight clusters back to the write strobe's flop in
c019, whose four NAND gates are fewer than the decode and read terms need. The
step's ``xor2_1`` of branch H landed 473 um from its anchor on the base, since
c022 and c024 hold none.

3 Derivation and trade
======================

Each phase loop needs 2 flops, 2 multiplexers and 1 XOR for the step, 6 NAND
gates for the select, and about 5 XOR-type gates if the count's sum keeps its
XOR form. The mix gives 3 flops, 3 multiplexers, 6 XOR-type and 12 NAND
gates, and 12 strong drivers and 2 ``inv_2`` pairs against the 13 to 15 a
loop that were asked for. Fewer should be asked once the cells sit at the
loop. The register file takes the write strobe's flop, its decode, two read
terms and 10 strong drivers, because the strobe must reach both loops, 350 to
610 um away on the final and 850 to 1,190 um on the base. Every grid cluster
holds 4 strong drivers, so that a chain point finds one within the 150 um that
the stage allows. Against the present lists the mix gives up the following:

- ``a21o_1`` (58 and 59, now 10 and 12), which no ECO 2 difference took and
  run eco2_2 barred as a buffer, and ``o21a_1`` (9, now 2), unused by the
  fourth attempt.
- ``buf_1``, ``clkbuf_1``, ``inv_1``, ``and2_1``, ``or2_1`` and ``nor2_1``.
  The fourth attempt keeps them out of the difference and the chains, and used
  two of them on the base, each a tap for one load.
- Clock gates (16, now 4), delay cells (16, now 13) and antenna diodes (15, now
  4). ECO 2 used at most 3 delay cells and no clock gate or diode.
- Service of a change shaped like ECO 1, which added 27 and 31 delay cells for
  hold and took ``a21o_1`` as its most used AOI master. The replay of run
  spare_1 found a spare anywhere for 35% (base) and 40% (final) of ECO 1's
  cells. The replay was not run on this mix.

4 Not checked
=============

No spare list was generated or placed with this mix, and no ECO 2 layout was
made on it. The demand figures come from trial t7 of run eco2_4. Whether the fill clear of met1 near the state
gates holds 23 cells a cluster was not checked. The mix is held below the
present spares' area, which added 0.34 points to the final revision's
utilization of 48.8% (run spare_1).
