module das_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pos_valid,
  input  logic        pos_sop,
  input  logic [79:0] pos_data,
  input  logic        enable,
  input  logic        enable_rise,
  input  logic        bist_mode,
  output logic        stats_rd_en,
  output logic [5:0]  stats_rd_addr,
  output logic        valid,
  output logic [5:0]  index,
  output logic [5:0]  slot,
  output logic        sop,
  output logic        first,
  output logic        prime,
  output logic [79:0] matrix
);

  logic        control_valid;
  logic        control_sop;
  logic [79:0] port_data;
  logic        started;
  logic        complete;
  logic [63:0] arrived_current;
  logic [63:0] arrived_previous;
  logic [5:0]  next_index;
  logic        previous_arrived;
  logic        accept;
  logic        input_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
      control_sop <= 1'b0;
    end else begin
      control_valid <= pos_valid;
      control_sop <= pos_sop;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= pos_data;
  end

  // accept decision
  assign next_index = control_sop ? 6'd0 : index + 6'd1;
  assign accept = control_valid & enable & ~enable_rise & ~bist_mode & (control_sop | (started & ~complete));

  // the map move at a snapshot start is not yet visible to its own first position
  assign previous_arrived = control_sop ? arrived_current[0] : arrived_previous[next_index];

  assign stats_rd_en = accept;
  assign stats_rd_addr = next_index;

  // index, snapshot slot and arrival maps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      started <= 1'b0;
      complete <= 1'b0;
      index <= 6'd0;
      slot <= 6'd0;
      arrived_current <= '0;
      arrived_previous <= '0;
    end else if (enable_rise) begin
      valid <= 1'b0;
      started <= 1'b0;
      arrived_current <= '0;
      arrived_previous <= '0;
    end else begin
      valid <= accept;
      if (accept) begin
        index <= next_index;
        complete <= next_index == 6'd63;
      end
      if (accept && control_sop) begin
        started <= 1'b1;
        slot <= started ? slot + 6'd1 : 6'd0;
        arrived_previous <= arrived_current;
        arrived_current <= 64'd1;
      end else if (accept) begin
        arrived_current[next_index] <= 1'b1;
      end
    end
  end

  // position word and tags, a cycle behind the port
  das_clock_gate input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    matrix <= port_data;
    sop <= control_sop;
    first <= control_sop & ~started;
    prime <= ~previous_arrived;
  end

endmodule
