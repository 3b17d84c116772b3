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
  // Entry 0 is the output register.
  localparam logic [WIDTH-1:0] RESET_MASK = ~({WIDTH{1'b1}} >> RESET_WIDTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  leave;
  logic [COUNT_BITS-1:0] write_position;
  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH-1:0]      entry_clk;

  assign leave = out_valid && out_ready;
  assign write_position = count - COUNT_BITS'(leave);
  assign count_next = write_position + COUNT_BITS'(in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      out_valid <= 1'b0;
      credit <= 1'b0;
    end
    else begin
      count <= count_next;
      out_valid <= count_next != '0;
      credit <= leave;
    end
  end

  // each entry moves up at a leave or takes the arriving word
  for (genvar place = 0; place < DEPTH; place++) begin : g_entry
    das_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (leave || in_valid || (RESET_WIDTH != 0 && place == 0 && !rst_n)),
      .test_enable(test_mode),
      .gated_clk  (entry_clk[place])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[place]) begin
      if (in_valid && write_position == COUNT_BITS'(place)) begin
        stored <= in_data;
      end
      else if (leave && place < DEPTH - 1) begin
        stored <= entry[(place + 1) % DEPTH];
      end
      if (place == 0 && !rst_n) begin
        stored <= stored & ~RESET_MASK;
      end
    end

    assign entry[place] = stored;
  end

  assign out_data = entry[0];

endmodule
