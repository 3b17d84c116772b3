module das_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic request_pin;
  logic acknowledge_synced;
  logic answered;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pin <= 1'b0;
    end
    else begin
      request_pin <= reg_req;
    end
  end

  // the access fields hold while the request level is up
  always_ff @(posedge clk) begin
    if (!request) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  das_sync u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  // An acknowledge counts only while the core is out of reset. The core's
  // reset clears an acknowledge that may already be in the synchronizer, so
  // the request stays up and the core performs the access again after it.
  assign answered = request && acknowledge_synced && core_ready;

  // four-phase handshake with the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end
    else begin
      if (answered) begin
        request <= 1'b0;
      end
      else if (request_pin && !reg_ack && !acknowledge_synced) begin
        request <= 1'b1;
      end
      if (answered) begin
        reg_ack <= 1'b1;
      end
      else if (!request_pin) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // read data is stable in the core while its acknowledge is high
  always_ff @(posedge clk) begin
    if (answered) begin
      reg_rdata <= read_data;
    end
  end

endmodule
