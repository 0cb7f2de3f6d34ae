`timescale 1ns/1ps

module lag_product_tb;
  import corr_pkg::*;

  logic [SAMPLE_WIDTH-1:0]          first;
  logic [SAMPLE_WIDTH-1:0]          second;
  logic signed [PRODUCT_WIDTH-1:0]  real_half;
  logic signed [PRODUCT_WIDTH-1:0]  imag_half;
  logic signed [PRODUCT_WIDTH-1:0]  release_real_half;
  logic signed [PRODUCT_WIDTH-1:0]  release_imag_half;

  engine_lag_product dut (
    .first(first),
    .second(second),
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
