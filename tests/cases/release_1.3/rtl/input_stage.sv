module input_stage
  import top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    smp_in_valid,
  input  logic                    smp_in_flag,
  input  logic [INPUT_WIDTH-1:0] smp_in_data,
  output logic                    word_valid,
  output logic                    word_flag,
  output logic [INPUT_WIDTH-1:0] word_data,
  output logic                    config_valid,
  output logic [CONFIG_WIDTH-1:0] config_data
);

  logic                    valid_q;
  logic                    flag_q;
  logic [INPUT_WIDTH-1:0] data_q;
  logic                    config_valid_q;
  logic [CONFIG_WIDTH-1:0] config_data_q;

  // the port's own reset gates valid, so no word is taken while rst_n is low
  always_ff @(posedge clk) begin
    valid_q <= smp_in_valid & rst_n;
    flag_q <= smp_in_flag;
    data_q <= smp_in_data;
  end

  // register in front of the decoder, without reset
  always_ff @(posedge clk) begin
    config_valid_q <= valid_q & flag_q;
    config_data_q <= data_q[CONFIG_WIDTH-1:0];
  end

  assign word_valid = valid_q;
  assign word_flag = flag_q;
  assign word_data = data_q;
  assign config_valid = config_valid_q;
  assign config_data = config_data_q;

endmodule
