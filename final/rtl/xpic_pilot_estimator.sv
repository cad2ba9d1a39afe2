// ============================================================================
// xpic_pilot_estimator.sv  Pilot sequence and block correlation of one branch
// ============================================================================

module xpic_pilot_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_issue,

  input  logic        tag_valid,
  input  logic        tag_frame,
  input  logic        tag_pilot_en,
  input  logic [1:0]  tag_block,
  input  logic [8:0]  tag_period,
  input  logic [8:0]  tag_seed,

  output logic        capture_pilot,
  output logic        capture_first,
  output logic        capture_last,
  output logic        capture_sign_i,
  output logic        capture_sign_q,

  input  logic [11:0] z_i,
  input  logic [11:0] z_q,
  input  logic        rotate_valid,
  input  logic        rotate_pilot,
  input  logic        rotate_first,
  input  logic        rotate_sign_i,
  input  logic        rotate_sign_q,

  output logic [17:0] turned_q,
  output logic [1:0]  quadrant,

  input  logic        complete_last,
  output logic [19:0] estimate
);

  // ==========================================================================
  // Slot steps and clock gates
  // ==========================================================================

  logic step1;
  logic step2;
  logic accumulate;
  logic turn_step;
  logic capture_clk;
  logic sum_clk;
  logic turn_clk;
  logic estimate_clk;

  assign accumulate = rotate_valid & rotate_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1     <= 1'b0;
      step2     <= 1'b0;
      turn_step <= 1'b0;
    end else begin
      step1     <= pair_issue;
      step2     <= step1;
      turn_step <= pair_issue & accumulate;
    end
  end

  // The clock gates stay open in reset, so that the gated registers take
  // their reset values even where reset is held from time zero, with no edge
  xpic_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (step2 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  xpic_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pair_issue & accumulate),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  xpic_clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (turn_step),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  xpic_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      ((step1 & complete_last) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  // ==========================================================================
  // Pilot position and sequence
  // ==========================================================================

  // Pair k of a frame is a pilot when k mod P < L, with P = 8 (PERIOD + 1)
  logic [11:0] position;
  logic [8:0]  lfsr;
  logic [11:0] next_position;
  logic [8:0]  start_lfsr;
  logic        pilot;
  logic        in_block;
  logic        block_end;
  logic        first_bit;
  logic        second_bit;

  assign next_position = (tag_frame || (position == {tag_period, 3'b111})) ? 12'd0 : position + 12'd1;
  assign start_lfsr    = tag_frame ? tag_seed : lfsr;

  always_comb begin
    case (tag_block)
      2'd0: begin
        in_block  = (next_position[11:3] == 9'd0);
        block_end = (next_position[2:0] == 3'd7);
      end
      2'd1: begin
        in_block  = (next_position[11:4] == 8'd0);
        block_end = (next_position[3:0] == 4'd15);
      end
      default: begin
        in_block  = (next_position[11:5] == 7'd0);
        block_end = (next_position[4:0] == 5'd31);
      end
    endcase
  end

  // Two steps of x^9 + x^5 + 1, I sign first
  assign pilot      = tag_pilot_en & in_block;
  assign first_bit  = start_lfsr[8] ^ start_lfsr[4];
  assign second_bit = start_lfsr[7] ^ start_lfsr[3];

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      lfsr     <= '0;
    end else if (tag_valid) begin
      position <= next_position;
      lfsr     <= pilot ? {start_lfsr[6:0], first_bit, second_bit} : start_lfsr;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_pilot  <= pilot;
    capture_first  <= pilot & (next_position == 12'd0);
    capture_last   <= pilot & block_end;
    capture_sign_i <= first_bit;
    capture_sign_q <= second_bit;
  end

  // ==========================================================================
  // Block correlation
  // ==========================================================================

  // c_I = s_I z_I + s_Q z_Q and c_Q = s_I z_Q - s_Q z_I, summed over the
  // block from its first pair
  logic signed [12:0] signed_i_by_i;
  logic signed [12:0] signed_q_by_q;
  logic signed [12:0] signed_q_by_i;
  logic signed [12:0] signed_i_by_q;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic signed [18:0] sum_base_i;
  logic signed [18:0] sum_base_q;

  assign signed_i_by_i = rotate_sign_i ? -13'(signed'(z_i)) : 13'(signed'(z_i));
  assign signed_q_by_q = rotate_sign_q ? -13'(signed'(z_q)) : 13'(signed'(z_q));
  assign signed_q_by_i = rotate_sign_i ? -13'(signed'(z_q)) : 13'(signed'(z_q));
  assign signed_i_by_q = rotate_sign_q ? -13'(signed'(z_i)) : 13'(signed'(z_i));
  assign sum_base_i    = rotate_first ? 19'sd0 : sum_i;
  assign sum_base_q    = rotate_first ? 19'sd0 : sum_q;

  always_ff @(posedge sum_clk) begin
    sum_i <= sum_base_i + 19'(signed_i_by_i) + 19'(signed_q_by_q);
    sum_q <= sum_base_q + 19'(signed_q_by_i) - 19'(signed_i_by_q);
  end

  // ==========================================================================
  // Quadrant and turned cross product
  // ==========================================================================

  // The quadrant tests use the signs of C_I - C_Q and C_I + C_Q, which
  // keeps the magnitudes out of the compare path. The turned Q part holds
  // at most L * 4096 / sqrt(2), which fits 18 bits.
  logic signed [19:0] difference;
  logic signed [19:0] total;
  logic               difference_low;
  logic               difference_high;
  logic               total_low;
  logic               total_high;
  logic [1:0]         next_quadrant;
  logic signed [17:0] next_turned;

  assign difference      = 20'(sum_i) - 20'(sum_q);
  assign total           = 20'(sum_i) + 20'(sum_q);
  assign difference_high = !difference[19];
  assign difference_low  = difference[19] || (difference == 20'sd0);
  assign total_high      = !total[19];
  assign total_low       = total[19] || (total == 20'sd0);

  always_comb begin
    if (difference_high && total_high) begin
      next_quadrant = 2'd0;
      next_turned   = 18'(sum_q);
    end else if (difference_low && total_high) begin
      next_quadrant = 2'd1;
      next_turned   = 18'(-sum_i);
    end else if (difference_low && total_low) begin
      next_quadrant = 2'd2;
      next_turned   = 18'(-sum_q);
    end else begin
      next_quadrant = 2'd3;
      next_turned   = 18'(sum_i);
    end
  end

  always_ff @(posedge turn_clk) begin
    quadrant <= next_quadrant;
    turned_q <= next_turned;
  end

  // ==========================================================================
  // Estimate register
  // ==========================================================================

  // Loaded in the completion slot of the block's last output, from the
  // turn register that the next pilot output loads in the same edge
  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
    end else begin
      estimate <= {quadrant, turned_q};
    end
  end

endmodule
