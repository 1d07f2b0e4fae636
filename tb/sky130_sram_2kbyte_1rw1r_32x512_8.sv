// Testbench model of the 512 x 32 SRAM macro, port 0 read/write, port 1 read
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg  [31:0] mem [0:511];
  reg         csb0_q;
  reg         web0_q;
  reg  [3:0]  wmask0_q;
  reg  [8:0]  addr0_q;
  reg  [31:0] din0_q;
  reg         csb1_q;
  reg  [8:0]  addr1_q;
  integer     id;

  initial begin
    id = markab_desp_tb_pkg::sram_register($sformatf("%m"), 512);
  end

  // Inputs are registered at the rising edge
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    if (!csb0) begin
      markab_desp_tb_pkg::sram_access(id, !web0, addr0, wmask0, din0);
    end
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    if (!csb1) begin
      markab_desp_tb_pkg::sram_access(id, 1'b0, addr1, 4'b0000, 32'h0);
    end
  end

  // Writes land and read data appear after the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      // Only judged once the bench has applied the first reset
      if (!csb1_q && addr1_q == addr0_q && markab_desp_tb_pkg::sram_checks_on()) begin
        markab_desp_tb_pkg::sram_collision($sformatf("%m"), addr0_q);
        $error("%m: read and write of word %0d in one cycle", addr0_q);
      end
      if (wmask0_q[0]) mem[addr0_q][7:0]   <= din0_q[7:0];
      if (wmask0_q[1]) mem[addr0_q][15:8]  <= din0_q[15:8];
      if (wmask0_q[2]) mem[addr0_q][23:16] <= din0_q[23:16];
      if (wmask0_q[3]) mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (!csb0_q && web0_q) begin
      dout0 <= mem[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= mem[addr1_q];
    end
  end

endmodule
