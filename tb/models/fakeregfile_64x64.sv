module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [64];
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
    for (int index = 0; index < 64; index++) begin
`ifdef VERILATOR
      words[index] = {$urandom(), $urandom()};
`else
      words[index] = 'x;
`endif
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of a word that is written at the same edge gives X in the written
  // bits, because the kit states no order for the two ports.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= (((words[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in)) & ~stuck_mask) | stuck_word;
      end
      else begin
        rdata_out <= (words[raddr_in] & ~stuck_mask) | stuck_word;
      end
    end
  end

endmodule
