module das_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // the only asynchronous flops of the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end
    else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan controls the reset straight from the pin
  assign sync_rst_n = test_mode ? rst_n : second_stage;

endmodule
