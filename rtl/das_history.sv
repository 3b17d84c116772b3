module das_history (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           wr_valid,
  input  logic [2:0]     wr_bank,
  input  logic [7:0]     wr_addr,
  input  logic [63:0]    wr_data,
  input  logic           rd_req,
  input  logic [2:0]     rd_bank,
  input  logic [7:0]     rd_addr,
  output logic           rd_grant,
  input  logic           rd_next_req,
  input  logic [2:0]     rd_next_bank,
  input  logic [7:0]     rd_next_addr,
  output logic           rd_next_grant,
  output logic           rd_valid,
  output logic [63:0]    rd_data,
  input  logic           bist_mode,
  input  logic           bist_en,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic [63:0]    bist_wdata,
  output logic [8*64-1:0] bist_rdata
);

  localparam int BANKS = 8;

  logic        write_valid;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_data_clk;

  logic        write_hit;
  logic        read_issue;
  logic [2:0]  read_bank;
  logic [7:0]  read_address;

  logic        return_valid;
  logic [2:0]  return_bank;
  logic        bist_return;
  logic        select_valid;
  logic [2:0]  select_bank;

  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_capture;
  logic [BANKS-1:0] capture_clk;
  logic [63:0]      bank_rdata [BANKS];
  logic [63:0]      captured [BANKS];

  // A write always wins. The next word lies in another bank, so it takes the
  // slot that the write denied. In order alone, a read that meets the write
  // follows it from bank to bank at one word in two cycles.
  assign write_hit = wr_valid && wr_bank == rd_bank;
  assign rd_grant = rd_req && !bist_mode && !write_hit;
  assign rd_next_grant = rd_req && rd_next_req && !bist_mode && write_hit && wr_bank != rd_next_bank;

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      read_issue <= 1'b0;
    end
    else begin
      write_valid <= wr_valid;
      read_issue <= rd_grant || rd_next_grant;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= wr_bank;
    write_address <= wr_addr;
    read_bank <= rd_grant ? rd_bank : rd_next_bank;
    read_address <= rd_grant ? rd_addr : rd_next_addr;
  end

  das_clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (wr_valid),
    .test_enable(test_mode),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= wr_data;
  end

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_write[bank] = write_valid && write_bank == 3'(bank);
    assign bank_read[bank] = read_issue && read_bank == 3'(bank);

    das_histbank u_bank (
      .clk       (clk),
      .ce        (bank_write[bank] || bank_read[bank]),
      .we        (bank_write[bank]),
      .addr      (bank_write[bank] ? write_address : read_address),
      .wdata     (write_data),
      .rdata     (bank_rdata[bank]),
      .bist_mode (bist_mode),
      .bist_en   (bist_en),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata(bist_wdata)
    );

    // Every macro output is registered before any logic. BIST reads land in
    // the same registers, so bist_rdata is one cycle behind the macro.
    assign bank_capture[bank] = (return_valid && return_bank == 3'(bank)) || bist_return;

    das_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (bank_capture[bank]),
      .test_enable(test_mode),
      .gated_clk  (capture_clk[bank])
    );

    logic [63:0] capture;

    always_ff @(posedge capture_clk[bank]) begin
      capture <= bank_rdata[bank];
    end

    assign captured[bank] = capture;
    assign bist_rdata[64*bank +: 64] = capture;
  end

  // read return, rd_valid three cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      bist_return <= 1'b0;
      select_valid <= 1'b0;
    end
    else begin
      return_valid <= read_issue;
      bist_return <= bist_mode && bist_en && !bist_we;
      select_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_bank <= read_bank;
    select_bank <= return_bank;
  end

  // the readout registers the selected word in its fifo
  assign rd_valid = select_valid;
  assign rd_data = captured[select_bank];

endmodule
