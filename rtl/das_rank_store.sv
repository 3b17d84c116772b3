module das_rank_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         rank_enable,
  input  logic         merge_begin,
  input  logic         merging,
  input  logic [15:0]  merge_snapshot,
  input  logic         result_write,
  input  logic         result_last,
  input  logic [3:0]   result_entry,
  input  logic [27:0]  result,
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

  localparam int ENTRIES = 16;

  logic             round_begin;
  logic             round_busy;
  logic [15:0]      round_snapshot;
  logic             write_valid;
  logic             write_last;
  logic [3:0]       write_entry;
  logic [27:0]      write_word;
  logic             through;
  logic             buffer_free;
  logic             copy_start;
  logic             copying;
  logic             copy_busy;
  logic [3:0]       copy_entry;
  logic             copy_read;
  logic [3:0]       copy_read_entry;
  logic             copy_write;
  logic [3:0]       copy_index;
  logic [1:0]       copy_pick;
  logic [27:0]      copy_quarter [4];
  logic [27:0]      copy_word;
  logic             copy_finish;
  logic             fill_valid;
  logic [3:0]       fill_entry;
  logic [27:0]      fill_word;
  logic             fill_go;
  logic [3:0]       fill_index;
  logic [27:0]      fill_data;
  logic             deferred;
  logic             record_pending;
  logic [447:0]     rank_entries;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] record_clk;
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
  logic             rank_port;
  logic             reset_n;

  // reset registered on entry, beside this unit
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // control from the register file, registered beside this unit
  always_ff @(posedge clk) begin
    rank_port <= rank_enable;
  end

  // arrival registers of the merge's results
  // The merge stands in the south channel, across the partitions, so every
  // signal from it lands here in a register of its own. All that follows
  // sees the whole merge late by the same number of cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_begin <= 1'b0;
      round_busy <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
    end
    else begin
      round_begin <= merge_begin;
      round_busy <= merging;
      write_valid <= result_write;
      write_last <= result_last;
    end
  end

  always_ff @(posedge clk) begin
    round_snapshot <= merge_snapshot;
    write_entry <= result_entry;
    write_word <= result;
  end

  // RANK registers
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_rank
    das_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (!reset_n || (write_valid && write_entry == 4'(entry))),
      .test_enable(test_mode),
      .gated_clk  (entry_clk[entry])
    );

    logic [27:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      if (!reset_n) begin
        stored <= 28'd0;
      end
      else begin
        stored <= write_word;
      end
    end

    assign rank_entries[28*entry +: 28] = stored;
  end

  // ranking record buffer
  // With no record waiting at the close, the merge writes the buffer as it
  // writes the RANK registers, so the record is ready with the last entry. A
  // record published while the previous one still waits for the output stays
  // in the RANK registers and is copied to the buffer, one entry a cycle,
  // once it is free. It is dropped only when the next merge begins before
  // the copy. The buffer stands along the end register of the beat bus, and
  // only a 28-bit word runs to it, never the whole ranking.
  assign buffer_free = !record_pending || record_sent;
  assign copy_busy = copying || copy_read || copy_write;
  assign copy_start = deferred && buffer_free && !copy_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      through <= 1'b0;
      record_pending <= 1'b0;
      record_ready <= 1'b0;
      deferred <= 1'b0;
      rank_drop <= 1'b0;
    end
    else begin
      if (round_begin) begin
        through <= rank_port && !record_pending && !deferred && !copy_busy;
      end
      record_ready <= copy_finish || (write_last && through);
      if (copy_finish || (write_last && through)) begin
        record_pending <= 1'b1;
      end
      else if (record_sent) begin
        record_pending <= 1'b0;
      end
      if (write_last && rank_port && !through) begin
        deferred <= 1'b1;
      end
      else if (copy_start || round_begin) begin
        deferred <= 1'b0;
      end
      rank_drop <= deferred && round_begin && !copy_start;
    end
  end

  // The copy reads entry k no later than the edge at which a merge that
  // begins with it writes entry k, so every entry is of the deferred ranking.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copying <= 1'b0;
      copy_entry <= 4'd0;
      copy_read <= 1'b0;
      copy_write <= 1'b0;
    end
    else begin
      if (copy_start) begin
        copying <= 1'b1;
        copy_entry <= 4'd0;
      end
      else if (copying) begin
        copying <= copy_entry != 4'd15;
        copy_entry <= copy_entry + 4'd1;
      end
      copy_read <= copying;
      copy_write <= copy_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      copy_quarter[quarter] <= rank_entries[28*(4*quarter+int'(copy_entry[1:0])) +: 28];
    end
    copy_pick <= copy_entry[3:2];
    copy_read_entry <= copy_entry;
    copy_word <= copy_quarter[copy_pick];
    copy_index <= copy_read_entry;
  end

  assign copy_finish = copy_write && copy_index == 4'd15;

  // One word a cycle into the buffer, from the merge or from the copy. The
  // buffer stands along the beat bus's end register, far from this unit, so
  // the word takes a register on the way. The last entry is therefore written
  // in the cycle that record_ready is high, at least five cycles before the
  // end register reads it.
  assign fill_valid = copy_write || (through && write_valid);
  assign fill_entry = copy_write ? copy_index : write_entry;
  assign fill_word = copy_write ? copy_word : write_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_go <= 1'b0;
    end
    else begin
      fill_go <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_index <= fill_entry;
    fill_data <= fill_word;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_record
    das_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (fill_go && fill_index == 4'(entry)),
      .test_enable(test_mode),
      .gated_clk  (record_clk[entry])
    );

    logic [27:0] held;

    always_ff @(posedge record_clk[entry]) begin
      held <= fill_data;
    end

    assign record_entries[28*entry +: 28] = held;
  end

  // A deferred record takes the count of the ranking it holds, which the
  // next close may already have moved on in round_snapshot.
  always_ff @(posedge clk) begin
    if (copy_start) begin
      record_snapshot <= published_snapshot;
    end
    else if (write_last && through) begin
      record_snapshot <= round_snapshot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      published_snapshot <= 16'd0;
    end
    else if (write_last) begin
      published_snapshot <= round_snapshot;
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
  // started, through a register, only in a cycle in which this unit sees no
  // merge begin, run or write, and a merge that begins later writes each
  // entry here no earlier than the cycle that entry is read, so every word
  // is of one ranking.
  assign stream_start = (stream_wait || request_port) && !round_begin && !round_busy && !write_valid && !streaming && !stream_go;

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
