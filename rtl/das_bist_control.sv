module das_bist_control
  import das_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                request,
  input  logic                extractor_enable,
  input  logic                history_busy,
  output logic                start,
  input  logic [5:0]          bist_done,
  input  logic [6*NMACRO-1:0] bist_fail,
  output logic                busy,
  output logic                done,
  output logic                fail_any,
  input  logic                remote_request,
  input  logic [5:0]          remote_address,
  output logic                remote_done,
  output logic                remote_last,
  output logic [31:0]         remote_data,
  output logic                refused
);

  // the start reaches the partitions through the configuration bus, and
  // their done bits come back low within twelve cycles
  localparam logic [3:0] START_WAIT = 4'd12;
  localparam int FAILS = 6 * NMACRO;
  localparam int FAIL_WIDTH = FAILS > 128 ? FAILS : 128;

  logic [2:0]            pair_done;
  logic [2*NMACRO-1:0]   pair_fail [3];
  logic                  all_done;
  logic                  capture;
  logic                  shifting;
  logic [7:0]            shift_count;
  logic [FAILS-1:0]      fail_bits;
  logic [3:0]            wait_count;
  logic                  accepted;
  logic [FAIL_WIDTH-1:0] fail_padded;
  logic                  read_port;
  logic [5:0]            address_port;
  logic [1:0]            fail_index;
  logic                  request_port;
  logic                  enable_port;
  logic                  history_port;
  logic                  reset_n;

  // reset registered on entry, beside this unit
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // one register between each two partitions, at their pins
  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pair_done[pair] <= 1'b0;
      end
      else begin
        pair_done[pair] <= bist_done[2*pair] && bist_done[2*pair+1];
      end
    end

    // The fail bits are taken once the run ends and then shifted one a
    // cycle toward u_part0's pair and on to this unit, so that a single wire
    // crosses each stretch of the channel.
    always_ff @(posedge clk) begin
      if (capture) begin
        pair_fail[pair] <= bist_fail[2*NMACRO*pair +: 2*NMACRO];
      end
      else if (shifting) begin
        pair_fail[pair] <= {pair < 2 ? pair_fail[(pair + 1) % 3][0] : 1'b0, pair_fail[pair][2*NMACRO-1:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shifting && !capture) begin
      fail_bits <= {pair_fail[0][0], fail_bits[FAILS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      all_done <= 1'b0;
    end
    else begin
      all_done <= &pair_done;
    end
  end

  // port registers for the register file's request and the readout's state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_port <= 1'b0;
    end
    else begin
      request_port <= request;
    end
  end

  always_ff @(posedge clk) begin
    enable_port <= extractor_enable;
    history_port <= history_busy;
  end

  // a start while running is ignored
  assign accepted = request_port && !busy && !enable_port && !history_port;

  // the run, then the fail bits' shift
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
      refused <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      wait_count <= 4'd0;
      capture <= 1'b0;
      shifting <= 1'b0;
      shift_count <= 8'd0;
    end
    else begin
      start <= accepted;
      refused <= request_port && !busy && (enable_port || history_port);
      capture <= 1'b0;
      if (accepted) begin
        busy <= 1'b1;
        done <= 1'b0;
        wait_count <= START_WAIT;
      end
      else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end
      else if (busy && all_done && !capture && !shifting) begin
        capture <= 1'b1;
        shifting <= 1'b1;
        shift_count <= 8'(FAILS);
      end
      else if (shifting && !capture) begin
        shift_count <= shift_count - 8'd1;
        if (shift_count == 8'd1) begin
          shifting <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // BIST_FAIL reads are served here, shown once done
  assign fail_padded = done ? FAIL_WIDTH'(fail_bits) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_any <= 1'b0;
    end
    else begin
      fail_any <= fail_padded != '0;
    end
  end

  // BIST_FAIL reads, a stage each way, answered in one word
  assign remote_last = remote_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_port <= 1'b0;
      remote_done <= 1'b0;
    end
    else begin
      read_port <= remote_request;
      remote_done <= read_port && address_port >= 6'd6 && address_port <= 6'd9;
    end
  end

  assign fail_index = 2'(address_port - 6'd6);

  always_ff @(posedge clk) begin
    address_port <= remote_address;
    remote_data <= fail_padded[32*fail_index +: 32];
  end

endmodule
