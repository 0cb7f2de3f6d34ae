module engine_lag_product
  import corr_pkg::*;
(
  input  logic [SAMPLE_WIDTH-1:0]          first,
  input  logic [SAMPLE_WIDTH-1:0]          second,
  output logic signed [PRODUCT_WIDTH-1:0]  real_half,
  output logic signed [PRODUCT_WIDTH-1:0]  imag_half
);

  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;

  logic signed [SUM_WIDTH-1:0] first_i;
  logic signed [SUM_WIDTH-1:0] first_q;
  logic signed [SUM_WIDTH-1:0] second_i;
  logic signed [SUM_WIDTH-1:0] second_q;
  logic signed [SUM_WIDTH-1:0] real_sum;
  logic signed [SUM_WIDTH-1:0] imag_sum;

  // sign bit and magnitude bit to -3, -1, +1, +3
  assign first_i = {{(SUM_WIDTH - 2){first[1]}}, first[1] ^ first[0], 1'b1};
  assign first_q = {{(SUM_WIDTH - 2){first[3]}}, first[3] ^ first[2], 1'b1};
  assign second_i = {{(SUM_WIDTH - 2){second[1]}}, second[1] ^ second[0], 1'b1};
  assign second_q = {{(SUM_WIDTH - 2){second[3]}}, second[3] ^ second[2], 1'b1};

  // first times conjugate of second
  assign real_sum = first_i * second_i + first_q * second_q;
  assign imag_sum = first_q * second_i - first_i * second_q;

  // both sums are even, so the shift drops nothing
  assign real_half = PRODUCT_WIDTH'(real_sum >>> 1);
  assign imag_half = PRODUCT_WIDTH'(imag_sum >>> 1);

endmodule
