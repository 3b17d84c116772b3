module das_cordic
  import das_pkg::*;
(
  input  logic [7:0]         iteration_clk,
  input  logic [21:0]        start_x,
  input  logic signed [22:0] start_y,
  input  logic [2:0]         start_direction,
  input  logic               start_negative,
  input  logic               zero_phase,
  output logic [15:0]        phase
);

  typedef struct packed {
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic [15:0]        z;
  } rotation_t;

  // negative holds the sign of y once for each of x, y and z
  function automatic rotation_t rotate(rotation_t value, int step, logic [2:0] negative);
    rotation_t result;
    result.x = negative[0] ? value.x - (value.y >>> step) : value.x + (value.y >>> step);
    result.y = negative[1] ? value.y + (value.x >>> step) : value.y - (value.x >>> step);
    result.z = negative[2] ? value.z - ANGLE_TABLE[step] : value.z + ANGLE_TABLE[step];
    return result;
  endfunction

  rotation_t   start_value;
  rotation_t   stage_value [6];
  logic [2:0]  stage_direction [6];
  rotation_t   last_first;
  /* verilator lint_off UNUSEDSIGNAL */
  rotation_t   last_rotation;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] last_z;
  logic        last_negative;
  logic        zero_stage10;
  logic        zero_stage11;
  logic        zero_stage12;

  // the magnitudes stage already negated Re and Im for Re < 0
  assign start_value.x = 26'(start_x);
  assign start_value.y = 26'(start_y);
  assign start_value.z = {start_negative, 15'd0};

  // Two iterations a stage. The sign of y that steers a stage's first iteration is
  // registered three times, once for each adder, to split its fanout.
  for (genvar stage = 0; stage < 6; stage++) begin : iteration
    rotation_t  stage_input;
    logic [2:0] input_direction;
    rotation_t  first;
    rotation_t  second;
    rotation_t  held;
    logic [2:0] held_direction;

    if (stage == 0) begin : from_start
      assign stage_input = start_value;
      assign input_direction = start_direction;
    end else begin : from_stage
      assign stage_input = stage_value[stage-1];
      assign input_direction = stage_direction[stage-1];
    end

    assign first = rotate(stage_input, 2 * stage, input_direction);
    assign second = rotate(first, 2 * stage + 1, {3{first.y[25]}});

    always_ff @(posedge iteration_clk[stage]) begin
      held <= second;
      held_direction <= {3{second.y[25]}};
    end

    assign stage_value[stage] = held;
    assign stage_direction[stage] = held_direction;
  end

  // iterations 12 and 13 keep only what iteration 14 needs
  assign last_first = rotate(stage_value[5], 12, stage_direction[5]);
  assign last_rotation = rotate(last_first, 13, {3{last_first.y[25]}});

  always_ff @(posedge iteration_clk[6]) begin
    last_z <= last_rotation.z;
    last_negative <= last_rotation.y[25];
  end

  // iteration 15 adds A[15] = 0, so the last stage only steps z once
  always_ff @(posedge iteration_clk[7]) begin
    if (zero_stage12) begin
      phase <= 16'd0;
    end else if (last_negative) begin
      phase <= last_z - ANGLE_TABLE[14];
    end else begin
      phase <= last_z + ANGLE_TABLE[14];
    end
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
