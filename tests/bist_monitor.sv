`timescale 1ns/1ps

// Bound into the top by its module name, so that it reports the same way under either testbench.
module bist_monitor (
  input logic clk,
  input logic rst_n,
  input logic bist_en,
  input logic bist_done,
  input logic [7:0] bist_pass
);

  longint edges = 0;
  longint entry_edge = -1;
  int entries = 0;
  int exits = 0;
  int completions = 0;
  logic enabled = 1'b0;
  logic done_seen = 1'b0;

  // inputs as the edge samples them
  always @(posedge clk) begin
    edges = edges + 1;
    if (rst_n === 1'b1 && bist_en === 1'b1 && enabled !== 1'b1) begin
      entries++;
      entry_edge = edges;
      $display("BIST_MONITOR entry edge %0d", edges);
    end else if (bist_en === 1'b0 && enabled === 1'b1) begin
      exits++;
      $display("BIST_MONITOR exit edge %0d", edges);
    end
    enabled = rst_n === 1'b1 ? bist_en : 1'b0;
  end

  // outputs between edges
  always @(negedge clk) begin
    if (bist_done === 1'b1 && done_seen === 1'b0) begin
      completions++;
      $display("BIST_MONITOR done edge %0d march_edges %0d bist_pass %b", edges, edges - entry_edge, bist_pass);
    end
    done_seen = bist_done;
  end

  final begin
    $display("BIST_MONITOR end edges %0d entries %0d exits %0d done %0d bist_done %b bist_pass %b", edges, entries,
             exits, completions, bist_done, bist_pass);
  end

endmodule

bind abingdon_corr bist_monitor u_bist_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .bist_en(bist_en),
  .bist_done(bist_done),
  .bist_pass(bist_pass)
);
