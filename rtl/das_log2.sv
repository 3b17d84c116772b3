module das_log2
  import das_pkg::*;
(
  input  logic        leading_clk,
  input  logic [21:0] value,
  output logic [12:0] code
);

  logic [4:0]  leading;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  leading_position;
  logic [5:0]  fraction;

  // leading one, zero and one both give position 0
  always_comb begin
    leading = 5'd0;
    for (int bit_index = 1; bit_index < 22; bit_index++) begin
      if (value[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  assign normalized = value << (5'd21 - leading);

  always_ff @(posedge leading_clk) begin
    leading_position <= leading;
    fraction <= normalized[20:15];
  end

  // the table entries stay below 256, so the add is a concatenation
  assign code = {leading_position, LOG_TABLE[fraction]};

endmodule
