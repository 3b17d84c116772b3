module das_readout_lane #(
  parameter int DOWN = 0,
  parameter int UP = 0,
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         ro_cmd_valid,
  output logic         ro_cmd_energy,
  output logic [5:0]   ro_cmd_slot,
  input  logic         ro_valid,
  output logic         ro_ready,
  input  logic [63:0]  ro_data,
  input  logic         ro_last,
  input  logic         en_pending,
  input  logic         en_drop,
  input  logic         command_valid,
  input  logic         command_energy,
  input  logic [5:0]   command_slot,
  output logic         accepting,
  input  logic         pop,
  output logic         beat_ready,
  output logic [255:0] beat,
  output logic         energy_waiting,
  output logic         energy_dropped
);

  localparam int QUEUE = 4;
  localparam int FLIGHT = DOWN + UP;
  localparam int STATUS_UP = UP > 0 ? UP : 1;
  localparam int HOLD = DOWN + STATUS_UP + 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // commands and ready toward the partition, DOWN stages after the first
  logic              issue_valid [DOWN+1];
  logic              issue_energy [DOWN+1];
  logic [5:0]        issue_slot [DOWN+1];
  logic              issue_ready [DOWN+1];
  logic              ready_next;

  // words toward the merge, UP stages from the pins
  logic              word_valid [UP+1];
  logic [63:0]       word_data [UP+1];
  logic              word_last [UP+1];
  logic              arrive;
  logic [63:0]       arrive_data;
  logic              finished;

  // energy status, always through a register at the pins
  logic              status_pending [STATUS_UP+1];
  logic              status_drop [STATUS_UP+1];

  logic              popped;
  logic              pop_seen;
  logic [COUNT_BITS-1:0] available;

  logic [FLIGHT:0]   flight;
  logic [COUNT_BITS:0] held_after;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] write_position;
  logic [63:0]       words [DEPTH];
  logic [2:0]        outstanding;
  logic [2:0]        outstanding_next;
  logic [3:0]        hold_count;

  // The merge's pop takes effect a cycle later, from a register beside the
  // buffer, and the head does not count as ready in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end
    else begin
      popped <= pop;
    end
  end

  // ready while one more word fits after those in flight
  assign held_after = (COUNT_BITS + 1)'(count) - (COUNT_BITS + 1)'(popped ? 4 : 0) + (COUNT_BITS + 1)'(arrive)
                      + (COUNT_BITS + 1)'($countones(flight));
  assign ready_next = held_after < (COUNT_BITS + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid[0] <= 1'b0;
      issue_ready[0] <= 1'b0;
    end
    else begin
      issue_valid[0] <= command_valid;
      issue_ready[0] <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    issue_energy[0] <= command_energy;
    issue_slot[0] <= command_slot;
  end

  for (genvar stage = 1; stage <= DOWN; stage++) begin : g_down
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid[stage] <= 1'b0;
        issue_ready[stage] <= 1'b0;
      end
      else begin
        issue_valid[stage] <= issue_valid[stage-1];
        issue_ready[stage] <= issue_ready[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      issue_energy[stage] <= issue_energy[stage-1];
      issue_slot[stage] <= issue_slot[stage-1];
    end
  end

  assign ro_cmd_valid = issue_valid[DOWN];
  assign ro_cmd_energy = issue_energy[DOWN];
  assign ro_cmd_slot = issue_slot[DOWN];
  assign ro_ready = issue_ready[DOWN];

  // A word moves when ro_valid and ro_ready are both high. The ready seen at
  // the pins is this lane's own register, so the first register knows it.
  assign word_valid[0] = ro_valid && issue_ready[DOWN];
  assign word_data[0] = ro_data;
  assign word_last[0] = ro_last;

  for (genvar stage = 1; stage <= UP; stage++) begin : g_up
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid[stage] <= 1'b0;
      end
      else begin
        word_valid[stage] <= word_valid[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      word_data[stage] <= word_data[stage-1];
      word_last[stage] <= word_last[stage-1];
    end
  end

  assign arrive = word_valid[UP];
  assign arrive_data = word_data[UP];

  assign status_pending[0] = en_pending;
  assign status_drop[0] = en_drop;

  for (genvar stage = 1; stage <= STATUS_UP; stage++) begin : g_status
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        status_pending[stage] <= 1'b0;
        status_drop[stage] <= 1'b0;
      end
      else begin
        status_pending[stage] <= status_pending[stage-1];
        status_drop[stage] <= status_drop[stage-1];
      end
    end
  end

  // readies still on their way, beside the one whose word arrives now
  // Bit 0 stays low, so that a lane without registers on the way counts none.
  assign flight[0] = 1'b0;

  for (genvar stage = 1; stage <= FLIGHT; stage++) begin : g_flight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight[stage] <= 1'b0;
      end
      else begin
        flight[stage] <= stage == 1 ? ready_next : flight[stage-1];
      end
    end
  end

  // word buffer, the head beat in words 0 to 3
  assign write_position = count - COUNT_BITS'(popped ? 4 : 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end
    else begin
      count <= write_position + COUNT_BITS'(arrive);
    end
  end

  // A buffer of whole beats is a ring, so its words never move and each has
  // its own write gate. Any other depth shifts by a beat at each pop.
  if (DEPTH % 4 == 0) begin : g_ring
    localparam int BEATS = DEPTH / 4;
    localparam int SLOT_BITS = $clog2(DEPTH);

    logic [SLOT_BITS-1:0] write_slot;
    logic [SLOT_BITS-1:0] head_slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= '0;
        head_slot <= '0;
      end
      else begin
        if (arrive) begin
          write_slot <= SLOT_BITS'((int'(write_slot) + 1) % DEPTH);
        end
        if (popped) begin
          head_slot <= SLOT_BITS'((int'(head_slot) + 4) % DEPTH);
        end
      end
    end

    for (genvar word = 0; word < DEPTH; word++) begin : g_word
      logic word_clk;

      das_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (arrive && write_slot == SLOT_BITS'(word)),
        .test_enable(test_mode),
        .gated_clk  (word_clk)
      );

      logic [63:0] stored;

      always_ff @(posedge word_clk) begin
        stored <= arrive_data;
      end

      assign words[word] = stored;
    end

    always_comb begin
      beat = {words[3], words[2], words[1], words[0]};
      for (int half = 1; half < BEATS; half++) begin
        if (head_slot == SLOT_BITS'(4 * half)) begin
          beat = {words[4*half+3], words[4*half+2], words[4*half+1], words[4*half]};
        end
      end
    end
  end
  else begin : g_shift
    logic store_clk;

    das_clock_gate u_store_gate (
      .clk        (clk),
      .enable     (popped || arrive),
      .test_enable(test_mode),
      .gated_clk  (store_clk)
    );

    for (genvar word = 0; word < DEPTH; word++) begin : g_word
      logic [63:0] stored;

      always_ff @(posedge store_clk) begin
        if (arrive && write_position == COUNT_BITS'(word)) begin
          stored <= arrive_data;
        end
        else if (popped) begin
          stored <= words[(word + 4) % DEPTH];
        end
      end

      assign words[word] = stored;
    end

    assign beat = {words[3], words[2], words[1], words[0]};
  end

  // The merge keeps its own count of the words here, less a beat just
  // popped, so that its choice of the next beat starts from registers on its
  // side of the channel rather than from the buffer's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_seen <= 1'b0;
      available <= '0;
    end
    else begin
      pop_seen <= pop;
      available <= available - COUNT_BITS'(pop ? 4 : 0) + COUNT_BITS'(arrive);
    end
  end

  assign beat_ready = available >= COUNT_BITS'(4) && !pop_seen;

  // commands outstanding until a cycle after their last word arrives
  assign outstanding_next = outstanding + 3'(command_valid) - 3'(finished);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
      outstanding <= 3'd0;
      accepting <= 1'b1;
    end
    else begin
      finished <= arrive && word_last[UP];
      outstanding <= outstanding_next;
      accepting <= outstanding_next < 3'(QUEUE);
    end
  end

  // the partition's pending flag is stale for a round trip after a command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 4'd0;
    end
    else if (command_valid && command_energy) begin
      hold_count <= 4'(HOLD);
    end
    else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign energy_waiting = status_pending[STATUS_UP] && hold_count == 4'd0;
  assign energy_dropped = status_drop[STATUS_UP];

endmodule
