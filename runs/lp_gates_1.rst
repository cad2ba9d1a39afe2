.. ============================================================================
.. lp_gates_1.rst  Clock gates of the low-power build's power patch
.. ============================================================================

======================================================================
Run lp_gates_1: SRAM clock gates and register gates of the power patch
======================================================================

1 Design
========

The low-power build's function is the final ECO 2 build's, and its one RTL
change is ``lp/power.patch``, which applies with no fuzz to the final ECO 2
sources (``make REVISION=final_eco2 sources``) and touches ``rtl/`` alone.
It adds 14 clock gates (``xpic_clock_gate``) to the design, one in each of
the six SRAM wrapper instances and eight on register groups, and removes
none. Each new gate
takes ``scan_en`` as its test enable. Its enable is the load condition of
the registers behind it, with ``!rst_n`` added where those registers have a
reset, as the released gates have it. Register names are kept. The figures
below come from run activity_1 (final ECO 2 build, workload, seed 1) and are
estimates on the SRAMs' typical-only model.

2 SRAM clocks
=============

Each SRAM wrapper now puts its macro's ``clk0`` behind ``u_clock_gate``,
enabled by the wrapper's ``cs`` input, which the deskew forms as
``buffer_cs`` (a read or a write) and the packer as ``macro_cs`` (a write or
a granted read). The chip select still drives ``csb0``, so the macro honours
it when scan shift opens the gate in every cycle. The wrappers take a new
input ``scan_en``, which the deskew and the packer connect. Both enables
come from registers of the design. The deskew's comes from the registered
valids of the sample registers, not from the ``rx_*_valid`` ports.

The estimated saving of each macro is its power in the sign-off's
``instances.tsv`` times the fraction of cycles without access, since the
Liberty charges the same clock energy per edge whatever ``csb0`` is. The
saving of each gate is given in the following table.

=========================== ============ =========== ============ ===========
Macro                       Access duty  Power (mW)  Idle share   Saved (mW)
=========================== ============ =========== ============ ===========
``u_deskew.u_buf_h``        0.6507       1.514       0.3493       0.53
``u_deskew.u_buf_v``        0.6507       1.515       0.3493       0.53
``u_packer.u_half0_lo``     0.4064       2.186       0.5936       1.30
``u_packer.u_half0_hi``     0.4063       2.180       0.5937       1.29
``u_packer.u_half1_lo``     0.4057       2.184       0.5943       1.30
``u_packer.u_half1_hi``     0.4057       2.179       0.5943       1.30
Total                                                             6.25
=========================== ============ =========== ============ ===========

The six gate cells cost about 0.1 mW at these duties, judged from the
released gates of similar duty in run activity_1.

3 Read data held
================

The kit's macro model (``sky130_sram_*_1rw1r_*.v``) registers its inputs at
every rising edge of ``clk0`` and sets ``dout0`` unknown one step later,
whatever ``csb0`` is. A selected read then drives ``dout0`` 3 ns after the
falling edge. With no edge at all, ``dout0`` keeps its value. So a gated
macro differs from an ungated one only after a cycle without access, where
the ungated model's output is unknown and the gated one holds its last
word. The user registers the read data only at the rising edge after a read
(the deskew's read queue slots on ``read_q1``, the output port's FIFO entry
on ``flight``), where both agree.

``make check-sram-gate`` runs each wrapper beside the kit's model on an
ungated clock, on the same random accesses with idle runs of 1 to 12 cycles
over 32 addresses that are written first. At every rising edge the wrapper's
read data must equal the model's wherever the model's are defined, they must
be defined after every read, and in a last phase with ``scan_en`` high they
must agree in every bit. On the patched RTL (40,000 functional and 5,000
scan cycles per wrapper)::

    sram gate: xpic_sram_256x32 45000 edges, 6328 compared, 7088 after a read, 33673 with the model undefined, 4999 in scan mode
    sram gate: xpic_sram_512x32 45000 edges, 6474 compared, 7277 after a read, 33527 with the model undefined, 4999 in scan mode
    PASS gated SRAM read data

``make check-sram-gate-faults`` plants an enable one cycle late in the
512x32 wrapper (``sram_gate_enable_delayed``) and an inverted enable in the
256x32 wrapper (``sram_gate_enable_inverted``). The check failed on both,
at 4,300 and 6,361 edges.

4 Register gates
================

A group of run activity_1 that loads in fewer than half of the cycles and
has no gate gets one where the estimated saving is at least 25 uW. The
estimate is the group's internal power, which for an idle flop is almost
all clock, times the fraction of cycles without a load, less 1.7 uW for the
gate cell, the figure of the released gates that are almost never enabled.
The clock tree's share is left out, so the estimates are low. The gates
added are listed in the following table.

================================= =============================== ===== ========== ===========
Gate                              Registers                       Flops Duty       Saved (uW)
================================= =============================== ===== ========== ===========
``u_deskew.u_gate_start``         ``start_index``                 40    0.0002     93.5
``u_deskew.u_gate_late``          ``late_index``                  10    0.0001     27.8
``u_deskew.u_gate_relative``      ``relative_v``                  10    0.0001     27.7
``u_packer.u_gate_half_length``   ``half_length``                 22    0.0008     63.1
``u_packer.u_gate_length``        ``length``                      11    0.0002     30.2
``u_packer.u_gate_next_length``   ``next_length``                 11    0.0002     30.2
``u_llr_out.u_gate_skid``         ``skid_data``, ``skid_last``    33    0.0000     76.9
``u_reg_port.u_gate_rdata``       ``reg_rdata``                   32    0.0030     46.7
Total                                                             169              396.1
================================= =============================== ===== ========== ===========

The duty of ``u_reg_port.u_gate_rdata`` is in ``reg_clk`` cycles. The start
index gate is enabled by an early-stream frame start, and the entry that
``start_next`` names is written inside it. The half-length gate is enabled
by a claim, and the claimed half is written inside it. The start indices and
the skid register have no reset. Every other gate ORs in ``!rst_n``.

``u_llr_out.u_gate_skid`` is the only new gate whose enable comes from a
port: ``skid_load = !out_load && take`` with ``out_load = !llr_valid ||
llr_ready``. Its path from ``llr_ready`` (input delay 5.8 ns) to the gate's
latch must be timed against the clock-gating check at both corners.

5 Groups left ungated
=====================

The sample registers of the top (``h_*`` and ``v_*``, 21 flops each, load
rate 0.3255) would save about 25 uW each after the gate's own power at that
duty (about 12 uW), which is within the estimate's error, and their enable
would come straight from ``rx_h_valid`` and ``rx_v_valid``. The deskew's
pointers ``received``, ``written`` and ``read_ptr`` (10 flops per stream,
0.325) would save about 8 uW each. The remaining groups of run activity_1
have fewer than 5 flops. None of these was gated.

6 Gates judged for removal
==========================

A gate is removed only where its enable is constant in functional
operation, because otherwise each of its registers needs a hold multiplexer.
The gates with a duty near 1 or 0 on the workload are listed in the
following table. None is removed.

================================== ===== ======= ==================================== ===========
Gate                               Flops Duty    Enable                               Hold muxes
================================== ===== ======= ==================================== ===========
``u_lms_h.u_delta_gate``           177   0.9756  pair issue, steps, flush, reset      177
``u_lms_v.u_delta_gate``           177   0.9756  pair issue, steps, flush, reset      177
``u_packer.u_gate_acc``            117   0.9746  emit, valid output, flush, reset     117
``u_pilot_h.u_sum_gate``           38    0.0000  pilot block (pilots off in the run)  38
``u_pilot_h.u_turn_gate``          20    0.0000  pilot block (pilots off in the run)  20
``u_pilot_v.u_sum_gate``           38    0.0000  pilot block (pilots off in the run)  38
``u_pilot_v.u_turn_gate``          20    0.0000  pilot block (pilots off in the run)  20
================================== ===== ======= ==================================== ===========

7 Cycle bounds
==============

No new gate clocks loop state. ``make check-cycle-bounds`` on the patched
RTL gives every figure exactly as on the final ECO 2 RTL: phase loop 6 of
8 cycles, coefficient loop 11, 12 and 13 of 14 by fold group, first word
-46 of 20 at the centred reference tap (512 LLRs), in both branches and at
both reference taps.

8 Not checked here
==================

The power figures are estimates from the final ECO 2 build's activity and
the typical-only SRAM model. No layout of the patched RTL has been made, so
the clock tree's balance through the SRAM gates, the timing of the gates'
enables and the saving itself are not yet measured.
