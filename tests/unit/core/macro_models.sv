// Behavioural SRAM macros and clock-gate cell for the core unit tests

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
  logic [8:0]  read_addr;
  logic        read_go;

  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          mem[addr0][8*b +: 8] <= din0[8*b +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk1) begin
    read_go   <= !csb1;
    read_addr <= addr1;
  end

  // Read data change after the falling edge, as in the macro
  always_ff @(negedge clk1) begin
    if (read_go) begin
      dout1 <= mem[read_addr];
    end
  end

  assign dout0 = 32'd0;

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [256];
  logic [7:0]  read_addr;
  logic        read_go;

  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          mem[addr0][8*b +: 8] <= din0[8*b +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk1) begin
    read_go   <= !csb1;
    read_addr <= addr1;
  end

  always_ff @(negedge clk1) begin
    if (read_go) begin
      dout1 <= mem[read_addr];
    end
  end

  assign dout0 = 32'd0;

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
