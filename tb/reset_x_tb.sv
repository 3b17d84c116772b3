module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;
  localparam realtime CORE_LOW = 0.354;
  localparam realtime CORE_HIGH = 0.355;
  localparam realtime REG_HALF = 2.5;
  localparam realtime REG_OFFSET = 1.234;

  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  bit   core_released;
  bit   reg_released;
  int   errors;

`ifdef TOP_LEVEL
  localparam int CORE_CONTROLS = 3;
  localparam int REG_CONTROLS = 1;
  localparam string CORE_NAMES [CORE_CONTROLS] = '{"rd_valid", "rd_sop", "pol_flag"};
  localparam string REG_NAMES [1] = '{"reg_ack"};

  logic         rd_valid;
  logic         rd_sop;
  logic [255:0] rd_data;
  logic         pol_flag;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [56:0]  scan_out;
  logic [CORE_CONTROLS-1:0] core_controls;
  logic [REG_CONTROLS-1:0]  reg_controls;

  // idle inputs, functional mode
  hebden_das dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .snap_valid(1'b0),
    .snap_sop  (1'b0),
    .snap_data (480'b0),
    .rd_valid  (rd_valid),
    .rd_sop    (rd_sop),
    .rd_data   (rd_data),
    .rd_ready  (1'b1),
    .pol_flag  (pol_flag),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'b0),
    .reg_wdata (32'b0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (57'b0),
    .scan_out  (scan_out)
  );

  assign core_controls = {pol_flag, rd_sop, rd_valid};
  assign reg_controls = reg_ack;
`else
  localparam int NMACRO = 17;
  localparam int CORE_CONTROLS = 11 + NMACRO;
  localparam int REG_CONTROLS = 0;
  localparam string REG_NAMES [1] = '{""};
  localparam string CORE_NAMES [11] = '{"evt_valid", "act_valid", "act_ranked", "act_open", "act_close", "ro_valid", "ro_last",
                                        "en_pending", "en_drop", "hist_done", "bist_done"};

  logic              evt_valid;
  logic [5:0]        evt_index;
  logic              act_valid;
  logic              act_ranked;
  logic [5:0]        act_index;
  logic [15:0]       act_value;
  logic              act_open;
  logic              act_close;
  logic              ro_valid;
  logic [63:0]       ro_data;
  logic              ro_last;
  logic              en_pending;
  logic              en_drop;
  logic              hist_done;
  logic [15:0]       hist_snap;
  logic              bist_done;
  logic [NMACRO-1:0] bist_fail;
  logic [7:0]        scan_out;
  logic [CORE_CONTROLS-1:0] core_controls;
  logic [0:0]        reg_controls;

  // idle inputs, functional mode
  das_partition dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .pos_valid    (1'b0),
    .pos_sop      (1'b0),
    .pos_data     (80'b0),
    .evt_valid    (evt_valid),
    .evt_index    (evt_index),
    .act_valid    (act_valid),
    .act_ranked   (act_ranked),
    .act_index    (act_index),
    .act_value    (act_value),
    .act_open     (act_open),
    .act_close    (act_close),
    .act_credit   (1'b0),
    .ro_cmd_valid (1'b0),
    .ro_cmd_energy(1'b0),
    .ro_cmd_slot  (6'b0),
    .ro_valid     (ro_valid),
    .ro_ready     (1'b1),
    .ro_data      (ro_data),
    .ro_last      (ro_last),
    .en_pending   (en_pending),
    .en_drop      (en_drop),
    .hist_done    (hist_done),
    .hist_snap    (hist_snap),
    .cfg_valid    (1'b0),
    .cfg_addr     (8'b0),
    .cfg_wdata    (32'b0),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'b0),
    .scan_out     (scan_out)
  );

  assign core_controls = {bist_fail, bist_done, hist_done, en_drop, en_pending, ro_last, ro_valid, act_close, act_open, act_ranked,
                          act_valid, evt_valid};
  assign reg_controls = 1'b0;
`endif

  function automatic string core_name(int index);
    if (index < 11 || CORE_CONTROLS == 3) begin
      return CORE_NAMES[index];
    end
    return $sformatf("bist_fail[%0d]", index - 11);
  endfunction

  int core_unknown [CORE_CONTROLS];
  int reg_unknown [REG_CONTROLS + 1];

  // clocks, the register clock at an unrelated phase
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_LOW);
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF);
      reg_clk = 1'b0;
      #(REG_HALF);
    end
  end

  // Both resets start together from an unknown state and last exactly their
  // minimum number of rising edges.
  initial begin
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_released = 1'b0;
    reg_released = 1'b0;
    repeat (4) begin
      @(negedge core_clk);
    end
    fork
      begin
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        reg_rst_n = 1'b0;
        repeat (REG_RESET_CYCLES) begin
          @(posedge reg_clk);
        end
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_released = 1'b1;
      end
    join_none
  end

  // checks from the first cycle after each release
  always @(negedge core_clk) begin
    if (core_released) begin
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if ($isunknown(core_controls[index])) begin
          if (core_unknown[index] == 0) begin
            $display("ERROR %0.3f ns: %s is unknown after the core reset", $realtime, core_name(index));
          end
          core_unknown[index]++;
          errors++;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_released) begin
      for (int index = 0; index < REG_CONTROLS; index++) begin
        if ($isunknown(reg_controls[index])) begin
          if (reg_unknown[index] == 0) begin
            $display("ERROR %0.3f ns: %s is unknown after the register reset", $realtime, REG_NAMES[index]);
          end
          reg_unknown[index]++;
          errors++;
        end
      end
    end
  end

  initial begin
    errors = 0;
    wait (core_released && reg_released);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
    end
    $display("control outputs after %0d core cycles: %b (msb first)", CHECK_CYCLES, core_controls);
`ifdef TOP_LEVEL
    $display("register control outputs: reg_ack %b", reg_ack);
    $display("data outputs with unknown bits: rd_data %0d, reg_rdata %0d, scan_out %0d",
             $countbits(rd_data, 1'bx, 1'bz), $countbits(reg_rdata, 1'bx, 1'bz), $countbits(scan_out, 1'bx, 1'bz));
`else
    $display("data outputs with unknown bits: evt_index %0d, act_index %0d, act_value %0d, ro_data %0d, hist_snap %0d, scan_out %0d",
             $countbits(evt_index, 1'bx, 1'bz), $countbits(act_index, 1'bx, 1'bz), $countbits(act_value, 1'bx, 1'bz),
             $countbits(ro_data, 1'bx, 1'bz), $countbits(hist_snap, 1'bx, 1'bz), $countbits(scan_out, 1'bx, 1'bz));
`endif
    $display("reset check: %0d control outputs, %0d unknown samples", CORE_CONTROLS + REG_CONTROLS, errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end
    else begin
      $display("RESET FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(1000.0);
    $display("RESET FAIL watchdog");
    $finish;
  end

endmodule
