module forward_stage #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] data_q;

  always_ff @(posedge clk) begin
    data_q <= d;
  end

  assign q = data_q;

endmodule
