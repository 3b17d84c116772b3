module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 57;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PATTERN_BITS = 96;
  localparam int MAX_CHAIN = 4096;
  localparam realtime HALF_PERIOD = 5.0;

  logic              scan_clk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // functional inputs stay idle and resets inactive
`ifdef TOP_LEVEL
  hebden_das dut (
    .core_clk  (scan_clk),
    .core_rst_n(1'b1),
    .snap_valid(1'b0),
    .snap_sop  (1'b0),
    .snap_data (480'b0),
    .rd_valid  (),
    .rd_sop    (),
    .rd_data   (),
    .rd_ready  (1'b0),
    .pol_flag  (),
    .reg_clk   (scan_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'b0),
    .reg_wdata (32'b0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  das_partition dut (
    .core_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .pos_valid    (1'b0),
    .pos_sop      (1'b0),
    .pos_data     (80'b0),
    .evt_valid    (),
    .evt_index    (),
    .act_valid    (),
    .act_ranked   (),
    .act_index    (),
    .act_value    (),
    .act_open     (),
    .act_close    (),
    .act_credit   (1'b0),
    .ro_cmd_valid (1'b0),
    .ro_cmd_energy(1'b0),
    .ro_cmd_slot  (6'b0),
    .ro_valid     (),
    .ro_ready     (1'b0),
    .ro_data      (),
    .ro_last      (),
    .en_pending   (),
    .en_drop      (),
    .hist_done    (),
    .hist_snap    (),
    .cfg_valid    (1'b0),
    .cfg_addr     (8'b0),
    .cfg_wdata    (32'b0),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  int chain_out [CHAINS];
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  bit chain_known [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int errors;
  int chain_errors [CHAINS];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // chain table from the netlist: scan input, scan output, flops, inverting
  task automatic read_chains();
    string path;
    int file;
    int fields;
    int in_index;
    int out_index;
    int length;
    int inverts;
    int count;
    bit out_seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", in_index, out_index, length, inverts);
      if (fields != 4) begin
        break;
      end
      if (in_index < 0 || in_index >= CHAINS || out_index < 0 || out_index >= CHAINS || chain_known[in_index] || out_seen[out_index]) begin
        fail($sformatf("chain line %0d %0d does not fit %0d chains", in_index, out_index, CHAINS));
      end
      else if (length < 1 || length > MAX_CHAIN) begin
        fail($sformatf("chain %0d has %0d flops", in_index, length));
      end
      else begin
        chain_known[in_index] = 1'b1;
        out_seen[out_index] = 1'b1;
        chain_out[in_index] = out_index;
        chain_length[in_index] = length;
        chain_inverts[in_index] = inverts != 0;
        count++;
      end
    end
    $fclose(file);
    if (count != CHAINS) begin
      fail($sformatf("%s lists %0d chains, the design has %0d", path, count, CHAINS));
    end
  endtask

  // Each pattern starts 0, 1, 1, 0, so that both values and both
  // transitions pass every chain, and goes on at random.
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < PATTERN_BITS; position++) begin
        if (position < 4) begin
          pattern[chain][position] = position == 1 || position == 2;
        end
        else begin
          pattern[chain][position] = $urandom_range(1);
        end
      end
    end
  endfunction

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      scan_clk = ~scan_clk;
    end
  end

  // Bit k is driven after edge k+1, enters at edge k+2 and leaves a chain of
  // n flops after edge k+n+1. Until the first bit arrives the output must
  // stay unknown, because the flops and the first input start unknown, so a
  // chain one flop short or long fails.
  initial begin
    int cycles;
    int longest;
    int position;
    int flops;
    logic expected;
    logic seen;
    errors = 0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = 'x;
    void'($urandom(7));
    read_chains();
    make_patterns();
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      flops += chain_length[chain];
    end
    $display("scan shift: %0d chains, %0d flops, longest %0d, %0d pattern bits", CHAINS, flops, longest, PATTERN_BITS);
    cycles = errors == 0 ? longest + PATTERN_BITS + 1 : 0;

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge scan_clk);

      // output after edge 'cycle'
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - chain_length[chain] - 1;
        seen = scan_out[chain_out[chain]];
        if (position >= PATTERN_BITS) begin
          continue;
        end
        expected = position < 0 ? 1'bx : pattern[chain][position] ^ chain_inverts[chain];
        if (seen !== expected) begin
          chain_errors[chain]++;
          if (chain_errors[chain] <= 3) begin
            fail($sformatf("chain %0d (%0d flops): scan_out[%0d] is %b after edge %0d, expected %b",
                           chain, chain_length[chain], chain_out[chain], seen, cycle, expected));
          end
          else begin
            errors++;
          end
        end
      end

      // input for edge cycle+1
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle <= PATTERN_BITS ? pattern[chain][cycle - 1] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_errors[chain] > 0) begin
        $display("chain %0d: %0d flops, %0d wrong bits", chain, chain_length[chain], chain_errors[chain]);
      end
    end
    $display("scan shift: %0d cycles, %0d errors", cycles, errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2.0 * HALF_PERIOD * (MAX_CHAIN + PATTERN_BITS + 10));
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
