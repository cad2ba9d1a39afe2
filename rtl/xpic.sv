// ============================================================================
// xpic.sv  Dual-polarization XPIC demodulator core, top level
// ============================================================================

module xpic #(
  parameter int COPOL_TAPS = 7
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rx_h_valid,
  input  logic        rx_h_frame,
  input  logic [9:0]  rx_h_i,
  input  logic [9:0]  rx_h_q,
  input  logic        rx_v_valid,
  input  logic        rx_v_frame,
  input  logic [9:0]  rx_v_i,
  input  logic [9:0]  rx_v_q,

  output logic [31:0] llr_data,
  output logic        llr_valid,
  output logic        llr_last,
  input  logic        llr_ready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int FOLD_TAPS = (COPOL_TAPS + 5) / 3;

  // Chains are stitched after placement
  assign scan_out = 9'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n;
  logic reg_domain_rst_n;

  xpic_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  xpic_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_domain_rst_n)
  );

  // ==========================================================================
  // Sample input registers
  // ==========================================================================

  // Data load only with their valid and hold until the next symbol, which
  // the deskew relies on for a write deferred by one cycle
  logic       h_valid;
  logic       h_frame;
  logic [9:0] h_i;
  logic [9:0] h_q;
  logic       v_valid;
  logic       v_frame;
  logic [9:0] v_i;
  logic [9:0] v_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      v_valid <= 1'b0;
    end else begin
      h_valid <= rx_h_valid;
      v_valid <= rx_v_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rx_h_valid) begin
      h_frame <= rx_h_frame;
      h_i     <= rx_h_i;
      h_q     <= rx_h_q;
    end
    if (rx_v_valid) begin
      v_frame <= rx_v_frame;
      v_i     <= rx_v_i;
      v_q     <= rx_v_q;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        port_req;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [13:0] hold_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  logic [2:0]  live_mod;
  logic [10:0] live_cw_length;
  logic [3:0]  live_lms_step;
  logic        live_lms_en;
  logic        live_pll_en;
  logic [4:0]  live_kp;
  logic [4:0]  live_ki;
  logic [3:0]  ref_tap_live;
  logic [8:0]  deskew_offset;
  logic        deskew_write;
  logic        deskew_restart;

  logic        aligned;
  logic        mismatch_event;
  logic        overrun_event;
  logic        search_miss_event;
  logic        drop_event;
  logic        cut_event;

  logic [5:0]  coef_addr;
  logic [31:0] coef_rdata;
  logic [31:0] coef_rdata_h;
  logic [31:0] coef_rdata_v;
  logic [31:0] nco_h;
  logic [31:0] nco_v;

  // Only RESTART (bit 16) and bits 12 to 0 of the write data are in use
  xpic_reg_port u_reg_port (
    .clk        (reg_clk),
    .rst_n      (reg_domain_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  ({reg_wdata[16], reg_wdata[12:0]}),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .port_req   (port_req),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  xpic_regs #(
    .COPOL_TAPS (COPOL_TAPS)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .port_req          (port_req),
    .hold_write        (hold_write),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .core_ack          (core_ack),
    .core_rdata        (core_rdata),
    .live_mod          (live_mod),
    .live_cw_length    (live_cw_length),
    .live_lms_step     (live_lms_step),
    .live_lms_en       (live_lms_en),
    .live_pll_en       (live_pll_en),
    .live_kp           (live_kp),
    .live_ki           (live_ki),
    .ref_tap_live      (ref_tap_live),
    .deskew_offset     (deskew_offset),
    .deskew_write      (deskew_write),
    .deskew_restart    (deskew_restart),
    .aligned           (aligned),
    .mismatch_event    (mismatch_event),
    .overrun_event     (overrun_event),
    .search_miss_event (search_miss_event),
    .drop_event        (drop_event),
    .cut_event         (cut_event),
    .coef_addr         (coef_addr),
    .coef_rdata        (coef_rdata),
    .nco_h             (nco_h),
    .nco_v             (nco_v)
  );

  // ==========================================================================
  // Deskew
  // ==========================================================================

  logic        pair_issue;
  logic [9:0]  pair_h_i;
  logic [9:0]  pair_h_q;
  logic [9:0]  pair_v_i;
  logic [9:0]  pair_v_q;
  logic        pair_frame;
  logic [2:0]  cfg_mod;
  logic [10:0] cfg_cw_length;
  logic [3:0]  cfg_lms_step;
  logic        cfg_lms_en;
  logic        cfg_pll_en;
  logic [4:0]  cfg_kp;
  logic [4:0]  cfg_ki;
  logic [3:0]  ref_tap;
  logic        flush;
  logic        restart;

  xpic_deskew #(
    .COPOL_TAPS (COPOL_TAPS)
  ) u_deskew (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .rx_h_valid        (h_valid),
    .rx_h_frame        (h_frame),
    .rx_h_i            (h_i),
    .rx_h_q            (h_q),
    .rx_v_valid        (v_valid),
    .rx_v_frame        (v_frame),
    .rx_v_i            (v_i),
    .rx_v_q            (v_q),
    .live_mod          (live_mod),
    .live_cw_length    (live_cw_length),
    .live_lms_step     (live_lms_step),
    .live_lms_en       (live_lms_en),
    .live_pll_en       (live_pll_en),
    .live_kp           (live_kp),
    .live_ki           (live_ki),
    .ref_tap_live      (ref_tap_live),
    .deskew_offset     (deskew_offset),
    .deskew_write      (deskew_write),
    .deskew_restart    (deskew_restart),
    .pair_issue        (pair_issue),
    .pair_h_i          (pair_h_i),
    .pair_h_q          (pair_h_q),
    .pair_v_i          (pair_v_i),
    .pair_v_q          (pair_v_q),
    .pair_frame        (pair_frame),
    .cfg_mod           (cfg_mod),
    .cfg_cw_length     (cfg_cw_length),
    .cfg_lms_step      (cfg_lms_step),
    .cfg_lms_en        (cfg_lms_en),
    .cfg_pll_en        (cfg_pll_en),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .ref_tap           (ref_tap),
    .flush             (flush),
    .restart           (restart),
    .mismatch_event    (mismatch_event),
    .overrun_event     (overrun_event),
    .search_miss_event (search_miss_event),
    .aligned           (aligned)
  );

  // ==========================================================================
  // Equalizer delay lines
  // ==========================================================================

  logic [10*COPOL_TAPS-1:0] mac_copolar_h_i;
  logic [10*COPOL_TAPS-1:0] mac_copolar_h_q;
  logic [10*COPOL_TAPS-1:0] mac_copolar_v_i;
  logic [10*COPOL_TAPS-1:0] mac_copolar_v_q;
  logic [29:0]              mac_cross_h_i;
  logic [29:0]              mac_cross_h_q;
  logic [29:0]              mac_cross_v_i;
  logic [29:0]              mac_cross_v_q;
  logic [10*COPOL_TAPS-1:0] update_copolar_h_i;
  logic [10*COPOL_TAPS-1:0] update_copolar_h_q;
  logic [10*COPOL_TAPS-1:0] update_copolar_v_i;
  logic [10*COPOL_TAPS-1:0] update_copolar_v_q;
  logic [29:0]              update_cross_h_i;
  logic [29:0]              update_cross_h_q;
  logic [29:0]              update_cross_v_i;
  logic [29:0]              update_cross_v_q;

  logic                     tag_h_valid;
  logic                     tag_h_frame;
  logic [2:0]               tag_h_mod;
  logic [10:0]              tag_h_cw_length;
  logic [3:0]               tag_h_lms_step;
  logic                     tag_h_lms_en;
  logic                     tag_h_pll_en;
  logic [4:0]               tag_h_kp;
  logic [4:0]               tag_h_ki;
  logic                     tag_v_valid;
  logic                     tag_v_frame;
  logic [2:0]               tag_v_mod;
  logic [10:0]              tag_v_cw_length;
  logic [3:0]               tag_v_lms_step;
  logic                     tag_v_lms_en;
  logic                     tag_v_pll_en;
  logic [4:0]               tag_v_kp;
  logic [4:0]               tag_v_ki;

  xpic_eq_delay #(
    .COPOL_TAPS (COPOL_TAPS)
  ) u_delay_h (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pair_issue       (pair_issue),
    .pair_i           (pair_h_i),
    .pair_q           (pair_h_q),
    .pair_frame       (pair_frame),
    .flush            (flush),
    .ref_tap          (ref_tap),
    .cfg_mod          (cfg_mod),
    .cfg_cw_length    (cfg_cw_length),
    .cfg_lms_step     (cfg_lms_step),
    .cfg_lms_en       (cfg_lms_en),
    .cfg_pll_en       (cfg_pll_en),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .mac_copolar_i    (mac_copolar_h_i),
    .mac_copolar_q    (mac_copolar_h_q),
    .mac_cross_i      (mac_cross_h_i),
    .mac_cross_q      (mac_cross_h_q),
    .update_copolar_i (update_copolar_h_i),
    .update_copolar_q (update_copolar_h_q),
    .update_cross_i   (update_cross_h_i),
    .update_cross_q   (update_cross_h_q),
    .tag_valid        (tag_h_valid),
    .tag_frame        (tag_h_frame),
    .tag_mod          (tag_h_mod),
    .tag_cw_length    (tag_h_cw_length),
    .tag_lms_step     (tag_h_lms_step),
    .tag_lms_en       (tag_h_lms_en),
    .tag_pll_en       (tag_h_pll_en),
    .tag_kp           (tag_h_kp),
    .tag_ki           (tag_h_ki)
  );

  xpic_eq_delay #(
    .COPOL_TAPS (COPOL_TAPS)
  ) u_delay_v (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pair_issue       (pair_issue),
    .pair_i           (pair_v_i),
    .pair_q           (pair_v_q),
    .pair_frame       (pair_frame),
    .flush            (flush),
    .ref_tap          (ref_tap),
    .cfg_mod          (cfg_mod),
    .cfg_cw_length    (cfg_cw_length),
    .cfg_lms_step     (cfg_lms_step),
    .cfg_lms_en       (cfg_lms_en),
    .cfg_pll_en       (cfg_pll_en),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .mac_copolar_i    (mac_copolar_v_i),
    .mac_copolar_q    (mac_copolar_v_q),
    .mac_cross_i      (mac_cross_v_i),
    .mac_cross_q      (mac_cross_v_q),
    .update_copolar_i (update_copolar_v_i),
    .update_copolar_q (update_copolar_v_q),
    .update_cross_i   (update_cross_v_i),
    .update_cross_q   (update_cross_v_q),
    .tag_valid        (tag_v_valid),
    .tag_frame        (tag_v_frame),
    .tag_mod          (tag_v_mod),
    .tag_cw_length    (tag_v_cw_length),
    .tag_lms_step     (tag_v_lms_step),
    .tag_lms_en       (tag_v_lms_en),
    .tag_pll_en       (tag_v_pll_en),
    .tag_kp           (tag_v_kp),
    .tag_ki           (tag_v_ki)
  );

  // ==========================================================================
  // Equalizer branches and coefficient stores
  // ==========================================================================

  // Cross-polar taps of each branch take the other polarization's samples
  logic [16*FOLD_TAPS-1:0] coef_h_i;
  logic [16*FOLD_TAPS-1:0] coef_h_q;
  logic [16*FOLD_TAPS-1:0] coef_v_i;
  logic [16*FOLD_TAPS-1:0] coef_v_q;
  logic [11:0]             y_h_i;
  logic [11:0]             y_h_q;
  logic [11:0]             y_v_i;
  logic [11:0]             y_v_q;
  logic                    error_negative_h_i;
  logic                    error_negative_h_q;
  logic                    error_negative_v_i;
  logic                    error_negative_v_q;
  logic                    update_enable_h;
  logic                    update_enable_v;
  logic [3:0]              update_step_h;
  logic [3:0]              update_step_v;

  xpic_eq_branch #(
    .COPOL_TAPS (COPOL_TAPS)
  ) u_branch_h (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pair_issue (pair_issue),
    .copolar_i  (mac_copolar_h_i),
    .copolar_q  (mac_copolar_h_q),
    .cross_i    (mac_cross_v_i),
    .cross_q    (mac_cross_v_q),
    .coef_i     (coef_h_i),
    .coef_q     (coef_h_q),
    .y_i        (y_h_i),
    .y_q        (y_h_q)
  );

  xpic_eq_branch #(
    .COPOL_TAPS (COPOL_TAPS)
  ) u_branch_v (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pair_issue (pair_issue),
    .copolar_i  (mac_copolar_v_i),
    .copolar_q  (mac_copolar_v_q),
    .cross_i    (mac_cross_h_i),
    .cross_q    (mac_cross_h_q),
    .coef_i     (coef_v_i),
    .coef_q     (coef_v_q),
    .y_i        (y_v_i),
    .y_q        (y_v_q)
  );

  xpic_lms #(
    .COPOL_TAPS (COPOL_TAPS)
  ) u_lms_h (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pair_issue       (pair_issue),
    .flush            (flush),
    .restart          (restart),
    .ref_tap          (ref_tap),
    .copolar_i        (update_copolar_h_i),
    .copolar_q        (update_copolar_h_q),
    .cross_i          (update_cross_v_i),
    .cross_q          (update_cross_v_q),
    .error_negative_i (error_negative_h_i),
    .error_negative_q (error_negative_h_q),
    .update_enable    (update_enable_h),
    .update_step      (update_step_h),
    .coef_addr        (coef_addr[4:0]),
    .mac_coef_i       (coef_h_i),
    .mac_coef_q       (coef_h_q),
    .coef_rdata       (coef_rdata_h)
  );

  xpic_lms #(
    .COPOL_TAPS (COPOL_TAPS)
  ) u_lms_v (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pair_issue       (pair_issue),
    .flush            (flush),
    .restart          (restart),
    .ref_tap          (ref_tap),
    .copolar_i        (update_copolar_v_i),
    .copolar_q        (update_copolar_v_q),
    .cross_i          (update_cross_h_i),
    .cross_q          (update_cross_h_q),
    .error_negative_i (error_negative_v_i),
    .error_negative_q (error_negative_v_q),
    .update_enable    (update_enable_v),
    .update_step      (update_step_v),
    .coef_addr        (coef_addr[4:0]),
    .mac_coef_i       (coef_v_i),
    .mac_coef_q       (coef_v_q),
    .coef_rdata       (coef_rdata_v)
  );

  assign coef_rdata = coef_addr[5] ? coef_rdata_v : coef_rdata_h;

  // ==========================================================================
  // Phase loops and demappers
  // ==========================================================================

  logic [11:0] z_h_i;
  logic [11:0] z_h_q;
  logic        z_h_valid;
  logic        z_h_frame;
  logic [2:0]  z_h_mod;
  logic [10:0] z_h_cw_length;
  logic [11:0] z_v_i;
  logic [11:0] z_v_q;
  logic        z_v_valid;
  logic        z_v_frame;
  logic [2:0]  z_v_mod;
  logic [10:0] z_v_cw_length;

  xpic_phase_loop u_phase_h (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pair_issue       (pair_issue),
    .flush            (flush),
    .restart          (restart),
    .y_i              (y_h_i),
    .y_q              (y_h_q),
    .tag_valid        (tag_h_valid),
    .tag_frame        (tag_h_frame),
    .tag_mod          (tag_h_mod),
    .tag_cw_length    (tag_h_cw_length),
    .tag_lms_step     (tag_h_lms_step),
    .tag_lms_en       (tag_h_lms_en),
    .tag_pll_en       (tag_h_pll_en),
    .tag_kp           (tag_h_kp),
    .tag_ki           (tag_h_ki),
    .z_i              (z_h_i),
    .z_q              (z_h_q),
    .z_valid          (z_h_valid),
    .z_frame          (z_h_frame),
    .z_mod            (z_h_mod),
    .z_cw_length      (z_h_cw_length),
    .error_negative_i (error_negative_h_i),
    .error_negative_q (error_negative_h_q),
    .update_enable    (update_enable_h),
    .update_step      (update_step_h),
    .nco              (nco_h)
  );

  xpic_phase_loop u_phase_v (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pair_issue       (pair_issue),
    .flush            (flush),
    .restart          (restart),
    .y_i              (y_v_i),
    .y_q              (y_v_q),
    .tag_valid        (tag_v_valid),
    .tag_frame        (tag_v_frame),
    .tag_mod          (tag_v_mod),
    .tag_cw_length    (tag_v_cw_length),
    .tag_lms_step     (tag_v_lms_step),
    .tag_lms_en       (tag_v_lms_en),
    .tag_pll_en       (tag_v_pll_en),
    .tag_kp           (tag_v_kp),
    .tag_ki           (tag_v_ki),
    .z_i              (z_v_i),
    .z_q              (z_v_q),
    .z_valid          (z_v_valid),
    .z_frame          (z_v_frame),
    .z_mod            (z_v_mod),
    .z_cw_length      (z_v_cw_length),
    .error_negative_i (error_negative_v_i),
    .error_negative_q (error_negative_v_q),
    .update_enable    (update_enable_v),
    .update_step      (update_step_v),
    .nco              (nco_v)
  );

  logic        out_valid;
  logic        out_frame;
  logic [2:0]  out_mod;
  logic [10:0] out_cw_length;
  logic [39:0] out_llr_h;
  logic [39:0] out_llr_v;

  xpic_demapper u_demap_h (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pair_issue    (pair_issue),
    .flush         (flush),
    .z_i           (z_h_i),
    .z_q           (z_h_q),
    .z_valid       (z_h_valid),
    .z_frame       (z_h_frame),
    .z_mod         (z_h_mod),
    .z_cw_length   (z_h_cw_length),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .out_mod       (out_mod),
    .out_cw_length (out_cw_length),
    .out_llr       (out_llr_h)
  );

  // Branch V's output tags equal branch H's
  xpic_demapper u_demap_v (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pair_issue    (pair_issue),
    .flush         (flush),
    .z_i           (z_v_i),
    .z_q           (z_v_q),
    .z_valid       (z_v_valid),
    .z_frame       (z_v_frame),
    .z_mod         (z_v_mod),
    .z_cw_length   (z_v_cw_length),
    .out_valid     (),
    .out_frame     (),
    .out_mod       (),
    .out_cw_length (),
    .out_llr       (out_llr_v)
  );

  // ==========================================================================
  // Codeword store and LLR port
  // ==========================================================================

  logic [1:0]       half_busy;
  logic [1:0]       half_done;
  logic [1:0][10:0] half_words;
  logic [1:0][10:0] half_length;
  logic             read_request;
  logic             read_half;
  logic [9:0]       read_word;
  logic [31:0]      read_data;
  logic             release_valid;
  logic             release_half;

  xpic_packer u_packer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .out_mod       (out_mod),
    .out_cw_length (out_cw_length),
    .out_llr_h     (out_llr_h),
    .out_llr_v     (out_llr_v),
    .flush         (flush),
    .half_busy     (half_busy),
    .half_done     (half_done),
    .half_words    (half_words),
    .half_length   (half_length),
    .read_request  (read_request),
    .read_half     (read_half),
    .read_word     (read_word),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_half  (release_half),
    .drop_event    (drop_event),
    .cut_event     (cut_event)
  );

  xpic_llr_out u_llr_out (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .half_busy     (half_busy),
    .half_done     (half_done),
    .half_words    (half_words),
    .half_length   (half_length),
    .read_request  (read_request),
    .read_half     (read_half),
    .read_word     (read_word),
    .read_data     (read_data),
    .release_valid (release_valid),
    .release_half  (release_half),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready)
  );

endmodule
