module das_readout_lane (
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
  input  logic         command_push,
  input  logic         command_energy,
  input  logic [5:0]   command_slot,
  input  logic         history_cut,
  input  logic         beat_pop,
  input  logic         beat_history,
  output logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         energy_waiting,
  output logic         energy_dropped
);

  localparam int WORDS = 8;
  localparam logic [2:0] DRAIN = 3'd4;

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        store;

  logic [1:0]  command_count;
  logic        command_write;
  logic        queued_energy [2];
  logic [5:0]  queued_slot [2];
  logic        issue;
  logic        history_queued;
  logic        drop_history;
  logic        command_pop;
  logic        outstanding;
  logic        outstanding_history;
  logic        flush;
  logic [2:0]  drain_count;

  logic [63:0]      words [WORDS];
  logic [WORDS-1:0] word_clk;
  logic [1:0]       write_word;
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       slot_full;
  logic [1:0]       discard_slots;
  logic             slot_take;
  logic [3:0]       history_slots;
  logic [1:0]       full_slots;
  logic [3:0]       occupancy;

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

  // command queue, at most one history and one energy command
  assign history_queued = command_count != 2'd0 && !queued_energy[0];
  assign flush = history_cut && outstanding && outstanding_history;
  assign drop_history = history_cut && history_queued;
  assign issue = command_count != 2'd0 && !outstanding && drain_count == 3'd0 && !history_cut;
  assign command_pop = issue || drop_history;
  assign command_write = 1'(command_count - 2'(command_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count <= 2'd0;
    end
    else begin
      command_count <= command_count + 2'(command_push) - 2'(command_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (command_pop) begin
      queued_energy[0] <= queued_energy[1];
      queued_slot[0] <= queued_slot[1];
    end
    if (command_push) begin
      queued_energy[command_write] <= command_energy;
      queued_slot[command_write] <= command_slot;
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
      outstanding_history <= !queued_energy[0];
    end
    ro_cmd_energy <= queued_energy[0];
    ro_cmd_slot <= queued_slot[0];
  end

  // words that still arrive from a flushed command are dropped
  assign store = word_valid && drain_count == 3'd0 && !flush;

  // two slots of four words, one beat each
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_word <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      slot_full <= 2'd0;
    end
    else begin
      if (store) begin
        write_word <= write_word + 2'd1;
        if (write_word == 2'd3) begin
          write_slot <= !write_slot;
          slot_full[write_slot] <= 1'b1;
        end
      end
      if (slot_take) begin
        read_slot <= !read_slot;
        slot_full[read_slot] <= 1'b0;
      end
    end
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    das_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (store && {write_slot, write_word} == 3'(word)),
      .test_enable(test_mode),
      .gated_clk  (word_clk[word])
    );

    logic [63:0] stored;

    always_ff @(posedge word_clk[word]) begin
      stored <= word_data;
    end

    assign words[word] = stored;
  end

  assign beat_ready = slot_full[read_slot] && discard_slots == 2'd0;
  assign beat_data = read_slot ? {words[7], words[6], words[5], words[4]} : {words[3], words[2], words[1], words[0]};

  // history left in the buffer after a cut
  // A lane that still runs the cut history is flushed, and one that has not
  // started it drops the command. A lane that has finished it holds every
  // remaining word, at most two slots, ahead of any later energy record.
  assign slot_take = beat_pop || (discard_slots != 2'd0 && slot_full[read_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_slots <= 4'd0;
      discard_slots <= 2'd0;
    end
    else begin
      if (command_push && !command_energy) begin
        history_slots <= 4'd8;
      end
      else if (history_cut) begin
        history_slots <= 4'd0;
      end
      else if (beat_pop && beat_history) begin
        history_slots <= history_slots - 4'd1;
      end
      if (history_cut && !flush && !history_queued) begin
        discard_slots <= history_slots[1:0];
      end
      else if (discard_slots != 2'd0 && slot_full[read_slot]) begin
        discard_slots <= discard_slots - 2'd1;
      end
    end
  end

  // ready while one more word fits after those already moving
  assign full_slots = 2'(slot_full[0]) + 2'(slot_full[1]);
  assign occupancy = {full_slots, 2'b00} + 4'(write_word) + 4'(word_valid) + 4'(ro_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ro_ready <= 1'b0;
    end
    else begin
      ro_ready <= drain_count == 3'd0 && occupancy < 4'(WORDS);
    end
  end

endmodule
