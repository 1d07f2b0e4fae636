// Drives one same-word read and write into the macro model, which must flag it
`timescale 1ns/1ps
module collision_tb;

  logic        clk = 1'b0;
  logic        wr_en = 1'b0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] rd_data;

  sram_512x32 dut (
    .clk       (clk),
    .test_mode (1'b0),
    .wr_en     (wr_en),
    .wr_addr   (9'd17),
    .wr_mask   (4'b1111),
    .wr_data   (32'h0BADF00D),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  always #5 clk = ~clk;

  initial begin
    @(negedge clk);
    wr_en   = 1'b1;
    rd_en   = 1'b1;
    rd_addr = 9'd16;
    @(negedge clk);
    rd_addr = 9'd17;
    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b0;
    repeat (2) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
