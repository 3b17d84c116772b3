module das_cfg_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [7:0]   write_index,
  input  logic [31:0]  write_data,
  input  logic         bist_request,
  output logic [5:0]   cfg_valid,
  output logic [47:0]  cfg_addr,
  output logic [191:0] cfg_wdata,
  output logic [5:0]   bist_start
);

  // Every partition gets each write and each BIST start in the same cycle,
  // so that an enable starts all of them on one snapshot.
  logic        channel_valid;
  logic [7:0]  channel_index;
  logic [31:0] channel_data;
  logic        hub_valid;
  logic        hub_start;
  logic [7:0]  hub_index;
  logic [31:0] hub_data;
  logic [2:0]  pair_valid;
  logic [2:0]  pair_start;
  logic [7:0]  pair_index [3];
  logic [31:0] pair_data [3];
  logic        reset_n;

  // reset registered on entry, beside this unit
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // stage in the vertical channel
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      channel_valid <= 1'b0;
    end
    else begin
      channel_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    channel_index <= write_index;
    channel_data <= write_data;
  end

  // hub in the north channel, where the memory test joins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hub_valid <= 1'b0;
      hub_start <= 1'b0;
    end
    else begin
      hub_valid <= channel_valid;
      hub_start <= bist_request;
    end
  end

  always_ff @(posedge clk) begin
    hub_index <= channel_index;
    hub_data <= channel_data;
  end

  // one register between each two partitions, at their pins
  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pair_valid[pair] <= 1'b0;
        pair_start[pair] <= 1'b0;
      end
      else begin
        pair_valid[pair] <= hub_valid;
        pair_start[pair] <= hub_start;
      end
    end

    always_ff @(posedge clk) begin
      pair_index[pair] <= hub_index;
      pair_data[pair] <= hub_data;
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign cfg_valid[2*pair+side] = pair_valid[pair];
      assign cfg_addr[8*(2*pair+side) +: 8] = pair_index[pair];
      assign cfg_wdata[32*(2*pair+side) +: 32] = pair_data[pair];
      assign bist_start[2*pair+side] = pair_start[pair];
    end
  end

endmodule
