module config_decoder
  import top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    config_valid,
  input  logic [CONFIG_WIDTH-1:0] config_data,
  input  logic                    apply,
  output logic [LENGTH_WIDTH-1:0] pending_length,
  output logic                    pending_enable,
  output logic                    pending_reject
);

  localparam logic [LENGTH_WIDTH-1:0] DEFAULT_LENGTH = LENGTH_WIDTH'(8);
  localparam logic [LENGTH_WIDTH-1:0] MIN_LENGTH = LENGTH_WIDTH'(8);
  localparam logic [LENGTH_WIDTH-1:0] MAX_LENGTH = LENGTH_WIDTH'(4096);

  logic [LENGTH_WIDTH-1:0] length;
  logic                    in_range;
  logic                    accept;
  logic                    setting_clk;
  logic [LENGTH_WIDTH-1:0] length_q;
  logic                    enable_q;
  logic                    reject_q;

  assign length = config_data[LENGTH_WIDTH-1:0];
  assign in_range = (length >= MIN_LENGTH) && (length <= MAX_LENGTH);
  assign accept = config_valid & in_range;

  // the gate also opens in reset, which loads the default setting
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || accept),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      length_q <= DEFAULT_LENGTH;
      enable_q <= 1'b1;
    end else begin
      length_q <= length;
      enable_q <= config_data[LENGTH_WIDTH];
    end
  end

  // a rejection taken at the applying edge is kept for the next boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_q <= 1'b0;
    end else begin
      reject_q <= (config_valid & ~in_range) | (reject_q & ~apply);
    end
  end

  assign pending_length = length_q;
  assign pending_enable = enable_q;
  assign pending_reject = reject_q;

endmodule
