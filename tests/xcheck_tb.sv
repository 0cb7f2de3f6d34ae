`timescale 1ns/1ps

module xcheck_tb;

  logic clk;
  logic rst_n;
  logic smp_in_valid;
  logic smp_in_flag;
  logic [63:0] smp_in_data;
  logic fwd_valid;
  logic fwd_flag;
  logic [63:0] fwd_data;
  logic rd_valid;
  logic rd_last;
  logic [31:0] rd_data;
  logic rd_ready;
  logic bist_en;
  logic bist_done;
  logic [7:0] bist_pass;
  logic scan_en;
  logic [27:0] scan_in;
  logic [27:0] scan_out;

  abingdon_corr dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_in_valid(smp_in_valid),
    .smp_in_flag(smp_in_flag),
    .smp_in_data(smp_in_data),
    .fwd_valid(fwd_valid),
    .fwd_flag(fwd_flag),
    .fwd_data(fwd_data),
    .rd_valid(rd_valid),
    .rd_last(rd_last),
    .rd_data(rd_data),
    .rd_ready(rd_ready),
    .bist_en(bist_en),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // engine outputs, by their pins in the netlist
  logic [3:0] dump_a_valid;
  logic [3:0] dump_b_valid;
  logic [13:0] dump_a_data [4];
  logic [13:0] dump_b_data [4];
  assign dump_a_valid = {dut.u_engine3.dump_a_valid, dut.u_engine2.dump_a_valid,
                         dut.u_engine1.dump_a_valid, dut.u_engine0.dump_a_valid};
  assign dump_b_valid = {dut.u_engine3.dump_b_valid, dut.u_engine2.dump_b_valid,
                         dut.u_engine1.dump_b_valid, dut.u_engine0.dump_b_valid};
  assign dump_a_data[0] = dut.u_engine0.dump_a_data;
  assign dump_a_data[1] = dut.u_engine1.dump_a_data;
  assign dump_a_data[2] = dut.u_engine2.dump_a_data;
  assign dump_a_data[3] = dut.u_engine3.dump_a_data;
  assign dump_b_data[0] = dut.u_engine0.dump_b_data;
  assign dump_b_data[1] = dut.u_engine1.dump_b_data;
  assign dump_b_data[2] = dut.u_engine2.dump_b_data;
  assign dump_b_data[3] = dut.u_engine3.dump_b_data;

  // zero-slot and trailer counts of the readout sequencer, where the netlist has them
`ifdef XCHECK_ZERO_COUNT
  logic [5:0] zero_count;
  assign zero_count = `XCHECK_ZERO_COUNT;
`endif
`ifdef XCHECK_TRAILER_COUNT
  logic [5:0] trailer_count;
  assign trailer_count = `XCHECK_TRAILER_COUNT;
`endif

  real half_period;
  int cycles;
  int reset_edges;
  string trace_name;
  int trace;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 10.0;
    half_period = period / 2.0;
    clk = 1'b0;
    forever #(half_period) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 4;
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "";
    if (cycles <= 0 || trace_name == "") begin
      $error("xcheck_tb needs +cycles and +trace");
      $finish;
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $error("cannot open %s", trace_name);
      $finish;
    end

    // reset from time 0, every other input held
    rst_n = 1'b0;
    smp_in_valid = 1'b0;
    smp_in_flag = 1'b0;
    smp_in_data = '0;
    rd_ready = 1'b1;
    bist_en = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Line n holds rst_n as sampled at edge n and the outputs after edge n.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge clk);
      $fwrite(trace, "%0d %b %b %b %b %b %b %b %b %b %h %h %h %h %h %h %h %h %h %h", edge_index, rst_n,
              fwd_valid, rd_valid, rd_last, bist_done, bist_pass, dump_a_valid, dump_b_valid,
              fwd_flag, fwd_data, rd_data, dump_a_data[0], dump_a_data[1], dump_a_data[2], dump_a_data[3],
              dump_b_data[0], dump_b_data[1], dump_b_data[2], dump_b_data[3]);
`ifdef XCHECK_ZERO_COUNT
      $fwrite(trace, " %b", zero_count);
`endif
`ifdef XCHECK_TRAILER_COUNT
      $fwrite(trace, " %b", trailer_count);
`endif
      $fwrite(trace, "\n");
      if (edge_index + 1 >= reset_edges) rst_n = 1'b1;
    end
    $fclose(trace);
    $display("xcheck_tb: %0d cycles written to %s", cycles, trace_name);
    $finish;
  end

endmodule
