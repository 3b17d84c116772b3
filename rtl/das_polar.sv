module das_polar
  import das_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        compare_clk,
  input  logic        magnitude_clk,
  input  logic        event_clk,
  input  logic [12:0] re_code,
  input  logic [12:0] im_code,
  input  logic [12:0] current_code,
  input  logic [12:0] previous_code,
  input  logic [15:0] baseline,
  input  logic [15:0] pwr_floor,
  input  logic [15:0] inner_floor,
  input  logic [15:0] pol_threshold,
  input  logic        valid,
  input  logic        prime,
  input  logic [5:0]  index,
  input  logic        bist_mode,
  output logic [15:0] change,
  output logic        zero_phase,
  output logic        evt_valid,
  output logic [5:0]  evt_index
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]        re_minus_im;
  logic [12:0]        im_minus_re;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0]        maximum;
  logic [12:4]        difference;
  logic [13:0]        power_sum;
  logic               power_low;
  logic [5:0]         correction_index;
  logic [13:0]        magnitude;
  logic [13:0]        magnitude_power_sum;
  logic               magnitude_power_low;
  logic [16:0]        threshold;
  logic signed [15:0] polar_change;
  logic               inner_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0]        excess;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               threshold_passed;
  logic               event_found;

  // larger code and difference of the two magnitude codes
  assign re_minus_im = {1'b0, re_code} - {1'b0, im_code};
  assign im_minus_re = im_code - re_code;

  always_ff @(posedge compare_clk) begin
    maximum <= re_minus_im[13] ? im_code : re_code;
    difference <= re_minus_im[13] ? im_minus_re[12:4] : re_minus_im[12:4];
    power_sum <= 14'(current_code) + 14'(previous_code);
    power_low <= (16'(current_code) < pwr_floor) | (16'(previous_code) < pwr_floor);
  end

  // L2 and the event threshold
  assign correction_index = (difference[12:10] != 3'd0) ? 6'd63 : difference[9:4];

  always_ff @(posedge magnitude_clk) begin
    magnitude <= {maximum, 1'b0} + 14'(MAGNITUDE_TABLE[correction_index]);
    magnitude_power_sum <= power_sum;
    magnitude_power_low <= power_low;
    threshold <= 17'(baseline) + 17'(pol_threshold);
  end

  // d and the comparison d > b + POL_THRESHOLD are formed side by side
  assign polar_change = 16'(magnitude_power_sum) - 16'(magnitude);
  assign inner_low = 16'(magnitude) < inner_floor;
  assign excess = 19'(magnitude_power_sum) + ~19'(magnitude) + ~19'(threshold) + 19'd1;
  assign threshold_passed = inner_low ? (threshold < 17'd65535) : ~excess[18];
  assign event_found = valid & ~prime & ~bist_mode & ~magnitude_power_low & threshold_passed;

  always_ff @(posedge event_clk) begin
    if (prime || magnitude_power_low) begin
      change <= 16'd0;
    end else if (inner_low) begin
      change <= 16'hffff;
    end else if (polar_change < 0) begin
      change <= 16'd0;
    end else begin
      change <= polar_change;
    end
    zero_phase <= prime | magnitude_power_low | inner_low;
    evt_index <= index;
  end

  // event port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= event_found;
    end
  end

endmodule
