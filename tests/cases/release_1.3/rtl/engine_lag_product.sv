module engine_lag_product
  import corr_pkg::*;
(
  input  logic [SAMPLE_WIDTH-1:0]          first,
  input  logic [1:0]                       first_offset_low,
  input  logic [SAMPLE_WIDTH-1:0]          second,
  input  logic [1:0]                       second_offset_low,
  output logic signed [PRODUCT_WIDTH-1:0]  real_half,
  output logic signed [PRODUCT_WIDTH-1:0]  imag_half
);

  // A term of two samples is odd (+-1, +-3 or +-9), so it is carried as (term - 1) / 2. That value is the sign
  // repeated, with the large magnitude flag in bit 2 inverted for a negative term. Bit 0 is the exclusive or of
  // the samples' own offset bits, which the delay lines supply.
  function automatic logic signed [PRODUCT_WIDTH-1:0] term_offset(input logic negative, input logic low,
                                                                  input logic first_magnitude,
                                                                  input logic second_magnitude);
    return {negative, negative, (first_magnitude & second_magnitude) ^ negative, negative, low};
  endfunction

  // half of a + b is offset(a) + offset(b) + 1, which is offset(a) - offset(-b)
  assign real_half = term_offset(first[1] ^ second[1], first_offset_low[0] ^ second_offset_low[0], first[0], second[0])
      - term_offset(!(first[3] ^ second[3]), !(first_offset_low[1] ^ second_offset_low[1]), first[2], second[2]);
  assign imag_half = term_offset(first[3] ^ second[1], first_offset_low[1] ^ second_offset_low[0], first[2], second[0])
      - term_offset(first[1] ^ second[3], first_offset_low[0] ^ second_offset_low[1], first[0], second[2]);

endmodule
