module reset_pipeline
  import top_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic [REGIONS-1:0] region_rst_n
);

  logic               west_rst_n_q;
  logic [REGIONS-1:0] region_rst_n_q;

  // one register at the west edge, then one per region
  always_ff @(posedge clk) begin
    west_rst_n_q <= rst_n;
    region_rst_n_q <= {REGIONS{west_rst_n_q}};
  end

  assign region_rst_n = region_rst_n_q;

endmodule
