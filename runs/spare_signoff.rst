.. ============================================================================
.. spare_signoff.rst  Sign-off of the two spare builds
.. ============================================================================

===========================================================
Runs spare_signoff_1 to _3: sign-off of the spare builds
===========================================================

1 Runs
======

The runs worked in the main working copy with its build folder, at eight
threads, with sign-off command 1.6d, one after the other. Each ran
``make REVISION=... signoff-revision``, which runs the command on the routed
spare build and then every own check beside its planted fault.

================ ========= ========================================= ============================================
Run              Commit    Target                                    Result
================ ========= ========================================= ============================================
spare_signoff_1  9f64f21   ``make REVISION=base_spare                SIGNOFF FAIL: the patched sources were
                           signoff-revision``                        never copied (design, bench, coverage,
                                                                     mutants, gatesim, rtl, macros, power, ir
                                                                     could not run), and the record had no row;
                                                                     every layout, timing and logic check passed
spare_signoff_2  98c8b8b   the same, ``SIGNOFF_ARGS=--record``       base spare SIGNOFF PASS (30 checks); own
                                                                     checks: the spare fault case expected 14
                                                                     unused spare flops and found 33 (the
                                                                     build's 19 and the case's 14), fixed in
                                                                     e6fedba; ``make own-checks`` then passed
spare_signoff_3  e6fedba   ``make REVISION=final_spare               final spare SIGNOFF OPEN (29 passed, equiv
                           signoff-revision``, ``--record``          open on the planned tool row); every own
                                                                     check passed, the cone proof in 184 s
================ ========= ========================================= ============================================

A fourth run, spare_release_1 (commit 28eccac, layout unchanged), ran
``signoff run signoff/xpic_spare.toml --release`` on the base spare build:
SIGNOFF PASS, 31 checks, release true. The release run was not made on the
final spare build, whose equivalence item is a tool row.

The first run's failure was the make rule's: a spare build's stage needs no
sources, so its sign-off rule now names them (``flow/spare.mk``).

2 Figures
=========

The figures of both builds, from each run's ``report.json``, are listed in
the following table beside their start builds (run eco1_signoff_5).

=================================== ============== ============== ============== ==============
Figure                              Base ECO 1     Base spare     Final ECO 1    Final spare
=================================== ============== ============== ============== ==============
Verdict                             PASS           PASS           OPEN (equiv)   OPEN (equiv)
Setup, ss_100C_1v60                 +0.381 ns      +0.381 ns      +0.425 ns      +0.416 ns
Hold, ff_n40C_1v95                  +0.085 ns      +0.085 ns      +0.074 ns      +0.074 ns
Shift mode setup                    +21.06 ns      +21.07 ns      +20.94 ns      +20.94 ns
Static IR drop                      0.961%         0.961%         0.963%         0.963%
Power, bench workload (estimate)    87.47 mW       87.48 mW       87.47 mW       87.49 mW
Cell area                           494,906 um2    498,604 um2    534,112 um2    537,818 um2
Cells added, removed, moved,        1,143, 0, 0, 0 485, 0, 0, 0   1,014, 0, 0, 0 485, 0, 0, 0
resized (frozen check)
Nets rerouted                       2,406          53             2,156          49
DRC (kit deck)                      0              0              0              0
Coverage, lines / branches          99.1% / 98.4%  99.1% / 98.4%  99.2% / 98.7%  99.2% / 98.7%
Mutants, all / control              90% / 100%     90% / 100%     90% / 100%     90% / 100%
=================================== ============== ============== ============== ==============

The frozen check counts 485 of each list's 500 cells, because it does not
count the 15 antenna diodes as cells. Its goals (exactly 485 cells added,
none removed, moved or resized, at most the tie nets rerouted) pass on both
builds.

3 Own checks
============

The floorplan check held the base spare build to 45.215% (base ECO 1 44.880%
plus the list's 3,698.5 um2) and read 45.215%; the final spare build read
48.771% against 48.772%. Both count 19 unused spare flops apart from the
design's scan flops (5,674 and 6,314, every one on a chain), and the scan
shift simulation passes through every chain of both builds. The cycle
bounds (phase loop 6 of 8, coefficient loop 13 of 14, first word -46 of 20),
the four-state check, the stage check and the clock arrivals pass, each
beside its planted fault.

4 Open
======

The final spare build's equivalence item leaves the 19 registers of
``u_branch_v.product_i[0]`` (bits 8 to 26) undecided, as on the final ECO 1
build, which the plan foresaw (review row G2). The own cone proof, run as
part of the build's own checks, proves that register's whole cone in the
routed netlist equal to the RTL's product (184 s) and rejects the swapped
cell of its fault case. The release run was not made on the final spare build.
