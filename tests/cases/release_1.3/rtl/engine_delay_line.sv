module engine_delay_line
  import corr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 advance,
  input  logic [SAMPLE_WIDTH-1:0]              sample,
  output logic [LAGS-1:0][SAMPLE_WIDTH-1:0]    taps,
  output logic [LAGS-1:0][1:0]                 offset_low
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

  // bit 0 of (x - 1) / 2 for I and Q of each tap, decoded once here for every lag product that the tap feeds
  for (genvar tap = 0; tap < LAGS; tap++) begin : g_offset
    assign offset_low[tap] = {taps[tap][3] ^ taps[tap][2], taps[tap][1] ^ taps[tap][0]};
  end

endmodule
