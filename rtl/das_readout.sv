module das_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ro_cmd_valid,
  input  logic         ro_cmd_energy,
  input  logic [5:0]   ro_cmd_slot,
  input  logic         ro_flush,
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
  input  logic         hist_rd_valid,
  input  logic [63:0]  hist_rd_data
);

  // Reads get every second cycle at worst. Sixteen words then feed a consumer
  // of four words in six cycles that starts 26 cycles after the command.
  localparam int DEPTH = 16;
  localparam int WORDS = 32;

  typedef enum logic [1:0] {
    IDLE,
    HISTORY,
    ENERGY
  } state_t;

  logic        command_valid;
  logic        command_energy;
  logic [5:0]  command_slot;
  logic        flush;

  state_t      state;
  state_t      state_next;
  logic        command_start;
  logic [5:0]  history_slot;
  logic [5:0]  history_word;
  logic [5:0]  history_word_next;
  logic [4:0]  returned_count;
  logic [2:0]  in_flight;
  logic [2:0]  in_flight_next;
  logic [2:0]  discard;
  logic [4:0]  reserved;
  logic [4:0]  reserved_next;
  logic        history_push;

  logic         energy_pending;
  logic         energy_accept;
  logic         energy_release;
  logic         energy_push;
  logic [1:0]   energy_word;
  logic [63:0]  energy_data;
  logic         record_clk;
  logic [15:0]  energy_snap;
  logic [4:0]   energy_exponent;
  logic [5:0]   energy_index;
  logic [191:0] energy_bands;

  logic              push;
  logic [63:0]       push_data;
  logic              push_last;
  logic              pop;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [4:0]        fifo_count;
  logic [DEPTH-1:0]  entry_clk;
  logic [63:0]       entry_data [DEPTH];
  logic              entry_last [DEPTH];

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        output_held;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      flush <= 1'b0;
    end
    else begin
      command_valid <= ro_cmd_valid;
      flush <= ro_flush;
    end
  end

  always_ff @(posedge clk) begin
    command_energy <= ro_cmd_energy;
    command_slot <= ro_cmd_slot;
  end

  // A command in the cycle of a flush starts after the flush. Any other
  // command while one runs is ignored.
  assign command_start = command_valid && (state == IDLE || flush);

  // energy record
  assign energy_push = state == ENERGY && !flush && reserved < 5'(DEPTH);
  assign energy_release = energy_push && energy_word == 2'd3;
  assign energy_accept = en_rec_valid && (!energy_pending || energy_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_pending <= 1'b0;
      en_drop <= 1'b0;
    end
    else begin
      energy_pending <= energy_accept || (energy_pending && !energy_release);
      en_drop <= en_rec_valid && !energy_accept;
    end
  end

  assign en_pending = energy_pending;

  das_clock_gate u_record_gate (
    .clk        (clk),
    .enable     (energy_accept),
    .test_enable(test_mode),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk) begin
    energy_snap <= en_rec_snap;
    energy_exponent <= en_rec_exp;
    energy_index <= en_rec_index;
    energy_bands <= en_rec_energy;
  end

  always_comb begin
    case (energy_word)
      2'd0: energy_data = {energy_snap, 27'd0, energy_exponent, 10'd0, energy_index};
      2'd1: energy_data = energy_bands[63:0];
      2'd2: energy_data = energy_bands[127:64];
      default: energy_data = energy_bands[191:128];
    endcase
  end

  // history reads
  assign history_push = hist_rd_valid && discard == 3'd0 && !flush;
  assign in_flight_next = in_flight + 3'(hist_rd_grant) - 3'(hist_rd_valid);
  assign reserved_next = flush ? 5'd0 : reserved + 5'(hist_rd_grant) + 5'(energy_push) - 5'(pop);

  always_comb begin
    state_next = state;
    history_word_next = history_word + 6'(hist_rd_grant);
    if (command_start) begin
      history_word_next = 6'd0;
      if (command_energy) begin
        state_next = energy_pending ? ENERGY : IDLE;
      end
      else begin
        state_next = HISTORY;
      end
    end
    else if (flush) begin
      state_next = IDLE;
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
      in_flight <= 3'd0;
      discard <= 3'd0;
      reserved <= 5'd0;
    end
    else begin
      state <= state_next;
      hist_rd_req <= state_next == HISTORY && history_word_next < 6'(WORDS) && reserved_next < 5'(DEPTH);
      in_flight <= in_flight_next;
      // reads still in flight at a flush are dropped on return
      if (flush) begin
        discard <= in_flight_next;
      end
      else if (hist_rd_valid && discard != 3'd0) begin
        discard <= discard - 3'd1;
      end
      reserved <= reserved_next;
    end
  end

  always_ff @(posedge clk) begin
    history_word <= history_word_next;
    if (command_start) begin
      history_slot <= command_slot;
      returned_count <= 5'd0;
      energy_word <= 2'd0;
    end
    else begin
      if (history_push) begin
        returned_count <= returned_count + 5'd1;
      end
      if (energy_push) begin
        energy_word <= energy_word + 2'd1;
      end
    end
  end

  assign hist_rd_bank = history_slot[2:0];
  assign hist_rd_addr = {history_slot[5:3], history_word[4:0]};

  // word fifo
  assign push = history_push || energy_push;
  assign push_data = energy_push ? energy_data : hist_rd_data;
  assign push_last = energy_push ? energy_word == 2'd3 : returned_count == 5'(WORDS - 1);
  assign pop = fifo_count != 5'd0 && !spare_valid && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      fifo_count <= 5'd0;
    end
    else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      fifo_count <= fifo_count + 5'(push) - 5'(pop);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    das_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == 4'(entry)),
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
    if (!rst_n || flush) begin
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
      ro_last <= pop && entry_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (output_held) begin
      if (pop) begin
        spare_data <= entry_data[read_pointer];
        spare_last <= entry_last[read_pointer];
      end
    end
    else if (spare_valid) begin
      ro_data <= spare_data;
    end
    else if (pop) begin
      ro_data <= entry_data[read_pointer];
    end
  end

endmodule
