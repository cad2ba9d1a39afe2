.. ============================================================================
.. handoff_7.rst  Hand-off figures of the three release 2.0 builds
.. ============================================================================

=====================================================
Run handoff_7: hand-off figures of release 2.0
=====================================================

1 Run
=====

The hand-off description still gave release 1.0's model arcs, SRAM slacks
and read times (run handoff_2), with the codeword store read from ``clk0`` to
``dout0``, a path that no release 2.0 build has. This run made the hand-off
views and figures of the three delivered builds on commit 3e214ac, in the
working copy whose routed layouts are those of run reader_layout_1 (DEF
SHA-256 616a05fc1c31, 25386a03cacd and bd6f0e3edde6, byte for byte the DEFs
of run release_4). No layout stage ran, and no DEF changed.

The three builds ran side by side, each at four threads, then the checks
one build after another. The commands and results are listed in the
following table.

=============================================== ======================================================
Command (``make REVISION=... ...``)             Result on base, final and ``final_lp``
=============================================== ======================================================
``handoff``                                     views written, one timing model a corner in a session
                                                of its own
``model-arcs``                                  exit 0 on each build at ss, tt and ff
``sram-figures``                                exit 0 on each build; worst slacks agree with the
                                                flow's timing (ss setup +0.331, +0.308, +0.344 ns; ff
                                                hold +0.084, +0.082, +0.066 ns)
``compare-views``, final and ``final_lp``       6 passed, 0 failed on each; antenna figures differ on
against the base's views                        97 and 109 pins (not compared)
``compare-views-faults``                        moved pin and wider die found on each build
``pin-table``                                   ``doc/handoff_pins.rst`` unchanged on each build
``pin-table-faults``                            swapped pins found, no table written, on each build
=============================================== ======================================================

The SRAM power and IR drop were read from each build's report of run
reader_signoff_1, which names the same DEF. The pin shapes of each build's
GDS, counted on the pin datatype, are 97 on met2, 81 on met3 and 39 on met5.

2 Figures
=========

The tables of the hand-off description, sections 6, 7.1, 7.2 and 7.3 and
its annex, are the output of these commands. Their main figures are listed
in the following table (ns; SRAM figures are estimates on the typical-only
view).

============================================= ================ ================ ================
Figure                                        Base             Final            ``final_lp``
============================================= ================ ================ ================
Setup and hold, model less block, all corners -0.007 to +0.091 -0.001 to +0.024 -0.001 to +0.001
Clock to output, model less block without     -0.006 to +0.005 -0.004 to +0.003 -0.003 to +0.003
derates, ss
Latest LLR output, model less derated block,  -0.280 to -0.259 -0.254 to -0.231 -0.251 to -0.225
ss
Worst setup out of a codeword macro, ss       +2.576           +2.023           +2.315
(``clk1`` to ``dout1``)
Worst setup into a macro, ss                  +5.139           +3.996           +2.763
Worst hold into a macro, ff                   +0.188           +0.220           +0.203
Codeword read, late at ss (``clk1`` to        0.434 to 0.541   0.433 to 0.522   0.439 to 0.524
``dout1``)
Codeword read clock-to-output for zero slack  3.076            2.461            2.754
============================================= ================ ================ ================

The only difference of a model from its block over 0.002 ns on the unsafe
side is the base's hold at ``reg_addr``: 0.007 ns (``reg_addr[1]``) less in
the model than in the block at ss and 0.004 ns less at tt. It was not traced.
The base's longer setup of ``reg_wdata`` in the model (up to +0.091 ns at ss,
on the safe side) was not traced either.

The IR tables of section 7.3 now give the report's figures to three digits
(base ``vccd1`` 1.139%, ``vssd1`` 0.727% at ``_68429_``; final 1.146% and
0.705%). They gave them rounded to two digits before (1.140, 0.730; 1.150,
0.710), and the base's ``vssd1`` row named another cell
(``FILLER_237_2057``), which no report on this layout gives.
