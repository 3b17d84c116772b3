module hebden_das_tb;
  import das_model_pkg::*;
  import das_bench_pkg::*;

  logic         core_clk;
  logic         core_rst_n;
  logic         snap_valid;
  logic         snap_sop;
  logic [479:0] snap_data;
  logic         rd_valid;
  logic         rd_sop;
  logic [255:0] rd_data;
  logic         rd_ready;
  logic         pol_flag;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [56:0]  scan_in;
  logic [56:0]  scan_out;

  hebden_das dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .snap_valid(snap_valid),
    .snap_sop  (snap_sop),
    .snap_data (snap_data),
    .rd_valid  (rd_valid),
    .rd_sop    (rd_sop),
    .rd_data   (rd_data),
    .rd_ready  (rd_ready),
    .pol_flag  (pol_flag),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  das_reg_master u_register (
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req  (reg_req),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata)
  );

  localparam int MARK_WINDOW_START = 1;
  localparam int MARK_WINDOW_END = 2;
  localparam int FLAG_BOUND = 15;
  localparam int FLAG_LATENCY = 13;
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_PAIRS = 4;
  localparam int READY_BURSTS = 5;
  // the history record after a fetched energy record starts within about 16 cycles
  localparam int RECORD_GAP = 16;
  // pair 31 is written 16 cycles after its position is sampled, and the
  // fetched record then starts within about 16
  localparam int HISTORY_IDLE_START = 40;
  localparam int RANKING_MARGIN = 40;
  localparam int ENERGY_MARGIN = 48;
  // rd_ready released this many cycles after a RANK0 request reaches the
  // core clock puts the stream of the RANK registers inside the copy of a
  // waiting ranking
  localparam int COPY_READ_DELAY = 6;
  localparam int SHORT_START = 40;
  localparam int SHORT_END = 41;
  // after the last list that closes under 22 cycles from the one before
  localparam int SHORT_RECOVERY = 100;
  // core cycles from reg_req to the core reset, past the acknowledge of an
  // access performed at once
  localparam int CORE_SWEEP = 72;
  // snapshots of 16 positions that hold a RANK0 read back, and the one in
  // which the read is raised
  localparam int HELD_BURST = 60;
  localparam int HELD_READ_START = 42;
  localparam int HISTORY_SWITCH = 43;
  // reg_clk cycles to the acknowledge: a RANK0 read may wait out the rest of
  // a burst, the recovery window and one merge before its stream
  localparam int SHORT_ACCESS_LIMIT = 64;

  typedef struct packed {
    logic         valid;
    logic         sop;
    logic [479:0] data;
    logic [15:0]  marker;
  } snapshot_cycle_t;

  das_model model;
  readout_receiver receiver;
  tap_field field;
  random_source source;

  string test_name;
  bit trace;
  int errors;
  int time_step;
  realtime core_high;
  realtime core_low;
  realtime reg_start;
  bit core_running;
  int edge_count;
  int reg_edge_count;
  int core_posedges_since_reset;
  int reg_posedges_since_reset;
  bit core_reset_acted;
  bit reg_reset_acted;
  int core_reset_edge;
  bit monitoring;

  // snapshot driver
  snapshot_cycle_t pending_cycles [$];
  int reached_marker;
  int marker_edge;
  int window_first_edge;
  int window_last_edge;
  int window_snapshots;
  int window_good;
  int window_beats;
  int beats_at_window_start;

  // readout
  int ready_mode;
  int ready_percent;
  bit previous_valid;
  bit previous_ready;
  bit previous_sop;
  logic [255:0] previous_data;
  int cuts_allowed;
  int cuts_seen;
  bit overruns_allowed;
  bit drops_allowed;
  int history_jumps;
  int energy_skipped;
  int ranking_skipped;
  int history_received;
  int energy_received;
  int smallest_exponent;
  int largest_exponent;
  int ranking_received;
  int last_history;
  int last_energy_lane;
  int history_start_latency;
  int rank_sets_spanning;
  int ranking_arrival [int];
  int ranking_order [$];
  int ready_phase;
  int burst_left;

  // snapshots of fewer than 22 positions
  int undefined_first;
  int undefined_last;
  int undefined_rankings;
  bit short_running;
  bit short_reading;
  int short_reads;
  int short_longest_access;
  int short_longest_gap;
  int short_beats;
  bit flag_undefined;

  // full rate with a backlog
  bit rate_check;
  int rate_idle_in_record;
  int rate_gap;
  int rate_largest_gap;
  int rate_beats;

  // flag
  int flag_latency;
  bit previous_flag;
  int flag_rises;
  int largest_latency;
  int smallest_latency;
  int isolated_rises;

  // register domain
  bit previous_ack;
  bit request_at_edge;
  realtime ack_rise_time;
  realtime ack_rise_instant;
  realtime core_fall_time;
  realtime core_release_time;
  int sweep_early;
  int sweep_in_reset;
  bit sweep_running;

  // reporting and plusargs

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t edge %0d: %s", $realtime, edge_count, message);
    end
  endfunction

  function automatic int plusarg_int(string name, int fallback);
    int value;
    value = fallback;
    if ($value$plusargs({name, "=%d"}, value)) begin
      return value;
    end
    return fallback;
  endfunction

  // clocks

  initial begin
    real period;
    int period_ps;
    int high_ps;
    period = 0.709;
    void'($value$plusargs("period_ns=%f", period));
    period_ps = int'(period * 1000.0);
    high_ps = (period_ps + 1) / 2;
    core_high = high_ps / 1000.0;
    core_low = (period_ps - high_ps) / 1000.0;
    core_clk = 1'b0;
    core_running = 1'b1;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(0.001);
    wait (reg_start > 0.0);
    #(reg_start);
    forever begin
      reg_clk = 1'b1;
      #(2.5);
      reg_clk = 1'b0;
      #(2.5);
    end
  end

  // edges counted as the design sees them
  initial begin
    edge_count = 0;
    core_posedges_since_reset = 0;
    reg_edge_count = 0;
    reg_posedges_since_reset = 0;
    core_reset_acted = 1'b0;
    reg_reset_acted = 1'b0;
    core_reset_edge = 0;
  end

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (core_rst_n !== 1'b1) begin
      core_posedges_since_reset <= 0;
      core_reset_acted <= 1'b1;
    end
    else if (core_posedges_since_reset < 1000000) begin
      core_posedges_since_reset <= core_posedges_since_reset + 1;
    end
  end

  always @(posedge reg_clk) begin
    reg_edge_count <= reg_edge_count + 1;
    request_at_edge <= reg_req === 1'b1;
    if (reg_rst_n !== 1'b1) begin
      reg_posedges_since_reset <= 0;
      reg_reset_acted <= 1'b1;
    end
    else if (reg_posedges_since_reset < 1000000) begin
      reg_posedges_since_reset <= reg_posedges_since_reset + 1;
    end
  end

  // snapshot driver

  initial begin
    snapshot_cycle_t item;
    snap_valid = 1'b0;
    snap_sop = 1'b0;
    snap_data = '0;
    reached_marker = 0;
    marker_edge = 0;
    forever begin
      @(negedge core_clk);
      if (pending_cycles.size() > 0) begin
        item = pending_cycles.pop_front();
        snap_valid = item.valid;
        snap_sop = item.sop;
        if (item.valid) begin
          snap_data = item.data;
        end
        if (model != null) begin
          model.take_cycle(edge_count + 1, item.valid, item.sop, item.data);
        end
        if (item.marker == 16'(MARK_WINDOW_START)) begin
          window_first_edge = edge_count + 1;
          beats_at_window_start = receiver.beats;
        end
        if (item.marker == 16'(MARK_WINDOW_END)) begin
          window_last_edge = edge_count + 1;
        end
        if (item.marker != 0) begin
          reached_marker = int'(item.marker);
          marker_edge = edge_count + 1;
        end
      end
      else begin
        snap_valid = 1'b0;
        snap_sop = 1'b0;
      end
    end
  end

  function automatic void queue_cycle(bit valid, bit sop, logic [479:0] data, int marker);
    snapshot_cycle_t item;
    item.valid = valid;
    item.sop = sop;
    item.data = data;
    item.marker = 16'(marker);
    pending_cycles.push_back(item);
  endfunction

  function automatic void queue_idle(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      queue_cycle(1'b0, 1'b0, '0, 0);
    end
  endfunction

  // one snapshot of the tap field, with markers on its first and last cycles
  // and spacing idle cycles after every valid one but the last
  function automatic void queue_snapshot(int length = 64, bit with_sop = 1'b1, int gap_percent = 0,
                                         int first_marker = 0, int last_marker = 0, int spacing = 0);
    for (int cycle = 0; cycle < length; cycle++) begin
      while (gap_percent > 0 && source.below(100) < gap_percent) begin
        queue_cycle(1'b0, 1'b0, '0, 0);
      end
      queue_cycle(1'b1, with_sop && cycle == 0, field.cycle_data(cycle, time_step),
                  cycle == 0 ? first_marker : (cycle == length - 1 ? last_marker : 0));
      if (cycle < length - 1) begin
        queue_idle(spacing);
      end
    end
    time_step++;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_queue_empty();
    while (pending_cycles.size() > 0) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
  endtask

  task automatic wait_marker(int marker);
    while (reached_marker != marker) begin
      @(negedge core_clk);
    end
  endtask

  // core monitor

  initial begin
    monitoring = 1'b0;
    forever begin
      @(negedge core_clk);
      if (monitoring && core_reset_acted) begin
        monitor_core();
      end
    end
  end

  function automatic void monitor_core();
    bit ready;
    bit expected;

    // the next edge's ready
    case (ready_mode)
      READY_NEVER: ready = 1'b0;
      READY_RANDOM: ready = source.below(100) < ready_percent;
      READY_TOGGLE: ready = ready_phase % 2 == 0;
      READY_PAIRS: ready = ready_phase % 4 < 2;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_left = 1 + source.below(12);
        end
        burst_left--;
        ready = ready_phase % 2 == 0;
        if (burst_left == 0) begin
          ready_phase++;
        end
      end
      default: ready = 1'b1;
    endcase
    if (ready_mode != READY_BURSTS) begin
      ready_phase++;
    end
    rd_ready = ready;

    // in reset
    if (core_rst_n !== 1'b1 || core_posedges_since_reset == 0) begin
      if (core_posedges_since_reset == 0) begin
        if (rd_valid !== 1'b0) begin
          fail("rd_valid is not low during a core reset");
        end
        if (pol_flag !== 1'b0) begin
          fail("pol_flag is not low during a core reset");
        end
      end
      previous_valid = 1'b0;
      previous_flag = 1'b0;
      return;
    end
    if ($isunknown({rd_valid, pol_flag})) begin
      fail($sformatf("unknown control output: rd_valid %b pol_flag %b", rd_valid, pol_flag));
      return;
    end
    if (core_posedges_since_reset == 1 && rd_valid !== 1'b0) begin
      fail("rd_valid is high in the first cycle after a core reset");
    end

    // full rate while complete snapshots wait behind the record being sent
    if (rate_check && model.history.num() >= 3 && ready && !rd_valid) begin
      if (receiver.busy()) begin
        if (trace) begin
          $display("edge %0d: idle at beat %0d of a record of type %0d", edge_count + 1, receiver.open_record.beat.size(), receiver.open_record.kind);
        end
        rate_idle_in_record++;
        if (rate_idle_in_record <= 3) begin
          fail($sformatf("idle cycle inside a record of type %0d after %0d beats, with %0d snapshots waiting",
                         receiver.open_record.kind, receiver.open_record.beat.size(), model.history.num()));
        end
      end
      else begin
        rate_gap++;
        rate_largest_gap = rate_gap > rate_largest_gap ? rate_gap : rate_largest_gap;
      end
    end
    else if (rd_valid && ready) begin
      rate_gap = 0;
    end
    if (rate_check && rd_valid && ready) begin
      rate_beats++;
    end

    // readout hold
    if (previous_valid && !previous_ready) begin
      if (!rd_valid || rd_sop !== previous_sop || rd_data !== previous_data) begin
        fail("rd_valid, rd_sop or rd_data changed while rd_ready was low");
      end
    end
    if (rd_valid && ready) begin
      if ($isunknown({rd_sop, rd_data})) begin
        fail("unknown bits in a readout beat");
      end
      receiver.take(edge_count + 1, rd_sop, rd_data);
    end
    previous_valid = rd_valid;
    previous_ready = ready;
    previous_sop = rd_sop;
    previous_data = rd_data;
    while (receiver.finished.size() > 0) begin
      check_record(receiver.finished.pop_front());
    end
    if (receiver.stray_beats > 0) begin
      fail($sformatf("%0d readout beats outside any record", receiver.stray_beats));
      receiver.stray_beats = 0;
    end

    // polarization flag
    if (flag_latency < 0) begin
      if (pol_flag) begin
        if (model.events.size() == 0) begin
          fail("pol_flag rose without an event");
        end
        else begin
          flag_latency = edge_count - model.events[0].sample_edge;
          $display("flag latency %0d cycles, first event at position %0d", flag_latency, model.events[0].position);
          if (flag_latency > FLAG_BOUND || flag_latency < 1) begin
            fail($sformatf("flag latency %0d cycles, bound %0d", flag_latency, FLAG_BOUND));
          end
        end
      end
      else if (model.events.size() > 0 && model.events[0].sample_edge + FLAG_BOUND < edge_count) begin
        fail($sformatf("no pol_flag within %0d cycles of the event at position %0d", FLAG_BOUND, model.events[0].position));
        flag_latency = FLAG_BOUND + 1;
      end
    end
    if (flag_latency >= 0) begin
      expected = model.flag_expected(edge_count, flag_latency);

      // events of positions that return within 16 cycles are undefined
      if (pol_flag != expected && !flag_undefined) begin
        fail($sformatf("pol_flag %b, expected %b (width %0d, latency %0d)", pol_flag, expected, model.flag_width, flag_latency));
      end
    end
    if (pol_flag && !previous_flag) begin
      flag_rises++;
      measure_isolated_latency();
    end
    if (trace && pol_flag != previous_flag) begin
      $display("edge %0d: pol_flag %b, %0d events held", edge_count, pol_flag, model.events.size());
      foreach (model.events[index]) begin
        $display("  event at edge %0d position %0d", model.events[index].sample_edge, model.events[index].position);
      end
    end
    previous_flag = pol_flag;
    model.prune_events(edge_count);
  endfunction

  // a rise with exactly one event in the 100 cycles before it
  function automatic void measure_isolated_latency();
    int found;
    int latency;
    found = 0;
    latency = 0;
    foreach (model.events[index]) begin
      if (model.events[index].sample_edge <= edge_count && model.events[index].sample_edge > edge_count - 100) begin
        found++;
        latency = edge_count - model.events[index].sample_edge;
      end
    end
    if (found == 1) begin
      isolated_rises++;
      largest_latency = latency > largest_latency ? latency : largest_latency;
      smallest_latency = latency < smallest_latency ? latency : smallest_latency;
    end
  endfunction

  // register port monitor

  initial begin
    previous_ack = 1'b0;
    request_at_edge = 1'b0;
    forever begin
      @(negedge reg_clk);
      if (monitoring && reg_reset_acted) begin
        if (reg_posedges_since_reset == 0) begin
          if (reg_ack !== 1'b0) begin
            fail("reg_ack is not low during a register reset");
          end
        end
        else if ($isunknown(reg_ack)) begin
          fail("reg_ack is unknown");
        end
        else if (reg_ack && !previous_ack && !request_at_edge) begin
          fail("reg_ack rose without a request");
        end
        if (reg_ack === 1'b1 && !previous_ack) begin
          ack_rise_time = $realtime;
        end
      end
      previous_ack = reg_ack === 1'b1;
    end
  end

  // reg_ack never rises from the fall of core_rst_n to its release
  initial begin
    ack_rise_instant = 0.0;
    core_fall_time = 0.0;
    sweep_running = 1'b0;
    forever begin
      @(posedge reg_ack);
      ack_rise_instant = $realtime;
      if (monitoring && !sweep_running && core_rst_n === 1'b0 && $realtime > core_fall_time) begin
        fail($sformatf("reg_ack rose %0.3f ns after core_rst_n fell, during the core reset", $realtime - core_fall_time));
      end
    end
  end

  // records

  function automatic void check_record(received_record record);
    logic [63:0] header;
    pass_over_undefined_rankings();
    header = record.beat[0][63:0];
    if (record.cut) begin
      if (cuts_allowed > 0) begin
        cuts_allowed--;
        cuts_seen++;
        check_cut_history(record, header);
      end
      else begin
        fail($sformatf("record of type %0d cut after %0d of %0d beats", record.kind, record.beat.size(), record.length));
      end
      return;
    end
    check_order(record, int'(header[59:57]));
    case (record.kind)
      TYPE_HISTORY: check_history(record, header);
      TYPE_ENERGY: check_energy(record, header);
      TYPE_RANKING: check_ranking(record, header);
      default: fail($sformatf("record of unknown type %0d, header %h", record.kind, header));
    endcase
  endfunction

  // Records that have surely been waiting at the boundary before this one must
  // not be passed over: ranking first, then energy in round-robin order of
  // lanes, then history. The margins cover the merge and the record build.
  function automatic void check_order(received_record record, int lane);
    int boundary;
    int skipped_lane;
    if (drops_allowed) begin
      return;
    end
    boundary = record.start_edge - 1;
    if (record.kind != TYPE_RANKING) begin
      foreach (model.ranking_waiting[index]) begin
        if (model.ranking_waiting[index].done_edge + RANKING_MARGIN < boundary) begin
          fail($sformatf("record of type %0d sent before the waiting ranking of snapshot %0d", record.kind, model.ranking_waiting[index].snapshot));
        end
      end
    end
    if (record.kind == TYPE_HISTORY) begin
      foreach (model.energy_waiting[index]) begin
        if (model.energy_waiting[index].done_edge + ENERGY_MARGIN < boundary) begin
          fail($sformatf("history sent before the waiting energy record of lane %0d snapshot %0d",
                         model.energy_waiting[index].lane, model.energy_waiting[index].snapshot));
        end
      end
    end
    if (record.kind == TYPE_ENERGY && lane < LANES) begin
      for (int step = 1; step < LANES && last_energy_lane >= 0; step++) begin
        skipped_lane = (last_energy_lane + step) % LANES;
        if (skipped_lane == lane) begin
          break;
        end
        foreach (model.energy_waiting[index]) begin
          if (model.energy_waiting[index].lane == skipped_lane && model.energy_waiting[index].done_edge + ENERGY_MARGIN < boundary) begin
            fail($sformatf("energy of lane %0d sent before waiting lane %0d after lane %0d", lane, skipped_lane, last_energy_lane));
          end
        end
      end
      last_energy_lane = lane;
    end
  endfunction

  function automatic void check_cut_history(received_record record, logic [63:0] header);
    int snapshot;
    history_record expected;
    snapshot = int'(header[47:32]);
    if (record.kind != TYPE_HISTORY) begin
      fail($sformatf("a cut record of type %0d", record.kind));
      return;
    end
    if (!model.history.exists(snapshot)) begin
      return;
    end
    expected = model.history[snapshot];
    for (int beat = 0; beat < record.beat.size(); beat++) begin
      if (record.beat[beat] !== expected.beat(beat)) begin
        fail($sformatf("cut history record of snapshot %0d differs at beat %0d", snapshot, beat));
        return;
      end
    end
    $display("history record of snapshot %0d cut after %0d beats", snapshot, record.beat.size());
  endfunction

  function automatic void check_history(received_record record, logic [63:0] header);
    int snapshot;
    int skipped;
    int older [$];
    history_record expected;
    logic [255:0] wanted;
    int lane;
    int word;
    snapshot = int'(header[47:32]);
    if (record.length != HISTORY_BEATS || header[59:57] != 0 || header[31:0] != 0) begin
      fail($sformatf("history header %h", header));
    end
    if (!model.history.exists(snapshot)) begin
      fail($sformatf("history record of snapshot %0d, which is not complete or was sent before", snapshot));
      return;
    end
    expected = model.history[snapshot];
    for (int beat = 0; beat < HISTORY_BEATS; beat++) begin
      wanted = expected.beat(beat);
      if (record.beat[beat] !== wanted) begin
        lane = beat == 0 ? 0 : (beat - 1) % 6;
        for (int part = 0; part < 4; part++) begin
          if (record.beat[beat][64 * part +: 64] !== wanted[64 * part +: 64]) begin
            word = beat == 0 ? -1 : 4 * ((beat - 1) / 6) + part;
            fail($sformatf("history of snapshot %0d beat %0d lane %0d word %0d: %h, expected %h",
                           snapshot, beat, lane, word, record.beat[beat][64 * part +: 64], wanted[64 * part +: 64]));
            break;
          end
        end
        break;
      end
    end

    // order and skips
    if (last_history >= 0 && snapshot <= last_history) begin
      fail($sformatf("history of snapshot %0d after snapshot %0d", snapshot, last_history));
    end
    foreach (model.history[index]) begin
      if (index < snapshot) begin
        older.push_back(index);
      end
    end
    skipped = older.size();
    foreach (older[index]) begin
      model.history.delete(older[index]);
    end
    if (skipped > 0) begin
      if (overruns_allowed) begin
        history_jumps++;
        $display("history skips %0d complete snapshots to snapshot %0d", skipped, snapshot);
      end
      else begin
        fail($sformatf("history of %0d complete snapshots before %0d was never sent", skipped, snapshot));
      end
    end
    if (test_name == "quiet" && snapshot < 7) begin
      check_quiet_history(record, snapshot);
    end
    last_history = snapshot;
    history_start_latency = record.start_edge - expected.done_edge;
    if (expected.done_edge >= window_first_edge && window_first_edge > 0
        && (window_last_edge == 0 || expected.done_edge <= window_last_edge)
        && record.start_edge - expected.done_edge <= 128) begin
      window_good++;
    end
    model.history.delete(snapshot);
    history_received++;
  endfunction

  function automatic void check_energy(received_record record, logic [63:0] header);
    int lane;
    int snapshot;
    int found;
    int earlier;
    energy_record expected;
    logic [255:0] wanted;
    lane = int'(header[59:57]);
    snapshot = int'(header[47:32]);
    if (record.length != ENERGY_BEATS || header[17:0] != 0 || lane >= LANES) begin
      fail($sformatf("energy header %h", header));
      return;
    end
    found = -1;
    earlier = 0;
    for (int index = 0; index < model.energy_waiting.size(); index++) begin
      if (found < 0 && model.energy_waiting[index].lane == lane) begin
        if (model.energy_waiting[index].snapshot == snapshot) begin
          found = index;
        end
        else begin
          earlier++;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("energy record of lane %0d snapshot %0d position %0d that the model does not produce",
                     lane, snapshot, int'(header[31:23])));
      return;
    end
    if (earlier > 0) begin
      if (drops_allowed) begin
        energy_skipped += earlier;
      end
      else begin
        fail($sformatf("%0d energy records of lane %0d before snapshot %0d were never sent", earlier, lane, snapshot));
      end
    end
    expected = model.energy_waiting[found];
    for (int index = found; index >= 0; index--) begin
      if (model.energy_waiting[index].lane == lane) begin
        model.energy_waiting.delete(index);
      end
    end
    if (!expected.known) begin
      fail($sformatf("energy record of lane %0d snapshot %0d rests on undefined band states", lane, snapshot));
    end
    wanted = expected.beat();
    smallest_exponent = expected.exponent < smallest_exponent ? expected.exponent : smallest_exponent;
    largest_exponent = expected.exponent > largest_exponent ? expected.exponent : largest_exponent;
    if (record.beat[0] !== wanted) begin
      fail($sformatf("energy record lane %0d snapshot %0d:\n  seen     %h\n  expected %h", lane, snapshot, record.beat[0], wanted));
    end
    energy_received++;
  endfunction

  // rankings around lists that close under 22 cycles apart
  function automatic bit ranking_undefined(int snapshot);
    return snapshot >= undefined_first && snapshot <= undefined_last;
  endfunction

  // such a ranking may be missing, so it is never waited for
  function automatic void pass_over_undefined_rankings();
    for (int index = model.ranking_waiting.size() - 1; index >= 0; index--) begin
      if (ranking_undefined(model.ranking_waiting[index].snapshot)) begin
        model.ranking_waiting.delete(index);
      end
    end
  endfunction

  function automatic void check_ranking(received_record record, logic [63:0] header);
    int snapshot;
    int found;
    ranking_record expected;
    logic [511:0] wanted;
    logic [511:0] seen;
    snapshot = int'(header[47:32]);
    if (record.length != RANKING_BEATS || header[59:57] != 0 || header[31:0] != 0) begin
      fail($sformatf("ranking header %h", header));
      return;
    end
    ranking_order.push_back(snapshot);

    // content undefined, not checked
    if (ranking_undefined(snapshot)) begin
      undefined_rankings++;
      return;
    end
    found = -1;
    foreach (model.ranking_waiting[index]) begin
      if (found < 0 && model.ranking_waiting[index].snapshot == snapshot) begin
        found = index;
      end
    end
    if (found < 0) begin
      fail($sformatf("ranking record of snapshot %0d that the model does not produce", snapshot));
      return;
    end
    if (found > 0) begin
      if (drops_allowed) begin
        ranking_skipped += found;
      end
      else begin
        fail($sformatf("%0d ranking records before snapshot %0d were never sent", found, snapshot));
      end
    end
    expected = model.ranking_waiting[found];
    for (int index = 0; index <= found; index++) begin
      void'(model.ranking_waiting.pop_front());
    end
    wanted = expected.payload();
    seen = {record.beat[1], record.beat[0]};
    if (seen !== wanted) begin
      for (int rank = 0; rank < RANK_ENTRIES; rank++) begin
        if (seen[64 + 28 * rank +: 28] !== wanted[64 + 28 * rank +: 28]) begin
          fail($sformatf("ranking of snapshot %0d entry %0d: %h, expected %h", snapshot, rank,
                         seen[64 + 28 * rank +: 28], wanted[64 + 28 * rank +: 28]));
          break;
        end
      end
      if (seen[63:0] !== wanted[63:0]) begin
        fail($sformatf("ranking header of snapshot %0d: %h, expected %h", snapshot, seen[63:0], wanted[63:0]));
      end
    end
    ranking_arrival[snapshot] = record.start_edge;
    if (test_name == "quiet" && snapshot > 0 && snapshot < 7) begin
      for (int rank = 0; rank < RANK_ENTRIES; rank++) begin
        if (seen[64 + 28 * rank + 27] && int'(seen[64 + 28 * rank + 18 +: 9]) % 6 < 3) begin
          fail($sformatf("ranking of snapshot %0d holds still or dead position %0d", snapshot, int'(seen[64 + 28 * rank + 18 +: 9])));
        end
      end
    end
    ranking_received++;
  endfunction

  // still, dead and half-wave taps, read straight from the record
  function automatic void check_quiet_history(received_record record, int snapshot);
    logic [63:0] word;
    logic [31:0] step;
    int position;
    for (int beat = 1; beat < HISTORY_BEATS; beat++) begin
      for (int part = 0; part < 4; part++) begin
        word = record.beat[beat][64 * part +: 64];
        for (int half = 0; half < 2; half++) begin
          step = word[32 * half +: 32];
          position = 6 * (2 * (4 * ((beat - 1) / 6) + part) + half) + (beat - 1) % 6;
          if (position % 6 == 0 && step !== 32'd0) begin
            fail($sformatf("snapshot %0d: unchanged xx = yy = 300 at position %0d gives step %h", snapshot, position, step));
          end
          if (position % 6 == 1 && step !== 32'd0) begin
            fail($sformatf("snapshot %0d: zero matrix at position %0d gives step %h", snapshot, position, step));
          end
          if (snapshot == 5 && position % 54 == 3 && step !== 32'h0000_FFFF) begin
            fail($sformatf("snapshot %0d: half-wave change at position %0d gives step %h", snapshot, position, step));
          end
        end
      end
    end
  endfunction

  // registers

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] value,
                                 output logic [31:0] read_data, output bit completed, input bit at_once = 1'b0);
    u_register.access(write, address, value, read_data, completed, at_once);
  endtask

  // a record that a core reset cut short ends there, though the receiver sees that only at the next rd_sop
  function automatic bit history_unfinished();
    return receiver.busy() && receiver.open_record.kind == TYPE_HISTORY && receiver.open_record.start_edge > core_reset_edge;
  endfunction

  task automatic register_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    register_access(1'b1, address, value, unused, completed);
    if (!completed) begin
      fail($sformatf("write of 0x%04h was not completed", address));
    end
    else begin
      model.history_open = history_unfinished();
      model.write_register(address, value);
    end
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    bit completed;
    register_access(1'b0, address, '0, value, completed);
    if (!completed) begin
      fail($sformatf("read of 0x%04h was not completed", address));
    end
    else if ($isunknown(value)) begin
      fail($sformatf("read of 0x%04h gives unknown bits %h", address, value));
    end
    if (completed && {address[15:2], 2'b00} == ADDRESS_RANK) begin
      model.hold_ranking();
    end
  endtask

  task automatic check_register(logic [15:0] address, string what = "");
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] care;
    register_read(address, value);
    model.expected_register(address, expected, care);
    if (((value ^ expected) & care) != 0) begin
      fail($sformatf("register 0x%04h %s reads %h, expected %h", address, what, value, expected));
    end
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%04h) reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // CTRL with the snapshot stream quiet, so that the model knows which snapshot comes first
  task automatic set_control(logic [3:0] value);
    wait_queue_empty();
    if (value[CTRL_ENABLE] && model.outstanding() > 0) begin
      fail($sformatf("bench: enable written with %0d records outstanding", model.outstanding()));
    end
    register_write(ADDRESS_CTRL, {28'd0, value});
    if (value[CTRL_ENABLE]) begin
      last_history = -1;
    end
    wait_core(16);
  endtask

  task automatic configure(int index, logic [31:0] value);
    register_write(ADDRESS_PCFG + 16'(4 * index), value);
  endtask

  // resets

  task automatic core_reset(int cycles, real offset = 0.0);
    @(negedge core_clk);
    #(offset);
    if (receiver.busy()) begin
      cuts_allowed++;
    end
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    core_reset_edge = edge_count;
    model.reset();
    last_history = -1;
    last_energy_lane = -1;
    wait_core(cycles);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic register_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b1;
  endtask

  // resets run beside the main thread, so that they can meet its accesses
  int core_reset_delay;
  int core_reset_cycles;
  bit core_reset_pending;
  int register_reset_delay;
  int register_reset_cycles;
  bit register_reset_pending;

  initial begin
    core_reset_pending = 1'b0;
    forever begin
      wait (core_reset_pending);
      wait_core(core_reset_delay);
      core_reset(core_reset_cycles);
      core_reset_pending = 1'b0;
    end
  end

  initial begin
    register_reset_pending = 1'b0;
    forever begin
      wait (register_reset_pending);
      repeat (register_reset_delay) begin
        @(negedge reg_clk);
      end
      register_reset(register_reset_cycles);
      register_reset_pending = 1'b0;
    end
  end

  function automatic void start_core_reset(int delay, int cycles);
    core_reset_delay = delay;
    core_reset_cycles = cycles;
    core_reset_pending = 1'b1;
  endfunction

  function automatic void start_register_reset(int delay, int cycles);
    register_reset_delay = delay;
    register_reset_cycles = cycles;
    register_reset_pending = 1'b1;
  endfunction

  task automatic wait_resets();
    wait (!core_reset_pending && !register_reset_pending);
  endtask

  task automatic reset_both();
    start_core_reset(0, 20);
    start_register_reset(0, 5);
    wait_resets();
    wait_core(8);
  endtask

  // run end

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((model.outstanding() > 0 || receiver.busy() || pending_cycles.size() > 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (drops_allowed) begin
      energy_skipped += model.energy_waiting.size();
      ranking_skipped += model.ranking_waiting.size();
      model.energy_waiting.delete();
      model.ranking_waiting.delete();
    end
    if (model.outstanding() > 0) begin
      foreach (model.history[snapshot]) begin
        fail($sformatf("history record of snapshot %0d never arrived", snapshot));
      end
      foreach (model.energy_waiting[index]) begin
        fail($sformatf("energy record of lane %0d snapshot %0d never arrived", model.energy_waiting[index].lane, model.energy_waiting[index].snapshot));
      end
      foreach (model.ranking_waiting[index]) begin
        fail($sformatf("ranking record of snapshot %0d never arrived", model.ranking_waiting[index].snapshot));
      end
      model.forget_expected();
    end
    if (receiver.busy()) begin
      fail("a readout record is still incomplete");
    end
  endtask

  task automatic check_counters(int overruns, int energy_drops, int rank_drops);
    expect_register(ADDRESS_HIST_OVERRUNS, 32'(overruns), "HIST_OVERRUNS");
    expect_register(ADDRESS_ENERGY_DROPS, 32'(energy_drops), "ENERGY_DROPS");
    expect_register(ADDRESS_RANK_DROPS, 32'(rank_drops), "RANK_DROPS");
  endtask

  task automatic check_quiet_registers();
    check_register(ADDRESS_CTRL, "CTRL");
    check_register(ADDRESS_STATUS, "STATUS");
    check_register(ADDRESS_FLAG_POS, "FLAG_POS");
    for (int rank = 0; rank < RANK_ENTRIES; rank++) begin
      check_register(ADDRESS_RANK + 16'(4 * rank), $sformatf("RANK%0d", rank));
    end
  endtask

  function automatic void report_throughput();
    real rate;
    int cycles;
    cycles = window_last_edge - window_first_edge + 1;
    if (window_first_edge <= 0 || window_last_edge <= window_first_edge) begin
      fail("bench: no sustained window was measured");
      return;
    end
    rate = 384.0 * window_good / cycles;
    $display("sustained window: %0d snapshots in %0d cycles, %0d history records on time, %0d readout beats",
             window_snapshots, cycles, window_good, receiver.beats - beats_at_window_start);
    $display("FIGURE positions_per_cycle %0.3f", rate);
    if (window_good != window_snapshots) begin
      fail($sformatf("%0d of %0d snapshots in the window were not read out on time", window_snapshots - window_good, window_snapshots));
    end
  endfunction

  task automatic finish_run();
    wait_core(100);
    if (u_register.protocol_errors > 0) begin
      errors += u_register.protocol_errors;
    end
    $display("%s: %0d history, %0d energy and %0d ranking records checked, %0d flag pulses",
             test_name, history_received, energy_received, ranking_received, flag_rises);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // common set-up

  task automatic start_run();
    logic [31:0] word;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    rd_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    wait_core(2);
    start_core_reset(0, 20);
    start_register_reset(0, 5);
    wait_core(4);
    monitoring = 1'b1;
    wait_resets();
    wait_core(8);
    register_read(ADDRESS_ID, word);
    if (word !== {16'h4844, 8'h01, 8'(BANDS)}) begin
      fail($sformatf("ID reads %h", word));
    end
  endtask

  // tests

  task automatic run_sustained(int snapshots, bit transients);
    window_snapshots = snapshots;
    for (int snapshot = 0; snapshot < snapshots; snapshot++) begin
      if (transients && snapshot > 2 && snapshot % 5 == 3) begin
        for (int count = 0; count < 3; count++) begin
          field.turn(source.below(POSITIONS), 0.9 + 0.7 * source.uniform());
        end
      end
      queue_snapshot(64, 1'b1, 0, snapshot == 0 ? MARK_WINDOW_START : 0,
                     snapshot == snapshots - 1 ? MARK_WINDOW_END : 0);
    end
    wait_queue_empty();
  endtask

  task automatic test_workload();
    int snapshots;
    logic [31:0] count_before;
    logic [31:0] count_after;
    snapshots = plusarg_int("snapshots", 72);

    // band centres between the reset ones, so that every coefficient write counts
    for (int band = 0; band < BANDS; band++) begin
      configure(PCFG_COEF + band, 32'(16'($floor(32768.0 * $cos(TWO_PI * (band + 1.5) / 64.0) + 0.5))));
    end
    register_read(ADDRESS_SNAP_COUNT, count_before);
    set_control(4'b1111);
    run_sustained(snapshots, 1'b1);
    drain(2000);
    report_throughput();
    register_read(ADDRESS_SNAP_COUNT, count_after);
    if (16'(count_after - count_before) != 16'(snapshots)) begin
      fail($sformatf("SNAP_COUNT went from %0d to %0d over %0d snapshots", count_before, count_after, snapshots));
    end
    check_counters(0, 0, 0);
    check_quiet_registers();
  endtask

  task automatic test_virus();
    field.toggling = 1'b1;
    set_control(4'b1111);
    run_sustained(plusarg_int("snapshots", 70), 1'b0);
    drain(2000);
    report_throughput();
    check_counters(0, 0, 0);
    check_quiet_registers();
  endtask

  // isolated transients at chosen places, with the width varied
  task automatic flag_transient(int position, real angle, int width);
    if (width >= 0) begin
      register_write(ADDRESS_FLAG_WIDTH, 32'(width));
    end
    field.turn(position, angle);
    queue_snapshot();
    wait_queue_empty();
    wait_core(width + 40);
  endtask

  task automatic test_flag();
    int positions [12] = '{5, 0, 191, 383, 61, 137, 249, 4, 11, 378, 302, 29};
    int widths [12] = '{16, 1, 0, 5, 40, 2, 16, 3, 255, 16, 7, 16};
    logic [31:0] value;
    set_control(4'b0001);
    queue_snapshot();
    queue_snapshot();
    wait_queue_empty();

    // latency and width, every lane
    for (int index = 0; index < 12; index++) begin
      flag_transient(positions[index], 1.3, widths[index]);
    end
    register_write(ADDRESS_FLAG_WIDTH, 32'd16);
    wait_core(30);

    // first event since reset
    check_register(ADDRESS_STATUS, "after events");
    check_register(ADDRESS_FLAG_POS, "first event");

    // two lanes in one cycle: the lower lane is recorded
    register_write(ADDRESS_STATUS, 32'd1);
    check_register(ADDRESS_FLAG_POS, "after clear");
    field.turn(6 * 20 + 4, 1.5);
    field.turn(6 * 20 + 1, 1.5);
    field.turn(6 * 33 + 0, 1.5);
    queue_snapshot();
    wait_queue_empty();
    wait_core(40);
    check_register(ADDRESS_FLAG_POS, "lower lane first");
    check_register(ADDRESS_STATUS, "sticky");

    // a clear swept across a new event
    for (int offset = -24; offset <= 30; offset += offset >= -16 && offset < 0 ? 1 : 4) begin
      sweep_clear(offset, 100 + offset);
    end
    steady_rotation();

    // every isolated event against the documented latency
    largest_latency = flag_latency > largest_latency ? flag_latency : largest_latency;
    $display("flag latency %0d to %0d cycles over %0d isolated events", smallest_latency, largest_latency, isolated_rises);
    $display("FIGURE flag_latency_cycles %0d", largest_latency);
    if (isolated_rises < 6) begin
      fail($sformatf("bench: only %0d isolated flag events were measured", isolated_rises));
    end
    if (largest_latency > FLAG_BOUND) begin
      fail($sformatf("largest flag latency %0d cycles, bound %0d", largest_latency, FLAG_BOUND));
    end
    if (smallest_latency != FLAG_LATENCY) begin
      fail($sformatf("smallest flag latency %0d cycles, documented %0d", smallest_latency, FLAG_LATENCY));
    end
    set_control(4'b0000);
  endtask

  // One lane at a time turns every tap by its own angle each snapshot, so that
  // the baseline creeps up on each change and the one-cycle flag shows every
  // position's event as it stops.
  task automatic steady_rotation();
    real angle [POSITIONS];
    logic [79:0] word;
    for (int position = 0; position < POSITIONS; position++) begin
      angle[position] = 0.25 + 0.85 * source.uniform();
    end
    register_write(ADDRESS_FLAG_WIDTH, 32'd1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        word = field.word(position, time_step - 1);
        field.hold(position, word);
        if (position % 6 == lane) begin
          field.is_fixed[position] = 1'b0;
        end
      end
      for (int snapshot = 0; snapshot < 8; snapshot++) begin
        for (int position = lane; position < POSITIONS; position += 6) begin
          field.turn(position, angle[position]);
        end
        queue_snapshot();
      end
    end
    wait_queue_empty();
    wait_core(40);
    field.release_all();
    register_write(ADDRESS_FLAG_WIDTH, 32'd16);
  endtask

  // the clear is issued offset cycles after the event's position is sampled
  task automatic sweep_clear(int offset, int marker);
    int position;
    int event_edge;
    int issue_edge;
    int ack_edge;
    logic [31:0] status;
    logic [31:0] where;
    position = 6 * (30 + source.below(30)) + source.below(6);
    field.turn(position, 1.4);
    queue_snapshot(64, 1'b1, 0, marker, 0);
    wait_marker(marker);
    event_edge = marker_edge + position / 6;
    while (edge_count + 1 < event_edge + offset) begin
      @(negedge core_clk);
    end
    issue_edge = edge_count;
    register_write(ADDRESS_STATUS, 32'd1);
    ack_edge = edge_count;
    wait_queue_empty();
    wait_core(40);
    register_read(ADDRESS_STATUS, status);
    register_read(ADDRESS_FLAG_POS, where);
    if (status[STATUS_FLAG_STICKY]) begin
      if (where !== {1'b1, 22'd0, 9'(position)}) begin
        fail($sformatf("clear at offset %0d: FLAG_POS %h, expected the new event at %0d", offset, where, position));
      end
      if (issue_edge > event_edge + 2 * flag_latency + 20) begin
        fail($sformatf("clear at offset %0d left the sticky bit set", offset));
      end
    end
    else begin
      if (where !== 32'd0) begin
        fail($sformatf("clear at offset %0d: FLAG_POS %h with the sticky bit clear", offset, where));
      end
      if (ack_edge < event_edge) begin
        fail($sformatf("clear at offset %0d before the event lost it", offset));
      end
    end
    $display("clear issued %0d cycles after the event's sample edge: sticky %b", issue_edge - event_edge, status[STATUS_FLAG_STICKY]);
    model.flag_sticky = status[STATUS_FLAG_STICKY];
    model.flag_position = position;
    if (!status[STATUS_FLAG_STICKY]) begin
      model.flag_position = 0;
    end
  endtask

  task automatic test_bist();
    int fail_bit;
    int start_edge;
    logic [31:0] status;
    bit faulty;
    faulty = test_name == "bist_fault";

    // fail bit of the planted macro
    fail_bit = -1;
    if (faulty) begin
      if ($test$plusargs("fail_stats")) begin
        fail_bit = plusarg_int("fail_stats", 0);
      end
      else if ($test$plusargs("fail_band")) begin
        fail_bit = 2 + plusarg_int("fail_band", 0);
      end
      else if ($test$plusargs("fail_history")) begin
        fail_bit = BANDS + 2 + plusarg_int("fail_history", 0);
      end
      fail_bit = fail_bit < 0 ? -1 : MACROS_PER_LANE * plusarg_int("fail_lane", 0) + fail_bit;
    end

    if (!faulty) begin
      // refused while enabled
      set_control(4'b0011);
      register_write(ADDRESS_BIST_CMD, 32'd1);
      model.bist_refused = 1'b1;
      wait_core(20);
      check_register(ADDRESS_STATUS, "start while enabled");
      register_write(ADDRESS_STATUS, 32'h10);
      check_register(ADDRESS_STATUS, "refusal cleared");

      // refused with history records waiting
      ready_mode = READY_NEVER;
      queue_snapshot();
      queue_snapshot();
      wait_queue_empty();
      wait_core(80);
      set_control(4'b0010);
      register_write(ADDRESS_BIST_CMD, 32'd1);
      model.bist_refused = 1'b1;
      check_register(ADDRESS_STATUS, "start with history waiting");
      register_write(ADDRESS_STATUS, 32'h10);
      test_enable_refusal();
      history_owed_without_hist_en();
    end
    else begin
      set_control(4'b0000);
    end

    // the run
    register_write(ADDRESS_BIST_CMD, 32'd1);
    start_edge = edge_count;
    model.bist_busy = 1'b1;
    model.bist_ran();
    check_register(ADDRESS_STATUS, "BIST running");
    if (!faulty) begin
      register_write(ADDRESS_CTRL, 32'd1);
      check_register(ADDRESS_CTRL, "enable during BIST");
      check_register(ADDRESS_STATUS, "enable during BIST");
      register_write(ADDRESS_BIST_CMD, 32'd1);
    end
    status = 32'd2;
    for (int poll = 0; poll < 200 && status[STATUS_BIST_BUSY]; poll++) begin
      wait_core(100);
      register_read(ADDRESS_STATUS, status);
    end
    if (status[STATUS_BIST_BUSY] || !status[STATUS_BIST_DONE]) begin
      fail($sformatf("BIST did not finish: STATUS %h", status));
    end
    $display("BIST done within %0d cycles of the start", edge_count - start_edge);
    model.bist_busy = 1'b0;
    model.bist_done = 1'b1;
    if (faulty) begin
      if (fail_bit < 0) begin
        fail("bench: bist_fault needs +fail_lane and one of +fail_stats, +fail_band or +fail_history");
      end
      else begin
        model.bist_fail[fail_bit] = 1'b1;
      end
    end
    check_register(ADDRESS_STATUS, "BIST done");
    for (int word = 0; word < 4; word++) begin
      check_register(ADDRESS_BIST_FAIL + 16'(4 * word), $sformatf("BIST_FAIL%0d", word));
    end

    // memories work after BIST
    if (!faulty) begin
      register_write(ADDRESS_STATUS, 32'h30);
      set_control(4'b0111);
      for (int snapshot = 0; snapshot < 3; snapshot++) begin
        queue_snapshot();
      end
      wait_queue_empty();
      drain(500);
      check_quiet_registers();
    end
  endtask

  // An enable is refused while history waits or a record is unfinished, and
  // taken once the stream has drained. The other CTRL bits are written
  // unchanged, so that only the enable is in question.
  task automatic test_enable_refusal();
    register_write(ADDRESS_CTRL, 32'h3);
    if (model.enable || !model.enable_refused) begin
      fail("bench: the enable was not written with history waiting");
    end
    check_register(ADDRESS_CTRL, "enable with history waiting");
    check_register(ADDRESS_STATUS, "enable with history waiting");
    register_write(ADDRESS_STATUS, 32'h20);
    check_register(ADDRESS_STATUS, "enable refusal cleared");

    // the last record held part sent
    ready_mode = READY_ALWAYS;
    while (!(model.history.num() == 1 && history_unfinished() && receiver.open_record.beat.size() >= 10)) begin
      @(negedge core_clk);
    end
    ready_mode = READY_NEVER;
    wait_core(20);
    register_write(ADDRESS_CTRL, 32'h3);
    if (model.enable || !model.enable_refused) begin
      fail("bench: the enable was not written during a history record");
    end
    check_register(ADDRESS_CTRL, "enable during a history record");
    check_register(ADDRESS_STATUS, "enable during a history record");
    register_write(ADDRESS_STATUS, 32'h20);

    // drained
    ready_mode = READY_ALWAYS;
    drain(500);
    wait_core(20);
    register_write(ADDRESS_CTRL, 32'h3);
    if (!model.enable) begin
      fail("bench: the enable was refused after the drain");
    end
    last_history = -1;
    check_register(ADDRESS_CTRL, "enable after the drain");
    check_register(ADDRESS_STATUS, "enable after the drain");
    set_control(4'b0010);
  endtask

  // complete snapshots are sent whatever CTRL.hist_en, so history owed when
  // it is cleared drains and the enable is then accepted. the BIST start
  // that follows this case must be accepted too.
  task automatic history_owed_without_hist_en();
    logic [31:0] status;
    int owed;
    int received;
    drops_allowed = 1'b1;
    set_control(4'b1111);
    ready_mode = READY_NEVER;
    for (int snapshot = 0; snapshot < 10; snapshot++) begin
      queue_snapshot();
    end
    wait_queue_empty();
    wait_core(80);
    register_write(ADDRESS_CTRL, 32'hD);
    register_write(ADDRESS_CTRL, 32'hC);
    owed = model.history.num();
    received = history_received;

    // rd_ready high for up to 30 snapshot periods
    ready_mode = READY_ALWAYS;
    drain(30 * 64);
    $display("history owed with CTRL.hist_en clear: %0d records sent of %0d", history_received - received, owed);
    if (history_received - received != owed) begin
      fail($sformatf("%0d of %0d complete snapshots owed when CTRL.hist_en was cleared were sent", history_received - received, owed));
    end
    register_write(ADDRESS_STATUS, 32'h20);
    register_write(ADDRESS_CTRL, 32'hF);
    expect_register(ADDRESS_CTRL, 32'hF, "CTRL written 0xF after the history owed without hist_en drained");
    register_read(ADDRESS_STATUS, status);
    if (status[STATUS_ENABLE_REFUSED]) begin
      fail($sformatf("enable refused after the history owed without hist_en drained: STATUS %h", status));
    end
    register_write(ADDRESS_RANK_DROPS, 32'd0);
    drops_allowed = 1'b0;
    set_control(4'b0010);
  endtask

  task automatic test_regs();
    logic [15:0] unmapped [9] = '{16'h003C, 16'h0080, 16'h00FC, 16'h0118, 16'h0140, 16'h0500, 16'h1000, 16'h8000, 16'hFFFC};
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [15:0] address;

    // reset values
    for (address = 16'h0000; address < 16'h0080; address += 16'h0004) begin
      check_register(address, "at reset");
    end
    for (int index = 0; index < 32; index++) begin
      check_register(ADDRESS_PCFG + 16'(4 * index), $sformatf("PCFG 0x%02h at reset", index));
    end
    expect_register(ADDRESS_HIST_OVERRUNS, 0, "HIST_OVERRUNS at reset");
    expect_register(ADDRESS_ENERGY_DROPS, 0, "ENERGY_DROPS at reset");
    expect_register(ADDRESS_RANK_DROPS, 0, "RANK_DROPS at reset");
    expect_register(ADDRESS_SNAP_COUNT, 0, "SNAP_COUNT at reset");
    foreach (unmapped[index]) begin
      check_register(unmapped[index], "unmapped");
    end

    // read and write
    register_write(ADDRESS_FLAG_WIDTH, 32'hFFFF_FFA5);
    check_register(ADDRESS_FLAG_WIDTH, "FLAG_WIDTH");
    register_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    check_register(ADDRESS_CTRL, "CTRL");
    check_register(ADDRESS_PCFG + 16'(4 * PCFG_CTRL_MIRROR), "CTRL mirror");
    check_register(ADDRESS_CTRL | 16'h0003, "CTRL, low address bits");
    register_write(ADDRESS_CTRL, 32'h0);
    for (int index = 0; index < 32; index++) begin
      register_write(ADDRESS_PCFG + 16'(4 * index), 32'hFFFF_FFFF);
      check_register(ADDRESS_PCFG + 16'(4 * index), $sformatf("PCFG 0x%02h all ones", index));
      value = {source.next()};
      register_write(ADDRESS_PCFG + 16'(4 * index), value);
      check_register(ADDRESS_PCFG + 16'(4 * index), $sformatf("PCFG 0x%02h pattern", index));
    end

    // read-only and unmapped writes
    foreach (unmapped[index]) begin
      register_write(unmapped[index], 32'hFFFF_FFFF);
      check_register(unmapped[index], "unmapped after a write");
    end
    for (address = 16'h0000; address < 16'h0080; address += 16'h0004) begin
      if (address != ADDRESS_CTRL && address != ADDRESS_STATUS && address != ADDRESS_FLAG_WIDTH && address != ADDRESS_BIST_CMD
          && !(address >= ADDRESS_HIST_OVERRUNS && address <= ADDRESS_RANK_DROPS)) begin
        register_write(address, 32'hFFFF_FFFF);
        check_register(address, "read-only after a write");
      end
    end

    // the configuration takes effect in every partition
    register_write(ADDRESS_FLAG_WIDTH, 32'd16);
    configure(PCFG_PWR_FLOOR, 32'h0C00);
    configure(PCFG_INNER_FLOOR, 32'h1000);
    configure(PCFG_POL_THRESHOLD, 32'h0040);
    configure(PCFG_SHIFTS, 32'h21);
    configure(PCFG_BAND_EN, 32'hFFF);
    for (int position = 0; position < POSITIONS; position += 7) begin
      field.amplitude[position] = 20.0 + 40.0 * source.uniform();
    end
    register_read(ADDRESS_SNAP_COUNT, count_before);
    set_control(4'b0111);
    for (int snapshot = 0; snapshot < 6; snapshot++) begin
      if (snapshot >= 2) begin
        field.turn(source.below(POSITIONS), 0.6);
      end
      queue_snapshot();
    end

    // accesses crossing at random phases while snapshots run
    for (int access = 0; access < 24; access++) begin
      #(source.below(7000) * 0.001);
      case (source.below(4))
        0: check_register(ADDRESS_ID, "ID in traffic");
        1: check_register(ADDRESS_FLAG_WIDTH, "FLAG_WIDTH in traffic");
        2: check_register(ADDRESS_PCFG + 16'(4 * source.below(6)), "PCFG in traffic");
        default: begin
          address = ADDRESS_PCFG + 16'(4 * (PCFG_COEF + source.below(BANDS)));
          register_write(address, source.next());
          check_register(address, "COEF in traffic");
        end
      endcase
    end
    wait_queue_empty();
    drain(1000);
    register_read(ADDRESS_SNAP_COUNT, count_after);
    if (16'(count_after - count_before) != 16'd6) begin
      fail($sformatf("SNAP_COUNT went from %0d to %0d over 6 snapshots", count_before, count_after));
    end
    check_quiet_registers();

    // RANK read as one set while rankings are published
    rank_sets_spanning = 0;
    for (int set = 0; set < 3; set++) begin
      for (int snapshot = 0; snapshot < 16; snapshot++) begin
        queue_snapshot();
      end
      wait_core(100 + 150 * set);
      read_rank_set();
      wait_queue_empty();
      drain(1000);
    end
    if (rank_sets_spanning == 0) begin
      fail("bench: no ranking was published during the reads of a RANK set");
    end
    check_quiet_registers();
    check_register(ADDRESS_RANK_SNAP, "RANK_SNAP after a quiet read");

    // W1C
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFE);
    check_register(ADDRESS_STATUS, "W1C with the sticky bit's 0");
    register_write(ADDRESS_STATUS, 32'h1);
    check_register(ADDRESS_STATUS, "sticky bit cleared");
    check_register(ADDRESS_FLAG_POS, "after the sticky bit cleared");
    register_write(ADDRESS_BIST_CMD, 32'h1);
    model.bist_refused = 1'b1;
    check_register(ADDRESS_STATUS, "refused start");
    register_write(ADDRESS_STATUS, 32'h10);
    check_register(ADDRESS_STATUS, "refusal cleared");

    // RC: ranking records dropped while rd_ready is low
    drops_allowed = 1'b1;
    ready_mode = READY_NEVER;
    for (int snapshot = 0; snapshot < 4; snapshot++) begin
      queue_snapshot();
    end
    wait_queue_empty();
    wait_core(60);
    ready_mode = READY_ALWAYS;
    drain(1500);
    register_read(ADDRESS_RANK_DROPS, value);
    if (value != 32'(ranking_skipped) || value == 0) begin
      fail($sformatf("RANK_DROPS %0d, %0d ranking records missed", value, ranking_skipped));
    end
    register_read(ADDRESS_RANK_DROPS, count_after);
    if (count_after != value) begin
      fail("RANK_DROPS changed on a read");
    end
    register_write(ADDRESS_RANK_DROPS, 32'h0);
    expect_register(ADDRESS_RANK_DROPS, 0, "RANK_DROPS after a write");
    register_write(ADDRESS_HIST_OVERRUNS, 32'hFFFF_FFFF);
    register_write(ADDRESS_ENERGY_DROPS, 32'h1);
    check_counters(0, 0, 0);
    set_control(4'b0000);
  endtask

  // RANK0 first, then RANK1 to RANK15 and RANK_SNAP, against the ranking
  // that RANK_SNAP names, which must be the newest at the RANK0 read
  task automatic read_rank_set();
    logic [31:0] value [RANK_ENTRIES];
    logic [31:0] snapshot_value;
    int start_edge;
    int ack_edge;
    int newer;
    bit found;
    ranking_record record;
    start_edge = edge_count;
    register_read(ADDRESS_RANK, value[0]);
    ack_edge = edge_count;
    for (int rank = 1; rank < RANK_ENTRIES; rank++) begin
      register_read(ADDRESS_RANK + 16'(4 * rank), value[rank]);
    end
    register_read(ADDRESS_RANK_SNAP, snapshot_value);
    record = model.published_ranking(int'(snapshot_value[15:0]));
    if (snapshot_value[31:16] != 0 || record == null) begin
      fail($sformatf("RANK_SNAP %h names no ranking published since the enable", snapshot_value));
      return;
    end
    if (record.done_edge > ack_edge) begin
      fail($sformatf("the RANK0 read ending at edge %0d holds the ranking of snapshot %0d, closed at edge %0d",
                     ack_edge, record.snapshot, record.done_edge));
    end
    found = 1'b0;
    newer = 0;
    foreach (model.published[index]) begin
      if (found && model.published[index].done_edge + RANKING_MARGIN < start_edge) begin
        fail($sformatf("the RANK0 read from edge %0d holds snapshot %0d, though snapshot %0d closed at edge %0d",
                       start_edge, record.snapshot, model.published[index].snapshot, model.published[index].done_edge));
      end
      if (found) begin
        newer++;
      end
      found = found || model.published[index] == record;
    end
    for (int rank = 0; rank < RANK_ENTRIES; rank++) begin
      if (value[rank] !== {4'd0, record.entry[rank]}) begin
        fail($sformatf("RANK%0d of the set of snapshot %0d reads %h, expected %h", rank, record.snapshot, value[rank], record.entry[rank]));
      end
    end
    if (newer > 0) begin
      rank_sets_spanning++;
    end
    $display("RANK set of snapshot %0d read in %0d cycles, %0d newer rankings closed meanwhile", record.snapshot, edge_count - start_edge, newer);
    model.hold_published(record);
  endtask

  task automatic test_resets();
    string sweep_kinds [2] = '{"read", "write"};
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;

    // core reset in mid-record, at its minimum length, after a floor that
    // every position falls under was the last configuration written
    set_control(4'b0111);
    configure(PCFG_PWR_FLOOR, 32'h1400);
    wait_core(16);
    for (int snapshot = 0; snapshot < 4; snapshot++) begin
      queue_snapshot();
    end
    while (!(receiver.busy() && receiver.open_record.kind == TYPE_HISTORY && receiver.open_record.beat.size() > 10)) begin
      @(negedge core_clk);
    end
    core_reset(16);
    wait_queue_empty();
    check_quiet_registers();
    check_register(ADDRESS_FLAG_WIDTH, "after a core reset");
    check_register(ADDRESS_PCFG, "after a core reset");

    // traffic again, and the receiver follows rd_sop
    set_control(4'b0111);
    for (int snapshot = 0; snapshot < 3; snapshot++) begin
      queue_snapshot();
    end
    wait_queue_empty();
    drain(1000);
    if (cuts_seen != 1) begin
      fail($sformatf("%0d records cut by the core reset, expected 1", cuts_seen));
    end

    // a core reset over a readout backlog leaves none of it behind
    ready_mode = READY_NEVER;
    for (int snapshot = 0; snapshot < 3; snapshot++) begin
      queue_snapshot();
    end
    wait_queue_empty();
    wait_core(30);
    core_reset(16);
    ready_mode = READY_ALWAYS;
    wait_core(100);
    set_control(4'b0111);
    for (int snapshot = 0; snapshot < 3; snapshot++) begin
      queue_snapshot();
    end
    wait_queue_empty();
    drain(1000);

    // a request during a core reset waits for its end
    start_core_reset(0, 40);
    wait_core(4);
    register_access(1'b1, ADDRESS_FLAG_WIDTH, 32'h2A, unused, completed);
    wait_resets();
    if (!completed) begin
      fail("request during a core reset was not completed");
    end
    else if (ack_rise_time < core_release_time) begin
      fail("request acknowledged during a core reset");
    end
    model.write_register(ADDRESS_FLAG_WIDTH, 32'h2A);
    check_register(ADDRESS_FLAG_WIDTH, "written during a core reset");

    // a snapshot in the first cycle after a core reset is dropped with the extractor off
    core_reset(16);
    queue_snapshot();
    register_write(ADDRESS_FLAG_WIDTH, 32'h11);
    check_register(ADDRESS_FLAG_WIDTH, "first access after a core reset");
    wait_queue_empty();

    // register reset during an access and during traffic
    set_control(4'b0111);
    for (int snapshot = 0; snapshot < 3; snapshot++) begin
      queue_snapshot();
    end
    start_register_reset(2, 4);
    register_access(1'b1, ADDRESS_FLAG_WIDTH, 32'h33, unused, completed);
    wait (reg_rst_n === 1'b0);
    wait (reg_rst_n === 1'b1);
    register_access(1'b0, ADDRESS_FLAG_WIDTH, '0, value, completed, 1'b1);
    if (!completed) begin
      fail("read in the first cycle after a register reset was not completed");
    end
    wait_resets();
    if (value != 32'h11 && value != 32'h33) begin
      fail($sformatf("FLAG_WIDTH %h after a register reset in a write", value));
    end
    model.flag_width = int'(value);
    check_register(ADDRESS_CTRL, "after a register reset");
    wait_queue_empty();
    drain(1000);

    // a register reset abandons a read that waits for its remote answer
    register_reset_over_rank_read(1'b1);
    register_reset_over_rank_read(1'b0);
    for (int offset = 0; offset < 8; offset++) begin
      sweep_register_reset_remote(offset);
    end

    // rd_valid and pol_flag low from the first edge of a reset, at any phase
    for (int trial = 0; trial < 4; trial++) begin
      reset_over_held_beat(trial);
    end

    // both resets together, then an access in the first cycle
    start_core_reset(0, 16);
    start_register_reset(0, 4);
    wait (reg_rst_n === 1'b0);
    wait (reg_rst_n === 1'b1);
    register_access(1'b0, ADDRESS_CTRL, '0, value, completed, 1'b1);
    if (!completed || value !== 32'd0) begin
      fail($sformatf("read of CTRL in the first cycle after both resets: %h", value));
    end
    wait_resets();
    check_register(ADDRESS_FLAG_WIDTH, "after both resets");

    // resets swept across a register write and a read
    foreach (sweep_kinds[write]) begin
      sweep_early = 0;
      sweep_in_reset = 0;
      for (int delay = 0; delay < CORE_SWEEP; delay++) begin
        sweep_core_reset(delay, write == 1);
      end
      $display("core reset swept across a %s: reg_ack rose before the reset at %0d of %0d points and during it at %0d",
               sweep_kinds[write], sweep_early, CORE_SWEEP, sweep_in_reset);
    end
    for (int offset = 0; offset < 8; offset++) begin
      sweep_register_reset(offset);
    end
    check_register(ADDRESS_ID, "after the sweeps");
  endtask

  // A beat held by rd_ready low and a stretched flag are both up when the
  // reset falls, early or late in the cycle.
  task automatic reset_over_held_beat(int trial);
    int waited;
    real offset;
    set_control(4'b0111);
    register_write(ADDRESS_FLAG_WIDTH, 32'd255);
    queue_snapshot();
    field.turn(6 * (10 + 7 * trial) + trial, 1.4);
    queue_snapshot();
    wait_queue_empty();
    ready_mode = READY_NEVER;
    waited = 0;
    while (!(rd_valid === 1'b1 && pol_flag === 1'b1) && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (rd_valid !== 1'b1 || pol_flag !== 1'b1) begin
      fail("bench: no held beat and raised flag before the reset");
    end
    offset = trial % 2 == 0 ? 0.01 + 0.001 * source.below(320) : core_low + 0.02 + 0.001 * source.below(300);
    core_reset(16, offset);
    ready_mode = READY_ALWAYS;
    wait_core(20);
  endtask

  // the core reset falls delay + 1 core cycles after reg_req rises. an access
  // acknowledged before the fall is complete and the reset then clears
  // FLAG_WIDTH, and any other access is performed after the reset.
  task automatic sweep_core_reset(int delay, bit write);
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] answer;
    logic [31:0] expected;
    realtime acknowledged;
    bit completed;
    bit early;
    bit tie;
    bit during;
    string kind;
    string timing;
    string seen;
    kind = "read";
    seen = "the read returns";
    if (write) begin
      kind = "write";
      seen = "FLAG_WIDTH then reads";
    end
    written = 32'h40 + 32'(delay);
    if (!write) begin
      register_write(ADDRESS_FLAG_WIDTH, written);
    end
    ack_rise_instant = 0.0;
    sweep_running = 1'b1;
    fork
      register_access(write, ADDRESS_FLAG_WIDTH, written, answer, completed);
      begin
        @(posedge reg_req);
        wait_core(delay);
        core_reset(16);
      end
    join
    sweep_running = 1'b0;
    wait_core(4);
    if (!completed) begin
      fail($sformatf("%s of FLAG_WIDTH with the core reset %0d cycles after reg_req was not completed", kind, delay + 1));
      return;
    end
    acknowledged = ack_rise_instant;
    early = acknowledged < core_fall_time;
    tie = acknowledged == core_fall_time;
    during = !early && !tie && acknowledged < core_release_time;
    if (early) begin
      timing = $sformatf("reg_ack rose %0.1f core cycles before core_rst_n fell", (core_fall_time - acknowledged) / (core_high + core_low));
    end
    else begin
      timing = $sformatf("reg_ack rose %0.1f core cycles after core_rst_n fell", (acknowledged - core_fall_time) / (core_high + core_low));
    end
    if (during) begin
      timing = {timing, " while it was low"};
    end
    if (write) begin
      register_read(ADDRESS_FLAG_WIDTH, value);
      expected = early ? 32'd16 : written;
    end
    else begin
      value = answer;
      expected = early ? written : 32'd16;
    end
    // an edge of reg_clk that meets the fall may go either way
    if (during || (value !== expected && !(tie && value === (write ? 32'd16 : written)))) begin
      fail($sformatf("core reset %0d cycles after reg_req rose in a %s of FLAG_WIDTH, %s: %s %h, expected %h",
                     delay + 1, kind, timing, seen, value, expected));
    end
    if (early) begin
      sweep_early++;
    end
    if (during) begin
      sweep_in_reset++;
    end
    model.flag_width = write ? int'(value) : 16;
  endtask

  task automatic sweep_register_reset(int offset);
    logic [31:0] unused;
    logic [31:0] value;
    bit completed;
    register_write(ADDRESS_FLAG_WIDTH, 32'h21);
    start_register_reset(offset, 4);
    register_access(1'b1, ADDRESS_FLAG_WIDTH, 32'h5A, unused, completed);
    wait_resets();
    register_read(ADDRESS_FLAG_WIDTH, value);
    if (value != 32'h5A && value != 32'h21) begin
      fail($sformatf("register reset %0d cycles into a write leaves FLAG_WIDTH %h", offset, value));
    end
    model.flag_width = int'(value);
  endtask

  // snapshots of 16 positions keep the ranking merge busy, so a read of RANK0
  // waits for its stream. the first access after a register reset that
  // abandons the read must be performed and answered on its own.
  task automatic register_reset_over_rank_read(bit write_first);
    logic [31:0] answer;
    logic [31:0] value;
    logic [31:0] drops;
    bit completed;
    bit held;
    int first;
    int start_edge;
    string access;
    register_write(ADDRESS_FLAG_WIDTH, 32'd5);
    set_control(4'b1111);

    // rankings from the last full snapshot before the burst to the first after it are undefined
    first = model.started ? model.snapshot + 1 : 0;
    undefined_first = first + 2;
    undefined_last = first + 3 + HELD_BURST;
    reached_marker = 0;
    for (int snapshot = 0; snapshot < 3; snapshot++) begin
      queue_snapshot();
    end
    for (int snapshot = 0; snapshot < HELD_BURST; snapshot++) begin
      queue_snapshot(16, 1'b1, 0, snapshot == 4 ? HELD_READ_START : 0, 0);
    end
    queue_snapshot();
    queue_snapshot();

    // the reset falls eight reg_clk cycles after the request
    wait_marker(HELD_READ_START);
    held = 1'b0;
    fork
      register_access(1'b0, ADDRESS_RANK, '0, answer, completed);
      begin
        @(posedge reg_req);
        repeat (7) begin
          @(negedge reg_clk);
        end
        held = reg_ack !== 1'b1;
        register_reset(4);
      end
    join
    if (!held || completed) begin
      fail("bench: the RANK0 read was answered before the register reset");
    end

    // first access, raised in the first cycle after the reset
    start_edge = reg_edge_count;
    if (write_first) begin
      access = "write of FLAG_WIDTH = 0x55";
      register_access(1'b1, ADDRESS_FLAG_WIDTH, 32'h55, answer, completed, 1'b1);
      if (completed) begin
        model.write_register(ADDRESS_FLAG_WIDTH, 32'h55);
      end
    end
    else begin
      access = "read of FLAG_WIDTH";
      register_access(1'b0, ADDRESS_FLAG_WIDTH, '0, answer, completed, 1'b1);
      if (completed && answer !== 32'd5) begin
        fail($sformatf("the read of FLAG_WIDTH raised in the first cycle after a register reset that abandoned a RANK0 read returns %h, expected 00000005",
                       answer));
      end
    end
    if (!completed) begin
      fail($sformatf("the %s raised in the first cycle after a register reset that abandoned a RANK0 read was not completed", access));
    end
    $display("%s after a register reset that abandoned a RANK0 read: %0d reg_clk cycles", access, reg_edge_count - start_edge);
    register_read(ADDRESS_FLAG_WIDTH, value);
    if (value !== 32'(model.flag_width)) begin
      fail($sformatf("FLAG_WIDTH reads %h after the %s in the first cycle after a register reset that abandoned a RANK0 read, expected %h",
                     value, access, model.flag_width));
      model.flag_width = int'(value);
    end

    // the ranking of the second full snapshot after the burst
    wait_queue_empty();
    wait_core(RANKING_MARGIN + 20);
    read_rank_set();
    if (model.rank_held_snapshot != undefined_last + 1) begin
      fail($sformatf("RANK set after the held read holds snapshot %0d, expected %0d", model.rank_held_snapshot, undefined_last + 1));
    end
    register_read(ADDRESS_RANK_DROPS, drops);
    register_write(ADDRESS_RANK_DROPS, 32'd0);
    pass_over_undefined_rankings();
    drain(1500);
    check_quiet_registers();
    check_counters(0, 0, 0);
    register_write(ADDRESS_FLAG_WIDTH, 32'd16);
  endtask

  // a register reset across a BIST_FAIL0 read, whose answer is also remote,
  // then a write in the first cycle after it
  task automatic sweep_register_reset_remote(int offset);
    logic [31:0] answer;
    logic [31:0] unused;
    logic [31:0] expected;
    logic [31:0] care;
    logic [31:0] written;
    logic [31:0] value;
    bit completed;
    written = 32'h60 + 32'(offset);
    start_register_reset(offset, 4);
    register_access(1'b0, ADDRESS_BIST_FAIL, '0, answer, completed);
    model.expected_register(ADDRESS_BIST_FAIL, expected, care);
    if (completed && answer !== expected) begin
      fail($sformatf("BIST_FAIL0 read across a register reset %0d cycles into it returns %h, expected %h", offset, answer, expected));
    end
    wait_resets();
    register_access(1'b1, ADDRESS_FLAG_WIDTH, written, unused, completed, 1'b1);
    if (!completed) begin
      fail($sformatf("write in the first cycle after a register reset %0d cycles into a BIST_FAIL0 read was not completed", offset));
    end
    register_read(ADDRESS_FLAG_WIDTH, value);
    if (value !== written) begin
      fail($sformatf("register reset %0d cycles into a BIST_FAIL0 read: FLAG_WIDTH reads %h after the next write, expected %h", offset, value, written));
    end
    model.flag_width = int'(value);
  endtask

  task automatic test_pauses();
    int lengths [5] = '{8, 40, 150, 400, 900};
    logic [31:0] overruns;
    set_control(4'b0011);
    backlog_drain(20, 100);
    set_control(4'b0000);
    set_control(4'b1111);
    drops_allowed = 1'b1;

    // pauses that the backlog absorbs
    for (int pause = 0; pause < 5; pause++) begin
      queue_snapshot();
      queue_snapshot();
      wait_core(20 + source.below(40));
      ready_mode = READY_NEVER;
      wait_core(lengths[pause]);
      ready_mode = READY_ALWAYS;
    end
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    queue_snapshot();
    queue_snapshot();
    wait_queue_empty();
    ready_mode = READY_ALWAYS;
    drain(2000);
    ready_patterns();
    if (history_jumps != 0) begin
      fail("history skipped during short pauses");
    end

    // a pause in mid-record long enough to overrun
    for (int snapshot = 0; snapshot < 72; snapshot++) begin
      queue_snapshot();
    end
    while (!(receiver.busy() && receiver.open_record.kind == TYPE_HISTORY && receiver.open_record.beat.size() > 20)) begin
      @(negedge core_clk);
    end
    ready_mode = READY_NEVER;
    overruns_allowed = 1'b1;
    cuts_allowed = 1;
    wait_core(64 * 62);
    ready_mode = READY_ALWAYS;
    wait_queue_empty();
    drain(4000);
    if (cuts_seen != 1) begin
      fail($sformatf("%0d history records cut by the overrun, expected 1", cuts_seen));
    end
    if (history_jumps < 1) begin
      fail("the stream did not skip after the long pause");
    end
    early_pauses();
    pause_before_header();
    register_read(ADDRESS_HIST_OVERRUNS, overruns);
    $display("overruns %0d, energy records dropped %0d, ranking records dropped %0d", overruns, energy_skipped, ranking_skipped);
    check_counters(history_jumps, energy_skipped, ranking_skipped);
    waiting_ranking_cases();
  endtask

  // The pause starts with snapshot 4 and lasts paused snapshots, and after
  // more snapshots arrive at the full rate while the backlog drains.
  task automatic backlog_drain(int paused, int after);
    int ready_edge;
    int drained_edge;
    int backlog;
    for (int snapshot = 0; snapshot < 4 + paused + after; snapshot++) begin
      queue_snapshot(64, 1'b1, 0, snapshot == 4 ? 30 : (snapshot == 4 + paused ? 31 : 0), 0);
    end
    wait_marker(30);
    ready_mode = READY_NEVER;
    wait_marker(31);
    backlog = model.history.num();
    ready_mode = READY_ALWAYS;
    ready_edge = edge_count;
    rate_idle_in_record = 0;
    rate_gap = 0;
    rate_largest_gap = 0;
    rate_beats = 0;
    rate_check = 1'b1;
    while (model.history.num() > 1 && pending_cycles.size() > 0) begin
      @(negedge core_clk);
    end
    drained_edge = edge_count;
    rate_check = 1'b0;
    $display("backlog of %0d snapshots drained in %0d cycles (%0.1f snapshot periods) from edge %0d with snapshots arriving, %0d beats, %0d idle cycles inside records, longest gap between records %0d cycles",
             backlog, drained_edge - ready_edge, (drained_edge - ready_edge) / 64.0, ready_edge, rate_beats, rate_idle_in_record, rate_largest_gap);
    if (backlog < paused - 2) begin
      fail($sformatf("bench: the pause left a backlog of %0d snapshots only", backlog));
    end
    if (model.history.num() > 1) begin
      fail($sformatf("a backlog of %0d snapshots still holds %0d after %0d cycles", backlog, model.history.num(), drained_edge - ready_edge));
    end
    if (rate_largest_gap > RECORD_GAP) begin
      fail($sformatf("a gap of %0d cycles between records while snapshots waited", rate_largest_gap));
    end
    wait_queue_empty();
    drain(2000);
    expect_register(ADDRESS_HIST_OVERRUNS, 0, "HIST_OVERRUNS after the backlog drained");
  endtask

  // rd_ready every other cycle, in pairs and in bursts
  task automatic ready_patterns();
    int modes [3] = '{READY_TOGGLE, READY_PAIRS, READY_BURSTS};
    foreach (modes[index]) begin
      for (int snapshot = 0; snapshot < 4; snapshot++) begin
        queue_snapshot();
      end
      ready_phase = 0;
      ready_mode = modes[index];
      wait_queue_empty();
      wait_core(200);
      ready_mode = READY_ALWAYS;
      drain(2000);
    end
  endtask

  // Pauses from the header of a history record hold the partitions inside
  // its words while energy records arrive, so that each partition queues
  // commands behind the one it serves. The last pause lasts until the record
  // is cut, so that the history fetched after the skip queues behind two
  // energy records.
  task automatic early_pauses();
    int jumps;
    for (int pause = 0; pause < 3; pause++) begin
      for (int snapshot = 0; snapshot < (pause < 2 ? 5 : 66); snapshot++) begin
        queue_snapshot();
      end
      while (!(history_unfinished() && receiver.open_record.beat.size() == 1)) begin
        @(negedge core_clk);
      end
      jumps = history_jumps;
      cuts_seen = 0;
      cuts_allowed = pause < 2 ? 0 : 1;
      ready_mode = READY_NEVER;
      wait_core(pause < 2 ? 140 + 50 * pause : 64 * 62);
      ready_mode = READY_ALWAYS;
      wait_queue_empty();
      drain(2000);
      if (pause == 2 && (cuts_seen != 1 || history_jumps == jumps)) begin
        fail($sformatf("a pause from a header to the overrun cut %0d records and skipped %0d times", cuts_seen, history_jumps - jumps));
      end
    end
  endtask

  // An energy record sampled in the last cycles is fetched after the next
  // history record, so it cannot stand between that record and the one sent.
  function automatic bit energy_recent(int cycles);
    foreach (model.energy_waiting[index]) begin
      if (model.energy_waiting[index].done_edge < edge_count - cycles) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The pause starts eight beats before the end of a history record, with the
  // next history record fetched and no energy record to go between them. The
  // twelve beats that the stream still takes then hold the next record's
  // header and at most three of its beats, so every partition is still
  // reading its words when two energy commands and the history fetched after
  // the skip queue behind it.
  task automatic pause_before_header();
    int jumps;
    ready_mode = READY_NEVER;
    for (int snapshot = 0; snapshot < 4; snapshot++) begin
      queue_snapshot();
    end
    wait_queue_empty();
    ready_mode = READY_ALWAYS;
    for (int snapshot = 0; snapshot < 30; snapshot++) begin
      queue_snapshot();
    end
    while (!(history_unfinished() && receiver.open_record.beat.size() == HISTORY_BEATS - 8
             && model.history.num() >= 2 && energy_recent(40)) && pending_cycles.size() > 0) begin
      @(negedge core_clk);
    end
    if (pending_cycles.size() == 0) begin
      fail("bench: no history record ended with its successor waiting alone");
    end

    // until the successor falls behind the overrun cut
    jumps = history_jumps;
    cuts_seen = 0;
    cuts_allowed = 1;
    ready_mode = READY_NEVER;
    for (int snapshot = 0; snapshot < 64; snapshot++) begin
      queue_snapshot();
    end
    wait_queue_empty();
    wait_core(100);
    ready_mode = READY_ALWAYS;
    drain(2000);
    if (cuts_seen != 1 || history_jumps == jumps) begin
      fail($sformatf("a pause before a header to the overrun cut %0d records and skipped %0d times", cuts_seen, history_jumps - jumps));
    end
  endtask

  // A ranking that closes while the record before it still waits for the
  // output stays in the RANK registers, and is copied into the record buffer
  // one entry a cycle once that record has left. Both cases below run with
  // ranking records alone, so no drop is allowed and every counter must stay
  // at zero.
  task automatic waiting_ranking_cases();
    int delays [3] = '{COPY_READ_DELAY - 6, COPY_READ_DELAY, COPY_READ_DELAY + 6};
    set_control(4'b0101);
    register_write(ADDRESS_HIST_OVERRUNS, 32'd0);
    register_write(ADDRESS_ENERGY_DROPS, 32'd0);
    register_write(ADDRESS_RANK_DROPS, 32'd0);
    drops_allowed = 1'b0;
    foreach (delays[index]) begin
      rank_read_over_copy(delays[index]);
    end
    core_reset_over_copy();
  endtask

  // With rd_ready low, six ranking records fill the beat buffer at the pins,
  // the seventh waits in the record buffer and the eighth in the RANK
  // registers. The snapshot count of the eighth is returned.
  task automatic hold_ranking_back(output int newest);
    ready_mode = READY_NEVER;
    for (int snapshot = 0; snapshot < 8; snapshot++) begin
      queue_snapshot();
    end
    wait_queue_empty();
    wait_core(RANKING_MARGIN + 20);
    newest = model.published[model.published.size() - 1].snapshot;
    ranking_arrival.delete();
  endtask

  // rd_ready high from the next edge, which is returned
  task automatic release_ready(output int release_edge);
    ready_mode = READY_ALWAYS;
    @(posedge core_clk iff rd_ready === 1'b1);
    release_edge = edge_count + 1;
  endtask

  // The buffer frees only after rd_ready rises, and the record ahead has left
  // it before its first beat reaches the pins, so the copy starts after the
  // release and no later than that beat. It lasts 19 cycles, so it surely
  // runs from the record ahead at the pins to 19 cycles after the release.
  function automatic bit surely_copying(int release_edge, int ahead_edge, int first_edge, int last_edge);
    return ahead_edge <= release_edge + 19 && first_edge <= release_edge + 19 && last_edge >= ahead_edge;
  endfunction

  function automatic string overlap_text(bit overlapped);
    if (overlapped) begin
      return "overlapped";
    end
    return "not overlapped";
  endfunction

  // Case 1: a read of RANK0 while the waiting ranking is copied. rd_ready is
  // released delay cycles after the request reaches the core clock, so that
  // over the three trials the read ends after the copy, lies inside it and
  // starts before it. A copied record comes out at least 19 cycles after the
  // record ahead of it.
  task automatic rank_read_over_copy(int delay);
    int newest;
    int request_edge;
    int acknowledge_edge;
    int release_edge;
    int ahead_edge;
    int copied_edge;
    bit overlapped;
    hold_ranking_back(newest);
    request_edge = 0;
    acknowledge_edge = 0;
    release_edge = 0;
    fork
      read_rank_set();
      begin
        @(posedge core_clk iff reg_req === 1'b1);
        request_edge = edge_count + 1;
        @(posedge core_clk iff reg_ack === 1'b1);
        acknowledge_edge = edge_count + 1;
      end
      begin
        @(posedge core_clk iff reg_req === 1'b1);
        wait_core(delay);
        release_ready(release_edge);
      end
    join
    drain(1000);

    // the RANK set against the newest ranking, and the copied record
    if (model.rank_held_snapshot != newest) begin
      fail($sformatf("RANK set read during the copy holds snapshot %0d, the newest ranking is snapshot %0d",
                     model.rank_held_snapshot, newest));
    end
    if (!ranking_arrival.exists(newest - 1) || !ranking_arrival.exists(newest)) begin
      fail($sformatf("ranking record of snapshot %0d or %0d missing after a RANK0 read during the copy", newest - 1, newest));
      return;
    end
    ahead_edge = ranking_arrival[newest - 1];
    copied_edge = ranking_arrival[newest];
    overlapped = surely_copying(release_edge, ahead_edge, request_edge, acknowledge_edge) && copied_edge - ahead_edge >= 19;
    $display("copy with RANK0 read: %s, request edge %0d, acknowledge edge %0d, release edge %0d, record ahead at edge %0d, copied record of snapshot %0d at edge %0d",
             overlap_text(overlapped), request_edge, acknowledge_edge, release_edge, ahead_edge, newest, copied_edge);
    check_counters(0, 0, 0);
  endtask

  // Case 2: a core reset at its minimum length while the waiting ranking is
  // copied, asserted once the record ahead has been taken at the pins. No
  // part of the copied ranking may come out after the reset. A ranking held
  // back again after the reset must be copied whole.
  task automatic core_reset_over_copy();
    int newest;
    int release_edge;
    int ahead_edge;
    int reset_edge;
    int beats;
    hold_ranking_back(newest);
    release_ready(release_edge);
    while (!ranking_arrival.exists(newest - 1)) begin
      @(negedge core_clk);
    end
    ahead_edge = ranking_arrival[newest - 1];
    core_reset(16);
    reset_edge = core_reset_edge + 1;
    $display("core reset over the copy: %s, release edge %0d, record ahead at edge %0d, reset from edge %0d",
             overlap_text(surely_copying(release_edge, ahead_edge, reset_edge, reset_edge)),
             release_edge, ahead_edge, reset_edge);

    // nothing comes out, and every register is back at its reset value
    beats = receiver.beats;
    wait_core(200);
    if (receiver.beats != beats) begin
      fail($sformatf("%0d readout beats after a core reset during the copy of the ranking of snapshot %0d",
                     receiver.beats - beats, newest));
    end
    check_quiet_registers();
    check_register(ADDRESS_RANK_SNAP, "after a core reset during the copy");
    check_counters(0, 0, 0);

    // the same again after the reset
    set_control(4'b0101);
    hold_ranking_back(newest);
    release_ready(release_edge);
    drain(1000);
    if (!ranking_arrival.exists(newest)) begin
      fail($sformatf("ranking record of snapshot %0d never arrived after the reset", newest));
    end
    read_rank_set();
    check_counters(0, 0, 0);
  endtask

  // A snapshot of one position a lane ranks six positions and ten empty
  // entries. Empty entries tie and the lower lane wins a tie, so the merge
  // reads u_part0's list down to its eleventh entry, where an entry left over
  // from a list that a reset or a snapshot start emptied would rank. The list
  // closes at the next snapshot start, 41 cycles later.
  function automatic void lone_position();
    queue_snapshot(1);
    queue_idle(40);
  endfunction

  // Snapshots of 1 to 21 positions, each cut short by the next start, back to
  // back and with a few idle cycles between, while RANK0 is read. The
  // rankings from the last full snapshot before them to the first after them
  // are undefined, and so are the events of positions that return within 16
  // cycles. Everything else is checked as usual, and the rankings after that
  // equal the model again.
  task automatic short_snapshots();
    int lengths [18] = '{1, 2, 5, 13, 20, 21, 13, 1, 20, 2, 5, 21, 2, 21, 1, 13, 5, 20};
    int gaps [18] = '{0, 0, 0, 0, 0, 0, 2, 4, 1, 3, 2, 0, 0, 0, 0, 0, 0, 0};
    int first;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] drops;

    // The running statistics of a position that returns within 16 cycles
    // are undefined. With both shifts at zero the activity and baseline rest
    // on the previous matrix alone, which is whole again after the burst.
    // Band states are left undefined too, but no energy record falls due
    // before S reaches 64.
    configure(PCFG_SHIFTS, 32'h00);
    set_control(4'b1111);
    if (!model.flag_sticky) begin
      fail("bench: the sticky flag must be set before the short snapshots, so that FLAG_POS stays defined");
    end
    register_read(ADDRESS_SNAP_COUNT, count_before);
    first = model.snapshot + 1;
    undefined_first = first + 1;
    undefined_last = first + 2 + $size(lengths);

    // two full snapshots, whose history goes out during the burst
    queue_snapshot();
    queue_snapshot();
    foreach (lengths[index]) begin
      queue_snapshot(lengths[index], 1'b1, 0, index == 0 ? SHORT_START : 0, 0);
      queue_idle(gaps[index]);
    end
    queue_snapshot(64, 1'b1, 0, SHORT_END, 0);
    queue_snapshot();

    short_running = 1'b1;
    short_reading = 1'b1;
    fork
      watch_short_accesses();
      watch_readout_flow();
      begin
        fork
          read_rank0_during_burst();
          begin
            wait_marker(SHORT_START);
            flag_undefined = 1'b1;
            wait_marker(SHORT_END);
            wait_core(FLAG_BOUND + model.flag_width);
            flag_undefined = 1'b0;
          end
          begin
            wait_marker(SHORT_END);
            wait_core(SHORT_RECOVERY);
            short_reading = 1'b0;
          end
        join

        // the ranking of the second full snapshot after the burst
        wait_queue_empty();
        wait_core(RANKING_MARGIN + 20);
        read_rank_set();
        if (model.rank_held_snapshot != undefined_last + 1) begin
          fail($sformatf("RANK set after the short snapshots holds snapshot %0d, expected %0d", model.rank_held_snapshot, undefined_last + 1));
        end
        register_read(ADDRESS_RANK_DROPS, drops);
        register_write(ADDRESS_RANK_DROPS, 32'd0);
        queue_snapshot();
        queue_snapshot();
        wait_queue_empty();
        pass_over_undefined_rankings();
        drain(1500);
        check_quiet_registers();
        check_register(ADDRESS_RANK_SNAP, "after the short snapshots");
        check_counters(0, 0, 0);
        register_read(ADDRESS_SNAP_COUNT, count_after);
        if (16'(count_after - count_before) != 16'(6 + $size(lengths))) begin
          fail($sformatf("SNAP_COUNT went from %0d to %0d over %0d snapshots", count_before, count_after, 6 + $size(lengths)));
        end
        short_running = 1'b0;
      end
    join
    $display("short snapshots: %0d RANK0 reads during and after the burst, longest access %0d reg_clk cycles, %0d undefined ranking records, RANK_DROPS %0d, %0d readout beats, longest gap %0d cycles with history due",
             short_reads, short_longest_access, undefined_rankings, drops, short_beats, short_longest_gap);
  endtask

  task automatic read_rank0_during_burst();
    logic [31:0] value;
    wait_marker(SHORT_START);
    while (short_reading) begin
      register_read(ADDRESS_RANK, value);
      short_reads++;
      if (value[31:28] != 0 || value[17:16] != 0) begin
        fail($sformatf("RANK0 read during the short snapshots gives %h, which is no ranking entry", value));
      end
    end
  endtask

  // every access acknowledged in bounded time
  task automatic watch_short_accesses();
    int waited;
    string kind;
    waited = 0;
    while (short_running) begin
      @(negedge reg_clk);
      if (reg_req === 1'b1 && reg_ack !== 1'b1) begin
        waited++;
        short_longest_access = waited > short_longest_access ? waited : short_longest_access;
        if (waited == SHORT_ACCESS_LIMIT) begin
          kind = "read";
          if (reg_we === 1'b1) begin
            kind = "write";
          end
          fail($sformatf("%s of 0x%04h not acknowledged within %0d reg_clk cycles during the short snapshots",
                         kind, reg_addr, SHORT_ACCESS_LIMIT));
        end
      end
      else begin
        waited = 0;
      end
    end
  endtask

  // the history of a snapshot completed this long ago should be going out
  function automatic int history_due();
    foreach (model.history[snapshot]) begin
      if (model.history[snapshot].done_edge + HISTORY_IDLE_START < edge_count) begin
        return snapshot;
      end
    end
    return -1;
  endfunction

  // with rd_ready high, no stall while history is due
  task automatic watch_readout_flow();
    int beats;
    int gap;
    beats = receiver.beats;
    short_beats = -beats;
    gap = 0;
    while (short_running) begin
      @(negedge core_clk);
      if (receiver.beats != beats) begin
        beats = receiver.beats;
        gap = 0;
      end
      else if (rd_ready === 1'b1 && history_due() >= 0) begin
        gap++;
        short_longest_gap = gap > short_longest_gap ? gap : short_longest_gap;
        if (gap == RECORD_GAP + 1) begin
          fail($sformatf("readout stalled: no beat for %0d cycles with rd_ready high and the history of snapshot %0d waiting",
                         gap, history_due()));
        end
      end
      else begin
        gap = 0;
      end
    end
    short_beats += receiver.beats;
  endtask

  task automatic test_snaperr();
    set_control(4'b1111);
    queue_snapshot();
    queue_snapshot();

    // 63 and 65 cycles, a missing snap_sop, gaps in snap_valid
    queue_snapshot(63);
    queue_snapshot();
    queue_snapshot(65);
    queue_snapshot();
    queue_snapshot(64, 1'b0);
    queue_snapshot();
    queue_snapshot(64, 1'b1, 25);
    queue_snapshot();

    // cut after local position 39, then a lone position, between two
    // complete snapshots
    queue_snapshot(40);
    lone_position();
    queue_snapshot();
    queue_snapshot();
    wait_queue_empty();
    drain(1000);

    // core reset in mid-snapshot, once every list is full
    // The snapshot before it is cut after local position 11, so the positions
    // in flight at the reset only prime and send activity 0, no more than any
    // entry that the lists hold.
    queue_snapshot(12);
    queue_idle(40);
    queue_snapshot(64, 1'b1, 0, 7, 0);
    wait_marker(7);
    wait_core(40);
    core_reset(16);
    wait_queue_empty();
    register_write(ADDRESS_FLAG_WIDTH, 32'd16);
    set_control(4'b1111);
    lone_position();
    queue_snapshot();
    queue_snapshot();
    wait_queue_empty();
    drain(1000);

    // enable written in mid-snapshot
    set_control(4'b0000);
    queue_snapshot();
    queue_snapshot(64, 1'b1, 0, 8, 0);
    wait_marker(8);
    wait_core(10);
    register_write(ADDRESS_CTRL, 32'hF);
    last_history = -1;
    wait_queue_empty();
    wait_core(16);
    for (int snapshot = 0; snapshot < 3; snapshot++) begin
      if (snapshot == 2) begin
        field.turn(17, 1.4);
      end
      queue_snapshot();
    end
    wait_queue_empty();
    drain(1000);
    check_quiet_registers();
    check_counters(0, 0, 0);
    enable_cleared_in_snapshot();
    history_enable_in_snapshot();
    short_snapshots();
  endtask

  // CTRL.hist_en set inside a snapshot with gaps, or cleared and set again,
  // leaves pairs unwritten. the snapshot never completes and is passed over
  // without an overrun, so the next history record is the next snapshot's.
  task automatic history_enable_in_snapshot();
    int cut;
    int received;
    string switched;
    set_control(4'b0101);
    queue_snapshot();
    queue_snapshot();
    for (int trial = 0; trial < 2; trial++) begin
      reached_marker = 0;
      queue_snapshot(64, 1'b1, 0, HISTORY_SWITCH, 0, 3 + 2 * trial);
      queue_snapshot();
      queue_snapshot();
      wait_marker(HISTORY_SWITCH);
      cut = model.snapshot;
      received = history_received;
      wait_core(40);
      switched = "set";
      if (trial == 1) begin
        switched = "cleared and set";
        register_write(ADDRESS_CTRL, 32'h5);
      end
      register_write(ADDRESS_CTRL, 32'h7);
      if (model.snapshot != cut || model.index >= 62) begin
        fail($sformatf("bench: CTRL.hist_en was switched after index %0d, not inside snapshot %0d", model.index, cut));
      end
      wait_queue_empty();
      drain(1000);
      $display("CTRL.hist_en %s in snapshot %0d: %0d history records after it, the last of snapshot %0d",
               switched, cut, history_received - received, last_history);
      if (history_received - received != 2 || last_history != cut + 2) begin
        fail($sformatf("after CTRL.hist_en was switched in snapshot %0d, %0d history records arrived up to snapshot %0d, expected those of snapshots %0d and %0d",
                       cut, history_received - received, last_history, cut + 1, cut + 2));
      end
    end
    check_counters(0, 0, 0);
    check_quiet_registers();
  endtask

  // CTRL.enable cleared in the middle of a snapshot and set again. The write
  // returns only after the snapshot would have ended, so the model takes the
  // clear at the acknowledge. Positions taken around it leave no trace,
  // because the enable clears the arrival maps and the list.
  task automatic enable_cleared_in_snapshot();
    logic [31:0] unused;
    bit completed;
    int cut_index;
    int cut_snapshot;
    string order;

    // one complete snapshot, then one cut short
    queue_snapshot();
    queue_snapshot(64, 1'b1, 0, 9, 0);
    wait_marker(9);
    cut_index = -1;
    fork
      register_access(1'b1, ADDRESS_CTRL, 32'hE, unused, completed);
      begin
        @(posedge reg_ack);
        model.write_register(ADDRESS_CTRL, 32'hE);
        cut_index = model.index;
      end
    join
    if (!completed) begin
      fail("clear of CTRL.enable in mid-snapshot was not completed");
    end
    if (!model.ranking_open) begin
      fail($sformatf("bench: CTRL.enable was cleared after index %0d, not inside the snapshot", cut_index));
    end
    cut_snapshot = model.snapshot;
    wait_queue_empty();
    drain(1000);

    // the complete snapshot is ranked as usual, the cut one not yet
    if (!ranking_arrival.exists(cut_snapshot - 1)) begin
      fail($sformatf("no ranking record of snapshot %0d, completed before the clear", cut_snapshot - 1));
    end
    read_rank_set();
    if (model.rank_held_snapshot != cut_snapshot - 1) begin
      fail($sformatf("RANK set after the clear holds snapshot %0d, expected %0d", model.rank_held_snapshot, cut_snapshot - 1));
    end

    // enable again, and S starts at 0
    // The first two snapshots hold one position a lane. Each of their rankings
    // has six positions and ten empty entries, and equal entries rank the
    // lower lane first, so the merge reads u_part0's list down to its eleventh
    // entry, past every place that the discarded list filled.
    ranking_order.delete();
    set_control(4'b1111);
    lone_position();
    lone_position();
    wait_queue_empty();
    wait_core(RANKING_MARGIN + 20);
    read_rank_set();
    if (model.rank_held_snapshot != 0) begin
      fail($sformatf("RANK set after the first snapshot since the enable holds snapshot %0d, expected 0", model.rank_held_snapshot));
    end
    queue_snapshot();
    queue_snapshot();
    wait_queue_empty();
    drain(1000);
    read_rank_set();

    // exactly the rankings of S = 0 to 3, in order
    order = "";
    foreach (ranking_order[index]) begin
      order = {order, $sformatf(" %0d", ranking_order[index])};
    end
    if (ranking_order.size() != 4 || ranking_order[0] != 0 || ranking_order[1] != 1 || ranking_order[2] != 2 || ranking_order[3] != 3) begin
      fail($sformatf("ranking records after the enable are of snapshots%s, expected 0 1 2 3", order));
    end
    $display("CTRL.enable cleared at index %0d of snapshot %0d and set again: ranking records of snapshots%s after the enable",
             cut_index, cut_snapshot, order);
  endtask

  task automatic test_quiet();
    logic [79:0] word;
    int largest_start;
    set_control(4'b0111);

    // lane 0 still at 300, lane 1 dead, lane 2 random but still, the rest live
    for (int position = 0; position < POSITIONS; position += 6) begin
      word = '0;
      word[9:0] = 10'sd300;
      word[69:60] = 10'sd300;
      field.hold(position, word);
      field.hold(position + 1, '0);
      field.hold(position + 2, field.word(position + 2, 0));
    end
    for (int snapshot = 0; snapshot < 3; snapshot++) begin
      queue_snapshot();
    end

    // half wave in lane 3 at a few positions
    for (int position = 3; position < POSITIONS; position += 6 * 9) begin
      word = '0;
      word[9:0] = 10'sd256;
      word[69:60] = 10'sd256;
      field.hold(position, word);
    end
    queue_snapshot();
    queue_snapshot();
    for (int position = 3; position < POSITIONS; position += 6 * 9) begin
      word = '0;
      word[9:0] = 10'sd256;
      word[69:60] = -10'sd256;
      field.hold(position, word);
    end
    queue_snapshot();
    queue_snapshot();
    wait_queue_empty();
    drain(1000);
    check_quiet_registers();

    // one live lane at a time, so that a single lane's list fills the top 16
    configure(PCFG_SHIFTS, 32'h40);
    wait_core(16);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        word = field.word(position, time_step - 1);
        field.hold(position, word);
        if (position % 6 == lane) begin
          field.is_fixed[position] = 1'b0;
        end
      end
      queue_snapshot();
    end
    wait_queue_empty();
    drain(1000);
    for (int rank = 0; rank < RANK_ENTRIES; rank++) begin
      if (!model.rank_register[rank][27] || model.rank_register[rank][26:18] % 6 != LANES - 1) begin
        fail($sformatf("bench: ranking entry %0d %h is not from the one live lane", rank, model.rank_register[rank]));
      end
    end
    check_quiet_registers();

    // an idle stream fetches a completed snapshot's history at once, behind
    // its ranking record only
    largest_start = 0;
    for (int trial = 0; trial < 3; trial++) begin
      wait_core(50 + 40 * trial);
      queue_snapshot();
      wait_queue_empty();
      drain(1000);
      largest_start = history_start_latency > largest_start ? history_start_latency : largest_start;
    end
    $display("history of a lone snapshot starts %0d cycles after its last position", largest_start);
    if (largest_start > HISTORY_IDLE_START) begin
      fail($sformatf("history of a lone snapshot started %0d cycles after its last position, bound %0d", largest_start, HISTORY_IDLE_START));
    end
  endtask

  task automatic test_energy();
    int snapshots;
    snapshots = plusarg_int("snapshots", 130);

    // taps at odd local indices barely move, so that their states keep small exponents
    for (int position = 6; position < POSITIONS; position += 12) begin
      for (int lane = 0; lane < LANES; lane++) begin
        field.vibration[position + lane] = 0.01 * field.vibration[position + lane];
        field.drift[position + lane] = 0.01 * field.drift[position + lane];
      end
    end
    configure(PCFG_BAND_EN, 32'h2B7 & ((1 << BANDS) - 1));
    configure(PCFG_COEF + 2, 32'h0000_CFC7);
    set_control(4'b1001);
    for (int snapshot = 0; snapshot < snapshots; snapshot++) begin
      queue_snapshot();
    end
    wait_queue_empty();
    drain(2000);
    $display("energy exponents seen: %0d to %0d", smallest_exponent, largest_exponent);
    if (energy_received != LANES * (snapshots - 64)) begin
      fail($sformatf("%0d energy records, expected %0d", energy_received, LANES * (snapshots - 64)));
    end
    check_counters(0, 0, 0);
  endtask

  // main

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = plusarg_int("seed", 1);
    trace = $test$plusargs("trace");
    errors = 0;
    time_step = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    cuts_allowed = 0;
    cuts_seen = 0;
    overruns_allowed = 1'b0;
    drops_allowed = 1'b0;
    history_jumps = 0;
    energy_skipped = 0;
    ranking_skipped = 0;
    history_received = 0;
    energy_received = 0;
    ranking_received = 0;
    smallest_exponent = 16;
    largest_exponent = 0;
    last_history = -1;
    last_energy_lane = -1;
    flag_latency = -1;
    previous_flag = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_sop = 1'b0;
    previous_data = '0;
    flag_rises = 0;
    largest_latency = 0;
    smallest_latency = 1000;
    isolated_rises = 0;
    history_start_latency = 0;
    ready_phase = 0;
    burst_left = 0;
    undefined_first = 1;
    undefined_last = 0;
    undefined_rankings = 0;
    short_running = 1'b0;
    short_reading = 1'b0;
    short_reads = 0;
    short_longest_access = 0;
    short_longest_gap = 0;
    short_beats = 0;
    flag_undefined = 1'b0;
    rate_check = 1'b0;
    rate_idle_in_record = 0;
    rate_gap = 0;
    rate_largest_gap = 0;
    rate_beats = 0;
    window_first_edge = 0;
    window_last_edge = 0;
    window_snapshots = 0;
    window_good = 0;
    beats_at_window_start = 0;
    source = new(seed * 7919 + test_name.len());
    reg_start = 0.001 * (1 + source.below(4999));
    model = new();
    receiver = new();
    field = new(source);

    errors += self_test();
    start_run();
    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "flag": test_flag();
      "bist": test_bist();
      "bist_fault": test_bist();
      "regs": test_regs();
      "resets": test_resets();
      "pauses": test_pauses();
      "snaperr": test_snaperr();
      "quiet": test_quiet();
      "energy": test_energy();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    int limit_us;
    limit_us = plusarg_int("watchdog_us", 60);
    #(limit_us * 1000.0);
    $display("ERROR watchdog: the run did not end within %0d us", limit_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
