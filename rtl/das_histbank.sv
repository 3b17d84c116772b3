module das_histbank (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] write_data;

  // test multiplexer
  assign enable = bist_mode ? bist_en : ce;
  assign write_enable = bist_mode ? bist_we : we;
  assign address = bist_mode ? bist_addr : addr;
  assign write_data = bist_mode ? bist_wdata : wdata;

  // rdata comes straight from the macro. It is valid in the cycle after a read
  // edge and holds until the next access; after a write it is undefined.
  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (rdata)
  );

endmodule
