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
  input  logic       pilot_enable,
  input  logic [2:0] address_high,
  input  logic       address_low,
  input  logic [3:0] access_wdata,
  input  logic       address_zero,
  input  logic       rdata_old,
  output logic       rdata_new,

  input  logic       reinitialize,
  input  logic       commit_step_h,
  input  logic       filter_commit_h,
  input  logic [1:0] next_phase_h_old,
  output logic [1:0] next_phase_h_new,
  input  logic       commit_step_v,
  input  logic       filter_commit_v,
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
  assign quarter_write = !write_idle && address_low && (address_high == 3'b001) && !pilot_enable;

  // Revision 0x12 reads 0x32
  assign rdata_new = rdata_old || address_zero;

  // ==========================================================================
  // Pending counts and the step
  // ==========================================================================

  logic [1:0] quarter_pending_h;
  logic [1:0] quarter_pending_v;
  logic       taken_h;
  logic       taken_v;

  assign taken_h = (commit_step_h && filter_commit_h) || reinitialize;
  assign taken_v = (commit_step_v && filter_commit_v) || reinitialize;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_pending_h <= 2'd0;
      quarter_pending_v <= 2'd0;
    end else begin
      quarter_pending_h <= (taken_h ? 2'd0 : quarter_pending_h) + (quarter_write ? access_wdata[1:0] : 2'd0);
      quarter_pending_v <= (taken_v ? 2'd0 : quarter_pending_v) + (quarter_write ? access_wdata[3:2] : 2'd0);
    end
  end

  assign next_phase_h_new = next_phase_h_old + quarter_pending_h;
  assign next_phase_v_new = next_phase_v_old + quarter_pending_v;

endmodule
