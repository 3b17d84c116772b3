module das_readout_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         ro_cmd_valid,
  output logic         ro_cmd_energy,
  output logic [5:0]   ro_cmd_slot,
  output logic         ro_flush,
  input  logic         ro_valid,
  output logic         ro_ready,
  input  logic [63:0]  ro_data,
  input  logic         ro_last,
  input  logic         en_pending,
  input  logic         en_drop,
  input  logic         history_push,
  input  logic [5:0]   history_slot,
  input  logic         history_tag,
  input  logic         energy_push,
  input  logic         history_cut,
  input  logic         current_tag,
  input  logic         slot_pop,
  input  logic         energy_pop,
  output logic         slot_ready,
  output logic         energy_ready,
  output logic [255:0] slot_beat,
  output logic [255:0] energy_beat,
  output logic         energy_waiting,
  output logic         energy_fetched,
  output logic         energy_dropped
);

  localparam int SLOTS = 3;
  localparam int WORDS = 4 * SLOTS;
  localparam logic [2:0] DRAIN = 3'd4;

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        store;
  logic        store_history;
  logic        store_energy;

  logic [1:0]  history_count;
  logic [5:0]  queued_slot [2];
  logic        queued_tag [2];
  logic        history_pop;
  logic        history_drop;
  logic        energy_queued;
  logic        energy_go;
  logic        issue;
  logic        issue_history;
  logic        outstanding;
  logic        outstanding_history;
  logic        outstanding_tag;
  logic        flush;
  logic [2:0]  drain_count;

  logic [63:0]      words [WORDS];
  logic [WORDS-1:0] word_clk;
  logic [1:0]       write_word;
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;
  logic [SLOTS-1:0] slot_full;
  logic             head_full;
  logic [1:0]       discard_slots;
  logic             slot_take;
  logic [3:0]       slots_left [2];
  logic [2:0]       full_slots;
  logic [4:0]       occupancy;

  logic [63:0]      energy_header;
  logic [8:0]       energy_position;
  logic [63:0]      energy_words [8];
  logic [7:0]       energy_clk;
  logic [1:0]       energy_count;
  logic             energy_write;
  logic             energy_read;
  logic [1:0]       energy_full;

  // port registers, a word moves when ro_valid and ro_ready are both high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      energy_waiting <= 1'b0;
      energy_dropped <= 1'b0;
    end
    else begin
      word_valid <= ro_valid && ro_ready;
      energy_waiting <= en_pending;
      energy_dropped <= en_drop;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= ro_data;
    word_last <= ro_last;
  end

  // commands wait here, energy first
  // The partition takes its next energy record only once this one has left
  // it, and a history command holds the lane for most of a record, while
  // history is fetched a record ahead and has time to spare.
  assign flush = history_cut && outstanding && outstanding_history && outstanding_tag == current_tag;
  assign history_drop = history_cut && history_count != 2'd0 && queued_tag[0] == current_tag;
  assign energy_go = energy_queued && !energy_full[energy_write];
  assign issue = !outstanding && drain_count == 3'd0 && !history_cut && (energy_go || history_count != 2'd0);
  assign issue_history = issue && !energy_go;
  assign history_pop = issue_history || history_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_count <= 2'd0;
      energy_queued <= 1'b0;
    end
    else begin
      history_count <= history_count + 2'(history_push) - 2'(history_pop);
      if (energy_push) begin
        energy_queued <= 1'b1;
      end
      else if (issue && energy_go) begin
        energy_queued <= 1'b0;
      end
    end
  end

  // two entries, free ones follow the push inputs, so the late pop only
  // picks between values ready beforehand
  always_ff @(posedge clk) begin
    if (history_pop) begin
      queued_slot[0] <= history_count == 2'd2 ? queued_slot[1] : history_slot;
      queued_tag[0] <= history_count == 2'd2 ? queued_tag[1] : history_tag;
    end
    else if (history_count == 2'd0) begin
      queued_slot[0] <= history_slot;
      queued_tag[0] <= history_tag;
    end
    if (history_count != 2'd2 || history_pop) begin
      queued_slot[1] <= history_slot;
      queued_tag[1] <= history_tag;
    end
  end

  // one command at a time, the next one after ro_last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      ro_cmd_valid <= 1'b0;
      ro_flush <= 1'b0;
      drain_count <= 3'd0;
    end
    else begin
      if (flush) begin
        outstanding <= 1'b0;
      end
      else if (issue) begin
        outstanding <= 1'b1;
      end
      else if (store && word_last) begin
        outstanding <= 1'b0;
      end
      ro_cmd_valid <= issue;
      ro_flush <= flush;
      if (flush) begin
        drain_count <= DRAIN;
      end
      else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      outstanding_history <= !energy_go;
      outstanding_tag <= queued_tag[0];
      ro_cmd_energy <= energy_go;
      ro_cmd_slot <= queued_slot[0];
    end
  end

  // words that still arrive from a flushed command are dropped
  assign store = word_valid && outstanding && drain_count == 3'd0 && !flush;
  assign store_history = store && outstanding_history;
  assign store_energy = store && !outstanding_history;
  assign energy_fetched = store_energy && word_last;

  // history in three slots of four words, one beat each
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_word <= 2'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      slot_full <= '0;
    end
    else begin
      if (store_history) begin
        write_word <= write_word + 2'd1;
        if (write_word == 2'd3) begin
          write_slot <= write_slot == 2'(SLOTS - 1) ? 2'd0 : write_slot + 2'd1;
        end
      end
      if (slot_take) begin
        read_slot <= read_slot == 2'(SLOTS - 1) ? 2'd0 : read_slot + 2'd1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (store_history && write_word == 2'd3 && write_slot == 2'(slot)) begin
          slot_full[slot] <= 1'b1;
        end
        else if (slot_take && read_slot == 2'(slot)) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic [63:0] stored;

    das_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (store_history && {write_slot, write_word} == 4'(word)),
      .test_enable(test_mode),
      .gated_clk  (word_clk[word])
    );

    always_ff @(posedge word_clk[word]) begin
      stored <= word_data;
    end

    assign words[word] = stored;
  end

  always_comb begin
    head_full = 1'b0;
    slot_beat = 256'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_slot == 2'(slot)) begin
        head_full = slot_full[slot];
        slot_beat = {words[4*slot+3], words[4*slot+2], words[4*slot+1], words[4*slot]};
      end
    end
  end

  assign slot_ready = head_full && discard_slots == 2'd0;

  // history left in the slots after a cut
  // A lane that still runs the cut record is flushed, and one that has not
  // started it drops the command. A lane that has finished it holds every
  // remaining word of it, at most three slots, ahead of the next record.
  assign slot_take = slot_pop || (discard_slots != 2'd0 && head_full);

  for (genvar tag = 0; tag < 2; tag++) begin : g_left
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slots_left[tag] <= 4'd0;
      end
      else if (history_push && history_tag == 1'(tag)) begin
        slots_left[tag] <= 4'd8;
      end
      else if (history_cut && current_tag == 1'(tag)) begin
        slots_left[tag] <= 4'd0;
      end
      else if (slot_pop && current_tag == 1'(tag)) begin
        slots_left[tag] <= slots_left[tag] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_slots <= 2'd0;
    end
    else if (history_cut && !flush && !history_drop) begin
      discard_slots <= slots_left[current_tag][1:0];
    end
    else if (discard_slots != 2'd0 && head_full) begin
      discard_slots <= discard_slots - 2'd1;
    end
  end

  // energy records, word 0 kept as the record header
  // Two records are held, so that one fetched just after another never waits
  // for the first to go out.
  assign energy_position = 9'(word_data[5:0]) * 9'd6 + 9'(LANE);
  assign energy_header = {4'd2, 3'(LANE), 9'd1, word_data[63:48], energy_position, word_data[20:16], 18'd0};
  assign energy_ready = energy_full[energy_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_count <= 2'd0;
      energy_write <= 1'b0;
      energy_read <= 1'b0;
      energy_full <= 2'd0;
    end
    else begin
      if (store_energy) begin
        energy_count <= energy_count + 2'd1;
      end
      if (energy_fetched) begin
        energy_write <= !energy_write;
        energy_full[energy_write] <= 1'b1;
      end
      if (energy_pop) begin
        energy_read <= !energy_read;
        energy_full[energy_read] <= 1'b0;
      end
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_energy
    logic [63:0] stored;

    das_clock_gate u_energy_gate (
      .clk        (clk),
      .enable     (store_energy && {energy_write, energy_count} == 3'(word)),
      .test_enable(test_mode),
      .gated_clk  (energy_clk[word])
    );

    if (word % 4 == 0) begin : g_header
      always_ff @(posedge energy_clk[word]) begin
        stored <= energy_header;
      end
    end
    else begin : g_bands
      always_ff @(posedge energy_clk[word]) begin
        stored <= word_data;
      end
    end

    assign energy_words[word] = stored;
  end

  assign energy_beat = energy_read ? {energy_words[7], energy_words[6], energy_words[5], energy_words[4]} : {energy_words[3], energy_words[2], energy_words[1], energy_words[0]};

  // ready while one more history word fits after those already moving
  assign full_slots = 3'($countones(slot_full));
  assign occupancy = {full_slots, 2'b00} + 5'(write_word) + 5'(word_valid) + 5'(ro_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ro_ready <= 1'b0;
    end
    else begin
      ro_ready <= drain_count == 3'd0 && ((outstanding && !outstanding_history) || occupancy < 5'(WORDS));
    end
  end

endmodule
