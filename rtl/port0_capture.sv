module port0_capture
  import top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [WORD_WIDTH-1:0] dout0,
  input  logic                  check,
  input  logic                  value,
  input  logic                  odd,
  input  logic                  background,
  input  logic                  clear,
  output logic                  fail
);

  logic [WORD_WIDTH-1:0] capture_q;
  logic                  check_q;
  logic                  value_q;
  logic                  odd_q;
  logic                  background_q;
  logic                  fail_q;

  // read data straight from the macro pin
  always_ff @(posedge clk) begin
    capture_q <= dout0;
  end

  always_ff @(posedge clk) begin
    value_q <= value;
    odd_q <= odd;
    background_q <= background;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      check_q <= check;
      if (clear) begin
        fail_q <= 1'b0;
      end else if (check_q && (capture_q != march_pattern(background_q, odd_q, value_q))) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign fail = fail_q;

endmodule
