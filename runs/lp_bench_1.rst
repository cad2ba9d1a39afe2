.. ============================================================================
.. lp_bench_1.rst  Locked bench on the low-power build's RTL
.. ============================================================================

=====================================================
Run lp_bench_1: the locked bench on the patched RTL
=====================================================

1 Runs
======

The low-power build's RTL is the final ECO 2 sources with ``lp/power.patch``
applied (``patch -p1 --fuzz=0``). The bench, its model and its twelve runs
with their seeds are the final ECO 2 build's and were not changed. Until the
build is wired as ``REVISION=final_lp``, the sign-off command's function
checks were run from a scratch copy of ``signoff/xpic_final_eco2.toml``
whose design description is a copy of ``eco/final_eco2.json`` with the RTL
files taken from the patched tree. Both copies lie in the build folder, and
no locked file was edited::

    signoff run <scratch>/xpic_final_lp_bench.toml --only design,bench -j 3 --out <scratch>/signoff_bench

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 184 s
            note: the runs took 86 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_symbol_rate_mbaud=26.042 bench_steady_from_ns=17800 bench_steady_to_ns=2.2227e+05
    SIGNOFF PARTIAL xpic_final_lp_bench (not signed off): 2 passed; not run: lock, coverage, mutants, ...

The symbol rate and the steady window equal the final ECO 2 build's
sign-off (run release_3: 26.042 Mbaud, 17,799.7 to 222,266.9 ns).

2 Same words and reads
======================

Each of the twelve runs was also simulated on both RTL trees with the
simulator and the kit's cell and SRAM models (as ``tests/tests.mk`` runs
them), with a monitor that prints every LLR word taken (with its cycle and
``llr_last``) and every register read at ``reg_ack``. The two traces were
the same in every run, as given in the following table, and every run ended
in BENCH PASS on both. The ID register reads 0x58507207 (revision byte
0x72, seven taps) on both, for example in run 1.

=== ================================================================== ============
Run Plusargs                                                           Trace lines
=== ================================================================== ============
1   ``+test=workload``                                                 14,455
2   ``+test=stalls,pilot_events,level_range +seed=1``                  70,893
3   ``+test=modulation,pilot_packing,level_split +seed=2``             59,517
4   ``+test=deskew,...,id_read,quarter_turn,quarter_turn_pilots``      180,073
5   ``+test=radio,pilot_shared_joint,level_turn +seed=4``              75,724
6   ``+test=overflow,pilot_sizes,pilot_long_period,...``               53,253
7   ``+test=registers,...,quarter_turn_resets +seed=6``                51,789
8   ``+test=core_reset,pilot_false_lock,pilot_level,...``              72,220
9   ``+test=handshake,pilot_switch,gain_edges +seed=8``                239,671
10  ``+test=stalls,pilot_shared_apart,level_phase +seed=11``           98,765
11  ``+test=overflow,pilot_two_offsets,drift_hold +seed=12``           92,643
12  ``+test=overrun,...,quarter_turn_steps,quarter_turn_events``       104,723
=== ================================================================== ============

The stall runs (2 and 10) drop ``llr_ready`` for single cycles, so they
exercise the gated skid register.

3 Own checks on the patched RTL
===============================

The project's own checks that read the RTL ran on the patched tree with the
results in the following table.

============================== ===========================================================
Check                          Result
============================== ===========================================================
``check-cycle-bounds``         every figure as on the final ECO 2 RTL (phase loop 6,
                               coefficient loop 13, first word -46)
``check-cycle-bounds-faults``  all three planted faults found
``check-quarter-steps``        PASS, all five runs
four-state RTL run             ``no control output unknown after reset`` (7,230
                               readings, as on the final ECO 2 RTL)
``check-sram-gate``            PASS (run lp_gates_1)
``check-gate-proofs``          six modules proved (run gate_proof_1)
============================== ===========================================================

4 Not run
=========

No synthesis or layout of the patched RTL was made, so coverage, mutants,
gate-level simulation, equivalence, timing, power and the scan shift
simulation of the low-power build are not run. The netlist half of the
four-state check needs that layout too.
