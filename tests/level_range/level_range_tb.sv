// ============================================================================
// level_range_tb.sv  Input level and start gain runs on the model
// ============================================================================

module level_range_tb;

  import xpic_model_pkg::*;

  // ==========================================================================
  // Channel of the design's testbench
  // ==========================================================================

  localparam real BENCH_GAIN     = 0.97;
  localparam real LEAK_MAGNITUDE = 0.015;
  localparam real LEAK_ANGLE     = 0.7;
  localparam real NOISE_FRACTION = 0.08;
  localparam real DRIFT_H        = 2.0e-6;
  localparam real DRIFT_V        = -1.5e-6;
  localparam real PI             = 3.14159265358979;

  localparam int  FRAME_LENGTH   = 2048;
  localparam int  CLEAN_RUN      = 1000;

  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic real random_unit();
    return (real'(random_word()) + 0.5) / 4294967296.0;
  endfunction

  function automatic real random_normal();
    return $sqrt(-2.0 * $ln(random_unit())) * $cos(2.0 * PI * random_unit());
  endfunction

  function automatic int quantize(real value);
    int rounded;
    rounded = $rtoi((value < 0.0) ? value - 0.5 : value + 0.5);
    if (rounded > 511) return 511;
    if (rounded < -512) return -512;
    return rounded;
  endfunction

  // ==========================================================================
  // Model with pairs taken directly and an optional NCO rounding
  // ==========================================================================

  // complete_level is complete_output of the model with two additions: the
  // decisions of each branch are kept, and the integral step pd >>> KI can
  // be rounded in one of four ways. "commit" is the model's own (the bit
  // below the step's LSB added to the stored frequency after the phase
  // update), and only then does the run also feed the package's model
  // through its deskew and compare every LLR word and decision count.
  // "floor" is release 1.0's shift, and "even" and "up" round the step to
  // nearest, ties to even or up, before both the phase and the frequency.
  class level_model extends xpic_model;

    string  rounding;
    bit     completed;
    longint decided_i[2];
    longint decided_q[2];

    function new();
      super.new();
    endfunction

    // Pairs as the deskew forms them at offset 0 with both streams in step
    function void take_pair(symbol_t horizontal, symbol_t vertical);
      pair_t pair;
      pair.horizontal = horizontal;
      pair.vertical   = vertical;
      if (horizontal.frame) current_config = sample_config();
      pair.settings = current_config;
      pairs.push_back(pair);
      pairs_formed++;
      completed = 0;
      if (pairs_formed - 1 >= reference + 3) begin
        complete_level(pairs_formed - 1 - reference - 3);
        completed = 1;
      end
    endfunction

    function longint integrator_input(longint detector, int shift);
      if (rounding == "floor" || rounding == "commit" || shift == 0) return detector >>> shift;
      if (rounding == "up") return (detector + (longint'(1) <<< (shift - 1))) >>> shift;
      return (detector + (longint'(1) <<< (shift - 1)) - 1 + ((detector >>> shift) & 1)) >>> shift;
    endfunction

    function void complete_level(int output_index);
      frame_config_t settings;
      int     older;
      int     previous;
      int     slot;
      int     bits;
      int     spacing;
      int     llrs[$];
      longint z_i[2];
      longint z_q[2];

      settings = pairs[output_index].settings;
      slot     = output_index % 4;
      older    = slot;
      previous = (output_index + 3) % 4;
      bits     = int'(settings.modulation) + 1;
      spacing  = 1 << (9 - bits);

      for (int branch = 0; branch < 2; branch++) begin
        longint accumulator_i;
        longint accumulator_q;
        longint y_i;
        longint y_q;
        longint cosine;
        longint sine;
        longint level_i;
        longint level_q;
        longint decision_i;
        longint decision_q;
        longint error_i;
        longint error_q;
        int     phase;
        int     frequency;

        // Equalizer
        accumulator_i = 0;
        accumulator_q = 0;
        for (int tap = 0; tap < taps; tap++) begin
          longint x_i;
          longint x_q;
          longint weight_i;
          longint weight_q;
          sample_of(tap_index(output_index, tap), (tap < copol_taps) ? branch : 1 - branch, x_i, x_q);
          weight_i = longint'(coefficient_i[older][branch][tap]) >>> 8;
          weight_q = longint'(coefficient_q[older][branch][tap]) >>> 8;
          accumulator_i += weight_i * x_i - weight_q * x_q;
          accumulator_q += weight_i * x_q + weight_q * x_i;
        end
        y_i = saturate((accumulator_i + 4096) >>> 13, 12);
        y_q = saturate((accumulator_q + 4096) >>> 13, 12);

        // Rotation
        phase  = nco_phase[output_index % 2][branch];
        cosine = table_cosine((phase >> 14) & 1023);
        sine   = table_sine((phase >> 14) & 1023);
        z_i[branch] = saturate((y_i * cosine + y_q * sine + 256) >>> 9, 12);
        z_q[branch] = saturate((y_q * cosine - y_i * sine + 256) >>> 9, 12);

        // Decision and error
        level_i    = clamp(z_i[branch] >>> (10 - bits), -(1 << (bits - 1)), (1 << (bits - 1)) - 1);
        level_q    = clamp(z_q[branch] >>> (10 - bits), -(1 << (bits - 1)), (1 << (bits - 1)) - 1);
        decision_i = (2 * level_i + 1) * spacing;
        decision_q = (2 * level_q + 1) * spacing;
        error_i    = decision_i - z_i[branch];
        error_q    = decision_q - z_q[branch];
        count_channel(output_index, branch, decision_i, decision_q);
        decided_i[branch] = decision_i;
        decided_q[branch] = decision_q;

        // Phase loop
        phase     = nco_phase[1 - output_index % 2][branch];
        frequency = nco_frequency[1 - output_index % 2][branch];
        if (settings.pll_enable) begin
          longint detector;
          detector  = z_q[branch] * decision_i - z_i[branch] * decision_q;
          frequency = int'(saturate(longint'(frequency) + integrator_input(detector, settings.integral_shift), 24));
          phase     = int'((longint'(phase) + frequency + (detector >>> settings.proportional_shift)) & 64'hFF_FFFF);
          if (rounding == "commit") frequency = frequency + integral_round(detector, settings.integral_shift, frequency);
        end
        nco_phase[output_index % 2][branch]     = phase;
        nco_frequency[output_index % 2][branch] = frequency;

        // Sign-error LMS
        begin
          longint turned_i;
          longint turned_q;
          longint sign_i;
          longint sign_q;
          turned_i = error_i * cosine - error_q * sine;
          turned_q = error_i * sine + error_q * cosine;
          sign_i   = (turned_i < 0) ? -1 : 1;
          sign_q   = (turned_q < 0) ? -1 : 1;
          for (int tap = 0; tap < taps; tap++) begin
            longint x_i;
            longint x_q;
            longint change_i;
            longint change_q;
            longint weight_i;
            longint weight_q;
            sample_of(tap_index(output_index, tap), (tap < copol_taps) ? branch : 1 - branch, x_i, x_q);
            weight_i = coefficient_i[previous][branch][tap];
            weight_q = coefficient_q[previous][branch][tap];
            if (settings.lms_enable) begin
              change_i = sign_i * x_i + sign_q * x_q;
              change_q = sign_q * x_i - sign_i * x_q;
              weight_i = saturate(weight_i + ((change_i * 1024) >>> settings.step), 24);
              weight_q = saturate(weight_q + ((change_q * 1024) >>> settings.step), 24);
            end
            coefficient_i[slot][branch][tap] = int'(weight_i);
            coefficient_q[slot][branch][tap] = int'(weight_q);
          end
        end
      end

      // Demapper
      for (int branch = 0; branch < 2; branch++) begin
        demap_axis(z_i[branch], bits, llrs);
        demap_axis(z_q[branch], bits, llrs);
      end

      outputs_done = output_index + 1;
      record_history();
      pack(pairs[output_index].horizontal.frame, settings, llrs);
    endfunction

  endclass

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int          seed          = 1;
  int          modulation    = 4;
  int          symbols       = 20000;
  real         level[2]      = '{1.0, 1.0};
  real         gain_db[2]    = '{0.0, 0.0};
  real         phase_deg     = 0.0;
  int          step          = -1;
  int          ladder        = 0;
  real         drift_rate    = 0.0;
  int          pll_gain      = 32'h0C03;
  string       rounding      = "commit";
  bit          fixed_gain    = 0;
  bit [31:0]   gain_word[2];

  level_model  model;
  xpic_model   package_model;

  // ==========================================================================
  // Decision tally per branch
  // ==========================================================================

  // acquired is the first output of the first run of CLEAN_RUN outputs
  // decided as sent; wrong counts the outputs decided otherwise from there.
  // The last quarter of the run is also sorted by the quarter turn that maps
  // the sent point onto the decision (4: none does).
  int          outputs;
  int          acquired[2];
  int          clean_start[2];
  int          wrong_after[2];
  int          wrong_total[2];
  int          tail_outputs;
  int          tail_turn[2][5];

  function automatic int quarter_turn(longint sent_i, longint sent_q, longint decision_i, longint decision_q);
    longint turned_i;
    longint turned_q;
    turned_i = sent_i;
    turned_q = sent_q;
    for (int turn = 0; turn < 4; turn++) begin
      longint next_i;
      if (turned_i == decision_i && turned_q == decision_q) return turn;
      next_i   = -turned_q;
      turned_q = turned_i;
      turned_i = next_i;
    end
    return 4;
  endfunction

  function automatic void tally(int output_index, bit tail);
    for (int branch = 0; branch < 2; branch++) begin
      symbol_t sent;
      int      turn;
      sent = (branch == 0) ? model.pairs[output_index].horizontal : model.pairs[output_index].vertical;
      turn = quarter_turn(sent.sent_i, sent.sent_q, model.decided_i[branch], model.decided_q[branch]);
      if (tail) tail_turn[branch][turn]++;
      if (turn != 0) begin
        wrong_total[branch]++;
        clean_start[branch] = output_index + 1;
        if (acquired[branch] >= 0) wrong_after[branch]++;
      end else if (acquired[branch] < 0 && output_index + 1 - clean_start[branch] >= CLEAN_RUN) begin
        acquired[branch] = clean_start[branch];
      end
    end
  endfunction

  // ==========================================================================
  // Model set-up through the register map
  // ==========================================================================

  function automatic void configure(xpic_model target);
    target.reset();
    target.write_register(ADDRESS_MODULATION, modulation);
    target.write_register(ADDRESS_CTRL, 3);
    target.write_register(ADDRESS_PLL_GAIN, pll_gain);
    target.write_register(ADDRESS_LMS_STEP, step);
    target.write_register(ADDRESS_START_GAIN_H, gain_word[0]);
    target.write_register(ADDRESS_START_GAIN_V, gain_word[1]);
    target.write_register(ADDRESS_DESKEW, 32'h0001_0000);
    if (target.read_register(ADDRESS_START_GAIN_H) != gain_word[0]
        || target.read_register(ADDRESS_START_GAIN_V) != gain_word[1])
      $fatal(1, "LEVEL ERROR start gains do not read back");
  endfunction

  // LLR words of the two models must agree codeword by codeword
  function automatic void compare_codewords();
    while (model.expected.size() > 0 && package_model.expected.size() > 0) begin
      xpic_codeword mine;
      xpic_codeword theirs;
      mine   = model.expected.pop_front();
      theirs = package_model.expected.pop_front();
      if (mine.words.size() != theirs.words.size())
        $fatal(1, "LEVEL ERROR codeword %0d: %0d words, the model gives %0d", mine.number,
               mine.words.size(), theirs.words.size());
      foreach (mine.words[word])
        if (mine.words[word] != theirs.words[word])
          $fatal(1, "LEVEL ERROR codeword %0d word %0d: %08h, the model gives %08h", mine.number, word,
                 mine.words[word], theirs.words[word]);
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    real    phase[2];
    real    drift[2];
    int     bits;
    int     spacing;
    int     codewords;
    string  text;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("modulation=%d", modulation));
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("level=%f", level[0]));
    level[1] = level[0];
    void'($value$plusargs("level_v=%f", level[1]));
    void'($value$plusargs("gain_db=%f", gain_db[0]));
    gain_db[1] = gain_db[0];
    void'($value$plusargs("gain_db_v=%f", gain_db[1]));
    void'($value$plusargs("phase=%f", phase_deg));
    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("ladder=%d", ladder));
    void'($value$plusargs("pll_gain=%h", pll_gain));
    void'($value$plusargs("nco=%s", rounding));
    if (rounding != "floor" && rounding != "even" && rounding != "up" && rounding != "commit")
      $fatal(1, "LEVEL ERROR unknown NCO rounding %s", rounding);
    if ($test$plusargs("unity_gain")) fixed_gain = 1;

    random_state = random_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random_word());

    // Start gain from the level, offset by gain_db; unity_gain keeps 1.0
    for (int branch = 0; branch < 2; branch++) begin
      if (fixed_gain) gain_word[branch] = RESET_START_GAIN;
      else gain_word[branch] = start_gain_word(level[branch] / $pow(10.0, gain_db[branch] / 20.0));
    end
    if (step < 0) step = RESET_LMS_STEP;

    model = new();
    model.rounding = rounding;
    configure(model);
    if (rounding == "commit") begin
      package_model = new();
      configure(package_model);
    end

    phase    = '{phase_deg * PI / 180.0, -phase_deg * PI / 180.0};
    drift    = '{DRIFT_H, DRIFT_V};
    if ($value$plusargs("drift=%f", drift_rate)) drift = '{drift_rate, -drift_rate};
    outputs  = 0;
    acquired    = '{-1, -1};
    clean_start = '{0, 0};
    wrong_after = '{0, 0};
    wrong_total = '{0, 0};
    tail_outputs = 0;
    for (int branch = 0; branch < 2; branch++)
      for (int turn = 0; turn < 5; turn++) tail_turn[branch][turn] = 0;

    for (int index = 0; index < symbols; index++) begin
      real     sent_i[2];
      real     sent_q[2];
      symbol_t symbol[2];

      // With a ladder the far end starts at QPSK and steps up one
      // modulation every ladder frames, each written before its frame start
      if (index % FRAME_LENGTH == 0) begin
        int sent_modulation;
        sent_modulation = modulation;
        if (ladder > 0 && index / FRAME_LENGTH / ladder < modulation) sent_modulation = index / FRAME_LENGTH / ladder;
        model.write_register(ADDRESS_MODULATION, sent_modulation);
        if (rounding == "commit") package_model.write_register(ADDRESS_MODULATION, sent_modulation);
        bits    = ((sent_modulation > 4) ? 4 : sent_modulation) + 1;
        spacing = 1 << (9 - bits);
      end

      for (int polarization = 0; polarization < 2; polarization++) begin
        sent_i[polarization] = (2 * int'(random_word() % (1 << bits)) - (1 << bits) + 1) * spacing;
        sent_q[polarization] = (2 * int'(random_word() % (1 << bits)) - (1 << bits) + 1) * spacing;
      end
      for (int polarization = 0; polarization < 2; polarization++) begin
        real mixed_i;
        real mixed_q;
        real gain;
        mixed_i = sent_i[polarization]
                + LEAK_MAGNITUDE * ($cos(LEAK_ANGLE) * sent_i[1 - polarization] - $sin(LEAK_ANGLE) * sent_q[1 - polarization]);
        mixed_q = sent_q[polarization]
                + LEAK_MAGNITUDE * ($sin(LEAK_ANGLE) * sent_i[1 - polarization] + $cos(LEAK_ANGLE) * sent_q[1 - polarization]);
        phase[polarization] = phase[polarization] + drift[polarization];
        gain = BENCH_GAIN * level[polarization];
        symbol[polarization].frame    = (index % FRAME_LENGTH == 0);
        symbol[polarization].sample_i = 10'(quantize(gain * (mixed_i * $cos(phase[polarization]) - mixed_q * $sin(phase[polarization]))
                                                     + NOISE_FRACTION * spacing * random_normal()));
        symbol[polarization].sample_q = 10'(quantize(gain * (mixed_i * $sin(phase[polarization]) + mixed_q * $cos(phase[polarization]))
                                                     + NOISE_FRACTION * spacing * random_normal()));
        symbol[polarization].sent_i   = 10'($rtoi(sent_i[polarization]));
        symbol[polarization].sent_q   = 10'($rtoi(sent_q[polarization]));
      end

      model.take_pair(symbol[0], symbol[1]);
      if (model.completed) begin
        bit tail;
        tail = (outputs >= (3 * symbols) / 4);
        tally(outputs, tail);
        if (tail) tail_outputs++;
        outputs++;
      end

      // The package's model through its own deskew, one symbol pair a slot
      if (rounding == "commit") begin
        package_model.receive(longint'(3 * index + 3), 1, symbol[0], 1, symbol[1]);
        compare_codewords();
        if (package_model.channel_errors != model.channel_errors)
          $fatal(1, "LEVEL ERROR symbol %0d: %0d decision errors, the model counts %0d", index,
                 model.channel_errors, package_model.channel_errors);
      end else begin
        model.expected.delete();
      end
    end
    codewords = model.codewords_made;

    // One result line, parsed by the driver
    text = $sformatf("LEVEL modulation=%0d level_h=%0.3f level_v=%0.3f gain_h=%04h gain_v=%04h phase=%0.1f step=%0d",
                     modulation, level[0], level[1], gain_word[0], gain_word[1], phase_deg, step);
    text = {text, $sformatf(" ladder=%0d drift=%0.2e", ladder, drift[0])};
    text = {text, $sformatf(" pll_gain=%04h nco=%s seed=%0d outputs=%0d checked=%0d",
                            pll_gain, rounding, seed, outputs, (rounding == "commit") ? codewords : 0)};
    for (int branch = 0; branch < 2; branch++) begin
      string name;
      int    dominant;
      name = (branch == 0) ? "h" : "v";
      dominant = 0;
      for (int turn = 1; turn < 5; turn++) if (tail_turn[branch][turn] > tail_turn[branch][dominant]) dominant = turn;
      text = {text, $sformatf(" acquired_%s=%0d wrong_after_%s=%0d wrong_%s=%0d tail_wrong_%s=%0d tail_turn_%s=%0d",
                              name, acquired[branch], name, wrong_after[branch], name, wrong_total[branch],
                              name, tail_outputs - tail_turn[branch][0], name, dominant)};
    end
    $display("%s tail=%0d", text, tail_outputs);
    $finish;
  end

endmodule
