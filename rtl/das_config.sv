module das_config
  import das_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_valid,
  input  logic [7:0]         cfg_addr,
  // every PCFG field lies in the low half
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]        pwr_floor,
  output logic [15:0]        inner_floor,
  output logic [15:0]        pol_threshold,
  output logic [3:0]         act_shift,
  output logic [3:0]         base_shift,
  output logic [BANDS-1:0]   band_en,
  output logic [BANDS*16-1:0] coef,
  output logic               enable,
  output logic               hist_en,
  output logic               energy_en,
  output logic               enable_rise
);

  localparam logic [7:0] PWR_FLOOR = 8'h00;
  localparam logic [7:0] INNER_FLOOR = 8'h01;
  localparam logic [7:0] POL_THRESHOLD = 8'h02;
  localparam logic [7:0] SHIFTS = 8'h03;
  localparam logic [7:0] BAND_EN = 8'h04;
  localparam logic [7:0] CTRL = 8'h05;
  localparam logic [7:0] COEF = 8'h10;

  logic        write_valid;
  logic [7:0]  write_index;
  logic [15:0] write_data;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= cfg_addr;
    write_data <= cfg_wdata[15:0];
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_floor <= 16'h0400;
      inner_floor <= 16'h0400;
      pol_threshold <= 16'h0100;
      act_shift <= 4'd3;
      base_shift <= 4'd4;
      band_en <= '1;
      enable <= 1'b0;
      hist_en <= 1'b0;
      energy_en <= 1'b0;
      enable_rise <= 1'b0;
    end
    else begin
      enable_rise <= write_valid && write_index == CTRL && write_data[0] && !enable;
      if (write_valid) begin
        case (write_index)
          PWR_FLOOR: pwr_floor <= write_data;
          INNER_FLOOR: inner_floor <= write_data;
          POL_THRESHOLD: pol_threshold <= write_data;
          SHIFTS: begin
            act_shift <= write_data[3:0];
            base_shift <= write_data[7:4];
          end
          BAND_EN: band_en <= write_data[BANDS-1:0];
          CTRL: begin
            enable <= write_data[0];
            hist_en <= write_data[1];
            energy_en <= write_data[3];
          end
          default: ;
        endcase
      end
    end
  end

  for (genvar band = 0; band < BANDS; band++) begin : g_coef
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        coef[16*band +: 16] <= COEF_RESET[band];
      end
      else if (write_valid && write_index == COEF + 8'(band)) begin
        coef[16*band +: 16] <= write_data;
      end
    end
  end

endmodule
