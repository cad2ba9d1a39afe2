diff --git a/tb/xpic_eco1_tests.svh b/tb/xpic_eco1_tests.svh
index edd3fef..89ec59d 100644
--- a/tb/xpic_eco1_tests.svh
+++ b/tb/xpic_eco1_tests.svh
@@ -529,6 +529,7 @@
   endtask
 
 `include "xpic_phase_tests.svh"
+`include "xpic_eco2_tests.svh"
 
   // ==========================================================================
   // Run selection
@@ -623,6 +624,11 @@
       "level_turn":  return 7;
       "frequency_limit": return 20;
       "quarter_turn": return 21;
+      "quarter_turn_steps": return 23;
+      "quarter_turn_events": return 24;
+      "quarter_turn_sweep": return 27;
+      "quarter_turn_back_to_back": return 28;
+      "quarter_turn_resets": return 29;
       "id_read": return 26;
       default:       return 0;
     endcase
diff --git a/tb/xpic_eco2_tests.svh b/tb/xpic_eco2_tests.svh
new file mode 100644
index 0000000..81063ac
--- /dev/null
+++ b/tb/xpic_eco2_tests.svh
@@ -0,0 +1,621 @@
+// ============================================================================
+// xpic_eco2_tests.svh  Quarter-turn command runs of release 1.2
+// ============================================================================
+
+  // ==========================================================================
+  // Quarter-turn steps and their outcome
+  // ==========================================================================
+
+  localparam real STEP_LEVEL    = 0.73;
+  localparam int  STEP_WINDOW   = 300;
+
+  localparam int  FLUSH_NONE    = 0;
+  localparam int  FLUSH_KEEP    = 1;
+  localparam int  FLUSH_RESTART = 2;
+
+  int step_missed = 0;
+
+  // Waits until the model has completed exactly count outputs of the epoch
+  task automatic wait_outputs(int count);
+    int waited;
+    waited = 0;
+    while (model.outputs_done < count) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 20 * count + 20000) fail($sformatf("testbench: output %0d never completed", count));
+    end
+    if (model.outputs_done != count)
+      fail($sformatf("testbench: outputs jumped from below %0d to %0d", count, model.outputs_done));
+  endtask
+
+  // Wrong decisions of each branch over the outputs first to first + count - 1
+  task automatic wrong_over(int first, int count, output int wrong[2]);
+    int counted[2];
+    wait_outputs(first);
+    counted = model.branch_errors;
+    wait_outputs(first + count);
+    for (int branch = 0; branch < 2; branch++) wrong[branch] = model.branch_errors[branch] - counted[branch];
+  endtask
+
+  // The pipeline is held, so the next output to complete takes a written
+  // step in the block and in the model alike. Outputs u and u + 1 are still
+  // rotated with the old phase, and a branch turned by q quarter turns
+  // decides every later symbol as the sent one turned back by q. Without a
+  // flush, u and u + 1 must keep the old phase's decisions.
+  task automatic step_check(string label, bit [31:0] first_write, bit [31:0] second_write, int flush,
+                            int expected_h, int expected_v, int settle = 0);
+    int turned[2];
+    turned = model.decision_turn;
+    write_register(QUARTER_TURN_ADDRESS, first_write);
+    if (second_write != 0) write_register(QUARTER_TURN_ADDRESS, second_write);
+    if (flush != FLUSH_NONE) program_deskew(0, flush == FLUSH_RESTART);
+    step_outcome(label, flush, expected_h, expected_v, settle, turned);
+  endtask
+
+  // Traffic resumes after the writes, and the decisions of each branch are
+  // judged against the turn expected of it
+  task automatic step_outcome(string label, int flush, int expected_h, int expected_v, int settle, int turned[2]);
+    int wrong_early[2];
+    int wrong[2];
+    int expected[2];
+    int start;
+    expected = '{expected_h, expected_v};
+    start = model.outputs_done;
+    if (flush != FLUSH_NONE) start_traffic();
+    else resume_traffic();
+    wrong_over(start, 2, wrong_early);
+    wrong_over(start + 2 + settle, STEP_WINDOW, wrong);
+    stop_traffic();
+    $display("turn: %s: outputs %0d and %0d wrong H %0d, V %0d; from output %0d, H %0d and V %0d of %0d wrong, decisions turned by H %0d, V %0d",
+             label, start, start + 1, wrong_early[0], wrong_early[1], start + 2 + settle, wrong[0], wrong[1],
+             STEP_WINDOW, model.decision_turn[0], model.decision_turn[1]);
+    for (int branch = 0; branch < 2; branch++) begin
+      if (flush == FLUSH_NONE && wrong_early[branch] != ((turned[branch] != 0) ? 2 : 0)) step_missed++;
+      if (expected[branch] == 0 && wrong[branch] != 0) step_missed++;
+      if (expected[branch] != 0 && (wrong[branch] != STEP_WINDOW || model.decision_turn[branch] != expected[branch]))
+        step_missed++;
+    end
+  endtask
+
+  // QUARTER_TURN word of a count for each branch, modulo 4
+  function automatic bit [31:0] step_word(int count_h, int count_v);
+    return ((count_h % 4) & 3) | (((count_v % 4) & 3) << 2);
+  endfunction
+
+  task automatic step_start(int modulation);
+    level_restart(modulation, STEP_LEVEL, STEP_LEVEL, level_gain(STEP_LEVEL), level_gain(STEP_LEVEL), 0.0);
+    run_symbols(600);
+    stop_traffic();
+  endtask
+
+  // ==========================================================================
+  // Run quarter_turn_steps, q of 1, 2 and 3 on each branch and on both
+  // ==========================================================================
+
+  task automatic test_quarter_turn_steps();
+    int modulations[2] = '{1, 4};
+    level_setup(0);
+    step_missed = 0;
+    expect_register(ADDRESS_ID, TABLE_ID);
+    expect_register(QUARTER_TURN_ADDRESS, 0);
+    foreach (modulations[row]) begin
+      step_start(modulations[row]);
+      for (int count = 1; count <= 3; count++) begin
+        for (int target = 0; target < 3; target++) begin
+          int h;
+          int v;
+          h = (target != 1) ? count : 0;
+          v = (target != 0) ? count : 0;
+          step_check($sformatf("%s, q_H %0d and q_V %0d", modulation_name(modulations[row]), h, v),
+                     step_word(h, v), 0, FLUSH_NONE, (4 - h) % 4, (4 - v) % 4);
+          step_check($sformatf("%s, back by q_H %0d and q_V %0d", modulation_name(modulations[row]), (4 - h) % 4,
+                               (4 - v) % 4),
+                     step_word(4 - h, 4 - v), 0, FLUSH_NONE, 0, 0);
+        end
+      end
+    end
+    expect_register(QUARTER_TURN_ADDRESS, 0);
+    level_finish("quarter_turn_steps", 0);
+    if (step_missed != 0) fail($sformatf("quarter_turn_steps: %0d branch checks differ from the specified step", step_missed));
+  endtask
+
+  // ==========================================================================
+  // Run quarter_turn_events, a pending step against writes, flushes and resets
+  // ==========================================================================
+
+  // CTRL.PLL_EN clear in a frame holds a step written during traffic, and
+  // the first update of the next frame with PLL_EN set takes it
+  task automatic step_without_loop();
+    int        wrong[2];
+    int        frame_pair;
+    longint    written;
+    write_mid_frame(ADDRESS_CTRL, 32'h1);
+    written = edge_count;
+    while (model.last_frame_pair_cycle < written) @(posedge core_clk);
+    wait_cycles(60);
+    write_mid_frame(QUARTER_TURN_ADDRESS, step_word(1, 2));
+    wrong_over(model.outputs_done, 20, wrong);
+    $display("turn: written with PLL_EN clear: H %0d and V %0d of 20 wrong in the same frame", wrong[0], wrong[1]);
+    if (wrong[0] != 0 || wrong[1] != 0) step_missed++;
+    write_mid_frame(ADDRESS_CTRL, 32'h3);
+    written = edge_count;
+    while (model.last_frame_pair_cycle < written) @(posedge core_clk);
+    frame_pair = model.pairs_formed - 1;
+    wrong_over(frame_pair + 2, STEP_WINDOW, wrong);
+    stop_traffic();
+    $display("turn: PLL_EN set again: from output %0d of the next frame, H %0d and V %0d of %0d wrong, decisions turned by H %0d, V %0d",
+             frame_pair + 2, wrong[0], wrong[1], STEP_WINDOW, model.decision_turn[0], model.decision_turn[1]);
+    if (wrong[0] != STEP_WINDOW || wrong[1] != STEP_WINDOW || model.decision_turn[0] != 3 || model.decision_turn[1] != 2)
+      step_missed++;
+    step_check("back after the PLL_EN case", step_word(3, 2), 0, FLUSH_NONE, 0, 0);
+  endtask
+
+  task automatic test_quarter_turn_events();
+    level_setup(0);
+    step_missed = 0;
+    step_start(1);
+
+    // Second write before the first is applied
+    step_check("q 1 and 3, then 2 and 3, before an update", step_word(1, 3), step_word(2, 3), FLUSH_NONE, 1, 2);
+    step_check("back by 1 and 2", step_word(1, 2), 0, FLUSH_NONE, 0, 0);
+
+    // Written mid-frame, with PLL_EN clear
+    resume_traffic();
+    step_without_loop();
+
+    // Flush without RESTART keeps the step, with RESTART discards it
+    step_check("q 2 and 0, then a flush", step_word(2, 0), 0, FLUSH_KEEP, 2, 0);
+    step_check("back by 2 and 0", step_word(2, 0), 0, FLUSH_NONE, 0, 0);
+    step_check("q 1 and 3, then a flush with RESTART", step_word(1, 3), 0, FLUSH_RESTART, 0, 0, 400);
+
+    // Register port reset with a step pending, then a second write in the
+    // first cycle after the reset ends
+    write_register(QUARTER_TURN_ADDRESS, step_word(1, 0));
+    align_to_register_cycle();
+    pulse_reg_reset();
+    step_check("q 1 and 0, a register port reset, then 2 and 1", step_word(2, 1), 0, FLUSH_NONE, 1, 3);
+    step_check("back by 1 and 3", step_word(1, 3), 0, FLUSH_NONE, 0, 0);
+
+    // Core reset with a step pending; the first access reads the command's
+    // address, and QPSK then starts from the reset values without a flush
+    write_register(QUARTER_TURN_ADDRESS, step_word(3, 1));
+    align_to_register_cycle();
+    pulse_core_reset();
+    expect_register(QUARTER_TURN_ADDRESS, 0);
+    expect_register(ADDRESS_ID, TABLE_ID);
+    level_defaults();
+    configure(0, 64, 3);
+    planned_modulation = 0;
+    start_traffic();
+    run_symbols(400);
+    stop_traffic();
+    step_check("after the core reset, no step", 0, 0, FLUSH_NONE, 0, 0);
+
+    level_finish("quarter_turn_events", 0);
+    if (step_missed != 0) fail($sformatf("quarter_turn_events: %0d branch checks differ from the specified step", step_missed));
+  endtask
+
+  initial begin
+    forever begin
+      wait (eco_request == 23);
+      test_quarter_turn_steps();
+      eco_done = 1;
+      wait (eco_request != 23);
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (eco_request == 24);
+      test_quarter_turn_events();
+      eco_done = 1;
+      wait (eco_request != 24);
+    end
+  end
+
+  // ==========================================================================
+  // Quarter-turn timing from the design's inside
+  // ==========================================================================
+
+  // This bench sees the design at its ports alone. The project's quarter-turn
+  // check compiles a module beside it that follows the write strobe and the
+  // phase loops' commits, holds every commit to its pending counts, sets
+  // quarter_inside and keeps the cycles and counts below. Runs that need the
+  // strobe's cycle fail without it.
+  bit     quarter_inside       = 0;
+  longint quarter_strobe_cycle = -1;
+  longint quarter_commit_cycle = -1;
+  int     quarter_commits      = 0;
+  int     quarter_steps        = 0;
+  int     quarter_counts       = 0;
+  int     quarter_cut          = 0;
+
+  // Sweep of run quarter_turn_sweep, decided at its pair's commit
+  bit        sweep_armed   = 0;
+  bit        sweep_taken   = 0;
+  bit [31:0] sweep_word    = 0;
+  longint    sweep_request = 0;
+  int        sweep_points[int];
+  int        sweep_taken_points[int];
+
+  // A run that writes the command starts the counts afresh and, with the
+  // internal checks compiled in, ends with both seen at work
+  function automatic void quarter_checks_start();
+    quarter_commits = 0;
+    quarter_steps   = 0;
+    quarter_counts  = 0;
+    quarter_cut     = 0;
+  endfunction
+
+  function automatic void quarter_checks_seen(string name);
+    if (!quarter_inside) return;
+    $display("%s: %0d commits checked, %0d with a step, %0d counts entered, %0d writes cut by a core reset",
+             name, quarter_commits, quarter_steps, quarter_counts, quarter_cut);
+    if (quarter_steps == 0 || quarter_counts == 0) fail($sformatf("testbench: %s saw no quarter-turn step checked", name));
+  endfunction
+
+  // ==========================================================================
+  // Run quarter_turn_sweep, the write strobe swept across a committing update
+  // ==========================================================================
+
+  // With the pipeline held, one pair is issued a chosen number of cycles
+  // from a QUARTER_TURN request, so the strobe falls in a different cycle
+  // against the pair's commit at each point. The model takes the pair and
+  // the write in the order that release 1.3 specifies: the write first when
+  // its strobe came two or more cycles before the commit.
+  localparam int SWEEP_FIRST = -4;
+  localparam int SWEEP_LAST  = 6;
+
+  function automatic void sweep_decide();
+    sweep_taken = (quarter_strobe_cycle >= sweep_request) && (quarter_strobe_cycle <= quarter_commit_cycle - 2);
+    if (sweep_taken) model.write_register(QUARTER_TURN_ADDRESS, sweep_word);
+    release_model();
+    if (!sweep_taken) model.write_register(QUARTER_TURN_ADDRESS, sweep_word);
+    sweep_armed = 0;
+  endfunction
+
+  // One symbol of a radio in the cycle lead cycles ahead
+  task automatic single_send(int radio, int lead);
+    if (radio_pointer[radio] >= source_count) produce_symbol();
+    single_radio = radio;
+    single_cycle = edge_count + lead;
+    while (edge_count < single_cycle) @(posedge core_clk);
+  endtask
+
+  // V's symbols until one forms no pair, so that the next H symbol forms one
+  task automatic sweep_prepare();
+    int pairs;
+    for (int tries = 0; tries < 8; tries++) begin
+      pairs = model.pairs_formed;
+      single_send(VERTICAL, 2);
+      wait_cycles(12);
+      if (model.pairs_formed == pairs) return;
+    end
+    fail("testbench: a lone V symbol formed a pair each time");
+  endtask
+
+  task automatic sweep_point(int lead, bit [31:0] word);
+    bit [31:0] value;
+    bit        completed;
+    longint    request_cycle;
+    longint    acknowledge_cycle;
+    int        pairs;
+    int        offset;
+    int        waited;
+    sweep_prepare();
+    if (radio_pointer[HORIZONTAL] >= source_count) produce_symbol();
+    pairs         = model.pairs_formed;
+    sweep_word    = word;
+    sweep_request = edge_count;
+    model_hold    = 1;
+    sweep_armed   = 1;
+    single_radio  = HORIZONTAL;
+    single_cycle  = edge_count + 2 + ((lead > 0) ? lead : 0);
+    if (lead < 0) wait_cycles(-lead);
+    register_access(1, QUARTER_TURN_ADDRESS, word, 0, value, completed, request_cycle, acknowledge_cycle);
+    if (!completed) fail("testbench: sweep write abandoned");
+    waited = 0;
+    while (sweep_armed) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 200) fail("testbench: the sweep's pair was never committed");
+    end
+    single_cycle = -1;
+    if (model.pairs_formed != pairs + 1)
+      fail($sformatf("testbench: the sweep point formed %0d pairs", model.pairs_formed - pairs));
+    offset = int'(quarter_commit_cycle - quarter_strobe_cycle);
+    if (!sweep_points.exists(offset)) begin
+      sweep_points[offset]       = 0;
+      sweep_taken_points[offset] = 0;
+    end
+    sweep_points[offset]++;
+    if (sweep_taken) sweep_taken_points[offset]++;
+    read_check(ADDRESS_NCO_H);
+    read_check(ADDRESS_NCO_V);
+  endtask
+
+  task automatic test_quarter_turn_sweep();
+    int point;
+    level_setup(0);
+    if (!quarter_inside)
+      fail("quarter_turn_sweep: the strobe's cycle is known only to the internal quarter-turn checks, which are not compiled in");
+    quarter_checks_start();
+    step_start(1);
+    sweep_points.delete();
+    sweep_taken_points.delete();
+    point = 0;
+    for (int round = 0; round < 2; round++) begin
+      for (int lead = SWEEP_FIRST; lead <= SWEEP_LAST; lead++) begin
+        sweep_point(lead, step_word(1 + point % 3, 3 - point % 2));
+        point++;
+      end
+    end
+    foreach (sweep_points[offset])
+      $display("quarter_turn_sweep: commit %0d cycles from the strobe: %0d points, %0d taken at that commit",
+               offset, sweep_points[offset], sweep_taken_points[offset]);
+    for (int offset = -2; offset <= 4; offset++)
+      if (!sweep_points.exists(offset))
+        fail($sformatf("testbench: no sweep point had its commit %0d cycles from the strobe", offset));
+
+    // Traffic again, every output compared
+    resume_traffic();
+    run_symbols(600);
+    quarter_checks_seen("quarter_turn_sweep");
+    level_finish("quarter_turn_sweep", 0);
+  endtask
+
+  // ==========================================================================
+  // Run quarter_turn_back_to_back, the command next to another write
+  // ==========================================================================
+
+  // Two writes, the second request raised on the falling reg_clk edge on
+  // which the first acknowledge is seen low, the fastest that the port
+  // allows
+  task automatic write_back_to_back(int first_address, bit [31:0] first_data,
+                                    int second_address, bit [31:0] second_data);
+    int        address[2];
+    bit [31:0] data[2];
+    int        waited;
+    address = '{first_address, second_address};
+    data    = '{first_data, second_data};
+    @(negedge reg_clk);
+    waited = 0;
+    while (!reg_rst_n || reg_ack) begin
+      @(negedge reg_clk);
+      waited++;
+      if (waited > ACCESS_LIMIT) fail("register port never became idle");
+    end
+    for (int access = 0; access < 2; access++) begin
+      reg_req   = 1;
+      reg_write = 1;
+      reg_addr  = 8'(address[access]);
+      reg_wdata = data[access];
+      model.write_register(address[access], data[access]);
+      -> request_raised;
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+        if (waited > ACCESS_LIMIT) fail($sformatf("no reg_ack for the write to %02h", address[access]));
+      end while (!reg_ack);
+      reg_req   = 0;
+      reg_write = random_word() % 2;
+      reg_addr  = random_word() % 256;
+      reg_wdata = random_word();
+      waited = 0;
+      do begin
+        @(negedge reg_clk);
+        waited++;
+        if (waited > ACCESS_LIMIT) fail($sformatf("reg_ack stuck high after the write to %02h", address[access]));
+      end while (reg_ack);
+    end
+  endtask
+
+  task automatic pair_check(string label, int first_address, bit [31:0] first_data, int second_address,
+                            bit [31:0] second_data, int expected_h, int expected_v);
+    int turned[2];
+    turned = model.decision_turn;
+    write_back_to_back(first_address, first_data, second_address, second_data);
+    step_outcome(label, FLUSH_NONE, expected_h, expected_v, 0, turned);
+  endtask
+
+  task automatic test_quarter_turn_back_to_back();
+    bit [31:0] gain;
+    level_setup(0);
+    quarter_checks_start();
+    step_missed = 0;
+    step_start(1);
+    gain = level_gain(STEP_LEVEL);
+
+    // START_GAIN_V, whose data bits 3:0 differ from the count
+    pair_check("q 1 and 2, then START_GAIN_V", QUARTER_TURN_ADDRESS, step_word(1, 2),
+               LEVEL_GAIN_ADDRESS[1], gain ^ 32'hF, 3, 2);
+    pair_check("START_GAIN_V, then q 3 and 2", LEVEL_GAIN_ADDRESS[1], gain,
+               QUARTER_TURN_ADDRESS, step_word(3, 2), 0, 0);
+
+    // The unmapped neighbour, with every bit set
+    pair_check("q 2 and 1, then address 0x23", QUARTER_TURN_ADDRESS, step_word(2, 1), 8'h23, 32'hFFFF_FFFF, 2, 3);
+    pair_check("address 0x23, then q 2 and 3", 8'h23, 32'hFFFF_FFFF, QUARTER_TURN_ADDRESS, step_word(2, 3), 0, 0);
+
+    // CTRL, a frame register of the same phase loops
+    pair_check("q 3 and 3, then CTRL", QUARTER_TURN_ADDRESS, step_word(3, 3), ADDRESS_CTRL, 32'h3, 1, 1);
+    pair_check("CTRL, then q 1 and 1", ADDRESS_CTRL, 32'h3, QUARTER_TURN_ADDRESS, step_word(1, 1), 0, 0);
+
+    // The command twice
+    pair_check("q 1 and 3, then q 2 and 3", QUARTER_TURN_ADDRESS, step_word(1, 3),
+               QUARTER_TURN_ADDRESS, step_word(2, 3), 1, 2);
+    pair_check("q 1 and 2, then q 0 and 0", QUARTER_TURN_ADDRESS, step_word(1, 2), QUARTER_TURN_ADDRESS, 0, 0, 0);
+
+    expect_register(LEVEL_GAIN_ADDRESS[1], gain);
+    quarter_checks_seen("quarter_turn_back_to_back");
+    level_finish("quarter_turn_back_to_back", 0);
+    if (step_missed != 0)
+      fail($sformatf("quarter_turn_back_to_back: %0d branch checks differ from the specified step", step_missed));
+  endtask
+
+  // ==========================================================================
+  // Run quarter_turn_resets, each reset alone against a pending step
+  // ==========================================================================
+
+  // Register port reset in each reg_clk cycle of a QUARTER_TURN write. The
+  // write takes effect whole or not at all, and it has taken effect where
+  // the core decoded it.
+  task automatic sweep_port_reset_step(output int taken, output int dropped);
+    taken   = 0;
+    dropped = 0;
+    for (int step = 0; step < 14; step++) begin
+      bit [31:0] value;
+      bit [31:0] word;
+      bit        completed;
+      longint    request_cycle;
+      longint    acknowledge_cycle;
+      word = step_word(1 + step % 3, 1 + (step + 1) % 3);
+      fork
+        register_access(1, QUARTER_TURN_ADDRESS, word, 0, value, completed, request_cycle, acknowledge_cycle);
+        begin
+          @(request_raised);
+          repeat (step) @(posedge reg_clk);
+          #(7.0);
+          pulse_reg_reset();
+        end
+      join
+      wait_cycles(40);
+      if (quarter_strobe_cycle >= request_cycle) begin
+        model.write_register(QUARTER_TURN_ADDRESS, word);
+        taken++;
+      end else begin
+        dropped++;
+      end
+    end
+  endtask
+
+  // Core reset in each core_clk cycle of a QUARTER_TURN write. A step
+  // written before the reset is dropped. Where the core acknowledged after
+  // the release, it performed the held request again, and the step is
+  // pending from the restart.
+  task automatic sweep_core_reset_step(output int earlier, output int later);
+    earlier = 0;
+    later   = 0;
+    for (int step = 0; step < 12; step++) begin
+      bit [31:0] value;
+      bit [31:0] word;
+      bit        completed;
+      longint    request_cycle;
+      longint    acknowledge_cycle;
+      word = step_word(1 + step % 3, 3 - step % 3);
+      fork
+        register_access(1, QUARTER_TURN_ADDRESS, word, 0, value, completed, request_cycle, acknowledge_cycle);
+        begin
+          @(request_raised);
+          repeat (step) @(posedge core_clk);
+          #(3.7);
+          pulse_core_reset();
+        end
+      join
+      if (!completed) fail("QUARTER_TURN write abandoned by a core reset");
+      if (acknowledge_time < core_release_time) begin
+        earlier++;
+      end else begin
+        model.write_register(QUARTER_TURN_ADDRESS, word);
+        later++;
+      end
+      level_defaults();
+      configure(0, 64, 3);
+      start_traffic();
+      run_symbols(300);
+      stop_traffic();
+    end
+  endtask
+
+  task automatic test_quarter_turn_resets();
+    int taken;
+    int dropped;
+    int earlier;
+    int later;
+    level_setup(0);
+    quarter_checks_start();
+    step_missed = 0;
+    step_start(1);
+
+    // Register port reset with a step pending; the first access, in the
+    // first cycle after the release, reads ID, and the step is kept
+    write_register(QUARTER_TURN_ADDRESS, step_word(3, 1));
+    align_to_register_cycle();
+    pulse_reg_reset();
+    expect_register(ADDRESS_ID, TABLE_ID);
+    begin
+      int turned[2];
+      turned = model.decision_turn;
+      step_outcome("q 3 and 1, a register port reset, then an ID read", FLUSH_NONE, 1, 3, 0, turned);
+    end
+    step_check("back by 1 and 3", step_word(1, 3), 0, FLUSH_NONE, 0, 0);
+
+    // Register port reset swept across the write. Whether a cut write was
+    // taken shows only at the strobe, so the sweep runs with the internal
+    // checks alone.
+    if (quarter_inside) begin
+      sweep_port_reset_step(taken, dropped);
+      $display("quarter_turn_resets: register port reset sweep, %0d writes taken whole, %0d not taken", taken, dropped);
+      if (taken == 0 || dropped == 0) fail("testbench: the register port reset sweep missed one outcome");
+      resume_traffic();
+      run_symbols(400);
+      stop_traffic();
+    end
+
+    // Core reset with a step pending; the first access, in the first cycle
+    // after the release, writes the command, and the first update from the
+    // restart takes that count alone
+    write_register(QUARTER_TURN_ADDRESS, step_word(2, 2));
+    align_to_register_cycle();
+    pulse_core_reset();
+    write_register(QUARTER_TURN_ADDRESS, step_word(1, 3));
+    level_defaults();
+    configure(0, 64, 3);
+    planned_modulation = 0;
+    start_traffic();
+    run_symbols(400);
+    stop_traffic();
+    $display("turn: q 2 and 2 pending over a core reset, then q 1 and 3 first: decisions turned by H %0d, V %0d",
+             model.decision_turn[0], model.decision_turn[1]);
+    if (model.decision_turn[0] != 3 || model.decision_turn[1] != 1) step_missed++;
+    step_check("back by 3 and 1 after the core reset", step_word(3, 1), 0, FLUSH_NONE, 0, 0);
+
+    // Core reset swept across the write
+    sweep_core_reset_step(earlier, later);
+    $display("quarter_turn_resets: core reset sweep, %0d writes acknowledged before the release, %0d after",
+             earlier, later);
+    if (earlier == 0 || later == 0) fail("testbench: the core reset sweep missed one outcome");
+    if (quarter_inside && quarter_cut == 0) fail("testbench: no core reset fell between a strobe and quarter_write");
+
+    quarter_checks_seen("quarter_turn_resets");
+    level_finish("quarter_turn_resets", 0);
+    if (step_missed != 0)
+      fail($sformatf("quarter_turn_resets: %0d branch checks differ from the specified step", step_missed));
+  endtask
+
+  initial begin
+    forever begin
+      wait (eco_request == 27);
+      test_quarter_turn_sweep();
+      eco_done = 1;
+      wait (eco_request != 27);
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (eco_request == 28);
+      test_quarter_turn_back_to_back();
+      eco_done = 1;
+      wait (eco_request != 28);
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (eco_request == 29);
+      test_quarter_turn_resets();
+      eco_done = 1;
+      wait (eco_request != 29);
+    end
+  end
diff --git a/tb/xpic_phase_tests.svh b/tb/xpic_phase_tests.svh
index 56a7319..910d08d 100644
--- a/tb/xpic_phase_tests.svh
+++ b/tb/xpic_phase_tests.svh
@@ -314,7 +314,7 @@
   // ==========================================================================
 
   // ID of this build in the table of the interface description
-  localparam bit [31:0] TABLE_ID = {16'h5850, 8'h11, 8'(COPOL_TAPS)};
+  localparam bit [31:0] TABLE_ID = {16'h5850, 8'h71, 8'(COPOL_TAPS)};
 
   // The first access after each reset alone and after both reads ID
   task automatic test_id_read();
diff --git a/tb/xpic_tb.sv b/tb/xpic_tb.sv
index 90a6f16..ebd4f47 100644
--- a/tb/xpic_tb.sv
+++ b/tb/xpic_tb.sv
@@ -352,12 +352,42 @@ module xpic_tb;
     rx_v_i     = symbol[VERTICAL].sample_i;
     rx_v_q     = symbol[VERTICAL].sample_q;
     if (valid[HORIZONTAL] || valid[VERTICAL]) begin
-      int overruns_before;
-      overruns_before = model.overrun_count;
-      model.receive(upcoming, valid[HORIZONTAL], symbol[HORIZONTAL], valid[VERTICAL], symbol[VERTICAL]);
-      repeat (model.overrun_count - overruns_before) overrun_cycles.push_back(upcoming);
-      if (model.aligned && (model.lead() > LEAD_LIMIT || model.lead() < -LEAD_LIMIT))
-        fail($sformatf("testbench: lead of %0d symbols, beyond the specified range", model.lead()));
+      if (model_hold) begin
+        held_cycle.push_back(upcoming);
+        held_valid.push_back({valid[HORIZONTAL], valid[VERTICAL]});
+        held_horizontal.push_back(symbol[HORIZONTAL]);
+        held_vertical.push_back(symbol[VERTICAL]);
+      end else begin
+        model_receive(upcoming, valid[HORIZONTAL], symbol[HORIZONTAL], valid[VERTICAL], symbol[VERTICAL]);
+      end
+    end
+  endfunction
+
+  function automatic void model_receive(longint cycle, bit horizontal_valid, symbol_t horizontal,
+                                        bit vertical_valid, symbol_t vertical);
+    int overruns_before;
+    overruns_before = model.overrun_count;
+    model.receive(cycle, horizontal_valid, horizontal, vertical_valid, vertical);
+    repeat (model.overrun_count - overruns_before) overrun_cycles.push_back(cycle);
+    if (model.aligned && (model.lead() > LEAD_LIMIT || model.lead() < -LEAD_LIMIT))
+      fail($sformatf("testbench: lead of %0d symbols, beyond the specified range", model.lead()));
+  endfunction
+
+  // While model_hold is set, the symbols taken reach the model only at
+  // release_model(). A run uses this to give the model a register write
+  // before or after a pair, in the order that the core took them.
+  bit       model_hold = 0;
+  longint   held_cycle[$];
+  bit [1:0] held_valid[$];
+  symbol_t  held_horizontal[$];
+  symbol_t  held_vertical[$];
+
+  function automatic void release_model();
+    model_hold = 0;
+    while (held_cycle.size() > 0) begin
+      bit [1:0] valid;
+      valid = held_valid.pop_front();
+      model_receive(held_cycle.pop_front(), valid[1], held_horizontal.pop_front(), valid[0], held_vertical.pop_front());
     end
   endfunction
 
