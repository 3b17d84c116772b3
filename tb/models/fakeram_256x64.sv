module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] words [256];
  logic [63:0] stuck_mask;
  logic [63:0] stuck_word;

  // letters and digits only, so that a netlist's flattened names still match
  function automatic string name_key(string name);
    string key;
    key = "";
    for (int index = 0; index < name.len(); index++) begin
      if ((name[index] >= "a" && name[index] <= "z") || (name[index] >= "A" && name[index] <= "Z") || (name[index] >= "0" && name[index] <= "9")) begin
        key = {key, name.substr(index, index)};
      end
    end
    return key;
  endfunction

  // each level of part in order, with any levels between them
  function automatic bit path_contains(string path, string part);
    string path_key;
    string level_key;
    int from;
    int level_start;
    bit found;
    path_key = name_key(path);
    from = 0;
    level_start = 0;
    for (int index = 0; index <= part.len(); index++) begin
      if (index == part.len() || part[index] == ".") begin
        level_key = name_key(part.substr(level_start, index - 1));
        found = 1'b0;
        for (int start = from; start + level_key.len() <= path_key.len(); start++) begin
          if (!found && path_key.substr(start, start + level_key.len() - 1) == level_key) begin
            found = 1'b1;
            from = start + level_key.len();
          end
        end
        if (!found) begin
          return 1'b0;
        end
        level_start = index + 1;
      end
    end
    return 1'b1;
  endfunction

  // stuck-at fault by plusarg
  initial begin : plant_fault
    string part;
    int bit_index;
    int value;
    stuck_mask = '0;
    stuck_word = '0;
    if ($value$plusargs("mem_stuck=%s", part) && path_contains($sformatf("%m"), part)) begin
      bit_index = 0;
      value = 0;
      void'($value$plusargs("mem_stuck_bit=%d", bit_index));
      void'($value$plusargs("mem_stuck_value=%d", value));
      stuck_mask[bit_index] = 1'b1;
      stuck_word[bit_index] = value != 0;
      $display("%m: bit %0d stuck at %0d", bit_index, value != 0);
    end
  end

  // contents undefined at start
  initial begin : fill_words
    for (int index = 0; index < 256; index++) begin
`ifdef VERILATOR
      words[index] = {$urandom(), $urandom()};
`else
      words[index] = 'x;
`endif
    end
  end

  // rd_out is undefined after a write, so that no user can come to rely on it
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        words[addr_in] <= wd_in;
        rd_out <= 'x;
      end
      else begin
        rd_out <= (words[addr_in] & ~stuck_mask) | stuck_word;
      end
    end
  end

endmodule
