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
  // so that an enable starts all of them on one snapshot. Every broadcast
  // index is below 0x20 and every partition field lies in the low half of
  // the data, so the bus carries those bits alone.
  logic        channel_valid;
  logic [4:0]  channel_index;
  logic [15:0] channel_data;
  logic        hub_valid;
  logic        hub_start;
  logic [4:0]  hub_index;
  logic [15:0] hub_data;
  logic [2:0]  way_valid;
  logic [2:0]  way_start;
  logic [4:0]  way_index [3];
  logic [15:0] way_data [3];
  logic [2:0]  pair_valid;
  logic [2:0]  pair_start;
  logic [4:0]  pair_index [3];
  logic [15:0] pair_data [3];
  logic        reset_n;

  // the upper bits are never sent
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  index_unused;
  logic [15:0] data_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign index_unused = write_index[7:5];
  assign data_unused = write_data[31:16];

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
    channel_index <= write_index[4:0];
    channel_data <= write_data[15:0];
  end

  // hub in the south channel, where the memory test joins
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

  // a register on the way to each pair, then one between each two
  // partitions, at their pins
  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        way_valid[pair] <= 1'b0;
        way_start[pair] <= 1'b0;
        pair_valid[pair] <= 1'b0;
        pair_start[pair] <= 1'b0;
      end
      else begin
        way_valid[pair] <= hub_valid;
        way_start[pair] <= hub_start;
        pair_valid[pair] <= way_valid[pair];
        pair_start[pair] <= way_start[pair];
      end
    end

    always_ff @(posedge clk) begin
      way_index[pair] <= hub_index;
      way_data[pair] <= hub_data;
      pair_index[pair] <= way_index[pair];
      pair_data[pair] <= way_data[pair];
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign cfg_valid[2*pair+side] = pair_valid[pair];
      assign cfg_addr[8*(2*pair+side) +: 8] = {3'd0, pair_index[pair]};
      assign cfg_wdata[32*(2*pair+side) +: 32] = {16'd0, pair_data[pair]};
      assign bist_start[2*pair+side] = pair_start[pair];
    end
  end

endmodule
