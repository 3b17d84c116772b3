module das_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        hist_en,
  input  logic        valid,
  input  logic [5:0]  index,
  input  logic        sop,
  input  logic        first,
  input  logic [15:0] phase,
  input  logic [15:0] change,
  output logic        wr_valid,
  output logic [2:0]  wr_bank,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        hist_done,
  output logic [15:0] hist_snap
);

  logic [15:0] snapshot;
  logic        pending;
  logic        missed;
  logic        even;
  logic        odd;
  logic        flush;
  logic        write;
  logic [4:0]  pair;
  logic [31:0] held_step;
  logic [4:0]  held_pair;
  logic        hold_clk;
  logic        write_clk;

  // Position 2w+1 is accepted only right after 2w, so an odd position always finds its
  // partner held. An even position that finds a pair still open ends a snapshot that was cut short.
  assign even = valid & ~index[0];
  assign odd = valid & index[0];
  assign flush = even & pending & ~first;
  assign write = (odd | flush) & hist_en;
  assign pair = odd ? index[5:1] : held_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= 16'd0;
      pending <= 1'b0;
      missed <= 1'b0;
      wr_valid <= 1'b0;
      hist_done <= 1'b0;
    end else begin
      if (valid && sop) begin
        snapshot <= first ? 16'd0 : snapshot + 16'd1;
      end
      if (even) begin
        pending <= 1'b1;
      end else if (odd) begin
        pending <= 1'b0;
      end
      // a pair left out while hist_en was clear keeps the snapshot from completing
      if (valid && sop) begin
        missed <= 1'b0;
      end else if ((odd | flush) & ~hist_en) begin
        missed <= 1'b1;
      end
      wr_valid <= write;
      hist_done <= write & (pair == 5'd31) & ~missed;
    end
  end

  das_clock_gate hold_gate (
    .clk         (clk),
    .enable      (even),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  das_clock_gate write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  // even half of the pair
  always_ff @(posedge hold_clk) begin
    held_step <= {phase, change};
    held_pair <= index[5:1];
  end

  // history word w, bank S + w modulo 8, address {S[5:3], w}
  always_ff @(posedge write_clk) begin
    wr_bank <= snapshot[2:0] + pair[2:0];
    wr_addr <= {snapshot[5:3], pair};
    wr_data <= odd ? {phase, change, held_step} : {32'd0, held_step};
    hist_snap <= snapshot;
  end

endmodule
