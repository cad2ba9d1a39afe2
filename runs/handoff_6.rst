.. ============================================================================
.. handoff_6.rst  Hand-off views of the low-power build
.. ============================================================================

==============================================
Run handoff_6: hand-off views of final_lp
==============================================

1 Run
=====

``make REVISION=final_lp handoff`` wrote the views of the routed layout of
run lp_signoff_1 (trial t7 of run lp_power_1) at four threads: GDS, abstract, netlists,
constraints by mode, parasitics and one timing model a corner, each in a
session of its own. The checks below ran on them in the same build folder.

2 Checks
========

The results are listed in the following table.

=========================================== ======== ====================================
Command (``make REVISION=final_lp ...``)    Verdict  Result
=========================================== ======== ====================================
``compare-views`` against the base's views  pass     6 passed, 0 failed (antenna figures
                                                     differ on 100 pins, not compared)
``compare-views-faults``                    pass     moved pin and wider die found
``model-arcs``                              pass     models against the routed block at
                                                     ss, tt and ff
``pin-table`` (to a scratch file)           pass     equal to ``doc/handoff_pins.rst``
                                                     byte for byte
``pin-table-faults``                        pass     swapped pins found, no table written
=========================================== ======== ====================================

The outline (2333.12 x 1164.16 um), the 180 pins with their shapes and
layers, the supply pins on met5 and the GDS die and pin labels equal the
base's.

3 Timing models
===============

Setup and hold of the models against the routed block (model less block,
derates included) are within -0.013 to +0.119 ns at ss, -0.004 to +0.064 ns
at tt and +0.000 to +0.058 ns at ff. The arcs over 0.01 ns are the register
port's (``reg_req``, ``reg_addr``, ``reg_wdata``), mostly longer in the
model, which is the safe side. Two are on the other side: the hold of
``reg_wdata`` is up to 0.013 ns and that of ``reg_addr`` up to 0.009 ns
below the block's at ss (0.004 ns at tt), which a chip-level hold check must
allow for. The outputs' clock-to-output differs from the derated block by
-0.240 to +0.232 ns at ss and agrees within 0.002 ns without derates, as on the released
builds (run handoff_5).
