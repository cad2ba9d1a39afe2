.. ============================================================================
.. reader_backlog_1.rst  Codeword store reader before and after its mend
.. ============================================================================

=====================================================================
Run reader_backlog_1: codeword store reader before and after the mend
=====================================================================

1 Cause
=======

Writer and reader shared port 0 of each codeword macro, the writer first.
Inside one half the words alternate between the even and the odd macro.
With the reader an even number of words behind the writer, each write went
to the macro that held the reader's next word and refused the read. The
distance then became odd, and the writer's idle cycle in each three-cycle
slot brought it back to even, so the reader gained nothing on the writer
while both were in one half. A backlog drained only while the writer filled
the other half.

A cut codeword sends its zero words from the cut address to L while the next
frame is written, which left about 850 words of backlog at 1024-QAM. At the
next short cut the writer's start found the older half still unread and
dropped a whole codeword with ``llr_ready`` high. A decoder stall of 400
cycles left 340 words that took about 30,000 cycles to drain.

The reader now has port 1 of each codeword macro to itself (specification,
section 6.3), so it takes a word in every cycle in which the port has room,
and a backlog drains at one word per cycle less the writer's 0.833 words a
cycle at 1024-QAM.

2 Check
=======

``make check-reader-backlog`` runs ``tests/reader_backlog/reader_backlog_tb.sv``
on the revision's RTL with the kit's cell and SRAM models, and judges it at
the pins and the register port:

- Early frames. 1024-QAM, ``CW_LENGTH`` 1024, deskew offset 0, one pair every
  three cycles with random samples, ``llr_ready`` high throughout, frame
  starts at pairs 0, 2048, 4098, 6146, 8194, 10244, 12292 and 14340. Frames 1
  and 4 are 2,050 pairs, so the starts at pairs 4098 and 10244 each cut a
  codeword after five words. Expected: five codewords of 1,024 words from
  each frame and one cut codeword ending in 1,019 zero words in frames 1 and
  4, 42 in all, ``DROP_COUNT`` 0 and ``STATUS.CW_DROP`` clear.
- Decoder stall. The same stream in frames of 2,048 pairs, ``llr_ready`` low
  for 400 cycles in mid-frame. The backlog is the words due from the pairs
  taken (20 LLRs a pair, 8 a word) less the words delivered, less a pipeline
  allowance of 24 words measured before the stall. It must return to within
  four words of its level before the stall within 6 x B + 30 cycles, where B
  is its rise and 30 cycles allow for the output path to restart.

``make check-reader-backlog-faults`` applies ``tests/cases/reader_shared_port.patch``
to a copy of the revision's RTL. The patch puts back the refused read where
the writer writes the macro that holds the reader's next word, and the check
must fail on a drop in the early frames and on a slow drain after the stall,
with no other kind of miss. On the base, the RTL before the mend (commit
dfc698f with the base's ECO patches) gave the same lines as the patched copy.

3 Results
=========

The figures of the following table are the same on the base, the final
revision and ``final_lp``.

=============================== =========================== ==================
Figure                          Mended RTL                  Shared port 0
=============================== =========================== ==================
Early frames, codewords         42 of 42, each 1,024 words  41 of 42
Early frames, ``DROP_COUNT``    0, ``CW_DROP`` clear        1, ``CW_DROP`` set
Early frames, ``CUT_COUNT``     2 (1,019 zero words each)   2
Stall, backlog before / after   0 to 2 / 335 words          0 to 2 / 335 words
Stall, drain                    1,962 cycles (bound 2,028)  26,304 cycles,
                                                            230 words waiting
                                                            at the bound
Simulation wall time            1.2 to 1.6 s                1.7 to 1.8 s
=============================== =========================== ==================

The run lasts until frame 7's five codewords are delivered, so 42 are
expected. The faults target also rejected another case (``codeword_store_and_forward``) as
having no slow drain, so it does not pass on any failure.

4 Not checked
=============

The stall case runs one seed, one stall length and one position in the
frame. A cut codeword is recognised by eight or more zero words at its end,
which a random all-zero word could imitate with a very small chance. The
bench quiets the SRAM models' collision messages by parameters inside the
design, as ``tests/cycle_bounds/cycle_bounds_tb.sv`` does, and every check
reads only the pins and the register port.
