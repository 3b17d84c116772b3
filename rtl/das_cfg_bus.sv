module das_cfg_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [7:0]   write_index,
  input  logic [31:0]  write_data,
  output logic [5:0]   cfg_valid,
  output logic [47:0]  cfg_addr,
  output logic [191:0] cfg_wdata
);

  logic        channel_valid;
  logic [7:0]  channel_index;
  logic [31:0] channel_data;

  // stage in the vertical channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  // one register at each partition
  for (genvar part = 0; part < 6; part++) begin : g_part
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_valid[part] <= 1'b0;
      end
      else begin
        cfg_valid[part] <= channel_valid;
      end
    end

    always_ff @(posedge clk) begin
      cfg_addr[8*part +: 8] <= channel_index;
      cfg_wdata[32*part +: 32] <= channel_data;
    end
  end

endmodule
