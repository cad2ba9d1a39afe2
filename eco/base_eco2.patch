diff --git a/model/xpic_model_pkg.sv b/model/xpic_model_pkg.sv
index 07fc606..4b8a988 100644
--- a/model/xpic_model_pkg.sv
+++ b/model/xpic_model_pkg.sv
@@ -33,9 +33,10 @@ package xpic_model_pkg;
   localparam int ADDRESS_NCO_V       = 8'h0E;
   localparam int ADDRESS_START_GAIN_H = 8'h20;
   localparam int ADDRESS_START_GAIN_V = 8'h21;
+  localparam int ADDRESS_QUARTER_TURN = 8'h22;
   localparam int ADDRESS_COEF        = 8'h80;
 
-  localparam bit [31:0] ID_VALUE         = 32'h5850_1100;
+  localparam bit [31:0] ID_VALUE         = 32'h5850_3100;
   localparam bit [31:0] RESET_CTRL       = 32'h0000_0003;
   localparam bit [31:0] RESET_MODULATION = 32'h0000_0000;
   localparam bit [31:0] RESET_CW_LENGTH  = 32'h0000_0400;
@@ -148,6 +149,9 @@ package xpic_model_pkg;
     bit [31:0] start_gain[2];
     bit [12:0] start_gain_taken[2];
 
+    // Quarter-turn steps written and not yet applied, one count per branch
+    bit [1:0]  quarter_pending[2];
+
     // Status and counters
     bit        aligned;
     bit        sticky_mismatch;
@@ -216,6 +220,8 @@ package xpic_model_pkg;
     // Channel check
     int        channel_symbols;
     int        channel_errors;
+    int        branch_errors[2];
+    int        decision_turn[2];
 
     // copol_taps is the design's COPOL_TAPS (7 to 11)
     function new(int copol = COPOL_TAPS);
@@ -225,6 +231,8 @@ package xpic_model_pkg;
       now_cycle       = 0;
       channel_symbols = 0;
       channel_errors  = 0;
+      branch_errors   = '{0, 0};
+      decision_turn   = '{0, 0};
       build_sine_table();
       reset();
     endfunction
@@ -359,6 +367,8 @@ package xpic_model_pkg;
         end
       end
 
+      if (restart) quarter_pending = '{2'd0, 2'd0};
+
       pairs.delete();
       outputs_done = 0;
       record_history();
@@ -378,6 +388,10 @@ package xpic_model_pkg;
         ADDRESS_REF_TAP:    ref_tap    = data & 32'hF;
         ADDRESS_START_GAIN_H: start_gain[0] = data & MASK_START_GAIN;
         ADDRESS_START_GAIN_V: start_gain[1] = data & MASK_START_GAIN;
+        ADDRESS_QUARTER_TURN: begin
+          quarter_pending[0] += data[1:0];
+          quarter_pending[1] += data[3:2];
+        end
         ADDRESS_DESKEW: begin
           deskew = data & 32'h1FF;
           flush(data[16]);
@@ -766,8 +780,10 @@ package xpic_model_pkg;
           longint detector;
           detector  = z_q[branch] * decision_i - z_i[branch] * decision_q;
           frequency = int'(saturate(longint'(frequency) + (detector >>> settings.integral_shift), 24));
-          phase     = int'((longint'(phase) + frequency + (detector >>> settings.proportional_shift)) & 64'hFF_FFFF);
+          phase     = int'((longint'(phase) + frequency + (detector >>> settings.proportional_shift)
+                           + longint'(quarter_pending[branch]) * (1 << 22)) & 64'hFF_FFFF);
           frequency = frequency + integral_round(detector, settings.integral_shift, frequency);
+          quarter_pending[branch] = 2'd0;
         end
         nco_phase[output_index % 2][branch]     = phase;
         nco_frequency[output_index % 2][branch] = frequency;
@@ -825,11 +841,31 @@ package xpic_model_pkg;
       end
     endfunction
 
+    // Quarter turns that carry the sent point onto the decision, 4 if none
+    function int quarter_of(longint sent_i, longint sent_q, longint decision_i, longint decision_q);
+      longint turned_i;
+      longint turned_q;
+      turned_i = sent_i;
+      turned_q = sent_q;
+      for (int turn = 0; turn < 4; turn++) begin
+        longint next_i;
+        if (turned_i == decision_i && turned_q == decision_q) return turn;
+        next_i   = -turned_q;
+        turned_q = turned_i;
+        turned_i = next_i;
+      end
+      return 4;
+    endfunction
+
     function void count_channel(int output_index, int branch, longint decision_i, longint decision_q);
       symbol_t sent;
       sent = (branch == 0) ? pairs[output_index].horizontal : pairs[output_index].vertical;
       channel_symbols++;
-      if (decision_i != sent.sent_i || decision_q != sent.sent_q) channel_errors++;
+      if (decision_i != sent.sent_i || decision_q != sent.sent_q) begin
+        channel_errors++;
+        branch_errors[branch]++;
+      end
+      decision_turn[branch] = quarter_of(sent.sent_i, sent.sent_q, decision_i, decision_q);
     endfunction
 
     // ------------------------------------------------------------------------
diff --git a/tb/xpic_eco1_tests.svh b/tb/xpic_eco1_tests.svh
index dac025d..4650ef7 100644
--- a/tb/xpic_eco1_tests.svh
+++ b/tb/xpic_eco1_tests.svh
@@ -6,7 +6,7 @@
   // ECO 1 register map
   // ==========================================================================
 
-  localparam bit [31:0] ECO_ID           = 32'h5850_1100 | COPOL_TAPS;
+  localparam bit [31:0] ECO_ID           = ID_VALUE | COPOL_TAPS;
   localparam bit [31:0] START_GAIN_RESET = 32'h0000_0800;
   localparam bit [31:0] START_GAIN_FIELD = 32'h0000_1FFF;
   localparam real       DEGREE           = 3.14159265358979 / 180.0;
@@ -27,7 +27,7 @@
   // Revision, reset values, field width and the neighbouring addresses
   task automatic eco_register_map_checks();
     bit [31:0] plan[5] = '{32'hFFFF_FFFF, 32'hFFFF_E000, 32'h0000_1234, 32'h8000_0A5F, 32'h0000_0001};
-    int        neighbours[4] = '{8'h1F, 8'h22, 8'h2F, 8'h3F};
+    int        neighbours[4] = '{8'h1F, 8'h23, 8'h2F, 8'h3F};
     expect_register(ADDRESS_ID, ECO_ID);
     for (int branch = 0; branch < 2; branch++) expect_register(LEVEL_GAIN_ADDRESS[branch], START_GAIN_RESET);
 
