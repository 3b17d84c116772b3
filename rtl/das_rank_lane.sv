module das_rank_lane #(
  parameter int LIST = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  act_valid,
  input  logic [2:0]  act_sop,
  input  logic [17:0] act_index,
  input  logic [47:0] act_value,
  output logic        opened,
  output logic        closed,
  input  logic        credit,
  output logic        send_valid,
  output logic [25:0] send_entry
);

  // Each list takes the three partitions 3 LIST to 3 LIST + 2, which run in
  // step, so their positions of one cycle are inserted together.
  localparam int SIDES = 3;
  localparam int ENTRIES = 16;
  localparam int WINDOW = 5;

  typedef struct packed {
    logic        valid;
    logic [1:0]  side;
    logic [5:0]  index;
    logic [15:0] activity;
  } entry_t;

  logic         port_valid [SIDES];
  logic         port_sop [SIDES];
  logic [5:0]   port_index [SIDES];
  logic [15:0]  port_value [SIDES];
  entry_t       port_entry [SIDES];
  logic [18:0]  port_key [SIDES];
  logic [1:0]   port_rank [SIDES];

  logic         ahead_valid;
  logic         ahead_sop;
  entry_t       ahead [SIDES];
  logic         new_valid;
  logic         new_sop;
  entry_t       fresh [SIDES];

  logic         open;
  logic         open_next;
  logic         accept;
  logic         last_next;
  logic         handover;
  logic         handover_next;
  logic         fill_clk;
  logic         merge_clk;

  entry_t       fill [ENTRIES];
  entry_t       held [ENTRIES];
  entry_t       insert [ENTRIES];
  logic [ENTRIES-1:0]         keep [SIDES];
  logic [ENTRIES-1:0]         keep_next [SIDES];
  logic [ENTRIES+SIDES-1:0]   stay [SIDES];
  logic [SIDES:0]             source_held [ENTRIES];
  logic [SIDES-1:0]           source_fresh [ENTRIES];
  logic [ENTRIES-1:0]         held_above [SIDES];
  logic [SIDES-1:0]           fresh_above [SIDES];
  entry_t                     sorted [SIDES];
  logic [1:0]                 sorted_from [SIDES];
  logic [1:0]                 ahead_from [SIDES];
  logic [SIDES-1:0]           ahead_above [SIDES];

  entry_t       merge [ENTRIES];
  logic         sending;
  logic [2:0]   credits;
  logic [8:0]   send_position;
  logic         reset_n;
  logic [SIDES-1:0] port_reset_n;
  logic         fill_reset_n;
  logic         merge_reset_n;

  // reset registered on entry, a copy for each group of the list, which
  // spans three partitions
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    port_reset_n <= {SIDES{rst_n}};
    fill_reset_n <= rst_n;
    merge_reset_n <= rst_n;
  end

  // port registers beside each partition
  for (genvar side = 0; side < SIDES; side++) begin : g_port
    always_ff @(posedge clk) begin
      if (!port_reset_n[side]) begin
        port_valid[side] <= 1'b0;
        port_sop[side] <= 1'b0;
      end
      else begin
        port_valid[side] <= act_valid[side];
        port_sop[side] <= act_sop[side];
      end
    end

    always_ff @(posedge clk) begin
      port_index[side] <= act_index[6*side +: 6];
      port_value[side] <= act_value[16*side +: 16];
    end

    assign port_entry[side] = '{valid: port_valid[side], side: 2'(side), index: port_index[side], activity: port_value[side]};
  end

  // the three in order of {valid, activity, lower partition first}
  for (genvar side = 0; side < SIDES; side++) begin : g_key
    assign port_key[side] = {port_valid[side], port_valid[side] ? port_value[side] : 16'd0, 2'(SIDES - 1 - side)};
  end

  always_comb begin
    for (int side = 0; side < SIDES; side++) begin
      port_rank[side] = 2'd0;
      for (int other = 0; other < SIDES; other++) begin
        if (port_key[other] > port_key[side]) begin
          port_rank[side] = port_rank[side] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahead_valid <= 1'b0;
      ahead_sop <= 1'b0;
      new_valid <= 1'b0;
      new_sop <= 1'b0;
    end
    else begin
      ahead_valid <= port_valid[0];
      ahead_sop <= port_sop[0];
      new_valid <= ahead_valid;
      new_sop <= ahead_sop;
    end
  end

  always_comb begin
    for (int rank = 0; rank < SIDES; rank++) begin
      sorted[rank] = port_entry[0];
      sorted_from[rank] = 2'd0;
      for (int side = 0; side < SIDES; side++) begin
        if (port_rank[side] == 2'(rank)) begin
          sorted[rank] = port_entry[side];
          sorted_from[rank] = 2'(side);
        end
      end
    end
  end

  // The entries in ahead are compared here with the ones about to follow
  // them, in port order, and the result is put in their order a cycle later,
  // so that these compares are done when the entries meet in the list.
  always_ff @(posedge clk) begin
    ahead <= sorted;
    ahead_from <= sorted_from;
    fresh <= ahead;
    for (int side = 0; side < SIDES; side++) begin
      for (int port = 0; port < SIDES; port++) begin
        ahead_above[side][port] <= ahead[side].valid && ahead[side].activity >= port_value[port];
      end
    end
  end

  always_comb begin
    for (int next = 0; next < SIDES; next++) begin
      for (int side = 0; side < SIDES; side++) begin
        fresh_above[next][side] = ahead_above[side][ahead_from[next]];
      end
    end
  end

  // list open from act_sop until index 63 or the next act_sop
  // The list goes to the merge with index 63 inserted, or without the entries
  // of the next act_sop, which then start an empty list.
  assign accept = new_valid && (new_sop || open);
  assign handover = last_next || (new_valid && new_sop && open);

  always_comb begin
    open_next = open;
    if (accept && new_sop) begin
      open_next = 1'b1;
    end
    else if (accept && fresh[0].index == 6'd63) begin
      open_next = 1'b0;
    end
  end

  assign last_next = accept && !new_sop && fresh[0].index == 6'd63;
  assign handover_next = last_next || (ahead_valid && ahead_sop && open_next);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open <= 1'b0;
      opened <= 1'b0;
      closed <= 1'b0;
    end
    else begin
      open <= open_next;
      opened <= accept && new_sop;
      closed <= handover;
    end
  end

  // insertion
  // keep[k][i] says that entry i stays ahead of the k-th new entry. Indices
  // arrive in rising order, so an equal activity already in the list belongs
  // to a lower position and stays ahead. At the next act_sop the old entries
  // count as empty, so that the new ones start a new list. Entry i then takes,
  // in this order: old entry i, new entry 0, old entry i-1, new entry 1 and so
  // on, the first whose keep bits allow it.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      held[entry] = fill[entry];
      held[entry].valid = fill[entry].valid && !(new_sop && open);
    end
  end

  for (genvar side = 0; side < SIDES; side++) begin : g_stay
    assign stay[side] = {keep[side] | {ENTRIES{!fresh[side].valid}}, SIDES'((1 << SIDES) - 1)};
  end

  // The source of each entry is decoded from the keep bits alone, one-hot,
  // so that the compares of the next entries pass only an and-or.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic taken;
      taken = 1'b0;
      for (int side = 0; side < SIDES; side++) begin
        source_held[entry][side] = !taken && stay[side][entry+SIDES-side];
        taken = taken || stay[side][entry+SIDES-side];
        source_fresh[entry][side] = !taken && stay[side][entry+SIDES-side-1];
        taken = taken || stay[side][entry+SIDES-side-1];
      end
      source_held[entry][SIDES] = !taken;
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      insert[entry] = '0;
      for (int side = 0; side <= SIDES; side++) begin
        if (source_held[entry][side]) begin
          insert[entry] = insert[entry] | held[(entry + ENTRIES - side) % ENTRIES];
        end
      end
      for (int side = 0; side < SIDES; side++) begin
        if (source_fresh[entry][side]) begin
          insert[entry] = insert[entry] | fresh[side];
        end
      end
    end
  end

  // keep bits of the next entries against the list as this cycle leaves it
  always_comb begin
    for (int next = 0; next < SIDES; next++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        held_above[next][entry] = held[entry].valid && held[entry].activity >= ahead[next].activity;
      end
    end
  end

  always_comb begin
    for (int next = 0; next < SIDES; next++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (handover_next) begin
          keep_next[next][entry] = 1'b0;
        end
        else if (!accept) begin
          keep_next[next][entry] = held_above[next][entry];
        end
        else begin
          keep_next[next][entry] = 1'b0;
          for (int side = 0; side <= SIDES; side++) begin
            keep_next[next][entry] = keep_next[next][entry] || (source_held[entry][side] && held_above[next][(entry + ENTRIES - side) % ENTRIES]);
          end
          for (int side = 0; side < SIDES; side++) begin
            keep_next[next][entry] = keep_next[next][entry] || (source_fresh[entry][side] && fresh_above[next][side]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < SIDES; side++) begin
      if (!reset_n) begin
        keep[side] <= '0;
      end
      else begin
        keep[side] <= keep_next[side];
      end
    end
  end

  // fill list
  das_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (!fill_reset_n || accept || handover),
    .test_enable(test_mode),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!fill_reset_n) begin
        fill[entry].valid <= 1'b0;
      end
      else begin
        fill[entry].valid <= accept && !last_next && insert[entry].valid;
      end
      fill[entry].side <= insert[entry].side;
      fill[entry].index <= insert[entry].index;
      fill[entry].activity <= insert[entry].activity;
    end
  end

  // merge list, loaded at the handover and sent head first
  // The merge's window of five places is empty at the handover, and each
  // credit back frees one more place. An empty list sends empty entries.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sending <= 1'b0;
      credits <= 3'd0;
    end
    else begin
      sending <= handover || sending;
      if (handover) begin
        credits <= 3'(WINDOW);
      end
      else begin
        credits <= credits + 3'(credit) - 3'(send_valid);
      end
    end
  end

  assign send_valid = sending && !handover && credits != 3'd0;

  das_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (!merge_reset_n || handover || sending),
    .test_enable(test_mode),
    .gated_clk  (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!merge_reset_n) begin
        merge[entry].valid <= 1'b0;
      end
      else if (last_next) begin
        merge[entry] <= insert[entry];
      end
      else if (handover) begin
        merge[entry] <= fill[entry];
      end
      else if (send_valid) begin
        merge[entry] <= entry < ENTRIES - 1 ? merge[(entry + 1) % ENTRIES] : '0;
      end
    end
  end

  assign send_position = 9'(merge[0].index) * 9'd6 + 9'(3 * LIST) + 9'(merge[0].side);
  assign send_entry = merge[0].valid ? {1'b1, send_position, merge[0].activity} : 26'd0;

endmodule
