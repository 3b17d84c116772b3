package das_bench_pkg;

  localparam int POSITIONS = 384;
  localparam real TWO_PI = 6.283185307179586;

  // repeatable in every simulator, unlike $urandom
  class random_source;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 0) begin
        state = 32'd1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  function automatic logic [9:0] quantize(real value);
    int rounded;
    rounded = value < 0.0 ? -int'(-value + 0.5) : int'(value + 0.5);
    if (rounded > 511) begin
      rounded = 511;
    end
    if (rounded < -512) begin
      rounded = -512;
    end
    return 10'(rounded);
  endfunction

  function automatic logic [19:0] complex_word(real real_part, real imaginary_part);
    return {quantize(imaginary_part), quantize(real_part)};
  endfunction

  // Jones matrices of every tap, drifting and vibrating from snapshot to snapshot
  class tap_field;
    random_source source;
    real amplitude [POSITIONS];
    real theta [POSITIONS];
    real alpha [POSITIONS];
    real beta [POSITIONS];
    real phase_start [POSITIONS];
    real drift [POSITIONS];
    real vibration [POSITIONS];
    real frequency [POSITIONS];
    real vibration_start [POSITIONS];
    logic [79:0] pattern [POSITIONS];
    logic [79:0] fixed [POSITIONS];
    bit is_fixed [POSITIONS];
    bit toggling;

    function new(random_source generator);
      source = generator;
      toggling = 1'b0;
      for (int position = 0; position < POSITIONS; position++) begin
        amplitude[position] = 200.0 + 250.0 * source.uniform();
        theta[position] = 1.5 * source.uniform();
        alpha[position] = TWO_PI * source.uniform();
        beta[position] = TWO_PI * source.uniform();
        phase_start[position] = TWO_PI * source.uniform();
        drift[position] = 0.2 * (source.uniform() - 0.5);
        vibration[position] = 0.6 * source.uniform();
        frequency[position] = real'(1 + source.below(14)) / 64.0;
        vibration_start[position] = TWO_PI * source.uniform();
        pattern[position][31:0] = source.next();
        pattern[position][63:32] = source.next();
        pattern[position][79:64] = 16'(source.next());
        fixed[position] = '0;
        is_fixed[position] = 1'b0;
      end
    endfunction

    // a polarization transient that stays
    function void turn(int position, real angle);
      theta[position] = theta[position] + angle;
    endfunction

    function void hold(int position, logic [79:0] word);
      fixed[position] = word;
      is_fixed[position] = 1'b1;
    endfunction

    function void release_all();
      for (int position = 0; position < POSITIONS; position++) begin
        is_fixed[position] = 1'b0;
      end
    endfunction

    function logic [79:0] word(int position, int time_step);
      real phase;
      real gain_real;
      real gain_imaginary;
      real a_real;
      real a_imaginary;
      real b_real;
      real b_imaginary;
      if (is_fixed[position]) begin
        return fixed[position];
      end
      if (toggling) begin
        return time_step % 2 == 0 ? pattern[position] : ~pattern[position];
      end
      phase = phase_start[position] + drift[position] * time_step
        + vibration[position] * $sin(TWO_PI * frequency[position] * time_step + vibration_start[position]);
      gain_real = amplitude[position] * $cos(phase);
      gain_imaginary = amplitude[position] * $sin(phase);
      a_real = $cos(theta[position]) * $cos(alpha[position]);
      a_imaginary = $cos(theta[position]) * $sin(alpha[position]);
      b_real = $sin(theta[position]) * $cos(beta[position]);
      b_imaginary = $sin(theta[position]) * $sin(beta[position]);

      // xx = g a, xy = -g conj(b), yx = g b, yy = g conj(a)
      return {
        complex_word(gain_real * a_real + gain_imaginary * a_imaginary, gain_imaginary * a_real - gain_real * a_imaginary),
        complex_word(gain_real * b_real - gain_imaginary * b_imaginary, gain_real * b_imaginary + gain_imaginary * b_real),
        complex_word(-(gain_real * b_real + gain_imaginary * b_imaginary), -(gain_imaginary * b_real - gain_real * b_imaginary)),
        complex_word(gain_real * a_real - gain_imaginary * a_imaginary, gain_real * a_imaginary + gain_imaginary * a_real)
      };
    endfunction

    function logic [479:0] cycle_data(int cycle, int time_step);
      logic [479:0] data;
      for (int lane = 0; lane < 6; lane++) begin
        data[80 * lane +: 80] = word(6 * (cycle % 64) + lane, time_step);
      end
      return data;
    endfunction
  endclass

  // one record as seen on the readout port
  class received_record;
    logic [255:0] beat [$];
    int length;
    int kind;
    int start_edge;
    bit cut;
  endclass

  // frames readout beats into records at rd_sop
  class readout_receiver;
    received_record open_record;
    received_record finished [$];
    int stray_beats;
    int beats;

    function new();
      open_record = null;
      stray_beats = 0;
      beats = 0;
    endfunction

    function bit busy();
      return open_record != null;
    endfunction

    function void take(int edge_number, logic sop, logic [255:0] data);
      beats++;
      if (sop) begin
        if (open_record != null) begin
          open_record.cut = 1'b1;
          finished.push_back(open_record);
        end
        open_record = new();
        open_record.kind = int'(data[63:60]);
        open_record.length = int'(data[56:48]);
        open_record.start_edge = edge_number;
        open_record.cut = 1'b0;
      end
      else if (open_record == null) begin
        stray_beats++;
        return;
      end
      open_record.beat.push_back(data);
      if (open_record.beat.size() >= open_record.length) begin
        finished.push_back(open_record);
        open_record = null;
      end
    endfunction
  endclass

endpackage
