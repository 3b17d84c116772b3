module das_rank_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        act_valid,
  input  logic        act_sop,
  input  logic [5:0]  act_index,
  input  logic [15:0] act_value,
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
  logic               new_valid;
  logic               new_sop;
  logic [5:0]         new_index;
  logic [15:0]        new_activity;

  logic               open;
  logic               accept;
  logic               close_at_start;
  logic               close_at_last;
  logic               merge_load;
  logic               fill_clk;
  logic               merge_clk;

  logic [ENTRIES-1:0] fill_valid;
  logic [5:0]         fill_index [ENTRIES];
  logic [15:0]        fill_activity [ENTRIES];
  logic [ENTRIES-1:0] keep;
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

  // stage toward the lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_sop <= 1'b0;
    end
    else begin
      new_valid <= port_valid;
      new_sop <= port_sop;
    end
  end

  always_ff @(posedge clk) begin
    new_index <= port_index;
    new_activity <= port_value;
  end

  // list open from act_sop until index 63 or the next act_sop
  assign accept = new_valid && (new_sop || open);
  assign close_at_start = new_valid && new_sop && open;
  assign close_at_last = accept && !new_sop && new_index == 6'd63;
  assign merge_load = close_at_start || close_at_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      opened <= 1'b0;
      closed <= 1'b0;
    end
    else begin
      if (accept && new_sop) begin
        open <= 1'b1;
      end
      else if (close_at_last) begin
        open <= 1'b0;
      end
      opened <= accept && new_sop;
      closed <= merge_load;
    end
  end

  // Indices arrive in rising order, so an equal activity already in the list
  // belongs to a lower position and stays ahead of the new entry.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_insert
    assign keep[entry] = fill_valid[entry] && !close_at_start && fill_activity[entry] >= new_activity;

    if (entry == 0) begin : g_first
      assign insert_valid[entry] = 1'b1;
      assign insert_index[entry] = keep[entry] ? fill_index[entry] : new_index;
      assign insert_activity[entry] = keep[entry] ? fill_activity[entry] : new_activity;
    end
    else begin : g_other
      assign insert_valid[entry] = fill_valid[entry-1] && !close_at_start;
      assign insert_index[entry] = keep[entry] ? fill_index[entry] : keep[entry-1] ? new_index : fill_index[entry-1];
      assign insert_activity[entry] = keep[entry] ? fill_activity[entry] : keep[entry-1] ? new_activity : fill_activity[entry-1];
    end
  end

  // fill list
  always_ff @(posedge clk) begin
    if (!rst_n || close_at_last) begin
      fill_valid <= '0;
    end
    else if (accept) begin
      fill_valid <= insert_valid;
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

  // merge list, loaded at close and shifted by each pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
    end
    else if (close_at_start) begin
      merge_valid <= fill_valid;
    end
    else if (close_at_last) begin
      merge_valid <= insert_valid;
    end
    else if (pop) begin
      merge_valid <= {1'b0, merge_valid[ENTRIES-1:1]};
    end
  end

  das_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (merge_load || pop),
    .test_enable(test_mode),
    .gated_clk  (merge_clk)
  );

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_merge
    if (entry < ENTRIES - 1) begin : g_shift
      always_ff @(posedge merge_clk) begin
        if (close_at_start) begin
          merge_index[entry] <= fill_index[entry];
          merge_activity[entry] <= fill_activity[entry];
        end
        else if (close_at_last) begin
          merge_index[entry] <= insert_index[entry];
          merge_activity[entry] <= insert_activity[entry];
        end
        else begin
          merge_index[entry] <= merge_index[entry+1];
          merge_activity[entry] <= merge_activity[entry+1];
        end
      end
    end
    else begin : g_last
      always_ff @(posedge merge_clk) begin
        if (close_at_start) begin
          merge_index[entry] <= fill_index[entry];
          merge_activity[entry] <= fill_activity[entry];
        end
        else begin
          merge_index[entry] <= insert_index[entry];
          merge_activity[entry] <= insert_activity[entry];
        end
      end
    end
  end

  assign head_valid = merge_valid[0];
  assign head_index = merge_index[0];
  assign head_activity = merge_activity[0];

endmodule
