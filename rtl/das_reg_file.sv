module das_reg_file
  import das_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                request,
  input  logic                request_write,
  // byte lanes are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         request_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]         request_data,
  output logic                acknowledge,
  output logic [31:0]         read_data,
  output logic                ctrl_enable,
  output logic                ctrl_rank_en,
  output logic                ctrl_energy_en,
  output logic                enable_rise,
  output logic [7:0]          flag_width,
  output logic                sticky_clear,
  input  logic                flag_sticky,
  input  logic [8:0]          flag_position,
  output logic                bist_request,
  input  logic                bist_refused,
  input  logic                bist_busy,
  input  logic                bist_done,
  input  logic                bist_fail_any,
  output logic                remote_request,
  output logic [5:0]          remote_address,
  input  logic                remote_done,
  input  logic                remote_last,
  input  logic [31:0]         remote_data,
  input  logic                history_busy,
  input  logic                snapshot_start,
  input  logic                history_overrun,
  input  logic [5:0]          energy_drop,
  input  logic                rank_drop,
  output logic                cfg_valid,
  output logic [7:0]          cfg_index,
  output logic [31:0]         cfg_data
);

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] FLAG_WIDTH = 16'h000C;
  localparam logic [15:0] FLAG_POS = 16'h0010;
  localparam logic [15:0] BIST_CMD = 16'h0014;
  localparam logic [15:0] BIST_FAIL0 = 16'h0018;
  localparam logic [15:0] BIST_FAIL3 = 16'h0024;
  localparam logic [15:0] HIST_OVERRUNS = 16'h0028;
  localparam logic [15:0] ENERGY_DROPS = 16'h002C;
  localparam logic [15:0] RANK_DROPS = 16'h0030;
  localparam logic [15:0] SNAP_COUNT = 16'h0034;
  localparam logic [15:0] RANK_SNAP = 16'h0038;
  localparam logic [15:0] RANK = 16'h0040;
  localparam logic [15:0] PCFG = 16'h0100;

  localparam logic [7:0] PWR_FLOOR = 8'h00;
  localparam logic [7:0] INNER_FLOOR = 8'h01;
  localparam logic [7:0] POL_THRESHOLD = 8'h02;
  localparam logic [7:0] SHIFTS = 8'h03;
  localparam logic [7:0] BAND_EN = 8'h04;
  localparam logic [7:0] CTRL_MIRROR = 8'h05;
  localparam logic [7:0] COEF = 8'h10;

  // The front beside the port captures a request and returns its result; the
  // body performs it a cycle later. A read of values held here is ready
  // eight cycles after the start. BIST_FAIL and RANK0 are asked for in the
  // north channel, and the read ends with the last word of the answer. The
  // answer to RANK0 is the newest ranking, entry 0 first, then entries 1 to
  // 15 and its count, which fill the held set. The register port is far
  // slower.
  localparam int STEPS = 8;
  localparam int ENTRIES = 16;

  // front
  logic                  request_synced;
  logic                  access_start;
  logic                  access_busy;
  logic                  access_end;
  logic                  access_dropped;
  logic                  access_write;
  logic [15:0]           access_address;
  logic [31:0]           access_data;
  logic [STEPS:1]        step;
  logic                  remote_hit;
  logic                  answer_wait;
  logic                  answer_first;
  logic                  answer_rank;
  logic                  remote_stage;
  logic                  remote_stage_last;
  logic [31:0]           remote_stage_data;

  // body
  logic                  body_write;
  logic [15:0]           body_address;
  logic [31:0]           body_data;
  logic                  write_strobe;
  logic                  hit_ctrl;
  logic                  hit_status;
  logic                  hit_flag_width;
  logic                  hit_bist_cmd;
  logic                  hit_overruns;
  logic                  hit_energy_drops;
  logic                  hit_rank_drops;
  logic                  ctrl_write;
  logic                  status_write;
  logic                  enable_accepted;
  logic                  pcfg_hit;
  logic [7:0]            pcfg_index;
  logic                  coef_hit;
  logic [3:0]            coef_index;
  logic                  pcfg_write;
  logic                  rank_hit;
  logic [31:0]           rank_group;
  logic [31:0]           control_value;
  logic [31:0]           config_value;
  logic [31:0]           control_group;
  logic [31:0]           config_group;
  logic [31:0]           read_result;

  // status from the other units, a register at this end
  logic                  sticky_stage;
  logic [8:0]            position_stage;
  logic                  bist_busy_stage;
  logic                  bist_done_stage;
  logic                  bist_fail_any_stage;
  logic                  history_busy_stage;
  logic                  overrun_stage;
  logic [5:0]            energy_drop_stage;
  logic                  rank_drop_stage;
  logic                  snapshot_stage;

  logic                  bist_refused_status;
  logic                  enable_refused_status;
  logic [15:0]           hist_overruns;
  logic [15:0]           energy_drops;
  logic [2:0]            energy_drop_count;
  logic [16:0]           energy_drop_sum;
  logic [15:0]           rank_drops;
  logic [15:0]           snap_count;

  logic [15:0]           pwr_floor;
  logic [15:0]           inner_floor;
  logic [15:0]           pol_threshold;
  logic [7:0]            shifts;
  logic [BANDS-1:0]      band_en;
  logic [15:0]           coef [BANDS];

  // held ranking, entries 1 to 15 and the count in the last place
  logic                  held_clk;
  logic [27:0]           held [ENTRIES];

  logic                  ctrl_hist_en;

  // request level from the register clock
  das_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_synced)
  );

  assign access_start = request_synced && !access_busy;
  assign access_end = (step[STEPS] && !answer_wait) || (answer_wait && remote_stage && remote_stage_last);

  // A request that falls before its acknowledge was given up by a register
  // reset. Its access still ends, remote answer included, but unanswered, so
  // that a request raised in the meantime waits and gets its own answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_dropped <= 1'b0;
      step <= '0;
      answer_wait <= 1'b0;
      answer_first <= 1'b0;
      answer_rank <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      if (access_start) begin
        access_busy <= 1'b1;
      end
      else if ((acknowledge && !request_synced) || (access_end && (access_dropped || !request_synced))) begin
        access_busy <= 1'b0;
      end
      if (access_start) begin
        access_dropped <= 1'b0;
      end
      else if (access_busy && !acknowledge && !request_synced) begin
        access_dropped <= 1'b1;
      end
      step <= {step[STEPS-1:1], access_start};
      if (step[2]) begin
        answer_wait <= remote_hit;
        answer_first <= 1'b1;
        answer_rank <= !body_write && body_address == RANK;
      end
      else if (remote_stage) begin
        answer_wait <= answer_wait && !remote_stage_last;
        answer_first <= 1'b0;
      end
      if (access_end && !access_dropped && request_synced) begin
        acknowledge <= 1'b1;
      end
      else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // the request fields are stable while the level is up
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= request_write;
      access_address <= {request_address[15:2], 2'b00};
      access_data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_wait && answer_first && remote_stage) begin
      read_data <= remote_stage_data;
    end
    else if (step[STEPS] && !answer_wait) begin
      read_data <= read_result;
    end
  end

  // body
  always_ff @(posedge clk) begin
    if (step[1]) begin
      body_write <= access_write;
      body_address <= access_address;
      body_data <= access_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_stage <= 1'b0;
      energy_drop_stage <= 6'd0;
      rank_drop_stage <= 1'b0;
      snapshot_stage <= 1'b0;
      remote_stage <= 1'b0;
      remote_stage_last <= 1'b0;
    end
    else begin
      overrun_stage <= history_overrun;
      energy_drop_stage <= energy_drop;
      rank_drop_stage <= rank_drop;
      snapshot_stage <= snapshot_start;
      remote_stage <= remote_done;
      remote_stage_last <= remote_last;
    end
  end

  always_ff @(posedge clk) begin
    sticky_stage <= flag_sticky;
    position_stage <= flag_position;
    bist_busy_stage <= bist_busy;
    bist_done_stage <= bist_done;
    bist_fail_any_stage <= bist_fail_any;
    history_busy_stage <= history_busy;
    remote_stage_data <= remote_data;
  end

  // remote reads are asked for where the values lie
  assign remote_hit = !body_write && ((body_address >= BIST_FAIL0 && body_address <= BIST_FAIL3) || body_address == RANK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_request <= 1'b0;
    end
    else begin
      remote_request <= step[2] && remote_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (step[2]) begin
      remote_address <= body_address[7:2];
    end
  end

  // decode
  always_ff @(posedge clk) begin
    hit_ctrl <= body_address == CTRL;
    hit_status <= body_address == STATUS;
    hit_flag_width <= body_address == FLAG_WIDTH;
    hit_bist_cmd <= body_address == BIST_CMD;
    hit_overruns <= body_address == HIST_OVERRUNS;
    hit_energy_drops <= body_address == ENERGY_DROPS;
    hit_rank_drops <= body_address == RANK_DROPS;
    pcfg_hit <= body_address >= PCFG && body_address < PCFG + 16'h0400;
    pcfg_index <= 8'(body_address[15:2] - PCFG[15:2]);
    rank_hit <= body_address == RANK_SNAP || (body_address >= RANK && body_address < RANK + 16'h0040);
  end

  // writes take effect four cycles after the start
  assign write_strobe = step[4] && body_write;
  assign ctrl_write = write_strobe && hit_ctrl;
  assign status_write = write_strobe && hit_status;
  // An enable is refused while BIST runs, and also while history is unsent
  // unless the extractor is already enabled, because only a rising enable
  // restarts the snapshot counts.
  assign enable_accepted = body_data[0] && !bist_busy_stage && (ctrl_enable || !history_busy_stage);
  assign coef_hit = pcfg_index >= COEF && pcfg_index < COEF + 8'(BANDS);
  assign coef_index = 4'(pcfg_index - COEF);
  assign pcfg_write = write_strobe && pcfg_hit;

  // control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_hist_en <= 1'b0;
      ctrl_rank_en <= 1'b0;
      ctrl_energy_en <= 1'b0;
      enable_rise <= 1'b0;
      flag_width <= 8'd16;
      sticky_clear <= 1'b0;
      bist_request <= 1'b0;
      bist_refused_status <= 1'b0;
      enable_refused_status <= 1'b0;
    end
    else begin
      if (ctrl_write) begin
        ctrl_enable <= enable_accepted;
        ctrl_hist_en <= body_data[1];
        ctrl_rank_en <= body_data[2];
        ctrl_energy_en <= body_data[3];
      end
      enable_rise <= ctrl_write && enable_accepted && !ctrl_enable;
      if (write_strobe && hit_flag_width) begin
        flag_width <= body_data[7:0];
      end
      sticky_clear <= status_write && body_data[0];
      bist_request <= write_strobe && hit_bist_cmd && body_data[0];
      if (bist_refused) begin
        bist_refused_status <= 1'b1;
      end
      else if (status_write && body_data[4]) begin
        bist_refused_status <= 1'b0;
      end
      if (ctrl_write && body_data[0] && !enable_accepted) begin
        enable_refused_status <= 1'b1;
      end
      else if (status_write && body_data[5]) begin
        enable_refused_status <= 1'b0;
      end
    end
  end

  // counters, a clear beats a count
  assign energy_drop_sum = {1'b0, energy_drops} + 17'(energy_drop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_overruns <= 16'd0;
      energy_drops <= 16'd0;
      energy_drop_count <= 3'd0;
      rank_drops <= 16'd0;
      snap_count <= 16'd0;
    end
    else begin
      energy_drop_count <= 3'($countones(energy_drop_stage));
      if (write_strobe && hit_overruns) begin
        hist_overruns <= 16'd0;
      end
      else if (overrun_stage && hist_overruns != 16'hFFFF) begin
        hist_overruns <= hist_overruns + 16'd1;
      end
      if (write_strobe && hit_energy_drops) begin
        energy_drops <= 16'd0;
      end
      else if (energy_drop_sum[16]) begin
        energy_drops <= 16'hFFFF;
      end
      else begin
        energy_drops <= energy_drop_sum[15:0];
      end
      if (write_strobe && hit_rank_drops) begin
        rank_drops <= 16'd0;
      end
      else if (rank_drop_stage && rank_drops != 16'hFFFF) begin
        rank_drops <= rank_drops + 16'd1;
      end
      if (snapshot_stage) begin
        snap_count <= snap_count + 16'd1;
      end
    end
  end

  // partition configuration shadow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_floor <= 16'h0400;
      inner_floor <= 16'h0400;
      pol_threshold <= 16'h0100;
      shifts <= 8'h43;
      band_en <= '1;
    end
    else if (pcfg_write) begin
      case (pcfg_index)
        PWR_FLOOR: pwr_floor <= body_data[15:0];
        INNER_FLOOR: inner_floor <= body_data[15:0];
        POL_THRESHOLD: pol_threshold <= body_data[15:0];
        SHIFTS: shifts <= body_data[7:0];
        BAND_EN: band_en <= body_data[BANDS-1:0];
        default: ;
      endcase
    end
  end

  for (genvar band = 0; band < BANDS; band++) begin : g_coef
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        coef[band] <= COEF_RESET[band];
      end
      else if (pcfg_write && pcfg_index == COEF + 8'(band)) begin
        coef[band] <= body_data[15:0];
      end
    end
  end

  // broadcast, CTRL goes out as its mirror
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end
    else begin
      cfg_valid <= ctrl_write || (pcfg_write && (pcfg_index < CTRL_MIRROR || coef_hit));
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_write) begin
      cfg_index <= CTRL_MIRROR;
      cfg_data <= {28'd0, body_data[3:1], enable_accepted};
    end
    else if (pcfg_write) begin
      cfg_index <= pcfg_index;
      cfg_data <= body_data;
    end
  end

  // read groups, each selected beside its registers
  always_comb begin
    case (body_address)
      ID: control_value = {16'h4844, 8'h01, 8'(BANDS)};
      CTRL: control_value = {28'd0, ctrl_energy_en, ctrl_rank_en, ctrl_hist_en, ctrl_enable};
      STATUS: control_value = {26'd0, enable_refused_status, bist_refused_status, bist_fail_any_stage, bist_done_stage, bist_busy_stage, sticky_stage};
      FLAG_WIDTH: control_value = {24'd0, flag_width};
      FLAG_POS: control_value = {sticky_stage, 22'd0, position_stage};
      HIST_OVERRUNS: control_value = {16'd0, hist_overruns};
      ENERGY_DROPS: control_value = {16'd0, energy_drops};
      RANK_DROPS: control_value = {16'd0, rank_drops};
      SNAP_COUNT: control_value = {16'd0, snap_count};
      default: control_value = 32'd0;
    endcase
  end

  always_comb begin
    config_value = 32'd0;
    if (coef_hit) begin
      for (int band = 0; band < BANDS; band++) begin
        if (coef_index == 4'(band)) begin
          config_value = {16'd0, coef[band]};
        end
      end
    end
    else begin
      case (pcfg_index)
        PWR_FLOOR: config_value = {16'd0, pwr_floor};
        INNER_FLOOR: config_value = {16'd0, inner_floor};
        POL_THRESHOLD: config_value = {16'd0, pol_threshold};
        SHIFTS: config_value = {24'd0, shifts};
        BAND_EN: config_value = 32'(band_en);
        CTRL_MIRROR: config_value = {28'd0, ctrl_energy_en, ctrl_rank_en, ctrl_hist_en, ctrl_enable};
        default: config_value = 32'd0;
      endcase
    end
  end

  // The groups follow their values every cycle, since the address holds
  // for the whole access, and are taken at step 7.
  always_ff @(posedge clk) begin
    control_group <= control_value;
    config_group <= pcfg_hit ? config_value : 32'd0;
    if (body_address == RANK_SNAP) begin
      rank_group <= {16'd0, held[ENTRIES-1][15:0]};
    end
    else begin
      rank_group <= {4'd0, held[4'(body_address[5:2] - 4'd1)]};
    end
  end

  // result of a read held here
  always_ff @(posedge clk) begin
    if (step[7]) begin
      if (pcfg_hit) begin
        read_result <= config_group;
      end
      else if (rank_hit) begin
        read_result <= rank_group;
      end
      else begin
        read_result <= control_group;
      end
    end
  end

  // held ranking, shifted in as the answer to a RANK0 read arrives
  das_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (!rst_n || (answer_rank && answer_wait && remote_stage)),
    .test_enable(test_mode),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int place = 0; place < ENTRIES; place++) begin
      if (!rst_n) begin
        held[place] <= 28'd0;
      end
      else if (place == ENTRIES - 1) begin
        held[place] <= remote_stage_data[27:0];
      end
      else begin
        held[place] <= held[(place + 1) % ENTRIES];
      end
    end
  end

endmodule
