module das_partition
  import das_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              pos_valid,
  input  logic              pos_sop,
  input  logic [79:0]       pos_data,
  output logic              evt_valid,
  output logic [5:0]        evt_index,
  output logic              act_valid,
  output logic              act_ranked,
  output logic [5:0]        act_index,
  output logic [15:0]       act_value,
  output logic              act_open,
  output logic              act_close,
  input  logic              act_credit,
  input  logic              ro_cmd_valid,
  input  logic              ro_cmd_energy,
  input  logic [5:0]        ro_cmd_slot,
  output logic              ro_valid,
  input  logic              ro_ready,
  output logic [63:0]       ro_data,
  output logic              ro_last,
  output logic              en_pending,
  output logic              en_drop,
  output logic              hist_done,
  output logic [15:0]       hist_snap,
  input  logic              cfg_valid,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  input  logic              bist_start,
  output logic              bist_done,
  output logic [NMACRO-1:0] bist_fail,
  // scan chains are stitched after the floorplan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [7:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]        scan_out
);

  // configuration
  logic [15:0]         pwr_floor;
  logic [15:0]         inner_floor;
  logic [15:0]         pol_threshold;
  logic [3:0]          act_shift;
  logic [3:0]          base_shift;
  logic [BANDS-1:0]    band_en;
  logic [BANDS*16-1:0] coef;
  logic                enable;
  logic                hist_en;
  logic                energy_en;
  logic                enable_rise;

  // memory test
  logic                bist_mode;
  logic                rf_rd_en;
  logic [5:0]          rf_rd_addr;
  logic                rf_wr_en;
  logic [5:0]          rf_wr_addr;
  logic [63:0]         rf_wr_data;
  logic [NRF*64-1:0]   regfile_data;
  logic                hb_en;
  logic                hb_we;
  logic [7:0]          hb_addr;
  logic [63:0]         hb_wdata;
  logic [8*64-1:0]     hb_rdata;

  // input and control pipeline
  logic                stats_rd_en;
  logic [5:0]          stats_rd_addr;
  logic                input_valid;
  logic [5:0]          input_index;
  logic [5:0]          input_slot;
  logic                input_sop;
  logic                input_first;
  logic                input_prime;
  logic [79:0]         matrix;
  logic [15:2]         stage_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:1]         valid;
  logic [15:1][5:0]    index;
  logic [14:1]         sop;
  logic [14:1]         first;
  logic [14:1]         prime;
  logic [13:2]         block_start;
  logic [14:2]         block_end;
  /* verilator lint_on UNUSEDSIGNAL */

  // datapath
  logic [21:0]         re_magnitude;
  logic [21:0]         im_magnitude;
  logic [21:0]         current_power;
  logic [21:0]         previous_power;
  logic signed [22:0]  start_y;
  logic [2:0]          start_direction;
  logic                re_negative;
  logic [12:0]         re_code;
  logic [12:0]         im_code;
  logic [12:0]         current_code;
  logic [12:0]         previous_code;
  logic [15:0]         change;
  logic                zero_phase;
  logic [15:0]         phase;
  logic [15:0]         baseline;
  logic [15:0]         change_delayed;
  logic [63:0]         stats_wr_data;
  logic                energy_request;
  logic                activity_valid;
  logic                activity_sop;
  logic [5:0]          activity_index;
  logic [15:0]         activity_value;
  logic [BANDS-1:0]    band_rd_en;
  logic [BANDS-1:0]    band_wr_en;
  logic [BANDS*64-1:0] band_wr_data;

  // energy record and history
  logic                en_rec_valid;
  logic [15:0]         en_rec_snap;
  logic [4:0]          en_rec_exp;
  logic [5:0]          en_rec_index;
  logic [191:0]        en_rec_energy;
  logic                hist_wr_valid;
  logic [2:0]          hist_wr_bank;
  logic [7:0]          hist_wr_addr;
  logic [63:0]         hist_wr_data;
  logic                hist_rd_req;
  logic [2:0]          hist_rd_bank;
  logic [7:0]          hist_rd_addr;
  logic                hist_rd_grant;
  logic                hist_rd_next_req;
  logic [2:0]          hist_rd_next_bank;
  logic [7:0]          hist_rd_next_addr;
  logic                hist_rd_next_grant;
  logic                hist_rd_valid;
  logic [63:0]         hist_rd_data;

  // reset port register
  logic                reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  assign scan_out = 8'd0;

  das_config u_config (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .pwr_floor     (pwr_floor),
    .inner_floor   (inner_floor),
    .pol_threshold (pol_threshold),
    .act_shift     (act_shift),
    .base_shift    (base_shift),
    .band_en       (band_en),
    .coef          (coef),
    .enable        (enable),
    .hist_en       (hist_en),
    .energy_en     (energy_en),
    .enable_rise   (enable_rise)
  );

  das_bist u_bist (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .bist_mode  (bist_mode),
    .rf_rd_en   (rf_rd_en),
    .rf_rd_addr (rf_rd_addr),
    .rf_wr_en   (rf_wr_en),
    .rf_wr_addr (rf_wr_addr),
    .rf_wr_data (rf_wr_data),
    .rf_rd_data (regfile_data),
    .hb_en      (hb_en),
    .hb_we      (hb_we),
    .hb_addr    (hb_addr),
    .hb_wdata   (hb_wdata),
    .hb_rdata   (hb_rdata)
  );

  // positions in
  das_input u_input (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .pos_valid     (pos_valid),
    .pos_sop       (pos_sop),
    .pos_data      (pos_data),
    .enable        (enable),
    .enable_rise   (enable_rise),
    .bist_mode     (bist_mode),
    .stats_rd_en   (stats_rd_en),
    .stats_rd_addr (stats_rd_addr),
    .valid         (input_valid),
    .index         (input_index),
    .slot          (input_slot),
    .sop           (input_sop),
    .first         (input_first),
    .prime         (input_prime),
    .matrix        (matrix)
  );

  das_control u_control (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .input_valid (input_valid),
    .input_index (input_index),
    .input_slot  (input_slot),
    .input_sop   (input_sop),
    .input_first (input_first),
    .input_prime (input_prime),
    .stage_clk   (stage_clk),
    .valid       (valid),
    .index       (index),
    .sop         (sop),
    .first       (first),
    .prime       (prime),
    .block_start (block_start),
    .block_end   (block_end)
  );

  // statistics memories, matrix[63:0] written as soon as it arrives
  das_regfile u_stats0 (
    .clk          (core_clk),
    .rd_en        (stats_rd_en),
    .rd_addr      (stats_rd_addr),
    .rd_data      (regfile_data[0 +: 64]),
    .wr_en        (valid[1]),
    .wr_addr      (index[1]),
    .wr_data      (matrix[63:0]),
    .bist_mode    (bist_mode),
    .bist_rd_en   (rf_rd_en),
    .bist_rd_addr (rf_rd_addr),
    .bist_wr_en   (rf_wr_en),
    .bist_wr_addr (rf_wr_addr),
    .bist_wr_data (rf_wr_data)
  );

  das_regfile u_stats1 (
    .clk          (core_clk),
    .rd_en        (stats_rd_en),
    .rd_addr      (stats_rd_addr),
    .rd_data      (regfile_data[64 +: 64]),
    .wr_en        (valid[15]),
    .wr_addr      (index[15]),
    .wr_data      (stats_wr_data),
    .bist_mode    (bist_mode),
    .bist_rd_en   (rf_rd_en),
    .bist_rd_addr (rf_rd_addr),
    .bist_wr_en   (rf_wr_en),
    .bist_wr_addr (rf_wr_addr),
    .bist_wr_data (rf_wr_data)
  );

  // inner product, powers and log codes
  das_products u_products (
    .previous_clk    (stage_clk[2]),
    .product_clk     (stage_clk[3]),
    .partial_clk     (stage_clk[4]),
    .sum_clk         (stage_clk[5]),
    .previous_word   (regfile_data[79:0]),
    .current_word    (matrix),
    .re_magnitude    (re_magnitude),
    .im_magnitude    (im_magnitude),
    .current_power   (current_power),
    .previous_power  (previous_power),
    .start_y         (start_y),
    .start_direction (start_direction),
    .re_negative     (re_negative)
  );

  das_log2 u_log_re (
    .leading_clk (stage_clk[6]),
    .value       (re_magnitude),
    .code        (re_code)
  );

  das_log2 u_log_im (
    .leading_clk (stage_clk[6]),
    .value       (im_magnitude),
    .code        (im_code)
  );

  das_log2 u_log_current (
    .leading_clk (stage_clk[6]),
    .value       (current_power),
    .code        (current_code)
  );

  das_log2 u_log_previous (
    .leading_clk (stage_clk[6]),
    .value       (previous_power),
    .code        (previous_code)
  );

  // polarization change and event
  das_polar u_polar (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .compare_clk   (stage_clk[7]),
    .magnitude_clk (stage_clk[8]),
    .event_clk     (stage_clk[9]),
    .re_code       (re_code),
    .im_code       (im_code),
    .current_code  (current_code),
    .previous_code (previous_code),
    .baseline      (baseline),
    .pwr_floor     (pwr_floor),
    .inner_floor   (inner_floor),
    .pol_threshold (pol_threshold),
    .valid         (valid[8]),
    .prime         (prime[8]),
    .index         (index[8]),
    .bist_mode     (bist_mode),
    .change        (change),
    .zero_phase    (zero_phase),
    .evt_valid     (evt_valid),
    .evt_index     (evt_index)
  );

  // phase step
  das_cordic u_cordic (
    .iteration_clk   (stage_clk[13:6]),
    .start_x         (re_magnitude),
    .start_y         (start_y),
    .start_direction (start_direction),
    .start_negative  (re_negative),
    .zero_phase      (zero_phase),
    .phase           (phase)
  );

  // activity, baseline and block flag
  das_stats u_stats (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .stage_clk      (stage_clk),
    .stored_word    (regfile_data[112:80]),
    .matrix_high    (matrix[79:64]),
    .change         (change),
    .phase          (phase),
    .act_shift      (act_shift),
    .base_shift     (base_shift),
    .energy_en      (energy_en),
    .block_start    (block_start[13]),
    .valid          (valid[14]),
    .sop            (sop[14]),
    .prime          (prime[14]),
    .block_end      (block_end[14]),
    .index          (index[14]),
    .baseline       (baseline),
    .change_delayed (change_delayed),
    .stats_wr_data  (stats_wr_data),
    .energy_request (energy_request),
    .act_valid      (activity_valid),
    .act_sop        (activity_sop),
    .act_index      (activity_index),
    .act_value      (activity_value)
  );

  // ranking list of this lane, sent to the top's merge
  das_rank_lane u_rank (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .valid      (activity_valid),
    .sop        (activity_sop),
    .discard    (enable_rise),
    .index      (activity_index),
    .activity   (activity_value),
    .send_valid (act_valid),
    .send_ranked(act_ranked),
    .send_index (act_index),
    .send_value (act_value),
    .opened     (act_open),
    .closed     (act_close),
    .credit     (act_credit)
  );

  // band filters
  for (genvar band = 0; band < BANDS; band++) begin : band_lane
    das_goertzel_lane u_lane (
      .clk          (core_clk),
      .rst_n        (reset_n),
      .test_mode    (test_mode),
      .band_enable  (band_en[band]),
      .coefficient  (coef[16*band +: 16]),
      .valid        (valid[11]),
      .prime        (prime[11]),
      .block_start  (block_start[12]),
      .phase        (phase),
      .rd_en        (band_rd_en[band]),
      .rd_data      (regfile_data[64*(band+2) +: 64]),
      .wr_en        (band_wr_en[band]),
      .wr_data      (band_wr_data[64*band +: 64])
    );

    das_regfile u_band (
      .clk          (core_clk),
      .rd_en        (band_rd_en[band]),
      .rd_addr      (index[11]),
      .rd_data      (regfile_data[64*(band+2) +: 64]),
      .wr_en        (band_wr_en[band]),
      .wr_addr      (index[15]),
      .wr_data      (band_wr_data[64*band +: 64]),
      .bist_mode    (bist_mode),
      .bist_rd_en   (rf_rd_en),
      .bist_rd_addr (rf_rd_addr),
      .bist_wr_en   (rf_wr_en),
      .bist_wr_addr (rf_wr_addr),
      .bist_wr_data (rf_wr_data)
    );
  end

  das_energy u_energy (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .request       (energy_request),
    .lane_state    (band_wr_data),
    .lane_update   (band_wr_en),
    .coef          (coef),
    .index         (index[15]),
    .count_valid   (valid[14]),
    .count_sop     (sop[14]),
    .count_first   (first[14]),
    .en_rec_valid  (en_rec_valid),
    .en_rec_snap   (en_rec_snap),
    .en_rec_exp    (en_rec_exp),
    .en_rec_index  (en_rec_index),
    .en_rec_energy (en_rec_energy)
  );

  // history
  das_capture u_capture (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .hist_en   (hist_en),
    .valid     (valid[13]),
    .index     (index[13]),
    .sop       (sop[13]),
    .first     (first[13]),
    .phase     (phase),
    .change    (change_delayed),
    .wr_valid  (hist_wr_valid),
    .wr_bank   (hist_wr_bank),
    .wr_addr   (hist_wr_addr),
    .wr_data   (hist_wr_data),
    .hist_done (hist_done),
    .hist_snap (hist_snap)
  );

  das_history u_history (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .wr_valid      (hist_wr_valid),
    .wr_bank       (hist_wr_bank),
    .wr_addr       (hist_wr_addr),
    .wr_data       (hist_wr_data),
    .rd_req        (hist_rd_req),
    .rd_bank       (hist_rd_bank),
    .rd_addr       (hist_rd_addr),
    .rd_grant      (hist_rd_grant),
    .rd_next_req   (hist_rd_next_req),
    .rd_next_bank  (hist_rd_next_bank),
    .rd_next_addr  (hist_rd_next_addr),
    .rd_next_grant (hist_rd_next_grant),
    .rd_valid      (hist_rd_valid),
    .rd_data       (hist_rd_data),
    .bist_mode     (bist_mode),
    .bist_en       (hb_en),
    .bist_we       (hb_we),
    .bist_addr     (hb_addr),
    .bist_wdata    (hb_wdata),
    .bist_rdata    (hb_rdata)
  );

  das_readout u_readout (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .ro_cmd_valid       (ro_cmd_valid),
    .ro_cmd_energy      (ro_cmd_energy),
    .ro_cmd_slot        (ro_cmd_slot),
    .ro_valid           (ro_valid),
    .ro_ready           (ro_ready),
    .ro_data            (ro_data),
    .ro_last            (ro_last),
    .en_pending         (en_pending),
    .en_drop            (en_drop),
    .en_rec_valid       (en_rec_valid),
    .en_rec_snap        (en_rec_snap),
    .en_rec_exp         (en_rec_exp),
    .en_rec_index       (en_rec_index),
    .en_rec_energy      (en_rec_energy),
    .hist_rd_req        (hist_rd_req),
    .hist_rd_bank       (hist_rd_bank),
    .hist_rd_addr       (hist_rd_addr),
    .hist_rd_grant      (hist_rd_grant),
    .hist_rd_next_req   (hist_rd_next_req),
    .hist_rd_next_bank  (hist_rd_next_bank),
    .hist_rd_next_addr  (hist_rd_next_addr),
    .hist_rd_next_grant (hist_rd_next_grant),
    .hist_rd_valid      (hist_rd_valid),
    .hist_rd_data       (hist_rd_data)
  );

endmodule
