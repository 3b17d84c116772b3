module das_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:2] stage_clk,
  input  logic [32:0] stored_word,
  input  logic [15:0] matrix_high,
  input  logic [15:0] change,
  input  logic [15:0] phase,
  input  logic [3:0]  act_shift,
  input  logic [3:0]  base_shift,
  input  logic        energy_en,
  input  logic        block_start,
  input  logic        valid,
  input  logic        sop,
  input  logic        prime,
  input  logic        block_end,
  input  logic [5:0]  index,
  output logic [15:0] baseline,
  output logic [15:0] change_delayed,
  output logic [63:0] stats_wr_data,
  output logic        energy_request,
  output logic        act_valid,
  output logic        act_sop,
  output logic [5:0]  act_index,
  output logic [15:0] act_value
);

  logic [13:2][15:0]  activity;
  logic [13:2][15:0]  baseline_stage;
  logic [13:2]        block_flag;
  logic [13:2][15:0]  matrix_stage;
  logic [13:10][15:0] change_stage;
  logic [16:0]        activity_up;
  logic [16:0]        activity_down;
  logic [16:0]        activity_delta;
  logic [16:0]        baseline_delta;
  logic [15:0]        activity_held;
  logic [15:0]        baseline_held;
  logic [15:0]        matrix_held;
  logic               flag_next;
  logic [15:0]        activity_next;
  logic [15:0]        baseline_next;

  // stored activity, baseline, block flag and the matrix bits of stats 1
  for (genvar stage = 2; stage <= 13; stage++) begin : carry
    logic [15:0] stage_activity;
    logic [15:0] stage_baseline;
    logic        stage_flag;
    logic [15:0] stage_matrix;

    if (stage == 2) begin : from_memory
      always_ff @(posedge stage_clk[stage]) begin
        stage_activity <= stored_word[15:0];
        stage_baseline <= stored_word[31:16];
        stage_flag <= stored_word[32];
        stage_matrix <= matrix_high;
      end
    end else begin : from_stage
      always_ff @(posedge stage_clk[stage]) begin
        stage_activity <= activity[stage-1];
        stage_baseline <= baseline_stage[stage-1];
        stage_flag <= block_flag[stage-1];
        stage_matrix <= matrix_stage[stage-1];
      end
    end

    assign activity[stage] = stage_activity;
    assign baseline_stage[stage] = stage_baseline;
    assign block_flag[stage] = stage_flag;
    assign matrix_stage[stage] = stage_matrix;
  end

  assign baseline = baseline_stage[7];

  // dc for the baseline and the history
  for (genvar stage = 10; stage <= 13; stage++) begin : change_carry
    logic [15:0] stage_change;

    if (stage == 10) begin : from_polar
      always_ff @(posedge stage_clk[stage]) begin
        stage_change <= change;
      end
    end else begin : from_stage
      always_ff @(posedge stage_clk[stage]) begin
        stage_change <= change_stage[stage-1];
      end
    end

    assign change_stage[stage] = stage_change;
  end

  assign change_delayed = change_stage[13];

  // differences, with |ph| - a formed for both signs of ph
  assign activity_up = {1'b0, phase} + {1'b1, ~activity[13]} + 17'd1;
  assign activity_down = {1'b0, ~phase} + {1'b1, ~activity[13]} + 17'd2;

  always_ff @(posedge stage_clk[14]) begin
    activity_delta <= phase[15] ? activity_down : activity_up;
    baseline_delta <= {1'b0, change_stage[13]} - {1'b0, baseline_stage[13]};
    activity_held <= activity[13];
    baseline_held <= baseline_stage[13];
    flag_next <= block_start | block_flag[13];
    matrix_held <= matrix_stage[13];
  end

  // updates and write-back
  assign activity_next = activity_held + 16'($signed(activity_delta) >>> act_shift);
  assign baseline_next = baseline_held + 16'($signed(baseline_delta) >>> base_shift);

  always_ff @(posedge stage_clk[15]) begin
    if (prime) begin
      stats_wr_data <= {48'd0, matrix_held};
    end else begin
      stats_wr_data <= {15'd0, flag_next, baseline_next, activity_next, matrix_held};
    end
    act_index <= index;
  end

  assign act_value = stats_wr_data[31:16];

  // activity port and energy request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      act_sop <= 1'b0;
      energy_request <= 1'b0;
    end else begin
      act_valid <= valid;
      act_sop <= valid & sop;
      energy_request <= valid & ~prime & block_end & flag_next & energy_en;
    end
  end

endmodule
