// Proof model of the macro, used in both designs of a unit proof. The clock pins are left unread, because the
// gated port clocks differ from the free clock of release 1.3 in every idle cycle, and that each gate is open
// where its csb is low is left to the assertions in bank_ram. The box sees each pin only where the macro acts on
// it and gives dout0 and dout1 as free values, the same in both designs in each cycle. That is sound here. The
// compared pins make every read and write the same in both designs, so the read data agree in the cycle after
// each latched read. In any other cycle release 1.3 has clocked the macro without a read and its dout is
// unknown, so whatever the gated macro holds is one of its behaviours. The gated capture registers load only
// in reset and after a read (read_data_q on port1_read_q in bank_unit, capture_q on check in port0_capture).
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic write0;

  assign write0 = ~csb0 & ~web0;

  // only what the macro latches reaches the box
  sram_request_box u_box (
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (write0 ? wmask0 : 4'h0),
    .addr0  (csb0 ? 9'd0 : addr0),
    .din0   (write0 ? din0 : 32'd0),
    .dout0  (dout0),
    .csb1   (csb1),
    .addr1  (csb1 ? 9'd0 : addr1),
    .dout1  (dout1)
  );

endmodule
