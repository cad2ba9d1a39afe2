// ============================================================================
// xpic_final_eco2_difference.sv  Logic joined to the final spare build by ECO 2
// ============================================================================

// Each *_old input is a net of the spare build. A D-pin net (rdata) feeds
// the new output in place of the register's D pin; a taken-over net
// (next_phase) hands every load to the new output. next_phase carries
// phi[23:22] of the loop filter's selected outcome, ahead of the phase
// register and the quadrant selection of the sine table.
module xpic_final_eco2_difference (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write_idle,
  input  logic [2:0] address_high,
  input  logic       address_low,
  input  logic [3:0] access_wdata,
  input  logic       address_zero,
  input  logic       pilot_enable,
  input  logic       rdata_13_old,
  output logic       rdata_13_new,
  input  logic       rdata_14_old,
  output logic       rdata_14_new,

  input  logic       state_enable_h,
  input  logic [1:0] next_phase_h_old,
  output logic [1:0] next_phase_h_new,
  input  logic       state_enable_v,
  input  logic [1:0] next_phase_v_old,
  output logic [1:0] next_phase_v_new
);

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic quarter_write;

  // address_low is the released read logic's decode of address bits 4 to 0
  // (0x02), and address_high holds bits 7 to 5.
  // A command is ignored while PILOT.EN is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_write <= 1'b0;
    end else begin
      quarter_write <= !write_idle && address_low && (address_high == 3'b001) && !pilot_enable;
    end
  end

  // Revision 0x12 reads 0x72
  assign rdata_13_new = rdata_13_old || address_zero;
  assign rdata_14_new = rdata_14_old || address_zero;

  // ==========================================================================
  // Pending counts
  // ==========================================================================

  logic [1:0] quarter_pending_h;
  logic [1:0] quarter_pending_v;

  // The state gate's enable is the commit, the reinitialization or the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_pending_h <= 2'd0;
      quarter_pending_v <= 2'd0;
    end else begin
      quarter_pending_h <= (state_enable_h ? 2'd0 : quarter_pending_h) + (quarter_write ? access_wdata[1:0] : 2'd0);
      quarter_pending_v <= (state_enable_v ? 2'd0 : quarter_pending_v) + (quarter_write ? access_wdata[3:2] : 2'd0);
    end
  end

  // ==========================================================================
  // Step into phi[23:22]
  // ==========================================================================

  xpic_final_eco2_step u_step_h (
    .pending  (quarter_pending_h),
    .phase    (next_phase_h_old),
    .stepped  (next_phase_h_new)
  );

  xpic_final_eco2_step u_step_v (
    .pending  (quarter_pending_v),
    .phase    (next_phase_v_old),
    .stepped  (next_phase_v_new)
  );

endmodule

// The phase bits arrive late in the loop's cycle and the count early, so
// each late bit drives a select or the last gate. The cells are given by
// hand because the spares near the phase loops hold multiplexers and few
// XOR gates.
module xpic_final_eco2_step (
  input  logic [1:0] pending,
  input  logic [1:0] phase,
  output logic [1:0] stepped
);

  logic pending_low_n;
  logic pending_sum;
  logic high_step;

  assign pending_low_n = !pending[0];
  assign pending_sum   = pending[1] ^ pending[0];

  sky130_fd_sc_hd__mux2_1 u_low (
    .A0 (pending[0]),
    .A1 (pending_low_n),
    .S  (phase[0]),
    .X  (stepped[0])
  );

  sky130_fd_sc_hd__mux2_1 u_carry (
    .A0 (pending[1]),
    .A1 (pending_sum),
    .S  (phase[0]),
    .X  (high_step)
  );

  sky130_fd_sc_hd__xor2_1 u_high (
    .A (phase[1]),
    .B (high_step),
    .X (stepped[1])
  );

endmodule

