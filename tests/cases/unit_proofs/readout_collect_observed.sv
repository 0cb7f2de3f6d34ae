module readout_collect_observed
  import top_pkg::*;
#(
  parameter int DEPTHS = BANKS / 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [DEPTHS-1:0]                  upstream_valid,
  input  logic [DEPTHS-1:0][WORD_WIDTH-1:0]  upstream_data,
  input  logic [DEPTHS-1:0]                  local_valid,
  input  logic [DEPTHS-1:0][WORD_WIDTH-1:0]  local_data,
  input  logic                               scan_en,
  output logic [DEPTHS-1:0]                  valid,
  output logic [DEPTHS-1:0][WORD_WIDTH-1:0]  data
);

  // one unit of every delay that the top places
  for (genvar delay = 0; delay < DEPTHS; delay++) begin : g_unit
    logic [WORD_WIDTH-1:0] unit_data;

    // ports connect by name where they can, so the release 1.3 unit, which has no scan_en, takes the same text
    readout_collect #(
      .DELAY (delay)
    ) u_unit (
      .*,
      .upstream_valid (upstream_valid[delay]),
      .upstream_data  (upstream_data[delay]),
      .local_valid    (local_valid[delay]),
      .local_data     (local_data[delay]),
      .valid          (valid[delay]),
      .data           (unit_data)
    );

    // The gated stages hold where release 1.3 loaded them in every cycle. The masked data is never used,
    // because the next stage takes upstream_data only with upstream_valid (data_q in readout_collect.sv) and
    // readout_fifo takes north_data and south_data only with their valid (write_data in readout_fifo.sv).
    assign data[delay] = valid[delay] ? unit_data : '0;
  end

endmodule
