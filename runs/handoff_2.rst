.. ============================================================================
.. handoff_2.rst  Hand-off views and checks of both revisions
.. ============================================================================

=================================================
Run handoff_2: views and checks of both revisions
=================================================

1 Run
=====

Run handoff_2 built both revisions' views on commit c512145 from the routed
databases of runs signoff_4 (base) and final_sign_2 (final revision), then ran
every hand-off check on them, each held to four CPUs. The commands and their
wall times are listed in the following table.

=================================================== ======== ==================
Command                                             Time     Result
=================================================== ======== ==================
``make handoff`` (base, see below)                  25 s     views written
``make REVISION=final handoff``                     26 s     views written
``make model-arcs`` (base)                          5.5 s    3 corners compared
``make REVISION=final model-arcs``                  6.1 s    3 corners compared
``make compare-views``, base against final          3.9 s    6 passed, 0 failed
``make compare-views-faults``, both revisions       9.0 s    both faults found
``make pin-table``, both revisions                  1.0 s    same table
``make pin-table-faults``, both revisions           0.2 s    fault found
``make sram-figures``, base                         5.5 s    figures written
``make REVISION=final sram-figures``                6.3 s    figures written
=================================================== ======== ==================

The views were compared with ``VIEWS_A=build/xpic/handoff
VIEWS_B=build/xpic_final/handoff``. The two ``handoff`` runs ran side by
side. A second pass of every command found the views up to date and gave the
same tables.

The base's stage stamps were written before ``flow/settings.tcl`` took the
final revision's settings hooks, which leave every base value as it was. Make
therefore took the base's synthesis and every later stage as out of date and
would have rebuilt the frozen layout. The base's commands were run with
``-o build/xpic/final/xpic.def -o build/xpic/final/xpic.gds
-o build/xpic/final/timing/summary.rpt``, so that only the views were built,
from the routed database that runs signoff_2 to signoff_4 signed off (its
DEF's hash equals the one that run signoff_2's report records). The base's
views equal those that the build folder held before, byte for byte, the GDS
aside.

The final revision's views of run handoff_1 had been made from the routed
database of run final_1, before the slew repair. This run made them again
from the database of run final_sign_2.

``make sram-figures`` reads the revision's last whole sign-off report, by
default from ``build/signoff/``, which this build folder did not hold. It was
given the report of run signoff_2 for the base and of run final_sign_2 for the
final revision with ``SIGNOFF_REPORT``. Given the base's report for the final
revision's DEF, the script failed, naming the DEF whose hash the report does
not record.

2 View sizes
============

The sizes of the views are listed in the following table (1 MB is 10^6
bytes).

========================= ============ ============ ========= =========
File                      Base, bytes  Final, bytes Base      Final
========================= ============ ============ ========= =========
``xpic.gds``              89,877,728   93,193,438   89.9 MB   93.2 MB
``xpic.lef``              67,144       70,608       67.1 kB   70.6 kB
``xpic_ss_100C_1v60.lib`` 391,711      397,851      391.7 kB  397.9 kB
``xpic_tt_025C_1v80.lib`` 451,066      464,351      451.1 kB  464.4 kB
``xpic_ff_n40C_1v95.lib`` 453,130      466,370      453.1 kB  466.4 kB
``xpic.v``                11,698,848   12,188,183   11.7 MB   12.2 MB
``xpic_power.v``          21,613,548   22,303,267   21.6 MB   22.3 MB
``xpic_max.spef``         81,781,457   87,125,738   81.8 MB   87.1 MB
``xpic_nom.spef``         80,101,567   85,484,969   80.1 MB   85.5 MB
``xpic_min.spef``         77,433,648   82,599,934   77.4 MB   82.6 MB
``xpic_func.sdc``         76,303       78,547       76.3 kB   78.5 kB
``xpic_shift.sdc``        76,283       78,527       76.3 kB   78.5 kB
========================= ============ ============ ========= =========

3 Results
=========

The two revisions' views have the same outline, pins, supply pins,
obstructions, GDS die and GDS pin shapes. Antenna figures differ on 148
pins and are not compared::

    PASS pins: 180 pins with the same direction, use, layers and shapes (178 signal pins)
    PASS gds pins: 217 pin shapes and 180 labels the same
    6 passed, 0 failed

Every model's setup and hold arcs equal its block's within 0.003 ns at every
corner, except the final revision's ``reg_addr[6]`` hold, which the model
gives 0.007 ns longer at ss and 0.025 ns longer at tt. Its clock-to-output
arcs equal the block without derates within 0.002 ns, except the final
revision's LLR outputs at ss, up to 0.004 ns later at the latest and
0.007 ns earlier at the earliest. Each difference lies on the safe side for
the chip.

The pin table generator found every edge's pins in the order of
``flow/pin_order.tcl`` (west 46, north 77, east 35, south 20) and the 13
supply straps' end shapes where the sign-off configurations take their
sources. Both revisions gave the same ``doc/handoff_pins.rst``. On the
abstract with ``llr_last`` and ``llr_valid`` swapped it failed and wrote no
table::

    FAIL east: position 17 holds llr_valid, the order gives llr_last

The SRAM figures, all estimates on the macros' typical view, are listed in
the following table in ns, mW and %.

==================================== =================== ===================
Figure                               Base                Final revision
==================================== =================== ===================
Worst setup slack into a macro, ss   +4.641              +4.133
Worst setup slack out of a macro, ss +2.511              +2.342
Worst hold slack into a macro, ff    +0.186              +0.184
Codeword-store read time, ss, late   0.433 to 0.506      0.434 to 0.515
Deskew-buffer read time, ss, late    0.395 to 0.456      0.386 to 0.455
SRAM power, Liberty share            11.762              11.758
SRAM power with 5 mW each            41.762              41.758
IR drop, vccd1                       0.958               0.959
IR drop, vssd1                       0.735               0.663
==================================== =================== ===================

The one-corner sessions gave the flow's worst slacks within 2 ps (base
+0.4123 ns setup at ss and +0.0832 ns hold at ff against +0.412 ns and
+0.084 ns; final revision +0.2553 ns and +0.0747 ns against +0.255 ns and
+0.075 ns).

4 Not checked
=============

The release run (``signoff run --release``) was not run, and the hand-off
GDS with its copied pin shapes was not run through DRC or LVS. The cause of
the final revision's 0.025 ns ``reg_addr[6]`` hold difference at tt was not
traced. The base's figures of power and IR drop come from run signoff_2,
whose verdict was FAIL on a stale pending row only.
