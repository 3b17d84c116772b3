module das_rank_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         enable_rise,
  input  logic         rank_enable,
  input  logic         list_opened,
  input  logic         list_closed,
  input  logic [5:0]   head_valid,
  input  logic [35:0]  head_index,
  input  logic [95:0]  head_activity,
  output logic         merge_active,
  output logic [5:0]   pop,
  output logic [447:0] rank_entries,
  output logic         record_pending,
  output logic [15:0]  record_snapshot,
  output logic [447:0] record_entries,
  input  logic         record_sent,
  output logic         rank_drop
);

  localparam int LANES = 6;
  localparam int ENTRIES = 16;

  logic [15:0]        snapshot_count;
  logic [15:0]        list_snapshot;
  logic [15:0]        merge_snapshot;
  logic [3:0]         merge_count;
  logic               merging;
  logic [3:0]         write_entry;
  logic               result_write;
  logic               buffer_free;
  logic               record_load;
  logic               deferred;
  logic [3:0]         result_entry;
  logic [27:0]        result;
  logic               publish;

  logic [22:0]        head_key [LANES];
  logic [8:0]         head_position [LANES];
  logic [LANES-1:0]   beats [LANES];
  logic [LANES-1:0]   winner;
  logic [27:0]        winner_entry;
  logic [ENTRIES-1:0] entry_clk;
  logic               record_clk;

  // snapshot count of the lists, as the partitions count S
  always_ff @(posedge clk) begin
    if (!rst_n || enable_rise) begin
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

  // pairwise compare of the six heads
  // Each key is {valid, activity, ~index}. Between lanes with equal activity
  // and index the lower lane holds the lower position, so it wins the tie.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign head_key[lane] = head_valid[lane] ? {1'b1, head_activity[16*lane +: 16], ~head_index[6*lane +: 6]} : 23'd0;
    assign head_position[lane] = 9'(head_index[6*lane +: 6]) * 9'd6 + 9'(lane);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_beats
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (lane < other) begin : g_lower
        assign beats[lane][other] = head_key[lane] >= head_key[other];
      end
      else if (lane > other) begin : g_higher
        assign beats[lane][other] = head_key[lane] > head_key[other];
      end
      else begin : g_self
        assign beats[lane][other] = 1'b1;
      end
    end
    assign winner[lane] = &beats[lane];
  end

  always_comb begin
    winner_entry = 28'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (winner[lane] && head_valid[lane]) begin
        winner_entry = {1'b1, head_position[lane], 2'b00, head_activity[16*lane +: 16]};
      end
    end
  end

  // sixteen pops from the close
  assign merge_active = list_closed || merging;
  assign write_entry = list_closed ? 4'd0 : merge_count;
  assign pop = merge_active ? winner : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merging <= 1'b0;
      merge_count <= 4'd0;
      result_write <= 1'b0;
      publish <= 1'b0;
    end
    else begin
      merging <= merge_active && write_entry != 4'd15;
      merge_count <= write_entry + 4'd1;
      result_write <= merge_active;
      publish <= result_write && result_entry == 4'd15;
    end
  end

  // a stage ahead of the sixteen RANK registers
  always_ff @(posedge clk) begin
    result_entry <= write_entry;
    result <= winner_entry;
  end

  // RANK registers
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_rank
    das_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (!rst_n || (result_write && result_entry == 4'(entry))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk[entry])
    );

    logic [27:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      if (!rst_n) begin
        stored <= 28'd0;
      end
      else begin
        stored <= result;
      end
    end

    assign rank_entries[28*entry +: 28] = stored;
  end

  // ranking record buffer
  // A record published while the previous one still waits for the output
  // stays in the RANK registers and moves to the buffer once it is free. It is
  // dropped only when the next merge begins to overwrite those registers.
  assign buffer_free = !record_pending || record_sent;
  assign record_load = (publish && rank_enable && buffer_free) || (deferred && buffer_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      deferred <= 1'b0;
      rank_drop <= 1'b0;
    end
    else begin
      if (record_load) begin
        record_pending <= 1'b1;
      end
      else if (record_sent) begin
        record_pending <= 1'b0;
      end
      if (publish && rank_enable && !buffer_free) begin
        deferred <= 1'b1;
      end
      else if (record_load || list_closed) begin
        deferred <= 1'b0;
      end
      rank_drop <= deferred && list_closed && !record_load;
    end
  end

  das_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (record_load),
    .test_enable(test_mode),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_entries <= rank_entries;
    record_snapshot <= merge_snapshot;
  end

endmodule
