module das_skid_buffer #(
  parameter int WIDTH = 257,
  parameter int DEPTH = 4,
  parameter int RESET_WIDTH = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             credit,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The sender holds a credit for each free entry and gets one back, a
  // register later, for each word that leaves, so no ready travels back.
  // The output register is one entry and a ring behind it holds the rest.
  // Only the output register and the ring's counts hear out_ready; every
  // word is written into the ring at its write slot, and the ring's slot is
  // simply reused when the word goes straight to the output.
  localparam logic [WIDTH-1:0] RESET_MASK = ~({WIDTH{1'b1}} >> RESET_WIDTH);
  localparam int RING = DEPTH - 1;
  localparam int SLOT_BITS = $clog2(RING);
  localparam int COUNT_BITS = $clog2(RING + 1);
  localparam int GROUP = 16;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic                  leave;
  logic                  load;
  logic                  ring_empty;
  logic                  take;
  logic                  bypass;
  logic [COUNT_BITS-1:0] ring_count;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [WIDTH-1:0]      ring [RING];
  logic                  output_clk;
  logic [RING-1:0]       head [GROUPS];
  logic [GROUPS-1:0]     head_held;
  logic [WIDTH-1:0]      head_data;

  assign leave = out_valid && out_ready;
  assign load = leave || !out_valid;
  assign ring_empty = ring_count == '0;
  assign take = load && !ring_empty;
  assign bypass = load && ring_empty && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credit <= 1'b0;
      ring_count <= '0;
      write_slot <= '0;
    end
    else begin
      if (load) begin
        out_valid <= !ring_empty || in_valid;
      end
      credit <= leave;
      ring_count <= ring_count + COUNT_BITS'(in_valid && !bypass) - COUNT_BITS'(take);
      if (in_valid && !bypass) begin
        write_slot <= write_slot == SLOT_BITS'(RING - 1) ? '0 : write_slot + 1'b1;
      end
    end
  end

  // The head's slot, one-hot, and whether the ring holds a word, in a copy
  // for each group of 16 bits, to keep the output multiplexer's selects
  // short.
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (!rst_n) begin
        head[group] <= RING'(1);
        head_held[group] <= 1'b0;
      end
      else begin
        if (take) begin
          head[group] <= {head[group][RING-2:0], head[group][RING-1]};
        end
        head_held[group] <= ring_count + COUNT_BITS'(in_valid && !bypass) - COUNT_BITS'(take) != '0;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      for (int slot = 0; slot < RING; slot++) begin
        if (head[bit_index / GROUP][slot]) begin
          head_data[bit_index] = head_data[bit_index] | ring[slot][bit_index];
        end
      end
      if (!head_held[bit_index / GROUP]) begin
        head_data[bit_index] = in_data[bit_index];
      end
    end
  end

  // ring, written without regard to the output
  for (genvar slot = 0; slot < RING; slot++) begin : g_slot
    logic slot_clk;

    das_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (in_valid && write_slot == SLOT_BITS'(slot)),
      .test_enable(test_mode),
      .gated_clk  (slot_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge slot_clk) begin
      stored <= in_data;
    end

    assign ring[slot] = stored;
  end

  // output register
  das_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (load || (RESET_WIDTH != 0 && !rst_n)),
    .test_enable(test_mode),
    .gated_clk  (output_clk)
  );

  // The reset bits load as zero while no word arrives, because the input
  // register behind an idle buffer holds no known value.
  always_ff @(posedge output_clk) begin
    if (RESET_WIDTH != 0 && !rst_n) begin
      out_data <= out_data & ~RESET_MASK;
    end
    else if (RESET_WIDTH != 0 && ring_empty && !in_valid) begin
      out_data <= head_data & ~RESET_MASK;
    end
    else begin
      out_data <= head_data;
    end
  end

endmodule
