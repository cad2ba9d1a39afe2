// ============================================================================
// quarter_steps_tb.sv  Quarter-turn step and data checks inside ECO 2
// ============================================================================

// The ECO 2 bench runs as instance bench, and this module follows the
// design's write strobe, registered write and phase-loop commits beside it.
// It stays out of the sign-off bench, which sees the design at its ports
// alone. PILOT_GATED names the final revision, whose decode also needs
// PILOT.EN clear.
module quarter_steps_tb;

  xpic_tb bench ();

  // ==========================================================================
  // Step and data checks
  // ==========================================================================

  // Signals are taken half a cycle after each edge. A decoded QUARTER_TURN
  // write strobe in cycle s must reach the phase loops as quarter_write in
  // cycle s + 1, with the count of the write's own data. Its counts enter
  // each branch's pending count at the end of cycle s + 1, so a commit in
  // cycle s + 2 or later adds them and a commit in s + 1 leaves them for the
  // next one. Every commit must add exactly the counts entered before its
  // cycle and not yet added, and a restart drops them.
  bit [3:0] request_data   = 0;
  int       entering       = -1;
  int       outstanding[2] = '{0, 0};
  bit       committed[2]   = '{0, 0};
  int       expected[2]    = '{0, 0};
  int       filter[2]      = '{0, 0};

  initial bench.quarter_inside = 1;

  always @(bench.request_raised) request_data = bench.reg_wdata[3:0];

  function automatic bit decoded();
`ifdef PILOT_GATED
    return bench.dut.u_regs.write_strobe && bench.dut.u_regs.access_addr == 8'h22 && !bench.dut.u_regs.live_pilot_en;
`else
    return bench.dut.u_regs.write_strobe && bench.dut.u_regs.access_addr == 8'h22;
`endif
  endfunction

  function automatic void branch_step(int branch, bit gate_open, bit restart, bit [1:0] filter_quadrant,
                                      bit [1:0] phase_quadrant, int counts);
    bit commit;
    if (committed[branch]) begin
      bit [1:0] difference;
      int       applied;
      difference = phase_quadrant - 2'(filter[branch]);
      applied    = int'(difference);
      if (applied != expected[branch])
        bench.fail($sformatf("quarter-turn step: branch %s commit in cycle %0d added %0d quarter turns, %0d were pending",
                             branch ? "V" : "H", bench.edge_count - 1, applied, expected[branch]));
      bench.quarter_commits++;
      if (applied != 0) bench.quarter_steps++;
      committed[branch] = 0;
    end
    commit = gate_open && !restart;
    if (commit) begin
      committed[branch] = 1;
      expected[branch]  = outstanding[branch];
      filter[branch]    = filter_quadrant;
      if (branch == 0) bench.quarter_commit_cycle = bench.edge_count;
    end
    if (commit || restart) outstanding[branch] = 0;
    if (counts >= 0) outstanding[branch] = (outstanding[branch] + counts) % 4;
  endfunction

  always @(negedge bench.core_clk) begin
    if (!bench.dut.u_phase_h.rst_n || !bench.dut.u_phase_v.rst_n || !bench.dut.u_regs.rst_n) begin
      if (entering >= 0) bench.quarter_cut++;
      entering    = -1;
      outstanding = '{0, 0};
      committed   = '{0, 0};
    end else begin
      if (entering >= 0 && !bench.dut.quarter_write)
        bench.fail($sformatf("quarter-turn write: strobe in cycle %0d without quarter_write in the next cycle",
                             bench.edge_count - 1));
      if (entering < 0 && bench.dut.quarter_write)
        bench.fail("quarter-turn write: quarter_write without a decoded strobe in the cycle before");
      if (entering >= 0 && bench.dut.quarter_count != 4'(entering))
        bench.fail($sformatf("quarter-turn write: count %0h at quarter_write, %0h in the write data at the strobe",
                             bench.dut.quarter_count, entering));
      branch_step(0, bench.dut.u_phase_h.u_state_gate.enable, bench.dut.u_phase_h.reinitialize,
                  bench.dut.u_phase_h.filter_phase[23:22], bench.dut.u_phase_h.phase[23:22],
                  (entering >= 0) ? entering % 4 : -1);
      branch_step(1, bench.dut.u_phase_v.u_state_gate.enable, bench.dut.u_phase_v.reinitialize,
                  bench.dut.u_phase_v.filter_phase[23:22], bench.dut.u_phase_v.phase[23:22],
                  (entering >= 0) ? entering / 4 : -1);
      if (entering >= 0) bench.quarter_counts++;
      entering = -1;
      if (decoded()) begin
        if (bench.dut.u_regs.access_wdata[3:0] != request_data)
          bench.fail($sformatf("quarter-turn write: data %0h at the strobe, %0h written at the port",
                               bench.dut.u_regs.access_wdata[3:0], request_data));
        entering                   = int'(bench.dut.u_regs.access_wdata[3:0]);
        bench.quarter_strobe_cycle = bench.edge_count;
      end
    end
    if (bench.sweep_armed && bench.quarter_commit_cycle == bench.edge_count) bench.sweep_decide();
  end

  // ==========================================================================
  // Totals of the whole run
  // ==========================================================================

  final
    $display("quarter-turn checks: %0d commits checked, %0d with a step, %0d counts entered, %0d writes cut by a core reset",
             bench.quarter_commits, bench.quarter_steps, bench.quarter_counts, bench.quarter_cut);

endmodule
