module das_energy
  import das_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 request,
  input  logic [BANDS*64-1:0]  lane_state,
  input  logic [BANDS-1:0]     lane_update,
  input  logic [BANDS*16-1:0]  coef,
  input  logic [5:0]           index,
  input  logic                 count_valid,
  input  logic                 count_sop,
  input  logic                 count_first,
  output logic                 en_rec_valid,
  output logic [15:0]          en_rec_snap,
  output logic [4:0]           en_rec_exp,
  output logic [5:0]           en_rec_index,
  output logic [191:0]         en_rec_energy
);

  localparam int BAND_BITS = $clog2(BANDS);

  logic [15:0]          snapshot;
  logic                 capture;
  logic                 busy;
  logic                 selecting;
  logic [BAND_BITS-1:0] band;
  logic [15:0]          differing;
  logic [4:0]           exponent;
  logic                 capture_clk;
  logic                 pipeline_clk;
  logic                 record_clk;
  logic [63:0]          captured_state [BANDS];
  logic [BANDS-1:0]     captured_update;
  logic [4:1]           stage_valid;
  logic [4:1]           stage_last;
  logic [4:1]           stage_update;
  logic [63:0]          selected_state;
  logic [15:0]          selected_coef;
  logic                 selected_update;
  logic signed [15:0]   selected_s;
  logic signed [15:0]   selected_s1;
  logic signed [15:0]   u;
  logic signed [15:0]   v;
  logic signed [15:0]   c;
  logic signed [23:0]   uu_high;
  logic signed [24:0]   uu_low;
  logic signed [23:0]   vv_high;
  logic signed [24:0]   vv_low;
  logic signed [23:0]   cu_high;
  logic signed [24:8]   cu_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0]   low_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0]   v_stage2;
  logic signed [31:0]   cu;
  logic signed [34:0]   square_sum;
  logic signed [17:0]   w;
  logic signed [15:0]   v_stage3;
  logic signed [34:0]   square_sum_stage4;
  logic signed [25:0]   wv_high;
  logic signed [26:0]   wv_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0]   energy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]          band_energy;
  logic [BANDS*16-1:0]  record;

  // snapshot count of the positions leaving the band lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= 16'd0;
    end else if (count_valid && count_sop) begin
      snapshot <= count_first ? 16'd0 : snapshot + 16'd1;
    end
  end

  // shared exponent, bit j set when some value needs a shift past j
  always_comb begin
    differing = 16'd0;
    for (int lane = 0; lane < BANDS; lane++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (lane_update[lane]) begin
          differing[bit_index] |= lane_state[64*lane+47+bit_index] ^ lane_state[64*lane+63];
          differing[bit_index] |= lane_state[64*lane+15+bit_index] ^ lane_state[64*lane+31];
        end
      end
    end
  end

  always_comb begin
    exponent = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (differing[bit_index]) begin
        exponent = 5'(bit_index + 1);
      end
    end
  end

  // a completion that meets a busy unit is lost
  assign capture = request & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      selecting <= 1'b0;
      band <= '0;
      stage_valid <= '0;
      en_rec_valid <= 1'b0;
    end else begin
      if (capture) begin
        busy <= 1'b1;
      end else if (stage_valid[4] && stage_last[4]) begin
        busy <= 1'b0;
      end
      if (capture) begin
        selecting <= 1'b1;
      end else if (band == BAND_BITS'(BANDS - 1)) begin
        selecting <= 1'b0;
      end
      if (selecting) begin
        band <= (band == BAND_BITS'(BANDS - 1)) ? '0 : band + 1'b1;
      end
      stage_valid <= {stage_valid[3:1], selecting};
      en_rec_valid <= stage_valid[4] & stage_last[4];
    end
  end

  das_clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  das_clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_mode),
    .gated_clk   (pipeline_clk)
  );

  das_clock_gate record_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  // capture of the completing position
  for (genvar lane = 0; lane < BANDS; lane++) begin : lane_capture
    always_ff @(posedge capture_clk) begin
      captured_state[lane] <= lane_state[64*lane +: 64];
    end
  end

  always_ff @(posedge capture_clk) begin
    captured_update <= lane_update;
    en_rec_exp <= exponent;
    en_rec_index <= index;
    en_rec_snap <= snapshot;
  end

  // band select and shift
  always_comb begin
    selected_state = '0;
    selected_coef = '0;
    selected_update = 1'b0;
    for (int lane = 0; lane < BANDS; lane++) begin
      if (band == BAND_BITS'(lane)) begin
        selected_state = captured_state[lane];
        selected_coef = coef[16*lane +: 16];
        selected_update = captured_update[lane];
      end
    end
  end

  assign selected_s = 16'($signed(selected_state[63:32]) >>> en_rec_exp);
  assign selected_s1 = 16'($signed(selected_state[31:0]) >>> en_rec_exp);

  always_ff @(posedge pipeline_clk) begin
    u <= selected_s;
    v <= selected_s1;
    c <= selected_coef;
    stage_update[1] <= selected_update;
    stage_last[1] <= band == BAND_BITS'(BANDS - 1);
  end

  // 16x16 products as 16x8 halves, where the low byte of COEF * u carries nothing
  assign low_product = c * $signed({1'b0, u[7:0]});

  always_ff @(posedge pipeline_clk) begin
    uu_high <= u * $signed(u[15:8]);
    uu_low <= u * $signed({1'b0, u[7:0]});
    vv_high <= v * $signed(v[15:8]);
    vv_low <= v * $signed({1'b0, v[7:0]});
    cu_high <= c * $signed(u[15:8]);
    cu_low <= low_product[24:8];
    v_stage2 <= v;
    stage_update[2] <= stage_update[1];
    stage_last[2] <= stage_last[1];
  end

  assign cu = (32'(cu_high) + 32'(cu_low)) <<< 8;

  always_ff @(posedge pipeline_clk) begin
    square_sum <= ((35'(uu_high) + 35'(vv_high)) <<< 8) + 35'(uu_low) + 35'(vv_low);
    w <= 18'(cu >>> 14);
    v_stage3 <= v_stage2;
    stage_update[3] <= stage_update[2];
    stage_last[3] <= stage_last[2];
  end

  // ((COEF * u) >>> 14) * v as 18x8 halves
  always_ff @(posedge pipeline_clk) begin
    wv_high <= w * $signed(v_stage3[15:8]);
    wv_low <= w * $signed({1'b0, v_stage3[7:0]});
    square_sum_stage4 <= square_sum;
    stage_update[4] <= stage_update[3];
    stage_last[4] <= stage_last[3];
  end

  // E clamped to 32 bits, energy E[31:16]
  assign energy = square_sum_stage4 - (35'(wv_high) <<< 8) - 35'(wv_low);

  always_comb begin
    if (!stage_update[4] || energy[34]) begin
      band_energy = 16'd0;
    end else if (energy[33:32] != 2'd0) begin
      band_energy = 16'hffff;
    end else begin
      band_energy = energy[31:16];
    end
  end

  // band 0 enters first and ends in the lowest slot
  if (BANDS > 1) begin : record_shift
    always_ff @(posedge record_clk) begin
      record <= {band_energy, record[BANDS*16-1:16]};
    end
  end else begin : record_single
    always_ff @(posedge record_clk) begin
      record <= band_energy;
    end
  end

  assign en_rec_energy = 192'(record);

endmodule
