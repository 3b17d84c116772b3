module das_products (
  input  logic               previous_clk,
  input  logic               product_clk,
  input  logic               partial_clk,
  input  logic               sum_clk,
  input  logic [79:0]        previous_word,
  input  logic [79:0]        current_word,
  output logic [21:0]        re_magnitude,
  output logic [21:0]        im_magnitude,
  output logic [21:0]        current_power,
  output logic [21:0]        previous_power,
  output logic signed [22:0] start_y,
  output logic [2:0]         start_direction,
  output logic               re_negative
);

  logic [79:0]        previous;
  logic [79:0]        current;
  logic signed [19:0] real_real [4];
  logic signed [19:0] imag_imag [4];
  logic signed [19:0] real_imag [4];
  logic signed [19:0] imag_real [4];
  logic [18:0]        current_real_square [4];
  logic [18:0]        current_imag_square [4];
  logic [18:0]        previous_real_square [4];
  logic [18:0]        previous_imag_square [4];
  logic signed [22:0] re_partial [2];
  logic signed [22:0] im_partial [2];
  logic [21:0]        current_partial [2];
  logic [21:0]        previous_partial [2];
  logic signed [22:0] re_sum;
  logic signed [22:0] im_sum;
  logic [21:0]        re_negated;
  logic signed [22:0] im_negated;
  logic signed [22:0] rotated_im;

  // previous and current matrix
  always_ff @(posedge previous_clk) begin
    previous <= previous_word;
    current <= current_word;
  end

  // products and squares of each entry
  for (genvar entry = 0; entry < 4; entry++) begin : entry_products
    logic signed [9:0] previous_real;
    logic signed [9:0] previous_imag;
    logic signed [9:0] current_real;
    logic signed [9:0] current_imag;

    assign previous_real = previous[20*entry +: 10];
    assign previous_imag = previous[20*entry+10 +: 10];
    assign current_real = current[20*entry +: 10];
    assign current_imag = current[20*entry+10 +: 10];

    always_ff @(posedge product_clk) begin
      real_real[entry] <= previous_real * current_real;
      imag_imag[entry] <= previous_imag * current_imag;
      real_imag[entry] <= previous_real * current_imag;
      imag_real[entry] <= previous_imag * current_real;
      current_real_square[entry] <= 19'(current_real * current_real);
      current_imag_square[entry] <= 19'(current_imag * current_imag);
      previous_real_square[entry] <= 19'(previous_real * previous_real);
      previous_imag_square[entry] <= 19'(previous_imag * previous_imag);
    end
  end

  // sums over entry pairs
  for (genvar half = 0; half < 2; half++) begin : partial_sums
    always_ff @(posedge partial_clk) begin
      re_partial[half] <= 23'(real_real[2*half]) + 23'(imag_imag[2*half]) + 23'(real_real[2*half+1]) + 23'(imag_imag[2*half+1]);
      im_partial[half] <= 23'(real_imag[2*half]) - 23'(imag_real[2*half]) + 23'(real_imag[2*half+1]) - 23'(imag_real[2*half+1]);
      current_partial[half] <= 22'(current_real_square[2*half]) + 22'(current_imag_square[2*half]) + 22'(current_real_square[2*half+1]) + 22'(current_imag_square[2*half+1]);
      previous_partial[half] <= 22'(previous_real_square[2*half]) + 22'(previous_imag_square[2*half]) + 22'(previous_real_square[2*half+1]) + 22'(previous_imag_square[2*half+1]);
    end
  end

  // the negated sums are formed beside the sums, not after them
  assign re_sum = re_partial[0] + re_partial[1];
  assign im_sum = im_partial[0] + im_partial[1];
  assign re_negated = 22'(~re_partial[0]) + 22'(~re_partial[1]) + 22'd2;
  assign im_negated = ~im_partial[0] + ~im_partial[1] + 23'sd2;

  assign rotated_im = re_sum[22] ? im_negated : im_sum;

  always_ff @(posedge sum_clk) begin
    re_magnitude <= re_sum[22] ? re_negated : re_sum[21:0];
    im_magnitude <= im_sum[22] ? im_negated[21:0] : im_sum[21:0];
    start_y <= rotated_im;
    start_direction <= {3{rotated_im[22]}};
    re_negative <= re_sum[22];
    current_power <= current_partial[0] + current_partial[1];
    previous_power <= previous_partial[0] + previous_partial[1];
  end

endmodule
