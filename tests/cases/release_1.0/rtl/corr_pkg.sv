package corr_pkg;

  // sizing
  localparam int LAGS = 3;
  localparam int LAG_HALF = (LAGS - 1) / 2;
  localparam int ROW_WORDS = 2 * LAGS;
  localparam int STREAM_WORDS = 30 * LAGS;

  // sample and arithmetic widths
  localparam int SAMPLE_WIDTH = 4;
  localparam int PRODUCT_WIDTH = 5;
  localparam int ACCUMULATOR_WIDTH = 14;

  // dump schedule
  localparam int STREAM_B_OFFSET = 32;
  localparam int SCAN_CHAINS = 6;

  function automatic int index_width(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int ELEMENT_WIDTH = index_width(ROW_WORDS);

endpackage
