.. ============================================================================
.. handoff_1.rst  Hand-off views of both revisions
.. ============================================================================

=====================================
Run handoff_1: views of both revisions
=====================================

``make REVISION=final handoff`` built the final revision's views on commit
c69d970 from its routed database (run final_1). The base's views came from
``make handoff`` on the base's routed database of the same checkout. The
final revision's view sizes are listed in the following table.

========================= ========
File                      Size
========================= ========
``xpic.gds``              89 MB
``xpic.lef``              72 kB
``xpic.v``                12 MB
``xpic_power.v``          22 MB
``xpic_ss_100C_1v60.lib`` 392 kB
``xpic_tt_025C_1v80.lib`` 456 kB
``xpic_ff_n40C_1v95.lib`` 456 kB
``xpic_max.spef``         84 MB
``xpic_nom.spef``         82 MB
``xpic_min.spef``         79 MB
``xpic_func.sdc``         76 kB
``xpic_shift.sdc``        76 kB
========================= ========

``tests/handoff/compare_views.py`` on the two folders passed 6 of 6 checks:
outline, 180 pins, supply pins, obstructions, GDS die and GDS pin shapes are
the same. Antenna figures differ on 148 pins and are not compared. The model
arc comparison ran on the base only. The release run (``signoff run
--release``) was not run for either revision.
