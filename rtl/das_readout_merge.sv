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
  localparam logic [15:0] SKIP_LAG = 16'd56;
  localparam logic [15:0] CUT_LAG = 16'd60;

  // lanes
  logic             history_push;
  logic [5:0]       history_slot;
  logic             history_tag;
  logic [LANES-1:0] energy_push;
  logic [LANES-1:0] slot_pop;
  logic [LANES-1:0] energy_pop;
  logic [LANES-1:0] slot_ready;
  logic [LANES-1:0] energy_ready;
  logic [255:0]     slot_beat [LANES];
  logic [255:0]     energy_beat [LANES];
  logic [LANES-1:0] energy_waiting;
  logic [LANES-1:0] energy_fetched;
  logic             history_cut;

  // history map
  logic             done_valid;
  logic [15:0]      done_snapshot;
  logic [63:0]      history_map;
  logic             map_empty;
  logic [15:0]      history_next;
  logic [15:0]      history_newest;
  logic [15:0]      history_lag;
  logic             history_skip;
  logic             history_issue;

  // history records in flight, the current one and one fetched ahead
  logic [1:0]       record_valid;
  logic [15:0]      record_snapshot [2];
  logic             record_tag [2];
  logic             history_active;
  logic             current_tag;
  logic [15:0]      history_snapshot;
  logic [15:0]      history_behind;
  logic             record_done;
  logic             record_write;
  logic             cut_due;

  // energy fetch
  logic [LANES-1:0] energy_scheduled;
  logic [LANES-1:0] energy_eligible;

  // assembly
  logic [5:0]       beat_count;
  logic [2:0]       history_lane;
  logic             rank_active;
  logic             boundary;
  logic             rank_turn;
  logic             energy_turn;
  logic             history_turn;
  logic [2:0]       last_energy_lane;
  logic [LANES-1:0] energy_after;
  logic [LANES-1:0] energy_candidates;
  logic [2:0]       energy_lane;
  logic [LANES-1:0] slot_select;
  logic [LANES-1:0] energy_select;
  logic             history_available;
  logic             emit;
  logic             history_emit;
  logic             history_end;
  logic [63:0]      history_header;
  logic [63:0]      rank_header;
  logic             beat_sop;
  logic [255:0]     beat;
  logic             channel_ready;
  logic             channel_valid;
  logic [256:0]     channel_data;
  logic             output_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    das_readout_lane #(
      .LANE(lane)
    ) u_lane (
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
      .history_push  (history_push),
      .history_slot  (history_slot),
      .history_tag   (history_tag),
      .energy_push   (energy_push[lane]),
      .history_cut   (history_cut),
      .current_tag   (current_tag),
      .slot_pop      (slot_pop[lane]),
      .energy_pop    (energy_pop[lane]),
      .slot_ready    (slot_ready[lane]),
      .energy_ready  (energy_ready[lane]),
      .slot_beat     (slot_beat[lane]),
      .energy_beat   (energy_beat[lane]),
      .energy_waiting(energy_waiting[lane]),
      .energy_fetched(energy_fetched[lane]),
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
  // The skip does not wait for the record in flight, which is cut by itself
  // once it falls 60 behind.
  assign map_empty = history_map == 64'd0;
  assign history_lag = history_newest - history_next;
  assign history_skip = hist_enable && history_map[history_next[5:0]] && history_lag >= SKIP_LAG && !history_lag[15];
  assign history_issue = hist_enable && history_map[history_next[5:0]] && !history_skip && !record_valid[1];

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

  assign record_done = history_end || history_cut;
  assign record_write = record_done ? record_valid[1] : record_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_overrun <= 1'b0;
      history_push <= 1'b0;
      history_tag <= 1'b1;
      record_valid <= 2'd0;
    end
    else begin
      history_overrun <= history_skip;
      history_push <= history_issue;
      if (history_issue) begin
        history_tag <= !history_tag;
      end
      if (record_done) begin
        record_valid <= {1'b0, record_valid[1]};
      end
      if (history_issue) begin
        record_valid[record_write] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_done) begin
      record_snapshot[0] <= record_snapshot[1];
      record_tag[0] <= record_tag[1];
    end
    if (history_issue) begin
      record_snapshot[record_write] <= history_next;
      record_tag[record_write] <= !history_tag;
      history_slot <= history_next[5:0];
    end
  end

  assign history_active = record_valid[0];
  assign history_snapshot = record_snapshot[0];
  assign current_tag = record_tag[0];
  assign history_busy = !map_empty || history_active;

  // cut short a history record that falls 60 behind
  assign history_behind = history_newest - history_snapshot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_due <= 1'b0;
    end
    else begin
      cut_due <= history_active && !record_done && history_behind >= CUT_LAG && !history_behind[15];
    end
  end

  assign history_cut = cut_due && history_active;

  // energy records are fetched as soon as the partition holds one
  assign energy_eligible = energy_enable ? energy_waiting & ~energy_scheduled : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_scheduled <= 6'd0;
    end
    else begin
      energy_scheduled <= (energy_scheduled | energy_eligible) & ~energy_fetched;
    end
  end

  assign energy_push = energy_eligible;

  // choice at each record boundary: ranking, energy by round robin, history
  assign boundary = !rank_active && beat_count == 6'd0;
  assign rank_turn = rank_active || (boundary && rank_pending);
  assign energy_turn = boundary && !rank_pending && energy_ready != 6'd0;
  assign history_turn = !rank_turn && !energy_turn && history_active;

  assign energy_after = energy_ready & ~((6'd2 << last_energy_lane) - 6'd1);
  assign energy_candidates = energy_after != 6'd0 ? energy_after : energy_ready;

  always_comb begin
    energy_lane = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (energy_candidates[lane]) begin
        energy_lane = 3'(lane);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      slot_select[lane] = history_turn && beat_count != 6'd0 && history_lane == 3'(lane);
      energy_select[lane] = energy_turn && energy_lane == 3'(lane);
    end
  end

  assign history_available = beat_count == 6'd0 || (slot_select & slot_ready) != 6'd0;
  assign history_emit = history_turn && !history_cut && history_available && channel_ready;
  assign history_end = history_emit && beat_count == 6'd48;
  assign emit = (rank_turn || energy_turn || history_emit) && channel_ready;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      energy_pop[lane] = energy_select[lane] && channel_ready;
      slot_pop[lane] = slot_select[lane] && history_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_active <= 1'b0;
      last_energy_lane <= 3'd5;
    end
    else begin
      if (rank_turn && channel_ready) begin
        rank_active <= !rank_active;
      end
      if (energy_turn && channel_ready) begin
        last_energy_lane <= energy_lane;
      end
    end
  end

  assign rank_sent = rank_active && channel_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || record_done) begin
      beat_count <= 6'd0;
      history_lane <= 3'd0;
    end
    else if (history_emit) begin
      beat_count <= beat_count + 6'd1;
      if (beat_count != 6'd0) begin
        history_lane <= history_lane == 3'd5 ? 3'd0 : history_lane + 3'd1;
      end
    end
  end

  // beats
  assign history_header = {4'd1, 3'd0, 9'd49, history_snapshot, 32'd0};
  assign rank_header = {4'd3, 3'd0, 9'd2, rank_snapshot, 32'd0};

  assign beat_sop = rank_turn ? !rank_active : energy_turn || beat_count == 6'd0;

  always_comb begin
    beat = 256'd0;
    if (rank_turn && !rank_active) begin
      beat = {rank_entries[191:0], rank_header};
    end
    if (rank_active) begin
      beat = beat | rank_entries[447:192];
    end
    if (history_turn && beat_count == 6'd0) begin
      beat = beat | {192'd0, history_header};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (slot_select[lane]) begin
        beat = beat | slot_beat[lane];
      end
      if (energy_select[lane]) begin
        beat = beat | energy_beat[lane];
      end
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
    .in_data  ({beat_sop, beat}),
    .out_valid(channel_valid),
    .out_ready(output_ready),
    .out_data (channel_data)
  );

  // rd_ready gates the pin register itself, because the beat must hold in the
  // very cycle that ready falls
  das_skid_buffer #(
    .WIDTH      (257),
    .RESET_WIDTH(1)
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
