module das_rank_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         enable_rise,
  input  logic         rank_enable,
  input  logic         list_opened,
  input  logic         list_closed,
  input  logic [1:0]   send_valid,
  input  logic [51:0]  send_entry,
  output logic [1:0]   credit,
  output logic [15:0]  record_snapshot,
  output logic [447:0] record_entries,
  output logic         record_ready,
  input  logic         record_sent,
  output logic         rank_drop,
  input  logic         remote_request,
  input  logic [5:0]   remote_address,
  output logic         remote_done,
  output logic         remote_last,
  output logic [31:0]  remote_data
);

  localparam int LISTS = 2;
  localparam int ENTRIES = 16;
  localparam int WINDOW = 5;

  logic [15:0]      snapshot_count;
  logic [15:0]      list_snapshot;
  logic [15:0]      merge_snapshot;
  logic             begin_round;
  logic             merging;
  logic [4:0]       merge_count;
  logic [2:0]       clear_count;
  logic             take;
  logic             result_write;
  logic [3:0]       result_entry;
  logic [27:0]      result;
  logic             last_write;
  logic             through;
  logic             buffer_free;
  logic             record_load;
  logic             deferred;
  logic             record_pending;
  logic [447:0]     rank_entries;
  logic [ENTRIES-1:0] entry_clk;
  logic [15:0]      published_snapshot;
  logic             request_port;
  logic             stream_wait;
  logic             stream_start;
  logic             stream_go;
  logic             streaming;
  logic [4:0]       stream_word;
  logic [15:0]      stream_snapshot;
  logic             quarter_valid;
  logic             quarter_last;
  logic             quarter_snapshot;
  logic [1:0]       quarter_pick;
  logic [27:0]      quarter_entry [4];
  logic [ENTRIES-1:0] record_clk;

  logic [2:0]       window_count [LISTS];
  logic [25:0]      window [LISTS][WINDOW];
  logic             opened_stage;
  logic             closed_stage;
  logic [LISTS-1:0] arrive_valid;
  logic [25:0]      arrive_entry [LISTS];
  logic [LISTS-1:0] taken_port;
  logic [LISTS-1:0] present;
  logic [LISTS-1:0] taken;
  logic [25:0]      head [LISTS];
  logic [25:0]      key [LISTS];
  logic [LISTS-1:0] winner;
  logic [25:0]      winner_head;
  logic             rise_port;
  logic             rank_port;
  logic             reset_n;

  // reset registered on entry, beside this unit
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // control from the register file, registered beside this unit
  always_ff @(posedge clk) begin
    rise_port <= enable_rise;
    rank_port <= rank_enable;
  end

  // A register on the way from each list, and one on the way back for its
  // credits, because the lists lie up to 300 um from here. Each list then
  // has five places for a loop of five cycles, so that a take can follow
  // every cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      opened_stage <= 1'b0;
      closed_stage <= 1'b0;
      arrive_valid <= '0;
      credit <= '0;
    end
    else begin
      opened_stage <= list_opened;
      closed_stage <= list_closed;
      arrive_valid <= send_valid;
      credit <= taken_port;
    end
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < LISTS; list++) begin
      arrive_entry[list] <= send_entry[26*list +: 26];
    end
  end

  // snapshot count of the lists, as the partitions count S
  always_ff @(posedge clk) begin
    if (!reset_n || rise_port) begin
      snapshot_count <= 16'd0;
    end
    else if (opened_stage) begin
      snapshot_count <= snapshot_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (opened_stage) begin
      list_snapshot <= snapshot_count;
    end
    if (closed_stage) begin
      merge_snapshot <= list_snapshot;
    end
  end

  // the lists' first entries arrive as the close does
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      begin_round <= 1'b0;
    end
    else begin
      begin_round <= closed_stage;
    end
  end

  // windows of the two lists, their heads compared
  // Each key is {valid, activity, ~position}, and positions differ, so exactly
  // one head wins. The windows empty six cycles after the sixteenth take,
  // once the lists have used their last credits, which land four cycles
  // after it.
  for (genvar list = 0; list < LISTS; list++) begin : g_window
    assign present[list] = window_count[list] != 3'd0;
    assign taken[list] = take && winner[list];
    assign head[list] = window[list][0];
    assign key[list] = {head[list][25], head[list][15:0], ~head[list][24:16]};

    always_ff @(posedge clk) begin
      if (!reset_n || clear_count == 3'd1) begin
        window_count[list] <= 3'd0;
      end
      else begin
        window_count[list] <= window_count[list] + 3'(arrive_valid[list]) - 3'(taken[list]);
      end
    end

    for (genvar place = 0; place < WINDOW; place++) begin : g_place
      always_ff @(posedge clk) begin
        if (taken[list]) begin
          if (place < WINDOW - 1 && 3'(place + 1) < window_count[list]) begin
            window[list][place] <= window[list][(place + 1) % WINDOW];
          end
          else begin
            window[list][place] <= arrive_entry[list];
          end
        end
        else if (3'(place) >= window_count[list]) begin
          window[list][place] <= arrive_entry[list];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        taken_port[list] <= 1'b0;
      end
      else begin
        taken_port[list] <= taken[list];
      end
    end
  end

  assign winner[0] = key[0] > key[1];
  assign winner[1] = !winner[0];
  assign winner_head = winner[0] ? head[0] : head[1];

  // sixteen takes from the close
  assign take = (merging || begin_round) && present == 2'b11;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merging <= 1'b0;
      merge_count <= 5'd0;
      clear_count <= 3'd0;
    end
    else begin
      if (clear_count != 3'd0) begin
        clear_count <= clear_count - 3'd1;
      end
      if (begin_round) begin
        merging <= 1'b1;
        merge_count <= 5'(take);
      end
      else if (take) begin
        merge_count <= merge_count + 5'd1;
        if (merge_count == 5'(ENTRIES - 1)) begin
          merging <= 1'b0;
          clear_count <= 3'd6;
        end
      end
    end
  end

  // each result a stage after its take
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_write <= 1'b0;
    end
    else begin
      result_write <= take;
    end
  end

  assign last_write = result_write && result_entry == 4'(ENTRIES - 1);

  always_ff @(posedge clk) begin
    result_entry <= merge_count[3:0];
    result <= winner_head[25] ? {1'b1, winner_head[24:16], 2'b00, winner_head[15:0]} : 28'd0;
  end

  // RANK registers
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_rank
    das_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (!reset_n || (result_write && result_entry == 4'(entry))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk[entry])
    );

    logic [27:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      if (!reset_n) begin
        stored <= 28'd0;
      end
      else begin
        stored <= result;
      end
    end

    assign rank_entries[28*entry +: 28] = stored;
  end

  // ranking record buffer
  // With no record waiting at the close, the merge writes the buffer beside
  // the RANK registers, so the record is ready with the last entry. A record
  // published while the previous one still waits for the output stays in the
  // RANK registers and moves to the buffer once it is free. It is dropped
  // only when the next merge begins to overwrite those registers.
  assign buffer_free = !record_pending || record_sent;
  assign record_load = deferred && buffer_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      through <= 1'b0;
      record_pending <= 1'b0;
      record_ready <= 1'b0;
      deferred <= 1'b0;
      rank_drop <= 1'b0;
    end
    else begin
      if (begin_round) begin
        through <= rank_port && !record_pending && !deferred;
      end
      record_ready <= record_load || (last_write && through);
      if (record_load || (last_write && through)) begin
        record_pending <= 1'b1;
      end
      else if (record_sent) begin
        record_pending <= 1'b0;
      end
      if (last_write && rank_port && !through) begin
        deferred <= 1'b1;
      end
      else if (record_load || begin_round) begin
        deferred <= 1'b0;
      end
      rank_drop <= deferred && begin_round && !record_load;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_record
    das_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (record_load || (through && result_write && result_entry == 4'(entry))),
      .test_enable(test_mode),
      .gated_clk  (record_clk[entry])
    );

    logic [27:0] held;

    always_ff @(posedge record_clk[entry]) begin
      held <= record_load ? rank_entries[28*entry +: 28] : result;
    end

    assign record_entries[28*entry +: 28] = held;
  end

  // A deferred record takes the count of the ranking it holds, which the
  // next close may already have moved on in merge_snapshot.
  always_ff @(posedge clk) begin
    if (record_load) begin
      record_snapshot <= published_snapshot;
    end
    else if (last_write && through) begin
      record_snapshot <= merge_snapshot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      published_snapshot <= 16'd0;
    end
    else if (last_write) begin
      published_snapshot <= merge_snapshot;
    end
  end

  // register reads of RANK0, a port register beside this unit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_port <= 1'b0;
    end
    else begin
      request_port <= remote_request && remote_address == 6'd16;
    end
  end

  // A read of RANK0 sends the newest ranking to the register file one word a
  // cycle, entries 0 to 15 and then its count S, taken at the start. It is
  // started, through a register, only in a cycle without a merge or its
  // first step, and a merge that begins later writes each entry no earlier
  // than the cycle that entry is read, so every word is of one ranking.
  assign stream_start = (stream_wait || request_port) && !begin_round && !merging && !result_write && !streaming && !stream_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_wait <= 1'b0;
      stream_go <= 1'b0;
      streaming <= 1'b0;
      stream_word <= 5'd0;
    end
    else begin
      stream_wait <= (stream_wait || request_port) && !stream_start;
      stream_go <= stream_start;
      if (stream_go) begin
        streaming <= 1'b1;
        stream_word <= 5'd0;
        stream_snapshot <= published_snapshot;
      end
      else if (streaming) begin
        streaming <= stream_word != 5'd16;
        stream_word <= stream_word + 5'd1;
      end
    end
  end

  // each word selected in two steps of four, the RANK registers read in the
  // first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quarter_valid <= 1'b0;
      quarter_last <= 1'b0;
      remote_done <= 1'b0;
      remote_last <= 1'b0;
    end
    else begin
      quarter_valid <= streaming;
      quarter_last <= streaming && stream_word == 5'd16;
      remote_done <= quarter_valid;
      remote_last <= quarter_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_entry[quarter] <= rank_entries[28*(4*quarter+int'(stream_word[1:0])) +: 28];
    end
    quarter_pick <= stream_word[3:2];
    quarter_snapshot <= stream_word[4];
    remote_data <= quarter_snapshot ? {16'd0, stream_snapshot} : {4'd0, quarter_entry[quarter_pick]};
  end

endmodule
