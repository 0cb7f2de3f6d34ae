module engine_accumulator
  import corr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 row_clk,
  input  logic                                 scan_en,
  input  logic                                 clear,
  input  logic                                 advance,
  input  logic signed [PRODUCT_WIDTH-1:0]      product,
  output logic [ACCUMULATOR_WIDTH-1:0]         value
);

  // The split sits at the addend's width, so the upper bits step by one at most, and their lowest bit changes
  // exactly when a carry or borrow reaches them. At the workload that happens at about 9% of edges.
  localparam int SPLIT = PRODUCT_WIDTH;
  localparam int UPPER_WIDTH = ACCUMULATOR_WIDTH - SPLIT;

  logic signed [PRODUCT_WIDTH-1:0]  addend;
  logic [ACCUMULATOR_WIDTH-1:0]     sum;
  logic [SPLIT-1:0]                 lower;
  logic [UPPER_WIDTH-1:0]           upper;
  logic                             upper_enable;
  logic                             upper_clk;

  // an edge without a valid sample adds zero, so the value holds with no enable
  assign addend = advance ? product : '0;

  // Synthesis builds the sum with a fast carry into the upper bits, whose addend is the sign alone.
  assign sum = (clear ? '0 : value) + ACCUMULATOR_WIDTH'(addend);

  always_ff @(posedge row_clk) begin
    lower <= sum[SPLIT-1:0];
  end

  // Reset opens the gate through clear, because no valid sample and no restart come during reset and the upper
  // bits would keep their power-up value.
  assign upper_enable = clear || (sum[SPLIT] != value[SPLIT]);

  clock_gate u_upper_clock_gate (
    .clk(clk),
    .enable(upper_enable),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  // the sum still holds the upper bits without a carry or borrow, so the gate saves power alone
  always_ff @(posedge upper_clk) begin
    upper <= sum[ACCUMULATOR_WIDTH-1:SPLIT];
  end

  assign value = {upper, lower};

endmodule
