module engine_accumulator
  import corr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clear,
  input  logic                                 advance,
  input  logic signed [PRODUCT_WIDTH-1:0]      product,
  output logic [ACCUMULATOR_WIDTH-1:0]         value
);

  logic signed [PRODUCT_WIDTH-1:0]  addend;

  // an edge without a valid sample adds zero, so the value holds with no enable
  assign addend = advance ? product : '0;

  // Synthesis builds the sum with a fast carry into the upper bits, whose addend is the sign alone.
  always_ff @(posedge clk) begin
    value <= (clear ? '0 : value) + ACCUMULATOR_WIDTH'(addend);
  end

endmodule
