module bank_unit
  import top_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dump_valid,
  input  logic [DUMP_WIDTH-1:0] dump_data,
  input  period_info_t          period,
  input  read_command_t         read_command,
  input  bist_broadcast_t       bist,
  input  logic                  port0_fail,
  input  logic                  scan_en,
  output logic                  word_valid,
  output logic [WORD_WIDTH-1:0] word_data,
  output logic [WORD_WIDTH-1:0] dout0,
  output logic                  port0_check,
  output logic                  port0_value,
  output logic                  port0_odd,
  output logic                  port0_background,
  output logic                  port0_clear,
  output logic                  bist_fail
);

  // phase holds w before the edge that reads word w of this bank's dump
  localparam logic [7:0] PHASE_RESET = 8'((252 - 32 * BANK) % 256);
  localparam logic [2:0] BANK_INDEX = 3'(BANK);
  localparam logic [4:0] WINDOW_LAST = 5'(WINDOW_WORDS - 1);

  logic [7:0]               phase_q;
  logic                     period_write_q;
  logic                     period_first_q;
  logic                     period_half_q;
  logic                     rmw_a_valid_q;
  logic [7:0]               rmw_a_word_q;
  logic                     rmw_b_valid_q;
  logic [7:0]               rmw_b_word_q;
  logic [4:0]               readout_left_q;
  logic                     readout_half_q;
  logic [7:0]               readout_word_q;
  logic                     readout_issue_q;
  logic                     readout_latch_q;
  logic                     word_valid_q;
  logic                     func_csb1_q;
  logic [ADDRESS_WIDTH-1:0] func_addr1_q;
  logic                     func_write_q;
  logic [ADDRESS_WIDTH-1:0] func_addr0_q;
  logic                     add_first_q;
  logic [DUMP_WIDTH-1:0]    dump_word_q;
  logic [WORD_WIDTH-1:0]    read_data_q;
  logic                     bist_sel_q;
  logic                     bist_clear_q;
  logic                     bist_csb0_q;
  logic                     bist_web0_q;
  logic [ADDRESS_WIDTH-1:0] bist_addr0_q;
  logic                     bist_value0_q;
  logic                     bist_background_q;
  logic                     bist_csb1_q;
  logic [ADDRESS_WIDTH-1:0] bist_addr1_q;
  logic                     bist_value1_q;
  logic                     port0_check_q;
  logic                     port0_value_q;
  logic                     port0_odd_q;
  logic                     port0_background_q;
  logic                     check1_a_q;
  logic                     value1_a_q;
  logic                     odd1_a_q;
  logic                     background1_a_q;
  logic                     check1_b_q;
  logic                     value1_b_q;
  logic                     odd1_b_q;
  logic                     background1_b_q;
  logic                     fail1_q;
  logic                     bist_fail_q;

  logic                     in_dump;
  logic                     period_latch;
  logic                     rmw_issue;
  logic                     rmw_read;
  logic                     read_start;
  logic                     readout_issue;
  logic [ADDRESS_WIDTH-1:0] readout_address;
  logic [WORD_WIDTH-1:0]    dump_extended;
  logic [WORD_WIDTH-1:0]    func_din0;
  logic [WORD_WIDTH-1:0]    bist_din0;
  logic                     csb0;
  logic                     web0;
  logic [ADDRESS_WIDTH-1:0] addr0;
  logic [WORD_WIDTH-1:0]    din0;
  logic                     csb1;
  logic [ADDRESS_WIDTH-1:0] addr1;
  logic [WORD_WIDTH-1:0]    dout1;
  logic                     request_enable;
  logic                     request_clk;
  logic                     march_enable;
  logic                     march_clk;

  // local copy of the period count, offset to this bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_RESET;
    end else begin
      phase_q <= phase_q + 8'd1;
    end
  end

  assign in_dump = phase_q < 8'(WORDS);
  assign period_latch = phase_q == 8'd255;

  // integration state of this bank, taken one edge before word 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_write_q <= 1'b0;
      period_first_q <= 1'b0;
      period_half_q <= 1'b0;
    end else begin
      if (period_latch) begin
        period_write_q <= period.integrating & ~bist.stop;
        period_first_q <= period.first;
        period_half_q <= period.half;
      end else if (bist.stop) begin
        period_write_q <= 1'b0;
      end
    end
  end

  // read at E, capture at E + 2, write latched at E + 3
  assign rmw_issue = in_dump & period_write_q;
  assign rmw_read = rmw_issue & ~period_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_a_valid_q <= 1'b0;
      rmw_b_valid_q <= 1'b0;
      func_write_q <= 1'b0;
    end else begin
      rmw_a_valid_q <= rmw_issue;
      rmw_b_valid_q <= rmw_a_valid_q;
      func_write_q <= rmw_b_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rmw_a_word_q <= phase_q;
    rmw_b_word_q <= rmw_a_word_q;
    func_addr0_q <= {period_half_q, rmw_b_word_q};
    add_first_q <= period_first_q;
    dump_word_q <= dump_data;
  end

  // readout window of 30 reads, the first at the edge after the command
  assign read_start = read_command.valid & (read_command.bank == BANK_INDEX);
  assign readout_issue = read_start | (readout_left_q != 5'd0);
  assign readout_address = read_start ? {read_command.half, read_command.word}
                                      : {readout_half_q, readout_word_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_issue_q <= 1'b0;
      readout_latch_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      readout_issue_q <= readout_issue;
      readout_latch_q <= readout_issue_q;
      word_valid_q <= readout_latch_q;
    end
  end

  // port 1 serves the read-modify-write reads and the readout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      func_csb1_q <= 1'b1;
    end else begin
      func_csb1_q <= ~(rmw_read | readout_issue);
    end
  end

  // port-1 requests, clocked in read-modify-write reads, readout windows and reset
  assign request_enable = rmw_read | readout_issue | ~rst_n;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      readout_left_q <= '0;
    end else if (read_start) begin
      readout_left_q <= WINDOW_LAST;
    end else if (readout_left_q != 5'd0) begin
      readout_left_q <= readout_left_q - 5'd1;
    end
  end

  always_ff @(posedge request_clk) begin
    if (read_start) begin
      readout_half_q <= read_command.half;
      readout_word_q <= read_command.word + 8'd1;
    end else begin
      readout_word_q <= readout_word_q + 8'd1;
    end
  end

  always_ff @(posedge request_clk) begin
    func_addr1_q <= readout_issue ? readout_address : {period_half_q, phase_q};
  end

  // Read data straight from the macro pin, for the function and the march. The capture flops stay on the free
  // clock: they stand in a row along the macro's edge, where a gate of their own came far later than the
  // registers beside it.
  always_ff @(posedge clk) begin
    read_data_q <= dout1;
  end

  // the adder drives din0, and the first dump period of an integration adds to 0
  assign dump_extended = {{(WORD_WIDTH - DUMP_WIDTH){dump_word_q[DUMP_WIDTH-1]}}, dump_word_q};
  assign func_din0 = add_first_q ? dump_extended : read_data_q + dump_extended;

  // march registers in front of the multiplexers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_csb0_q <= 1'b1;
      bist_web0_q <= 1'b1;
      bist_csb1_q <= 1'b1;
    end else begin
      bist_sel_q <= bist.mode;
      bist_clear_q <= bist.command.clear;
      bist_csb0_q <= ~bist.command.port0_enable;
      bist_web0_q <= ~bist.command.port0_write;
      bist_csb1_q <= ~bist.command.port1_enable;
    end
  end

  // march commands and expected data, clocked from each command to the check of its read
  assign march_enable = bist.command.port0_enable | bist.command.port1_enable | ~bist_csb0_q | ~bist_csb1_q
                        | check1_a_q | ~rst_n;

  clock_gate u_march_gate (
    .clk         (clk),
    .enable      (march_enable),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk) begin
    bist_addr0_q <= bist.command.port0_address;
    bist_value0_q <= bist.command.port0_value;
    bist_background_q <= bist.command.background;
    bist_addr1_q <= bist.command.port1_address;
    bist_value1_q <= bist.command.port1_value;
  end

  assign bist_din0 = march_pattern(bist_background_q, bist_addr0_q[0], bist_value0_q);

  // bist multiplexers, selected by bist_sel_q alone
  assign csb0 = bist_sel_q ? bist_csb0_q : ~func_write_q;
  assign web0 = bist_sel_q ? bist_web0_q : ~func_write_q;
  assign addr0 = bist_sel_q ? bist_addr0_q : func_addr0_q;
  assign din0 = bist_sel_q ? bist_din0 : func_din0;
  assign csb1 = bist_sel_q ? bist_csb1_q : func_csb1_q;
  assign addr1 = bist_sel_q ? bist_addr1_q : func_addr1_q;

  bank_ram u_bank_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb0    (csb0),
    .web0    (web0),
    .wmask0  (4'hf),
    .addr0   (addr0),
    .din0    (din0),
    .dout0   (dout0),
    .csb1    (csb1),
    .addr1   (addr1),
    .dout1   (dout1)
  );

  // expected data of each march read, aligned with its capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port0_check_q <= 1'b0;
      check1_a_q <= 1'b0;
      check1_b_q <= 1'b0;
    end else begin
      port0_check_q <= ~bist_csb0_q & bist_web0_q;
      check1_a_q <= ~bist_csb1_q;
      check1_b_q <= check1_a_q;
    end
  end

  always_ff @(posedge march_clk) begin
    port0_value_q <= bist_value0_q;
    port0_odd_q <= bist_addr0_q[0];
    port0_background_q <= bist_background_q;
    value1_a_q <= bist_value1_q;
    odd1_a_q <= bist_addr1_q[0];
    background1_a_q <= bist_background_q;
    value1_b_q <= value1_a_q;
    odd1_b_q <= odd1_a_q;
    background1_b_q <= background1_a_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail1_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      if (bist_clear_q) begin
        fail1_q <= 1'b0;
      end else if (check1_b_q && (read_data_q != march_pattern(background1_b_q, odd1_b_q, value1_b_q))) begin
        fail1_q <= 1'b1;
      end
      bist_fail_q <= fail1_q | port0_fail;
    end
  end

  assign word_valid = word_valid_q;
  assign word_data = read_data_q;
  assign port0_check = port0_check_q;
  assign port0_value = port0_value_q;
  assign port0_odd = port0_odd_q;
  assign port0_background = port0_background_q;
  assign port0_clear = bist_clear_q;
  assign bist_fail = bist_fail_q;

  // checks wait for three consecutive reset edges, which every legal reset gives every unit, because a
  // shorter pulse from the power-up state of the reset registers leaves the units around this one uncleared
  /* verilator lint_off PROCASSINIT */
  logic [1:0]               check_reset_edges = '0;
  logic                     check_armed = 1'b0;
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

  // checks on the macro pins
  always_ff @(posedge clk) begin
    if (check_armed && rst_n && $past(rst_n)) begin
      if ($past(dump_valid) && $past(rmw_b_valid_q)) begin
        dump_write_latency: assert (!csb0 && !web0 && addr0 == {period_half_q, $past(phase_q) - 8'd2})
          else $error("bank %0d: dump word not written two edges after leaving the engine", BANK);
      end
      if ($past(rmw_b_valid_q)) begin
        dump_write_source: assert ($past(dump_valid))
          else $error("bank %0d: write without a dump word from the engine", BANK);
      end
      if (dump_valid && period_write_q) begin
        dump_write_taken: assert (rmw_b_valid_q)
          else $error("bank %0d: dump word outside the bank's write slots", BANK);
      end
      port_collision: assert (!(!csb0 && !web0 && !csb1 && addr0 == addr1))
        else $error("bank %0d: port 0 writes the address that port 1 reads", BANK);
      port1_shared: assert (!(rmw_read && readout_issue))
        else $error("bank %0d: readout and read-modify-write on port 1 together", BANK);
      // the select path is held by case analysis, so it gets two cycles with both sources of both ports idle
      if (bist_sel_q != $past(bist_sel_q)) begin
        select_settle: assert (!$past(func_write_q) && $past(func_csb1_q) && $past(bist_csb0_q) && $past(bist_csb1_q)
                               && !func_write_q && func_csb1_q && bist_csb0_q && bist_csb1_q)
          else $error("bank %0d: multiplexer select changed with a port access latched at its edge or the next",
                      BANK);
      end
    end
  end

endmodule
