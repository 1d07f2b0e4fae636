// Read crossbar register of one lane, placed beside the lane column
module desp_frame_rxbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] bank_data,
  input  logic         select_valid,
  input  logic [15:0]  select,
  output logic         smp_valid,
  output logic [15:0]  smp_data
);

  logic [15:0] picked;

  // One-hot half-word select over eight banks
  always_comb begin
    picked = 16'd0;
    for (int half = 0; half < 16; half++) begin
      picked = picked | (bank_data[half*16 +: 16] & {16{select[half]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= picked;
  end

endmodule
