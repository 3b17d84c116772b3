module das_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             input_valid,
  input  logic [5:0]       input_index,
  input  logic [5:0]       input_slot,
  input  logic             input_sop,
  input  logic             input_first,
  input  logic             input_prime,
  output logic [15:2]      stage_clk,
  output logic [15:1]      valid,
  output logic [15:1][5:0] index,
  output logic [14:1]      sop,
  output logic [14:1]      first,
  output logic [14:1]      prime,
  output logic [13:2]      block_start,
  output logic [14:2]      block_end
);

  logic [15:2] valid_chain;
  logic [5:0]  block_position;
  logic [13:1] start_chain;
  logic [14:1] end_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_chain <= '0;
    end else begin
      valid_chain <= valid[14:1];
    end
  end

  assign valid = {valid_chain, input_valid};
  assign index[1] = input_index;
  assign sop[1] = input_sop;
  assign first[1] = input_first;
  assign prime[1] = input_prime;

  // block start and end from (S + i) mod 64
  assign block_position = input_slot + input_index;
  assign start_chain[1] = block_position == 6'd0;
  assign end_chain[1] = block_position == 6'd63;
  assign block_start = start_chain[13:2];
  assign block_end = end_chain[14:2];

  for (genvar stage = 2; stage <= 15; stage++) begin : stage_tags
    logic [5:0] stage_index;

    das_clock_gate gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      stage_index <= index[stage-1];
    end

    assign index[stage] = stage_index;

    if (stage <= 14) begin : position_flags
      logic stage_sop;
      logic stage_first;
      logic stage_prime;
      logic stage_end;

      always_ff @(posedge stage_clk[stage]) begin
        stage_sop <= sop[stage-1];
        stage_first <= first[stage-1];
        stage_prime <= prime[stage-1];
        stage_end <= end_chain[stage-1];
      end

      assign sop[stage] = stage_sop;
      assign first[stage] = stage_first;
      assign prime[stage] = stage_prime;
      assign end_chain[stage] = stage_end;
    end

    if (stage <= 13) begin : start_flag
      logic stage_start;

      always_ff @(posedge stage_clk[stage]) begin
        stage_start <= start_chain[stage-1];
      end

      assign start_chain[stage] = stage_start;
    end
  end

endmodule
