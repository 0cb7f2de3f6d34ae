module engine_lag_product
  import corr_pkg::*;
(
  input  logic [SAMPLE_WIDTH-1:0]          first,
  input  logic [SAMPLE_WIDTH-1:0]          second,
  output logic signed [PRODUCT_WIDTH-1:0]  real_half,
  output logic signed [PRODUCT_WIDTH-1:0]  imag_half
);

  localparam int OFFSET_WIDTH = PRODUCT_WIDTH - 1;

  // A term of two samples is odd (+-1, +-3 or +-9), so it is carried as (term - 1) / 2. That value is the sign
  // repeated, with the large and middle magnitude flags in bits 2 and 0, all inverted for a negative term.
  function automatic logic signed [OFFSET_WIDTH-1:0] term_offset(input logic negative, input logic first_magnitude,
                                                                 input logic second_magnitude);
    logic nine;
    logic three;
    nine = first_magnitude & second_magnitude;
    three = first_magnitude ^ second_magnitude;
    return {negative, nine ^ negative, negative, three ^ negative};
  endfunction

  logic signed [OFFSET_WIDTH-1:0] real_first;
  logic signed [OFFSET_WIDTH-1:0] real_second;
  logic signed [OFFSET_WIDTH-1:0] imag_first;
  logic signed [OFFSET_WIDTH-1:0] imag_second;

  // Ii Ij, Qi Qj, Qi Ij and -Ii Qj
  assign real_first = term_offset(first[1] ^ second[1], first[0], second[0]);
  assign real_second = term_offset(first[3] ^ second[3], first[2], second[2]);
  assign imag_first = term_offset(first[3] ^ second[1], first[2], second[0]);
  assign imag_second = term_offset(!(first[1] ^ second[3]), first[0], second[2]);

  // half of two odd terms is the sum of their offsets plus 1
  assign real_half = PRODUCT_WIDTH'(real_first) + PRODUCT_WIDTH'(real_second) + PRODUCT_WIDTH'(1);
  assign imag_half = PRODUCT_WIDTH'(imag_first) + PRODUCT_WIDTH'(imag_second) + PRODUCT_WIDTH'(1);

endmodule
