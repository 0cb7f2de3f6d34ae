module engine_dump_selector
  import corr_pkg::*;
  import corr_map_pkg::ROWS;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      start,
  output logic [ROWS-1:0]                           row_enable,
  output logic [ELEMENT_WIDTH-1:0]                  element,
  input  logic [ROWS-1:0][ACCUMULATOR_WIDTH-1:0]    row_words,
  output logic                                      dump_valid,
  output logic [ACCUMULATOR_WIDTH-1:0]              dump_data
);

  localparam logic [ELEMENT_WIDTH-1:0] LAST_ELEMENT = ELEMENT_WIDTH'(ROW_WORDS - 1);

  logic [ROWS-1:0]                 taken_rows;
  logic [ACCUMULATOR_WIDTH-1:0]    selected;

  // slot sequence, one word per edge
  always_ff @(posedge clk) begin
    if (reset) begin
      row_enable <= '0;
      element <= '0;
    end else if (start) begin
      row_enable <= ROWS'(1);
      element <= '0;
    end else if (row_enable != '0) begin
      if (element == LAST_ELEMENT) begin
        row_enable <= row_enable << 1;
        element <= '0;
      end else begin
        element <= element + ELEMENT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_rows <= '0;
    end else begin
      taken_rows <= row_enable;
    end
  end

  // row select
  always_comb begin
    selected = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (taken_rows[row]) begin
        selected = selected | row_words[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dump_valid <= 1'b0;
      dump_data <= '0;
    end else begin
      dump_valid <= taken_rows != '0;
      dump_data <= selected;
    end
  end

endmodule
