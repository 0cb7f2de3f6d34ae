// Proof model of the gate cell that the clock_gate wrapper places. The enable is held by a latch that is open
// while the clock is low, so a change of the enable in the high phase reaches the gated clock only after the
// next falling edge.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
