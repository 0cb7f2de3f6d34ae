module engine_accumulator
  import corr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clear,
  input  logic                                 advance,
  input  logic signed [PRODUCT_WIDTH-1:0]      product,
  output logic [ACCUMULATOR_WIDTH-1:0]         value
);

  localparam int UPPER_WIDTH = ACCUMULATOR_WIDTH - PRODUCT_WIDTH;

  logic [ACCUMULATOR_WIDTH-1:0]      base;
  logic [PRODUCT_WIDTH-1:0]          addend;
  logic [PRODUCT_WIDTH:0]            low_sum;
  logic                              carry;
  logic                              negative;
  logic [UPPER_WIDTH-1:0]            upper;
  logic [UPPER_WIDTH-1:0]            upper_next;

  // an edge without a product adds zero, so the value holds with no enable
  assign base = clear ? '0 : value;
  assign addend = advance ? product : '0;

  // 5-bit adder
  assign low_sum = {1'b0, base[PRODUCT_WIDTH-1:0]} + {1'b0, addend};
  assign carry = low_sum[PRODUCT_WIDTH];
  assign negative = addend[PRODUCT_WIDTH-1];

  // incrementer and decrementer for the upper bits
  assign upper = base[ACCUMULATOR_WIDTH-1:PRODUCT_WIDTH];
  always_comb begin
    if (carry && !negative) begin
      upper_next = upper + UPPER_WIDTH'(1);
    end else if (!carry && negative) begin
      upper_next = upper - UPPER_WIDTH'(1);
    end else begin
      upper_next = upper;
    end
  end

  always_ff @(posedge clk) begin
    value <= {upper_next, low_sum[PRODUCT_WIDTH-1:0]};
  end

endmodule
