module das_skid_buffer #(
  parameter int WIDTH = 257,
  parameter int RESET_WIDTH = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam logic [WIDTH-1:0] RESET_MASK = ~({WIDTH{1'b1}} >> RESET_WIDTH);

  logic             in_fire;
  logic             out_free;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_clk;
  logic             skid_clk;

  // in_ready comes from a flop, so the word sent as it falls waits in the skid
  assign in_ready = !skid_valid;
  assign in_fire = in_valid && !skid_valid;
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (out_free) begin
      out_valid <= skid_valid || in_fire;
      skid_valid <= 1'b0;
    end
    else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  // The gates follow only registered state and out_ready, so a free register
  // takes whatever comes, valid or not, and the late in_valid never reaches a
  // gate enable.
  das_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_free || (RESET_WIDTH != 0 && !rst_n)),
    .test_enable(test_mode),
    .gated_clk  (out_clk)
  );

  das_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (!skid_valid),
    .test_enable(test_mode),
    .gated_clk  (skid_clk)
  );

  // the upper RESET_WIDTH bits are control and known after reset
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= (skid_valid ? skid_data : in_data) & ~RESET_MASK;
    end
    else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
