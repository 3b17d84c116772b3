module das_cordic
  import das_pkg::*;
(
  input  logic [7:0]         iteration_clk,
  input  logic [21:0]        start_x,
  input  logic signed [22:0] start_y,
  input  logic               start_negative,
  input  logic               zero_phase,
  output logic [15:0]        phase
);

  typedef struct packed {
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic [15:0]        z;
  } rotation_t;

  function automatic rotation_t rotate(rotation_t value, int step);
    rotation_t result;
    if (!value.y[25]) begin
      result.x = value.x + (value.y >>> step);
      result.y = value.y - (value.x >>> step);
      result.z = value.z + ANGLE_TABLE[step];
    end else begin
      result.x = value.x - (value.y >>> step);
      result.y = value.y + (value.x >>> step);
      result.z = value.z - ANGLE_TABLE[step];
    end
    return result;
  endfunction

  rotation_t   start_value;
  rotation_t   stage_value [7];
  logic        zero_stage10;
  logic        zero_stage11;
  logic        zero_stage12;
  logic [15:0] last_z;

  // the magnitudes stage already negated Re and Im for Re < 0
  assign start_value.x = 26'(start_x);
  assign start_value.y = 26'(start_y);
  assign start_value.z = {start_negative, 15'd0};

  // two iterations a stage
  for (genvar stage = 0; stage < 7; stage++) begin : iteration
    rotation_t stage_input;
    rotation_t held;

    if (stage == 0) begin : from_start
      assign stage_input = start_value;
    end else begin : from_stage
      assign stage_input = stage_value[stage-1];
    end

    always_ff @(posedge iteration_clk[stage]) begin
      held <= rotate(rotate(stage_input, 2 * stage), 2 * stage + 1);
    end

    assign stage_value[stage] = held;
  end

  // iteration 15 adds A[15] = 0, so the last stage only steps z once
  assign last_z = stage_value[6].y[25] ? stage_value[6].z - ANGLE_TABLE[14] : stage_value[6].z + ANGLE_TABLE[14];

  always_ff @(posedge iteration_clk[7]) begin
    phase <= zero_stage12 ? 16'd0 : last_z;
  end

  // floors and priming force a zero step
  always_ff @(posedge iteration_clk[4]) begin
    zero_stage10 <= zero_phase;
  end

  always_ff @(posedge iteration_clk[5]) begin
    zero_stage11 <= zero_stage10;
  end

  always_ff @(posedge iteration_clk[6]) begin
    zero_stage12 <= zero_stage11;
  end

endmodule
