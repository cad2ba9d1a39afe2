// ============================================================================
// xpic_eco2_difference.sv  Logic added to a spare build by ECO 2
// ============================================================================

// Each *_old input is a net of the spare build, and the matching *_new
// output replaces it at every load after the ECO: phi[23:22] of the loop
// filter's selected outcome, ahead of the phase register and the quadrant
// selection, and bit 13 of the read data ahead of its register.
module xpic_eco2_difference #(
  parameter bit FINAL = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       busy,
  input  logic [1:0] step,
  input  logic       access_write,
  input  logic [7:0] access_addr,
  input  logic [3:0] access_wdata,
  input  logic       live_pilot_en,

  input  logic       read_13_old,
  output logic       read_13_new,

  input  logic       commit_step,
  input  logic       reinitialize_h,
  input  logic       filter_commit_h,
  input  logic [1:0] phase_high_h_old,
  output logic [1:0] phase_high_h_new,
  input  logic       reinitialize_v,
  input  logic       filter_commit_v,
  input  logic [1:0] phase_high_v_old,
  output logic [1:0] phase_high_v_new
);

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic write_strobe;
  logic quarter_write;

  assign write_strobe  = busy && (step == 2'd0) && access_write;
  assign quarter_write = write_strobe && (access_addr == 8'h22) && !(FINAL && live_pilot_en);

  // Revision 0x11 or 0x12 becomes 0x31 or 0x32
  assign read_13_new = read_13_old || (access_addr == 8'h00);

  // ==========================================================================
  // Pending counts and the step
  // ==========================================================================

  logic [1:0] pending_h;
  logic [1:0] pending_v;
  logic       taken_h;
  logic       taken_v;

  assign taken_h = (commit_step & filter_commit_h) | reinitialize_h;
  assign taken_v = (commit_step & filter_commit_v) | reinitialize_v;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_h <= 2'd0;
      pending_v <= 2'd0;
    end else begin
      pending_h <= (taken_h ? 2'd0 : pending_h) + (quarter_write ? access_wdata[1:0] : 2'd0);
      pending_v <= (taken_v ? 2'd0 : pending_v) + (quarter_write ? access_wdata[3:2] : 2'd0);
    end
  end

  assign phase_high_h_new = phase_high_h_old + pending_h;
  assign phase_high_v_new = phase_high_v_old + pending_v;

endmodule
