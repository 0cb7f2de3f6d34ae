module engine_baseline_row
  import corr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 advance,
  input  logic                                 take,
  input  logic [ELEMENT_WIDTH-1:0]             element,
  input  logic                                 scan_en,
  input  logic [SAMPLE_WIDTH-1:0]              first_sample,
  input  logic [1:0]                           first_offset_low,
  input  logic [LAGS-1:0][SAMPLE_WIDTH-1:0]    second_taps,
  input  logic [LAGS-1:0][1:0]                 second_offset_low,
  output logic [ACCUMULATOR_WIDTH-1:0]         row_word
);

  logic                                   row_clk_enable;
  logic                                   row_clk;
  logic                                   word_clk;
  logic [ROW_WORDS-1:0]                   restart;
  logic [ROW_WORDS-1:0]                   clear;
  logic signed [PRODUCT_WIDTH-1:0]        products [ROW_WORDS];
  logic [ACCUMULATOR_WIDTH-1:0]           values [ROW_WORDS];
  logic [ACCUMULATOR_WIDTH-1:0]           selected;

  // the reset term lets a reset clear the row with no valid samples
  assign row_clk_enable = advance || take || reset;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(row_clk_enable),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  // the row word loads only at a take, so its clock stops in between in place of a hold
  clock_gate u_word_clock_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  // tap k of the second port gives lag k - LAG_HALF
  for (genvar tap = 0; tap < LAGS; tap++) begin : g_lag
    engine_lag_product u_product (
      .first(first_sample),
      .first_offset_low(first_offset_low),
      .second(second_taps[tap]),
      .second_offset_low(second_offset_low[tap]),
      .real_half(products[2 * tap]),
      .imag_half(products[2 * tap + 1])
    );
  end

  // checks wait for three consecutive reset edges, which every legal reset gives every unit, because a
  // shorter pulse from the power-up state of the reset registers leaves the row's inputs uncleared
  /* verilator lint_off PROCASSINIT */
  logic [1:0]                             check_reset_edges = '0;
  logic                                   check_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset) begin
      if (check_reset_edges == 2'd2) begin
        check_armed <= 1'b1;
      end else begin
        check_reset_edges <= check_reset_edges + 2'd1;
      end
    end else begin
      check_reset_edges <= '0;
    end
  end

  for (genvar word = 0; word < ROW_WORDS; word++) begin : g_word
    assign restart[word] = take && (element == ELEMENT_WIDTH'(word));
    assign clear[word] = reset || restart[word];

    engine_accumulator u_accumulator (
      .clk(clk),
      .row_clk(row_clk),
      .scan_en(scan_en),
      .clear(clear[word]),
      .advance(advance),
      .product(products[word]),
      .value(values[word])
    );

    accumulator_hold: assert property (
      @(posedge clk) disable iff (!check_armed || reset)
        $past(advance || restart[word] || reset) || values[word] == $past(values[word])
    );
  end

  // first level of the dump selector
  always_comb begin
    selected = '0;
    for (int word = 0; word < ROW_WORDS; word++) begin
      if (restart[word]) begin
        selected = selected | values[word];
      end
    end
  end

  always_ff @(posedge word_clk) begin
    row_word <= selected;
  end

endmodule
