module bank_ram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  reg  write0_q;
  wire clk0_enable;
  wire clk1_enable;
  wire clk0;
  wire clk1;

  // port clocks
  // Each gate opens for the edge at which its port latches csb low, and for every edge of a reset. Port 0 also
  // gets the edge after each write, so that the macro latches csb0 high again before its clock stops. The SRAM
  // model compares a port-1 read with the last write that port 0 latched, and a read of that word returns unknown
  // data for as long as the write stays latched.
  always @(posedge clk) begin
    if (!rst_n) begin
      write0_q <= 1'b0;
    end else begin
      write0_q <= ~csb0 & ~web0;
    end
  end

  assign clk0_enable = ~csb0 | write0_q | ~rst_n;
  assign clk1_enable = ~csb1 | ~rst_n;

  clock_gate u_clk0_gate (
    .clk         (clk),
    .enable      (clk0_enable),
    .test_enable (scan_en),
    .gated_clk   (clk0)
  );

  clock_gate u_clk1_gate (
    .clk         (clk),
    .enable      (clk1_enable),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  // supply pins are joined in the layout
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

`ifndef SYNTHESIS
  // every edge at which a port latches csb low reaches the macro
  // Each gated clock flips a flag at its rising edges, and the flag is read again at the falling edge of clk.
  // The checks start at the second reset edge, once the latches of the gates have seen clk low.
  /* verilator lint_off PROCASSINIT */
  logic check_armed = 1'b0;
  logic clk0_flag = 1'b0;
  logic clk1_flag = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic clk0_flag_before;
  logic clk1_flag_before;
  logic access0;
  logic access1;

  always @(posedge clk0) clk0_flag <= ~clk0_flag;
  always @(posedge clk1) clk1_flag <= ~clk1_flag;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      check_armed <= 1'b1;
    end
    access0 <= check_armed && csb0 === 1'b0;
    access1 <= check_armed && csb1 === 1'b0;
    clk0_flag_before <= clk0_flag;
    clk1_flag_before <= clk1_flag;
  end

  always @(negedge clk) begin
    if (access0) begin
      clk0_open: assert (clk0_flag !== clk0_flag_before)
        else $error("%m: port 0 latched csb0 low at an edge that its clock gate held");
    end
    if (access1) begin
      clk1_open: assert (clk1_flag !== clk1_flag_before)
        else $error("%m: port 1 latched csb1 low at an edge that its clock gate held");
    end
  end
`endif

endmodule
