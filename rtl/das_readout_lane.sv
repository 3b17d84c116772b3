module das_readout_lane #(
  parameter int LANE = 0,
  parameter int DOWN = 0,
  parameter int UP = 1,
  parameter int DEPTH = 8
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
  input  logic         take,
  input  logic         take_energy,
  output logic [255:0] fill,
  output logic         arrived,
  output logic         finished,
  output logic         energy_pending,
  output logic         energy_dropped
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // commands from the merge control, DOWN stages after the first
  logic                  issue_valid [DOWN+1];
  logic                  issue_energy [DOWN+1];
  logic [5:0]            issue_slot [DOWN+1];

  // status toward the merge control, UP stages
  logic                  status_arrive [UP+1];
  logic                  status_last [UP+1];
  logic                  status_pending [UP+1];
  logic                  status_drop [UP+1];

  logic                  arrive;
  logic                  ready_next;
  logic [COUNT_BITS:0]   held_after;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] write_position;
  logic [63:0]           words [DEPTH];
  logic [255:0]          beat;
  logic [8:0]            position;
  logic [63:0]           energy_header;
  logic                  reset_n;

  // reset registered on entry, beside the partition
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid[0] <= 1'b0;
    end
    else begin
      issue_valid[0] <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_energy[0] <= command_energy;
    issue_slot[0] <= command_slot;
  end

  for (genvar stage = 1; stage <= DOWN; stage++) begin : g_down
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        issue_valid[stage] <= 1'b0;
      end
      else begin
        issue_valid[stage] <= issue_valid[stage-1];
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

  // The buffer sits at the partition's pins, so ready is a register of its
  // own count: one more word may come while the count after this edge
  // leaves room for it.
  assign arrive = ro_valid && ro_ready;
  assign held_after = (COUNT_BITS + 1)'(count) - (COUNT_BITS + 1)'(take ? 4 : 0) + (COUNT_BITS + 1)'(arrive);
  assign ready_next = held_after < (COUNT_BITS + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ro_ready <= 1'b0;
    end
    else begin
      ro_ready <= ready_next;
    end
  end

  // word buffer, the head beat in words 0 to 3
  assign write_position = count - COUNT_BITS'(take ? 4 : 0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end
    else begin
      count <= write_position + COUNT_BITS'(arrive);
    end
  end

  // A buffer of whole beats is a ring, so its words never move and each has
  // its own write gate. Any other depth shifts by a beat at each take.
  if (DEPTH % 4 == 0) begin : g_ring
    localparam int BEATS = DEPTH / 4;
    localparam int SLOT_BITS = $clog2(DEPTH);

    logic [SLOT_BITS-1:0] write_slot;
    logic [SLOT_BITS-1:0] head_slot;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_slot <= '0;
        head_slot <= '0;
      end
      else begin
        if (arrive) begin
          write_slot <= SLOT_BITS'((int'(write_slot) + 1) % DEPTH);
        end
        if (take) begin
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
        stored <= ro_data;
      end

      assign words[word] = stored;
    end

    always_comb begin
      beat = {words[3], words[2], words[1], words[0]};
      for (int part = 1; part < BEATS; part++) begin
        if (head_slot == SLOT_BITS'(4 * part)) begin
          beat = {words[4*part+3], words[4*part+2], words[4*part+1], words[4*part]};
        end
      end
    end
  end
  else begin : g_shift
    logic store_clk;

    das_clock_gate u_store_gate (
      .clk        (clk),
      .enable     (take || arrive),
      .test_enable(test_mode),
      .gated_clk  (store_clk)
    );

    for (genvar word = 0; word < DEPTH; word++) begin : g_word
      logic [63:0] stored;

      always_ff @(posedge store_clk) begin
        if (arrive && write_position == COUNT_BITS'(word)) begin
          stored <= ro_data;
        end
        else if (take) begin
          stored <= words[(word + 4) % DEPTH];
        end
      end

      assign words[word] = stored;
    end

    assign beat = {words[3], words[2], words[1], words[0]};
  end

  // an energy beat carries its header in place of word 0
  assign position = 9'(beat[5:0]) * 9'd6 + 9'(LANE);
  assign energy_header = {4'd2, 3'(LANE), 9'd1, beat[63:48], position, beat[20:16], 18'd0};
  assign fill = take_energy ? {beat[255:64], energy_header} : beat;

  // status toward the merge control
  assign status_arrive[0] = arrive;
  assign status_last[0] = arrive && ro_last;
  assign status_pending[0] = en_pending;
  assign status_drop[0] = en_drop;

  for (genvar stage = 1; stage <= UP; stage++) begin : g_up
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        status_arrive[stage] <= 1'b0;
        status_last[stage] <= 1'b0;
        status_pending[stage] <= 1'b0;
        status_drop[stage] <= 1'b0;
      end
      else begin
        status_arrive[stage] <= status_arrive[stage-1];
        status_last[stage] <= status_last[stage-1];
        status_pending[stage] <= status_pending[stage-1];
        status_drop[stage] <= status_drop[stage-1];
      end
    end
  end

  assign arrived = status_arrive[UP];
  assign finished = status_last[UP];
  assign energy_pending = status_pending[UP];
  assign energy_dropped = status_drop[UP];

endmodule
