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
  output logic         record_pending,
  output logic [15:0]  record_snapshot,
  output logic [447:0] record_entries,
  input  logic         record_sent,
  output logic         rank_drop,
  input  logic [3:0]   read_index,
  output logic [27:0]  read_entry
);

  localparam int LISTS = 2;
  localparam int ENTRIES = 16;
  localparam int WINDOW = 3;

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
  logic [447:0]     rank_entries;
  logic [ENTRIES-1:0] record_clk;

  logic [1:0]       window_count [LISTS];
  logic [25:0]      window [LISTS][WINDOW];
  logic [LISTS-1:0] present;
  logic [LISTS-1:0] taken;
  logic [25:0]      head [LISTS];
  logic [25:0]      key [LISTS];
  logic [LISTS-1:0] winner;
  logic [25:0]      winner_head;
  logic [ENTRIES-1:0] entry_clk;
  logic [3:0]       read_index_port;
  logic [27:0]      read_quarter [4];
  logic [1:0]       read_index_late;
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

  // snapshot count of the lists, as the partitions count S
  always_ff @(posedge clk) begin
    if (!reset_n || rise_port) begin
      snapshot_count <= 16'd0;
    end
    else if (list_opened) begin
      snapshot_count <= snapshot_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (list_opened) begin
      list_snapshot <= snapshot_count;
    end
    if (list_closed) begin
      merge_snapshot <= list_snapshot;
    end
  end

  // the lists' first entries arrive as the close does
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      begin_round <= 1'b0;
    end
    else begin
      begin_round <= list_closed;
    end
  end

  // windows of the two lists, their heads compared
  // Each key is {valid, activity, ~position}, and positions differ, so exactly
  // one head wins. The windows empty a few cycles after the sixteenth take,
  // once the lists have used their last credits.
  for (genvar list = 0; list < LISTS; list++) begin : g_window
    assign present[list] = window_count[list] != 2'd0;
    assign taken[list] = take && winner[list];
    assign head[list] = window[list][0];
    assign key[list] = {head[list][25], head[list][15:0], ~head[list][24:16]};

    always_ff @(posedge clk) begin
      if (!reset_n || clear_count == 3'd1) begin
        window_count[list] <= 2'd0;
      end
      else begin
        window_count[list] <= window_count[list] + 2'(send_valid[list]) - 2'(taken[list]);
      end
    end

    for (genvar place = 0; place < WINDOW; place++) begin : g_place
      always_ff @(posedge clk) begin
        if (taken[list]) begin
          if (place < WINDOW - 1 && 2'(place + 1) < window_count[list]) begin
            window[list][place] <= window[list][(place + 1) % WINDOW];
          end
          else begin
            window[list][place] <= send_entry[26*list +: 26];
          end
        end
        else if (2'(place) >= window_count[list]) begin
          window[list][place] <= send_entry[26*list +: 26];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[list] <= 1'b0;
      end
      else begin
        credit[list] <= taken[list];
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
          clear_count <= 3'd5;
        end
      end
    end
  end

  // a stage ahead of the sixteen RANK registers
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
      deferred <= 1'b0;
      rank_drop <= 1'b0;
    end
    else begin
      if (begin_round) begin
        through <= rank_port && !record_pending && !deferred;
      end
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

  always_ff @(posedge clk) begin
    if (record_load || (last_write && through)) begin
      record_snapshot <= merge_snapshot;
    end
  end

  // RANK read for the register file, selected in two steps of four
  always_ff @(posedge clk) begin
    read_index_port <= read_index;
    for (int quarter = 0; quarter < 4; quarter++) begin
      read_quarter[quarter] <= rank_entries[28*(4*quarter+int'(read_index_port[1:0])) +: 28];
    end
    read_index_late <= read_index_port[3:2];
    read_entry <= read_quarter[read_index_late];
  end

endmodule
