module das_readout_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         test_mode,
  output logic [5:0]   ro_cmd_valid,
  output logic [5:0]   ro_cmd_energy,
  output logic [35:0]  ro_cmd_slot,
  input  logic [5:0]   ro_valid,
  output logic [5:0]   ro_ready,
  input  logic [383:0] ro_data,
  input  logic [5:0]   ro_last,
  input  logic [5:0]   en_pending,
  input  logic [5:0]   en_drop,
  input  logic         hist_done,
  input  logic [15:0]  hist_snap,
  output logic         rd_valid,
  output logic         rd_sop,
  output logic [255:0] rd_data,
  input  logic         rd_ready,
  input  logic         enable_rise,
  input  logic         energy_enable,
  input  logic         rank_ready,
  input  logic [15:0]  rank_snapshot,
  input  logic [447:0] rank_entries,
  output logic         rank_sent,
  output logic         history_busy,
  output logic         history_overrun,
  output logic [5:0]   energy_drop
);

  localparam int LANES = 6;
  localparam logic [15:0] SKIP_LAG = 16'd56;
  localparam logic [15:0] CUT_LAG = 16'd60;
  // the next history record is fetched when this many beats of the current
  // one are left, which covers the longest lane's round trip and still lets
  // an energy record that misses it leave within its margin
  localparam logic [5:0] LEAD = 6'd14;
  localparam int OUTPUT_DEPTH = 12;
  localparam int STAGES = 4;
  localparam int LANE_DEPTH = 8;
  localparam int LANE_BITS = $clog2(LANE_DEPTH + 1);

  // lanes
  logic [LANES-1:0] command_valid;
  logic             command_energy;
  logic [5:0]       command_slot;
  logic [LANES-1:0] sent_valid;
  logic             sent_energy;
  logic [5:0]       sent_slot;
  logic [LANES-1:0] accepting;
  logic [LANES-1:0] open_lane;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] beat_ready;
  logic [LANES-1:0] energy_waiting;
  logic [LANES-1:0] lane_take;
  logic [LANES-1:0] lane_take_energy;
  logic [255:0]     lane_fill [LANES];
  logic [LANES-1:0] lane_arrived;
  logic [LANES-1:0] lane_finished_command;
  logic [LANES-1:0] lane_pending;

  // completed snapshots and the history map
  logic             done_valid;
  logic [15:0]      done_snapshot;
  logic [63:0]      history_map;
  logic [63:0]      map_update;
  logic             map_empty;
  logic [15:0]      history_next;
  logic [15:0]      next_update;
  logic [15:0]      history_newest;
  logic [15:0]      newest_update;
  logic             next_held;
  logic             next_late;
  logic             history_skip;
  logic             history_advance;
  logic [5:0]       next_slot_after;
  logic             held_after;
  logic             only_next;
  logic [15:0]      history_lag;
  logic             held_update;
  logic             empty_update;

  // fetch
  logic             fetch_room;
  logic             energy_fetch;
  logic             history_fetch;
  logic [LANES-1:0] energy_fetchable;
  logic [1:0]       energy_scheduled [LANES];
  logic [LANES-1:0] energy_due;

  // the next history record, fetched ahead
  logic             next_valid;
  logic [15:0]      next_snapshot;
  logic             next_skipped;
  logic             next_discard;
  logic             skip_taken;

  // the record being sent
  logic             current_history;
  logic             current_discard;
  logic [15:0]      current_snapshot;
  logic [5:0]       beat_count;
  logic             at_header;
  logic [2:0]       history_lane;
  logic [3:0]       lane_beats [LANES];
  logic [LANES-1:0] lane_finished;
  logic             discard_finished;
  logic [15:0]      history_behind;
  logic             cut_due;
  logic             history_cut;
  logic             rank_active;
  logic             rank_pending;

  // assembly
  logic             boundary;
  logic             rank_turn;
  logic             energy_turn;
  logic             history_start;
  logic             history_emit;
  logic             history_end;
  logic [2:0]       last_energy_lane;
  logic [2:0]       served_next;
  logic [1:0]       scheduled_next [LANES];
  logic [LANES-1:0] due_next;
  logic [LANES-1:0] energy_after;
  logic [LANES-1:0] energy_candidates;
  logic [2:0]       energy_pick;
  logic [2:0]       energy_lane;
  logic             emit;
  logic [63:0]      rank_header;
  logic             beat_sop;
  logic             channel_ready;
  logic             channel_empty;
  logic [3:0]       credits;
  logic [3:0]       credits_next;
  logic             credit_back;
  logic             credit_stage;

  // beat bus, west to east
  logic             start_valid;
  logic             start_sop;
  logic             start_energy;
  logic [LANES-1:0] start_take;
  logic [1:0]       start_rank;
  logic [15:0]      start_snapshot;
  logic [255:0]     bus_beat [STAGES+1];
  logic             bus_valid [STAGES+1];
  logic             bus_sop [STAGES+1];
  logic             bus_energy [STAGES+1];
  // a stage's own take bit and those of the lanes behind it are never read
  // again downstream
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] bus_take [STAGES+1];
  logic [1:0]       bus_rank [STAGES+1];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0]     end_data;
  logic             end_clk;
  logic             end_valid;
  logic [256:0]     end_beat;
  logic             end_reset_n;
  logic             rise_port;
  logic             energy_stage;
  logic             energy_port;
  logic             reset_n;

  // reset registered on entry, beside this unit
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // control from the register file, registered beside this unit
  // CTRL.energy_en takes a second register on the way, so that the one
  // beside the fetch choice need not reach back to the vertical channel. A
  // register write already lands a cycle early or late through the
  // synchronizers, so the extra cycle is never seen at the ports.
  always_ff @(posedge clk) begin
    rise_port <= enable_rise;
    energy_stage <= energy_enable;
    energy_port <= energy_stage;
  end

  // Each lane's buffer sits at its partition's pins. Commands and status
  // take a register for about every 230 um between this control, at the
  // west end of the north channel, and the lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int DOWN = lane / 2;
    localparam int UP = lane < 3 ? 1 : 2;
    localparam int HOLD = DOWN + UP + 5;

    logic [LANE_BITS-1:0] available;
    logic [2:0]           outstanding;
    logic [2:0]           outstanding_next;
    logic                 accept;
    logic [3:0]           hold_count;

    das_readout_lane #(
      .LANE (lane),
      .DOWN (DOWN),
      .UP   (UP),
      .DEPTH(LANE_DEPTH)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .ro_cmd_valid  (ro_cmd_valid[lane]),
      .ro_cmd_energy (ro_cmd_energy[lane]),
      .ro_cmd_slot   (ro_cmd_slot[6*lane +: 6]),
      .ro_valid      (ro_valid[lane]),
      .ro_ready      (ro_ready[lane]),
      .ro_data       (ro_data[64*lane +: 64]),
      .ro_last       (ro_last[lane]),
      .en_pending    (en_pending[lane]),
      .en_drop       (en_drop[lane]),
      .command_valid (sent_valid[lane]),
      .command_energy(sent_energy),
      .command_slot  (sent_slot),
      .take          (lane_take[lane]),
      .take_energy   (lane_take_energy[lane]),
      .fill          (lane_fill[lane]),
      .arrived       (lane_arrived[lane]),
      .finished      (lane_finished_command[lane]),
      .energy_pending(lane_pending[lane]),
      .energy_dropped(energy_drop[lane])
    );

    // Words the lane has reported and no slot has claimed. Reports come late
    // and claims count at once, so a claimed beat is always in the buffer by
    // the time its slot passes the lane.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        available <= '0;
      end
      else begin
        available <= available - LANE_BITS'(pop[lane] ? 4 : 0) + LANE_BITS'(lane_arrived[lane]);
      end
    end

    assign beat_ready[lane] = available >= LANE_BITS'(4);

    // commands outstanding until their last word is reported
    assign outstanding_next = outstanding + 3'(command_valid[lane]) - 3'(lane_finished_command[lane]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        outstanding <= 3'd0;
        accept <= 1'b1;
      end
      else begin
        outstanding <= outstanding_next;
        accept <= outstanding_next < 3'd4;
      end
    end

    assign accepting[lane] = accept;

    // the partition's pending flag is stale for a round trip after a command
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hold_count <= 4'd0;
      end
      else if (command_valid[lane] && command_energy) begin
        hold_count <= 4'(HOLD);
      end
      else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
    end

    assign energy_waiting[lane] = lane_pending[lane] && hold_count == 4'd0;
  end

  // completed snapshots of u_part0, whose lanes all finish together
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end
    else begin
      done_valid <= hist_done;
    end
  end

  always_ff @(posedge clk) begin
    done_snapshot <= hist_snap;
  end

  // history map by slot
  // Whether the next snapshot is held is registered from the map's next
  // state, so that the fetch starts from registers. Whether it lags 56 or
  // more is registered from the present state, a cycle late, which only
  // moves a skip by a cycle; the cycle after a skip, whose lag is still the
  // old one, takes no second skip.
  assign history_skip = next_held && next_late && !history_overrun;

  // fetch, every waiting energy record before history
  // Energy records are fetched only while no history record waits fetched,
  // so that each lane's words arrive in the order the records are sent. The
  // next history record is fetched late, so that an energy record that comes
  // in after it still leaves within its margin.
  assign fetch_room = !next_valid && (!current_history || current_discard || 6'd49 - beat_count <= LEAD);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      energy_fetchable[lane] = energy_port && energy_waiting[lane] && open_lane[lane] && energy_scheduled[lane] != 2'd2;
    end
  end

  // An energy record that turns up in the very cycle of a history fetch
  // waits behind that record, which still starts within its margin.
  assign history_fetch = fetch_room && next_held && !next_late && open_lane == 6'h3F;
  assign energy_fetch = !next_valid && !history_fetch && energy_fetchable != 6'd0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      command_valid[lane] = history_fetch || (energy_fetch && energy_fetchable[lane]);
    end
  end

  assign command_energy = energy_fetch;
  assign command_slot = history_next[5:0];

  // Commands reach the lanes through a register here, so the fetch decision
  // never has to span the lanes. A lane just sent a command takes no other in
  // the next cycle, while its counts catch up.
  assign open_lane = accepting & ~sent_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_valid <= '0;
    end
    else begin
      sent_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    sent_energy <= command_energy;
    sent_slot <= command_slot;
  end

  // a skip and a fetch both need the next snapshot held, so neither comes
  // while the map is empty
  assign history_advance = history_fetch || (!map_empty && !next_held);

  always_comb begin
    map_update = history_map;
    next_update = history_next;
    newest_update = history_newest;
    if (history_skip) begin
      map_update = 64'd1 << history_newest[5:0];
      next_update = history_newest;
    end
    else if (history_fetch) begin
      map_update[history_next[5:0]] = 1'b0;
      next_update = history_next + 16'd1;
    end
    else if (!map_empty && !next_held) begin
      next_update = history_next + 16'd1;
    end
    if (done_valid) begin
      map_update[done_snapshot[5:0]] = 1'b1;
      newest_update = done_snapshot;
      if (map_empty) begin
        next_update = done_snapshot;
      end
    end
  end

  // Whether the next snapshot is held, and whether the map empties, are
  // worked out for every outcome from registers alone, so that the fetch
  // decision only selects among them.
  assign next_slot_after = history_next[5:0] + 6'd1;
  assign held_after = history_map[next_slot_after] || (done_valid && done_snapshot[5:0] == next_slot_after);
  assign only_next = (history_map & ~(64'd1 << history_next[5:0])) == 64'd0;

  always_comb begin
    if (history_skip) begin
      held_update = 1'b1;
      empty_update = 1'b0;
    end
    else if (history_advance) begin
      held_update = held_after;
      empty_update = history_fetch ? only_next && !done_valid : 1'b0;
    end
    else begin
      held_update = !map_empty || done_valid;
      empty_update = map_empty && !done_valid;
    end
  end

  assign history_lag = history_newest - history_next;

  always_ff @(posedge clk) begin
    if (!reset_n || rise_port) begin
      history_map <= 64'd0;
      history_next <= 16'd0;
      history_newest <= 16'd0;
      map_empty <= 1'b1;
      next_held <= 1'b0;
      next_late <= 1'b0;
    end
    else begin
      history_map <= map_update;
      history_next <= next_update;
      history_newest <= newest_update;
      map_empty <= empty_update;
      next_held <= held_update;
      next_late <= history_lag >= SKIP_LAG && !history_lag[15];
    end
  end

  // energy records fetched and not yet sent, two at most a lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      energy_due[lane] = energy_scheduled[lane] != 2'd0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scheduled_next[lane] = energy_scheduled[lane] + 2'(command_valid[lane] && command_energy)
                             - 2'(energy_turn && energy_lane == 3'(lane) && channel_ready);
      due_next[lane] = scheduled_next[lane] != 2'd0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scheduled
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        energy_scheduled[lane] <= 2'd0;
      end
      else begin
        energy_scheduled[lane] <= scheduled_next[lane];
      end
    end
  end

  // the energy lane next in turn, a register so that the beat multiplexer
  // has registered selects only
  assign served_next = energy_turn && channel_ready ? energy_lane : last_energy_lane;
  assign energy_after = due_next & ~((6'd2 << served_next) - 6'd1);
  assign energy_candidates = energy_after != 6'd0 ? energy_after : due_next;

  always_comb begin
    energy_pick = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (energy_candidates[lane]) begin
        energy_pick = 3'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      energy_lane <= 3'd0;
    end
    else begin
      energy_lane <= energy_pick;
    end
  end

  // history record fetched ahead
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      history_overrun <= 1'b0;
    end
    else begin
      history_overrun <= history_skip;
      if (history_fetch) begin
        next_valid <= 1'b1;
      end
      else if (history_start) begin
        next_valid <= 1'b0;
      end
    end
  end

  // a record fetched after a skip already counts its overrun, so a cut
  // ahead of it keeps it
  always_ff @(posedge clk) begin
    if (!reset_n || rise_port) begin
      skip_taken <= 1'b0;
    end
    else if (history_skip) begin
      skip_taken <= 1'b1;
    end
    else if (history_fetch) begin
      skip_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (history_fetch) begin
      next_snapshot <= history_next;
      next_skipped <= skip_taken;
    end
    if (history_fetch) begin
      next_discard <= 1'b0;
    end
    else if (history_cut && !next_skipped) begin
      next_discard <= 1'b1;
    end
  end

  // choice at each record boundary: ranking, energy by round robin, history
  // A ranking record starts only with two credits, so that its second beat
  // always follows the first. The energy record next in turn is waited for,
  // even while another lane's is ready.
  assign channel_ready = credits != 4'd0;
  assign channel_empty = credits >= 4'd2;
  assign boundary = !rank_active && !current_history;
  assign rank_turn = rank_active || (boundary && rank_pending && channel_empty);
  assign energy_turn = boundary && !rank_pending && energy_due != 6'd0 && beat_ready[energy_lane];
  assign history_start = boundary && !rank_pending && energy_due == 6'd0 && next_valid;

  // history beats, beat j from lane (j-1) mod 6
  assign history_emit = current_history && !current_discard && !history_cut
                        && (at_header || beat_ready[history_lane]) && channel_ready;
  assign history_end = history_emit && beat_count == 6'd48;
  assign emit = ((rank_turn || energy_turn) && channel_ready) || history_emit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_finished[lane] = lane_beats[lane] == 4'd8;
    end
  end

  assign discard_finished = current_discard && lane_finished == 6'h3F;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (current_history && current_discard) begin
        pop[lane] = beat_ready[lane] && !lane_finished[lane];
      end
      else begin
        pop[lane] = (history_emit && !at_header && history_lane == 3'(lane))
                    || (energy_turn && energy_lane == 3'(lane) && channel_ready);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rank_active <= 1'b0;
      last_energy_lane <= 3'd5;
      current_history <= 1'b0;
      current_discard <= 1'b0;
    end
    else begin
      if (rank_turn && channel_ready) begin
        rank_active <= !rank_active;
      end
      if (energy_turn && channel_ready) begin
        last_energy_lane <= energy_lane;
      end
      if (history_start) begin
        current_history <= 1'b1;
        current_discard <= next_discard;
      end
      else if (history_end || discard_finished) begin
        current_history <= 1'b0;
        current_discard <= 1'b0;
      end
      else if (history_cut) begin
        current_discard <= 1'b1;
      end
    end
  end

  // The ranking waits here from the pulse that says its buffer is full. The
  // buffer hears that it is free from the bus, where its second beat joins.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rank_pending <= 1'b0;
    end
    else begin
      rank_pending <= rank_ready || (rank_pending && !(rank_active && channel_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (history_start) begin
      current_snapshot <= next_snapshot;
    end
  end

  // at_header mirrors beat_count == 0, so that the beat selects come
  // straight from registers
  always_ff @(posedge clk) begin
    if (!reset_n || history_start) begin
      beat_count <= 6'd0;
      at_header <= 1'b1;
      history_lane <= 3'd0;
    end
    else if (history_emit) begin
      beat_count <= beat_count + 6'd1;
      at_header <= 1'b0;
      if (!at_header) begin
        history_lane <= history_lane == 3'd5 ? 3'd0 : history_lane + 3'd1;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_progress
    always_ff @(posedge clk) begin
      if (!reset_n || history_start) begin
        lane_beats[lane] <= 4'd0;
      end
      else if (current_history && pop[lane]) begin
        lane_beats[lane] <= lane_beats[lane] + 4'd1;
      end
    end
  end

  // cut short a history record that falls 60 behind
  assign history_behind = history_newest - current_snapshot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cut_due <= 1'b0;
    end
    else begin
      cut_due <= current_history && !current_discard && !history_end && !history_start
                 && history_behind >= CUT_LAG && !history_behind[15];
    end
  end

  assign history_cut = cut_due && current_history && !current_discard;
  assign history_busy = !map_empty || next_valid || current_history;

  // slot of this cycle
  // A slot names the lanes that give up a beat in it. It carries the beat
  // only when valid, and a record cut short empties the lanes' buffers in
  // slots that are not valid.
  assign beat_sop = rank_active ? 1'b0 : !current_history || at_header;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_valid <= 1'b0;
      start_take <= '0;
      start_rank <= 2'd0;
    end
    else begin
      start_valid <= emit;
      start_take <= pop;
      start_rank <= rank_turn && channel_ready ? (rank_active ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    start_sop <= beat_sop;
    start_energy <= !current_history;
    start_snapshot <= current_snapshot;
  end

  // Credits for the pin buffer go round in ten cycles: the slot passes the
  // start register, the four stages and the end register, lands at the pins,
  // leaves, and its credit comes back through a register at the pins and one
  // on the way. Twelve entries there keep a beat going every cycle with two
  // to spare.
  always_comb begin
    credits_next = credits + 4'(credit_stage) - 4'(emit);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 4'(OUTPUT_DEPTH);
      credit_stage <= 1'b0;
    end
    else begin
      credits <= credits_next;
      credit_stage <= credit_back;
    end
  end

  // beat bus
  // Stage p stands beside the buffer of lane p and puts its beat into the
  // slot that names it, so that no lane's words cross the channel and each
  // stretch of the channel carries the bus once. The end register above
  // u_part4 takes the beats of u_part4 and u_part5 and the ranking record,
  // whose buffer stands beside it, and from there the beat goes down to the
  // pins.
  assign bus_beat[0] = {192'd0, 4'd1, 3'd0, 9'd49, start_snapshot, 32'd0};
  assign bus_valid[0] = start_valid;
  assign bus_sop[0] = start_sop;
  assign bus_energy[0] = start_energy;
  assign bus_take[0] = start_take;
  assign bus_rank[0] = start_rank;
  assign rank_header = {4'd3, 3'd0, 9'd2, rank_snapshot, 32'd0};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [255:0] beat;
    logic         beat_clk;
    logic [255:0] stored;
    logic         stage_reset_n;

    assign lane_take[stage] = bus_take[stage][stage];
    assign lane_take_energy[stage] = bus_energy[stage];

    always_comb begin
      beat = bus_beat[stage];
      if (bus_take[stage][stage]) begin
        beat = lane_fill[stage];
      end
    end

    // reset registered beside the stage
    always_ff @(posedge clk) begin
      stage_reset_n <= rst_n;
    end

    always_ff @(posedge clk) begin
      if (!stage_reset_n) begin
        bus_valid[stage+1] <= 1'b0;
        bus_take[stage+1] <= '0;
        bus_rank[stage+1] <= 2'd0;
      end
      else begin
        bus_valid[stage+1] <= bus_valid[stage];
        bus_take[stage+1] <= bus_take[stage];
        bus_rank[stage+1] <= bus_rank[stage];
      end
    end

    always_ff @(posedge clk) begin
      bus_sop[stage+1] <= bus_sop[stage];
      bus_energy[stage+1] <= bus_energy[stage];
    end

    das_clock_gate u_beat_gate (
      .clk        (clk),
      .enable     (bus_valid[stage]),
      .test_enable(test_mode),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stored <= beat;
    end

    assign bus_beat[stage+1] = stored;
  end

  // the ranking buffer is free once its second beat has joined the end
  // register
  always_ff @(posedge clk) begin
    if (!end_reset_n) begin
      rank_sent <= 1'b0;
    end
    else begin
      rank_sent <= bus_valid[STAGES] && bus_rank[STAGES][1];
    end
  end

  assign lane_take[4] = bus_take[STAGES][4];
  assign lane_take[5] = bus_take[STAGES][5];
  assign lane_take_energy[4] = bus_energy[STAGES];
  assign lane_take_energy[5] = bus_energy[STAGES];

  always_comb begin
    end_data = bus_beat[STAGES];
    if (bus_rank[STAGES][0]) begin
      end_data = {rank_entries[191:0], rank_header};
    end
    if (bus_rank[STAGES][1]) begin
      end_data = rank_entries[447:192];
    end
    if (bus_take[STAGES][4]) begin
      end_data = lane_fill[4];
    end
    if (bus_take[STAGES][5]) begin
      end_data = lane_fill[5];
    end
  end

  always_ff @(posedge clk) begin
    end_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!end_reset_n) begin
      end_valid <= 1'b0;
    end
    else begin
      end_valid <= bus_valid[STAGES];
    end
  end

  das_clock_gate u_end_gate (
    .clk        (clk),
    .enable     (bus_valid[STAGES]),
    .test_enable(test_mode),
    .gated_clk  (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_beat <= {bus_sop[STAGES], end_data};
  end

  // The beat goes down to the pins over u_part4 without a register.
  // rd_ready moves the pin register itself, because the beat must hold in the
  // very cycle that ready falls.
  das_skid_buffer #(
    .WIDTH      (257),
    .DEPTH      (OUTPUT_DEPTH),
    .RESET_WIDTH(1)
  ) u_output (
    .clk      (clk),
    .rst_n    (pin_rst_n),
    .test_mode(test_mode),
    .in_valid (end_valid),
    .in_data  (end_beat),
    .credit   (credit_back),
    .out_valid(rd_valid),
    .out_ready(rd_ready),
    .out_data ({rd_sop, rd_data})
  );

endmodule
