module das_reg_file
  import das_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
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
  output logic                ctrl_hist_en,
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
  input  logic [6*NMACRO-1:0] bist_fail,
  input  logic [447:0]        rank_entries,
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
  localparam logic [15:0] BIST_FAIL1 = 16'h001C;
  localparam logic [15:0] BIST_FAIL2 = 16'h0020;
  localparam logic [15:0] BIST_FAIL3 = 16'h0024;
  localparam logic [15:0] HIST_OVERRUNS = 16'h0028;
  localparam logic [15:0] ENERGY_DROPS = 16'h002C;
  localparam logic [15:0] RANK_DROPS = 16'h0030;
  localparam logic [15:0] SNAP_COUNT = 16'h0034;
  localparam logic [15:0] RANK = 16'h0040;
  localparam logic [15:0] PCFG = 16'h0100;

  localparam logic [7:0] PWR_FLOOR = 8'h00;
  localparam logic [7:0] INNER_FLOOR = 8'h01;
  localparam logic [7:0] POL_THRESHOLD = 8'h02;
  localparam logic [7:0] SHIFTS = 8'h03;
  localparam logic [7:0] BAND_EN = 8'h04;
  localparam logic [7:0] CTRL_MIRROR = 8'h05;
  localparam logic [7:0] COEF = 8'h10;

  localparam int FAIL_WIDTH = 6 * NMACRO > 128 ? 6 * NMACRO : 128;

  logic                  request_synced;
  logic                  access_start;
  logic                  access_busy;
  logic                  access_valid;
  logic                  access_commit;
  logic                  access_write;
  logic [15:0]           access_address;
  logic [31:0]           access_data;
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
  logic [3:0]            rank_index;
  logic [31:0]           read_value;

  logic                  bist_refused_status;
  logic                  enable_refused_status;
  logic [15:0]           hist_overruns;
  logic [15:0]           energy_drops;
  logic [2:0]            energy_drop_count;
  logic [16:0]           energy_drop_sum;
  logic [15:0]           rank_drops;
  logic [15:0]           snap_count;
  logic [FAIL_WIDTH-1:0] fail_bits;

  logic [15:0]           pwr_floor;
  logic [15:0]           inner_floor;
  logic [15:0]           pol_threshold;
  logic [7:0]            shifts;
  logic [BANDS-1:0]      band_en;
  logic [15:0]           coef [BANDS];

  // request level from the register clock
  das_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_synced)
  );

  assign access_start = request_synced && !access_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      access_valid <= 1'b0;
      access_commit <= 1'b0;
      acknowledge <= 1'b0;
    end
    else begin
      if (access_start) begin
        access_busy <= 1'b1;
      end
      else if (acknowledge && !request_synced) begin
        access_busy <= 1'b0;
      end
      access_valid <= access_start;
      access_commit <= access_valid;
      if (access_commit) begin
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

  // decode, a cycle before the access commits
  always_ff @(posedge clk) begin
    hit_ctrl <= access_address == CTRL;
    hit_status <= access_address == STATUS;
    hit_flag_width <= access_address == FLAG_WIDTH;
    hit_bist_cmd <= access_address == BIST_CMD;
    hit_overruns <= access_address == HIST_OVERRUNS;
    hit_energy_drops <= access_address == ENERGY_DROPS;
    hit_rank_drops <= access_address == RANK_DROPS;
    pcfg_hit <= access_address >= PCFG && access_address < PCFG + 16'h0400;
    pcfg_index <= 8'(access_address[15:2] - PCFG[15:2]);
    rank_hit <= access_address >= RANK && access_address < RANK + 16'h0040;
  end

  assign write_strobe = access_commit && access_write;
  assign ctrl_write = write_strobe && hit_ctrl;
  assign status_write = write_strobe && hit_status;
  assign enable_accepted = access_data[0] && !bist_busy;
  assign coef_hit = pcfg_index >= COEF && pcfg_index < COEF + 8'(BANDS);
  assign coef_index = 4'(pcfg_index - COEF);
  assign pcfg_write = write_strobe && pcfg_hit;
  assign rank_index = access_address[5:2];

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
        ctrl_hist_en <= access_data[1];
        ctrl_rank_en <= access_data[2];
        ctrl_energy_en <= access_data[3];
      end
      enable_rise <= ctrl_write && enable_accepted && !ctrl_enable;
      if (write_strobe && hit_flag_width) begin
        flag_width <= access_data[7:0];
      end
      sticky_clear <= status_write && access_data[0];
      bist_request <= write_strobe && hit_bist_cmd && access_data[0];
      if (bist_refused) begin
        bist_refused_status <= 1'b1;
      end
      else if (status_write && access_data[4]) begin
        bist_refused_status <= 1'b0;
      end
      if (ctrl_write && access_data[0] && bist_busy) begin
        enable_refused_status <= 1'b1;
      end
      else if (status_write && access_data[5]) begin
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
      energy_drop_count <= 3'($countones(energy_drop));
      if (write_strobe && hit_overruns) begin
        hist_overruns <= 16'd0;
      end
      else if (history_overrun && hist_overruns != 16'hFFFF) begin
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
      else if (rank_drop && rank_drops != 16'hFFFF) begin
        rank_drops <= rank_drops + 16'd1;
      end
      if (snapshot_start) begin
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
        PWR_FLOOR: pwr_floor <= access_data[15:0];
        INNER_FLOOR: inner_floor <= access_data[15:0];
        POL_THRESHOLD: pol_threshold <= access_data[15:0];
        SHIFTS: shifts <= access_data[7:0];
        BAND_EN: band_en <= access_data[BANDS-1:0];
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
        coef[band] <= access_data[15:0];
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
      cfg_data <= {28'd0, access_data[3:1], enable_accepted};
    end
    else if (pcfg_write) begin
      cfg_index <= pcfg_index;
      cfg_data <= access_data;
    end
  end

  // read mux
  assign fail_bits = FAIL_WIDTH'(bist_fail);

  always_comb begin
    read_value = 32'd0;
    if (rank_hit) begin
      read_value = {4'd0, rank_entries[28*rank_index +: 28]};
    end
    else if (pcfg_hit) begin
      if (coef_hit) begin
        for (int band = 0; band < BANDS; band++) begin
          if (coef_index == 4'(band)) begin
            read_value = {16'd0, coef[band]};
          end
        end
      end
      else begin
        case (pcfg_index)
          PWR_FLOOR: read_value = {16'd0, pwr_floor};
          INNER_FLOOR: read_value = {16'd0, inner_floor};
          POL_THRESHOLD: read_value = {16'd0, pol_threshold};
          SHIFTS: read_value = {24'd0, shifts};
          BAND_EN: read_value = 32'(band_en);
          CTRL_MIRROR: read_value = {28'd0, ctrl_energy_en, ctrl_rank_en, ctrl_hist_en, ctrl_enable};
          default: read_value = 32'd0;
        endcase
      end
    end
    else begin
      case (access_address)
        ID: read_value = {16'h4844, 8'h01, 8'(BANDS)};
        CTRL: read_value = {28'd0, ctrl_energy_en, ctrl_rank_en, ctrl_hist_en, ctrl_enable};
        STATUS: read_value = {26'd0, enable_refused_status, bist_refused_status, bist_fail_any, bist_done, bist_busy, flag_sticky};
        FLAG_WIDTH: read_value = {24'd0, flag_width};
        FLAG_POS: read_value = {flag_sticky, 22'd0, flag_position};
        BIST_FAIL0: read_value = fail_bits[31:0];
        BIST_FAIL1: read_value = fail_bits[63:32];
        BIST_FAIL2: read_value = fail_bits[95:64];
        BIST_FAIL3: read_value = fail_bits[127:96];
        HIST_OVERRUNS: read_value = {16'd0, hist_overruns};
        ENERGY_DROPS: read_value = {16'd0, energy_drops};
        RANK_DROPS: read_value = {16'd0, rank_drops};
        SNAP_COUNT: read_value = {16'd0, snap_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_commit) begin
      read_data <= read_value;
    end
  end

endmodule
