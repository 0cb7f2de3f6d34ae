module readout_collect
  import top_pkg::*;
#(
  parameter int DELAY = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  upstream_valid,
  input  logic [WORD_WIDTH-1:0] upstream_data,
  input  logic                  local_valid,
  input  logic [WORD_WIDTH-1:0] local_data,
  input  logic                  scan_en,
  output logic                  valid,
  output logic [WORD_WIDTH-1:0] data
);

  logic                  delayed_valid;
  logic [WORD_WIDTH-1:0] delayed_data;
  logic                  valid_q;
  logic [WORD_WIDTH-1:0] data_q;
  logic                  data_enable;
  logic                  data_clk;

  // the local word waits one edge for each stage west of here, so every bank has one depth
  if (DELAY == 0) begin : g_direct
    assign delayed_valid = local_valid;
    assign delayed_data = local_data;
  end else begin : g_delay
    logic [DELAY-1:0]      line_valid_q;
    logic [DELAY-1:0]      entering_valid;
    logic [WORD_WIDTH-1:0] line_data [DELAY + 1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_valid_q <= '0;
      end else begin
        line_valid_q[0] <= local_valid;
        for (int stage = 1; stage < DELAY; stage++) begin
          line_valid_q[stage] <= line_valid_q[stage - 1];
        end
      end
    end

    // each stage of the line is clocked on the valid of the word entering it
    assign entering_valid = DELAY'({line_valid_q, local_valid});
    assign line_data[0] = local_data;

    for (genvar stage = 0; stage < DELAY; stage++) begin : g_stage
      logic                  stage_clk;
      logic [WORD_WIDTH-1:0] line_data_q;

      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (entering_valid[stage] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        line_data_q <= line_data[stage];
      end

      assign line_data[stage + 1] = line_data_q;
    end

    assign delayed_valid = line_valid_q[DELAY-1];
    assign delayed_data = line_data[DELAY];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= upstream_valid | delayed_valid;
    end
  end

  assign data_enable = upstream_valid | delayed_valid | ~rst_n;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= delayed_valid ? delayed_data : upstream_data;
  end

  assign valid = valid_q;
  assign data = data_q;

  // checks wait for three consecutive reset edges, which every legal reset gives every unit, because a
  // shorter pulse from the power-up state of the reset registers leaves the units around this one uncleared
  /* verilator lint_off PROCASSINIT */
  logic [1:0]            check_reset_edges = '0;
  logic                  check_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    if (check_armed && rst_n) begin
      collect_one_word: assert (!(upstream_valid && delayed_valid))
        else $error("collection stage takes two words in one cycle");
    end
  end

endmodule
