module das_rank_merge
  import das_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable_rise,
  input  logic         list_opened,
  input  logic [5:0]   send_valid,
  input  logic [5:0]   send_first,
  input  logic [5:0]   send_ranked,
  input  logic [35:0]  send_index,
  input  logic [95:0]  send_value,
  output logic [5:0]   credit,
  output logic         merge_begin,
  output logic         merging,
  output logic [15:0]  merge_snapshot,
  output logic         result_write,
  output logic         result_last,
  output logic [3:0]   result_entry,
  output logic [27:0]  result
);

  localparam int LISTS = 6;
  localparam int ENTRIES = 16;

  // Registers each way in the channel between a list's partition and this
  // unit, which stands in the south channel under u_part2 and u_part3: one
  // for the 230 to 340 um from u_part0 and u_part5, none for the others.
  localparam int HOPS [LISTS] = '{1, 0, 0, 0, 0, 1};

  // A credit goes round in 5 cycles and 2 more for each hop: this unit's
  // credit register, the hops, the list's port register and send register,
  // the hops again and the arrival register. A window as large as the
  // longest round therefore allows a take every cycle from any list, and
  // every list starts with that many credits.
  localparam int WINDOW = RANK_CREDITS;
  localparam int COUNT_BITS = $clog2(WINDOW + 1);

  typedef struct packed {
    logic        ranked;
    logic [5:0]  index;
    logic [15:0] activity;
  } entry_t;

  logic [15:0]      snapshot_count;
  logic [15:0]      list_snapshot;
  logic [4:0]       merge_count;
  logic             take;

  logic [HOPS[0]:0] hop_opened;
  logic             opened_stage;
  logic             closed_stage;
  logic [LISTS-1:0] arrive_valid;
  entry_t           arrive_entry [LISTS];
  logic [LISTS-1:0] credit_next;
  logic [COUNT_BITS-1:0] window_count [LISTS];
  logic [LISTS-1:0] window_full;
  entry_t           window [LISTS][WINDOW];
  logic [LISTS-1:0] present;
  logic [LISTS-1:0] arrive_first;
  logic [LISTS-1:0] shift;
  logic [LISTS-1:0] taken;
  entry_t           head [LISTS];
  logic [8:0]       head_position [LISTS];
  logic [22:0]      key [LISTS];
  logic [LISTS-1:0] beats [LISTS];
  logic [LISTS-1:0] winner;
  entry_t           winner_head;
  logic [8:0]       winner_position;
  logic             rise_port;
  logic             reset_n;

  // reset registered on entry, beside this unit
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // control from the register file, registered beside this unit
  always_ff @(posedge clk) begin
    rise_port <= enable_rise;
  end

  // links to the lists
  // Each list's entries pass its hops and an arrival register, and each take
  // goes back as a credit through a register here and the same hops.
  for (genvar list = 0; list < LISTS; list++) begin : g_link
    localparam int STAGES = HOPS[list];

    logic [STAGES:0] hop_valid;
    logic [STAGES:0] hop_first;
    entry_t          hop_entry [STAGES+1];
    logic [STAGES:0] hop_credit;

    assign hop_valid[0] = send_valid[list];
    assign hop_first[0] = send_first[list];
    assign hop_entry[0] = '{ranked: send_ranked[list], index: send_index[6*list +: 6], activity: send_value[16*list +: 16]};
    assign hop_credit[STAGES] = credit_next[list];
    assign credit[list] = hop_credit[0];

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_hop
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          hop_valid[stage] <= 1'b0;
          hop_first[stage] <= 1'b0;
          hop_credit[stage-1] <= 1'b0;
        end
        else begin
          hop_valid[stage] <= hop_valid[stage-1];
          hop_first[stage] <= hop_first[stage-1];
          hop_credit[stage-1] <= hop_credit[stage];
        end
      end

      always_ff @(posedge clk) begin
        hop_entry[stage] <= hop_entry[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        arrive_valid[list] <= 1'b0;
        arrive_first[list] <= 1'b0;
        credit_next[list] <= 1'b0;
      end
      else begin
        arrive_valid[list] <= hop_valid[STAGES];
        arrive_first[list] <= hop_first[STAGES];
        credit_next[list] <= shift[list];
      end
    end

    always_ff @(posedge clk) begin
      arrive_entry[list] <= hop_entry[STAGES];
    end
  end

  // the opening of u_part0's list, beside its entries
  assign hop_opened[0] = list_opened;

  for (genvar stage = 1; stage <= HOPS[0]; stage++) begin : g_opened
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hop_opened[stage] <= 1'b0;
      end
      else begin
        hop_opened[stage] <= hop_opened[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      opened_stage <= 1'b0;
    end
    else begin
      opened_stage <= hop_opened[HOPS[0]];
    end
  end

  assign closed_stage = arrive_first[0];

  // snapshot count of the lists, as the partitions count S
  always_ff @(posedge clk) begin
    if (!reset_n || rise_port) begin
      snapshot_count <= 16'd0;
    end
    else if (opened_stage) begin
      snapshot_count <= snapshot_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (opened_stage) begin
      list_snapshot <= snapshot_count;
    end
    if (closed_stage) begin
      merge_snapshot <= list_snapshot;
    end
  end

  // u_part0's first entry is in its window a cycle after its arrival, and
  // every other list's is there by then
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_begin <= 1'b0;
    end
    else begin
      merge_begin <= closed_stage;
    end
  end

  // windows, the oldest entry of each at its head
  // After a round each list goes on sending, empty entries at the end, until
  // it has spent its credits, and its window keeps them. The head of a new
  // list empties the window, because the list starts its count again at the
  // handover. Every old entry came before that head, and the last credits
  // reached the list before the handover, since lists close at least 22
  // cycles apart. Closer than that, a list can send one entry more than its
  // window holds; the full window then drops it rather than wrap its count,
  // so that the round still ends.
  for (genvar list = 0; list < LISTS; list++) begin : g_window
    logic [COUNT_BITS-1:0] kept;

    assign present[list] = window_count[list] != '0;
    assign taken[list] = take && winner[list];
    assign shift[list] = taken[list] && !arrive_first[list];
    assign head[list] = window[list][0];
    assign kept = arrive_first[list] ? '0 : window_count[list];
    assign window_full[list] = kept == COUNT_BITS'(WINDOW) && arrive_valid[list] && !shift[list];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        window_count[list] <= '0;
      end
      else begin
        window_count[list] <= window_full[list] ? kept : kept + COUNT_BITS'(arrive_valid[list]) - COUNT_BITS'(shift[list]);
      end
    end

    for (genvar place = 0; place < WINDOW; place++) begin : g_place
      always_ff @(posedge clk) begin
        if (shift[list]) begin
          if (place < WINDOW - 1 && COUNT_BITS'(place + 1) < kept) begin
            window[list][place] <= window[list][(place + 1) % WINDOW];
          end
          else begin
            window[list][place] <= arrive_entry[list];
          end
        end
        else if (COUNT_BITS'(place) >= kept) begin
          window[list][place] <= arrive_entry[list];
        end
      end
    end
  end

  // six-way compare of the heads
  // Each key is {ranked, activity, ~index}. Two heads of equal key are two
  // empty entries or positions of one index, and the lower list wins, which
  // is the lower position. Exactly one head therefore beats all others.
  for (genvar list = 0; list < LISTS; list++) begin : g_key
    assign key[list] = {head[list].ranked, head[list].activity, ~head[list].index};
  end

  for (genvar list = 0; list < LISTS; list++) begin : g_pair
    for (genvar other = 0; other < LISTS; other++) begin : g_other
      if (other > list) begin : g_compare
        assign beats[list][other] = key[list] >= key[other];
      end
      else if (other < list) begin : g_reverse
        assign beats[list][other] = !beats[other][list];
      end
      else begin : g_self
        assign beats[list][other] = 1'b1;
      end
    end

    assign winner[list] = &beats[list];
  end

  // global position 6 x index + lane of every head, beside the compare, so
  // that the result leaves this unit straight from a register
  for (genvar list = 0; list < LISTS; list++) begin : g_position
    assign head_position[list] = {head[list].index, 2'b00} + {1'b0, head[list].index, 1'b0} + 9'(list);
  end

  always_comb begin
    winner_head = '0;
    winner_position = 9'd0;
    for (int list = 0; list < LISTS; list++) begin
      if (winner[list]) begin
        winner_head = winner_head | head[list];
        winner_position = winner_position | head_position[list];
      end
    end
  end

  // sixteen takes from the close
  assign take = (merging || merge_begin) && &present;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merging <= 1'b0;
      merge_count <= 5'd0;
    end
    else begin
      if (merge_begin) begin
        merging <= 1'b1;
        merge_count <= 5'(take);
      end
      else if (take) begin
        merge_count <= merge_count + 5'd1;
        if (merge_count == 5'(ENTRIES - 1)) begin
          merging <= 1'b0;
        end
      end
    end
  end

  // each result a stage after its take
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_write <= 1'b0;
      result_last <= 1'b0;
    end
    else begin
      result_write <= take;
      result_last <= take && merge_count[3:0] == 4'(ENTRIES - 1);
    end
  end

  always_ff @(posedge clk) begin
    result_entry <= merge_count[3:0];
    result <= winner_head.ranked ? {1'b1, winner_position, 2'b00, winner_head.activity} : 28'd0;
  end

endmodule
