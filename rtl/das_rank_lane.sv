module das_rank_lane
  import das_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        valid,
  input  logic        sop,
  input  logic        discard,
  input  logic [5:0]  index,
  input  logic [15:0] activity,
  output logic        send_valid,
  output logic        send_ranked,
  output logic [5:0]  send_index,
  output logic [15:0] send_value,
  output logic        opened,
  output logic        closed,
  input  logic        credit
);

  localparam int ENTRIES = 16;
  localparam int COUNT_BITS = $clog2(RANK_CREDITS + 1);

  typedef struct packed {
    logic        valid;
    logic [5:0]  index;
    logic [15:0] activity;
  } entry_t;

  logic         open;
  logic         accept;
  logic         restart;
  logic         last;
  logic         handover;
  logic         fill_clk;
  logic         queue_clk;

  entry_t       fresh;
  entry_t       fill [ENTRIES];
  entry_t       held [ENTRIES];
  entry_t       insert [ENTRIES];
  entry_t       outgoing [ENTRIES];
  entry_t       queue [ENTRIES-1];
  entry_t       head;
  logic [ENTRIES-1:0] keep;

  logic                  credit_port;
  logic [COUNT_BITS-1:0] credits;
  logic                  go;

  // list open from the first position of a snapshot until index 63 or the
  // next snapshot start
  // The list is handed over with index 63 inserted, or without the position
  // that starts the next snapshot, which then begins an empty list. A list
  // still open when the intake is enabled again belongs to a snapshot cut
  // short, and is dropped without a handover so that it is never ranked under
  // the new snapshot count.
  assign accept = valid && (sop || open) && !discard;
  assign restart = valid && sop && open && !discard;
  assign last = accept && !sop && index == 6'd63;
  assign handover = last || restart;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      open <= 1'b0;
    end
    else if (accept && sop) begin
      open <= 1'b1;
    end
    else if (last) begin
      open <= 1'b0;
    end
  end

  // insertion
  // Indices arrive in rising order, so an equal activity already in the list
  // belongs to a lower position and stays ahead. At a restart the old entries
  // count as empty, so that the new position heads a new list.
  assign fresh = '{valid: 1'b1, index: index, activity: activity};

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      held[entry] = fill[entry];
      held[entry].valid = fill[entry].valid && !restart;
      keep[entry] = held[entry].valid && held[entry].activity >= activity;
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (keep[entry]) begin
        insert[entry] = held[entry];
      end
      else if (entry == 0 || keep[(entry + ENTRIES - 1) % ENTRIES]) begin
        insert[entry] = fresh;
      end
      else begin
        insert[entry] = held[(entry + ENTRIES - 1) % ENTRIES];
      end
    end
  end

  das_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (!rst_n || discard || accept),
    .test_enable(test_mode),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n || discard) begin
        fill[entry].valid <= 1'b0;
      end
      else begin
        fill[entry].valid <= !last && insert[entry].valid;
      end
      fill[entry].index <= insert[entry].index;
      fill[entry].activity <= insert[entry].activity;
    end
  end

  // credits from the merge, through a port register
  // The merge empties its window before every handover, so the count starts
  // again at the window's size there. The head leaves with the handover.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_port <= 1'b0;
    end
    else begin
      credit_port <= credit;
    end
  end

  assign go = credits != '0 || credit_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end
    else if (handover) begin
      credits <= COUNT_BITS'(RANK_CREDITS - 1);
    end
    else begin
      credits <= credits + COUNT_BITS'(credit_port) - COUNT_BITS'(go);
    end
  end

  // handed-over list, sent head first
  // An emptied list goes on sending empty entries while it has credits. The
  // merge takes sixteen entries in all and drops the rest.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      outgoing[entry] = last ? insert[entry] : fill[entry];
    end
  end

  das_clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (!rst_n || handover || go),
    .test_enable(test_mode),
    .gated_clk  (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int entry = 0; entry < ENTRIES - 1; entry++) begin
      if (!rst_n) begin
        queue[entry].valid <= 1'b0;
      end
      else if (handover) begin
        queue[entry] <= outgoing[entry + 1];
      end
      else if (entry < ENTRIES - 2) begin
        queue[entry] <= queue[entry + 1];
      end
      else begin
        queue[entry].valid <= 1'b0;
      end
    end
  end

  assign head = handover ? outgoing[0] : queue[0];

  // send port registers, an empty entry all zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_ranked <= 1'b0;
      opened <= 1'b0;
      closed <= 1'b0;
    end
    else begin
      send_valid <= handover || go;
      send_ranked <= (handover || go) && head.valid;
      opened <= accept && sop;
      closed <= handover;
    end
  end

  always_ff @(posedge queue_clk) begin
    send_index <= head.valid ? head.index : 6'd0;
    send_value <= head.valid ? head.activity : 16'd0;
  end

endmodule
