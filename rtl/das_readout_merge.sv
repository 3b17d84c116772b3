module das_readout_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic [5:0]   ro_cmd_valid,
  output logic [5:0]   ro_cmd_energy,
  output logic [35:0]  ro_cmd_slot,
  output logic [5:0]   ro_flush,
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
  input  logic         hist_enable,
  input  logic         energy_enable,
  input  logic         rank_pending,
  input  logic [15:0]  rank_snapshot,
  input  logic [447:0] rank_entries,
  output logic         rank_sent,
  output logic         history_busy,
  output logic         history_overrun,
  output logic [5:0]   energy_drop
);

  localparam int LANES = 6;
  localparam int QUEUE = 8;
  localparam logic [1:0] HISTORY = 2'd1;
  localparam logic [1:0] ENERGY = 2'd2;
  localparam logic [1:0] RANKING = 2'd3;
  localparam logic [15:0] SKIP_LAG = 16'd56;
  localparam logic [15:0] CUT_LAG = 16'd60;

  // lanes
  logic [LANES-1:0] command_push;
  logic             command_energy;
  logic [LANES-1:0] beat_pop;
  logic [LANES-1:0] beat_ready;
  logic [255:0]     beat_data [LANES];
  logic [LANES-1:0] energy_waiting;
  logic             history_cut;

  // history map
  logic             done_valid;
  logic [15:0]      done_snapshot;
  logic [63:0]      history_map;
  logic             map_empty;
  logic [15:0]      history_next;
  logic [15:0]      history_newest;
  logic [15:0]      history_lag;
  logic             history_in_flight;
  logic             history_candidate;

  // scheduler
  logic             rank_scheduled;
  logic [LANES-1:0] energy_scheduled;
  logic [LANES-1:0] energy_eligible;
  logic [2:0]       last_energy_lane;
  logic [2:0]       energy_lane;
  logic             queue_space;
  logic             rank_choose;
  logic             energy_choose;
  logic             history_choose;
  logic             history_issue;
  logic             history_skip;

  // record queue
  logic [3:0]       queue_count;
  logic [2:0]       queue_write;
  logic             queue_push;
  logic             queue_pop;
  logic [1:0]       push_type;
  logic [2:0]       push_lane;
  logic [1:0]       queue_type [QUEUE];
  logic [2:0]       queue_lane [QUEUE];
  logic [15:0]      queue_snapshot [QUEUE];

  // assembly
  logic             head_valid;
  logic             head_history;
  logic             head_energy;
  logic             head_ranking;
  logic [2:0]       head_lane;
  logic [15:0]      head_snapshot;
  logic [15:0]      head_lag;
  logic             cut_due;
  logic [5:0]       beat_count;
  logic [2:0]       history_lane;
  logic [LANES-1:0] lane_select;
  logic             lane_ready;
  logic [255:0]     lane_beat;
  logic             beat_available;
  logic             record_last;
  logic             emit;
  logic [8:0]       energy_position;
  logic [63:0]      energy_header;
  logic [63:0]      history_header;
  logic [63:0]      rank_header;
  logic [255:0]     beat;
  logic             channel_ready;
  logic             channel_valid;
  logic [256:0]     channel_data;
  logic             output_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    das_readout_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .ro_cmd_valid  (ro_cmd_valid[lane]),
      .ro_cmd_energy (ro_cmd_energy[lane]),
      .ro_cmd_slot   (ro_cmd_slot[6*lane +: 6]),
      .ro_flush      (ro_flush[lane]),
      .ro_valid      (ro_valid[lane]),
      .ro_ready      (ro_ready[lane]),
      .ro_data       (ro_data[64*lane +: 64]),
      .ro_last       (ro_last[lane]),
      .en_pending    (en_pending[lane]),
      .en_drop       (en_drop[lane]),
      .command_push  (command_push[lane]),
      .command_energy(command_energy),
      .command_slot  (history_next[5:0]),
      .history_cut   (history_cut),
      .beat_pop      (beat_pop[lane]),
      .beat_history  (head_history),
      .beat_ready    (beat_ready[lane]),
      .beat_data     (beat_data[lane]),
      .energy_waiting(energy_waiting[lane]),
      .energy_dropped(energy_drop[lane])
    );
  end

  // completed snapshots of u_part0, whose lanes all finish together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
  assign map_empty = history_map == 64'd0;
  assign history_lag = history_newest - history_next;
  assign history_candidate = hist_enable && !history_in_flight && history_map[history_next[5:0]];

  // The skip does not wait for the record in flight, which may stand behind
  // records that rd_ready holds back. That record is cut when it reaches the
  // head of the queue.
  assign history_skip = hist_enable && history_map[history_next[5:0]] && history_lag >= SKIP_LAG && !history_lag[15];

  always_ff @(posedge clk) begin
    if (!rst_n || enable_rise) begin
      history_map <= 64'd0;
      history_next <= 16'd0;
      history_newest <= 16'd0;
    end
    else begin
      if (history_skip) begin
        history_map <= 64'd1 << history_newest[5:0];
        history_next <= history_newest;
      end
      else if (history_issue) begin
        history_map[history_next[5:0]] <= 1'b0;
        history_next <= history_next + 16'd1;
      end
      else if (!map_empty && !history_map[history_next[5:0]]) begin
        history_next <= history_next + 16'd1;
      end
      if (done_valid) begin
        history_map[done_snapshot[5:0]] <= 1'b1;
        history_newest <= done_snapshot;
        if (map_empty) begin
          history_next <= done_snapshot;
        end
      end
    end
  end

  assign history_busy = !map_empty || history_in_flight;

  // choice at the record boundary: ranking, energy by round robin, history
  assign energy_eligible = energy_enable ? energy_waiting & ~energy_scheduled : 6'd0;

  always_comb begin
    energy_lane = last_energy_lane;
    for (int step = LANES; step >= 1; step--) begin
      if (energy_eligible[(int'(last_energy_lane) + step) % LANES]) begin
        energy_lane = 3'((int'(last_energy_lane) + step) % LANES);
      end
    end
  end

  assign queue_space = queue_count != 4'(QUEUE);
  assign rank_choose = queue_space && rank_pending && !rank_scheduled;
  assign energy_choose = queue_space && !rank_choose && energy_eligible != 6'd0;
  assign history_choose = queue_space && !rank_choose && !energy_choose && history_candidate;
  assign history_issue = history_choose && !history_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_overrun <= 1'b0;
      history_in_flight <= 1'b0;
      rank_scheduled <= 1'b0;
      energy_scheduled <= 6'd0;
      last_energy_lane <= 3'd5;
    end
    else begin
      history_overrun <= history_skip;
      if (history_issue) begin
        history_in_flight <= 1'b1;
      end
      else if (head_history && queue_pop) begin
        history_in_flight <= 1'b0;
      end
      if (rank_choose) begin
        rank_scheduled <= 1'b1;
      end
      else if (rank_sent) begin
        rank_scheduled <= 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (energy_choose && energy_lane == 3'(lane)) begin
          energy_scheduled[lane] <= 1'b1;
        end
        else if (head_energy && queue_pop && head_lane == 3'(lane)) begin
          energy_scheduled[lane] <= 1'b0;
        end
      end
      if (energy_choose) begin
        last_energy_lane <= energy_lane;
      end
    end
  end

  // commands go to each lane's own queue
  assign command_energy = energy_choose;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      command_push[lane] = history_issue || (energy_choose && energy_lane == 3'(lane));
    end
  end

  // record queue
  assign queue_push = rank_choose || energy_choose || history_issue;
  assign push_type = rank_choose ? RANKING : energy_choose ? ENERGY : HISTORY;
  assign push_lane = energy_choose ? energy_lane : 3'd0;
  assign queue_write = 3'(queue_count - 4'(queue_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
    end
    else begin
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int entry = 0; entry < QUEUE - 1; entry++) begin
        queue_type[entry] <= queue_type[entry+1];
        queue_lane[entry] <= queue_lane[entry+1];
        queue_snapshot[entry] <= queue_snapshot[entry+1];
      end
    end
    if (queue_push) begin
      queue_type[queue_write] <= push_type;
      queue_lane[queue_write] <= push_lane;
      queue_snapshot[queue_write] <= history_next;
    end
  end

  assign head_valid = queue_count != 4'd0;
  assign head_history = head_valid && queue_type[0] == HISTORY;
  assign head_energy = head_valid && queue_type[0] == ENERGY;
  assign head_ranking = head_valid && queue_type[0] == RANKING;
  assign head_lane = queue_lane[0];
  assign head_snapshot = queue_snapshot[0];

  // cut short a history record that falls 60 behind
  assign head_lag = history_newest - head_snapshot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_due <= 1'b0;
    end
    else begin
      cut_due <= head_history && !queue_pop && head_lag >= CUT_LAG && !head_lag[15];
    end
  end

  assign history_cut = cut_due && head_history;

  // beats of the head record
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_select[lane] = head_energy ? head_lane == 3'(lane) : history_lane == 3'(lane);
    end
  end

  assign lane_ready = (lane_select & beat_ready) != 6'd0;

  always_comb begin
    lane_beat = 256'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_select[lane]) begin
        lane_beat = beat_data[lane];
      end
    end
  end

  always_comb begin
    if (head_history) begin
      beat_available = beat_count == 6'd0 || lane_ready;
      record_last = beat_count == 6'd48;
    end
    else if (head_energy) begin
      beat_available = lane_ready;
      record_last = 1'b1;
    end
    else begin
      beat_available = 1'b1;
      record_last = beat_count == 6'd1;
    end
  end

  assign emit = head_valid && !history_cut && beat_available && channel_ready;
  assign queue_pop = (emit && record_last) || history_cut;
  assign rank_sent = emit && record_last && head_ranking;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_pop[lane] = emit && lane_select[lane] && (head_energy || (head_history && beat_count != 6'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || queue_pop) begin
      beat_count <= 6'd0;
      history_lane <= 3'd0;
    end
    else if (emit) begin
      beat_count <= beat_count + 6'd1;
      if (head_history && beat_count != 6'd0) begin
        history_lane <= history_lane == 3'd5 ? 3'd0 : history_lane + 3'd1;
      end
    end
  end

  // headers
  assign energy_position = 9'(lane_beat[5:0]) * 9'd6 + 9'(head_lane);
  assign energy_header = {4'(ENERGY), head_lane, 9'd1, lane_beat[63:48], energy_position, lane_beat[20:16], 18'd0};
  assign history_header = {4'(HISTORY), 3'd0, 9'd49, head_snapshot, 32'd0};
  assign rank_header = {4'(RANKING), 3'd0, 9'd2, rank_snapshot, 32'd0};

  always_comb begin
    if (head_energy) begin
      beat = {lane_beat[255:64], energy_header};
    end
    else if (head_ranking) begin
      beat = beat_count == 6'd0 ? {rank_entries[191:0], rank_header} : rank_entries[447:192];
    end
    else begin
      beat = beat_count == 6'd0 ? {192'd0, history_header} : lane_beat;
    end
  end

  // channel stage and pin stage
  das_skid_buffer #(
    .WIDTH(257)
  ) u_channel (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (emit),
    .in_ready (channel_ready),
    .in_data  ({beat_count == 6'd0, beat}),
    .out_valid(channel_valid),
    .out_ready(output_ready),
    .out_data (channel_data)
  );

  // rd_ready gates the pin register itself, because the beat must hold in the
  // very cycle that ready falls
  das_skid_buffer #(
    .WIDTH(257)
  ) u_output (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (channel_valid),
    .in_ready (output_ready),
    .in_data  (channel_data),
    .out_valid(rd_valid),
    .out_ready(rd_ready),
    .out_data ({rd_sop, rd_data})
  );

endmodule
