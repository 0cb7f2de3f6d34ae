module engine_delay_line
  import corr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 advance,
  input  logic [SAMPLE_WIDTH-1:0]              sample,
  output logic [LAGS-1:0][SAMPLE_WIDTH-1:0]    taps
);

  logic [LAGS-1:1][SAMPLE_WIDTH-1:0] delayed;

  assign taps = {delayed, sample};

  // code 0 is +1 + 1j
  always_ff @(posedge clk) begin
    if (reset) begin
      delayed <= '0;
    end else if (advance) begin
      delayed <= taps[LAGS-2:0];
    end
  end

endmodule
