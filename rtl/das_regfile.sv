module das_regfile (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_mode,
  input  logic        bist_rd_en,
  input  logic [5:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [5:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data
);

  logic        read_enable;
  logic [5:0]  read_address;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;

  // test multiplexer
  assign read_enable = bist_mode ? bist_rd_en : rd_en;
  assign read_address = bist_mode ? bist_rd_addr : rd_addr;
  assign write_enable = bist_mode ? bist_wr_en : wr_en;
  assign write_address = bist_mode ? bist_wr_addr : wr_addr;
  assign write_data = bist_mode ? bist_wr_data : wr_data;

  // rd_data comes straight from the macro and is valid in the cycle after the
  // read edge. A read and a write of one word at the same edge are not allowed.
  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(rd_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
