.. ============================================================================
.. gate_proof_1.rst  Module proofs of the power patch's clock gates
.. ============================================================================

==================================================================
Run gate_proof_1: each module of the power patch against ECO 2's
==================================================================

1 Method
========

Every module that ``lp/power.patch`` changes is proved on its own against
the same module of the final ECO 2 RTL, so no design with a multiplier enters
a proof and no two syntheses are compared with each other. The golden is
the final ECO 2 module written by synthesis as word-level cells; the
candidate is the synthesis of the patched module. Both read the models of
``tests/gate_proof`` in place of the files of the same name:

- ``xpic_clock_gate.sv`` takes ``enable || test_enable`` while the clock is
  low and passes the clock while it is held, so a gated register loads at a
  rising edge exactly when either was high before it. Released and new gates
  alike are read this way on both sides.
- ``sky130_sram_1kbyte_1rw1r_32x256_8.sv`` and
  ``sky130_sram_2kbyte_1rw1r_32x512_8.sv`` model port 0 of each macro in
  registers of full depth: a selected write or read takes its inputs at the
  macro's rising clock edge, the word read is on ``dout0`` at the next
  rising edge, and ``dout0`` holds otherwise. A gated macro clock is then a
  load enable on the model's memory and output registers, and the golden's
  macro, clocked in every cycle, is compared with the candidate's in the
  same terms.
- ``sram_proof_top.sv`` gives both sides of an SRAM wrapper's proof the same
  ports, since only the patched wrapper has ``scan_en``.

The equivalence checker runs each proof under ``mode: replace`` with free
registers and synthesis's stages as hints, ``scan_en`` held at 0,
``race: hold`` and a wall budget of 900 s at three threads (job template and
targets in ``tools/``). Only exit 0 passes.

``race: hold`` is needed because every gate of a register with a reset ORs
in ``!rst_n``. Without it the checker releases the reset at a clock edge and
lets that edge load through the still open gate, which the golden's
multiplexer does not (run at first on ``xpic_reg_port``: difference at
``reg_rdata`` in frame 2). In the design the reset is synchronized, ends
after the edge, and the flop stays cleared at it.

2 Results
=========

``make REVISION=final_lp check-gate-proofs`` (run on the patched tree as
``REVISION=final_eco2`` with ``RTL_DIR`` and ``RTL`` naming it, before the
build is wired) gave the results in the following table. Sizes are the
candidate synthesis's, SRAM models included.

=============== ========================== ======= =========== ======== ========
Proof           Top                        Cells   Registers   Verdict  Wall (s)
=============== ========================== ======= =========== ======== ========
``sram_256x32`` ``sram_256x32_proof``      26,547  8,225       proved   28
``sram_512x32`` ``sram_512x32_proof``      57,344  16,417      proved   49
``reg_port``    ``xpic_reg_port``          111     101         proved   1
``llr_out``     ``xpic_llr_out``           410     155         proved   0
``packer``      ``xpic_packer``            254,852 65,879      proved   125
``deskew``      ``xpic_deskew``            38,729  12,794      proved   79
=============== ========================== ======= =========== ======== ========

Each verdict reads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0; ... race: hold ...

``make REVISION=final_lp check-gate-proofs-faults`` plants one wrong enable
in a copy of each module and needs the proof rejected (exit 1). The cases
and results are given in the following table.

===================================== =============== ==================================== ======== ========
Case                                  Proof           Wrong enable                         Verdict  Wall (s)
===================================== =============== ==================================== ======== ========
``sram_gate_enable_inverted``         ``sram_256x32`` ``!cs``                              rejected 41
``sram_gate_enable_delayed``          ``sram_512x32`` ``cs`` one cycle late                rejected 62
``gate_proof_rdata_enable``           ``reg_port``    ``ack_sync`` without ``port_req``    rejected 0
``gate_proof_skid_enable``            ``llr_out``     ``out_load && take``                 rejected 1
``gate_proof_half_length_enable``     ``packer``      ``start`` in place of ``claim``      rejected 115
``gate_proof_late_enable``            ``deskew``      ``flush_go`` alone                   rejected 93
===================================== =============== ==================================== ======== ========

3 What is proved and what is not
================================

Proved, for each module: with ``scan_en`` low, every output of the patched
module equals the final ECO 2 module's in every cycle, from any power-up of
the patched module, with each clock gate acting as a load enable and each
macro as the port-0 model above. For the SRAM wrappers this covers the
sequence of writes and reads that reaches the macro and the read data at
every rising edge.

Not proved here:

- The kit's macro model makes ``dout0`` unknown after an edge without a
  read, where the proof's model holds it. That the gated wrapper's read
  data equal the kit model's wherever those are defined, and that the user
  registers them only after a read, rests on ``check-sram-gate`` (run
  lp_gates_1) and on the bench.
- Port 1 of the macros, which is tied off, and the macros' inside.
- Scan mode. The test enable opens every gate, which the proof holds off;
  the scan shift simulation covers the chains on a netlist.
- Glitches on the gated clocks and the gates' enable timing, which belong
  to the layout's timing and clock checks.
- The top level, which the patch does not change, and the netlist, which
  sign-off's equivalence item judges on the build.
