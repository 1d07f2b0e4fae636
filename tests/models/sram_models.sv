// Four-state models of the two SRAM macros for the project's own checks:
// port 0 writes, port 1 reads, data out after the falling edge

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
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  sram_model #(.WORDS(512), .ADDRESS_BITS(9)) u_model (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0),
    .dout0 (dout0), .clk1 (clk1), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
  );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);

  sram_model #(.WORDS(256), .ADDRESS_BITS(8)) u_model (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0),
    .dout0 (dout0), .clk1 (clk1), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
  );

endmodule

module sram_model #(
  parameter int WORDS        = 512,
  parameter int ADDRESS_BITS = 9
) (
  input  wire                    clk0,
  input  wire                    csb0,
  input  wire                    web0,
  input  wire [3:0]              wmask0,
  input  wire [ADDRESS_BITS-1:0] addr0,
  input  wire [31:0]             din0,
  output reg  [31:0]             dout0,
  input  wire                    clk1,
  input  wire                    csb1,
  input  wire [ADDRESS_BITS-1:0] addr1,
  output reg  [31:0]             dout1
);

  reg [31:0]             mem [0:WORDS-1];
  reg                    csb0_q;
  reg                    web0_q;
  reg [3:0]              wmask0_q;
  reg [ADDRESS_BITS-1:0] addr0_q;
  reg [31:0]             din0_q;
  reg                    csb1_q;
  reg [ADDRESS_BITS-1:0] addr1_q;

  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // An unknown select makes the read data unknown, as in the macro, so that
  // X from an unreset controller reaches the checks
  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b0) begin
      for (int index = 0; index < 4; index++) begin
        if (wmask0_q[index]) mem[addr0_q][8*index +: 8] <= din0_q[8*index +: 8];
      end
    end
    if (csb0_q === 1'b0 && web0_q === 1'b1) begin
      dout0 <= mem[addr0_q];
    end else if (csb0_q !== 1'b1) begin
      dout0 <= 'x;
    end
  end

  always @(negedge clk1) begin
    if (csb1_q === 1'b0) begin
      dout1 <= mem[addr1_q];
    end else if (csb1_q !== 1'b1) begin
      dout1 <= 'x;
    end
  end

endmodule
