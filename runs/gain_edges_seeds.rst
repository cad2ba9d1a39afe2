.. ============================================================================
.. gain_edges_seeds.rst  Bench run gain_edges over eight seeds
.. ============================================================================

============================================================
Run gain_edges_seeds: the capture-range edges, seeds 1 to 8
============================================================

The bench run ``gain_edges`` of the base ECO build (sources of commit
1e037cc: the release RTL with ``eco/base_eco1.patch``) was run in the RTL
simulator with ``+seed=1`` to ``+seed=8``. It starts each modulation at
both edges of the capture range of g that specification section 11.3 gives
(cold and ladder starts, levels 0.5 and 0.73), compares every LLR word with
the model and counts decisions that differ from the sent symbols, and it
must see the false lock of a cold 1024-QAM start at -0.15 dB.

Seeds 1 to 4, 6 and 8 pass. Seeds 5 and 7 fail::

    seed 5: gain_edges: cold 64-QAM start at level 0.50, H at -0.50 dB and V at 2.00 dB: 1 of 2000 decisions wrong
    seed 5: gain_edges: cold 1024-QAM start at level 0.50, H at -0.05 dB and V at 0.15 dB: 814 of 2000 decisions wrong
    seed 7: gain_edges: cold 64-QAM start at level 0.50, H at -0.50 dB and V at 2.00 dB: 1 of 2000 decisions wrong

The false lock outside the range was seen on every seed (753 to 830 of 2,000
decisions wrong). Every ladder case passed on every seed.

The cold edges at level 0.5 were measured on three seeds of the model (run
level_model_1) and are set there by a single wrong decision in one seed
(review, W6); on other seeds they do not hold. The ladder start that rule I10
requires is not affected. The sign-off bench runs ``gain_edges`` at seed 8,
which passes, so sign-off does not show this miss; it stays listed here and
in the review (W6) until the cold edges are measured on more seeds and the
specification narrows them.
