module das_flag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic [5:0]  evt_valid,
  input  logic [35:0] evt_index,
  input  logic [7:0]  flag_width,
  input  logic        sticky_clear,
  output logic        pol_flag,
  output logic        flag_sticky,
  output logic [8:0]  flag_position
);

  logic [2:0]  west_valid;
  logic [17:0] west_index;
  logic        west_any;
  logic [2:0]  east_valid;
  logic [17:0] east_index;
  logic        east_any;
  logic [5:0]  event_valid;
  logic [35:0] event_index;
  logic        event_any;
  logic [7:0]  hold_length;
  logic [7:0]  hold_count;
  logic        clear_request;
  logic [2:0]  first_lane;
  logic [2:0]  event_lane;
  logic [5:0]  event_local;
  logic        event_seen;
  logic        event_held;
  logic [8:0]  event_position;

  // collection registers, one between each three partitions' pins and the flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 3'd0;
      west_any <= 1'b0;
      east_valid <= 3'd0;
      east_any <= 1'b0;
    end
    else begin
      west_valid <= evt_valid[2:0];
      west_any <= |evt_valid[2:0];
      east_valid <= evt_valid[5:3];
      east_any <= |evt_valid[5:3];
    end
  end

  always_ff @(posedge clk) begin
    west_index <= evt_index[17:0];
    east_index <= evt_index[35:18];
  end

  assign event_any = west_any || east_any;
  assign event_valid = {east_valid, west_valid};
  assign event_index = {east_index, west_index};

  // a width of 0 still gives one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_length <= 8'd0;
    end
    else begin
      hold_length <= flag_width == 8'd0 ? 8'd0 : flag_width - 8'd1;
    end
  end

  // stretch, reset straight from the synchronizer so that the pin is low from
  // the first cycle of a reset
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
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

  // sticky status two stages behind, a new event beats a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= 1'b0;
      event_held <= 1'b0;
      clear_request <= 1'b0;
    end
    else begin
      event_seen <= event_any;
      event_held <= event_seen;
      clear_request <= sticky_clear;
    end
  end

  always_ff @(posedge clk) begin
    event_lane <= first_lane;
    event_local <= event_index[6*first_lane +: 6];
    event_position <= 9'(event_local) * 9'd6 + 9'(event_lane);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_sticky <= 1'b0;
      flag_position <= 9'd0;
    end
    else if (event_held && (!flag_sticky || clear_request)) begin
      flag_sticky <= 1'b1;
      flag_position <= event_position;
    end
    else if (clear_request) begin
      flag_sticky <= 1'b0;
      flag_position <= 9'd0;
    end
  end

endmodule
