module das_snapshot_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         snap_valid,
  input  logic         snap_sop,
  input  logic [479:0] snap_data,
  output logic [5:0]   pos_valid,
  output logic [5:0]   pos_sop,
  output logic [479:0] pos_data,
  output logic         snapshot_start
);

  logic         input_enable;
  logic         input_valid;
  logic         input_sop;
  logic [479:0] input_data;

  // enable copy beside the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_enable <= 1'b0;
    end
    else begin
      input_enable <= enable;
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_sop <= 1'b0;
    end
    else begin
      input_valid <= snap_valid && input_enable;
      input_sop <= snap_sop;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= snap_data;
  end

  // distribution registers near each partition, control beside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_valid <= 6'd0;
      pos_sop <= 6'd0;
    end
    else begin
      pos_valid <= {6{input_valid}};
      pos_sop <= {6{input_sop}};
    end
  end

  always_ff @(posedge clk) begin
    pos_data <= input_data;
  end

  // accepted starts for SNAP_COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_start <= 1'b0;
    end
    else begin
      snapshot_start <= input_valid && input_sop;
    end
  end

endmodule
