// ============================================================================
// xpic_packer.sv  LLR gearbox and ping-pong codeword store writer
// ============================================================================

module xpic_packer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            out_valid,
  input  logic            out_frame,
  input  logic [2:0]      out_mod,
  input  logic [10:0]     out_cw_length,
  input  logic [39:0]     out_llr_h,
  input  logic [39:0]     out_llr_v,
  input  logic            flush,

  output logic [1:0]      half_busy,
  output logic [1:0]      half_done,
  output logic [1:0][10:0] half_words,
  output logic [1:0][10:0] half_length,

  input  logic            read_request,
  input  logic            read_half,
  input  logic [9:0]      read_word,
  output logic [31:0]     read_data,
  input  logic            release_valid,
  input  logic            release_half,

  output logic            drop_event,
  output logic            cut_event
);

  // ==========================================================================
  // Gearbox
  // ==========================================================================

  // The accumulator holds up to 28 LLRs, slot 0 first out. Slots at or above
  // the count are zero, so padding a partial word needs no extra logic.
  logic [111:0] acc;
  logic [4:0]   acc_count;
  logic         emit;
  logic [111:0] remain;
  logic [4:0]   remain_count;
  logic         frame_event;
  logic         event_now;
  logic         append;
  logic [4:0]   pad_count;
  logic [79:0]  combined;
  logic [4:0]   combined_count;
  logic [111:0] acc_next;
  logic [4:0]   acc_count_next;
  logic         acc_clk;

  assign emit         = (acc_count >= 5'd8);
  assign remain       = emit ? {32'd0, acc[111:32]} : acc;
  assign remain_count = emit ? (acc_count - 5'd8) : acc_count;

  // A frame start or a flush closes the open codeword at the next word boundary
  assign frame_event = out_valid && out_frame && !flush;
  assign event_now   = frame_event || flush;
  assign append      = out_valid && !flush;
  assign pad_count   = event_now ? ((remain_count + 5'd7) & 5'b11000) : remain_count;

  // H's 2nb LLRs, then V's
  always_comb begin
    combined       = 80'd0;
    combined_count = 5'd0;
    case (out_mod)
      3'd0: begin
        combined[15:0] = {out_llr_v[7:0], out_llr_h[7:0]};
        combined_count = 5'd4;
      end
      3'd1: begin
        combined[31:0] = {out_llr_v[15:0], out_llr_h[15:0]};
        combined_count = 5'd8;
      end
      3'd2: begin
        combined[47:0] = {out_llr_v[23:0], out_llr_h[23:0]};
        combined_count = 5'd12;
      end
      3'd3: begin
        combined[63:0] = {out_llr_v[31:0], out_llr_h[31:0]};
        combined_count = 5'd16;
      end
      default: begin
        combined       = {out_llr_v, out_llr_h};
        combined_count = 5'd20;
      end
    endcase
  end

  always_comb begin
    acc_next       = remain;
    acc_count_next = pad_count;
    if (append) begin
      acc_next       = remain | ({32'd0, combined} << {pad_count, 2'b00});
      acc_count_next = pad_count + combined_count;
    end
  end

  // Open while the reset is low, so that a reset held from power-up with no
  // edge still clears the accumulator
  xpic_clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (emit || out_valid || flush || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc       <= 112'd0;
      acc_count <= 5'd0;
    end else begin
      acc       <= acc_next;
      acc_count <= acc_count_next;
    end
  end

  // ==========================================================================
  // Cut marker
  // ==========================================================================

  // Counts the words of the closed codeword still in the accumulator
  logic       cut_pending;
  logic [1:0] cut_words;
  logic       cut_padded;
  logic       cut_frame;
  logic       resolve_old;
  logic       boundary_new;
  logic       boundary;
  logic [10:0] next_length;

  assign resolve_old  = cut_pending && emit && (cut_words == 2'd1);
  assign boundary_new = event_now && (pad_count == 5'd0);
  assign boundary     = resolve_old || boundary_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
      cut_words   <= 2'd0;
      cut_padded  <= 1'b0;
      cut_frame   <= 1'b0;
      next_length <= 11'd1024;
    end else begin
      if (event_now && (pad_count != 5'd0)) begin
        cut_pending <= 1'b1;
        cut_words   <= pad_count[4:3];
        cut_padded  <= (remain_count[2:0] != 3'd0);
        cut_frame   <= frame_event;
      end else if (resolve_old) begin
        cut_pending <= 1'b0;
      end else if (cut_pending && emit) begin
        cut_words   <= cut_words - 2'd1;
      end
      if (frame_event) begin
        next_length <= out_cw_length;
      end
    end
  end

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic        target;
  logic        active;
  logic        dropping;
  logic [9:0]  cw_word;
  logic [10:0] length;
  logic        start;
  logic        claim;
  logic        drop;
  logic        write_en;
  logic        writing;
  logic        completing;
  logic [9:0]  cw_after;
  logic        open_after;
  logic        cut_now;
  logic        padded_cut;

  assign start      = emit && !active && !dropping;
  assign claim      = start && !half_busy[target];
  assign drop       = start && half_busy[target];
  assign writing    = active || claim;
  assign write_en   = emit && writing;
  assign completing = emit && ({1'b0, cw_word} + 11'd1 == length);
  assign cw_after   = completing ? 10'd0 : (emit ? cw_word + 10'd1 : cw_word);
  assign open_after = (cw_after != 10'd0);

  // A padded last word that fills the codeword still counts as a cut
  assign cut_now    = boundary && open_after && writing;
  assign padded_cut = resolve_old && cut_padded && completing && writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target   <= 1'b0;
      active   <= 1'b0;
      dropping <= 1'b0;
      cw_word  <= 10'd0;
      length   <= 11'd1024;
    end else begin
      cw_word  <= cw_after;
      active   <= writing && !completing;
      dropping <= (dropping || drop) && !completing;
      if (completing && writing) begin
        target <= !target;
      end
      if (boundary && open_after) begin
        cw_word  <= 10'd0;
        active   <= 1'b0;
        dropping <= 1'b0;
        if (writing) begin
          target <= !target;
        end
      end
      if (boundary_new && frame_event) begin
        length <= out_cw_length;
      end else if (resolve_old && cut_frame) begin
        length <= next_length;
      end
    end
  end

  // ==========================================================================
  // Half records
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy   <= 2'b00;
      half_done   <= 2'b00;
      half_words  <= '0;
      half_length <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (release_valid && (release_half == 1'(h))) begin
          half_busy[h]  <= 1'b0;
          half_done[h]  <= 1'b0;
          half_words[h] <= 11'd0;
        end
        if (target == 1'(h)) begin
          if (claim) begin
            half_busy[h]   <= 1'b1;
            half_length[h] <= length;
          end
          if (write_en) begin
            half_words[h] <= {1'b0, cw_word} + 11'd1;
          end
          if ((completing && writing) || cut_now) begin
            half_done[h] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  // The writer has port 0 of each macro and the reader port 1, so the reader
  // takes a word in every cycle in which it asks, whatever the writer does.
  // The reader asks only for words written in earlier cycles, so the two
  // ports never meet at one address.
  logic [3:0]       write_sel;
  logic [3:0]       read_sel;
  logic [3:0][31:0] macro_rdata;
  logic [1:0]       read_select;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_sel[m] = write_en && ({target, cw_word[0]} == 2'(m));
      read_sel[m]  = read_request && ({read_half, read_word[0]} == 2'(m));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 2'd0;
    end else if (read_request) begin
      read_select <= {read_half, read_word[0]};
    end
  end

  assign read_data = macro_rdata[read_select];

  xpic_sram_512x32 u_half0_lo (
    .clk   (clk),
    .we    (write_sel[0]),
    .waddr (cw_word[9:1]),
    .wdata (acc[31:0]),
    .re    (read_sel[0]),
    .raddr (read_word[9:1]),
    .rdata (macro_rdata[0])
  );

  xpic_sram_512x32 u_half0_hi (
    .clk   (clk),
    .we    (write_sel[1]),
    .waddr (cw_word[9:1]),
    .wdata (acc[31:0]),
    .re    (read_sel[1]),
    .raddr (read_word[9:1]),
    .rdata (macro_rdata[1])
  );

  xpic_sram_512x32 u_half1_lo (
    .clk   (clk),
    .we    (write_sel[2]),
    .waddr (cw_word[9:1]),
    .wdata (acc[31:0]),
    .re    (read_sel[2]),
    .raddr (read_word[9:1]),
    .rdata (macro_rdata[2])
  );

  xpic_sram_512x32 u_half1_hi (
    .clk   (clk),
    .we    (write_sel[3]),
    .waddr (cw_word[9:1]),
    .wdata (acc[31:0]),
    .re    (read_sel[3]),
    .raddr (read_word[9:1]),
    .rdata (macro_rdata[3])
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      cut_event  <= 1'b0;
    end else begin
      drop_event <= drop;
      cut_event  <= cut_now || padded_cut;
    end
  end

endmodule
