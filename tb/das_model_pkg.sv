package das_model_pkg;

  localparam int LANES = 6;
  localparam int DEPTH = 64;
  localparam int BANDS = das_pkg::BANDS;
  localparam int MAX_BANDS = 12;
  localparam int MACROS_PER_LANE = BANDS + 10;
  localparam int FAIL_BITS = 128;
  localparam int RANK_ENTRIES = 16;

  localparam int TYPE_HISTORY = 1;
  localparam int TYPE_ENERGY = 2;
  localparam int TYPE_RANKING = 3;
  localparam int HISTORY_BEATS = 49;
  localparam int ENERGY_BEATS = 1;
  localparam int RANKING_BEATS = 2;

  // log code fraction T
  localparam int LOG_FRACTION [64] = '{
    0, 6, 11, 17, 22, 28, 33, 38,
    44, 49, 54, 59, 63, 68, 73, 78,
    82, 87, 92, 96, 100, 105, 109, 113,
    118, 122, 126, 130, 134, 138, 142, 146,
    150, 154, 157, 161, 165, 169, 172, 176,
    179, 183, 186, 190, 193, 197, 200, 203,
    207, 210, 213, 216, 220, 223, 226, 229,
    232, 235, 238, 241, 244, 247, 250, 253
  };

  // magnitude correction C
  localparam int MAGNITUDE_CORRECTION [64] = '{
    256, 240, 225, 211, 198, 185, 172, 161,
    150, 139, 130, 120, 112, 104, 96, 89,
    82, 76, 70, 65, 60, 55, 51, 47,
    44, 40, 37, 34, 31, 29, 26, 24,
    22, 21, 19, 17, 16, 15, 13, 12,
    11, 10, 10, 9, 8, 7, 7, 6,
    6, 5, 5, 4, 4, 4, 3, 3,
    3, 3, 2, 2, 2, 2, 2, 2
  };

  // cordic angles A
  localparam int CORDIC_ANGLE [16] = '{
    8192, 4836, 2555, 1297, 651, 326, 163, 81,
    41, 20, 10, 5, 3, 1, 1, 0
  };

  // coefficient reset values
  localparam int COEF_RESET [12] = '{
    32610, 32138, 31357, 30274, 28899, 27246,
    25330, 23170, 20788, 18205, 15447, 12540
  };

  // register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_FLAG_WIDTH = 16'h000C;
  localparam logic [15:0] ADDRESS_FLAG_POS = 16'h0010;
  localparam logic [15:0] ADDRESS_BIST_CMD = 16'h0014;
  localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h0018;
  localparam logic [15:0] ADDRESS_HIST_OVERRUNS = 16'h0028;
  localparam logic [15:0] ADDRESS_ENERGY_DROPS = 16'h002C;
  localparam logic [15:0] ADDRESS_RANK_DROPS = 16'h0030;
  localparam logic [15:0] ADDRESS_SNAP_COUNT = 16'h0034;
  localparam logic [15:0] ADDRESS_RANK_SNAP = 16'h0038;
  localparam logic [15:0] ADDRESS_RANK = 16'h0040;
  localparam logic [15:0] ADDRESS_PCFG = 16'h0100;

  localparam int PCFG_PWR_FLOOR = 8'h00;
  localparam int PCFG_INNER_FLOOR = 8'h01;
  localparam int PCFG_POL_THRESHOLD = 8'h02;
  localparam int PCFG_SHIFTS = 8'h03;
  localparam int PCFG_BAND_EN = 8'h04;
  localparam int PCFG_CTRL_MIRROR = 8'h05;
  localparam int PCFG_COEF = 8'h10;

  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_HIST = 1;
  localparam int CTRL_RANK = 2;
  localparam int CTRL_ENERGY = 3;

  localparam int STATUS_FLAG_STICKY = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_FAIL_ANY = 3;
  localparam int STATUS_BIST_REFUSED = 4;
  localparam int STATUS_ENABLE_REFUSED = 5;

  typedef logic [31:0] step_word_t;

  // number formats

  function automatic int log_code(longint unsigned value);
    int lead;
    longint unsigned fraction;
    if (value == 0) begin
      return 0;
    end
    lead = 63;
    while (value[lead] == 1'b0) begin
      lead--;
    end
    fraction = ((value << 6) >> lead) & 64'd63;
    return 256 * lead + LOG_FRACTION[fraction];
  endfunction

  function automatic int magnitude_log(int real_part, int imaginary_part);
    int real_code;
    int imaginary_code;
    int larger;
    int smaller;
    int index;
    real_code = log_code(real_part < 0 ? -real_part : real_part);
    imaginary_code = log_code(imaginary_part < 0 ? -imaginary_part : imaginary_part);
    larger = real_code > imaginary_code ? real_code : imaginary_code;
    smaller = real_code > imaginary_code ? imaginary_code : real_code;
    index = (larger - smaller) >> 4;
    if (index > 63) begin
      index = 63;
    end
    return 2 * larger + MAGNITUDE_CORRECTION[index];
  endfunction

  function automatic logic [15:0] cordic_phase(int real_part, int imaginary_part);
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic signed [25:0] next_x;
    logic signed [25:0] next_y;
    logic [15:0] z;
    if (real_part < 0) begin
      x = 26'(-real_part);
      y = 26'(-imaginary_part);
      z = 16'd32768;
    end
    else begin
      x = 26'(real_part);
      y = 26'(imaginary_part);
      z = 16'd0;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z = z + 16'(CORDIC_ANGLE[i]);
      end
      else begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z = z - 16'(CORDIC_ANGLE[i]);
      end
      x = next_x;
      y = next_y;
    end
    return z;
  endfunction

  function automatic int coefficient(logic [79:0] word, int entry, bit imaginary);
    logic signed [9:0] part;
    part = word[20 * entry + 10 * imaginary +: 10];
    return int'(part);
  endfunction

  function automatic int signed_16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // partition configuration

  class das_config;
    int power_floor;
    int inner_floor;
    int pol_threshold;
    int act_shift;
    int base_shift;
    int band_enable;
    int coef [MAX_BANDS];

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      power_floor = 16'h0400;
      inner_floor = 16'h0400;
      pol_threshold = 16'h0100;
      act_shift = 3;
      base_shift = 4;
      band_enable = (1 << BANDS) - 1;
      for (int band = 0; band < MAX_BANDS; band++) begin
        coef[band] = band < BANDS ? COEF_RESET[band] : 0;
      end
    endfunction

    // register view of a PCFG index, and whether it is mapped
    function bit read(int index, output logic [31:0] value);
      value = 0;
      case (index)
        PCFG_PWR_FLOOR: value = 32'(power_floor);
        PCFG_INNER_FLOOR: value = 32'(inner_floor);
        PCFG_POL_THRESHOLD: value = 32'(pol_threshold);
        PCFG_SHIFTS: value = 32'(act_shift | (base_shift << 4));
        PCFG_BAND_EN: value = 32'(band_enable);
        default: begin
          if (index >= PCFG_COEF && index < PCFG_COEF + BANDS) begin
            value = 32'(coef[index - PCFG_COEF]);
          end
          else begin
            return 1'b0;
          end
        end
      endcase
      return 1'b1;
    endfunction

    function void write(int index, logic [31:0] value);
      case (index)
        PCFG_PWR_FLOOR: power_floor = int'(value[15:0]);
        PCFG_INNER_FLOOR: inner_floor = int'(value[15:0]);
        PCFG_POL_THRESHOLD: pol_threshold = int'(value[15:0]);
        PCFG_SHIFTS: begin
          act_shift = int'(value[3:0]);
          base_shift = int'(value[7:4]);
        end
        PCFG_BAND_EN: band_enable = int'(value) & ((1 << BANDS) - 1);
        default: begin
          if (index >= PCFG_COEF && index < PCFG_COEF + BANDS) begin
            coef[index - PCFG_COEF] = int'(value[15:0]);
          end
        end
      endcase
    endfunction
  endclass

  // step of one position

  class step_result;
    int real_part;
    int imaginary_part;
    int power_current;
    int power_previous;
    int log_current;
    int log_previous;
    int log_inner;
    int change_signed;
    logic [15:0] phase;
    logic [15:0] change;
  endclass

  function automatic step_result measure(logic [79:0] previous, logic [79:0] current, das_config settings);
    step_result result;
    int previous_real;
    int previous_imaginary;
    int current_real;
    int current_imaginary;
    bit power_low;
    bit inner_low;
    result = new();
    result.real_part = 0;
    result.imaginary_part = 0;
    result.power_current = 0;
    result.power_previous = 0;

    // inner product and powers
    for (int entry = 0; entry < 4; entry++) begin
      previous_real = coefficient(previous, entry, 1'b0);
      previous_imaginary = coefficient(previous, entry, 1'b1);
      current_real = coefficient(current, entry, 1'b0);
      current_imaginary = coefficient(current, entry, 1'b1);
      result.real_part += previous_real * current_real + previous_imaginary * current_imaginary;
      result.imaginary_part += previous_real * current_imaginary - previous_imaginary * current_real;
      result.power_current += current_real * current_real + current_imaginary * current_imaginary;
      result.power_previous += previous_real * previous_real + previous_imaginary * previous_imaginary;
    end

    // log domain
    result.log_current = log_code(longint'(result.power_current));
    result.log_previous = log_code(longint'(result.power_previous));
    result.log_inner = magnitude_log(result.real_part, result.imaginary_part);
    result.change_signed = result.log_current + result.log_previous - result.log_inner;

    // floors and clamp
    power_low = result.log_current < settings.power_floor || result.log_previous < settings.power_floor;
    inner_low = result.log_inner < settings.inner_floor;
    if (power_low) begin
      result.change = 16'd0;
      result.phase = 16'd0;
    end
    else if (inner_low) begin
      result.change = 16'hFFFF;
      result.phase = 16'd0;
    end
    else begin
      result.change = result.change_signed < 0 ? 16'd0 : 16'(result.change_signed);
      result.phase = cordic_phase(result.real_part, result.imaginary_part);
    end
    return result;
  endfunction

  // records

  class energy_record;
    int lane;
    int snapshot;
    int position;
    int exponent;
    int energy [MAX_BANDS];
    bit known;
    int done_edge;

    function logic [255:0] beat();
      logic [255:0] word;
      word = '0;
      word[63:60] = 4'(TYPE_ENERGY);
      word[59:57] = 3'(lane);
      word[56:48] = 9'(ENERGY_BEATS);
      word[47:32] = 16'(snapshot);
      word[31:23] = 9'(position);
      word[22:18] = 5'(exponent);
      for (int band = 0; band < MAX_BANDS; band++) begin
        word[64 + 16 * band +: 16] = 16'(energy[band]);
      end
      return word;
    endfunction
  endclass

  class ranking_record;
    int snapshot;
    int done_edge;
    logic [27:0] entry [RANK_ENTRIES];

    function logic [511:0] payload();
      logic [511:0] word;
      word = '0;
      word[63:60] = 4'(TYPE_RANKING);
      word[56:48] = 9'(RANKING_BEATS);
      word[47:32] = 16'(snapshot);
      for (int rank = 0; rank < RANK_ENTRIES; rank++) begin
        word[64 + 28 * rank +: 28] = entry[rank];
      end
      return word;
    endfunction
  endclass

  class history_record;
    int snapshot;
    int done_edge;
    logic [63:0] word [LANES][32];

    function logic [255:0] beat(int index);
      logic [255:0] value;
      int lane;
      int first;
      value = '0;
      if (index == 0) begin
        value[63:60] = 4'(TYPE_HISTORY);
        value[56:48] = 9'(HISTORY_BEATS);
        value[47:32] = 16'(snapshot);
      end
      else begin
        lane = (index - 1) % LANES;
        first = 4 * ((index - 1) / LANES);
        for (int part = 0; part < 4; part++) begin
          value[64 * part +: 64] = word[lane][first + part];
        end
      end
      return value;
    endfunction
  endclass

  class position_result;
    bit compare_valid;
    step_word_t step;
    bit raised;
    int activity;
    energy_record energy;
  endclass

  // one partition

  class partition_model;
    int lane;
    logic [79:0] matrix [DEPTH];
    int activity [DEPTH];
    int baseline [DEPTH];
    bit block_flag [DEPTH];
    logic [31:0] state_one [MAX_BANDS][DEPTH];
    logic [31:0] state_two [MAX_BANDS][DEPTH];
    bit state_known [MAX_BANDS][DEPTH];
    bit current_map [DEPTH];
    bit previous_map [DEPTH];
    step_word_t step [DEPTH];

    function new(int lane_number);
      lane = lane_number;
      for (int index = 0; index < DEPTH; index++) begin
        matrix[index] = '0;
        activity[index] = 0;
        baseline[index] = 0;
        block_flag[index] = 1'b0;
        step[index] = '0;
      end
      clear_maps();
      forget_states();
    endfunction

    function void clear_maps();
      for (int index = 0; index < DEPTH; index++) begin
        current_map[index] = 1'b0;
        previous_map[index] = 1'b0;
      end
    endfunction

    // memory contents undefined after BIST or reset
    function void forget_states();
      for (int band = 0; band < MAX_BANDS; band++) begin
        for (int index = 0; index < DEPTH; index++) begin
          state_known[band][index] = 1'b0;
          state_one[band][index] = '0;
          state_two[band][index] = '0;
        end
      end
    endfunction

    function void begin_snapshot();
      for (int index = 0; index < DEPTH; index++) begin
        previous_map[index] = current_map[index];
        current_map[index] = 1'b0;
        step[index] = '0;
      end
    endfunction

    function position_result take(int index, logic [79:0] word, int snapshot, das_config settings, bit energy_enable);
      position_result result;
      step_result measured;
      int magnitude;
      int new_activity;
      int new_baseline;
      bit block_start;
      bit block_end;
      bit new_flag;
      logic [31:0] old_one;
      logic [31:0] old_two;
      logic [31:0] input_step;
      logic [31:0] update;
      longint product;

      result = new();
      result.compare_valid = previous_map[index];
      result.raised = 1'b0;
      result.energy = null;
      current_map[index] = 1'b1;

      // priming
      if (!result.compare_valid) begin
        matrix[index] = word;
        activity[index] = 0;
        baseline[index] = 0;
        block_flag[index] = 1'b0;
        result.step = '0;
        result.activity = 0;
        step[index] = result.step;
        return result;
      end

      measured = measure(matrix[index], word, settings);
      result.step = {measured.phase, measured.change};

      // running statistics
      magnitude = measured.phase == 16'h8000 ? 32768 : signed_16(measured.phase);
      if (magnitude < 0) begin
        magnitude = -magnitude;
      end
      new_activity = activity[index] + ((magnitude - activity[index]) >>> settings.act_shift);
      new_baseline = baseline[index] + ((int'(measured.change) - baseline[index]) >>> settings.base_shift);
      result.raised = int'(measured.change) > baseline[index] + settings.pol_threshold;
      result.activity = new_activity & 16'hFFFF;

      // goertzel bank
      block_start = ((snapshot + index) % 64) == 0;
      block_end = ((snapshot + index) % 64) == 63;
      input_step = 32'($signed(measured.phase));
      for (int band = 0; band < BANDS; band++) begin
        if (settings.band_enable[band]) begin
          old_one = block_start ? 32'd0 : state_one[band][index];
          old_two = block_start ? 32'd0 : state_two[band][index];
          product = longint'(signed_16(16'(settings.coef[band]))) * longint'($signed(old_one));
          update = input_step + 32'(product >>> 14) - old_two;
          state_two[band][index] = old_one;
          state_one[band][index] = update;
          if (block_start) begin
            state_known[band][index] = 1'b1;
          end
        end
      end
      new_flag = block_start ? 1'b1 : block_flag[index];

      matrix[index] = word;
      activity[index] = result.activity;
      baseline[index] = new_baseline & 16'hFFFF;
      block_flag[index] = new_flag;
      step[index] = result.step;

      if (block_end && new_flag && energy_enable) begin
        result.energy = energy_of(index, snapshot, settings);
      end
      return result;
    endfunction

    function energy_record energy_of(int index, int snapshot, das_config settings);
      energy_record record;
      longint one;
      longint two;
      longint u;
      longint v;
      longint value;
      bit fits;
      record = new();
      record.lane = lane;
      record.snapshot = snapshot & 16'hFFFF;
      record.position = 6 * index + lane;
      record.known = 1'b1;

      // shared exponent
      record.exponent = 16;
      for (int exponent = 16; exponent >= 0; exponent--) begin
        fits = 1'b1;
        for (int band = 0; band < BANDS; band++) begin
          if (settings.band_enable[band]) begin
            one = longint'($signed(state_one[band][index])) >>> exponent;
            two = longint'($signed(state_two[band][index])) >>> exponent;
            if (one < -32768 || one > 32767 || two < -32768 || two > 32767) begin
              fits = 1'b0;
            end
          end
        end
        if (fits) begin
          record.exponent = exponent;
        end
      end

      // band energies
      for (int band = 0; band < MAX_BANDS; band++) begin
        record.energy[band] = 0;
        if (band < BANDS && settings.band_enable[band]) begin
          if (!state_known[band][index]) begin
            record.known = 1'b0;
          end
          u = longint'($signed(state_one[band][index])) >>> record.exponent;
          v = longint'($signed(state_two[band][index])) >>> record.exponent;
          value = u * u + v * v - ((longint'(signed_16(16'(settings.coef[band]))) * u) >>> 14) * v;
          if (value < 0) begin
            value = 0;
          end
          if (value > 64'hFFFF_FFFF) begin
            value = 64'hFFFF_FFFF;
          end
          record.energy[band] = int'(value[31:16]);
        end
      end
      return record;
    endfunction
  endclass

  // snapshot events for the flag

  class flag_event;
    int sample_edge;
    int position;
    int width;
  endclass

  // whole block

  class das_model;
    partition_model part [LANES];
    das_config settings;
    bit enable;
    bit history_enable;
    bit rank_enable;
    bit energy_enable;
    bit started;
    bit history_whole;
    int index;
    int snapshot;
    int accepted_snapshots;
    int accepted_positions;
    int epoch;

    // expected records
    history_record history [int];
    energy_record energy_waiting [$];
    ranking_record ranking_waiting [$];
    flag_event events [$];
    bit ranking_open;
    int ranking_snapshot;
    int ranking_count;
    int ranking_activity [384];
    int ranking_position [384];
    logic [27:0] rank_register [RANK_ENTRIES];
    int rank_register_snapshot;
    logic [27:0] rank_held [RANK_ENTRIES];
    int rank_held_snapshot;
    ranking_record published [$];

    // registers
    int flag_width;
    bit flag_sticky;
    int flag_position;
    bit bist_busy;
    bit bist_done;
    bit bist_refused;
    bit enable_refused;
    bit bist_fail [FAIL_BITS];

    // readout state that the bench sees, for the enable refusal
    bit history_open;

    function new();
      settings = new();
      for (int lane = 0; lane < LANES; lane++) begin
        part[lane] = new(lane);
      end
      epoch = 0;
      reset();
    endfunction

    // core reset
    function void reset();
      settings.set_defaults();
      enable = 1'b0;
      history_enable = 1'b0;
      rank_enable = 1'b0;
      energy_enable = 1'b0;
      started = 1'b0;
      history_whole = 1'b0;
      index = 64;
      snapshot = 0;
      epoch++;
      forget_expected();
      events.delete();
      ranking_open = 1'b0;
      for (int rank = 0; rank < RANK_ENTRIES; rank++) begin
        rank_register[rank] = '0;
        rank_held[rank] = '0;
      end
      rank_register_snapshot = 0;
      rank_held_snapshot = 0;
      published.delete();
      history_open = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        part[lane].clear_maps();
        part[lane].forget_states();
      end
      flag_width = 16;
      flag_sticky = 1'b0;
      flag_position = 0;
      bist_busy = 1'b0;
      bist_done = 1'b0;
      bist_refused = 1'b0;
      enable_refused = 1'b0;
      for (int bit_index = 0; bit_index < FAIL_BITS; bit_index++) begin
        bist_fail[bit_index] = 1'b0;
      end
    endfunction

    function void forget_expected();
      history.delete();
      energy_waiting.delete();
      ranking_waiting.delete();
    endfunction

    function int outstanding();
      int count;
      count = history.num() + ranking_waiting.size() + energy_waiting.size();
      return count;
    endfunction

    function logic [3:0] control();
      return {energy_enable, rank_enable, history_enable, enable};
    endfunction

    function bit history_held();
      return history.num() > 0 || history_open;
    endfunction

    // A write of CTRL as the block performs it, where only a rising enable
    // restarts. A refused enable leaves the other bits as written.
    function void write_control(logic [31:0] value);
      if (value[CTRL_ENABLE] && !enable && (bist_busy || history_held())) begin
        enable_refused = 1'b1;
        value[CTRL_ENABLE] = 1'b0;
      end
      if (value[CTRL_ENABLE] && !enable) begin
        started = 1'b0;
        index = 64;
        for (int lane = 0; lane < LANES; lane++) begin
          part[lane].clear_maps();
        end
        published.delete();

        // list of a snapshot cut short, never ranked
        ranking_open = 1'b0;
      end
      enable = value[CTRL_ENABLE];
      history_enable = value[CTRL_HIST];
      rank_enable = value[CTRL_RANK];
      energy_enable = value[CTRL_ENERGY];
    endfunction

    // BIST leaves every memory undefined
    function void bist_ran();
      for (int lane = 0; lane < LANES; lane++) begin
        part[lane].forget_states();
      end
    endfunction

    // one cycle of the snapshot port, as sampled at edge sample_edge
    function void take_cycle(int sample_edge, bit valid, bit sop, logic [479:0] data);
      position_result result;
      if (!enable || !valid) begin
        return;
      end
      if (sop) begin
        if (ranking_open) begin
          close_ranking(sample_edge);
        end

        // 63 positions still complete the snapshot: pair 31 is written with its missing half zero
        if (started && index == 62 && history_enable && history_whole) begin
          complete_history(sample_edge);
        end
        snapshot = started ? ((snapshot + 1) & 16'hFFFF) : 0;
        started = 1'b1;
        history_whole = 1'b1;
        index = 0;
        accepted_snapshots++;
        for (int lane = 0; lane < LANES; lane++) begin
          part[lane].begin_snapshot();
        end
        ranking_open = 1'b1;
        ranking_snapshot = snapshot;
        ranking_count = 0;
      end
      else if (started && index < 64) begin
        index++;
      end
      if (!started || index > 63) begin
        return;
      end

      // a pair left unwritten with CTRL.hist_en clear keeps the snapshot from completing
      if (index % 2 == 1 && !history_enable) begin
        history_whole = 1'b0;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        result = part[lane].take(index, data[80 * lane +: 80], snapshot, settings, energy_enable);
        accepted_positions++;
        ranking_activity[ranking_count] = result.activity;
        ranking_position[ranking_count] = 6 * index + lane;
        ranking_count++;
        if (result.raised) begin
          flag_event raised;
          raised = new();
          raised.sample_edge = sample_edge;
          raised.position = 6 * index + lane;
          raised.width = flag_width < 1 ? 1 : flag_width;
          events.push_back(raised);
          if (!flag_sticky) begin
            flag_sticky = 1'b1;
            flag_position = raised.position;
          end
        end
        if (result.energy != null) begin
          result.energy.done_edge = sample_edge;
          energy_waiting.push_back(result.energy);
        end
      end

      if (index == 63) begin
        close_ranking(sample_edge);
        if (history_enable && history_whole) begin
          complete_history(sample_edge);
        end
      end
    endfunction

    function void complete_history(int sample_edge);
      history_record record;
      record = new();
      record.snapshot = snapshot;
      record.done_edge = sample_edge;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int word = 0; word < 32; word++) begin
          record.word[lane][word] = {part[lane].step[2 * word + 1], part[lane].step[2 * word]};
        end
      end
      history[snapshot] = record;
    endfunction

    function void close_ranking(int sample_edge);
      ranking_record record;
      int best;
      bit taken [384];
      ranking_open = 1'b0;
      record = new();
      record.snapshot = ranking_snapshot;
      record.done_edge = sample_edge;
      for (int candidate = 0; candidate < ranking_count; candidate++) begin
        taken[candidate] = 1'b0;
      end

      // highest activity first, lower position on a tie
      for (int rank = 0; rank < RANK_ENTRIES; rank++) begin
        best = -1;
        for (int candidate = 0; candidate < ranking_count; candidate++) begin
          if (!taken[candidate]) begin
            if (best < 0 || ranking_activity[candidate] > ranking_activity[best]
                || (ranking_activity[candidate] == ranking_activity[best]
                    && ranking_position[candidate] < ranking_position[best])) begin
              best = candidate;
            end
          end
        end
        if (best < 0) begin
          record.entry[rank] = '0;
        end
        else begin
          taken[best] = 1'b1;
          record.entry[rank] = {1'b1, 9'(ranking_position[best]), 2'b00, 16'(ranking_activity[best])};
        end
        rank_register[rank] = record.entry[rank];
      end
      rank_register_snapshot = record.snapshot;
      published.push_back(record);
      if (published.size() > 16) begin
        void'(published.pop_front());
      end
      if (rank_enable) begin
        ranking_waiting.push_back(record);
      end
    endfunction

    // a read of RANK0 holds the rest of the newest ranking
    function void hold_ranking();
      for (int rank = 1; rank < RANK_ENTRIES; rank++) begin
        rank_held[rank] = rank_register[rank];
      end
      rank_held_snapshot = rank_register_snapshot;
    endfunction

    function void hold_published(ranking_record record);
      for (int rank = 1; rank < RANK_ENTRIES; rank++) begin
        rank_held[rank] = record.entry[rank];
      end
      rank_held_snapshot = record.snapshot;
    endfunction

    function ranking_record published_ranking(int snapshot);
      foreach (published[index]) begin
        if (published[index].snapshot == snapshot) begin
          return published[index];
        end
      end
      return null;
    endfunction

    // the flag as it should be seen after edge now_edge, given the latency
    function bit flag_expected(int now_edge, int latency);
      for (int item = events.size() - 1; item >= 0; item--) begin
        if (events[item].sample_edge + latency <= now_edge
            && now_edge <= events[item].sample_edge + latency + events[item].width - 1) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // old events no longer matter to the flag
    function void prune_events(int now_edge);
      while (events.size() > 0 && events[0].sample_edge + 300 + events[0].width < now_edge) begin
        void'(events.pop_front());
      end
    endfunction

    // register values that the model knows; care marks the bits to compare
    function void expected_register(logic [15:0] address, output logic [31:0] value, output logic [31:0] care);
      logic [15:0] word_address;
      int index;
      word_address = {address[15:2], 2'b00};
      value = '0;
      care = '1;
      if (word_address == ADDRESS_ID) begin
        value = {16'h4844, 8'h01, 8'(BANDS)};
      end
      else if (word_address == ADDRESS_CTRL) begin
        value = {28'd0, control()};
      end
      else if (word_address == ADDRESS_STATUS) begin
        value[STATUS_FLAG_STICKY] = flag_sticky;
        value[STATUS_BIST_BUSY] = bist_busy;
        value[STATUS_BIST_DONE] = bist_done;
        value[STATUS_BIST_FAIL_ANY] = fail_any();
        value[STATUS_BIST_REFUSED] = bist_refused;
        value[STATUS_ENABLE_REFUSED] = enable_refused;
      end
      else if (word_address == ADDRESS_FLAG_WIDTH) begin
        value = 32'(flag_width);
      end
      else if (word_address == ADDRESS_FLAG_POS) begin
        value = flag_sticky ? {1'b1, 22'd0, 9'(flag_position)} : 32'd0;
      end
      else if (word_address == ADDRESS_BIST_CMD) begin
        value = '0;
      end
      else if (word_address >= ADDRESS_BIST_FAIL && word_address < ADDRESS_BIST_FAIL + 16) begin
        index = (word_address - ADDRESS_BIST_FAIL) / 4;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          value[bit_index] = bist_fail[32 * index + bit_index];
        end
      end
      else if (word_address >= ADDRESS_HIST_OVERRUNS && word_address <= ADDRESS_SNAP_COUNT) begin
        care = '0;
      end
      else if (word_address == ADDRESS_RANK_SNAP) begin
        value = 32'(rank_held_snapshot & 16'hFFFF);
      end
      else if (word_address == ADDRESS_RANK) begin
        value = {4'd0, rank_register[0]};
      end
      else if (word_address > ADDRESS_RANK && word_address < ADDRESS_RANK + 64) begin
        value = {4'd0, rank_held[(word_address - ADDRESS_RANK) / 4]};
      end
      else if (word_address >= ADDRESS_PCFG && word_address < ADDRESS_PCFG + 1024) begin
        index = (word_address - ADDRESS_PCFG) / 4;
        if (index == PCFG_CTRL_MIRROR) begin
          value = {28'd0, control()};
        end
        else begin
          void'(settings.read(index, value));
        end
      end
    endfunction

    function bit fail_any();
      for (int bit_index = 0; bit_index < FAIL_BITS; bit_index++) begin
        if (bist_fail[bit_index]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // a register write as the block performs it
    function void write_register(logic [15:0] address, logic [31:0] value);
      logic [15:0] word_address;
      word_address = {address[15:2], 2'b00};
      if (word_address == ADDRESS_CTRL) begin
        write_control(value);
      end
      else if (word_address == ADDRESS_STATUS) begin
        if (value[STATUS_FLAG_STICKY]) begin
          flag_sticky = 1'b0;
          flag_position = 0;
        end
        if (value[STATUS_BIST_REFUSED]) begin
          bist_refused = 1'b0;
        end
        if (value[STATUS_ENABLE_REFUSED]) begin
          enable_refused = 1'b0;
        end
      end
      else if (word_address == ADDRESS_FLAG_WIDTH) begin
        flag_width = int'(value[7:0]);
      end
      else if (word_address >= ADDRESS_PCFG && word_address < ADDRESS_PCFG + 1024) begin
        settings.write((word_address - ADDRESS_PCFG) / 4, value);
      end
    endfunction
  endclass

  // hand-worked cases

  function automatic int expect_value(string name, longint seen, longint wanted);
    if (seen != wanted) begin
      $display("ERROR model self-test %s: %0d, expected %0d", name, seen, wanted);
      return 1;
    end
    return 0;
  endfunction

  function automatic int self_test();
    int errors;
    step_result result;
    das_config settings;
    logic [79:0] previous;
    logic [79:0] current;
    errors = 0;
    settings = new();

    // tables against their definitions
    for (int index = 0; index < 64; index++) begin
      errors += expect_value($sformatf("T[%0d]", index), LOG_FRACTION[index],
                             longint'($floor(256.0 * $ln(1.0 + index / 64.0) / $ln(2.0) + 0.5)));
      errors += expect_value($sformatf("C[%0d]", index), MAGNITUDE_CORRECTION[index],
                             longint'($floor(256.0 * $ln(1.0 + $pow(2.0, -index / 8.0)) / $ln(2.0) + 0.5)));
    end
    for (int index = 0; index < 16; index++) begin
      errors += expect_value($sformatf("A[%0d]", index), CORDIC_ANGLE[index],
                             longint'($floor(65536.0 * $atan($pow(2.0, -index)) / 6.283185307179586 + 0.5)));
    end
    for (int index = 0; index < 12; index++) begin
      errors += expect_value($sformatf("COEF reset %0d", index), COEF_RESET[index],
                             longint'($floor(32768.0 * $cos(6.283185307179586 * (index + 1) / 64.0) + 0.5)));
    end

    // log codes
    errors += expect_value("L(0)", log_code(0), 0);
    errors += expect_value("L(1)", log_code(1), 0);
    errors += expect_value("L(2)", log_code(2), 256);
    errors += expect_value("L(3)", log_code(3), 406);
    errors += expect_value("L(127)", log_code(127), 1789);
    errors += expect_value("L(2^21)", log_code(64'd1 << 21), 5376);
    errors += expect_value("L(180000)", log_code(180000), 4465);
    errors += expect_value("L2(0, 0)", magnitude_log(0, 0), 256);
    errors += expect_value("L2(180000, 0)", magnitude_log(180000, 0), 8932);
    errors += expect_value("L2(1000, -1000)", magnitude_log(1000, -1000), 5358);

    // cordic
    errors += expect_value("angle(1, 0)", cordic_phase(1, 0), 63738);
    errors += expect_value("angle(0, 1)", cordic_phase(0, 1), 18182);
    errors += expect_value("angle(-1, 0)", cordic_phase(-1, 0), 30970);
    errors += expect_value("angle(2^20, 0)", cordic_phase(1 << 20, 0), 0);
    errors += expect_value("angle(0, 2^20)", cordic_phase(0, 1 << 20), 16384);
    errors += expect_value("angle(-2^20, 0)", cordic_phase(-(1 << 20), 0), 32768);
    errors += expect_value("angle(0, -2^20)", cordic_phase(0, -(1 << 20)), 49152);
    errors += expect_value("angle(2^20, 2^20)", cordic_phase(1 << 20, 1 << 20), 8190);

    // unchanged matrix, xx = yy = 300
    previous = '0;
    previous[9:0] = 10'sd300;
    previous[69:60] = 10'sd300;
    result = measure(previous, previous, settings);
    errors += expect_value("unchanged d", result.change_signed, -2);
    errors += expect_value("unchanged dc", result.change, 0);
    errors += expect_value("unchanged phase", result.phase, 0);

    // half wave between 45-degree states
    previous = '0;
    previous[9:0] = 10'sd256;
    previous[69:60] = 10'sd256;
    current = previous;
    current[69:60] = -10'sd256;
    result = measure(previous, current, settings);
    errors += expect_value("half-wave L2", result.log_inner, 256);
    errors += expect_value("half-wave dc", result.change, 65535);
    errors += expect_value("half-wave phase", result.phase, 0);

    // zero matrices
    result = measure('0, '0, settings);
    errors += expect_value("zero dc", result.change, 0);
    errors += expect_value("zero phase", result.phase, 0);
    return errors;
  endfunction

endpackage
