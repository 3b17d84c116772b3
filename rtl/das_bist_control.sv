module das_bist_control
  import das_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                request,
  input  logic                extractor_enable,
  input  logic                history_busy,
  output logic [5:0]          bist_start,
  input  logic [5:0]          bist_done,
  input  logic [6*NMACRO-1:0] bist_fail,
  output logic                busy,
  output logic                done,
  output logic                fail_any,
  output logic [6*NMACRO-1:0] fail_bits,
  output logic                refused
);

  // the partitions clear their done bit within a few cycles of the start
  localparam logic [3:0] START_WAIT = 4'd8;

  logic [5:0]          done_port;
  logic [6*NMACRO-1:0] fail_port;
  logic                start;
  logic [3:0]          wait_count;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_port <= 6'd0;
    end
    else begin
      done_port <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    fail_port <= bist_fail;
  end

  // a start while running is ignored
  assign start = request && !busy && !extractor_enable && !history_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 6'd0;
      refused <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      wait_count <= 4'd0;
      fail_bits <= '0;
    end
    else begin
      bist_start <= {6{start}};
      refused <= request && !busy && (extractor_enable || history_busy);
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        wait_count <= START_WAIT;
        fail_bits <= '0;
      end
      else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end
      else if (busy && done_port == 6'h3F) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail_bits <= fail_port;
      end
    end
  end

  assign fail_any = fail_bits != '0;

endmodule
