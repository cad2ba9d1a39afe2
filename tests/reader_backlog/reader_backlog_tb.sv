// ============================================================================
// reader_backlog_tb.sv  Codeword store reader against early frames and stalls
// ============================================================================

module reader_backlog_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD      = 12.8;
  localparam real REG_PERIOD       = 25.0;
  localparam real CORE_OFFSET      = 1.3;
  localparam real RESET_LENGTH     = 300.0;

  localparam int  MODULATION       = 4;
  localparam int  LENGTH_WORDS     = 1024;
  localparam int  LLRS_PER_PAIR    = 20;
  localparam int  LLRS_PER_WORD    = 8;

  // Pairs that may still sit in the data path when the streams stop, and the
  // words of the last frame's open codeword at which the streams stop, so
  // that the whole codewords of that frame are delivered and the next one
  // is far from complete
  localparam int  PIPELINE_PAIRS   = 16;
  localparam int  TAIL_WORDS       = 64;

  // Early frame starts
  localparam int  EARLY_STOP_PAIR  = 16388;

  // Decoder stall
  localparam int  STALL_FRAME      = 2048;
  localparam int  LEVEL_PAIR       = 3000;
  localparam int  STALL_CYCLES     = 400;
  localparam int  LEVEL_CYCLES     = 1200;
  localparam int  LEVEL_MARGIN     = 4;
  localparam int  DRAIN_FACTOR     = 6;
  localparam int  DRAIN_ALLOWANCE  = 30;
  localparam int  SETTLE_CYCLES    = 300;

  // Cycles of waiting before a run is called stuck
  localparam int  ACCESS_LIMIT     = 200;
  localparam int  IDLE_CYCLES      = 200;
  localparam int  EMPTY_LIMIT      = 20000;

  localparam int  ADDRESS_MODULATION     = 8'h02;
  localparam int  ADDRESS_CW_LENGTH      = 8'h03;
  localparam int  ADDRESS_DESKEW         = 8'h07;
  localparam int  ADDRESS_STATUS         = 8'h08;
  localparam int  ADDRESS_MISMATCH_COUNT = 8'h09;
  localparam int  ADDRESS_OVERRUN_COUNT  = 8'h0A;
  localparam int  ADDRESS_DROP_COUNT     = 8'h0B;
  localparam int  ADDRESS_CUT_COUNT      = 8'h0C;

  localparam int  STATUS_ALIGNED         = 0;
  localparam int  STATUS_FLAG_MISMATCH   = 1;
  localparam int  STATUS_OVERRUN         = 2;
  localparam int  STATUS_CW_DROP         = 3;
  localparam int  STATUS_CW_CUT          = 4;
  localparam int  STATUS_SEARCH_MISS     = 5;

  // ==========================================================================
  // Ports and clocks
  // ==========================================================================

  logic        core_clk   = 0;
  logic        core_rst_n = 1;
  logic        reg_clk    = 0;
  logic        reg_rst_n  = 1;

  logic        rx_h_valid = 0;
  logic        rx_h_frame = 0;
  logic [9:0]  rx_h_i     = 0;
  logic [9:0]  rx_h_q     = 0;
  logic        rx_v_valid = 0;
  logic        rx_v_frame = 0;
  logic [9:0]  rx_v_i     = 0;
  logic [9:0]  rx_v_q     = 0;

  logic [31:0] llr_data;
  logic        llr_valid;
  logic        llr_last;
  logic        llr_ready  = 1;

  logic        reg_req    = 0;
  logic        reg_write  = 0;
  logic [7:0]  reg_addr   = 0;
  logic [31:0] reg_wdata  = 0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic [8:0]  scan_out;

  initial begin
    #(CORE_OFFSET);
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  xpic dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_h_valid (rx_h_valid),
    .rx_h_frame (rx_h_frame),
    .rx_h_i     (rx_h_i),
    .rx_h_q     (rx_h_q),
    .rx_v_valid (rx_v_valid),
    .rx_v_frame (rx_v_frame),
    .rx_v_i     (rx_v_i),
    .rx_v_q     (rx_v_q),
    .llr_data   (llr_data),
    .llr_valid  (llr_valid),
    .llr_last   (llr_last),
    .llr_ready  (llr_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // The kit's SRAM models report every access unless told not to
  defparam dut.u_deskew.u_buf_h.u_macro.VERBOSE    = 0;
  defparam dut.u_deskew.u_buf_v.u_macro.VERBOSE    = 0;
  defparam dut.u_packer.u_half0_lo.u_macro.VERBOSE = 0;
  defparam dut.u_packer.u_half0_hi.u_macro.VERBOSE = 0;
  defparam dut.u_packer.u_half1_lo.u_macro.VERBOSE = 0;
  defparam dut.u_packer.u_half1_hi.u_macro.VERBOSE = 0;

  // ==========================================================================
  // Cycle count and errors
  // ==========================================================================

  // Cycle n follows rising edge n. The stimulus and the word monitor act at
  // the falling edge before the edge that takes their values.
  longint cycle    = 0;
  int     failures = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  // Each line names the case and the kind of miss
  function automatic void report_miss(string name, string kind, string text);
    $display("reader backlog: %s %s: %s (cycle %0d)", name, kind, text, cycle);
    failures++;
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_access(input bit write, input int address, input bit [31:0] data,
                                 output bit [31:0] value);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1;
    reg_write = write;
    reg_addr  = 8'(address);
    reg_wdata = data;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_LIMIT) $fatal(1, "reader backlog: no reg_ack for address %02h", address);
    end while (reg_ack !== 1'b1);
    value   = reg_rdata;
    reg_req = 0;
    waited  = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACCESS_LIMIT) $fatal(1, "reader backlog: reg_ack stuck after address %02h", address);
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write_register(int address, bit [31:0] data);
    bit [31:0] ignored;
    register_access(1, address, data, ignored);
  endtask

  task automatic read_register(int address, output bit [31:0] value);
    register_access(0, address, 32'd0, value);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Symbol streams and decoder
  // ==========================================================================

  // Both streams deliver symbol n in one cycle, every third cycle, so with
  // deskew 0 symbol n of each stream forms pair n. A pair carries the frame
  // start when its index is in frame_starts. Once stop_requested is set the
  // streams stop at the first pair that leaves TAIL_WORDS to twice that
  // many words in the last frame's open codeword.
  bit     stream_on      = 0;
  bit     stop_requested = 0;
  longint stream_start   = 0;
  int     pairs_sent     = 0;
  int     frame_starts[$];
  int     next_frame     = 0;
  int     last_frame     = 0;

  // llr_ready is low from stall_begin for stall_cycles cycles
  longint stall_begin    = -1;
  int     stall_cycles   = 0;

  function automatic int frame_words(int pairs);
    return (pairs * LLRS_PER_PAIR + LLRS_PER_WORD - 1) / LLRS_PER_WORD;
  endfunction

  function automatic bit stop_here();
    int pairs;
    pairs = pairs_sent - last_frame - PIPELINE_PAIRS;
    return pairs > 0 && frame_words(pairs) % LENGTH_WORDS >= TAIL_WORDS
           && frame_words(pairs) % LENGTH_WORDS < 2 * TAIL_WORDS;
  endfunction

  function automatic void drive_streams(longint upcoming);
    logic frame;
    rx_h_valid = 0;
    rx_v_valid = 0;
    if (!stream_on || upcoming < stream_start || (upcoming - stream_start) % 3 != 0) return;
    if (stop_requested && stop_here()) begin
      stream_on = 0;
      return;
    end
    frame = (next_frame < frame_starts.size() && frame_starts[next_frame] == pairs_sent);
    if (frame) begin
      last_frame = pairs_sent;
      next_frame++;
    end
    rx_h_valid = 1;
    rx_h_frame = frame;
    rx_h_i     = 10'($urandom);
    rx_h_q     = 10'($urandom);
    rx_v_valid = 1;
    rx_v_frame = frame;
    rx_v_i     = 10'($urandom);
    rx_v_q     = 10'($urandom);
    pairs_sent++;
  endfunction

  function automatic void drive_ready(longint upcoming);
    llr_ready = !(stall_begin >= 0 && upcoming >= stall_begin && upcoming < stall_begin + stall_cycles);
  endfunction

  // ==========================================================================
  // Word monitor
  // ==========================================================================

  // Words of each codeword, with the run of zero words at its end. A run of
  // eight or more zero words marks a cut codeword, because random samples
  // give a zero word of eight zero LLRs far too rarely to make one.
  string  case_name;
  longint words          = 0;
  longint last_word      = 0;
  int     codewords      = 0;
  int     codeword_words = 0;
  int     zero_run       = 0;
  int     cut_codewords  = 0;
  int     cut_zero_words[$];
  bit     valid_unknown  = 0;

  function automatic void watch_words(longint upcoming);
    if (llr_valid !== 1'b1 || llr_ready !== 1'b1) begin
      if (llr_valid !== 1'b0 && llr_valid !== 1'b1 && !valid_unknown) begin
        report_miss(case_name, "setup", "llr_valid unknown");
        valid_unknown = 1;
      end
      return;
    end
    words++;
    last_word = upcoming;
    codeword_words++;
    zero_run = (llr_data === 32'd0) ? zero_run + 1 : 0;
    if (llr_last === 1'b1) begin
      if (codeword_words != LENGTH_WORDS)
        report_miss(case_name, "length", $sformatf("codeword %0d ends after %0d words", codewords, codeword_words));
      if (zero_run >= LLRS_PER_WORD) begin
        cut_codewords++;
        cut_zero_words.push_back(zero_run);
      end
      codewords++;
      codeword_words = 0;
      zero_run       = 0;
    end else if (llr_last !== 1'b0) begin
      report_miss(case_name, "length", "llr_last unknown with llr_valid");
    end else if (codeword_words == LENGTH_WORDS) begin
      report_miss(case_name, "length", $sformatf("word %0d of codeword %0d without llr_last", codeword_words - 1,
                                                 codewords));
    end
  endfunction

  // ==========================================================================
  // Backlog
  // ==========================================================================

  // Words formed from the pairs taken at the pins, less the words delivered.
  // Frames of whole codewords add no padding, so this is the backlog plus
  // the fixed pipeline allowance of words whose pairs are still in the data
  // path, which is measured as the lowest value over LEVEL_CYCLES before the
  // stall. The backlog is the excess over that allowance.
  bit     level_on       = 0;
  int     level_low      = 0;
  int     level_high     = 0;
  int     excess         = 0;
  int     peak_excess    = 0;
  longint ready_return   = -1;
  longint drained_at     = -1;
  longint drain_bound    = -1;
  int     bound_backlog  = -1;

  function automatic int words_formed();
    return pairs_sent * LLRS_PER_PAIR / LLRS_PER_WORD;
  endfunction

  function automatic void watch_backlog(longint upcoming);
    excess = words_formed() - int'(words);
    if (level_on) begin
      if (excess < level_low) level_low = excess;
      if (excess > level_high) level_high = excess;
    end
    if (stall_begin >= 0 && upcoming >= stall_begin && excess > peak_excess) peak_excess = excess;
    if (ready_return >= 0 && drained_at < 0 && stream_on && !stop_requested && excess <= level_high + LEVEL_MARGIN)
      drained_at = upcoming;
    if (drain_bound >= 0 && upcoming == drain_bound) bound_backlog = excess - level_low;
  endfunction

  always @(negedge core_clk) begin
    longint upcoming;
    upcoming = cycle + 1;
    if (core_rst_n === 1'b1 && reg_rst_n === 1'b1) begin
      drive_streams(upcoming);
      drive_ready(upcoming);
      watch_words(upcoming);
      watch_backlog(upcoming);
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_case(string name, int frames[$]);
    case_name      = name;
    stream_on      = 0;
    stop_requested = 0;
    stall_begin    = -1;
    stall_cycles   = 0;
    level_on       = 0;
    ready_return   = -1;
    drained_at     = -1;
    drain_bound    = -1;
    bound_backlog  = -1;
    peak_excess    = 0;
    llr_ready      = 1;

    core_rst_n = 0;
    reg_rst_n  = 0;
    #(RESET_LENGTH);
    core_rst_n = 1;
    reg_rst_n  = 1;
    wait_cycles(8);

    write_register(ADDRESS_MODULATION, MODULATION);
    write_register(ADDRESS_CW_LENGTH, LENGTH_WORDS);
    write_register(ADDRESS_DESKEW, 32'h0001_0000);
    wait_cycles(30);

    frame_starts   = frames;
    next_frame     = 0;
    last_frame     = 0;
    pairs_sent     = 0;
    words          = 0;
    last_word      = 0;
    codewords      = 0;
    codeword_words = 0;
    zero_run       = 0;
    cut_codewords  = 0;
    cut_zero_words.delete();
    @(negedge core_clk);
    stream_start = cycle + 2;
    stream_on    = 1;
  endtask

  task automatic wait_pair(int pair);
    while (pairs_sent < pair) @(posedge core_clk);
  endtask

  // Stop the streams and wait until the port has been idle for IDLE_CYCLES
  task automatic finish_streams();
    stop_requested = 1;
    while (stream_on) @(posedge core_clk);
    while (cycle - last_word < IDLE_CYCLES) begin
      @(posedge core_clk);
      if (cycle - last_word > EMPTY_LIMIT) break;
    end
  endtask

  // Codewords that the specification gives for the frames sent: every
  // frame closed by the next frame start ends in a codeword cut to length,
  // and the last frame gives its whole codewords alone
  task automatic expected_codewords(output int whole, output int cuts, output int zeros[$]);
    whole = 0;
    cuts  = 0;
    zeros.delete();
    for (int frame = 0; frame < frame_starts.size() && frame_starts[frame] < pairs_sent; frame++) begin
      int frame_end;
      int count;
      if (frame + 1 < frame_starts.size() && frame_starts[frame + 1] < pairs_sent) begin
        count  = frame_words(frame_starts[frame + 1] - frame_starts[frame]);
        whole += (count + LENGTH_WORDS - 1) / LENGTH_WORDS;
        if (count % LENGTH_WORDS != 0) begin
          cuts++;
          zeros.push_back(LENGTH_WORDS - count % LENGTH_WORDS);
        end
      end else begin
        frame_end = pairs_sent - PIPELINE_PAIRS;
        whole    += frame_words(frame_end - frame_starts[frame]) / LENGTH_WORDS;
      end
    end
  endtask

  // Status and counters over the register port, with the checks that every
  // case shares
  task automatic read_status(output bit [31:0] status, output bit [31:0] drops, output bit [31:0] cuts);
    bit [31:0] mismatches;
    bit [31:0] overruns;
    read_register(ADDRESS_STATUS, status);
    read_register(ADDRESS_DROP_COUNT, drops);
    read_register(ADDRESS_CUT_COUNT, cuts);
    read_register(ADDRESS_MISMATCH_COUNT, mismatches);
    read_register(ADDRESS_OVERRUN_COUNT, overruns);
    $display("reader backlog: %s STATUS %08h, DROP_COUNT %0d, CUT_COUNT %0d, MISMATCH_COUNT %0d, OVERRUN_COUNT %0d",
             case_name, status, drops, cuts, mismatches, overruns);
    if (!status[STATUS_ALIGNED] || status[STATUS_SEARCH_MISS])
      report_miss(case_name, "setup", $sformatf("deskew not aligned, STATUS %08h", status));
    if (status[STATUS_FLAG_MISMATCH] || mismatches != 0 || status[STATUS_OVERRUN] || overruns != 0)
      report_miss(case_name, "setup", $sformatf("streams not paired in order, STATUS %08h", status));
  endtask

  function automatic string list_text(int values[$]);
    string text;
    text = "";
    foreach (values[index]) text = {text, (index == 0) ? "" : " ", $sformatf("%0d", values[index])};
    return (text == "") ? "none" : text;
  endfunction

  // ==========================================================================
  // Case 1: early frame starts with the decoder ready
  // ==========================================================================

  task automatic run_early_frames();
    int        starts[$] = '{0, 2048, 4098, 6146, 8194, 10244, 12292, 14340};
    int        whole;
    int        cuts;
    int        zeros[$];
    int        earlier;
    bit [31:0] status;
    bit [31:0] drop_count;
    bit [31:0] cut_count;
    string     name;
    name    = "early_frames";
    earlier = failures;

    start_case(name, starts);
    wait_pair(EARLY_STOP_PAIR);
    finish_streams();
    expected_codewords(whole, cuts, zeros);
    read_status(status, drop_count, cut_count);

    $display("reader backlog: %s %0d pairs, %0d words, %0d codewords with llr_last (%0d expected), %0d words after the last, cut codewords with %s zero words (%s expected)",
             name, pairs_sent, words, codewords, whole, codeword_words, list_text(cut_zero_words), list_text(zeros));
    if (codewords != whole)
      report_miss(name, "drop", $sformatf("%0d codewords delivered, %0d expected", codewords, whole));
    if (status[STATUS_CW_DROP] || drop_count != 0)
      report_miss(name, "drop", $sformatf("DROP_COUNT %0d, CW_DROP %0d", drop_count, status[STATUS_CW_DROP]));
    if (cut_zero_words != zeros)
      report_miss(name, "cut", $sformatf("cut codewords end in %s zero words, %s expected", list_text(cut_zero_words),
                                         list_text(zeros)));
    if (cut_count != cuts || status[STATUS_CW_CUT] != (cuts != 0))
      report_miss(name, "cut", $sformatf("CUT_COUNT %0d, CW_CUT %0d, %0d cuts expected", cut_count,
                                         status[STATUS_CW_CUT], cuts));
    if (codeword_words >= LENGTH_WORDS)
      report_miss(name, "length", $sformatf("%0d words after the last llr_last", codeword_words));

    if (failures == earlier)
      $display("PASS %s: %0d codewords of %0d expected, each %0d words, DROP_COUNT %0d, CW_DROP clear, CUT_COUNT %0d",
               name, codewords, whole, LENGTH_WORDS, drop_count, cut_count);
    else
      $display("FAIL %s: %0d codewords of %0d expected, DROP_COUNT %0d, CW_DROP %0d, CUT_COUNT %0d",
               name, codewords, whole, drop_count, status[STATUS_CW_DROP], cut_count);
  endtask

  // ==========================================================================
  // Case 2: decoder stall in mid-frame
  // ==========================================================================

  // After the stall the reader moves a word in every cycle while the writer
  // adds LLRS_PER_PAIR / LLRS_PER_WORD words every third cycle, so a backlog
  // of B words above its level before the stall drains in DRAIN_FACTOR * B
  // cycles. DRAIN_ALLOWANCE covers the restart of the output path.
  task automatic run_decoder_stall(int drain_limit);
    int        starts[$];
    int        whole;
    int        cuts;
    int        zeros[$];
    int        earlier;
    int        backlog;
    int        level;
    bit [31:0] status;
    bit [31:0] drop_count;
    bit [31:0] cut_count;
    string     name;
    name    = "decoder_stall";
    earlier = failures;

    for (int pair = 0; pair < 64 * STALL_FRAME; pair += STALL_FRAME) starts.push_back(pair);
    start_case(name, starts);

    // Level before the stall
    wait_pair(LEVEL_PAIR);
    @(negedge core_clk);
    level_low  = words_formed() - int'(words);
    level_high = level_low;
    level_on   = 1;
    wait_cycles(LEVEL_CYCLES);
    level_on   = 0;

    // Stall
    @(negedge core_clk);
    stall_begin  = cycle + 1;
    stall_cycles = STALL_CYCLES;
    peak_excess  = excess;
    wait_cycles(STALL_CYCLES);
    ready_return = stall_begin + STALL_CYCLES;
    while (cycle < ready_return) @(posedge core_clk);
    backlog     = peak_excess - level_low;
    level       = level_high - level_low;
    drain_bound = ready_return + DRAIN_FACTOR * (backlog - level) + DRAIN_ALLOWANCE;

    // Drain
    while (drained_at < 0 && cycle < ready_return + drain_limit) @(posedge core_clk);
    while (cycle <= drain_bound) @(posedge core_clk);
    wait_cycles(SETTLE_CYCLES);
    finish_streams();
    expected_codewords(whole, cuts, zeros);
    read_status(status, drop_count, cut_count);

    $display("reader backlog: %s pipeline allowance %0d words, backlog %0d to %0d words before the stall, %0d when llr_ready returned in cycle %0d",
             name, level_low, 0, level, backlog, ready_return);
    if (drained_at >= 0)
      $display("reader backlog: %s backlog back within %0d words of its level in %0d cycles, bound %0d (%0d x %0d words + %0d), %0d words waited at the bound",
               name, LEVEL_MARGIN, drained_at - ready_return, drain_bound - ready_return, DRAIN_FACTOR,
               backlog - level, DRAIN_ALLOWANCE, bound_backlog);
    else
      $display("reader backlog: %s backlog not back within %0d words of its level after %0d cycles, bound %0d (%0d x %0d words + %0d), %0d words waited at the bound, %0d at the end",
               name, LEVEL_MARGIN, drain_limit, drain_bound - ready_return, DRAIN_FACTOR, backlog - level,
               DRAIN_ALLOWANCE, bound_backlog, excess - level_low);
    $display("reader backlog: %s %0d pairs, %0d words, %0d codewords with llr_last (%0d expected)", name, pairs_sent,
             words, codewords, whole);

    if (backlog < STALL_CYCLES / 2)
      report_miss(name, "setup", $sformatf("stall left a backlog of %0d words only", backlog));
    if (drained_at < 0 || drained_at > drain_bound)
      report_miss(name, "drain", $sformatf("backlog of %0d words not drained within %0d cycles, %0d words waited then",
                                           backlog, drain_bound - ready_return, bound_backlog));
    if (codewords != whole)
      report_miss(name, "drop", $sformatf("%0d codewords delivered, %0d expected", codewords, whole));
    if (status[STATUS_CW_DROP] || drop_count != 0)
      report_miss(name, "drop", $sformatf("DROP_COUNT %0d, CW_DROP %0d", drop_count, status[STATUS_CW_DROP]));
    if (cut_count != 0 || cut_codewords != 0)
      report_miss(name, "cut", $sformatf("CUT_COUNT %0d, %0d codewords delivered cut", cut_count, cut_codewords));

    if (failures == earlier)
      $display("PASS %s: backlog %0d words before the stall, %0d after it, drained in %0d cycles against a bound of %0d, %0d codewords, DROP_COUNT %0d",
               name, level, backlog, drained_at - ready_return, drain_bound - ready_return, codewords, drop_count);
    else
      $display("FAIL %s: backlog %0d words before the stall, %0d after it, drain %0s against a bound of %0d cycles, %0d codewords, DROP_COUNT %0d",
               name, level, backlog,
               (drained_at >= 0) ? $sformatf("%0d cycles", drained_at - ready_return)
                                 : $sformatf("not done in %0d cycles", drain_limit),
               drain_bound - ready_return, codewords, drop_count);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // +drain_limit=N sets how long the stall case waits for the drain
  initial begin
    int drain_limit;
    if (!$value$plusargs("drain_limit=%d", drain_limit)) drain_limit = 4000;

    run_early_frames();
    run_decoder_stall(drain_limit);

    if (failures > 0) $fatal(1, "reader backlog: %0d misses", failures);
    $display("reader backlog: both cases complete");
    $finish;
  end

endmodule
