module das_flag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  evt_valid,
  input  logic [35:0] evt_index,
  input  logic [7:0]  flag_width,
  input  logic        sticky_clear,
  output logic        pol_flag,
  output logic        flag_sticky,
  output logic [8:0]  flag_position
);

  logic [5:0]  event_valid;
  logic [35:0] event_index;
  logic        event_any;
  logic [7:0]  hold_length;
  logic [7:0]  hold_count;
  logic [2:0]  first_lane;
  logic [5:0]  first_index;
  logic [8:0]  first_position;
  logic        event_held;
  logic [8:0]  event_position;

  // collection register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 6'd0;
    end
    else begin
      event_valid <= evt_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_index <= evt_index;
  end

  assign event_any = |event_valid;

  // a width of 0 still gives one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_length <= 8'd0;
    end
    else begin
      hold_length <= flag_width == 8'd0 ? 8'd0 : flag_width - 8'd1;
    end
  end

  // stretch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pol_flag <= 1'b0;
      hold_count <= 8'd0;
    end
    else begin
      pol_flag <= event_any || hold_count != 8'd0;
      if (event_any) begin
        hold_count <= hold_length;
      end
      else if (hold_count != 8'd0) begin
        hold_count <= hold_count - 8'd1;
      end
    end
  end

  // lowest lane first
  always_comb begin
    first_lane = 3'd0;
    for (int lane = 5; lane >= 0; lane--) begin
      if (event_valid[lane]) begin
        first_lane = 3'(lane);
      end
    end
  end

  assign first_index = event_index[6*first_lane +: 6];
  assign first_position = 9'(first_index) * 9'd6 + 9'(first_lane);

  // sticky status a stage behind, a new event beats a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_held <= 1'b0;
    end
    else begin
      event_held <= event_any;
    end
  end

  always_ff @(posedge clk) begin
    event_position <= first_position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_sticky <= 1'b0;
      flag_position <= 9'd0;
    end
    else if (event_held && (!flag_sticky || sticky_clear)) begin
      flag_sticky <= 1'b1;
      flag_position <= event_position;
    end
    else if (sticky_clear) begin
      flag_sticky <= 1'b0;
      flag_position <= 9'd0;
    end
  end

endmodule
