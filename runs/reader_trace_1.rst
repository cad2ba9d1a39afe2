.. ============================================================================
.. reader_trace_1.rst  Bench traces before and after the reader's mend
.. ============================================================================

==================================================
Run reader_trace_1: bench traces around the reader
==================================================

1 Runs
======

Each of the twelve runs of the locked bench was simulated on five RTL trees
with the kit's cell and SRAM models, as the own checks run them: A, the final
ECO 2 build's sources before the mend (commit dfc698f); B, the final
revision's and C, ``final_lp``'s sources after it; D and E, the base ECO 2
build's before and the base revision's after. A scratch top instantiated the
bench unchanged and printed every LLR word taken at the port (cycle, data,
``llr_last``) and every register access at ``reg_ack``. The 60 runs took 1
min 22 s at one thread each, and every one ended in BENCH PASS.

2 Results
=========

B and C gave the same trace, line for line, in all twelve runs, so the power
patch changes no cycle of the port or the register reads.

Between A and B, and between D and E, only the workload run (run 1) is the
same. In the other eleven the mended tree delivers the same words 0 to 63
cycles earlier until the bench, which waits for words, starts its next part
earlier, after which the loops run on other symbols. In three runs the
words differ before that point, because the mend changes which codewords are
dropped: the overflow parts of runs 6 and 11 read ``DROP_COUNT`` 0x36 and
0x4a after the mend against 0x38 and 0x4c before, run 6 reads ``CUT_COUNT``
0x0c against 0x0b, and in run 8 a core reset finds one codeword fewer still
held in the store. ``STATUS``, the mismatch and overrun counts, ``ID`` and the
configuration reads are equal in every run. ``ID`` reads 0x5850_7207 on A, B
and C and 0x5850_7107 on D and E.

3 Not checked
=============

The monitor samples at fixed offsets from the clock edges rather than inside
the bench, and its word count was compared with the bench's scoreboard in
four of the 60 runs. The runs used one simulator thread, and one run at
three threads gave the same trace. Accesses cut off by a register-port reset
are not logged. The traces and scripts lie in a scratch folder and are not
committed.
