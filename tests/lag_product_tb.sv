`timescale 1ns/1ps

module lag_product_tb;
  import corr_pkg::*;

  logic [SAMPLE_WIDTH-1:0]          first;
  logic [SAMPLE_WIDTH-1:0]          second;
  logic signed [PRODUCT_WIDTH-1:0]  real_half;
  logic signed [PRODUCT_WIDTH-1:0]  imag_half;
  logic signed [PRODUCT_WIDTH-1:0]  release_real_half;
  logic signed [PRODUCT_WIDTH-1:0]  release_imag_half;

  logic                             clk;
  logic [LAGS-1:0][SAMPLE_WIDTH-1:0] first_taps;
  logic [LAGS-1:0][SAMPLE_WIDTH-1:0] second_taps;
  logic [LAGS-1:0][1:0]             first_offset_low;
  logic [LAGS-1:0][1:0]             second_offset_low;

  // tap 0 of a delay line is its sample input, so the lag product takes its offset bits as the engine does
  assign clk = 1'b0;

  engine_delay_line first_line (
    .clk(clk),
    .reset(1'b0),
    .advance(1'b0),
    .sample(first),
    .taps(first_taps),
    .offset_low(first_offset_low)
  );

  engine_delay_line second_line (
    .clk(clk),
    .reset(1'b0),
    .advance(1'b0),
    .sample(second),
    .taps(second_taps),
    .offset_low(second_offset_low)
  );

  engine_lag_product dut (
    .first(first_taps[0]),
    .first_offset_low(first_offset_low[0]),
    .second(second_taps[0]),
    .second_offset_low(second_offset_low[0]),
    .real_half(real_half),
    .imag_half(imag_half)
  );

  engine_lag_product_release reference (
    .first(first),
    .second(second),
    .real_half(release_real_half),
    .imag_half(release_imag_half)
  );

  // every pair of samples against the release 1.0 lag product
  initial begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int code = 0; code < (1 << (2 * SAMPLE_WIDTH)); code++) begin
      {first, second} = code[2*SAMPLE_WIDTH-1:0];
      #1;
      if (real_half === release_real_half && imag_half === release_imag_half) begin
        passed++;
      end else begin
        failed++;
        $error("first %h second %h: real_half %0d imag_half %0d, release 1.0 gives %0d and %0d", first, second,
               real_half, imag_half, release_real_half, release_imag_half);
      end
    end
    $display("lag_product: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != (1 << (2 * SAMPLE_WIDTH))) begin
      $fatal(1, "lag product differs from release 1.0");
    end
    $finish;
  end

endmodule
