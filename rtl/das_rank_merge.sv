module das_rank_merge
  import das_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         enable_rise,
  input  logic         rank_enable,
  input  logic         list_opened,
  input  logic [5:0]   send_valid,
  input  logic [5:0]   send_first,
  input  logic [5:0]   send_ranked,
  input  logic [35:0]  send_index,
  input  logic [95:0]  send_value,
  output logic [5:0]   credit,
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

  localparam int LISTS = 6;
  localparam int ENTRIES = 16;

  // Registers each way in the channel between a list's partition and this
  // unit, which stands above u_part2 and u_part3: one for the 230 to 340 um
  // from u_part0 and u_part5, none for the others.
  localparam int HOPS [LISTS] = '{1, 0, 0, 0, 0, 1};

  // A credit goes round in 5 cycles and 2 more for each hop: this unit's
  // credit register, the hops, the list's port register and send register,
  // the hops again and the arrival register. A window as large as the
  // longest round therefore allows a take every cycle from any list, and
  // every list starts with that many credits.
  localparam int WINDOW = RANK_CREDITS;
  localparam int COUNT_BITS = $clog2(WINDOW + 1);

  typedef struct packed {
    logic        ranked;
    logic [5:0]  index;
    logic [15:0] activity;
  } entry_t;

  logic [15:0]      snapshot_count;
  logic [15:0]      list_snapshot;
  logic [15:0]      merge_snapshot;
  logic             begin_round;
  logic             merging;
  logic [4:0]       merge_count;
  logic             take;
  logic             result_write;
  logic [3:0]       result_entry;
  logic             winner_ranked;
  logic [5:0]       winner_index;
  logic [2:0]       winner_lane;
  logic [15:0]      winner_activity;
  logic [8:0]       winner_position;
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

  logic [HOPS[0]:0] hop_opened;
  logic             opened_stage;
  logic             closed_stage;
  logic [LISTS-1:0] arrive_valid;
  entry_t           arrive_entry [LISTS];
  logic [LISTS-1:0] credit_next;
  logic [COUNT_BITS-1:0] window_count [LISTS];
  entry_t           window [LISTS][WINDOW];
  logic [LISTS-1:0] present;
  logic [LISTS-1:0] arrive_first;
  logic [LISTS-1:0] shift;
  logic [LISTS-1:0] taken;
  entry_t           head [LISTS];
  logic [22:0]      key [LISTS];
  logic [LISTS-1:0] beats [LISTS];
  logic [LISTS-1:0] winner;
  entry_t           winner_head;
  logic [2:0]       winner_code;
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

  // links to the lists
  // Each list's entries pass its hops and an arrival register, and each take
  // goes back as a credit through a register here and the same hops.
  for (genvar list = 0; list < LISTS; list++) begin : g_link
    localparam int STAGES = HOPS[list];

    logic [STAGES:0] hop_valid;
    logic [STAGES:0] hop_first;
    entry_t          hop_entry [STAGES+1];
    logic [STAGES:0] hop_credit;

    assign hop_valid[0] = send_valid[list];
    assign hop_first[0] = send_first[list];
    assign hop_entry[0] = '{ranked: send_ranked[list], index: send_index[6*list +: 6], activity: send_value[16*list +: 16]};
    assign hop_credit[STAGES] = credit_next[list];
    assign credit[list] = hop_credit[0];

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_hop
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          hop_valid[stage] <= 1'b0;
          hop_first[stage] <= 1'b0;
          hop_credit[stage-1] <= 1'b0;
        end
        else begin
          hop_valid[stage] <= hop_valid[stage-1];
          hop_first[stage] <= hop_first[stage-1];
          hop_credit[stage-1] <= hop_credit[stage];
        end
      end

      always_ff @(posedge clk) begin
        hop_entry[stage] <= hop_entry[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        arrive_valid[list] <= 1'b0;
        arrive_first[list] <= 1'b0;
        credit_next[list] <= 1'b0;
      end
      else begin
        arrive_valid[list] <= hop_valid[STAGES];
        arrive_first[list] <= hop_first[STAGES];
        credit_next[list] <= shift[list];
      end
    end

    always_ff @(posedge clk) begin
      arrive_entry[list] <= hop_entry[STAGES];
    end
  end

  // the opening of u_part0's list, beside its entries
  assign hop_opened[0] = list_opened;

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= HOPS[0]; stage++) begin
      if (!reset_n) begin
        hop_opened[stage] <= 1'b0;
      end
      else begin
        hop_opened[stage] <= hop_opened[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      opened_stage <= 1'b0;
    end
    else begin
      opened_stage <= hop_opened[HOPS[0]];
    end
  end

  assign closed_stage = arrive_first[0];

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

  // u_part0's first entry is in its window a cycle after its arrival, and
  // every other list's is there by then
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      begin_round <= 1'b0;
    end
    else begin
      begin_round <= closed_stage;
    end
  end

  // windows, the oldest entry of each at its head
  // After a round each list goes on sending, empty entries at the end, until
  // it has spent its credits, and its window keeps them. The head of a new
  // list empties the window, because the list starts its count again at the
  // handover. Every old entry came before that head, and the last credits
  // reached the list before the handover, since lists close at least 22
  // cycles apart.
  for (genvar list = 0; list < LISTS; list++) begin : g_window
    logic [COUNT_BITS-1:0] kept;

    assign present[list] = window_count[list] != '0;
    assign taken[list] = take && winner[list];
    assign shift[list] = taken[list] && !arrive_first[list];
    assign head[list] = window[list][0];
    assign kept = arrive_first[list] ? '0 : window_count[list];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        window_count[list] <= '0;
      end
      else begin
        window_count[list] <= kept + COUNT_BITS'(arrive_valid[list]) - COUNT_BITS'(shift[list]);
      end
    end

    for (genvar place = 0; place < WINDOW; place++) begin : g_place
      always_ff @(posedge clk) begin
        if (shift[list]) begin
          if (place < WINDOW - 1 && COUNT_BITS'(place + 1) < kept) begin
            window[list][place] <= window[list][(place + 1) % WINDOW];
          end
          else begin
            window[list][place] <= arrive_entry[list];
          end
        end
        else if (COUNT_BITS'(place) >= kept) begin
          window[list][place] <= arrive_entry[list];
        end
      end
    end
  end

  // six-way compare of the heads
  // Each key is {ranked, activity, ~index}. Two heads of equal key are two
  // empty entries or positions of one index, and the lower list wins, which
  // is the lower position. Exactly one head therefore beats all others.
  for (genvar list = 0; list < LISTS; list++) begin : g_key
    assign key[list] = {head[list].ranked, head[list].activity, ~head[list].index};
  end

  for (genvar list = 0; list < LISTS; list++) begin : g_pair
    for (genvar other = 0; other < LISTS; other++) begin : g_other
      if (other > list) begin : g_compare
        assign beats[list][other] = key[list] >= key[other];
      end
      else if (other < list) begin : g_reverse
        assign beats[list][other] = !beats[other][list];
      end
      else begin : g_self
        assign beats[list][other] = 1'b1;
      end
    end

    assign winner[list] = &beats[list];
  end

  always_comb begin
    winner_head = '0;
    winner_code = 3'd0;
    for (int list = 0; list < LISTS; list++) begin
      if (winner[list]) begin
        winner_head = winner_head | head[list];
        winner_code = winner_code | 3'(list);
      end
    end
  end

  // sixteen takes from the close
  assign take = (merging || begin_round) && &present;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merging <= 1'b0;
      merge_count <= 5'd0;
    end
    else begin
      if (begin_round) begin
        merging <= 1'b1;
        merge_count <= 5'(take);
      end
      else if (take) begin
        merge_count <= merge_count + 5'd1;
        if (merge_count == 5'(ENTRIES - 1)) begin
          merging <= 1'b0;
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
    winner_ranked <= winner_head.ranked;
    winner_index <= winner_head.index;
    winner_lane <= winner_code;
    winner_activity <= winner_head.activity;
  end

  // global position 6 x index + lane
  assign winner_position = {winner_index, 2'b00} + {1'b0, winner_index, 1'b0} + 9'(winner_lane);
  assign result = winner_ranked ? {1'b1, winner_position, 2'b00, winner_activity} : 28'd0;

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
