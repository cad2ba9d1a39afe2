diff --git a/model/xpic_model_pkg.sv b/model/xpic_model_pkg.sv
index 51b57ed..07fc606 100644
--- a/model/xpic_model_pkg.sv
+++ b/model/xpic_model_pkg.sv
@@ -31,14 +31,18 @@ package xpic_model_pkg;
   localparam int ADDRESS_CUT         = 8'h0C;
   localparam int ADDRESS_NCO_H       = 8'h0D;
   localparam int ADDRESS_NCO_V       = 8'h0E;
+  localparam int ADDRESS_START_GAIN_H = 8'h20;
+  localparam int ADDRESS_START_GAIN_V = 8'h21;
   localparam int ADDRESS_COEF        = 8'h80;
 
-  localparam bit [31:0] ID_VALUE         = 32'h5850_0100;
+  localparam bit [31:0] ID_VALUE         = 32'h5850_1100;
   localparam bit [31:0] RESET_CTRL       = 32'h0000_0003;
   localparam bit [31:0] RESET_MODULATION = 32'h0000_0000;
   localparam bit [31:0] RESET_CW_LENGTH  = 32'h0000_0400;
   localparam bit [31:0] RESET_LMS_STEP   = 32'h0000_000A;
   localparam bit [31:0] RESET_PLL_GAIN   = 32'h0000_0C03;
+  localparam bit [31:0] RESET_START_GAIN = 32'h0000_0800;
+  localparam bit [31:0] MASK_START_GAIN  = 32'h0000_1FFF;
 
   localparam bit [31:0] STATUS_ALIGNED       = 32'h01;
   localparam bit [31:0] STATUS_FLAG_MISMATCH = 32'h02;
@@ -101,6 +105,22 @@ package xpic_model_pkg;
     return (value < 0) ? -value : value;
   endfunction
 
+  // Rounding of the integral step to nearest, ties up: the bit below its
+  // LSB, added to the stored frequency after the phase update unless that
+  // frequency is at its maximum
+  function automatic int integral_round(longint loop_input, int shift, int frequency);
+    if (shift == 0 || frequency == 32'h007F_FFFF) return 0;
+    return int'((loop_input >>> (shift - 1)) & 1);
+  endfunction
+
+  // START_GAIN word for an input level relative to the level that needs
+  // no gain, rounded to the 2.11 field and saturated
+  function automatic bit [31:0] start_gain_word(real level);
+    int value;
+    value = $rtoi(2048.0 / level + 0.5);
+    return (value > 32'h1FFF) ? MASK_START_GAIN : 32'(value);
+  endfunction
+
   // ==========================================================================
   // Expected codeword
   // ==========================================================================
@@ -125,6 +145,8 @@ package xpic_model_pkg;
     bit [31:0] pll_gain;
     bit [31:0] ref_tap;
     bit [31:0] deskew;
+    bit [31:0] start_gain[2];
+    bit [12:0] start_gain_taken[2];
 
     // Status and counters
     bit        aligned;
@@ -250,6 +272,8 @@ package xpic_model_pkg;
       pll_gain   = RESET_PLL_GAIN;
       ref_tap    = (copol_taps - 1) / 2;
       deskew     = 0;
+      start_gain = '{RESET_START_GAIN, RESET_START_GAIN};
+      start_gain_taken = '{RESET_START_GAIN[12:0], RESET_START_GAIN[12:0]};
 
       sticky_mismatch    = 0;
       sticky_overrun     = 0;
@@ -278,6 +302,7 @@ package xpic_model_pkg;
     // completed and restarts the search
     function void flush(bit restart);
       close_codeword();
+      start_gain_taken = '{start_gain[0][12:0], start_gain[1][12:0]};
       start_epoch(restart);
     endfunction
 
@@ -314,7 +339,7 @@ package xpic_model_pkg;
             weight_i[branch][tap] = restart ? 0 : coefficient_i[newest_slot][branch][tap];
             weight_q[branch][tap] = restart ? 0 : coefficient_q[newest_slot][branch][tap];
           end
-          if (restart) weight_i[branch][reference] = 1 << 21;
+          if (restart) weight_i[branch][reference] = int'(start_gain_taken[branch]) << 10;
           phase[branch]     = restart ? 0 : nco_phase[newest_nco][branch];
           frequency[branch] = restart ? 0 : nco_frequency[newest_nco][branch];
         end
@@ -351,6 +376,8 @@ package xpic_model_pkg;
         ADDRESS_LMS_STEP:   lms_step   = data & 32'hF;
         ADDRESS_PLL_GAIN:   pll_gain   = data & 32'h1F1F;
         ADDRESS_REF_TAP:    ref_tap    = data & 32'hF;
+        ADDRESS_START_GAIN_H: start_gain[0] = data & MASK_START_GAIN;
+        ADDRESS_START_GAIN_V: start_gain[1] = data & MASK_START_GAIN;
         ADDRESS_DESKEW: begin
           deskew = data & 32'h1FF;
           flush(data[16]);
@@ -400,6 +427,8 @@ package xpic_model_pkg;
         ADDRESS_LMS_STEP:   return lms_step;
         ADDRESS_PLL_GAIN:   return pll_gain;
         ADDRESS_REF_TAP:    return ref_tap;
+        ADDRESS_START_GAIN_H: return start_gain[0];
+        ADDRESS_START_GAIN_V: return start_gain[1];
         ADDRESS_DESKEW:     return deskew;
         ADDRESS_STATUS:     return status_word();
         ADDRESS_MISMATCH:   return count_word(mismatch_count);
@@ -738,6 +767,7 @@ package xpic_model_pkg;
           detector  = z_q[branch] * decision_i - z_i[branch] * decision_q;
           frequency = int'(saturate(longint'(frequency) + (detector >>> settings.integral_shift), 24));
           phase     = int'((longint'(phase) + frequency + (detector >>> settings.proportional_shift)) & 64'hFF_FFFF);
+          frequency = frequency + integral_round(detector, settings.integral_shift, frequency);
         end
         nco_phase[output_index % 2][branch]     = phase;
         nco_frequency[output_index % 2][branch] = frequency;
diff --git a/rtl/xpic.sv b/rtl/xpic.sv
index 5ce5e97..604a45d 100644
--- a/rtl/xpic.sv
+++ b/rtl/xpic.sv
@@ -120,6 +120,8 @@ module xpic #(
   logic [4:0]  live_kp;
   logic [4:0]  live_ki;
   logic [3:0]  ref_tap_live;
+  logic [12:0] start_gain_h_live;
+  logic [12:0] start_gain_v_live;
   logic [8:0]  deskew_offset;
   logic        deskew_write;
   logic        deskew_restart;
@@ -180,6 +182,8 @@ module xpic #(
     .deskew_offset     (deskew_offset),
     .deskew_write      (deskew_write),
     .deskew_restart    (deskew_restart),
+    .start_gain_h_live (start_gain_h_live),
+    .start_gain_v_live (start_gain_v_live),
     .aligned           (aligned),
     .mismatch_event    (mismatch_event),
     .overrun_event     (overrun_event),
@@ -210,6 +214,8 @@ module xpic #(
   logic [4:0]  cfg_kp;
   logic [4:0]  cfg_ki;
   logic [3:0]  ref_tap;
+  logic [12:0] start_gain_h;
+  logic [12:0] start_gain_v;
   logic        flush;
   logic        restart;
 
@@ -238,6 +244,8 @@ module xpic #(
     .deskew_offset     (deskew_offset),
     .deskew_write      (deskew_write),
     .deskew_restart    (deskew_restart),
+    .start_gain_h_live (start_gain_h_live),
+    .start_gain_v_live (start_gain_v_live),
     .pair_issue        (pair_issue),
     .pair_h_i          (pair_h_i),
     .pair_h_q          (pair_h_q),
@@ -254,6 +262,8 @@ module xpic #(
     .ref_tap           (ref_tap),
     .flush             (flush),
     .restart           (restart),
+    .start_gain_h      (start_gain_h),
+    .start_gain_v      (start_gain_v),
     .mismatch_event    (mismatch_event),
     .overrun_event     (overrun_event),
     .search_miss_event (search_miss_event),
@@ -442,6 +452,7 @@ module xpic #(
     .flush            (flush),
     .restart          (restart),
     .ref_tap          (ref_tap),
+    .start_gain       (start_gain_h),
     .copolar_i        (update_copolar_h_i),
     .copolar_q        (update_copolar_h_q),
     .cross_i          (update_cross_v_i),
@@ -466,6 +477,7 @@ module xpic #(
     .flush            (flush),
     .restart          (restart),
     .ref_tap          (ref_tap),
+    .start_gain       (start_gain_v),
     .copolar_i        (update_copolar_v_i),
     .copolar_q        (update_copolar_v_q),
     .cross_i          (update_cross_h_i),
diff --git a/rtl/xpic_deskew.sv b/rtl/xpic_deskew.sv
index 8089189..60fd1d7 100644
--- a/rtl/xpic_deskew.sv
+++ b/rtl/xpic_deskew.sv
@@ -29,6 +29,8 @@ module xpic_deskew #(
   input  logic [8:0]  deskew_offset,
   input  logic        deskew_write,
   input  logic        deskew_restart,
+  input  logic [12:0] start_gain_h_live,
+  input  logic [12:0] start_gain_v_live,
 
   output logic        pair_issue,
   output logic [9:0]  pair_h_i,
@@ -46,6 +48,8 @@ module xpic_deskew #(
   output logic [3:0]  ref_tap,
   output logic        flush,
   output logic        restart,
+  output logic [12:0] start_gain_h,
+  output logic [12:0] start_gain_v,
 
   output logic        mismatch_event,
   output logic        overrun_event,
@@ -150,6 +154,8 @@ module xpic_deskew #(
       window_high <= 9'd1;
       ref_tap     <= REF_TAP_RESET;
       restart     <= 1'b0;
+      start_gain_h <= 13'h0800;
+      start_gain_v <= 13'h0800;
     end else begin
       late        <= !offset_clamped[8];
       distance    <= distance_next;
@@ -157,6 +163,8 @@ module xpic_deskew #(
       window_high <= {1'b0, distance_next} + 9'd1;
       ref_tap     <= ref_tap_clamped;
       restart     <= restart_request;
+      start_gain_h <= start_gain_h_live;
+      start_gain_v <= start_gain_v_live;
     end
   end
 
diff --git a/rtl/xpic_lms.sv b/rtl/xpic_lms.sv
index 3e333c4..19b13fa 100644
--- a/rtl/xpic_lms.sv
+++ b/rtl/xpic_lms.sv
@@ -13,6 +13,7 @@ module xpic_lms #(
   input  logic                     flush,
   input  logic                     restart,
   input  logic [3:0]               ref_tap,
+  input  logic [12:0]              start_gain,
 
   input  logic [10*COPOL_TAPS-1:0] copolar_i,
   input  logic [10*COPOL_TAPS-1:0] copolar_q,
@@ -161,6 +162,10 @@ module xpic_lms #(
   logic signed [23:0]        updated_i    [FOLD_TAPS];
   logic signed [23:0]        updated_q    [FOLD_TAPS];
 
+  // Unsigned 2.11 start gain on the coefficients' 2.21 scale
+  logic signed [23:0] restart_value;
+
+  assign restart_value  = {1'b0, start_gain, 10'd0};
   assign reinitialize   = flush & restart;
   assign group_write[0] = pair_issue & delta_write;
   assign group_write[1] = step1 & delta_write;
@@ -176,7 +181,7 @@ module xpic_lms #(
       next_group_q[m] = '0;
       if (reinitialize) begin
         if (m < COPOL_TAPS && ref_tap == 4'(m)) begin
-          next_group_i[m] = UNITY;
+          next_group_i[m] = restart_value;
         end
       end else if (pair_issue) begin
         if (FOLD_TAPS + m < ALL_TAPS) begin
@@ -248,7 +253,7 @@ module xpic_lms #(
             stored_i <= (SLOT == RESET_TAP) ? UNITY : 24'd0;
             stored_q <= '0;
           end else if (reinitialize) begin
-            stored_i <= (SLOT < COPOL_TAPS && ref_tap == 4'(SLOT)) ? UNITY : 24'd0;
+            stored_i <= (SLOT < COPOL_TAPS && ref_tap == 4'(SLOT)) ? restart_value : 24'd0;
             stored_q <= '0;
           end else begin
             stored_i <= updated_i[m];
diff --git a/rtl/xpic_phase_loop.sv b/rtl/xpic_phase_loop.sv
index 554a10d..58b11fd 100644
--- a/rtl/xpic_phase_loop.sv
+++ b/rtl/xpic_phase_loop.sv
@@ -352,6 +352,8 @@ module xpic_phase_loop (
   logic [23:0]        filter_phase_low;
   logic               filter_high;
   logic               filter_low;
+  logic signed [31:0] integral_source;
+  logic               filter_round;
 
   assign integral_step     = 25'(detect_pd) >>> detect_ki;
   assign proportional_step = 24'(detect_pd) >>> detect_kp;
@@ -382,6 +384,15 @@ module xpic_phase_loop (
     filter_low         <= frequency_low;
   end
 
+  // The bit below the integral step's LSB rounds the step to nearest, ties
+  // up. It is added to the frequency at the commit, saturating, so that the
+  // integrator carries no floor bias and the phase adders keep their paths.
+  assign integral_source = 32'(signed'(detect_pd));
+
+  always_ff @(posedge step2_clk) begin
+    filter_round <= (detect_ki != 5'd0) && integral_source[detect_ki - 5'd1];
+  end
+
   always_ff @(posedge step2_clk or negedge rst_n) begin
     if (!rst_n) begin
       filter_commit <= 1'b0;
@@ -453,7 +464,7 @@ module xpic_phase_loop (
       sine      <= '0;
       cosine    <= 10'sd511;
     end else begin
-      frequency <= filter_frequency;
+      frequency <= (filter_round && (filter_frequency != 24'h7F_FFFF)) ? filter_frequency + 24'd1 : filter_frequency;
       phase     <= next_phase;
       sine      <= next_sine;
       cosine    <= next_cosine;
diff --git a/rtl/xpic_regs.sv b/rtl/xpic_regs.sv
index c6849e1..13cf347 100644
--- a/rtl/xpic_regs.sv
+++ b/rtl/xpic_regs.sv
@@ -27,6 +27,8 @@ module xpic_regs #(
   output logic [8:0]  deskew_offset,
   output logic        deskew_write,
   output logic        deskew_restart,
+  output logic [12:0] start_gain_h_live,
+  output logic [12:0] start_gain_v_live,
 
   input  logic        aligned,
   input  logic        mismatch_event,
@@ -41,7 +43,7 @@ module xpic_regs #(
   input  logic [31:0] nco_v
 );
 
-  localparam logic [7:0]  REVISION      = 8'h01;
+  localparam logic [7:0]  REVISION      = 8'h11;
   localparam logic [31:0] ID_VALUE      = {16'h5850, REVISION, 8'(COPOL_TAPS)};
   localparam logic [3:0]  REF_TAP_RESET = 4'((COPOL_TAPS - 1) / 2);
 
@@ -60,6 +62,8 @@ module xpic_regs #(
   localparam logic [7:0] ADDR_CUT       = 8'h0C;
   localparam logic [7:0] ADDR_NCO_H     = 8'h0D;
   localparam logic [7:0] ADDR_NCO_V     = 8'h0E;
+  localparam logic [7:0] ADDR_GAIN_H    = 8'h20;
+  localparam logic [7:0] ADDR_GAIN_V    = 8'h21;
 
   // ==========================================================================
   // Access sequence
@@ -272,6 +276,50 @@ module xpic_regs #(
 
   assign deskew_restart = access_restart;
 
+
+  // ==========================================================================
+  // Start gains
+  // ==========================================================================
+
+  localparam logic [12:0] GAIN_RESET = 13'h0800;
+
+  logic       write_gain_h;
+  logic       write_gain_v;
+  logic [1:0] gain_clk;
+
+  assign write_gain_h = write_strobe && (access_addr == ADDR_GAIN_H);
+  assign write_gain_v = write_strobe && (access_addr == ADDR_GAIN_V);
+
+  xpic_clock_gate u_gate_gain_h (
+    .clk         (clk),
+    .enable      (write_gain_h || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (gain_clk[0])
+  );
+
+  xpic_clock_gate u_gate_gain_v (
+    .clk         (clk),
+    .enable      (write_gain_v || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (gain_clk[1])
+  );
+
+  always_ff @(posedge gain_clk[0] or negedge rst_n) begin
+    if (!rst_n) begin
+      start_gain_h_live <= GAIN_RESET;
+    end else begin
+      start_gain_h_live <= access_wdata[12:0];
+    end
+  end
+
+  always_ff @(posedge gain_clk[1] or negedge rst_n) begin
+    if (!rst_n) begin
+      start_gain_v_live <= GAIN_RESET;
+    end else begin
+      start_gain_v_live <= access_wdata[12:0];
+    end
+  end
+
   // ==========================================================================
   // Status and counters
   // ==========================================================================
@@ -349,6 +397,8 @@ module xpic_regs #(
         ADDR_CUT:       read_value = {16'd0, count[3]};
         ADDR_NCO_H:     read_value = nco_h;
         ADDR_NCO_V:     read_value = nco_v;
+        ADDR_GAIN_H:    read_value = {19'd0, start_gain_h_live};
+        ADDR_GAIN_V:    read_value = {19'd0, start_gain_v_live};
         default:        read_value = 32'd0;
       endcase
     end
diff --git a/tb/xpic_eco1_tests.svh b/tb/xpic_eco1_tests.svh
new file mode 100644
index 0000000..dac025d
--- /dev/null
+++ b/tb/xpic_eco1_tests.svh
@@ -0,0 +1,729 @@
+// ============================================================================
+// xpic_eco1_tests.svh  Start gain registers and input level runs
+// ============================================================================
+
+  // ==========================================================================
+  // ECO 1 register map
+  // ==========================================================================
+
+  localparam bit [31:0] ECO_ID           = 32'h5850_1100 | COPOL_TAPS;
+  localparam bit [31:0] START_GAIN_RESET = 32'h0000_0800;
+  localparam bit [31:0] START_GAIN_FIELD = 32'h0000_1FFF;
+  localparam real       DEGREE           = 3.14159265358979 / 180.0;
+  localparam int        TURN_SYMBOLS[5]  = '{4000, 4000, 4000, 4000, 8000};
+
+  // A read compared with the stated value and with the model
+  task automatic expect_register(int address, bit [31:0] expected);
+    bit [31:0] value;
+    bit        completed;
+    longint    request_cycle;
+    longint    acknowledge_cycle;
+    register_access(0, address, random_word(), 0, value, completed, request_cycle, acknowledge_cycle);
+    if (!completed) fail($sformatf("read of %02h abandoned", address));
+    if (value != expected) fail($sformatf("read of %02h gave %08h, expected %08h", address, value, expected));
+    judge_read(address, value, request_cycle, acknowledge_cycle);
+  endtask
+
+  // Revision, reset values, field width and the neighbouring addresses
+  task automatic eco_register_map_checks();
+    bit [31:0] plan[5] = '{32'hFFFF_FFFF, 32'hFFFF_E000, 32'h0000_1234, 32'h8000_0A5F, 32'h0000_0001};
+    int        neighbours[4] = '{8'h1F, 8'h22, 8'h2F, 8'h3F};
+    expect_register(ADDRESS_ID, ECO_ID);
+    for (int branch = 0; branch < 2; branch++) expect_register(LEVEL_GAIN_ADDRESS[branch], START_GAIN_RESET);
+
+    foreach (plan[index]) begin
+      write_register(LEVEL_GAIN_ADDRESS[0], plan[index]);
+      write_register(LEVEL_GAIN_ADDRESS[1], ~plan[index]);
+      expect_register(LEVEL_GAIN_ADDRESS[0], plan[index] & START_GAIN_FIELD);
+      expect_register(LEVEL_GAIN_ADDRESS[1], ~plan[index] & START_GAIN_FIELD);
+    end
+
+    foreach (neighbours[index]) write_register(neighbours[index], 32'hFFFF_FFFF);
+    foreach (neighbours[index]) expect_register(neighbours[index], 0);
+    for (int branch = 0; branch < 2; branch++) write_register(LEVEL_GAIN_ADDRESS[branch], START_GAIN_RESET);
+  endtask
+
+  // ==========================================================================
+  // Channel levels and restarts
+  // ==========================================================================
+
+  function automatic string modulation_name(int modulation);
+    if (modulation == 0) return "QPSK";
+    return $sformatf("%0d-QAM", 1 << (2 * modulation + 2));
+  endfunction
+
+  // The bench's own channel, put back at the end of every run so that a
+  // list goes on from it
+  function automatic void level_defaults();
+    channel_gain   = LEVEL_REFERENCE;
+    channel_level  = '{1.0, 1.0};
+    channel_phase  = '{0.02, -0.015};
+    channel_drift  = '{2.0e-6, -1.5e-6};
+    leak_magnitude = 0.015;
+    leak_angle     = 0.7;
+    noise_fraction = 0.08;
+  endfunction
+
+  // Both branches restart from their own start gains at the next frame,
+  // with the transmitted constellation turned by the given phase. A cold
+  // start sends the target modulation at once, a ladder start QPSK first.
+  task automatic level_restart(int modulation, real level_h, real level_v, bit [31:0] gain_h,
+                               bit [31:0] gain_v, real degrees, bit ladder = 1);
+    stop_traffic();
+    channel_gain  = LEVEL_REFERENCE;
+    channel_level = '{level_h, level_v};
+    channel_phase = '{degrees * DEGREE, degrees * DEGREE};
+    write_register(LEVEL_GAIN_ADDRESS[0], gain_h);
+    write_register(LEVEL_GAIN_ADDRESS[1], gain_v);
+    write_register(ADDRESS_MODULATION, ladder ? 0 : modulation);
+    planned_modulation = ladder ? 0 : modulation;
+    program_deskew(0, 1);
+    start_traffic();
+    if (ladder) level_ladder(modulation);
+    else run_symbols(1000);
+  endtask
+
+  // Decisions that differ from the sent symbols over the next symbols
+  task automatic count_wrong(int symbols, output int errors, output int decisions);
+    errors    = model.channel_errors;
+    decisions = model.channel_symbols;
+    run_symbols(symbols);
+    errors    = model.channel_errors - errors;
+    decisions = model.channel_symbols - decisions;
+  endtask
+
+  // Settings that an earlier run of a list may have left behind
+  task automatic level_setup(int modulation);
+    level_defaults();
+    set_lag(0);
+    radio_phase    = '{0, 2};
+    radio_jitter   = '{0, 0};
+    source_rate    = 100;
+    frame_spread   = 0;
+    ready_mode     = READY_ALWAYS;
+    drop_uncertain = 0;
+    frame_length   = LEVEL_FRAME;
+    configure(modulation, 64, 3);
+  endtask
+
+  task automatic level_finish(string name, int missed);
+    finish_traffic();
+    final_checks();
+    for (int branch = 0; branch < 2; branch++) read_check(LEVEL_GAIN_ADDRESS[branch]);
+    level_defaults();
+    if (missed != 0) fail($sformatf("%s: %0d cases decided symbols differently from the sent ones", name, missed));
+  endtask
+
+  // ==========================================================================
+  // Run level_phase, levels 0.5 and 0.73 with turned constellations
+  // ==========================================================================
+
+  // Turn of the constellation that branch applies after the channel, from
+  // the reference tap's angle and the NCO phase, read with the pipeline held
+  task automatic applied_turn(int branch, output real degrees);
+    bit [31:0] nco;
+    bit [31:0] weight;
+    real       angle;
+    read_value(branch ? ADDRESS_NCO_V : ADDRESS_NCO_H, nco);
+    read_value(ADDRESS_COEF | (branch << 5) | model.reference, weight);
+    angle   = $atan2(real'($signed(weight[15:0])), real'($signed(weight[31:16])))
+            - 2.0 * 3.14159265358979 * real'(nco[15:0]) / 65536.0 + channel_phase[branch];
+    degrees = angle / DEGREE;
+    while (degrees > 180.0) degrees -= 360.0;
+    while (degrees <= -180.0) degrees += 360.0;
+  endtask
+
+  // At 45 degrees the constellation lies midway between two quarter turns,
+  // and a lock at either is the outcome that the specification states, so
+  // a branch may also settle a whole quarter turn off
+  task automatic test_level_phase();
+    real levels[2] = '{0.5, 0.73};
+    real phases[3] = '{0.0, 20.0, 45.0};
+    int  missed;
+    int  quarter_locks;
+    level_setup(0);
+    missed        = 0;
+    quarter_locks = 0;
+    for (int modulation = 0; modulation <= 4; modulation++) begin
+      foreach (levels[row]) begin
+        foreach (phases[column]) begin
+          int  errors;
+          int  decisions;
+          int  turned;
+          real turn[2];
+          level_restart(modulation, levels[row], levels[row], level_gain(levels[row]), level_gain(levels[row]),
+                        phases[column]);
+          count_wrong(600, errors, decisions);
+          stop_traffic();
+          turned = 0;
+          for (int branch = 0; branch < 2; branch++) begin
+            applied_turn(branch, turn[branch]);
+            if (turn[branch] > 45.0 || turn[branch] < -45.0) turned++;
+          end
+          $display("level_phase: %s at level %0.2f, phase %0.0f degrees: %0d of %0d decisions wrong, turns %0.1f and %0.1f degrees",
+                   modulation_name(modulation), levels[row], phases[column], errors, decisions, turn[0], turn[1]);
+          if (turned > 0 && phases[column] == 45.0) begin
+            int settled;
+            settled = 0;
+            for (int branch = 0; branch < 2; branch++) begin
+              real off;
+              off = turn[branch] - 90.0 * $floor(turn[branch] / 90.0 + 0.5);
+              if (off <= 10.0 && off >= -10.0) settled++;
+            end
+            if (settled == 2) quarter_locks++;
+            else missed++;
+          end else if (errors != 0) begin
+            missed++;
+          end
+        end
+      end
+    end
+    $display("level_phase: %0d starts at 45 degrees locked a quarter turn off", quarter_locks);
+    level_finish("level_phase", missed);
+  endtask
+
+  // ==========================================================================
+  // Run level_turn, constellation turned to 45 degrees after acquisition
+  // ==========================================================================
+
+  // The carrier turns at a rate that the phase loop tracks, so the input
+  // reaches the square's diagonal at 0.73, the highest level that must not
+  // clip. 1024-QAM turns at half the rate of the others.
+  task automatic test_level_turn();
+    real levels[1] = '{0.73};
+    int  missed;
+    level_setup(0);
+    missed = 0;
+    for (int modulation = 0; modulation <= 4; modulation++) begin
+      foreach (levels[row]) begin
+        int  errors;
+        int  decisions;
+        real reached;
+        level_restart(modulation, levels[row], levels[row], level_gain(levels[row]), level_gain(levels[row]), 0.0);
+        errors    = model.channel_errors;
+        decisions = model.channel_symbols;
+        channel_drift = '{45.0 * DEGREE / TURN_SYMBOLS[modulation], 45.0 * DEGREE / TURN_SYMBOLS[modulation]};
+        run_symbols(TURN_SYMBOLS[modulation]);
+        channel_drift = '{0.0, 0.0};
+        reached = channel_phase[0] / DEGREE;
+        run_symbols(600);
+        errors    = model.channel_errors - errors;
+        decisions = model.channel_symbols - decisions;
+        $display("level_turn: %s at level %0.2f, turned to %0.1f degrees: %0d of %0d decisions wrong",
+                 modulation_name(modulation), levels[row], reached, errors, decisions);
+        if (errors != 0) missed++;
+      end
+    end
+    level_finish("level_turn", missed);
+  endtask
+
+  // ==========================================================================
+  // Run level_split, H and V at different levels with their own gains
+  // ==========================================================================
+
+  task automatic test_level_split();
+    real pairs[3][2] = '{'{0.5, 0.73}, '{0.73, 0.5}, '{0.5, 0.8}};
+    int  missed;
+    level_setup(0);
+    missed = 0;
+    for (int modulation = 0; modulation <= 4; modulation++) begin
+      foreach (pairs[row]) begin
+        int errors;
+        int decisions;
+        level_restart(modulation, pairs[row][0], pairs[row][1], level_gain(pairs[row][0]), level_gain(pairs[row][1]),
+                      0.0);
+        count_wrong(600, errors, decisions);
+        $display("level_split: %s with H at level %0.2f and V at %0.2f: %0d of %0d decisions wrong",
+                 modulation_name(modulation), pairs[row][0], pairs[row][1], errors, decisions);
+        if (errors != 0) missed++;
+      end
+    end
+    level_finish("level_split", missed);
+  endtask
+
+  // ==========================================================================
+  // Run drift_hold, long runs at level 0.5 over several seeds
+  // ==========================================================================
+
+  // Each case is long enough for release 1.0's NCO drift to carry the
+  // constellation well past the 1.85 degree corner margin of 1024-QAM
+  task automatic test_drift_hold();
+    int modulations[2] = '{4, 3};
+    int windows[2]     = '{5000, 2500};
+    int seeds[3]       = '{21, 22, 23};
+    int missed;
+    level_setup(4);
+    missed = 0;
+    foreach (modulations[row]) begin
+      foreach (seeds[column]) begin
+        int errors;
+        int decisions;
+        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seeds[column]) * 64'h2545_F491_4F6C_DD1D);
+        void'(random_word());
+        level_restart(modulations[row], 0.5, 0.5, level_gain(0.5), level_gain(0.5), 0.0);
+        count_wrong(windows[row], errors, decisions);
+        $display("drift_hold: %s at level 0.50, seed %0d: %0d of %0d decisions wrong",
+                 modulation_name(modulations[row]), seeds[column], errors, decisions);
+        if (errors != 0) missed++;
+      end
+    end
+    level_finish("drift_hold", missed);
+  endtask
+
+  // ==========================================================================
+  // Run gain_writes, start gain writes, flushes and resets
+  // ==========================================================================
+
+  // Every coefficient read with the pipeline held: the reference tap of each
+  // branch at its start gain and every other tap at zero
+  task automatic expect_restart(bit [31:0] gain_h, bit [31:0] gain_v, int reference);
+    bit [31:0] gain[2];
+    gain = '{gain_h, gain_v};
+    for (int branch = 0; branch < 2; branch++) begin
+      for (int tap = 0; tap < COPOL_TAPS; tap++)
+        expect_register(ADDRESS_COEF | (branch << 5) | tap, (tap == reference) ? {gain[branch][13:0], 18'd0} : 0);
+      for (int tap = 0; tap < CROSS_TAPS; tap++) expect_register(ADDRESS_COEF | (branch << 5) | 8'h10 | tap, 0);
+    end
+  endtask
+
+  // A DESKEW write with RESTART while the radios run. The late radio pauses
+  // first so that no pair is issued around the write, as in the radio run.
+  task automatic live_restart();
+    int waited;
+    waited = 0;
+    while (!frame_starts_clear(60)) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 20000) fail("testbench: no room between frame starts for a DESKEW write");
+    end
+    radio_enable[VERTICAL] = 0;
+    wait_cycles(30);
+    program_deskew(0, 1);
+    wait_cycles(10);
+    radio_pointer[VERTICAL] = radio_pointer[HORIZONTAL];
+    radio_enable[VERTICAL]  = 1;
+  endtask
+
+  // Register port reset in each cycle of a DESKEW write with RESTART. The
+  // write takes effect whole or not at all, which its offset shows, and the
+  // start gains keep their values.
+  task automatic flush_reg_reset_sweep();
+    int steps;
+    int taken;
+    steps = 16;
+    taken = 0;
+    for (int step = 0; step < steps; step++) begin
+      bit [31:0] gain;
+      bit [31:0] data;
+      bit [31:0] value;
+      bit [31:0] offset;
+      bit        completed;
+      longint    request_cycle;
+      longint    acknowledge_cycle;
+      gain = 32'h0900 + 32'h0040 * step;
+      data = 32'h1_0000 | (step + 1);
+      write_register(LEVEL_GAIN_ADDRESS[0], gain);
+      write_register(LEVEL_GAIN_ADDRESS[1], gain + 32'h0400);
+      fork
+        register_access(1, ADDRESS_DESKEW, data, 0, value, completed, request_cycle, acknowledge_cycle);
+        begin
+          @(request_raised);
+          repeat (step) @(posedge reg_clk);
+          #(7.0);
+          pulse_reg_reset();
+        end
+      join
+      read_value(ADDRESS_DESKEW, offset);
+      if (completed && offset != data[8:0])
+        fail($sformatf("DESKEW write acknowledged before a register port reset at cycle %0d was lost", step));
+      if (offset == data[8:0]) begin
+        model.write_register(ADDRESS_DESKEW, data);
+        taken++;
+      end
+      expect_register(LEVEL_GAIN_ADDRESS[0], gain);
+      expect_register(LEVEL_GAIN_ADDRESS[1], gain + 32'h0400);
+      if (offset == data[8:0]) expect_restart(gain, gain + 32'h0400, int'(model.ref_tap));
+      else for (int address = 8'h80; address < 8'hC0; address++) read_check(address);
+    end
+    $display("gain_writes: register port reset sweep, %0d of %0d flushes taken", taken, steps);
+    if (taken == 0 || taken == steps) fail("testbench: the register port reset sweep missed one outcome");
+  endtask
+
+  // Core reset in each cycle of a DESKEW write with RESTART. The start gains
+  // and their copies return to 1.0. A write acknowledged after the release
+  // flushes with those, and one acknowledged before it is undone by the
+  // reset, so the reference tap restarts at 1.0 either way.
+  task automatic flush_core_reset_sweep();
+    int steps;
+    int after;
+    steps = 34;
+    after = 0;
+    for (int step = 0; step < steps; step++) begin
+      bit [31:0] data;
+      bit [31:0] value;
+      bit        completed;
+      longint    request_cycle;
+      longint    acknowledge_cycle;
+      data = 32'h1_0000 | (step + 1);
+      write_register(LEVEL_GAIN_ADDRESS[0], 32'h0A00 + step);
+      write_register(LEVEL_GAIN_ADDRESS[1], 32'h0C00 + step);
+      fork
+        register_access(1, ADDRESS_DESKEW, data, 0, value, completed, request_cycle, acknowledge_cycle);
+        begin
+          @(request_raised);
+          repeat (step) @(posedge core_clk);
+          #(3.7);
+          pulse_core_reset();
+        end
+      join
+      if (!completed) fail("DESKEW write abandoned by a core reset");
+      if (acknowledge_time >= core_release_time) begin
+        model.write_register(ADDRESS_DESKEW, data);
+        after++;
+      end
+      expect_register(ADDRESS_DESKEW, (acknowledge_time >= core_release_time) ? data[8:0] : 0);
+      expect_register(LEVEL_GAIN_ADDRESS[0], START_GAIN_RESET);
+      expect_register(LEVEL_GAIN_ADDRESS[1], START_GAIN_RESET);
+      expect_restart(START_GAIN_RESET, START_GAIN_RESET, (COPOL_TAPS - 1) / 2);
+    end
+    $display("gain_writes: core reset sweep, %0d of %0d writes acknowledged after the release", after, steps);
+    if (after == 0 || after == steps) fail("testbench: the core reset sweep missed one outcome");
+  endtask
+
+  task automatic test_gain_writes();
+    level_setup(2);
+    start_traffic();
+    run_symbols(600);
+
+    // Written mid-frame, read back at once, and no coefficient moves
+    write_mid_frame(LEVEL_GAIN_ADDRESS[0], 32'h0A40);
+    expect_register(LEVEL_GAIN_ADDRESS[0], 32'h0A40);
+    write_mid_frame(LEVEL_GAIN_ADDRESS[1], 32'h0C80);
+    expect_register(LEVEL_GAIN_ADDRESS[1], 32'h0C80);
+    run_symbols(500);
+
+    // A flush without RESTART under traffic moves no coefficient either
+    live_deskew_write(0, 1);
+    run_symbols(500);
+    stop_traffic();
+    for (int address = 8'h80; address < 8'hC0; address++) read_check(address);
+
+    // With RESTART the reference taps restart at the start gains
+    program_deskew(0, 1);
+    expect_restart(32'h0A40, 32'h0C80, int'(model.ref_tap));
+
+    // REF_TAP and new start gains taken in the same flush
+    write_register(ADDRESS_REF_TAP, 1);
+    write_register(LEVEL_GAIN_ADDRESS[0], 32'h0600);
+    write_register(LEVEL_GAIN_ADDRESS[1], 32'h1FFF);
+    program_deskew(0, 1);
+    expect_restart(32'h0600, 32'h1FFF, 1);
+    write_register(ADDRESS_REF_TAP, COPOL_TAPS - 2);
+    write_register(LEVEL_GAIN_ADDRESS[1], 32'h0000);
+    program_deskew(0, 1);
+    expect_restart(32'h0600, 32'h0000, COPOL_TAPS - 2);
+
+    // Written mid-frame and taken by a restart under traffic
+    write_register(ADDRESS_REF_TAP, (COPOL_TAPS - 1) / 2);
+    write_register(LEVEL_GAIN_ADDRESS[1], 32'h0800);
+    program_deskew(0, 1);
+    start_traffic();
+    run_symbols(600);
+    write_mid_frame(LEVEL_GAIN_ADDRESS[0], 32'h0880);
+    write_mid_frame(LEVEL_GAIN_ADDRESS[1], 32'h0780);
+    live_restart();
+    run_symbols(800);
+
+    // Each reset alone during a flush, pipeline held. A first flush cuts the
+    // open codeword, because the model learns of each sweep's flush only
+    // once the write has shown its outcome.
+    stop_traffic();
+    program_deskew(0, 0);
+    flush_reg_reset_sweep();
+    flush_core_reset_sweep();
+
+    // Traffic after the resets
+    level_setup(3);
+    program_deskew(0, 1);
+    start_traffic();
+    run_symbols(800);
+    level_finish("gain_writes", 0);
+  endtask
+
+  // ==========================================================================
+  // Run gain_edges, start gains at the edges of the capture range
+  // ==========================================================================
+
+  // Capture range of g in dB against 1 / level at levels 0.5 and 0.73, QPSK
+  // to 1024-QAM, as the specification states it (section 11.3). Ranges that
+  // reach beyond 2 dB are taken at 2 dB.
+  localparam real COLD_LOW[2][5]  = '{'{-2.0, -1.05, -0.50, -0.35, -0.05},
+                                      '{-2.0, -2.0, -1.15, -0.40, -0.05}};
+  localparam real COLD_HIGH[2][5] = '{'{2.0, 2.0, 2.0, 1.45, 0.15},
+                                      '{2.0, 2.0, 2.0, 2.0, 0.80}};
+  localparam real LADDER_LOW      = -1.55;
+  localparam real LADDER_HIGH     = 2.0;
+  localparam real GAIN_OUTSIDE    = -0.10;
+
+  // A start at the high edge settles slowly at 256- and 1024-QAM, and the
+  // specification counts a start that acquires within 20,000 symbols
+  localparam int  COLD_SYMBOLS[5] = '{1000, 1000, 2000, 16000, 10000};
+
+  // Two frames of 2,048 symbols at each step of the ladder, as rule I10 of
+  // the integration notes asks
+  localparam int  EDGE_FRAME      = 2048;
+
+  task automatic cold_edge(int modulation, real level, real error_h, real error_v, inout int missed);
+    int errors;
+    int decisions;
+    level_restart(modulation, level, level, level_gain(level, error_h), level_gain(level, error_v), 0.0, 0);
+    run_symbols(COLD_SYMBOLS[modulation]);
+    count_wrong(1000, errors, decisions);
+    $display("gain_edges: cold %s start at level %0.2f, H at %0.2f dB and V at %0.2f dB: %0d of %0d decisions wrong",
+             modulation_name(modulation), level, error_h, error_v, errors, decisions);
+    if (errors != 0) missed++;
+  endtask
+
+  // Decisions are counted in the second frame of each step
+  task automatic ladder_edge(real error_h, real error_v, inout int missed);
+    level_restart(0, 0.5, 0.5, level_gain(0.5, error_h), level_gain(0.5, error_v), 0.0, 0);
+    frame_length = EDGE_FRAME;
+    for (int modulation = 0; modulation <= 4; modulation++) begin
+      int errors;
+      int decisions;
+      if (modulation > 0) begin
+        write_mid_frame(ADDRESS_MODULATION, modulation);
+        planned_modulation = modulation;
+      end
+      run_symbols(EDGE_FRAME);
+      count_wrong(EDGE_FRAME, errors, decisions);
+      $display("gain_edges: ladder start at level 0.50, H at %0.2f dB and V at %0.2f dB, %s: %0d of %0d decisions wrong",
+               error_h, error_v, modulation_name(modulation), errors, decisions);
+      if (errors != 0) missed++;
+    end
+    frame_length = LEVEL_FRAME;
+  endtask
+
+  task automatic test_gain_edges();
+    real levels[2] = '{0.5, 0.73};
+    int  missed;
+    int  errors;
+    int  decisions;
+    level_setup(0);
+    missed = 0;
+
+    // Each edge on one branch, the low edge on H and the high edge on V
+    for (int modulation = 0; modulation <= 4; modulation++)
+      foreach (levels[row]) cold_edge(modulation, levels[row], COLD_LOW[row][modulation], COLD_HIGH[row][modulation], missed);
+    ladder_edge(LADDER_LOW, LADDER_HIGH, missed);
+
+    // Just below the cold range at 1024-QAM on H alone, which must lock falsely
+    level_restart(4, 0.5, 0.5, level_gain(0.5, COLD_LOW[0][4] + GAIN_OUTSIDE), level_gain(0.5), 0.0, 0);
+    count_wrong(1000, errors, decisions);
+    $display("gain_edges: cold 1024-QAM start at level 0.50, H at %0.2f dB: %0d of %0d decisions wrong",
+             COLD_LOW[0][4] + GAIN_OUTSIDE, errors, decisions);
+    if (errors * 4 < decisions)
+      fail($sformatf("gain_edges: H at %0.2f dB decided %0d of %0d wrong, a false lock was expected",
+                     COLD_LOW[0][4] + GAIN_OUTSIDE, errors, decisions));
+    level_finish("gain_edges", missed);
+  endtask
+
+  // ==========================================================================
+  // Run selection
+  // ==========================================================================
+
+  // Simulated time allowed for one run
+  function automatic real eco_part_watchdog(string name);
+    case (name)
+      "gain_writes": return 1500000.0;
+      "gain_edges":  return 5000000.0;
+      default:       return 3000000.0;
+    endcase
+  endfunction
+
+  // Each run is a process of its own that starts on request, which keeps
+  // every compiled process small
+  int eco_request = 0;
+  bit eco_done    = 0;
+
+  initial begin
+    forever begin
+      wait (eco_request == 1);
+      test_level_range();
+      eco_done = 1;
+      wait (eco_request != 1);
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (eco_request == 2);
+      test_level_phase();
+      eco_done = 1;
+      wait (eco_request != 2);
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (eco_request == 3);
+      test_level_split();
+      eco_done = 1;
+      wait (eco_request != 3);
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (eco_request == 4);
+      test_gain_edges();
+      eco_done = 1;
+      wait (eco_request != 4);
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (eco_request == 5);
+      test_drift_hold();
+      eco_done = 1;
+      wait (eco_request != 5);
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (eco_request == 6);
+      test_gain_writes();
+      eco_done = 1;
+      wait (eco_request != 6);
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (eco_request == 7);
+      test_level_turn();
+      eco_done = 1;
+      wait (eco_request != 7);
+    end
+  end
+
+  function automatic int eco_code(string name);
+    case (name)
+      "level_range": return 1;
+      "level_phase": return 2;
+      "level_split": return 3;
+      "gain_edges":  return 4;
+      "drift_hold":  return 5;
+      "gain_writes": return 6;
+      "level_turn":  return 7;
+      default:       return 0;
+    endcase
+  endfunction
+
+  task automatic eco_single(string name, output bit known);
+    known = (eco_code(name) != 0);
+    if (!known) return;
+    eco_done    = 0;
+    eco_request = eco_code(name);
+    wait (eco_done);
+    eco_request = 0;
+  endtask
+
+  // ==========================================================================
+  // Runs in a list
+  // ==========================================================================
+
+  // A base run named in a list runs as it does alone, from a process of its
+  // own. The list goes on with both resets between runs.
+  int base_request = 0;
+  bit base_done    = 0;
+
+  function automatic int base_code(string name);
+    case (name)
+      "workload":   return 1;
+      "stalls":     return 2;
+      "modulation": return 3;
+      "deskew":     return 4;
+      "radio":      return 5;
+      "overflow":   return 6;
+      "registers":  return 7;
+      "core_reset": return 8;
+      "handshake":  return 9;
+      "overrun":    return 10;
+      default:      return 0;
+    endcase
+  endfunction
+
+  initial begin
+    forever begin
+      wait (base_request != 0);
+      case (base_request)
+        1:  test_workload();
+        2:  test_stalls();
+        3:  test_modulation();
+        4:  test_deskew();
+        5:  test_radio();
+        6:  test_overflow();
+        7:  test_registers();
+        8:  test_core_reset();
+        9:  test_handshake();
+        10: test_overrun();
+        default: ;
+      endcase
+      base_done = 1;
+      wait (base_request == 0);
+    end
+  end
+
+  // Simulated time allowed for a list, or 0 for a single base run
+  function automatic real eco_watchdog(string name);
+    real total;
+    int  start;
+    total = 0.0;
+    start = 0;
+    for (int index = 0; index <= name.len(); index++) begin
+      if (index == name.len() || name[index] == ",") begin
+        string part;
+        part = name.substr(start, index - 1);
+        if (part == name && base_code(part) != 0) return 0.0;
+        if (part == "handshake") total += 400000.0;
+        else if (base_code(part) != 0) total += 1500000.0;
+        else total += eco_part_watchdog(part);
+        start = index + 1;
+      end
+    end
+    return total;
+  endfunction
+
+  task automatic eco_run(string name, output bit known);
+    int start;
+    known = 0;
+    start = 0;
+    for (int index = 0; index <= name.len(); index++) begin
+      if (index == name.len() || name[index] == ",") begin
+        string part;
+        part = name.substr(start, index - 1);
+        if (start > 0) begin
+          stop_traffic();
+          if (!scoreboard.partial_is_prefix()) fail("words left over begin no expected codeword");
+          align_to_register_cycle();
+          pulse_both_resets();
+        end
+        $display("run %s", part);
+        if (base_code(part) != 0) begin
+          base_done    = 0;
+          base_request = base_code(part);
+          wait (base_done);
+          base_request = 0;
+          known        = 1;
+        end else begin
+          eco_single(part, known);
+        end
+        if (!known) return;
+        $display("run %s ends: %0d codewords matched, %0d dropped", part, scoreboard.matched, scoreboard.skipped);
+        start = index + 1;
+      end
+    end
+  endtask
diff --git a/tb/xpic_tb.sv b/tb/xpic_tb.sv
index 6d5f5c2..90a6f16 100644
--- a/tb/xpic_tb.sv
+++ b/tb/xpic_tb.sv
@@ -184,6 +184,7 @@ module xpic_tb;
   int      sent_modulation    = 0;
 
   real     channel_gain       = 0.97;
+  real     channel_level[2]   = '{1.0, 1.0};
   real     leak_magnitude     = 0.015;
   real     leak_angle         = 0.7;
   real     noise_fraction     = 0.08;
@@ -258,8 +259,8 @@ module xpic_tb;
       channel_phase[polarization] = channel_phase[polarization] + channel_drift[polarization];
       cosine     = $cos(channel_phase[polarization]);
       sine       = $sin(channel_phase[polarization]);
-      received_i = channel_gain * (mixed_i * cosine - mixed_q * sine) + noise_fraction * spacing * random_normal();
-      received_q = channel_gain * (mixed_i * sine + mixed_q * cosine) + noise_fraction * spacing * random_normal();
+      received_i = channel_gain * channel_level[polarization] * (mixed_i * cosine - mixed_q * sine) + noise_fraction * spacing * random_normal();
+      received_q = channel_gain * channel_level[polarization] * (mixed_i * sine + mixed_q * cosine) + noise_fraction * spacing * random_normal();
       symbol.frame    = frame;
       symbol.sample_i = 10'(quantize(received_i));
       symbol.sample_q = 10'(quantize(received_q));
@@ -1477,6 +1478,7 @@ module xpic_tb;
     for (int address = 0; address <= 8'h0E; address++) read_check(address);
     read_check(8'h85);
     read_check(8'h12);
+    eco_register_map_checks();
     write_register(ADDRESS_DESKEW, 32'hFFFF_FFFF);
     read_check(ADDRESS_DESKEW);
 
@@ -1768,6 +1770,7 @@ module xpic_tb;
       "handshake": watchdog_ns = 400000.0;
       default:     watchdog_ns = 1500000.0;
     endcase
+    if (eco_watchdog(test_name) > 0.0) watchdog_ns = eco_watchdog(test_name);
 
     // Both resets at their minimum length from whatever state the flops hold
     #(1.0);
@@ -1792,7 +1795,11 @@ module xpic_tb;
       "core_reset": test_core_reset();
       "handshake":  test_handshake();
       "overrun":    test_overrun();
-      default:      fail($sformatf("unknown run %s", test_name));
+      default: begin
+        bit known;
+        eco_run(test_name, known);
+        if (!known) fail($sformatf("unknown run %s", test_name));
+      end
     endcase
 
     if (!scoreboard.partial_is_prefix()) fail("words left over at the end begin no expected codeword");
@@ -1803,5 +1810,6 @@ module xpic_tb;
   end
 
 `include "tb/xpic_level_tests.svh"
+`include "xpic_eco1_tests.svh"
 
 endmodule
