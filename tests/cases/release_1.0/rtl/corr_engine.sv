module corr_engine
  import corr_pkg::*;
  import corr_map_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                smp_valid,
  input  logic [PORTS*SAMPLE_WIDTH-1:0]       smp_data,
  input  logic                                dump_start,
  output logic                                dump_a_valid,
  output logic [ACCUMULATOR_WIDTH-1:0]        dump_a_data,
  output logic                                dump_b_valid,
  output logic [ACCUMULATOR_WIDTH-1:0]        dump_b_data,
  input  logic                                scan_en,
  // the scan chains are stitched in the layout, so scan_in has no reader in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  // stream B loads its first slot at the edge at which stream A loads slot STREAM_B_OFFSET
  localparam int B_START_ROW = (STREAM_B_OFFSET - 1) / ROW_WORDS;
  localparam int B_START_ELEMENT = (STREAM_B_OFFSET - 1) % ROW_WORDS;

  logic                                       rst_n_q;
  logic                                       smp_valid_q;
  logic [PORTS*SAMPLE_WIDTH-1:0]              smp_data_q;
  logic                                       dump_start_q;
  logic                                       reset;
  logic                                       advance;
  logic [PORTS-1:0][LAGS-1:0][SAMPLE_WIDTH-1:0] taps;
  logic [ROWS-1:0]                            stream_a_row_enable;
  logic [ELEMENT_WIDTH-1:0]                   stream_a_element;
  logic [ROWS-1:0][ACCUMULATOR_WIDTH-1:0]     stream_a_words;
  logic                                       stream_b_start;
  logic [ROWS-1:0]                            stream_b_row_enable;
  logic [ELEMENT_WIDTH-1:0]                   stream_b_element;
  logic [ROWS-1:0][ACCUMULATOR_WIDTH-1:0]     stream_b_words;

  // input registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    smp_valid_q <= smp_valid;
    smp_data_q <= smp_data;
    dump_start_q <= dump_start;
  end

  // nothing advances in reset, so a reset edge leaves every accumulator at zero
  assign reset = !rst_n_q;
  assign advance = smp_valid_q && rst_n_q;

  // delay lines
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    engine_delay_line u_delay_line (
      .clk(clk),
      .reset(reset),
      .advance(advance),
      .sample(smp_data_q[SAMPLE_WIDTH*port +: SAMPLE_WIDTH]),
      .taps(taps[port])
    );
  end

  // stream A rows
  for (genvar row = 0; row < ROWS; row++) begin : g_row_a
    engine_baseline_row u_row (
      .clk(clk),
      .reset(reset),
      .advance(advance),
      .take(stream_a_row_enable[row]),
      .element(stream_a_element),
      .scan_en(scan_en),
      .first_sample(taps[PAIR_FIRST[row]][LAG_HALF]),
      .second_taps(taps[PAIR_SECOND[row]]),
      .row_word(stream_a_words[row])
    );
  end

  // stream B rows
  for (genvar row = 0; row < ROWS; row++) begin : g_row_b
    engine_baseline_row u_row (
      .clk(clk),
      .reset(reset),
      .advance(advance),
      .take(stream_b_row_enable[row]),
      .element(stream_b_element),
      .scan_en(scan_en),
      .first_sample(taps[PAIR_FIRST[ROWS + row]][LAG_HALF]),
      .second_taps(taps[PAIR_SECOND[ROWS + row]]),
      .row_word(stream_b_words[row])
    );
  end

  // dump selectors
  engine_dump_selector u_selector_a (
    .clk(clk),
    .reset(reset),
    .start(dump_start_q),
    .row_enable(stream_a_row_enable),
    .element(stream_a_element),
    .row_words(stream_a_words),
    .dump_valid(dump_a_valid),
    .dump_data(dump_a_data)
  );

  assign stream_b_start = stream_a_row_enable[B_START_ROW] && (stream_a_element == ELEMENT_WIDTH'(B_START_ELEMENT));

  engine_dump_selector u_selector_b (
    .clk(clk),
    .reset(reset),
    .start(stream_b_start),
    .row_enable(stream_b_row_enable),
    .element(stream_b_element),
    .row_words(stream_b_words),
    .dump_valid(dump_b_valid),
    .dump_data(dump_b_data)
  );

  assign scan_out = '0;

  // dump window check, read by the assertions alone
  // a start may come while the last words of the previous dump are still due, so two starts are followed
  localparam int CHECK_LAST = STREAM_B_OFFSET + STREAM_WORDS + 3;
  localparam int CHECK_WIDTH = index_width(CHECK_LAST + 1);

  logic [1:0]                                 check_started;
  logic [1:0][CHECK_WIDTH-1:0]                check_since_start;
  logic [1:0][CHECK_WIDTH-1:0]                check_since_next;
  logic [1:0]                                 check_a_window;
  logic [1:0]                                 check_b_window;

  for (genvar start = 0; start < 2; start++) begin : g_count
    assign check_since_next[start] = (check_since_start[start] == CHECK_WIDTH'(CHECK_LAST))
        ? check_since_start[start]
        : check_since_start[start] + CHECK_WIDTH'(1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_started <= '0;
      check_since_start <= '0;
    end else if (dump_start_q) begin
      check_started <= {check_started[0], 1'b1};
      check_since_start <= {check_since_next[0], CHECK_WIDTH'(1)};
    end else begin
      check_since_start <= check_since_next;
    end
  end

  // words leave after edges d + 3 to d + 2 + STREAM_WORDS, stream B STREAM_B_OFFSET edges later
  for (genvar start = 0; start < 2; start++) begin : g_check
    assign check_a_window[start] = check_started[start]
        && check_since_start[start] >= CHECK_WIDTH'(3)
        && check_since_start[start] <= CHECK_WIDTH'(STREAM_WORDS + 2);
    assign check_b_window[start] = check_started[start]
        && check_since_start[start] >= CHECK_WIDTH'(STREAM_B_OFFSET + 3)
        && check_since_start[start] <= CHECK_WIDTH'(STREAM_B_OFFSET + STREAM_WORDS + 2);
  end

  // checks wait for three consecutive reset edges, which every legal reset gives every unit, because a
  // shorter pulse from the power-up state of the reset registers leaves the top's units around it uncleared
  /* verilator lint_off PROCASSINIT */
  logic [1:0]                                 check_reset_edges = '0;
  logic                                       check_armed = 1'b0;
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

  always_ff @(posedge clk) begin
    if (check_armed && !reset) begin
      dump_start_spacing: assert (!(dump_start_q && check_started[0] && check_since_start[0] < CHECK_WIDTH'(STREAM_WORDS)));
      stream_a_window: assert (dump_a_valid == (check_a_window != '0));
      stream_b_window: assert (dump_b_valid == (check_b_window != '0));
    end
  end

endmodule
