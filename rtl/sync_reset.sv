// Reset synchronizer: asynchronous active-low input, synchronous active-low output
module sync_reset (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;

  // Both stages follow the raw input, so assertion is also synchronous. Every
  // register in the block has a synchronous reset or none.
  always_ff @(posedge clk) begin
    stage1    <= rst_n_in;
    rst_n_out <= stage1;
  end

endmodule
