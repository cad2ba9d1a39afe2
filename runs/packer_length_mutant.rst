.. ============================================================================
.. packer_length_mutant.rst  The packer's length-load mutant shown redundant
.. ============================================================================

================================================================
Run packer_length_mutant: the length-load mutant changes nothing
================================================================

1 Design
========

The packer's codeword length register (``length`` in ``xpic_packer``) is
loaded through the gate ``u_gate_length`` of the low-power build. Its
enable, ``length_load``, is set at a new-frame boundary
(``boundary_new && frame_event``), where ``out_cw_length`` is taken, and
where a cut left by a frame start is resolved (``resolve_old &&
cut_frame``), where ``next_length`` is taken. ``next_length`` is loaded
with ``out_cw_length`` at every frame event. Sign-off's mutants item leaves
one control mutant of final_lp alive, in which the second term is stuck at
1, so that ``length`` takes ``next_length`` in every cycle that is not a
new-frame boundary. It is kept as ``tests/cases/packer_length_load_stuck.patch``.

2 Cause
=======

The mutant differs from the design only in a cycle where the length is held
and ``next_length`` differs from ``length``. That happens only between a
frame event that closes a codeword with words still in the accumulator and
the cycle in which the last of those words leaves it. The design resolves
the cut in that last cycle, and the mutant loads the same value in the same
cycle, unless at least two words are pending.

At least two pending words need the accumulator to hold 17 LLRs or more in
the cycle of a valid output. The deskew gives a pair or a flush a slot of
three cycles (``slot_free``) and issues neither in the other's slot, and
the demapper's ``out_valid`` follows ``pair_issue`` by one cycle. A valid
output therefore follows the one before by at least three cycles, and a
flush falls at least four cycles before a valid output or two cycles after
it. With at most 20 LLRs an output and one word of eight leaving in each
cycle, the accumulator holds at most 28 LLRs after a valid output, 20 a
cycle later and 16 from then to the next valid output, flushes included.
A frame event thus leaves at most one pending word, and no input sequence
at the pins can make the mutant differ. Reset returns the packer to its
start, and scan mode was not considered. The mutant is therefore redundant
in the design, and no test at the pins, sign-off's bench included, can kill
it. A test of the packer alone kills it only with valid outputs closer than
three cycles, which the design never delivers, so no such test was written.

3 Proof
=======

``make check-packer-length`` proves the packer of the revision's RTL by
k-induction, with every input free but spaced as above. It asserts that
``length`` equals ``next_length`` in every cycle where the length is held
(check ``length_held``), together with the accumulator bounds of section 2,
and a cover must reach a pending frame cut with a new length. The clock
gates are taken as falling-edge enables and the macros as empty models
(``tests/packer_length``). ``make check-packer-length-faults`` lets valid
outputs come one cycle apart, and ``length_held`` must then fail. Both
targets were run on final_lp with the sources of commit 2062439, each on one
thread:

.. code-block:: text

    [packer_length_cover] summary: reached cover statement ...length_change ... step 15
    [packer_length_prove] summary: successful proof by k-induction.
    PASS packer length
    outputs one cycle apart: found, length_held at packer_length_proof.sv:176.9-176.53 step 11

The power patch's module proof of the packer compares every load with free
registers, so it cannot show this redundancy. The mutant was given to that
proof as a planted fault (``make REVISION=final_lp check-gate-proofs-faults
GATE_PROOF_CASES=packer_length_load_stuck:packer GATE_PROOF_THREADS=2``),
and the equivalence checker rejected it (exit 1 after 145 s, 2 min 46 s with
synthesis). ``check-gate-proofs`` on final_lp thus finds the mutant as a
wrong gate enable, although no function at the pins changes.

4 Result
========

The following table gives the checks on the mutant.

=================================== ============================ ===========
Check                               Result                       Wall time
=================================== ============================ ===========
Sign-off's bench (mutants item)     survives                     --
Length proof, design's spacing      proved, cover reached        1 s
Length proof, outputs one apart     ``length_held`` fails, step  1 s
                                    11
Module proof with free registers    rejected                     166 s
=================================== ============================ ===========

The proof rests on the deskew's slot rule and the demapper's output
register as read from the RTL of final_lp, not on a proof of those modules.
The proof targets are not yet among the low-power build's function checks,
and sign-off's mutant figures were not run again.
