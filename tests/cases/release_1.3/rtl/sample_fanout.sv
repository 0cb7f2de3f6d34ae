module sample_fanout
  import top_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           word_valid,
  input  logic                           word_flag,
  // each engine takes 12 of the 16 receivers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [INPUT_WIDTH-1:0]        word_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           dump_start,
  output logic                           smp_valid,
  output logic [ENGINE_SAMPLE_WIDTH-1:0] smp_data,
  output logic                           engine_dump_start
);

  logic                           smp_valid_q;
  logic [ENGINE_SAMPLE_WIDTH-1:0] smp_data_q;
  logic                           dump_start_q;

  // staging register without reset, beside the engine's sample pins
  always_ff @(posedge clk) begin
    smp_valid_q <= word_valid & ~word_flag;
  end

  // receiver wiring of this engine's ports
  always_ff @(posedge clk) begin
    for (int port = 0; port < corr_map_pkg::PORTS; port++) begin
      smp_data_q[4 * port +: 4] <= word_data[4 * corr_map_pkg::PORT_RECEIVER[ENGINE][port] +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_start_q <= 1'b0;
    end else begin
      dump_start_q <= dump_start;
    end
  end

  assign smp_valid = smp_valid_q;
  assign smp_data = smp_data_q;
  assign engine_dump_start = dump_start_q;

endmodule
