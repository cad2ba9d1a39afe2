// ============================================================================
// xpic_llr_out.sv  Codeword reader and LLR word output port
// ============================================================================

module xpic_llr_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       half_busy,
  input  logic [1:0]       half_done,
  input  logic [1:0][10:0] half_words,
  input  logic [1:0][10:0] half_length,

  output logic             read_request,
  output logic             read_half,
  output logic [9:0]       read_word,
  input  logic [31:0]      read_data,
  output logic             release_valid,
  output logic             release_half,

  output logic [31:0]      llr_data,
  output logic             llr_valid,
  output logic             llr_last,
  input  logic             llr_ready
);

  // ==========================================================================
  // Reader
  // ==========================================================================

  // Words in the output path: FIFO, port register, skid register and the
  // word in flight. Issue decisions use registered state only, so four
  // places keep one word per cycle with the decoder ready.
  logic [1:0]  fifo_count;
  logic        skid_valid;
  logic        flight;
  logic [2:0]  held;
  logic        credit;
  logic [10:0] length;
  logic        in_memory;
  logic        zero_word;
  logic        issue;
  logic        last_word;

  assign held      = {1'b0, fifo_count} + {2'd0, llr_valid} + {2'd0, skid_valid} + {2'd0, flight};
  assign credit    = (held <= 3'd3);
  assign length    = half_length[read_half];
  assign in_memory = half_busy[read_half] && ({1'b0, read_word} < half_words[read_half]);

  // Words past a cut address are erasures and skip the macro
  assign zero_word = half_busy[read_half] && half_done[read_half] && !in_memory;
  assign last_word = ({1'b0, read_word} + 11'd1 == length);

  // The packer serves every read request in its cycle
  assign read_request  = credit && in_memory;
  assign issue         = read_request || (credit && zero_word);
  assign release_valid = issue && last_word;
  assign release_half  = read_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_word <= 10'd0;
    end else if (issue) begin
      if (last_word) begin
        read_half <= !read_half;
        read_word <= 10'd0;
      end else begin
        read_word <= read_word + 10'd1;
      end
    end
  end

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  logic             flight_zero;
  logic             flight_last;
  logic             fifo_head;
  logic             fifo_tail;
  logic [1:0]       entry_clk;
  logic [1:0][31:0] entry_data;
  logic [1:0]       entry_last;
  logic             take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight      <= 1'b0;
      flight_zero <= 1'b0;
      flight_last <= 1'b0;
    end else begin
      flight      <= issue;
      flight_zero <= zero_word;
      flight_last <= last_word;
    end
  end

  // Macro read data go straight into a FIFO entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    xpic_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (flight && (fifo_tail == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [31:0] data;
    logic        last;

    always_ff @(posedge entry_clk[e]) begin
      data <= flight_zero ? 32'd0 : read_data;
      last <= flight_last;
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head  <= 1'b0;
      fifo_tail  <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (flight) begin
        fifo_tail <= !fifo_tail;
      end
      if (take) begin
        fifo_head <= !fifo_head;
      end
      fifo_count <= fifo_count + {1'b0, flight} - {1'b0, take};
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // llr_ready is not registered: it drives the load enables below and
  // nothing else, so a single-cycle drop neither loses nor repeats a word
  logic        out_load;
  logic [31:0] skid_data;
  logic        skid_last;

  assign take     = (fifo_count != 2'd0) && !skid_valid;
  assign out_load = !llr_valid || llr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid  <= 1'b0;
      llr_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        llr_valid  <= skid_valid || take;
        llr_last   <= skid_valid ? skid_last : (take && entry_last[fifo_head]);
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      llr_data <= skid_valid ? skid_data : entry_data[fifo_head];
    end
    if (!out_load && take) begin
      skid_data <= entry_data[fifo_head];
      skid_last <= entry_last[fifo_head];
    end
  end

endmodule
