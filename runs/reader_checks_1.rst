.. ============================================================================
.. reader_checks_1.rst  Own checks brought to the reader's port 1
.. ============================================================================

==================================================
Run reader_checks_1: own checks with the read port
==================================================

1 Runs
======

The reader's move to port 1 changed the codeword wrapper's ports and the
power patch's gates (a write gate on ``clk0`` and a read gate on ``clk1`` of
each codeword macro). The own checks that assumed the old wrapper were
brought up to date and run on ``REVISION=final_lp`` at commit eec636d plus
their own changes, each beside its planted faults. The results are listed in
the following table.

============================== ================================================ ========
Check                          Result                                           Time
============================== ================================================ ========
check-sram-gate                PASS: 6,328 words compared on the 256x32          under 1 s
                               wrapper, 13,324 (14,945 after a read) on the
                               512x32 wrapper
check-sram-gate-faults         late write enable, new late read enable and       about 1 s
                               inverted enable each found
check-packer-length            PASS (k-induction and cover)                     1.5 s
check-packer-length-faults     length_held fails at step 11                     about 1 s
check-gate-proofs              PASS on all six modules (sram_512x32 63 s,        357 s
                               packer 148 s, deskew 80 s)
check-gate-proofs-faults       all seven planted enables rejected, the new       425 s
                               late read-gate enable included
============================== ================================================ ========

The proofs' macro models now model port 1 of the codeword macros. With the
old model, whose ``dout1`` was always unknown, the packer proof on the late
read-gate enable ended without a verdict (exit 2, 13 s), and with the new one
it is rejected (exit 1, 177 s).

2 Activity
==========

The activity bench counts each SRAM port's accesses. On the workload each
codeword macro's port 0 and port 1 are each used in 0.203 of the cycles, so
its access duty is 0.406 as in run activity_1. Only the simulation half of
the activity target ran here; its table step needs a sign-off run and was
checked on hand-made inputs beside the real load log, including a failure on
an untied deskew ``csb1``, a missing ``csb1`` activity and the old line form.

3 Other scripts
===============

The route summary counts as port-1 tie-offs only the pins that a tie cell
drives: 20 on the base (``clk1``, ``csb1`` and eight ``addr1`` pins of each
deskew macro). The SRAM figures of the hand-off time the ports in use, the
read from ``clk1`` to ``dout1`` on the codeword macros; they were run on a
base layout at all three corners and their table step on those figures with
a made-up sign-off report only. The unloaded-cell lister names ``dout0`` of
the codeword macros as unused.
