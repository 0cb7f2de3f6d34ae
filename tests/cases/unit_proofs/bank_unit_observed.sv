module bank_unit_observed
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

  logic [4:0]            quiet_q;
  logic                  mode;
  read_command_t         unit_read_command;
  bist_broadcast_t       unit_bist;
  logic [WORD_WIDTH-1:0] unit_word_data;
  logic                  unit_port0_value;
  logic                  unit_port0_odd;
  logic                  unit_port0_background;

  // environment of the bank in the top
  // Release 1.3 captures dout1 in every cycle, so a port-1 request from the side that the bank multiplexers do
  // not select still gives it a word to check or send, where the gated capture keeps its last read. The top
  // never makes such a request. The BIST controller sets the mode 48 edges after stop (hold), which clears
  // period_write_q at once and outlasts a readout window, and sends march commands only in its MARCH state. The
  // proof takes a looser rule: the mode passes after 31 cycles of stop without a read command, read commands pass
  // only without the mode, and march commands only with it.
  always_ff @(posedge clk) begin
    if (!rst_n || !bist.stop || unit_read_command.valid) begin
      quiet_q <= '0;
    end else if (quiet_q != '1) begin
      quiet_q <= quiet_q + 5'd1;
    end
  end

  assign mode = bist.mode & bist.stop & (quiet_q == '1);

  always_comb begin
    unit_read_command = read_command;
    unit_read_command.valid = read_command.valid & ~mode;
    unit_bist = bist;
    unit_bist.mode = mode;
    unit_bist.command.port0_enable = bist.command.port0_enable & mode;
    unit_bist.command.port1_enable = bist.command.port1_enable & mode;
  end

  // ports connect by name, so the release 1.3 unit, which has no scan_en, takes the same instance
  bank_unit #(
    .BANK (BANK)
  ) u_unit (
    .*,
    .read_command     (unit_read_command),
    .bist             (unit_bist),
    .word_data        (unit_word_data),
    .port0_value      (unit_port0_value),
    .port0_odd        (unit_port0_odd),
    .port0_background (unit_port0_background)
  );

  // The gated registers behind these outputs hold where release 1.3 loaded them in every cycle. The masked
  // values are never used, because readout_collect takes local_data only with local_valid (its first delay
  // stage and data_q, gated on that valid) and port0_capture takes value, odd and background only with check.
  assign word_data = word_valid ? unit_word_data : '0;
  assign port0_value = port0_check & unit_port0_value;
  assign port0_odd = port0_check & unit_port0_odd;
  assign port0_background = port0_check & unit_port0_background;

endmodule
