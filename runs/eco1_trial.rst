.. ============================================================================
.. eco1_trial.rst  ECO 1 trial runs on both routed layouts
.. ============================================================================

=======================================================
Run eco1_trial: the ECO stage on both routed layouts
=======================================================

1 Runs
======

The ECO stage (``flow/eco.tcl``) was developed on the routed databases that
``make REVISION=base gds`` and ``make REVISION=final gds`` rebuilt from
release 1.0 at eight threads, in a scratch build folder, with the timing
stage (``flow/timing.tcl``) after each trial. Each trial joined the
synthesized difference (``eco/xpic_eco1_difference.sv``) to a copy of the
routed database and routed only new and changed nets. The trials that
decided the script's form are listed in the following table, in order
(slacks in ns from the timing stage's extraction, setup at ss_100C_1v60 and
hold at ff_n40C_1v95 unless noted).

===== ===================================== ========= ========= =============================================
Trial Base / final                          Setup     Hold      Cause and the change that followed
===== ===================================== ========= ========= =============================================
1     start gains, multiplexer on each D    -0.97     --        The multiplexer added 1.25 ns to the
      pin, placed at the centre of its                          coefficient update, placed far from its
      nets (base)                                               register. The difference was rewritten to OR
                                                                the gain into bits that the released logic
                                                                clears at a restart (AND into bit 21), and
                                                                a register's D pin weighs eight in placement.
2     as 1, new gates by their registers     +0.30    -0.878    The new clock gates' sdlclkp_1 drove 13
      (base)                                                    registers directly, 0.53 ns late (hold at
                                                                ss_100C_1v60). Gates
                                                                are taken at sdlclkp_4 and new data pins get
                                                                delay cells to the flow's 0.10 ns margin.
3     as 2, delay cells (base)              +0.298    -0.069    The flush copies on the flush gate's own
                                                                output slowed the gate for every register
                                                                behind it. New registers now join the
                                                                nearest leaves of their gate's tree, spread
                                                                evenly.
4     as 3 (final)                          -0.733    -2.446    A register output net had been created twice
                                                                (a load before its driver in the netlist),
                                                                and four copies stayed on the gate output.
                                                                Register nets take the register's name first;
                                                                every new net must have one driver.
5     as 4, both                            +0.274 /  +0.062 /  Start gains alone: met. Equivalence with the
                                            +0.252    +0.051    patched RTL's synthesis passed on the base.
6     difference with the rounded integral  -2.177 /  +0.056 /  The restart select (31 loads) and the
      step, both                            -1.753    +0.052    rounding logic's wide nets crossed the die
                                                                on minimum gates. Repair was added for new
                                                                and changed nets only.
7     repair with released cells held        stopped  --        repair_design buffered released nets whose
      (dont_touch on cells)                                     placement estimate broke the slew limit. Every
                                                                untouched net is now held as well.
8     as 7, nets held                        stopped  --        Repair's legalization shifted released cells
                                                                and fill; a new cell landed on a released
                                                                one. Released cells and fill are locked
                                                                during repair, moved new cells are placed
                                                                again in fill.
9     as 8, both                            +0.007 /  +0.051 /  A register read by the rounding logic drove
                                            +0.152    +0.050    its new far load ahead of its own buffer
                                                                (detect_pd, 1.19 ns). New inputs now tap the
                                                                nearest buffered copy of a register, and
                                                                repair keeps 0.5 ns of setup in hand.
10    as 9, both                            +0.133 /  +0.058 /  Taken. Router DRC 0, no released cell moved
                                            +0.146    +0.046    (signoff frozen check: 5 of 5 passed).
===== ===================================== ========= ========= =============================================

2 Equivalence
=============

``signoff run --only equiv,frozen`` on trial 10 passed on the base (runs
eco1_equiv_1): 6 of 6 equivalence items against the synthesis of the patched
RTL, and the frozen ports, pins, pin order, outline and placement::

    PASS  equiv        6 of 6 items passed, 55 s
    PASS  frozen       5 of 5 items passed, 72 s
    figures: cells_added=1100 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2338

On the final revision the frozen check passed and the equivalence check left
19 registers undecided, all bits of one multiplier that the ECO does not
touch (run eco1_equiv_1, 74 s; run eco1_equiv_2 with patience 10, 287 s)::

    error registers: 19 of 6314 registers' next states are undecided: u_branch_v.product_i[0][10], ...

The patched RTL's synthesis builds that multiplier differently from the
released netlist, and the prover's SAT search does not close the pair. An
own run of the equivalence checker on the ECO netlist against the patched RTL, with the released
synthesis's stages as hints, ended without a verdict after its budget of
900 s (240 points undecided, exit 2). The item stands in ``signoff/pending``
as a tool row; the sign-off rtl check compares the netlist with the patched
RTL.

3 Not checked here
==================

The trial figures come from the flow's own extraction, not sign-off's. The
whole sign-off of both ECO builds is run eco1_signoff_1.
