.. ============================================================================
.. quarter_turn_bench_2.rst  Bench runs of the quarter-turn command, release 1.3
.. ============================================================================

===================================================================
Run quarter_turn_bench_2: the release 1.3 ECO 2 builds on the bench
===================================================================

1 Run
=====

Release 1.3 registers the decoded ``QUARTER_TURN`` write in the register
file, so the counts reach the pending counts one ``core_clk`` cycle later
than in release 1.2, and reads revisions 0x71 and 0x72 (specification,
sections 12.1 and 12.6). The ECO 2 patches of commit 91ce731 were taken as
they are. The bench patches ``eco/base_eco2_bench.patch`` and
``eco/final_eco2_bench.patch`` were made again on a scratch copy of each
revision's patched sources, and the chain of patches applies without fuzz
(``make REVISION=base_eco2 sources`` and ``final_eco2``).

Every release 1.2 run is kept, with run ``id_read`` now expecting 0x71 and
0x72. Three runs are new, and both design descriptions list them as one
more bench item (``+test=quarter_turn_sweep,quarter_turn_back_to_back,
quarter_turn_resets +seed=14``). Each compares every LLR word and register
read with the model, as every run does. The new runs are listed in the
following table.

============================== ===================================================
Run                            Cases
============================== ===================================================
``quarter_turn_sweep``         with the radios stopped, one pair issued 4 cycles
                               before to 6 cycles after a ``QUARTER_TURN``
                               request, twice, so that the write strobe falls
                               in each cycle around the pair's commit. The model
                               is given the write ahead of the pair where the
                               strobe came two or more cycles before the commit,
                               else after it. ``NCO_H`` and ``NCO_V`` are read
                               after each point
``quarter_turn_back_to_back``  the command and ``START_GAIN_V``, the unmapped
                               0x23, ``CTRL`` and ``QUARTER_TURN`` itself, each
                               pair in both orders, the second request raised on
                               the falling ``reg_clk`` edge on which the first
                               acknowledge is seen low
``quarter_turn_resets``        ``reg_rst_n`` alone with a step pending and an
                               ``ID`` read in the first cycle after it;
                               ``reg_rst_n`` in each of 14 ``reg_clk`` cycles of
                               a write; ``core_rst_n`` alone with a step pending
                               and a ``QUARTER_TURN`` write in the first cycle
                               after it; ``core_rst_n`` in each of 12
                               ``core_clk`` cycles of a write
============================== ===================================================

Two checks of the testbench run in every run of both builds. The step check
enters each decoded write's counts (write strobe at address 0x22, and on the
final build ``PILOT.EN`` clear) in the cycle after the strobe, and at every
commit of a branch's phase update it requires the step added to phi[23:22]
to equal the counts entered before that cycle and not yet added. A count
entering in a commit's own cycle must therefore wait for the next commit,
and a restart drops the counts. The data check requires ``quarter_write`` in
exactly the cycles after such a strobe, with ``quarter_count`` equal to
``access_wdata[3:0]`` at the strobe, which must equal bits 3:0 written at the
port. Each new run requires both checks to have seen a step.

The sign-off bench was run on both builds at three threads, each with its
own output folder, one after the other::

    signoff run signoff/xpic_eco2.toml --only bench -j 3 --out build/so_bench_base
    signoff run signoff/xpic_final_eco2.toml --only bench -j 3 --out build/so_bench_final

It needs no layout and ran on the sources that make assembles. The cycle
bounds were measured with ``make REVISION=base_eco2 check-cycle-bounds`` and
``make REVISION=final_eco2 check-cycle-bounds``.

2 Result
========

Every run passes on both builds, the twelve runs of each build's release 1.2
list and the new one::

    xpic_eco2:       PASS  bench        17 of 17 items passed, 167 s
                     note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    xpic_final_eco2: PASS  bench        17 of 17 items passed, 203 s
                     note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow

The new item simulates 688 us on each build, in 2.3 s (base) and 2.0 s
(final) of the runs' time. Run ``id_read`` reads 0x5850_7107 and
0x5850_7207. In ``quarter_turn_sweep`` the pair's commit took the count
exactly when it came two or more cycles after the strobe, as the following
table gives for both builds (points, and of them taken at that commit). A
commit 0 to 1 cycles after the strobe left the count for the next update,
and the LLR words matched the model in every case.

==================================== ============== ==============
Commit, cycles from the strobe       Base           Final
==================================== ============== ==============
-6 to -1                             11, 0          10, 0
0                                    2, 0           1, 0
1                                    2, 0           2, 0
2                                    2, 2           2, 2
3                                    2, 2           2, 2
4                                    2, 2           2, 2
5 and 6                              1, 1           3, 3
==================================== ============== ==============

The other runs gave the following lines (base; the final build's are the
same but for output numbers)::

    turn: q 1 and 2, then START_GAIN_V: outputs 1365 and 1366 wrong H 0, V 0; from output 1367, H 300 and V 300 of 300 wrong, decisions turned by H 3, V 2
    turn: address 0x23, then q 2 and 3: outputs 2271 and 2272 wrong H 2, V 2; from output 2273, H 0 and V 0 of 300 wrong, decisions turned by H 0, V 0
    turn: q 1 and 3, then q 2 and 3: outputs 3177 and 3178 wrong H 0, V 0; from output 3179, H 300 and V 300 of 300 wrong, decisions turned by H 1, V 2
    quarter_turn_resets: register port reset sweep, 11 writes taken whole, 3 not taken
    turn: q 2 and 2 pending over a core reset, then q 1 and 3 first: decisions turned by H 3, V 1
    quarter_turn_resets: core reset sweep, 2 writes acknowledged before the release, 10 after
    quarter_turn_resets: 12948 commits checked, 30 with a step, 30 counts entered, 1 writes cut by a core reset

Every one of the eight back-to-back pairs turned the branches by the
command's counts alone, whichever write came first. The cycle bounds are
unchanged on both builds: phase loop 6 cycles (bound 8), coefficient loop
13 (bound 14), first word -46 cycles at c = 3 (bound 20).

The bench found no design fault.

3 Check faults
==============

Each check was run against faults planted in scratch copies of the base ECO
2 sources, outside the repository (the patched sources of make, with one
RTL line changed), in the simulator with runs ``quarter_turn_steps`` and
``quarter_turn_sweep`` at seed 13. The results are listed in the following
table.

================================= ===================== =====================
Fault                             quarter_turn_steps    quarter_turn_sweep
================================= ===================== =====================
``quarter_write`` registered      data check fails      data check fails
twice in the register file
Commit term dropped from the      step check fails      step check fails
pending count's clear
``quarter_count`` taken from the  data check fails      data check fails
read data register
``quarter_write`` registered      passes                step check fails
again in the phase loop
================================= ===================== =====================

The first lines of the failures::

    BENCH FAIL quarter-turn write: strobe in cycle 4650 without quarter_write in the next cycle (at 59534.1 ns, core cycle 4651)
    BENCH FAIL quarter-turn step: branch H commit in cycle 4692 added 1 quarter turns, 0 were pending (at 60071.7 ns, core cycle 4693)
    BENCH FAIL quarter-turn write: count 0 at quarter_write, 3 in the write data at the strobe (at 72385.3 ns, core cycle 5655)
    BENCH FAIL quarter-turn step: branch H commit in cycle 5336 added 2 quarter turns, 1 were pending (at 68314.9 ns, core cycle 5337)

The last fault delays the counts by one cycle inside the phase loop alone.
Release 1.2's runs hold the pipeline at every write, so they pass, and only
the sweep's commit two cycles after the strobe finds it. A check that names
a signal missing from the RTL stops the bench's build, so it fails rather
than passing unchecked (reasoned, not tried).

4 What was not run
==================

The faults were run on the base build in the simulator, not in the sign-off
bench, and not on the final build. The sign-off command's coverage and
mutant items, gate-level simulation and every layout item were not run for
this record, so the coverage and mutant figures of the README are release
1.2's. The sweep's LLR comparison of the phase-loop fault was not seen on
its own, because the step check stops the run first. Writes are made with
the radios stopped or one pair at a time; a write during full traffic is
still not compared with the model, as in run quarter_turn_bench. The sweep
reaches commits 1 cycle and 2 cycles after the strobe twice each, because
requests rise on ``reg_clk`` edges, two core cycles apart. The final build's
``PILOT.EN`` gating enters the data check's decode, and only the unchanged
run ``quarter_turn_pilots`` (passing) writes the command with ``PILOT.EN``
set. The runs are RTL simulations,
and nothing was run on the ECO 2 netlists. The bench's runs now take 45 s
(base) and 85 s (final) in all, over the sign-off command's 40 s guidance,
as in release 1.2 (46 s and 84 s).

The integration rules, the hand-off description and the design review still
give release 1.2's revisions 0x31 and 0x32 and were not changed.

5 Sign-off bench and internal checks
====================================

The design check of the sign-off command failed on both ECO 2 builds with
the bench above, because the sign-off bench may have at most twelve runs and
must not reach inside the design::

    bench/runs: 13 runs (at most 12)
    bench/inside: 21 places where the bench reaches inside the design

The bench was therefore split. The sign-off bench keeps the runs that judge
the design at its ports, and the checks that need internal signals moved to
a module beside it that the project's own check compiles. The moves are
listed in the following table.

=============================== =============================================
Part                            Now
=============================== =============================================
``quarter_turn_back_to_back``   sign-off bench, joined to the seed 6 run
                                (``registers,gain_writes`` on the base build,
                                ``registers,pilot_zero_seed,pilot_open,
                                gain_writes`` on the final build)
``quarter_turn_resets``         sign-off bench, the same run, without the
                                register port reset sweep
Register port reset sweep       own check, since whether a cut write was
                                taken shows only at the strobe
``quarter_turn_sweep``          own check, since the model's order of pair
                                and write follows the strobe's cycle; the run
                                fails where the module is not compiled in
Step and data checks            own check, module ``quarter_steps_tb`` in
                                ``tests/quarter_steps``
=============================== =============================================

The module instantiates the bench, follows the write strobe, the registered
write and each phase loop's commit, and gives the bench the strobe and
commit cycles and the check totals. ``make REVISION=base_eco2
check-quarter-steps`` (and ``final_eco2``) runs ``quarter_turn_sweep``,
``quarter_turn_back_to_back`` and ``quarter_turn_resets`` at seed 14 and
``quarter_turn_steps`` and ``quarter_turn_events`` at seed 13 in the
simulator. A run passes when it ends in BENCH PASS with no failure or error
and prints the checks' totals with steps and counts seen. The target is a
function check of both ECO 2 revisions in CI and an own check of their
sign-off. No patched bench file contains ``dut.`` after ``make
REVISION=base_eco2 sources`` and ``final_eco2``.

The sign-off bench was run on both builds at three threads, one after the
other::

    signoff run signoff/xpic_eco2.toml --only design,bench -j 3 --out build/so_b13_base
    signoff run signoff/xpic_final_eco2.toml --only design,bench -j 3 --out build/so_b13_final

Both pass design and bench::

    xpic_eco2:       PASS  design       14 of 14 items passed, 2 s
                     PASS  bench        16 of 16 items passed, 183 s
                     note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
    xpic_final_eco2: PASS  design       14 of 14 items passed, 2 s
                     PASS  bench        16 of 16 items passed, 192 s
                     note: the runs took 88 s in all; over 40 s makes gatesim and mutants slow

The joined seed 6 run took 3.6 s of CPU on the base build and 5.6 s on the
final build. On the base build the unchanged runs also took about 1.45
times their time in the earlier run of the sign-off bench (``handshake,
gain_edges`` 12.1 s against 7.7 s), so the 56 s against 45 s comes mostly
from the machine's load and not from the bench. In the joined run the eight
back-to-back pairs turned the branches by the command's counts alone, as
before, and the core reset sweep gave 2 writes acknowledged before the
release and 10 after.

The own check passes on both builds with the following totals (base; the
final build's are the same but for 40 steps in the sweep). Every run took
under 1.5 s.

============================== ========= ========== ========= ============
Run                            Commits   With step  Counts    Cut by reset
============================== ========= ========== ========= ============
``quarter_turn_sweep``         5,646     39         22        0
``quarter_turn_back_to_back``  9,246     16         10        0
``quarter_turn_resets``        14,892    26         30        1
``quarter_turn_steps``         31,424    48         36        0
``quarter_turn_events``        12,654    14         13        0
============================== ========= ========== ========= ============

In the simulator the sweep's commits fell from 6 cycles before to 5 cycles
after the strobe, and every commit 2 or more cycles after it took the count.
The register port reset sweep took 12 writes whole and dropped 2.

The own check was run once on each of two faults planted in scratch copies
of the base ECO 2 RTL outside the repository, by the same target with its
RTL list pointed at the copy. Both fail in all five runs, and the target
ends in ``FAIL quarter-turn steps``. The first failures of
``quarter_turn_steps`` were::

    commit term dropped from the pending count's clear:
    BENCH FAIL quarter-turn step: branch H commit in cycle 4692 added 1 quarter turns, 0 were pending (at 60071.7 ns, core cycle 4693)
    quarter_write registered twice in the register file:
    BENCH FAIL quarter-turn write: strobe in cycle 4668 without quarter_write in the next cycle (at 59764.5 ns, core cycle 4669)

The sign-off bench built without the module stops the sweep at once::

    BENCH FAIL quarter_turn_sweep: the strobe's cycle is known only to the internal quarter-turn checks, which are not compiled in (at 1425.0 ns, core cycle 111)

The sign-off bench now checks the quarter-turn timing only through the LLR
words and reads, and the step and data checks no longer run beside the
release 1.2 runs other than ``quarter_turn_steps`` and
``quarter_turn_events``. The own check runs in the simulator and not in the
sign-off command's Verilator, and the planted faults were not run on the
final build. The runs still take over the sign-off command's 40 s guidance
on both builds.
