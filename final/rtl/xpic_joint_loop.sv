// ============================================================================
// xpic_joint_loop.sv  Joint loop filter inputs of both phase loops
// ============================================================================

module xpic_joint_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_issue,

  input  logic [22:0] pd_h,
  input  logic [22:0] pd_v,
  input  logic [17:0] turned_h,
  input  logic [17:0] turned_v,
  input  logic        last_h,
  input  logic        last_v,
  input  logic [1:0]  block_h,
  input  logic [1:0]  block_v,
  input  logic        joint_h,
  input  logic        joint_v,
  input  logic [23:0] frequency_h,
  input  logic [23:0] frequency_v,

  output logic [22:0] loop_input_h,
  output logic [22:0] loop_input_v,
  output logic [22:0] half_difference,
  output logic [23:0] frequency_mean
);

  // ==========================================================================
  // Slot steps and clock gate
  // ==========================================================================

  logic step1;
  logic step2;
  logic step2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1 <= 1'b0;
      step2 <= 1'b0;
    end else begin
      step1 <= pair_issue;
      step2 <= step1;
    end
  end

  xpic_clock_gate u_step2_gate (
    .clk         (clk),
    .enable      (step2),
    .test_enable (scan_en),
    .gated_clk   (step2_clk)
  );

  // ==========================================================================
  // Loop inputs
  // ==========================================================================

  // F = C'_Q 2^(9 - log2 L) at a block's last pair, the detector otherwise
  function automatic logic signed [22:0] branch_input(input logic [22:0] pd, input logic [17:0] turned,
                                                      input logic last, input logic [1:0] block);
    if (!last) begin
      return signed'(pd);
    end
    case (block)
      2'd0:    return 23'(signed'(turned)) <<< 6;
      2'd1:    return 23'(signed'(turned)) <<< 5;
      default: return 23'(signed'(turned)) <<< 4;
    endcase
  endfunction

  logic signed [22:0] input_h;
  logic signed [22:0] input_v;
  logic signed [23:0] input_sum;
  logic signed [23:0] input_difference;
  logic signed [24:0] frequency_sum;

  assign input_h          = branch_input(pd_h, turned_h, last_h, block_h);
  assign input_v          = branch_input(pd_v, turned_v, last_v, block_v);
  assign input_sum        = 24'(input_h) + 24'(input_v);
  assign input_difference = 24'(input_h) - 24'(input_v);
  assign frequency_sum    = 25'(signed'(frequency_h)) + 25'(signed'(frequency_v));

  // With the joint bit both loops take the mean m of the two inputs
  always_ff @(posedge step2_clk) begin
    loop_input_h    <= joint_h ? 23'(input_sum >>> 1) : input_h;
    loop_input_v    <= joint_v ? 23'(input_sum >>> 1) : input_v;
    half_difference <= 23'(input_difference >>> 1);
    frequency_mean  <= 24'(frequency_sum >>> 1);
  end

endmodule
