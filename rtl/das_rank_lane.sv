module das_rank_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        act_valid,
  input  logic        act_sop,
  input  logic [5:0]  act_index,
  input  logic [15:0] act_value,
  input  logic        merging,
  input  logic        pop,
  output logic        opened,
  output logic        closed,
  output logic        head_valid,
  output logic [5:0]  head_index,
  output logic [15:0] head_activity
);

  localparam int ENTRIES = 16;

  logic               port_valid;
  logic               port_sop;
  logic [5:0]         port_index;
  logic [15:0]        port_value;
  logic               ahead_valid;
  logic               ahead_sop;
  logic [5:0]         ahead_index;
  logic [15:0]        ahead_activity;
  logic               new_valid;
  logic               new_sop;
  logic [5:0]         new_index;
  logic [15:0]        new_activity;

  logic               open;
  logic               open_next;
  logic               accept;
  logic               last_inserted;
  logic               last_next;
  logic               handover;
  logic               handover_next;
  logic               fill_clk;
  logic               merge_clk;

  logic [ENTRIES-1:0] fill_valid;
  logic [5:0]         fill_index [ENTRIES];
  logic [15:0]        fill_activity [ENTRIES];
  logic [ENTRIES-1:0] keep;
  logic [ENTRIES-1:0] keep_next;
  logic [ENTRIES-1:0] ahead_below;
  logic               ahead_below_new;
  logic [ENTRIES-1:0] insert_valid;
  logic [5:0]         insert_index [ENTRIES];
  logic [15:0]        insert_activity [ENTRIES];

  logic [ENTRIES-1:0] merge_valid;
  logic [5:0]         merge_index [ENTRIES];
  logic [15:0]        merge_activity [ENTRIES];

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sop <= 1'b0;
    end
    else begin
      port_valid <= act_valid;
      port_sop <= act_sop;
    end
  end

  always_ff @(posedge clk) begin
    port_index <= act_index;
    port_value <= act_value;
  end

  // two stages beside the lists, the first compared a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_sop <= 1'b0;
      new_valid <= 1'b0;
      new_sop <= 1'b0;
    end
    else begin
      ahead_valid <= port_valid;
      ahead_sop <= port_sop;
      new_valid <= ahead_valid;
      new_sop <= ahead_sop;
    end
  end

  always_ff @(posedge clk) begin
    ahead_index <= port_index;
    ahead_activity <= port_value;
    new_index <= ahead_index;
    new_activity <= ahead_activity;
  end

  // list open from act_sop until index 63 or the next act_sop
  // The list goes to the merge in the cycle after index 63, or in the cycle
  // of the next act_sop, and an entry in that cycle starts an empty list.
  assign accept = new_valid && (new_sop || open);
  assign handover = last_inserted || (new_valid && new_sop && open);

  always_comb begin
    open_next = open;
    if (accept && new_sop) begin
      open_next = 1'b1;
    end
    else if (accept && new_index == 6'd63) begin
      open_next = 1'b0;
    end
  end

  assign last_next = accept && !new_sop && new_index == 6'd63;
  assign handover_next = last_next || (ahead_valid && ahead_sop && open_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      last_inserted <= 1'b0;
      opened <= 1'b0;
      closed <= 1'b0;
    end
    else begin
      open <= open_next;
      last_inserted <= last_next;
      opened <= accept && new_sop;
      closed <= handover;
    end
  end

  // insertion
  // keep[i] says that entry i stays ahead of the new entry. Indices arrive in
  // rising order, so an equal activity already in the list belongs to a lower
  // position and stays ahead.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_insert
    if (entry == 0) begin : g_first
      assign insert_valid[entry] = 1'b1;
      assign insert_index[entry] = keep[entry] ? fill_index[entry] : new_index;
      assign insert_activity[entry] = keep[entry] ? fill_activity[entry] : new_activity;
    end
    else begin : g_other
      assign insert_valid[entry] = fill_valid[entry-1] && !handover;
      assign insert_index[entry] = keep[entry] ? fill_index[entry] : keep[entry-1] ? new_index : fill_index[entry-1];
      assign insert_activity[entry] = keep[entry] ? fill_activity[entry] : keep[entry-1] ? new_activity : fill_activity[entry-1];
    end
  end

  // keep bits of the next entry against the list as this cycle leaves it
  assign ahead_below_new = new_activity >= ahead_activity;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ahead
    logic after_insert;

    assign ahead_below[entry] = fill_valid[entry] && fill_activity[entry] >= ahead_activity;

    if (entry == 0) begin : g_first
      assign after_insert = keep[entry] ? ahead_below[entry] : ahead_below_new;
    end
    else begin : g_other
      assign after_insert = keep[entry] ? ahead_below[entry] : keep[entry-1] ? ahead_below_new : ahead_below[entry-1];
    end

    always_comb begin
      if (handover_next) begin
        keep_next[entry] = 1'b0;
      end
      else if (handover) begin
        keep_next[entry] = entry == 0 && accept && ahead_below_new;
      end
      else if (accept) begin
        keep_next[entry] = after_insert;
      end
      else begin
        keep_next[entry] = ahead_below[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep <= '0;
    end
    else begin
      keep <= keep_next;
    end
  end

  // fill list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end
    else if (accept) begin
      fill_valid <= insert_valid;
    end
    else if (handover) begin
      fill_valid <= '0;
    end
  end

  das_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_mode),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_index <= insert_index;
    fill_activity <= insert_activity;
  end

  // merge list, loaded at the handover and shifted by each pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
    end
    else if (handover) begin
      merge_valid <= fill_valid;
    end
    else if (pop) begin
      merge_valid <= {1'b0, merge_valid[ENTRIES-1:1]};
    end
  end

  // the gate opens for the whole merge, so that the late pop only steers data
  das_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (handover || merging),
    .test_enable(test_mode),
    .gated_clk  (merge_clk)
  );

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_merge
    if (entry < ENTRIES - 1) begin : g_shift
      always_ff @(posedge merge_clk) begin
        if (handover) begin
          merge_index[entry] <= fill_index[entry];
          merge_activity[entry] <= fill_activity[entry];
        end
        else if (pop) begin
          merge_index[entry] <= merge_index[entry+1];
          merge_activity[entry] <= merge_activity[entry+1];
        end
      end
    end
    else begin : g_last
      always_ff @(posedge merge_clk) begin
        merge_index[entry] <= fill_index[entry];
        merge_activity[entry] <= fill_activity[entry];
      end
    end
  end

  assign head_valid = merge_valid[0];
  assign head_index = merge_index[0];
  assign head_activity = merge_activity[0];

endmodule
