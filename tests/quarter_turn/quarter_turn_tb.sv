// ============================================================================
// quarter_turn_tb.sv  Quarter-turn step runs on the model
// ============================================================================

module quarter_turn_tb;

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
  localparam int  LADDER_FRAMES  = 2;
  localparam int  HOLD_FRAMES    = 4;

  // PILOT words of the final revision: the joint bit alone, and pilots on
  // with P = 64 and L = 32 (KD at its reset value)
  localparam bit [31:0] PILOT_JOINT  = 32'h0006_03F2;
  localparam bit [31:0] PILOT_ACTIVE = 32'h0006_0079;
  localparam bit [31:0] PILOT_RESET  = 32'h0006_03F0;
  localparam int        PILOT_PERIOD = 64;
  localparam int        PILOT_BLOCK  = 32;
  localparam int        PILOT_SEED[2] = '{9'h1FF, 9'h155};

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
  // Run settings
  // ==========================================================================

  int     seed       = 1;
  int     modulation = 4;
  real    level      = 0.5;
  int     turns[2]   = '{1, 0};
  real    offset[2]  = '{0.0, 0.0};
  int     command[2] = '{-1, -1};
  int     after      = 16384;
  string  scenario   = "recover";
  bit     final_revision;

  xpic_model model;
  longint    cycle;
  int        symbol_index;
  int        sent_modulation;
  real       channel_phase[2];
  bit        pilots_sent;
  int        pilot_register[2];

  // ==========================================================================
  // Decision record
  // ==========================================================================

  // For every completed output: wrong decisions and the quarter turn of each
  // branch's decision against the sent point
  int  output_wrong[$];
  int  output_turn[2][$];
  int  errors_seen[2];

  task automatic note_outputs(int first);
    for (int index = first; index < model.outputs_done; index++) begin
      int wrong;
      wrong = 0;
      for (int branch = 0; branch < 2; branch++) begin
        if (model.branch_errors[branch] != errors_seen[branch]) wrong++;
        errors_seen[branch] = model.branch_errors[branch];
        output_turn[branch].push_back(model.decision_turn[branch]);
      end
      output_wrong.push_back(wrong);
    end
  endtask

  // ==========================================================================
  // Symbols
  // ==========================================================================

  // One pair of symbols, one slot apart, through the model's deskew. With
  // the ladder the far end starts at QPSK and steps up every LADDER_FRAMES
  // frames; each step is written before its frame start.
  task automatic send_symbol();
    real     sent_i[2];
    real     sent_q[2];
    symbol_t symbol[2];
    int      bits;
    int      spacing;
    int      first;

    if (symbol_index % FRAME_LENGTH == 0) begin
      int ladder_step;
      ladder_step = symbol_index / FRAME_LENGTH / LADDER_FRAMES;
      sent_modulation = (ladder_step < modulation) ? ladder_step : modulation;
      model.write_register(ADDRESS_MODULATION, sent_modulation);
    end
    bits    = sent_modulation + 1;
    spacing = 1 << (9 - bits);

    for (int polarization = 0; polarization < 2; polarization++) begin
      sent_i[polarization] = (2 * int'(random_word() % (1 << bits)) - (1 << bits) + 1) * spacing;
      sent_q[polarization] = (2 * int'(random_word() % (1 << bits)) - (1 << bits) + 1) * spacing;
    end

    // Pilot pairs carry the corner that each polarization's sequence picks
    if (pilots_sent) begin
      int position;
      position = symbol_index % FRAME_LENGTH;
      if (position == 0) pilot_register = PILOT_SEED;
      if (position % PILOT_PERIOD < PILOT_BLOCK) begin
        for (int polarization = 0; polarization < 2; polarization++) begin
          bit first_bit;
          bit second_bit;
          first_bit  = pilot_register[polarization][8] ^ pilot_register[polarization][4];
          second_bit = pilot_register[polarization][7] ^ pilot_register[polarization][3];
          pilot_register[polarization] = ((pilot_register[polarization] << 2) | (first_bit << 1) | second_bit) & 9'h1FF;
          sent_i[polarization] = (first_bit ? -1 : 1) * ((1 << bits) - 1) * spacing;
          sent_q[polarization] = (second_bit ? -1 : 1) * ((1 << bits) - 1) * spacing;
        end
      end
    end
    for (int polarization = 0; polarization < 2; polarization++) begin
      real mixed_i;
      real mixed_q;
      real gain;
      mixed_i = sent_i[polarization]
              + LEAK_MAGNITUDE * ($cos(LEAK_ANGLE) * sent_i[1 - polarization] - $sin(LEAK_ANGLE) * sent_q[1 - polarization]);
      mixed_q = sent_q[polarization]
              + LEAK_MAGNITUDE * ($sin(LEAK_ANGLE) * sent_i[1 - polarization] + $cos(LEAK_ANGLE) * sent_q[1 - polarization]);
      channel_phase[polarization] += (polarization == 0) ? DRIFT_H : DRIFT_V;
      gain = BENCH_GAIN * level;
      symbol[polarization].frame    = (symbol_index % FRAME_LENGTH == 0);
      symbol[polarization].sample_i = 10'(quantize(gain * (mixed_i * $cos(channel_phase[polarization])
                                                           - mixed_q * $sin(channel_phase[polarization]))
                                                   + NOISE_FRACTION * spacing * random_normal()));
      symbol[polarization].sample_q = 10'(quantize(gain * (mixed_i * $sin(channel_phase[polarization])
                                                           + mixed_q * $cos(channel_phase[polarization]))
                                                   + NOISE_FRACTION * spacing * random_normal()));
      symbol[polarization].sent_i   = 10'($rtoi(sent_i[polarization]));
      symbol[polarization].sent_q   = 10'($rtoi(sent_q[polarization]));
    end

    first = model.outputs_done;
    cycle += 3;
    model.receive(cycle, 1, symbol[0], 1, symbol[1]);
    if (model.outputs_done < first) first = 0;
    note_outputs(first);
    symbol_index++;
  endtask

  // Symbols up to the given index
  task automatic send_until(int last);
    while (symbol_index < last) send_symbol();
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Quarter turn that every one of the count outputs before end gives the
  // branch, or -1 where they differ
  function automatic int steady_turn(int branch, int end_index, int count);
    int turn;
    if (end_index < count) return -1;
    turn = output_turn[branch][end_index - 1];
    for (int index = end_index - count; index < end_index; index++)
      if (output_turn[branch][index] != turn) return -1;
    return turn;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int        command_symbol;
    int        first_after;
    int        recovery;
    int        clean_start;
    int        clean_found;
    int        wrong_later;
    int        turned;
    int        isolated;
    int        locked_before[2];
    int        locked_after[2];
    bit [31:0] gain;
    bit [31:0] step;
    string     text;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("modulation=%d", modulation));
    void'($value$plusargs("level=%f", level));
    void'($value$plusargs("turn_h=%d", turns[0]));
    void'($value$plusargs("turn_v=%d", turns[1]));
    void'($value$plusargs("command_h=%d", command[0]));
    void'($value$plusargs("command_v=%d", command[1]));
    void'($value$plusargs("offset_h=%f", offset[0]));
    void'($value$plusargs("offset_v=%f", offset[1]));
    void'($value$plusargs("after=%d", after));
    void'($value$plusargs("scenario=%s", scenario));
    for (int branch = 0; branch < 2; branch++) if (command[branch] < 0) command[branch] = turns[branch];

    random_state = random_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random_word());

    // Bring-up as integration rule I10 gives it
    model = new();
    final_revision = (ID_VALUE[15:8] & 8'h0F) == 8'h02;
    if (!final_revision && (scenario == "joint" || scenario == "pilots" || scenario == "pilots_cleared"))
      $fatal(1, "QUARTER ERROR scenario %s needs the final revision's model", scenario);
    gain = start_gain_word(level);
    model.write_register(ADDRESS_CTRL, 3);
    model.write_register(ADDRESS_START_GAIN_H, gain);
    model.write_register(ADDRESS_START_GAIN_V, gain);
    if (scenario == "joint") model.write_register(8'h10, PILOT_JOINT);
    if (scenario == "pilots" || scenario == "pilots_cleared") begin
      model.write_register(8'h10, PILOT_ACTIVE);
      pilots_sent = 1;
    end
    model.write_register(ADDRESS_DESKEW, 32'h0001_0000);
    for (int branch = 0; branch < 2; branch++) channel_phase[branch] = turns[branch] * PI / 2.0 + offset[branch] * PI / 180.0;
    errors_seen  = '{0, 0};
    cycle        = 0;
    symbol_index = 0;

    // Locked before the command, which lands mid-frame
    command_symbol = (LADDER_FRAMES * modulation + HOLD_FRAMES) * FRAME_LENGTH + 1000;
    if (scenario == "pll_off") begin
      send_until(command_symbol - 1000);
      model.write_register(ADDRESS_CTRL, 1);
    end
    send_until(command_symbol);
    for (int branch = 0; branch < 2; branch++) locked_before[branch] = steady_turn(branch, output_wrong.size(), CLEAN_RUN);

    // The decoder's case: the count is the quarter turn that the branch's
    // decisions show, whatever the start phase made the loop choose
    if (scenario == "decoder")
      for (int branch = 0; branch < 2; branch++) command[branch] = (locked_before[branch] > 0) ? locked_before[branch] : 0;

    // Command, and what the scenario puts beside it before the next output
    first_after = output_wrong.size();
    step = command[0] | (command[1] << 2);
    case (scenario)
      "recover", "joint", "pilots", "pll_off", "planted", "decoder": model.write_register(ADDRESS_QUARTER_TURN, step);
      "pilots_cleared": begin
        model.write_register(8'h10, PILOT_RESET);
        model.write_register(ADDRESS_QUARTER_TURN, step);
      end
      "twice": begin
        model.write_register(ADDRESS_QUARTER_TURN, 32'h5);
        model.write_register(ADDRESS_QUARTER_TURN, ((command[0] + 3) % 4) | (((command[1] + 3) % 4) << 2));
      end
      "flush": begin
        model.write_register(ADDRESS_QUARTER_TURN, step);
        model.write_register(ADDRESS_DESKEW, 0);
      end
      "restart": begin
        model.write_register(ADDRESS_QUARTER_TURN, step);
        model.write_register(ADDRESS_DESKEW, 32'h0001_0000);
      end
      "reset": begin
        model.write_register(ADDRESS_QUARTER_TURN, step);
        model.reset();
        model.write_register(ADDRESS_CTRL, 3);
        model.write_register(ADDRESS_MODULATION, sent_modulation);
        model.write_register(ADDRESS_START_GAIN_H, gain);
        model.write_register(ADDRESS_START_GAIN_V, gain);
        model.write_register(ADDRESS_DESKEW, 32'h0001_0000);
      end
      default: $fatal(1, "QUARTER ERROR unknown scenario %s", scenario);
    endcase
    if (scenario == "pilots_cleared") begin
      send_until((symbol_index / FRAME_LENGTH + 1) * FRAME_LENGTH);
      pilots_sent = 0;
    end
    if (scenario == "pll_off") begin
      int frame_end;
      frame_end = (symbol_index / FRAME_LENGTH + 1) * FRAME_LENGTH;
      send_until(frame_end - 500);
      model.write_register(ADDRESS_CTRL, 3);
    end
    send_until(command_symbol + after);

    // Outputs from the command to the start of the first clean run of
    // CLEAN_RUN outputs, and wrong outputs after that run began
    recovery    = -1;
    clean_start = first_after;
    clean_found = 0;
    wrong_later = 0;
    for (int index = first_after; index < output_wrong.size(); index++) begin
      if (!clean_found) begin
        if (output_wrong[index] != 0) clean_start = index + 1;
        else if (index + 1 - clean_start >= CLEAN_RUN) begin
          clean_found = 1;
          recovery    = clean_start - first_after;
        end
      end else if (output_wrong[index] != 0) begin
        wrong_later++;
      end
    end
    for (int branch = 0; branch < 2; branch++) locked_after[branch] = steady_turn(branch, output_wrong.size(), CLEAN_RUN);

    // Outputs from the command through the last one that a branch decided a
    // whole quarter turn off, and wrong outputs that no quarter turn explains
    turned   = 0;
    isolated = 0;
    for (int index = first_after; index < output_wrong.size(); index++) begin
      bit whole;
      bit other;
      whole = 0;
      other = 0;
      for (int branch = 0; branch < 2; branch++) begin
        if (output_turn[branch][index] inside {[1:3]}) whole = 1;
        if (output_turn[branch][index] == 4) other = 1;
      end
      if (whole) turned = index + 1 - first_after;
      else if (other) isolated++;
    end

    // One result line, parsed by the driver
    text = $sformatf("QUARTER scenario=%s revision=%s modulation=%0d level=%0.2f turn_h=%0d turn_v=%0d",
                     scenario, final_revision ? "final" : "base", modulation, level, turns[0], turns[1]);
    text = {text, $sformatf(" command=%0h seed=%0d outputs=%0d before_h=%0d before_v=%0d", step, seed,
                            output_wrong.size(), locked_before[0], locked_before[1])};
    text = {text, $sformatf(" recovery=%0d wrong_later=%0d after_h=%0d after_v=%0d", recovery, wrong_later,
                            locked_after[0], locked_after[1])};
    text = {text, $sformatf(" turned=%0d isolated=%0d", turned, isolated)};
    $display("%s", text);
    $finish;
  end

endmodule
