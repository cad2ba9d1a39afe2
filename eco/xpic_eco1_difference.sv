// ============================================================================
// xpic_eco1_difference.sv  Logic added to a routed layout by ECO 1
// ============================================================================

// Each *_old input is the net that drives a register's D pin in the released
// layout, and the matching *_new output drives that pin after the ECO. The
// start gain replaces bits 22 to 10 of the reference tap's restart value, so
// only those bits of the fetched group and of the stored taps are taken over.
module xpic_eco1_difference #(
  parameter int COPOL_TAPS = 7,
  parameter int FOLD_TAPS  = 4
) (
  input  logic                        clk,
  input  logic                        flush_clk,
  input  logic                        scan_en,
  input  logic                        rst_n,

  input  logic                        busy,
  input  logic [1:0]                  step,
  input  logic                        access_write,
  input  logic [7:0]                  access_addr,
  input  logic [12:0]                 access_wdata,

  input  logic                        flush,
  input  logic                        restart,
  input  logic [3:0]                  ref_tap,

  input  logic [12:0]                 rdata_old,
  output logic [12:0]                 rdata_new,

  input  logic [FOLD_TAPS*13-1:0]     group_h_old,
  output logic [FOLD_TAPS*13-1:0]     group_h_new,
  input  logic [COPOL_TAPS*13-1:0]    stored_h_old,
  output logic [COPOL_TAPS*13-1:0]    stored_h_new,
  input  logic [FOLD_TAPS*13-1:0]     group_v_old,
  output logic [FOLD_TAPS*13-1:0]     group_v_new,
  input  logic [COPOL_TAPS*13-1:0]    stored_v_old,
  output logic [COPOL_TAPS*13-1:0]    stored_v_new,

  input  logic                        filter_clk_h,
  input  logic [22:0]                 integral_input_h,
  input  logic [4:0]                  integral_shift_h,
  input  logic [23:0]                 filter_frequency_h,
  input  logic [23:0]                 frequency_h_old,
  output logic [23:0]                 frequency_h_new,
  input  logic                        filter_clk_v,
  input  logic [22:0]                 integral_input_v,
  input  logic [4:0]                  integral_shift_v,
  input  logic [23:0]                 filter_frequency_v,
  input  logic [23:0]                 frequency_v_old,
  output logic [23:0]                 frequency_v_new
);

  localparam logic [12:0] GAIN_RESET = 13'h0800;

  // ==========================================================================
  // Register file: fields, gates and read data
  // ==========================================================================

  logic        write_strobe;
  logic        write_gain_h;
  logic        write_gain_v;
  logic        read_gain_h;
  logic        read_gain_v;
  logic        read_id;
  logic [1:0]  gain_clk;
  logic [12:0] start_gain_h_live;
  logic [12:0] start_gain_v_live;

  assign write_strobe = busy && (step == 2'd0) && access_write;
  assign read_gain_h  = (access_addr == 8'h20);
  assign read_gain_v  = (access_addr == 8'h21);
  assign read_id      = (access_addr == 8'h00);
  assign write_gain_h = write_strobe && read_gain_h;
  assign write_gain_v = write_strobe && read_gain_v;

  xpic_clock_gate u_gate_gain_h (
    .clk         (clk),
    .enable      (write_gain_h || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk[0])
  );

  xpic_clock_gate u_gate_gain_v (
    .clk         (clk),
    .enable      (write_gain_v || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk[1])
  );

  always_ff @(posedge gain_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      start_gain_h_live <= GAIN_RESET;
    end else begin
      start_gain_h_live <= access_wdata;
    end
  end

  always_ff @(posedge gain_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      start_gain_v_live <= GAIN_RESET;
    end else begin
      start_gain_v_live <= access_wdata;
    end
  end

  // Revision field bit 12 is the one that ECO 1 sets in the ID
  always_comb begin
    rdata_new = rdata_old;
    if (read_gain_h) begin
      rdata_new = start_gain_h_live;
    end else if (read_gain_v) begin
      rdata_new = start_gain_v_live;
    end else if (read_id) begin
      rdata_new[12] = 1'b1;
    end
  end

  // ==========================================================================
  // Copies taken at a flush
  // ==========================================================================

  logic [12:0] start_gain_h;
  logic [12:0] start_gain_v;

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_gain_h <= GAIN_RESET;
      start_gain_v <= GAIN_RESET;
    end else begin
      start_gain_h <= start_gain_h_live;
      start_gain_v <= start_gain_v_live;
    end
  end

  // ==========================================================================
  // Reference tap restart value
  // ==========================================================================

  // In a restart cycle the released logic already drives 1.0 (bit 21 set,
  // bits 22 and 20 to 10 clear) into the reference tap's registers, so the
  // start gain is ORed into the clear bits and ANDed into bit 21. The D paths
  // of the coefficient update then pass one gate, not a multiplexer.
  localparam int UNITY_BIT = 11;

  logic                  reinitialize;
  logic [COPOL_TAPS-1:0] restart_tap;

  assign reinitialize = flush && restart;

  for (genvar slot = 0; slot < COPOL_TAPS; slot++) begin : g_restart_tap
    assign restart_tap[slot] = reinitialize && (ref_tap == 4'(slot));
  end

  function automatic logic [12:0] restart_bits(input logic [12:0] old_bits, input logic selected,
                                               input logic [12:0] gain);
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      if (bit_index == UNITY_BIT) begin
        restart_bits[bit_index] = old_bits[bit_index] && (!selected || gain[bit_index]);
      end else begin
        restart_bits[bit_index] = old_bits[bit_index] || (selected && gain[bit_index]);
      end
    end
  endfunction

  for (genvar m = 0; m < FOLD_TAPS; m++) begin : g_group
    assign group_h_new[13*m +: 13] = restart_bits(group_h_old[13*m +: 13], restart_tap[m], start_gain_h);
    assign group_v_new[13*m +: 13] = restart_bits(group_v_old[13*m +: 13], restart_tap[m], start_gain_v);
  end

  for (genvar slot = 0; slot < COPOL_TAPS; slot++) begin : g_stored
    assign stored_h_new[13*slot +: 13] = restart_bits(stored_h_old[13*slot +: 13], restart_tap[slot], start_gain_h);
    assign stored_v_new[13*slot +: 13] = restart_bits(stored_v_old[13*slot +: 13], restart_tap[slot], start_gain_v);
  end

  // ==========================================================================
  // Rounding of the integral step
  // ==========================================================================

  // The frequency register takes 0 at a restart and the filter's frequency at
  // a commit. At a commit with the rounding bit set it takes one more, unless
  // the filter's frequency is at its maximum.
  logic        filter_round_h;
  logic        filter_round_v;
  logic [31:0] integral_source_h;
  logic [31:0] integral_source_v;
  logic        increment_h;
  logic        increment_v;

  assign integral_source_h = 32'(signed'(integral_input_h));
  assign integral_source_v = 32'(signed'(integral_input_v));

  always_ff @(posedge filter_clk_h) begin
    filter_round_h <= (integral_shift_h != 5'd0) && integral_source_h[integral_shift_h - 5'd1];
  end

  always_ff @(posedge filter_clk_v) begin
    filter_round_v <= (integral_shift_v != 5'd0) && integral_source_v[integral_shift_v - 5'd1];
  end

  assign increment_h = filter_round_h && !reinitialize && (filter_frequency_h != 24'h7F_FFFF);
  assign increment_v = filter_round_v && !reinitialize && (filter_frequency_v != 24'h7F_FFFF);

  assign frequency_h_new = increment_h ? filter_frequency_h + 24'd1 : frequency_h_old;
  assign frequency_v_new = increment_v ? filter_frequency_v + 24'd1 : frequency_v_old;

endmodule
