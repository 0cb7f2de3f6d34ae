module ixq_accumulator
  import top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    word_valid,
  input  logic                    word_flag,
  input  logic [INPUT_WIDTH-1:0] word_data,
  input  logic                    integration_start,
  input  logic                    integration_end,
  input  logic                    send,
  output logic                    out_valid,
  output logic [WORD_WIDTH-1:0]   out_data
);

  logic signed [4:0]     product [RECEIVERS];
  logic signed [4:0]     product_q [RECEIVERS];
  logic [WORD_WIDTH-1:0] sum_q [RECEIVERS];
  logic [WORD_WIDTH-1:0] holding_q [RECEIVERS];
  logic [RECEIVERS-1:0]  restart_q;
  logic                  finish_q;
  logic                  sending_q;
  logic [3:0]            index_q;
  logic                  out_valid_q;
  logic [WORD_WIDTH-1:0] out_data_q;

  // I times Q of each receiver, from -9 to +9
  for (genvar receiver = 0; receiver < RECEIVERS; receiver++) begin : g_product
    logic       i_sign;
    logic       i_large;
    logic       q_sign;
    logic       q_large;
    logic [4:0] magnitude;

    assign i_large = word_data[4 * receiver];
    assign i_sign = word_data[4 * receiver + 1];
    assign q_large = word_data[4 * receiver + 2];
    assign q_sign = word_data[4 * receiver + 3];
    assign magnitude = (i_large & q_large) ? 5'd9 : ((i_large | q_large) ? 5'd3 : 5'd1);
    assign product[receiver] = (i_sign ^ q_sign) ? -magnitude : magnitude;
  end

  always_ff @(posedge clk) begin
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      product_q[receiver] <= (word_valid & ~word_flag) ? product[receiver] : 5'sd0;
    end
  end

  // restart and load two edges after the boundary, when the boundary's own sample is added
  // each receiver has its own restart flop, because a single one had to drive all 512 sum bits
  // through a buffer tree in front of the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= '0;
      finish_q <= 1'b0;
    end else begin
      restart_q <= {RECEIVERS{integration_start}};
      finish_q <= integration_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int receiver = 0; receiver < RECEIVERS; receiver++) begin
      if (restart_q[receiver]) begin
        sum_q[receiver] <= WORD_WIDTH'(product_q[receiver]);
      end else begin
        sum_q[receiver] <= sum_q[receiver] + WORD_WIDTH'(product_q[receiver]);
      end
      if (finish_q) begin
        holding_q[receiver] <= sum_q[receiver];
      end
    end
  end

  // sixteen words into the collection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
      index_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (send) begin
        sending_q <= 1'b1;
        index_q <= '0;
      end else if (sending_q) begin
        index_q <= index_q + 4'd1;
        if (index_q == 4'd15) begin
          sending_q <= 1'b0;
        end
      end
      out_valid_q <= sending_q;
    end
  end

  always_ff @(posedge clk) begin
    out_data_q <= holding_q[index_q];
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
