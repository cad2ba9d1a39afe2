// ============================================================================
// packer_length_proof.sv  Packer length loads under the design's output spacing
// ============================================================================

// ============================================================================
// Inputs as the demapper and deskew drive them
// ============================================================================

// Every input is registered at the core clock's rising edge, as the
// demapper's outputs and the deskew's flush are. A pair occupies three
// cycles and a flush three, and the deskew issues neither in the other's
// slot, so a valid output is at least three cycles after the one before and
// a flush falls at least four cycles before it or two cycles after it. SPACING
// sets the cycles between valid outputs (3, the design's).
module packer_length_proof #(
  parameter int SPACING = 3
) (
  input  logic        clk,
  input  logic        valid_in,
  input  logic        frame_in,
  input  logic        data_in,
  input  logic [2:0]  mod_in,
  input  logic [10:0] cw_length_in,
  input  logic [39:0] llr_h_in,
  input  logic [39:0] llr_v_in,
  input  logic        flush_in,
  input  logic        read_request_in,
  input  logic        read_half_in,
  input  logic [9:0]  read_word_in,
  input  logic        release_valid_in,
  input  logic        release_half_in
);

  // Reset held low in the first cycle and released for good, since a later
  // reset returns every register of the packer to this same start
  logic [1:0] reset_count = 2'd0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  assign rst_n = (reset_count == 2'd3);

  logic        out_valid;
  logic        out_frame;
  logic        out_data;
  logic [2:0]  out_mod;
  logic [10:0] out_cw_length;
  logic [39:0] out_llr_h;
  logic [39:0] out_llr_v;
  logic        flush;
  logic        read_request;
  logic        read_half;
  logic [9:0]  read_word;
  logic        release_valid;
  logic        release_half;

  always_ff @(posedge clk) begin
    out_valid     <= valid_in && rst_n;
    out_frame     <= frame_in;
    out_data      <= data_in;
    out_mod       <= mod_in;
    out_cw_length <= cw_length_in;
    out_llr_h     <= llr_h_in;
    out_llr_v     <= llr_v_in;
    flush         <= flush_in && rst_n;
    read_request  <= read_request_in;
    read_half     <= read_half_in;
    read_word     <= read_word_in;
    release_valid <= release_valid_in;
    release_half  <= release_half_in;
  end

  // Valid outputs and flushes of the last three cycles, newest first
  logic [2:0] valid_before = 3'd0;
  logic [2:0] flush_before = 3'd0;

  always_ff @(posedge clk) begin
    valid_before <= {valid_before[1:0], out_valid};
    flush_before <= {flush_before[1:0], flush};
  end

  always_comb begin
    for (int c = 1; c < SPACING; c++) begin
      assume (!(out_valid && valid_before[c - 1]));
    end
    assume (!(flush && (flush_before[0] || flush_before[1])));
    assume (!(flush && (out_valid || valid_before[0])));
    assume (!(out_valid && (flush_before != 3'd0)));
  end

  // ==========================================================================
  // Packer
  // ==========================================================================

  xpic_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .out_data      (out_data),
    .out_mod       (out_mod),
    .out_cw_length (out_cw_length),
    .out_llr_h     (out_llr_h),
    .out_llr_v     (out_llr_v),
    .flush         (flush),
    .half_busy     (),
    .half_done     (),
    .half_words    (),
    .half_length   (),
    .read_request  (read_request),
    .read_half     (read_half),
    .read_word     (read_word),
    .read_data     (),
    .release_valid (release_valid),
    .release_half  (release_half),
    .drop_event    (),
    .cut_event     ()
  );

  bind xpic_packer packer_length_check u_length_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .out_valid    (out_valid),
    .boundary_new (boundary_new),
    .frame_event  (frame_event),
    .resolve_old  (resolve_old),
    .cut_frame    (cut_frame),
    .cut_pending  (cut_pending),
    .cut_words    (cut_words),
    .acc_count    (acc_count),
    .length       (length),
    .next_length  (next_length)
  );

endmodule

// ============================================================================
// Checks inside the packer
// ============================================================================

// In every cycle where the length register keeps its value, the next length
// must equal it, so a load in that cycle would change nothing. The other
// checks bound the accumulator by the cycles since the last valid output and
// keep a pending cut's words in it, so that each check follows from the
// cycle before.
module packer_length_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic        boundary_new,
  input  logic        frame_event,
  input  logic        resolve_old,
  input  logic        cut_frame,
  input  logic        cut_pending,
  input  logic [1:0]  cut_words,
  input  logic [4:0]  acc_count,
  input  logic [10:0] length,
  input  logic [10:0] next_length
);

  logic [1:0] valid_before;

  always_ff @(posedge clk) begin
    valid_before <= {valid_before[0], out_valid};
  end

  always_comb begin
    if (rst_n) begin
      if (!(boundary_new && frame_event) && !(resolve_old && cut_frame)) begin
        length_held: assert (length == next_length);
      end
      length_change: cover (cut_pending && cut_frame && length != next_length);

      // Lemmas
      assert (acc_count <= 5'd28);
      if (!valid_before[0]) begin
        assert (acc_count <= 5'd20);
      end
      if (valid_before == 2'b00) begin
        assert (acc_count <= 5'd16);
      end
      if (cut_pending) begin
        assert (cut_words != 2'd0 && acc_count >= {cut_words, 3'b000});
      end
      if (cut_pending && cut_frame) begin
        assert (cut_words == 2'd1);
      end
      if (length != next_length) begin
        assert (cut_pending && cut_frame);
      end
    end
  end

endmodule
