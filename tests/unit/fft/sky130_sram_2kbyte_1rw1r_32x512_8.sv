// Behavioural model of the 512x32 macro for the unit test, with the macro's
// own pin names. Read data change at the clock edge and hold until the next
// read. A read and a write of the same word at one edge is an error.
`timescale 1ns/1ps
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

  logic [31:0] mem [512];
  int          reads = 0;
  int          writes = 0;
  int          collisions = 0;

  assign dout0 = '0;

  always @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          mem[addr0][8*b +: 8] <= din0[8*b +: 8];
        end
      end
      writes <= writes + 1;
      if (!csb1 && addr1 == addr0) begin
        $error("%m: read and write of word %0d at one edge", addr0);
        collisions <= collisions + 1;
      end
    end
  end

  always @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= mem[addr1];
      reads <= reads + 1;
    end
  end

endmodule
