module das_bist
  import das_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              bist_start,
  output logic              bist_done,
  output logic [NMACRO-1:0] bist_fail,
  output logic              bist_mode,
  output logic              rf_rd_en,
  output logic [5:0]        rf_rd_addr,
  output logic              rf_wr_en,
  output logic [5:0]        rf_wr_addr,
  output logic [63:0]       rf_wr_data,
  input  logic [NRF*64-1:0] rf_rd_data,
  output logic              hb_en,
  output logic              hb_we,
  output logic [7:0]        hb_addr,
  output logic [63:0]       hb_wdata,
  input  logic [8*64-1:0]   hb_rdata
);

  localparam int BANKS = 8;
  localparam int CHECK_STAGES = 3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // march c- elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0
  function automatic logic element_down(logic [2:0] element);
    return element >= 3'd3;
  endfunction

  function automatic logic element_reads(logic [2:0] element);
    return element != 3'd0;
  endfunction

  function automatic logic element_writes(logic [2:0] element);
    return element != LAST_ELEMENT;
  endfunction

  function automatic logic element_read_value(logic [2:0] element);
    return element == 3'd2 || element == 3'd4;
  endfunction

  function automatic logic element_write_value(logic [2:0] element);
    return element == 3'd1 || element == 3'd3;
  endfunction

  logic start_request;
  logic engine_enable;
  logic engine_clk;
  logic start;
  logic finish;

  logic       rf_busy;
  logic       rf_background;
  logic [2:0] rf_element;
  logic [5:0] rf_address;
  logic       rf_gap;
  logic       rf_operation;
  logic       rf_write_pending;
  logic [5:0] rf_write_pending_address;
  logic       rf_write_pending_value;
  logic       rf_write_value;
  logic [CHECK_STAGES-1:0] rf_check;
  logic [CHECK_STAGES-1:0] rf_expect;
  logic [63:0] rf_read_word [NRF];

  logic       hb_busy;
  logic       hb_background;
  logic [2:0] hb_element;
  logic [7:0] hb_address;
  logic       hb_phase;
  logic       hb_both;
  logic       hb_read;
  logic       hb_write;
  logic       hb_advance;
  logic       hb_write_value;
  logic [CHECK_STAGES-1:0] hb_check;
  logic [CHECK_STAGES-1:0] hb_expect;

  // start port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end
    else begin
      start_request <= bist_start;
    end
  end

  // The engine clock also runs during reset, so that the synchronous reset
  // reaches the gated flops.
  assign engine_enable = start_request || bist_mode || !rst_n;

  das_clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (engine_enable),
    .test_enable(test_mode),
    .gated_clk  (engine_clk)
  );

  assign start = start_request && !bist_mode;
  assign finish = bist_mode && !rf_busy && !hb_busy && !rf_write_pending && !rf_wr_en && rf_check == '0 && hb_check == '0;

  // run control
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_done <= 1'b0;
    end
    else if (start) begin
      bist_mode <= 1'b1;
      bist_done <= 1'b0;
    end
    else if (finish) begin
      bist_mode <= 1'b0;
      bist_done <= 1'b1;
    end
  end

  // regfile sequence
  assign rf_operation = rf_busy && !rf_gap;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      rf_busy <= 1'b0;
      rf_gap <= 1'b0;
    end
    else if (start) begin
      rf_busy <= 1'b1;
      rf_gap <= 1'b0;
      rf_background <= 1'b0;
      rf_element <= 3'd0;
      rf_address <= 6'd0;
    end
    else if (rf_gap) begin
      rf_gap <= 1'b0;
    end
    else if (rf_busy) begin
      if (rf_address == (element_down(rf_element) ? 6'd0 : 6'd63)) begin
        // one idle cycle lets the last write land before the next element reads
        rf_gap <= 1'b1;
        if (rf_element == LAST_ELEMENT) begin
          rf_element <= 3'd0;
          rf_address <= 6'd0;
          rf_background <= 1'b1;
          rf_busy <= !rf_background;
        end
        else begin
          rf_element <= rf_element + 3'd1;
          rf_address <= element_down(rf_element + 3'd1) ? 6'd63 : 6'd0;
        end
      end
      else if (element_down(rf_element)) begin
        rf_address <= rf_address - 6'd1;
      end
      else begin
        rf_address <= rf_address + 6'd1;
      end
    end
  end

  // the write trails the read of the same word by one cycle
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      rf_rd_en <= 1'b0;
      rf_write_pending <= 1'b0;
      rf_wr_en <= 1'b0;
    end
    else begin
      rf_rd_en <= rf_operation && element_reads(rf_element);
      rf_write_pending <= rf_operation && element_writes(rf_element);
      rf_wr_en <= rf_write_pending;
    end
  end

  always_ff @(posedge engine_clk) begin
    rf_rd_addr <= rf_address;
    rf_write_pending_address <= rf_address;
    rf_write_pending_value <= element_write_value(rf_element) ^ rf_background;
    rf_wr_addr <= rf_write_pending_address;
    rf_write_value <= rf_write_pending_value;
  end

  assign rf_wr_data = {64{rf_write_value}};

  // bank sequence
  assign hb_both = element_reads(hb_element) && element_writes(hb_element);
  assign hb_read = hb_busy && element_reads(hb_element) && !(hb_both && hb_phase);
  assign hb_write = hb_busy && element_writes(hb_element) && !(hb_both && !hb_phase);
  assign hb_advance = hb_busy && !(hb_both && !hb_phase);

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      hb_busy <= 1'b0;
    end
    else if (start) begin
      hb_busy <= 1'b1;
      hb_background <= 1'b0;
      hb_element <= 3'd0;
      hb_address <= 8'd0;
      hb_phase <= 1'b0;
    end
    else if (hb_busy) begin
      hb_phase <= hb_both && !hb_phase;
      if (hb_advance) begin
        if (hb_address == (element_down(hb_element) ? 8'd0 : 8'd255)) begin
          if (hb_element == LAST_ELEMENT) begin
            hb_element <= 3'd0;
            hb_address <= 8'd0;
            hb_background <= 1'b1;
            hb_busy <= !hb_background;
          end
          else begin
            hb_element <= hb_element + 3'd1;
            hb_address <= element_down(hb_element + 3'd1) ? 8'd255 : 8'd0;
          end
        end
        else if (element_down(hb_element)) begin
          hb_address <= hb_address - 8'd1;
        end
        else begin
          hb_address <= hb_address + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      hb_en <= 1'b0;
      hb_we <= 1'b0;
    end
    else begin
      hb_en <= hb_read || hb_write;
      hb_we <= hb_write;
    end
  end

  always_ff @(posedge engine_clk) begin
    hb_addr <= hb_address;
    hb_write_value <= element_write_value(hb_element) ^ hb_background;
  end

  assign hb_wdata = {64{hb_write_value}};

  // compare pipelines
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      rf_check <= '0;
      hb_check <= '0;
    end
    else begin
      rf_check <= {rf_check[CHECK_STAGES-2:0], rf_operation && element_reads(rf_element)};
      hb_check <= {hb_check[CHECK_STAGES-2:0], hb_read};
    end
  end

  always_ff @(posedge engine_clk) begin
    rf_expect <= {rf_expect[CHECK_STAGES-2:0], element_read_value(rf_element) ^ rf_background};
    hb_expect <= {hb_expect[CHECK_STAGES-2:0], element_read_value(hb_element) ^ hb_background};
  end

  // regfile words are registered here, bank words in the history unit
  for (genvar macro = 0; macro < NRF; macro++) begin : g_rf_word
    always_ff @(posedge engine_clk) begin
      if (rf_check[1]) begin
        rf_read_word[macro] <= rf_rd_data[64*macro +: 64];
      end
    end
  end

  // fail bits
  for (genvar macro = 0; macro < NRF; macro++) begin : g_rf_fail
    always_ff @(posedge engine_clk) begin
      if (!rst_n || start) begin
        bist_fail[macro] <= 1'b0;
      end
      else if (rf_check[2] && rf_read_word[macro] != {64{rf_expect[2]}}) begin
        bist_fail[macro] <= 1'b1;
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_hb_fail
    always_ff @(posedge engine_clk) begin
      if (!rst_n || start) begin
        bist_fail[NRF+bank] <= 1'b0;
      end
      else if (hb_check[2] && hb_rdata[64*bank +: 64] != {64{hb_expect[2]}}) begin
        bist_fail[NRF+bank] <= 1'b1;
      end
    end
  end

endmodule
