module das_reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int timeout_cycles;
  int protocol_errors;
  bit in_access;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    timeout_cycles = 2000;
    protocol_errors = 0;
    in_access = 1'b0;
  end

  // An access that meets reg_rst_n is dropped and reported as not completed,
  // as the master beside a reset register port would do. With at_once the
  // request rises at once, so the caller must stand at a falling edge.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed, input bit at_once = 1'b0);
    int waited;
    completed = 1'b0;
    read_data = '0;
    if (!at_once) begin
      @(negedge reg_clk);
    end
    in_access = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // request phase
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        in_access = 1'b0;
        return;
      end
      if (waited > timeout_cycles) begin
        $display("ERROR register port: no acknowledge for %s of 0x%04h after %0d cycles", write ? "write" : "read", address, waited);
        protocol_errors++;
        reg_req = 1'b0;
        in_access = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    // return to zero
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (reg_rst_n !== 1'b1) begin
        break;
      end
      if (waited > timeout_cycles) begin
        $display("ERROR register port: reg_ack stays high after reg_req fell at 0x%04h", address);
        protocol_errors++;
        break;
      end
    end
    in_access = 1'b0;
    completed = 1'b1;
  endtask

endmodule
