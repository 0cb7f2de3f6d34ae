// the top-level testbench sets enabled and takes every access that a bank latches, with the bank's number
package sram_access_pkg;
  typedef struct packed {
    logic [2:0]  bank;
    logic        port;
    logic        write;
    logic        known;
    logic [8:0]  address;
    logic [31:0] data;
  } access_t;

  bit enabled = 1'b0;
  access_t accesses [$];

  function automatic void note(input integer bank, input bit port, input logic csb, input logic web,
                               input logic [8:0] address, input logic [31:0] data);
    access_t item;
    if (!enabled || bank < 0 || bank > 7 || csb === 1'b1) return;
    item.bank = bank[2:0];
    item.port = port;
    item.write = (web === 1'b0);
    item.known = (csb === 1'b0) && (web === 1'b0 || web === 1'b1);
    item.address = address;
    item.data = data;
    accesses.push_back(item);
  endfunction
endpackage

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output reg [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:511];

  // port 0 latch
  reg read0;
  reg write0;
  reg unknown0;
  reg [8:0] address0;
  reg [3:0] mask0;
  reg [31:0] data0;

  // port 1 latch
  reg read1;
  reg unknown1;
  reg [8:0] address1;

  integer index;

  // bank number from the instance path, which holds u_bank<N> in the RTL and in netlists
  string path;
  integer position;
  integer bank_number;

  initial begin
    path = $sformatf("%m");
    bank_number = -1;
    for (position = 0; position + 7 <= path.len(); position = position + 1) begin
      if (path.substr(position, position + 5) == "u_bank" && path.getc(position + 6) >= "0" &&
          path.getc(position + 6) <= "7")
        bank_number = path.getc(position + 6) - "0";
    end
  end

  always @(posedge clk0) sram_access_pkg::note(bank_number, 1'b0, csb0, web0, addr0, din0);
  always @(posedge clk1) sram_access_pkg::note(bank_number, 1'b1, csb1, 1'b1, addr1, 32'd0);

  always @(posedge clk0) begin
    read0 <= (csb0 === 1'b0) && (web0 === 1'b1);
    write0 <= (csb0 === 1'b0) && (web0 === 1'b0);
    unknown0 <= (csb0 !== 1'b1) && ((csb0 !== 1'b0) || (web0 !== 1'b0 && web0 !== 1'b1));
    address0 <= addr0;
    mask0 <= wmask0;
    data0 <= din0;
    dout0 <= 32'bx;
  end

  always @(posedge clk1) begin
    read1 <= (csb1 === 1'b0);
    unknown1 <= (csb1 !== 1'b0) && (csb1 !== 1'b1);
    address1 <= addr1;
    dout1 <= 32'bx;
  end

  // an access with unknown controls or address leaves the words it may have reached unknown
  always @(negedge clk0) begin
    if (unknown0 || ((write0 || read0) && ^address0 === 1'bx)) begin
      if (^address0 === 1'bx) begin
        for (index = 0; index < 512; index = index + 1) memory[index] <= 32'bx;
      end else begin
        memory[address0] <= 32'bx;
      end
    end else if (write0) begin
      for (index = 0; index < 4; index = index + 1) begin
        if (mask0[index] === 1'b1) memory[address0][8 * index +: 8] <= data0[8 * index +: 8];
        else if (mask0[index] !== 1'b0) memory[address0][8 * index +: 8] <= 8'bx;
      end
    end else if (read0) begin
      dout0 <= memory[address0];
    end
  end

  // a read of the word that port 0 writes in the same cycle gives unknown data
  always @(negedge clk1) begin
    if (read1 || unknown1) begin
      if (unknown1 || ^address1 === 1'bx || (write0 && address1 == address0)) dout1 <= 32'bx;
      else dout1 <= memory[address1];
    end
  end

endmodule
