module das_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ro_cmd_valid,
  input  logic         ro_cmd_energy,
  input  logic [5:0]   ro_cmd_slot,
  output logic         ro_valid,
  input  logic         ro_ready,
  output logic [63:0]  ro_data,
  output logic         ro_last,
  output logic         en_pending,
  output logic         en_drop,
  input  logic         en_rec_valid,
  input  logic [15:0]  en_rec_snap,
  input  logic [4:0]   en_rec_exp,
  input  logic [5:0]   en_rec_index,
  input  logic [191:0] en_rec_energy,
  output logic         hist_rd_req,
  output logic [2:0]   hist_rd_bank,
  output logic [7:0]   hist_rd_addr,
  input  logic         hist_rd_grant,
  output logic         hist_rd_next_req,
  output logic [2:0]   hist_rd_next_bank,
  output logic [7:0]   hist_rd_next_addr,
  input  logic         hist_rd_next_grant,
  input  logic         hist_rd_valid,
  input  logic [63:0]  hist_rd_data
);

  // A read loses a cycle to a write only where it cannot take the next word
  // instead. Sixteen words keep the top's lane, which takes four words in six
  // cycles, busy across a command boundary.
  localparam int DEPTH = 16;
  localparam int WORDS = 32;
  localparam int QUEUE = 4;

  typedef enum logic [1:0] {
    IDLE,
    HISTORY,
    ENERGY
  } state_t;

  logic             command_valid;
  logic             command_energy;
  logic [5:0]       command_slot;

  logic [2:0]       queue_count;
  logic             queue_energy [QUEUE];
  logic [5:0]       queue_slot [QUEUE];
  logic             queue_empty;
  logic             queue_pop;
  logic             head_energy;
  logic [5:0]       head_slot;

  state_t           state;
  state_t           state_next;
  logic [5:3]       history_slot;
  logic [5:0]       history_word;
  logic [5:0]       history_word_next;
  logic             history_ahead;
  logic             history_ahead_next;
  logic [2:0]       history_bank;
  logic [1:0]       history_step;
  logic [1:0]       claim;
  logic [3:0]       grant_entry;
  logic [1:0]       grant_count;
  logic             grant_last;
  logic [3:0]       return_entry [3];
  logic [1:0]       return_count [3];
  logic             return_last [3];
  logic [4:0]       returned_count;
  logic [2:0]       in_flight;
  logic [4:0]       reserved;
  logic [4:0]       reserved_next;
  logic             history_push;

  logic [1:0]       record_full;
  logic             record_write;
  logic             record_read;
  logic [1:0]       record_held;
  logic [1:0]       record_claimed;
  logic             record_store;
  logic             energy_push;
  logic             energy_release;
  logic [1:0]       energy_word;
  logic [63:0]      energy_data;
  logic [1:0]       record_clk;
  logic [15:0]      record_snap [2];
  logic [4:0]       record_exponent [2];
  logic [5:0]       record_index [2];
  logic [191:0]     record_bands [2];

  logic             push;
  logic [3:0]       push_entry;
  logic [63:0]      push_data;
  logic             push_last;
  logic [1:0]       push_count;
  logic             pop;
  logic             head_bypass;
  logic [63:0]      head_data;
  logic             head_last;
  logic [3:0]       issue_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       fifo_count;
  logic [DEPTH-1:0] entry_clk;
  logic [63:0]      entry_data [DEPTH];
  logic             entry_last [DEPTH];

  logic             spare_valid;
  logic [63:0]      spare_data;
  logic             spare_last;
  logic             output_held;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end
    else begin
      command_valid <= ro_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_energy <= ro_cmd_energy;
    command_slot <= ro_cmd_slot;
  end

  // command queue, served in order
  // The top never has more than four commands outstanding in a partition,
  // because it counts a command as finished only when its last word arrives.
  // A command that finds the queue empty and the reads idle starts at once.
  assign queue_empty = queue_count == 3'd0;
  assign queue_pop = state == IDLE && in_flight == 3'd0 && (!queue_empty || command_valid);
  assign head_energy = queue_empty ? command_energy : queue_energy[0];
  assign head_slot = queue_empty ? command_slot : queue_slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end
    else begin
      queue_count <= queue_count + 3'(command_valid) - 3'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_pop) begin
        if (entry < QUEUE - 1 && 3'(entry + 1) < queue_count) begin
          queue_energy[entry] <= queue_energy[(entry + 1) % QUEUE];
          queue_slot[entry] <= queue_slot[(entry + 1) % QUEUE];
        end
        else begin
          queue_energy[entry] <= command_energy;
          queue_slot[entry] <= command_slot;
        end
      end
      else if (3'(entry) >= queue_count) begin
        queue_energy[entry] <= command_energy;
        queue_slot[entry] <= command_slot;
      end
    end
  end

  // energy records, two held
  assign record_store = en_rec_valid && !record_full[record_write];
  assign record_held = 2'(record_full[0]) + 2'(record_full[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_full <= 2'd0;
      record_write <= 1'b0;
      record_read <= 1'b0;
      record_claimed <= 2'd0;
      en_pending <= 1'b0;
      en_drop <= 1'b0;
    end
    else begin
      if (record_store) begin
        record_write <= !record_write;
      end
      if (energy_release) begin
        record_read <= !record_read;
      end
      for (int record = 0; record < 2; record++) begin
        if (record_store && record_write == 1'(record)) begin
          record_full[record] <= 1'b1;
        end
        else if (energy_release && record_read == 1'(record)) begin
          record_full[record] <= 1'b0;
        end
      end
      record_claimed <= record_claimed + 2'(command_valid && command_energy) - 2'(energy_release && record_claimed != 2'd0);
      en_pending <= record_held > record_claimed;
      en_drop <= en_rec_valid && record_full[record_write];
    end
  end

  for (genvar record = 0; record < 2; record++) begin : g_record
    das_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (record_store && record_write == 1'(record)),
      .test_enable(test_mode),
      .gated_clk  (record_clk[record])
    );

    logic [15:0]  snap;
    logic [4:0]   exponent;
    logic [5:0]   index;
    logic [191:0] bands;

    always_ff @(posedge record_clk[record]) begin
      snap <= en_rec_snap;
      exponent <= en_rec_exp;
      index <= en_rec_index;
      bands <= en_rec_energy;
    end

    assign record_snap[record] = snap;
    assign record_exponent[record] = exponent;
    assign record_index[record] = index;
    assign record_bands[record] = bands;
  end

  always_comb begin
    case (energy_word)
      2'd0: energy_data = {record_snap[record_read], 27'd0, record_exponent[record_read], 10'd0, record_index[record_read]};
      2'd1: energy_data = record_bands[record_read][63:0];
      2'd2: energy_data = record_bands[record_read][127:64];
      default: energy_data = record_bands[record_read][191:128];
    endcase
  end

  assign energy_push = state == ENERGY && reserved < 5'(DEPTH);
  assign energy_release = energy_push && energy_word == 2'd3;

  // history reads
  // Word v is the lowest word not yet read. Where the write denies its bank,
  // word v+1 is read first (ahead), and word v follows into the entry before it.
  assign history_push = hist_rd_valid;
  assign history_step = hist_rd_grant ? (history_ahead ? 2'd2 : 2'd1) : 2'd0;
  assign claim = hist_rd_next_grant ? 2'd2 : 2'(hist_rd_grant && !history_ahead);
  assign reserved_next = reserved + 5'(claim) + 5'(energy_push) - 5'(pop);

  always_comb begin
    state_next = state;
    history_word_next = history_word + 6'(history_step);
    history_ahead_next = hist_rd_next_grant || (history_ahead && !hist_rd_grant);
    if (queue_pop) begin
      history_word_next = 6'd0;
      history_ahead_next = 1'b0;
      state_next = head_energy ? ENERGY : HISTORY;
    end
    else if (state == HISTORY && history_push && returned_count == 5'(WORDS - 1)) begin
      state_next = IDLE;
    end
    else if (energy_release) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hist_rd_req <= 1'b0;
      hist_rd_next_req <= 1'b0;
      in_flight <= 3'd0;
      reserved <= 5'd0;
    end
    else begin
      state <= state_next;
      hist_rd_req <= state_next == HISTORY && history_word_next < 6'(WORDS) && (history_ahead_next || reserved_next < 5'(DEPTH));
      hist_rd_next_req <= state_next == HISTORY && !history_ahead_next && history_word_next < 6'(WORDS - 1) && reserved_next < 5'(DEPTH - 1);
      in_flight <= in_flight + 3'(hist_rd_grant || hist_rd_next_grant) - 3'(hist_rd_valid);
      reserved <= reserved_next;
    end
  end

  always_ff @(posedge clk) begin
    history_word <= history_word_next;
    history_ahead <= history_ahead_next;
    if (queue_pop) begin
      history_slot <= head_slot[5:3];
      history_bank <= head_slot[2:0];
      returned_count <= 5'd0;
      energy_word <= 2'd0;
    end
    else begin
      history_bank <= history_bank + 3'(history_step);
      if (history_push) begin
        returned_count <= returned_count + 5'd1;
      end
      if (energy_push) begin
        energy_word <= energy_word + 2'd1;
      end
    end
  end

  // word v of slot s lies in bank (s + v) mod 8 at {s[5:3], v}
  assign hist_rd_bank = history_bank;
  assign hist_rd_addr = {history_slot[5:3], history_word[4:0]};
  assign hist_rd_next_bank = history_bank + 3'd1;
  assign hist_rd_next_addr = {history_slot[5:3], history_word[4:0] + 5'd1};

  // fifo entry of each granted word, carried to its return three cycles later
  // A word read ahead becomes readable only when the word before it lands.
  assign grant_entry = hist_rd_grant ? issue_pointer : issue_pointer + 4'd1;
  assign grant_count = history_step;
  assign grant_last = hist_rd_grant ? history_word == 6'(WORDS - 1) : history_word == 6'(WORDS - 2);

  always_ff @(posedge clk) begin
    return_entry[0] <= grant_entry;
    return_count[0] <= grant_count;
    return_last[0] <= grant_last;
    for (int stage = 1; stage < 3; stage++) begin
      return_entry[stage] <= return_entry[stage - 1];
      return_count[stage] <= return_count[stage - 1];
      return_last[stage] <= return_last[stage - 1];
    end
  end

  // word fifo
  assign push = history_push || energy_push;
  assign push_entry = energy_push ? issue_pointer : return_entry[2];
  assign push_data = energy_push ? energy_data : hist_rd_data;
  assign push_last = energy_push ? energy_word == 2'd3 : return_last[2];
  assign push_count = energy_push ? 2'd1 : history_push ? return_count[2] : 2'd0;
  // a word that lands at the head of the empty fifo leaves in the same cycle
  assign head_bypass = fifo_count == 5'd0 && push_count != 2'd0 && push_entry == read_pointer;
  assign head_data = head_bypass ? push_data : entry_data[read_pointer];
  assign head_last = head_bypass ? push_last : entry_last[read_pointer];
  assign pop = (fifo_count != 5'd0 || head_bypass) && !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 5'd0;
    end
    else begin
      issue_pointer <= issue_pointer + 4'(history_step) + 4'(energy_push);
      read_pointer <= read_pointer + 4'(pop);
      fifo_count <= fifo_count + 5'(push_count) - 5'(pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    das_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && push_entry == 4'(entry)),
      .test_enable(test_mode),
      .gated_clk  (entry_clk[entry])
    );

    logic [63:0] data;
    logic        last;

    always_ff @(posedge entry_clk[entry]) begin
      data <= push_data;
      last <= push_last;
    end

    assign entry_data[entry] = data;
    assign entry_last[entry] = last;
  end

  // output skid
  // ro_ready goes straight to the hold of the output flops, because a ready
  // seen a cycle late could not stop a word already shown. The fifo sees only
  // the registered spare_valid.
  assign output_held = ro_valid && !ro_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (output_held) begin
      spare_valid <= spare_valid || pop;
    end
    else if (spare_valid) begin
      ro_valid <= 1'b1;
      ro_last <= spare_last;
      spare_valid <= 1'b0;
    end
    else begin
      ro_valid <= pop;
      ro_last <= pop && head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_held) begin
      if (pop) begin
        spare_data <= head_data;
        spare_last <= head_last;
      end
    end
    else if (spare_valid) begin
      ro_data <= spare_data;
    end
    else if (pop) begin
      ro_data <= head_data;
    end
  end

endmodule
