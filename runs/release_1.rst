.. ============================================================================
.. release_1.rst  Release 1.0 from a clean checkout: sign-off, release bars, views
.. ============================================================================

==================================================================
Run release_1: release 1.0 from a clean checkout of commit 454615b
==================================================================

1 Runs
======

Commit 454615b (tag ``v1.0``) was cloned into a new folder with an empty
build folder, as a new user would take it, and the following commands were
run there, the sign-off runs one after another at eight threads. The
hand-off views and their checks ran at four threads beside them (the base's
views during the final revision's part of ``make signoff``, the final
revision's views and the checks during the base's release-bar run). The commands, their
wall times and results are listed in the following table.

==================================================== =========== ========================================
Command                                              Time        Result
==================================================== =========== ========================================
``make signoff THREADS=8``                           79 min 18 s both revisions from synthesis to GDS,
                                                                 sign-off and own checks: SIGNOFF PASS on
                                                                 both, every own check passed
``make handoff``                                     44 s        base views written
``make REVISION=final handoff``                      46 s        final views written
``signoff run signoff/xpic.toml --release``          33 min 24 s SIGNOFF PASS, release bars met
``signoff run signoff/xpic_final.toml --release``    36 min 26 s SIGNOFF PASS, release bars met
``make compare-views``, base against final           7.9 s       6 passed, 0 failed
``make compare-views-faults``, both revisions        41 s        both planted faults found on each
``make model-arcs``, both revisions                  25 s        3 corners compared on each
``make pin-table-faults``                            0.4 s       swapped pins found
``make sram-figures``, both revisions                21 s        figures written
==================================================== =========== ========================================

Inside ``make signoff`` the sign-off command took 1,831 s on the base and
1,872 s on the final revision; the kit's DRC deck is the longest check of
each (about 8 minutes). The views were compared with
``VIEWS_A=build/xpic/handoff VIEWS_B=build/xpic_final/handoff``. The clone's
working tree was unchanged after every command (``git status`` clean).

2 Sign-off
==========

Excerpts of the two reports of ``make signoff``::

    PASS  slack        45 of 45 items passed, 378 s
    PASS  ir           2 of 2 items passed, 1154 s
    PASS  mutants      2 of 2 items passed, 1257 s
    PASS  drc          3 of 3 items passed, 1831 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 348 s
    PASS  slack        45 of 45 items passed, 566 s
    PASS  bench        16 of 16 items passed, 936 s
    PASS  mutants      2 of 2 items passed, 1822 s
    PASS  drc          3 of 3 items passed, 1872 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xpic_final: 31 passed; not applicable: rebuilt, levels, faults

The release-bar runs::

    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xpic_final: 31 passed; not applicable: rebuilt, levels, faults

Both reports give ``release`` true with no check left unrun.

Every own check passed beside its planted fault on both revisions:
floorplan and scan (placed utilization 42.7% base, 46.2% final), stage,
cycle bounds, four-state, scan shift and clock arrivals at the SRAMs. The
figures are listed in the following table. They equal those of runs
signoff_6 and final_sign_3 exactly, and the record check found every
recorded figure within 2%, so nothing was recorded anew.

============================== ======================= =======================
Figure                         Base                    Final revision
============================== ======================= =======================
Setup, func, ss_100C_1v60      +0.691 ns               +0.683 ns
Hold, ff_n40C_1v95             +0.085 ns               +0.077 ns
Shift setup, ss_100C_1v60      +21.07 ns               +20.94 ns
IR drop, vccd1 / vssd1         0.958% / 0.735%         0.959% / 0.663%
Power (SRAMs, estimate)        87.02 mW (41.76)        87.05 mW (41.76)
Cells at first synthesis       39,275                  42,472
Cells, sign-off's count        39,269                  42,466
Cell area                      486,523 um2             526,260 um2
Die area                       2,716,125 um2           2,716,125 um2
Utilization, routed            44.1%                   47.7%
Overflow before repair         12 tracks               49 tracks
Symbol rate, bench workload    26.042 Mbaud            26.042 Mbaud
Coverage, lines / branches     99.04% / 98.36%         99.20% / 98.64%
Mutants, all / control         27 of 30 / 20 of 20     27 of 30 / 20 of 20
Phase loop / coefficient loop  6 / 13 cycles           6 / 13 cycles
First LLR word, c = 3          -46 cycles              -46 cycles
============================== ======================= =======================

3 Views
=======

The views' sizes equal those of run handoff_2 byte for byte, and are listed
in the following table (1 MB is 10^6 bytes).

========================= ============ ============
File                      Base, bytes  Final, bytes
========================= ============ ============
``xpic.gds``              89,877,728   93,193,438
``xpic.lef``              67,144       70,608
``xpic_ss_100C_1v60.lib`` 391,711      397,851
``xpic_tt_025C_1v80.lib`` 451,066      464,351
``xpic_ff_n40C_1v95.lib`` 453,130      466,370
``xpic.v``                11,698,848   12,188,183
``xpic_power.v``          21,613,548   22,303,267
``xpic_max.spef``         81,781,457   87,125,738
``xpic_nom.spef``         80,101,567   85,484,969
``xpic_min.spef``         77,433,648   82,599,934
``xpic_func.sdc``         76,303       78,547
``xpic_shift.sdc``        76,283       78,527
========================= ============ ============

The comparison of the two revisions' abstracts and GDS::

    PASS outline: xpic: CLASS BLOCK, FOREIGN xpic 0 0, ORIGIN absent in both, SIZE 2333.12 BY 1164.16, SYMMETRY absent in both, SITE absent in both
    PASS pins: 180 pins with the same direction, use, layers and shapes (178 signal pins)
    INFO antenna: antenna figures differ on 148 pins, not compared
    PASS supply pins: vccd1 1 port, 18 shapes on met5; vssd1 1 port, 21 shapes on met5
    PASS obstructions: the same on li1, met1, met2, met3, met4, nwell, pwell
    PASS gds die: top cell xpic, bounding box (0 0 2333.12 1164.16), 1 outline shape on 235/4
    PASS gds pins: 217 pin shapes and 180 labels the same
    6 passed, 0 failed

The SRAM figures (``make sram-figures``) equal those of the hand-off
document: worst setup out of a macro at ss +2.511 ns (base) and +2.342 ns
(final), IR drop 0.958% and 0.959%, all estimates on the macros' typical
view.

4 Not checked
=============

The hand-off GDS with its copied pin shapes is not checked by DRC or LVS
itself; sign-off checked the routed layouts' GDS. The four pilot channel
runs' decision misses and the other open items stand as the README lists
them.
