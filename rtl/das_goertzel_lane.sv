module das_goertzel_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        band_enable,
  input  logic [15:0] coefficient,
  input  logic        valid,
  input  logic        prime,
  input  logic        block_start,
  input  logic [15:0] phase,
  output logic        rd_en,
  input  logic [63:0] rd_data,
  output logic        wr_en,
  output logic [63:0] wr_data
);

  logic                read_issued;
  logic                state_valid;
  logic                product_valid;
  logic                state_clk;
  logic                product_clk;
  logic                sum_clk;
  logic [63:0]         state;
  logic                state_start;
  logic [31:0]         old_s1;
  logic [31:0]         old_s2;
  logic signed [26:11] product_low;
  logic signed [26:0]  product_middle;
  logic signed [23:0]  product_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0]  low_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]         input_minus_s2;
  logic [31:0]         s1_delayed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0]         update;
  /* verilator lint_on UNUSEDSIGNAL */

  // a priming position and a disabled band leave the states alone
  assign rd_en = valid & ~prime & band_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      state_valid <= 1'b0;
      product_valid <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      read_issued <= rd_en;
      state_valid <= read_issued;
      product_valid <= state_valid;
      wr_en <= product_valid;
    end
  end

  das_clock_gate state_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_mode),
    .gated_clk   (state_clk)
  );

  das_clock_gate product_gate (
    .clk         (clk),
    .enable      (state_valid),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  das_clock_gate sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  // stored states, with a copy of the block start for the lane's own fanout
  always_ff @(posedge state_clk) begin
    state <= rd_data;
    state_start <= block_start;
  end

  // COEF * s1 in three partial products
  // The zero states of a block start are applied at the product outputs, which keeps the
  // select off the multiplier inputs.
  assign old_s1 = state[63:32];
  assign old_s2 = state_start ? 32'd0 : state[31:0];

  // bits below 11 of the low product meet no other operand, so they carry nothing
  assign low_product = $signed(coefficient) * $signed({1'b0, old_s1[10:0]});

  always_ff @(posedge product_clk) begin
    product_low <= state_start ? 16'sd0 : low_product[26:11];
    product_middle <= state_start ? 27'sd0 : $signed(coefficient) * $signed({1'b0, old_s1[21:11]});
    product_high <= state_start ? 24'sd0 : $signed(coefficient) * $signed(old_s1[31:22]);
    input_minus_s2 <= 32'($signed(phase)) - old_s2;
    s1_delayed <= state_start ? 32'd0 : old_s1;
  end

  // s = x + ((COEF * s1) >>> 14) - s2, with x - s2 entered at bit 14
  assign update = (46'(product_low) << 11) + (46'(product_middle) << 11) + (46'(product_high) << 22) + (46'(input_minus_s2) << 14);

  always_ff @(posedge sum_clk) begin
    wr_data <= {update[45:14], s1_delayed};
  end

endmodule
