// Frame, work, code-spectrum and accumulator bank: port 0 writes, port 1 reads
module sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [3:0]  wr_mask,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read_pending;

  // Read data leave the macro after the falling edge, so only this register
  // may load them. It holds its value between reads.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~(wr_en & ~test_mode)),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~(rd_en & ~test_mode)),
    .addr1  (rd_addr),
    .dout1  (macro_dout1)
  );

  always_ff @(posedge clk) begin
    read_pending <= rd_en & ~test_mode;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_dout1;
    end
  end

endmodule
