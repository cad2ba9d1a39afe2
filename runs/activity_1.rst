.. ============================================================================
.. activity_1.rst  Load rates of register groups on the workload
.. ============================================================================

===============================================================
Run activity_1: register groups and clock gates on the workload
===============================================================

1 Design and method
===================

The final ECO 2 build's power (87.55 mW at ss_100C_1v60, run release_3) rests
on the activity of the bench's workload run (``+test=workload``, seed 1,
78.125 MHz, ``core_clk`` at 1.56245e8 toggles per second). This run splits
the build's flops into register groups, the flops that share one clock gate
or one load enable, and gives each group the fraction of ``core_clk`` cycles
(``reg_clk`` cycles for the register port) in which it loads.

``make REVISION=final_eco2 activity-groups`` runs ``flow/activity_groups.py``
on four inputs:

- the routed netlist of the final ECO 2 build, whose clock nets are traced
  from every flop through the tree's buffers to a clock gate or a clock
  port,
- the last whole sign-off's activity (``activity/activity.tcl``), which gives
  each gate's duty as its GCLK toggles over its CLK toggles,
- the sign-off's power by instance (``power/instances.tsv``),
- a simulation of the same workload on the RTL with
  ``tests/activity/activity_tb.sv``, which counts the cycles in which each
  load condition of the RTL is true, synchronous clears included.

A flop whose register name carries a load enable and whose clock comes
straight from a clock port takes its rate from the simulation, and the script
stops on such a flop with no counted condition. A flop behind a gate takes
the gate's duty. Flops behind a gate that also have a load enable of their
own are marked, and their rate is at most the gate's duty. Flops with neither
load in every cycle. The run was made with ``ACTIVITY_SIGNOFF`` naming the
output folder of the final ECO 2 build's sign-off of run release_3 and
``ACTIVITY_NETLIST`` that build's routed netlist. The tables below are the
script's output as written. Power figures are the sign-off's at
ss_100C_1v60 and rest on the SRAMs' typical-only model.

The simulated rates agree with the sign-off's where both see the same
signal: the chip selects of section 5, and the deskew's read queue, whose
load condition (0.3252) splits between its two slot gates (0.1625 and 0.1624
in the sign-off's activity).

2 Clock gates
=============

Each ``xpic_clock_gate`` instance, with the flops that its clock reaches and
its duty, is listed in the following table. The last column holds the gate
cell and the clock buffers between it and its flops.

============================================= ===== ====== ========= ======= ==================
Gate                                          Flops   Duty GATE high Buffers Gate and tree (uW)
============================================= ===== ====== ========= ======= ==================
``u_branch_h.u_output_gate``                     24 0.3249    0.3248       1               12.0
``u_branch_v.u_output_gate``                     24 0.3249    0.3248       1               11.9
``u_delay_h.u_line_gate``                       425 0.3259    0.3258      40              282.7
``u_delay_v.u_line_gate``                       403 0.3259    0.3258      43              250.7
``u_demap_h.u_first_gate``                       59 0.3259    0.3258       6               41.3
``u_demap_h.u_output_gate``                      56 0.3255    0.3255       5               35.6
``u_demap_h.u_second_gate``                      71 0.3259    0.3258       5               45.4
``u_demap_v.u_first_gate``                       46 0.3259    0.3258       4               35.9
``u_demap_v.u_output_gate``                      40 0.3255    0.3255       2               21.4
``u_demap_v.u_second_gate``                      58 0.3259    0.3258       4               37.8
``u_deskew.g_queue[0].g_slot[0].u_gate_slot``    21 0.1625    0.1624       1                6.8
``u_deskew.g_queue[0].g_slot[1].u_gate_slot``    21 0.1624    0.1624       1                7.1
``u_deskew.g_queue[1].g_slot[0].u_gate_slot``    21 0.1625    0.1624       1                7.0
``u_deskew.g_queue[1].g_slot[1].u_gate_slot``    21 0.1624    0.1624       1                6.8
``u_deskew.u_gate_cfg``                          66 0.0002    0.0002       2                1.7
``u_deskew.u_gate_flush``                        58 0.0010    0.0010       7                2.0
``u_deskew.u_gate_pair``                         41 0.3249    0.3248       3               29.1
``u_joint.u_step2_gate``                         93 0.3249    0.3248       5               49.5
``u_llr_out.g_entry[0].u_gate_entry``            33 0.4057    0.4056       2               28.9
``u_llr_out.g_entry[1].u_gate_entry``            33 0.4056    0.4056       4               34.8
``u_lms_h.g_group[0].u_group_gate``             192 0.3255    0.3255      16              154.6
``u_lms_h.g_group[1].u_group_gate``             192 0.3255    0.3255      15              150.9
``u_lms_h.g_group[2].u_group_gate``              96 0.3255    0.3255       7               78.1
``u_lms_h.u_delta_gate``                        177 0.9756    0.9755       7              222.7
``u_lms_v.g_group[0].u_group_gate``             192 0.3255    0.3255      13              141.3
``u_lms_v.g_group[1].u_group_gate``             192 0.3255    0.3255      14              147.5
``u_lms_v.g_group[2].u_group_gate``              96 0.3255    0.3255       6               68.5
``u_lms_v.u_delta_gate``                        177 0.9756    0.9755       8              251.6
``u_packer.u_gate_acc``                         117 0.9746    0.9745       6              182.3
``u_phase_h.u_state_gate``                       68 0.3255    0.3255       5               49.1
``u_phase_h.u_step0_gate``                      233 0.3259    0.3258      17              162.0
``u_phase_h.u_step1_gate``                       51 0.3259    0.3258       5               56.9
``u_phase_h.u_step2_gate``                      154 0.3259    0.3258      12              106.7
``u_phase_v.u_state_gate``                       68 0.3255    0.3255       6               61.5
``u_phase_v.u_step0_gate``                      220 0.3259    0.3258      26              152.3
``u_phase_v.u_step1_gate``                       51 0.3259    0.3258      10               82.6
``u_phase_v.u_step2_gate``                      130 0.3259    0.3258      15              103.0
``u_pilot_h.u_capture_gate``                     26 0.3259    0.3258       3               20.6
``u_pilot_h.u_estimate_gate``                    20 0.0010    0.0010       5                1.8
``u_pilot_h.u_sum_gate``                         38 0.0000    0.0000       2                1.7
``u_pilot_h.u_turn_gate``                        20 0.0000    0.0000       1                1.7
``u_pilot_v.u_capture_gate``                     26 0.3259    0.3258       1               14.5
``u_pilot_v.u_estimate_gate``                    20 0.0010    0.0010       5                1.8
``u_pilot_v.u_sum_gate``                         38 0.0000    0.0000       2                1.7
``u_pilot_v.u_turn_gate``                        20 0.0000    0.0000       1                1.7
``u_reg_port.u_gate_hold``                       31 0.0030    0.0030       4                1.1
``u_regs.g_counter[0].u_gate_count``             16 0.0010    0.0010       1                1.7
``u_regs.g_counter[1].u_gate_count``             16 0.0010    0.0010       1                1.7
``u_regs.g_counter[2].u_gate_count``             16 0.0010    0.0010       1                1.7
``u_regs.g_counter[3].u_gate_count``             16 0.0010    0.0010       1                1.7
``u_regs.u_gate_access``                         31 0.0015    0.0015       5                1.9
``u_regs.u_gate_ctrl``                            2 0.0011    0.0011       0                1.7
``u_regs.u_gate_cw_length``                      11 0.0011    0.0011       1                1.7
``u_regs.u_gate_deskew``                          9 0.0010    0.0010       0                1.7
``u_regs.u_gate_gain_h``                         13 0.0010    0.0010       1                1.8
``u_regs.u_gate_gain_v``                         13 0.0010    0.0010       1                1.8
``u_regs.u_gate_lms_step``                        4 0.0010    0.0010       0                1.7
``u_regs.u_gate_mod``                             3 0.0011    0.0011       0                1.7
``u_regs.u_gate_pilot``                          18 0.0010    0.0010       1                1.7
``u_regs.u_gate_pll_gain``                       10 0.0010    0.0010       1                1.7
``u_regs.u_gate_rdata``                          32 0.0015    0.0015       1                1.8
``u_regs.u_gate_ref_tap``                         4 0.0010    0.0010       0                1.7
``u_regs.u_gate_seed``                           18 0.0010    0.0010       1                1.7
============================================= ===== ====== ========= ======= ==================

Two kinds of gate stand out. The LMS delta gates and the packer's
accumulator gate are enabled in about 0.975 of the cycles. The pilot
estimators' sum and turn gates and all register-file gates are almost never
enabled on the workload, which runs with the pilots off and writes the registers
only while it configures the run.

3 Register groups
=================

Every register group of the build is listed in the following table. Generate
indices are dropped from the instance names of gated groups.

================================ ========================================================================== ============================================= ===== ========= ================== ==========
Instance                         Signals                                                                    Clock                                         Flops Load rate Basis              Power (uW)
================================ ========================================================================== ============================================= ===== ========= ================== ==========
``xpic``                         ``h_frame,h_i,h_q``                                                        core_clk                                         21    0.3255 simulation               58.4
``xpic``                         h_valid, ECO spare flops, v_valid                                          core_clk                                          7    1.0000 every cycle              29.6
``u_branch_h``                   acc_i, acc_q, held_i, held_q and 9 more                                    core_clk                                        421    1.0000 every cycle           1,662.3
``u_branch_h``                   y_i, y_q                                                                   ``u_branch_h.u_output_gate``                     24    0.3249 gate                     40.7
``u_branch_v``                   acc_i, acc_q, held_i, held_q and 9 more                                    core_clk                                        421    1.0000 every cycle           1,663.5
``u_branch_v``                   y_i, y_q                                                                   ``u_branch_v.u_output_gate``                     24    0.3249 gate                     31.2
``u_core_reset_sync``            stage1, stage2                                                             core_clk                                          2    1.0000 every cycle               5.9
``u_delay_h``                    cross_i, cross_q, line_i, line_q and 2 more                                ``u_delay_h.u_line_gate``                       302    0.3259 gate                    425.6
``u_delay_h``                    issued_count, pending_block, pending_count, pending_cw_length and 25 more  ``u_delay_h.u_line_gate``                       123    0.3259 gate, inner enable      120.2
``u_delay_v``                    cross_i, cross_q, line_i, line_q and 2 more                                ``u_delay_v.u_line_gate``                       302    0.3259 gate                    424.7
``u_delay_v``                    issued_count, pending_block, pending_count, pending_joint and 23 more      ``u_delay_v.u_line_gate``                       101    0.3259 gate, inner enable       98.8
``u_demap_h``                    first_cw_length, first_data, first_frame, first_llr0_i and 7 more          ``u_demap_h.u_first_gate``                       59    0.3259 gate                     68.4
``u_demap_h``                    out_cw_length, out_data, out_frame, out_llr and 1 more                     ``u_demap_h.u_output_gate``                      56    0.3255 gate                     71.5
``u_demap_h``                    out_valid, step1, step2                                                    core_clk                                          3    1.0000 every cycle              15.5
``u_demap_h``                    second_cw_length, second_data, second_frame, second_llr0_i and 11 more     ``u_demap_h.u_second_gate``                      71    0.3259 gate                     82.9
``u_demap_v``                    first_llr0_i, first_llr0_q, first_llr1_i, first_llr1_q and 4 more          ``u_demap_v.u_first_gate``                       46    0.3259 gate                     57.1
``u_demap_v``                    out_llr                                                                    ``u_demap_v.u_output_gate``                      40    0.3255 gate                     60.3
``u_demap_v``                    second_llr0_i, second_llr0_q, second_llr1_i, second_llr1_q and 8 more      ``u_demap_v.u_second_gate``                      58    0.3259 gate                     70.3
``u_demap_v``                    step1, step2                                                               core_clk                                          2    1.0000 every cycle               8.7
``u_deskew``                     cfg_block, cfg_cw_length, cfg_joint, cfg_kd and 10 more                    ``u_deskew.u_gate_cfg``                          66    0.0002 gate                      1.0
``u_deskew``                     distance, late, ref_tap, restart and 4 more                                ``u_deskew.u_gate_flush``                        58    0.0010 gate                      1.3
``u_deskew``                     flush, flush_d1, issue_d1, lead_finish and 11 more                         core_clk                                         61    1.0000 every cycle             168.0
``u_deskew``                     ``flush_request``                                                          core_clk                                          1    0.0000 simulation                3.0
``u_deskew.g_queue.g_slot``      word                                                                       ``u_deskew.g_queue[0].g_slot[0].u_gate_slot``    21    0.1625 gate                     13.5
``u_deskew.g_queue.g_slot``      word                                                                       ``u_deskew.g_queue[0].g_slot[1].u_gate_slot``    21    0.1624 gate                     13.5
``u_deskew.g_queue.g_slot``      word                                                                       ``u_deskew.g_queue[1].g_slot[0].u_gate_slot``    21    0.1625 gate                     13.6
``u_deskew.g_queue.g_slot``      word                                                                       ``u_deskew.g_queue[1].g_slot[1].u_gate_slot``    21    0.1624 gate                     13.6
``u_deskew``                     ``late_index``                                                             core_clk                                         10    0.0001 simulation               29.7
``u_deskew``                     ``lead``                                                                   core_clk                                         11    0.6503 simulation               35.7
``u_deskew``                     pair_frame, pair_h_i, pair_h_q, pair_v_i and 1 more                        ``u_deskew.u_gate_pair``                         41    0.3249 gate                     54.5
``u_deskew``                     ``queue_head``                                                             core_clk                                          2    0.3252 simulation                7.2
``u_deskew``                     ``queue_tail[0:0]``                                                        core_clk                                          1    0.3252 simulation                4.1
``u_deskew``                     ``queue_tail[1:1]``                                                        core_clk                                          1    0.3252 simulation                4.1
``u_deskew``                     ``read_ptr[9:0]``                                                          core_clk                                         10    0.3252 simulation               31.7
``u_deskew``                     ``read_ptr[19:10]``                                                        core_clk                                         10    0.3252 simulation               32.2
``u_deskew``                     ``received[9:0]``                                                          core_clk                                         10    0.3255 simulation               32.4
``u_deskew``                     ``received[19:10]``                                                        core_clk                                         10    0.3255 simulation               32.6
``u_deskew``                     ``relative_v``                                                             core_clk                                         10    0.0001 simulation               29.6
``u_deskew``                     ``restart_request``                                                        core_clk                                          1    0.0000 simulation                3.0
``u_deskew``                     ``start_index[9:0]``                                                       core_clk                                         10    0.0001 simulation               24.0
``u_deskew``                     ``start_index[19:10]``                                                     core_clk                                         10    0.0001 simulation               24.0
``u_deskew``                     ``start_index[29:20]``                                                     core_clk                                         10    0.0001 simulation               24.0
``u_deskew``                     ``start_index[39:30]``                                                     core_clk                                         10    0.0000 simulation               24.0
``u_deskew``                     ``start_next``                                                             core_clk                                          2    0.0002 simulation                5.9
``u_deskew``                     ``start_valid``                                                            core_clk                                          4    0.4125 simulation               11.9
``u_deskew``                     ``state``                                                                  core_clk                                          2    0.0001 simulation                5.9
``u_deskew``                     ``written[9:0]``                                                           core_clk                                         10    0.3255 simulation               31.5
``u_deskew``                     ``written[19:10]``                                                         core_clk                                         10    0.3255 simulation               31.9
``u_joint``                      frequency_mean, half_difference, loop_input_h, loop_input_v                ``u_joint.u_step2_gate``                         93    0.3249 gate                    117.9
``u_joint``                      step1, step2                                                               core_clk                                          2    1.0000 every cycle              13.0
``u_llr_out``                    fifo_count, flight, flight_last, flight_zero                               core_clk                                          5    1.0000 every cycle              16.8
``u_llr_out``                    ``fifo_head``                                                              core_clk                                          1    0.8121 simulation                5.0
``u_llr_out``                    ``fifo_tail``                                                              core_clk                                          1    0.8121 simulation                5.8
``u_llr_out.g_entry``            data, last                                                                 ``u_llr_out.g_entry[0].u_gate_entry``            33    0.4057 gate                     52.9
``u_llr_out.g_entry``            data, last                                                                 ``u_llr_out.g_entry[1].u_gate_entry``            33    0.4056 gate                     53.2
``u_llr_out``                    ``llr_data,llr_valid,llr_last``                                            core_clk                                         34    1.0000 simulation              121.7
``u_llr_out``                    ``read_half,read_word``                                                    core_clk                                         11    0.8121 simulation               38.7
``u_llr_out``                    ``skid_data,skid_last``                                                    core_clk                                         33    0.0000 simulation               79.1
``u_llr_out``                    ``skid_valid``                                                             core_clk                                          1    1.0000 simulation                3.0
``u_lms_h``                      coef_rdata, group_i, group_q, step1 and 1 more                             core_clk                                        226    1.0000 every cycle             855.3
``u_lms_h``                      delta_i, delta_q, delta_write                                              ``u_lms_h.u_delta_gate``                        177    0.9756 gate                    717.6
``u_lms_h.g_group.g_tap.g_slot`` stored_i, stored_q                                                         ``u_lms_h.g_group[0].u_group_gate``             192    0.3255 gate                    248.7
``u_lms_h.g_group.g_tap.g_slot`` stored_i, stored_q                                                         ``u_lms_h.g_group[1].u_group_gate``             192    0.3255 gate                    247.9
``u_lms_h.g_group.g_tap.g_slot`` stored_i, stored_q                                                         ``u_lms_h.g_group[2].u_group_gate``              96    0.3255 gate                    122.6
``u_lms_v``                      coef_rdata, group_i, group_q, step1 and 1 more                             core_clk                                        226    1.0000 every cycle             877.6
``u_lms_v``                      delta_i, delta_q, delta_write                                              ``u_lms_v.u_delta_gate``                        177    0.9756 gate                    700.1
``u_lms_v.g_group.g_tap.g_slot`` stored_i, stored_q                                                         ``u_lms_v.g_group[0].u_group_gate``             192    0.3255 gate                    248.1
``u_lms_v.g_group.g_tap.g_slot`` stored_i, stored_q                                                         ``u_lms_v.g_group[1].u_group_gate``             192    0.3255 gate                    248.3
``u_lms_v.g_group.g_tap.g_slot`` stored_i, stored_q                                                         ``u_lms_v.g_group[2].u_group_gate``              96    0.3255 gate                    122.4
``u_packer``                     acc, acc_count                                                             ``u_packer.u_gate_acc``                         117    0.9746 gate                    445.7
``u_packer``                     active, cut_event, cw_word, drop_event and 1 more                          core_clk                                         14    1.0000 every cycle              48.7
``u_packer``                     ``cut_padded,cut_frame``                                                   core_clk                                          2    0.0000 simulation                5.9
``u_packer``                     ``cut_pending,cut_words``                                                  core_clk                                          3    0.0000 simulation                8.9
``u_packer``                     ``half_busy,half_done``                                                    core_clk                                          4    0.8122 simulation               11.9
``u_packer``                     ``half_length``                                                            core_clk                                         22    0.0008 simulation               65.3
``u_packer``                     ``half_words``                                                             core_clk                                         22    0.8122 simulation               69.6
``u_packer``                     ``length``                                                                 core_clk                                         11    0.0002 simulation               32.1
``u_packer``                     ``next_length``                                                            core_clk                                         11    0.0002 simulation               32.1
``u_packer``                     ``read_select``                                                            core_clk                                          2    0.8121 simulation                8.3
``u_packer``                     ``target``                                                                 core_clk                                          1    0.0008 simulation                3.0
``u_phase_h``                    capture_block, capture_cw_length, capture_frame, capture_joint and 37 more ``u_phase_h.u_step2_gate``                      154    0.3259 gate                    137.3
``u_phase_h``                    complete_last, error_i, error_q, filter_commit and 27 more                 ``u_phase_h.u_step0_gate``                      233    0.3259 gate                    234.9
``u_phase_h``                    cosine, frequency, phase, sine                                             ``u_phase_h.u_state_gate``                       68    0.3255 gate                     70.3
``u_phase_h``                    detect_block, detect_joint, detect_kd, detect_ki and 9 more                ``u_phase_h.u_step1_gate``                       51    0.3259 gate                     50.0
``u_phase_h``                    step1, step2                                                               core_clk                                          2    1.0000 every cycle               9.2
``u_phase_v``                    capture_block, capture_joint, capture_kd, capture_ki and 33 more           ``u_phase_v.u_step2_gate``                      130    0.3259 gate                    118.5
``u_phase_v``                    complete_last, error_i, error_q, filter_commit and 24 more                 ``u_phase_v.u_step0_gate``                      220    0.3259 gate                    226.6
``u_phase_v``                    cosine, frequency, phase, sine                                             ``u_phase_v.u_state_gate``                       68    0.3255 gate                     69.6
``u_phase_v``                    detect_block, detect_joint, detect_kd, detect_ki and 9 more                ``u_phase_v.u_step1_gate``                       51    0.3259 gate                     50.4
``u_phase_v``                    step1, step2                                                               core_clk                                          2    1.0000 every cycle               9.5
``u_pilot_h``                    capture_first, capture_last, capture_pilot, capture_sign_i and 1 more      ``u_pilot_h.u_capture_gate``                      5    0.3259 gate                      4.0
``u_pilot_h``                    estimate                                                                   ``u_pilot_h.u_estimate_gate``                    20    0.0010 gate                      0.5
``u_pilot_h``                    lfsr, position                                                             ``u_pilot_h.u_capture_gate``                     21    0.3259 gate, inner enable       22.5
``u_pilot_h``                    quadrant, turned_q                                                         ``u_pilot_h.u_turn_gate``                        20    0.0000 gate                      0.3
``u_pilot_h``                    step1, step2, turn_step                                                    core_clk                                          3    1.0000 every cycle              12.1
``u_pilot_h``                    sum_i, sum_q                                                               ``u_pilot_h.u_sum_gate``                         38    0.0000 gate                      2.3
``u_pilot_v``                    capture_first, capture_last, capture_pilot, capture_sign_i and 1 more      ``u_pilot_v.u_capture_gate``                      5    0.3259 gate                      4.0
``u_pilot_v``                    estimate                                                                   ``u_pilot_v.u_estimate_gate``                    20    0.0010 gate                      0.5
``u_pilot_v``                    lfsr, position                                                             ``u_pilot_v.u_capture_gate``                     21    0.3259 gate, inner enable       22.8
``u_pilot_v``                    quadrant, turned_q                                                         ``u_pilot_v.u_turn_gate``                        20    0.0000 gate                      0.3
``u_pilot_v``                    step1, step2, turn_step                                                    core_clk                                          3    1.0000 every cycle              12.0
``u_pilot_v``                    sum_i, sum_q                                                               ``u_pilot_v.u_sum_gate``                         38    0.0000 gate                      2.3
``u_reg_port``                   addr_in, req_in, wdata_in, write_in                                        reg_clk                                          32    1.0000 every cycle              40.1
``u_reg_port``                   hold_addr, hold_wdata, hold_write                                          ``u_reg_port.u_gate_hold``                       31    0.0030 gate                      0.7
``u_reg_port``                   ``port_req``                                                               reg_clk                                           1    0.0149 simulation                1.5
``u_reg_port``                   ``reg_ack``                                                                reg_clk                                           1    0.9757 simulation                1.5
``u_reg_port``                   ``reg_rdata``                                                              reg_clk                                          32    0.0030 simulation               49.0
``u_reg_port.u_ack_sync``        stage1, stage2                                                             reg_clk                                           2    1.0000 every cycle               3.1
``u_reg_reset_sync``             stage1, stage2                                                             reg_clk                                           2    1.0000 every cycle               3.1
``u_regs``                       access_addr, access_wdata, access_wdata_high, access_write                 ``u_regs.u_gate_access``                         31    0.0015 gate                      0.6
``u_regs``                       ``busy,step``                                                              core_clk                                          3    0.0061 simulation                8.9
``u_regs``                       ``core_ack``                                                               core_clk                                          1    0.9861 simulation                3.0
``u_regs``                       core_rdata                                                                 ``u_regs.u_gate_rdata``                          32    0.0015 gate                      0.9
``u_regs``                       count                                                                      ``u_regs.g_counter[0].u_gate_count``             16    0.0010 gate                      0.4
``u_regs``                       count                                                                      ``u_regs.g_counter[1].u_gate_count``             16    0.0010 gate                      0.4
``u_regs``                       count                                                                      ``u_regs.g_counter[2].u_gate_count``             16    0.0010 gate                      0.4
``u_regs``                       count                                                                      ``u_regs.g_counter[3].u_gate_count``             16    0.0010 gate                      0.4
``u_regs``                       deskew_offset                                                              ``u_regs.u_gate_deskew``                          9    0.0010 gate                      0.2
``u_regs``                       deskew_write, sticky                                                       core_clk                                          6    1.0000 every cycle              17.8
``u_regs``                       live_block, live_joint, live_kd, live_period and 1 more                    ``u_regs.u_gate_pilot``                          18    0.0010 gate                      0.4
``u_regs``                       live_cw_length                                                             ``u_regs.u_gate_cw_length``                      11    0.0011 gate                      0.3
``u_regs``                       live_ki, live_kp                                                           ``u_regs.u_gate_pll_gain``                       10    0.0010 gate                      0.2
``u_regs``                       live_lms_en, live_pll_en                                                   ``u_regs.u_gate_ctrl``                            2    0.0011 gate                      0.0
``u_regs``                       live_lms_step                                                              ``u_regs.u_gate_lms_step``                        4    0.0010 gate                      0.1
``u_regs``                       live_mod                                                                   ``u_regs.u_gate_mod``                             3    0.0011 gate                      0.1
``u_regs``                       live_seed_h, live_seed_v                                                   ``u_regs.u_gate_seed``                           18    0.0010 gate                      0.4
``u_regs``                       ref_tap_live                                                               ``u_regs.u_gate_ref_tap``                         4    0.0010 gate                      0.1
``u_regs``                       start_gain_h_live                                                          ``u_regs.u_gate_gain_h``                         13    0.0010 gate                      0.3
``u_regs``                       start_gain_v_live                                                          ``u_regs.u_gate_gain_v``                         13    0.0010 gate                      0.3
``u_regs.u_req_sync``            stage1, stage2                                                             core_clk                                          2    1.0000 every cycle               5.9
``xpic``                         ``v_frame,v_i,v_q``                                                        core_clk                                         21    0.3255 simulation               59.1
================================ ========================================================================== ============================================= ===== ========= ================== ==========

4 Groups without a gate
=======================

The groups that load in fewer than half of their clock's cycles and have no
gate are listed in the following table, largest first. The internal power of
an idle flop is almost all clock, so it is what a gate can recover at a duty
near zero.

============== ========================= ======== ===== ========= ========== =============
Instance       Signals                   Clock    Flops Load rate Power (uW) Internal (uW)
============== ========================= ======== ===== ========= ========== =============
``u_llr_out``  ``skid_data,skid_last``   core_clk    33    0.0000       79.1          78.6
``u_packer``   ``half_length``           core_clk    22    0.0008       65.3          64.8
``xpic``       ``v_frame,v_i,v_q``       core_clk    21    0.3255       59.1          55.2
``xpic``       ``h_frame,h_i,h_q``       core_clk    21    0.3255       58.4          55.2
``u_reg_port`` ``reg_rdata``             reg_clk     32    0.0030       49.0          48.4
``u_deskew``   ``received[19:10]``       core_clk    10    0.3255       32.6          30.5
``u_deskew``   ``received[9:0]``         core_clk    10    0.3255       32.4          30.5
``u_deskew``   ``read_ptr[19:10]``       core_clk    10    0.3252       32.2          30.4
``u_packer``   ``next_length``           core_clk    11    0.0002       32.1          31.9
``u_packer``   ``length``                core_clk    11    0.0002       32.1          31.9
``u_deskew``   ``written[19:10]``        core_clk    10    0.3255       31.9          30.4
``u_deskew``   ``read_ptr[9:0]``         core_clk    10    0.3252       31.7          30.4
``u_deskew``   ``written[9:0]``          core_clk    10    0.3255       31.5          30.4
``u_deskew``   ``late_index``            core_clk    10    0.0001       29.7          29.5
``u_deskew``   ``relative_v``            core_clk    10    0.0001       29.6          29.4
``u_deskew``   ``start_index[29:20]``    core_clk    10    0.0001       24.0          23.8
``u_deskew``   ``start_index[19:10]``    core_clk    10    0.0001       24.0          23.8
``u_deskew``   ``start_index[9:0]``      core_clk    10    0.0001       24.0          23.8
``u_deskew``   ``start_index[39:30]``    core_clk    10    0.0000       24.0          23.8
``u_deskew``   ``start_valid``           core_clk     4    0.4125       11.9          11.8
``u_regs``     ``busy,step``             core_clk     3    0.0061        8.9           8.9
``u_packer``   ``cut_pending,cut_words`` core_clk     3    0.0000        8.9           8.8
``u_deskew``   ``queue_head``            core_clk     2    0.3252        7.2           6.8
``u_deskew``   ``start_next``            core_clk     2    0.0002        5.9           5.9
``u_deskew``   ``state``                 core_clk     2    0.0001        5.9           5.9
``u_packer``   ``cut_padded,cut_frame``  core_clk     2    0.0000        5.9           5.9
``u_deskew``   ``queue_tail[1:1]``       core_clk     1    0.3252        4.1           3.4
``u_deskew``   ``queue_tail[0:0]``       core_clk     1    0.3252        4.1           3.4
``u_packer``   ``target``                core_clk     1    0.0008        3.0           2.9
``u_deskew``   ``restart_request``       core_clk     1    0.0000        3.0           2.9
``u_deskew``   ``flush_request``         core_clk     1    0.0000        3.0           2.9
``u_reg_port`` ``port_req``              reg_clk      1    0.0149        1.5           1.5
============== ========================= ======== ===== ========= ========== =============

Total of these groups: 795.9 uW.

The largest are the skid buffer of the output port (``llr_ready`` never
drops on the workload), the packer's length records, the input sample
registers, the register port's read data and the deskew's search registers.
The sample registers and the skid buffer load on conditions that come from
ports (``rx_h_valid``, ``rx_v_valid``, ``llr_ready``).

5 SRAM accesses
===============

The access duty of each macro (its chip select high, ``csb0`` low) on the
workload is given in the following table, from the simulation and, for
comparison, from the sign-off's static probability of ``csb0``.

======================= =========== ========== =================== ==========
Macro                   Access duty Write duty csb0 low (sign-off) Power (uW)
======================= =========== ========== =================== ==========
``u_deskew.u_buf_h``         0.6507     0.3255              0.6500    1,513.6
``u_deskew.u_buf_v``         0.6507     0.3255              0.6500    1,515.3
``u_packer.u_half0_lo``      0.4064     0.2032              0.4060    2,186.2
``u_packer.u_half0_hi``      0.4063     0.2031              0.4059    2,180.1
``u_packer.u_half1_lo``      0.4057     0.2029              0.4053    2,183.6
``u_packer.u_half1_hi``      0.4057     0.2029              0.4053    2,179.3
======================= =========== ========== =================== ==========


A deskew macro is selected in 2 of 3 cycles (a write and a read per symbol
and stream) and a codeword macro in about 0.41 of the cycles, as the plan
estimates. Each macro's clock pin toggles in every cycle.

6 What was not checked
======================

The load conditions of the simulation are written from the RTL by hand. Two
of them are unions of the conditions of their flops (``u_deskew.start_valid``
and ``u_regs`` ``busy,step``), so their rates are upper bounds. The load
rates of flops with an enable inside a gate were not counted. Glitches are
not in the activity.
