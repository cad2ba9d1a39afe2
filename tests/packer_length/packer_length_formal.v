// ============================================================================
// packer_length_formal.v  Core clock of the length proof at half the solver's step
// ============================================================================

// Plain Verilog, read by the proof's own reader, which alone knows the
// solver's global clock
module packer_length_formal (
  input         valid_in,
  input         frame_in,
  input         data_in,
  input  [2:0]  mod_in,
  input  [10:0] cw_length_in,
  input  [39:0] llr_h_in,
  input  [39:0] llr_v_in,
  input         flush_in,
  input         read_request_in,
  input         read_half_in,
  input  [9:0]  read_word_in,
  input         release_valid_in,
  input         release_half_in
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  packer_length_proof u_proof (
    .clk              (clk),
    .valid_in         (valid_in),
    .frame_in         (frame_in),
    .data_in          (data_in),
    .mod_in           (mod_in),
    .cw_length_in     (cw_length_in),
    .llr_h_in         (llr_h_in),
    .llr_v_in         (llr_v_in),
    .flush_in         (flush_in),
    .read_request_in  (read_request_in),
    .read_half_in     (read_half_in),
    .read_word_in     (read_word_in),
    .release_valid_in (release_valid_in),
    .release_half_in  (release_half_in)
  );

endmodule
